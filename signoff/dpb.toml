# Malachite-DPB sign-off configuration

include = "signoff/dpb.limits.toml"
design = "design.json"

[files]
synth = "build/dpb/synth.v"
def = "build/dpb/final.def"
gds = "build/dpb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpb_capture.sdc"]

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["model/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
