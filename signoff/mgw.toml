include = "signoff/mgw.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mgw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgw_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL only declares the ports"

[files]
synth = "build/mgw/1_synth.v"
def = "build/mgw/6_final.def"
gds = "build/mgw/6_final.gds"
