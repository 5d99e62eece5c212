include = "signoff/arda_port.limits.toml"
design = "designs/arda_port.json"

[files]
synth = "build/port/synth.v"
def = "build/port/final.def"
gds = "build/port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arda_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arda_port_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
