include = "signoff/fde_rx.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/fde_rx/synth/fde_rx.v"
def = "build/fde_rx/final/fde_rx.def"
gds = "build/fde_rx/final/fde_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_rx_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"
