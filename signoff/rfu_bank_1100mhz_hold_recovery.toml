# Bank partition of release 1.6, 1.1 GHz grade: the SRAM gating copy laid out
# again for a 909 ps clock in the outline and pins of release 1.3, with the
# clock transition held at every pin of the tree and the scan chains ordered
# along it
include = "signoff/rfu_bank_1100mhz.limits.toml"
design = "designs/rfu_bank_1100mhz_hold_recovery.json"

# It drops in where release 1.3's bank sits: its ports, pins and outline are
# those of release 1.3
[frozen]
start = "build/rfu_bank/pnr/results/asap7/rfu_bank/error_source/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[files]
synth = "build/part_1100mhz_hold_recovery/rfu_bank/synth/rfu_bank.v"
def = "build/part_1100mhz_hold_recovery/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.def"
gds = "build/part_1100mhz_hold_recovery/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.gds"

# The bank at its own ports: the top's bench cannot see a bank port, such as
# rsp_valid left high between responses
[[extra_bench]]
top = "rfu_bank_tb"
files = ["build/eco/sram_gating/src/tb/rfu_bank_tb.sv"]
plusargs = ["+seed=1"]

# Error index at the size of the shipped build, from a request index with bit 9
# set
[[extra_bench]]
top = "rfu_bank_tb"
files = ["build/eco/sram_gating/src/tb/rfu_bank_tb.sv"]
plusargs = ["+test=error_index_high_bit"]

# Lookup bit of the error index: set by a lookup's capture alone, kept by a
# later error, cleared before the next capture
[[extra_bench]]
top = "rfu_bank_tb"
files = ["build/eco/sram_gating/src/tb/rfu_bank_tb.sv"]
plusargs = ["+test=error_lookup"]

[[mode]]
name = "func"
sdc = ["constraints/rfu_bank_1100mhz_hold_recovery.func.sdc"]

# Shift at 100 MHz, with scan_en not held, so that its paths are timed
[[mode]]
name = "shift"
sdc = ["constraints/rfu_bank_1100mhz_hold_recovery.shift.sdc"]

# Bucket memories and member table, with our own models
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/sram_gating/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/sram_gating/src/rtl/models/fakeram_256x64.sv"]

# Slot statuses run from 0 to 3
[[allow]]
what = "constant_output"
names = ["rsp_status[2]"]
reason = "the slot statuses (ok, member_down, ecc_error, conflict) are 0 to 3, so bit 2 of the 3-bit status port is tied low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains during placement"

# Port budgets: the top takes 550 ps of each boundary path
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan ports, which reach the chip's pins through the top's buffers
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Reset and test pins, driven from the top's registers and ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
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
