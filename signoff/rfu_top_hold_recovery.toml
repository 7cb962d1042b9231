# Top level of release 1.6, 1.0 GHz part: the SRAM gating copy laid out again
# in the outline and pins of release 1.3, with that part's partitions, the
# clock transition held at every pin of the tree and the scan chains ordered
# along it
include = "signoff/rfu_top.limits.toml"
design = "designs/rfu_top_hold_recovery.json"

[files]
synth = "build/part_hold_recovery/rfu_top/synth/rfu_top.v"
def = "build/part_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def"
gds = "build/part_hold_recovery/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds"

# It drops in where release 1.3 sits: its ports, pins and outline are those
# of release 1.3
[frozen]
start = "build/rfu_top/pnr/results/asap7/rfu_top/error_source/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/rfu_top_hold_recovery.func.sdc"]

# Shift at 100 MHz, with scan_en not held, so that its paths are timed (the
# constraints of releases 1.0 to 1.3 hold it)
[[mode]]
name = "shift"
sdc = ["constraints/rfu_top_hold_recovery.shift.sdc"]

# Partitions of the same part, hardened and placed at the top by their
# abstracts, each with the report of its own whole run. Their views are
# written from their final databases with spare cells, one corner a session.
[[macro]]
name = "rfu_frontend"
lef = "build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef"
gds = "build/part_hold_recovery/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.gds"
lib = { slow = "build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_slow.lib", typical = "build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib", fast = "build/part_hold_recovery/eco/spare_cells/rfu_frontend/views/rfu_frontend_fast.lib" }
report = "build/signoff/rfu_frontend_hold_recovery/report.json"
[[macro]]
name = "rfu_bank"
lef = "build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank.lef"
gds = "build/part_hold_recovery/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.gds"
lib = { slow = "build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_slow.lib", typical = "build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib", fast = "build/part_hold_recovery/eco/spare_cells/rfu_bank/views/rfu_bank_fast.lib" }
report = "build/signoff/rfu_bank_hold_recovery/report.json"

# Memories inside the partitions, with our own models
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/sram_gating/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/sram_gating/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/sram_gating/src/rtl/models/fakeram_256x64.sv"]

# The chip's bumps feed the grid: a 16 um pad a rail every 50 um, VDD pads
# from x = 12.5 um and VSS pads 25 um east of them. Each pad feeds every M9
# strap of its rail that it covers, at its centre and 7 um either side.
[power]
sources.VDD = [
  ["M9", 7.08, 18.0], ["M9", 7.08, 25.0], ["M9", 7.08, 32.0], ["M9", 13.08, 18.0],
  ["M9", 13.08, 25.0], ["M9", 13.08, 32.0], ["M9", 19.08, 18.0], ["M9", 19.08, 25.0],
  ["M9", 19.08, 32.0], ["M9", 55.08, 18.0], ["M9", 55.08, 25.0], ["M9", 55.08, 32.0],
  ["M9", 61.08, 18.0], ["M9", 61.08, 25.0], ["M9", 61.08, 32.0], ["M9", 67.08, 18.0],
  ["M9", 67.08, 25.0], ["M9", 67.08, 32.0], ["M9", 109.08, 18.0], ["M9", 109.08, 25.0],
  ["M9", 109.08, 32.0], ["M9", 115.08, 18.0], ["M9", 115.08, 25.0], ["M9", 115.08, 32.0],
  ["M9", 157.08, 18.0], ["M9", 157.08, 25.0], ["M9", 157.08, 32.0], ["M9", 163.08, 18.0],
  ["M9", 163.08, 25.0], ["M9", 163.08, 32.0], ["M9", 169.08, 18.0], ["M9", 169.08, 25.0],
  ["M9", 169.08, 32.0], ["M9", 205.08, 18.0], ["M9", 205.08, 25.0], ["M9", 205.08, 32.0],
  ["M9", 211.08, 18.0], ["M9", 211.08, 25.0], ["M9", 211.08, 32.0], ["M9", 217.08, 18.0],
  ["M9", 217.08, 25.0], ["M9", 217.08, 32.0], ["M9", 259.08, 18.0], ["M9", 259.08, 25.0],
  ["M9", 259.08, 32.0], ["M9", 265.08, 18.0], ["M9", 265.08, 25.0], ["M9", 265.08, 32.0],
  ["M9", 7.08, 68.0], ["M9", 7.08, 75.0], ["M9", 7.08, 82.0], ["M9", 13.08, 68.0],
  ["M9", 13.08, 75.0], ["M9", 13.08, 82.0], ["M9", 19.08, 68.0], ["M9", 19.08, 75.0],
  ["M9", 19.08, 82.0], ["M9", 55.08, 68.0], ["M9", 55.08, 75.0], ["M9", 55.08, 82.0],
  ["M9", 61.08, 68.0], ["M9", 61.08, 75.0], ["M9", 61.08, 82.0], ["M9", 67.08, 68.0],
  ["M9", 67.08, 75.0], ["M9", 67.08, 82.0], ["M9", 109.08, 68.0], ["M9", 109.08, 75.0],
  ["M9", 109.08, 82.0], ["M9", 115.08, 68.0], ["M9", 115.08, 75.0], ["M9", 115.08, 82.0],
  ["M9", 157.08, 68.0], ["M9", 157.08, 75.0], ["M9", 157.08, 82.0], ["M9", 163.08, 68.0],
  ["M9", 163.08, 75.0], ["M9", 163.08, 82.0], ["M9", 169.08, 68.0], ["M9", 169.08, 75.0],
  ["M9", 169.08, 82.0], ["M9", 205.08, 68.0], ["M9", 205.08, 75.0], ["M9", 205.08, 82.0],
  ["M9", 211.08, 68.0], ["M9", 211.08, 75.0], ["M9", 211.08, 82.0], ["M9", 217.08, 68.0],
  ["M9", 217.08, 75.0], ["M9", 217.08, 82.0], ["M9", 259.08, 68.0], ["M9", 259.08, 75.0],
  ["M9", 259.08, 82.0], ["M9", 265.08, 68.0], ["M9", 265.08, 75.0], ["M9", 265.08, 82.0],
  ["M9", 7.08, 118.0], ["M9", 7.08, 125.0], ["M9", 7.08, 132.0], ["M9", 13.08, 118.0],
  ["M9", 13.08, 125.0], ["M9", 13.08, 132.0], ["M9", 19.08, 118.0], ["M9", 19.08, 125.0],
  ["M9", 19.08, 132.0], ["M9", 55.08, 118.0], ["M9", 55.08, 125.0], ["M9", 55.08, 132.0],
  ["M9", 61.08, 118.0], ["M9", 61.08, 125.0], ["M9", 61.08, 132.0], ["M9", 67.08, 118.0],
  ["M9", 67.08, 125.0], ["M9", 67.08, 132.0], ["M9", 109.08, 118.0], ["M9", 109.08, 125.0],
  ["M9", 109.08, 132.0], ["M9", 115.08, 118.0], ["M9", 115.08, 125.0], ["M9", 115.08, 132.0],
  ["M9", 157.08, 118.0], ["M9", 157.08, 125.0], ["M9", 157.08, 132.0], ["M9", 163.08, 118.0],
  ["M9", 163.08, 125.0], ["M9", 163.08, 132.0], ["M9", 169.08, 118.0], ["M9", 169.08, 125.0],
  ["M9", 169.08, 132.0], ["M9", 205.08, 118.0], ["M9", 205.08, 125.0], ["M9", 205.08, 132.0],
  ["M9", 211.08, 118.0], ["M9", 211.08, 125.0], ["M9", 211.08, 132.0], ["M9", 217.08, 118.0],
  ["M9", 217.08, 125.0], ["M9", 217.08, 132.0], ["M9", 259.08, 118.0], ["M9", 259.08, 125.0],
  ["M9", 259.08, 132.0], ["M9", 265.08, 118.0], ["M9", 265.08, 125.0], ["M9", 265.08, 132.0],
  ["M9", 7.08, 168.0], ["M9", 7.08, 175.0], ["M9", 7.08, 182.0], ["M9", 13.08, 168.0],
  ["M9", 13.08, 175.0], ["M9", 13.08, 182.0], ["M9", 19.08, 168.0], ["M9", 19.08, 175.0],
  ["M9", 19.08, 182.0], ["M9", 55.08, 168.0], ["M9", 55.08, 175.0], ["M9", 55.08, 182.0],
  ["M9", 61.08, 168.0], ["M9", 61.08, 175.0], ["M9", 61.08, 182.0], ["M9", 67.08, 168.0],
  ["M9", 67.08, 175.0], ["M9", 67.08, 182.0], ["M9", 109.08, 168.0], ["M9", 109.08, 175.0],
  ["M9", 109.08, 182.0], ["M9", 115.08, 168.0], ["M9", 115.08, 175.0], ["M9", 115.08, 182.0],
  ["M9", 157.08, 168.0], ["M9", 157.08, 175.0], ["M9", 157.08, 182.0], ["M9", 163.08, 168.0],
  ["M9", 163.08, 175.0], ["M9", 163.08, 182.0], ["M9", 169.08, 168.0], ["M9", 169.08, 175.0],
  ["M9", 169.08, 182.0], ["M9", 205.08, 168.0], ["M9", 205.08, 175.0], ["M9", 205.08, 182.0],
  ["M9", 211.08, 168.0], ["M9", 211.08, 175.0], ["M9", 211.08, 182.0], ["M9", 217.08, 168.0],
  ["M9", 217.08, 175.0], ["M9", 217.08, 182.0], ["M9", 259.08, 168.0], ["M9", 259.08, 175.0],
  ["M9", 259.08, 182.0], ["M9", 265.08, 168.0], ["M9", 265.08, 175.0], ["M9", 265.08, 182.0],
]
sources.VSS = [
  ["M9", 34.08, 18.0], ["M9", 34.08, 25.0], ["M9", 34.08, 32.0], ["M9", 40.08, 18.0],
  ["M9", 40.08, 25.0], ["M9", 40.08, 32.0], ["M9", 82.08, 18.0], ["M9", 82.08, 25.0],
  ["M9", 82.08, 32.0], ["M9", 88.08, 18.0], ["M9", 88.08, 25.0], ["M9", 88.08, 32.0],
  ["M9", 94.08, 18.0], ["M9", 94.08, 25.0], ["M9", 94.08, 32.0], ["M9", 130.08, 18.0],
  ["M9", 130.08, 25.0], ["M9", 130.08, 32.0], ["M9", 136.08, 18.0], ["M9", 136.08, 25.0],
  ["M9", 136.08, 32.0], ["M9", 142.08, 18.0], ["M9", 142.08, 25.0], ["M9", 142.08, 32.0],
  ["M9", 184.08, 18.0], ["M9", 184.08, 25.0], ["M9", 184.08, 32.0], ["M9", 190.08, 18.0],
  ["M9", 190.08, 25.0], ["M9", 190.08, 32.0], ["M9", 232.08, 18.0], ["M9", 232.08, 25.0],
  ["M9", 232.08, 32.0], ["M9", 238.08, 18.0], ["M9", 238.08, 25.0], ["M9", 238.08, 32.0],
  ["M9", 244.08, 18.0], ["M9", 244.08, 25.0], ["M9", 244.08, 32.0], ["M9", 280.08, 18.0],
  ["M9", 280.08, 25.0], ["M9", 280.08, 32.0], ["M9", 286.08, 18.0], ["M9", 286.08, 25.0],
  ["M9", 286.08, 32.0], ["M9", 292.08, 18.0], ["M9", 292.08, 25.0], ["M9", 292.08, 32.0],
  ["M9", 34.08, 68.0], ["M9", 34.08, 75.0], ["M9", 34.08, 82.0], ["M9", 40.08, 68.0],
  ["M9", 40.08, 75.0], ["M9", 40.08, 82.0], ["M9", 82.08, 68.0], ["M9", 82.08, 75.0],
  ["M9", 82.08, 82.0], ["M9", 88.08, 68.0], ["M9", 88.08, 75.0], ["M9", 88.08, 82.0],
  ["M9", 94.08, 68.0], ["M9", 94.08, 75.0], ["M9", 94.08, 82.0], ["M9", 130.08, 68.0],
  ["M9", 130.08, 75.0], ["M9", 130.08, 82.0], ["M9", 136.08, 68.0], ["M9", 136.08, 75.0],
  ["M9", 136.08, 82.0], ["M9", 142.08, 68.0], ["M9", 142.08, 75.0], ["M9", 142.08, 82.0],
  ["M9", 184.08, 68.0], ["M9", 184.08, 75.0], ["M9", 184.08, 82.0], ["M9", 190.08, 68.0],
  ["M9", 190.08, 75.0], ["M9", 190.08, 82.0], ["M9", 232.08, 68.0], ["M9", 232.08, 75.0],
  ["M9", 232.08, 82.0], ["M9", 238.08, 68.0], ["M9", 238.08, 75.0], ["M9", 238.08, 82.0],
  ["M9", 244.08, 68.0], ["M9", 244.08, 75.0], ["M9", 244.08, 82.0], ["M9", 280.08, 68.0],
  ["M9", 280.08, 75.0], ["M9", 280.08, 82.0], ["M9", 286.08, 68.0], ["M9", 286.08, 75.0],
  ["M9", 286.08, 82.0], ["M9", 292.08, 68.0], ["M9", 292.08, 75.0], ["M9", 292.08, 82.0],
  ["M9", 34.08, 118.0], ["M9", 34.08, 125.0], ["M9", 34.08, 132.0], ["M9", 40.08, 118.0],
  ["M9", 40.08, 125.0], ["M9", 40.08, 132.0], ["M9", 82.08, 118.0], ["M9", 82.08, 125.0],
  ["M9", 82.08, 132.0], ["M9", 88.08, 118.0], ["M9", 88.08, 125.0], ["M9", 88.08, 132.0],
  ["M9", 94.08, 118.0], ["M9", 94.08, 125.0], ["M9", 94.08, 132.0], ["M9", 130.08, 118.0],
  ["M9", 130.08, 125.0], ["M9", 130.08, 132.0], ["M9", 136.08, 118.0], ["M9", 136.08, 125.0],
  ["M9", 136.08, 132.0], ["M9", 142.08, 118.0], ["M9", 142.08, 125.0], ["M9", 142.08, 132.0],
  ["M9", 184.08, 118.0], ["M9", 184.08, 125.0], ["M9", 184.08, 132.0], ["M9", 190.08, 118.0],
  ["M9", 190.08, 125.0], ["M9", 190.08, 132.0], ["M9", 232.08, 118.0], ["M9", 232.08, 125.0],
  ["M9", 232.08, 132.0], ["M9", 238.08, 118.0], ["M9", 238.08, 125.0], ["M9", 238.08, 132.0],
  ["M9", 244.08, 118.0], ["M9", 244.08, 125.0], ["M9", 244.08, 132.0], ["M9", 280.08, 118.0],
  ["M9", 280.08, 125.0], ["M9", 280.08, 132.0], ["M9", 286.08, 118.0], ["M9", 286.08, 125.0],
  ["M9", 286.08, 132.0], ["M9", 292.08, 118.0], ["M9", 292.08, 125.0], ["M9", 292.08, 132.0],
  ["M9", 34.08, 168.0], ["M9", 34.08, 175.0], ["M9", 34.08, 182.0], ["M9", 40.08, 168.0],
  ["M9", 40.08, 175.0], ["M9", 40.08, 182.0], ["M9", 82.08, 168.0], ["M9", 82.08, 175.0],
  ["M9", 82.08, 182.0], ["M9", 88.08, 168.0], ["M9", 88.08, 175.0], ["M9", 88.08, 182.0],
  ["M9", 94.08, 168.0], ["M9", 94.08, 175.0], ["M9", 94.08, 182.0], ["M9", 130.08, 168.0],
  ["M9", 130.08, 175.0], ["M9", 130.08, 182.0], ["M9", 136.08, 168.0], ["M9", 136.08, 175.0],
  ["M9", 136.08, 182.0], ["M9", 142.08, 168.0], ["M9", 142.08, 175.0], ["M9", 142.08, 182.0],
  ["M9", 184.08, 168.0], ["M9", 184.08, 175.0], ["M9", 184.08, 182.0], ["M9", 190.08, 168.0],
  ["M9", 190.08, 175.0], ["M9", 190.08, 182.0], ["M9", 232.08, 168.0], ["M9", 232.08, 175.0],
  ["M9", 232.08, 182.0], ["M9", 238.08, 168.0], ["M9", 238.08, 175.0], ["M9", 238.08, 182.0],
  ["M9", 244.08, 168.0], ["M9", 244.08, 175.0], ["M9", 244.08, 182.0], ["M9", 280.08, 168.0],
  ["M9", 280.08, 175.0], ["M9", 280.08, 182.0], ["M9", 286.08, 168.0], ["M9", 286.08, 175.0],
  ["M9", 286.08, 182.0], ["M9", 292.08, 168.0], ["M9", 292.08, 175.0], ["M9", 292.08, 182.0],
]


# Reserved result bits, 0 by the result layout of the specification
[[allow]]
what = "constant_output"
names = ["result_data[45]", "result_data[46]", "result_data[47]", "result_data[248]", "result_data[249]", "result_data[250]", "result_data[251]", "result_data[252]", "result_data[253]", "result_data[254]", "result_data[255]"]
reason = "result bits 47:45 and 255:248 are reserved and always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains during placement"
