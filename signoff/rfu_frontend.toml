# Front-end partition, as implemented
include = "signoff/rfu_frontend.limits.toml"
design = "designs/rfu_frontend.json"

[files]
synth = "build/rfu_frontend/synth/rfu_frontend.v"

[[mode]]
name = "func"
sdc = ["constraints/rfu_frontend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfu_frontend.shift.sdc"]

# Replication-list memories, with our own model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains during placement"

# Port budgets: the top takes 600 ps of each boundary path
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
