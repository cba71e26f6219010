include = "signoff/tsu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/tsu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# the interface's driver and load for every port, in both modes
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# scan ports keep a budget in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in scan shift, at 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
