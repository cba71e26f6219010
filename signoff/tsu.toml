include = ["signoff/tsu.limits.toml", "signoff/tsu_common.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tsu_capture.sdc"]

[files]
synth = "build/synth/tsu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# hand-off views committed at release, rebuilt by make views
[[rebuilt]]
committed = "views/tsu.lef"
built = "build/views/tsu.lef"

[[rebuilt]]
committed = "views/tsu_func_*.lib"
built = "build/views/tsu_func_*.lib"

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

# the triangle port's ready left ungated by the synchronized reset, so it accepts at the third clk edge
[[fault]]
name = "reset_tri_ready_ungated"
patch = "tests/faults/reset_tri_ready_ungated.patch"
fails = "bench:run/test=reset,seed=7"

# two flops exchanged in the chain list, so the capture bench unloads each under the other's name
[[fault]]
name = "scan_chain_flops_exchanged"
build = "python3 scripts/scan_capture/swap_chain.py build/flow/scan_chains_cts.txt build/flow/scan_chains_cts.txt u_warp_lane.u_mul_r.stage_valid u_plane_buffer.phase_q"
command = "make scan-capture"
says = "FAIL clk pattern 14 (seed 1014): 2 of 12168 flops differ: u_plane_buffer.phase_q (netlist 1, rtl 0)"
needs = ["build/flow/final.v", "build/flow/scan_chains_cts.txt", "build/synth/stages/ladder.txt"]
