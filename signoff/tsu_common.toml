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
reason = "scan flops and their chains are put in after the floorplan, stitched after global placement and ordered by clock leaf after the clock tree"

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
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.meta", "u_apb_reset.meta"]
modes = ["func"]
reason = "each reset pin enters only its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset_sync.meta"]
reason = "the bridge watches the core reset pin through its own synchronizer to fail a transfer that a core reset meets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.xfer_req", "u_apb_bridge.xfer_open", "u_config.xfer_ack", "u_config.xfer_busy"]
reason = "four-phase request and acknowledge between the bridge and the core, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.xfer_write", "u_apb_bridge.xfer_addr", "u_apb_bridge.xfer_wdata"]
reason = "held by the bridge from before the request rises until the core has answered; the core copies them once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.xfer_rdata", "u_config.xfer_error"]
reason = "held by the core from before the acknowledge rises until the request falls; the bridge captures them once its synchronized acknowledge is seen"

