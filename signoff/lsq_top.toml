include = "signoff/lsq_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lsq_top/synth/lsq_top.v"
def = "build/lsq_top/final/lsq_top.def"
gds = "build/lsq_top/final/lsq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_top_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
