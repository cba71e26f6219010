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
reason = "scan flops and their chains are put in after the floorplan, stitched after global placement and ordered by clock leaf after the clock tree"

# hand-off views committed at release, rebuilt by make views
[[rebuilt]]
committed = "views/tsu.lef"
built = "build/views/tsu.lef"

[[rebuilt]]
committed = "views/tsu_func_*.lib"
built = "build/views/tsu_func_*.lib"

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

# the design review's high findings put back into the rtl, each caught by the run the review names
[[fault]]
name = "r1_write_sees_own_triangle"
patch = "tests/faults/r1_write_sees_own_triangle.patch"
fails = "bench:run/test=interlock,seed=4,stall=20"

[[fault]]
name = "r2_one_request_per_cycle"
patch = "tests/faults/r2_one_request_per_cycle.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "r2_no_almost_full"
patch = "tests/faults/r2_no_almost_full.patch"
fails = "bench:run/test=cross,seed=2,stall=25"

[[fault]]
name = "r3_wneg_not_culled"
patch = "tests/faults/r3_wneg_not_culled.patch"
fails = "bench:run/test=errors,seed=3,stall=10,gap=20"

[[fault]]
name = "r4_word_gate_without_reset"
patch = "tests/faults/r4_word_gate_without_reset.patch"
command = "make four-state"
says = "FAIL core reset alone"

[[fault]]
name = "r4_slot_gate_without_reset"
patch = "tests/faults/r4_slot_gate_without_reset.patch"
fails = "bench:run/test=reset,seed=7"

[[fault]]
name = "r5_start_before_ack_low"
patch = "tests/faults/r5_start_before_ack_low.patch"
fails = "bench:run/test=apbreset,seed=8"

[[fault]]
name = "r6_ports_open_during_write"
patch = "tests/faults/r6_ports_open_during_write.patch"
fails = "bench:run/test=apply,seed=6"

[[fault]]
name = "s1_marked_triangle"
patch = "tests/faults/s1_marked_triangle.patch"
fails = "bench:run/test=interlock,seed=4,stall=20"

[[fault]]
name = "s2_single_class_bit"
patch = "tests/faults/s2_single_class_bit.patch"
fails = "bench:run/test=interlock,seed=4,stall=20"

[[fault]]
name = "s3_read_cleared_no_watch"
patch = "tests/faults/s3_read_cleared_no_watch.patch"
fails = "bench:run/test=reset,seed=7"

[[fault]]
name = "s3_no_reset_watch"
patch = "tests/faults/s3_no_reset_watch.patch"
fails = "bench:run/test=reset,seed=7"

[[fault]]
name = "s3_watch_ends_at_capture"
patch = "tests/faults/s3_watch_ends_at_capture.patch"
fails = "bench:run/test=reset,seed=7"

[[fault]]
name = "s4_no_psb_reservation"
patch = "tests/faults/s4_no_psb_reservation.patch"
fails = "bench:run/test=apbreset,seed=8"
