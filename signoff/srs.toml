include = "signoff/srs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/srs/synth/srs.v"
def = "build/srs/final/srs.def"
gds = "build/srs/final/srs.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[power]
mode = "func"
workload = "test=workload,seed=1"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after global placement"
