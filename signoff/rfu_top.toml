# Top level, as implemented
include = "signoff/rfu_top.limits.toml"
design = "designs/rfu_top.json"

[files]
synth = "build/rfu_top/synth/rfu_top.v"

[[mode]]
name = "func"
sdc = ["constraints/rfu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfu_top.shift.sdc"]

# Partitions, hardened and placed at the top by their abstracts
[[macro]]
name = "rfu_frontend"
lef = "build/rfu_frontend/views/rfu_frontend.lef"
gds = "build/rfu_frontend/views/rfu_frontend.gds"
lib = { slow = "build/rfu_frontend/views/rfu_frontend_slow.lib", typical = "build/rfu_frontend/views/rfu_frontend_typical.lib", fast = "build/rfu_frontend/views/rfu_frontend_fast.lib" }

[[macro]]
name = "rfu_bank"
lef = "build/rfu_bank/views/rfu_bank.lef"
gds = "build/rfu_bank/views/rfu_bank.gds"
lib = { slow = "build/rfu_bank/views/rfu_bank_slow.lib", typical = "build/rfu_bank/views/rfu_bank_typical.lib", fast = "build/rfu_bank/views/rfu_bank_fast.lib" }

# Memories inside the partitions, with our own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains during placement"
