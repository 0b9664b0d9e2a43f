include = ["signoff/lphy.limits.toml", "signoff/lphy.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lphy/1_synth_bus.v"
odb = "build/lphy/final.odb"
gds = "build/lphy/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lphy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lphy_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en and test_mode are 0 in functional mode"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
