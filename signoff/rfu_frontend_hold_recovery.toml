# Front-end partition of release 1.6, 1.0 GHz part: the SRAM gating copy
# laid out again in the outline and pins of release 1.3, with the clock
# transition held at every pin of the tree, the scan chains ordered along it
# and the descriptor's hold budget of 1.6
include = "signoff/rfu_frontend.limits.toml"
design = "designs/rfu_frontend_hold_recovery.json"

# It drops in where release 1.3's front end sits: its ports, pins and outline
# are those of release 1.3
[frozen]
start = "build/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[files]
synth = "build/part_hold_recovery/rfu_frontend/synth/rfu_frontend.v"
def = "build/part_hold_recovery/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.def"
gds = "build/part_hold_recovery/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfu_frontend_hold_recovery.func.sdc"]

# Shift at 100 MHz, with scan_en not held, so that its paths are timed (the
# constraints of releases 1.0 to 1.3 hold it)
[[mode]]
name = "shift"
sdc = ["constraints/rfu_frontend_hold_recovery.shift.sdc"]

# Replication-list memories, with our own model
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/sram_gating/src/rtl/models/fakeram_256x128.sv"]

# Of two slots that name one bank the lower one is looked up
[[allow]]
what = "constant_output"
names = ["meta_conflict[0]"]
reason = "slot 0 is the lowest slot, so it always wins a same-bank conflict and its conflict flag is tied low"

# Descriptor bits 383:300 are reserved
[[allow]]
what = "unread_input"
names = [
  "desc_data[300]", "desc_data[301]", "desc_data[302]", "desc_data[303]", "desc_data[304]", "desc_data[305]",
  "desc_data[306]", "desc_data[307]", "desc_data[308]", "desc_data[309]", "desc_data[310]", "desc_data[311]",
  "desc_data[312]", "desc_data[313]", "desc_data[314]", "desc_data[315]", "desc_data[316]", "desc_data[317]",
  "desc_data[318]", "desc_data[319]", "desc_data[320]", "desc_data[321]", "desc_data[322]", "desc_data[323]",
  "desc_data[324]", "desc_data[325]", "desc_data[326]", "desc_data[327]", "desc_data[328]", "desc_data[329]",
  "desc_data[330]", "desc_data[331]", "desc_data[332]", "desc_data[333]", "desc_data[334]", "desc_data[335]",
  "desc_data[336]", "desc_data[337]", "desc_data[338]", "desc_data[339]", "desc_data[340]", "desc_data[341]",
  "desc_data[342]", "desc_data[343]", "desc_data[344]", "desc_data[345]", "desc_data[346]", "desc_data[347]",
  "desc_data[348]", "desc_data[349]", "desc_data[350]", "desc_data[351]", "desc_data[352]", "desc_data[353]",
  "desc_data[354]", "desc_data[355]", "desc_data[356]", "desc_data[357]", "desc_data[358]", "desc_data[359]",
  "desc_data[360]", "desc_data[361]", "desc_data[362]", "desc_data[363]", "desc_data[364]", "desc_data[365]",
  "desc_data[366]", "desc_data[367]", "desc_data[368]", "desc_data[369]", "desc_data[370]", "desc_data[371]",
  "desc_data[372]", "desc_data[373]", "desc_data[374]", "desc_data[375]", "desc_data[376]", "desc_data[377]",
  "desc_data[378]", "desc_data[379]", "desc_data[380]", "desc_data[381]", "desc_data[382]", "desc_data[383]",
]
reason = "descriptor bits 383:300 are reserved and ignored by the specification, and the port keeps the full 384-bit descriptor bus"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains during placement"

# Port budgets: the top takes 600 ps of each boundary path, the descriptor's
# included
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "slot_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "meta_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Reset and test pins, driven from the top's registers and ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Shift: the top's 2000 ps at the chip's pins and 500 ps of its own wires
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
