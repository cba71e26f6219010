include = ["signoff/tsu.limits.toml", "signoff/tsu_common.toml", "signoff/tsu_eco_swept.toml"]
design = "eco/design.json"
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

# release 1.1: the patched copy's synthesis, and release 1.0's routed database after the functional eco
[files]
synth = "build/eco/synth/tsu.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# the block that the top holds keeps its ports, pins, outline, placement and clock tree; the swept
# gates are listed with their reason in the included exceptions
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the eco's size, set from the patch before its layout run: the dry run of the edit list gives 938 cone
# cells, 904 swept gates and 2,265 nets with changed pins (939 new, 904 gone and 422 that gain or lose
# loads); cells_added leaves 10% for the fan-out and timing buffers of the cones, nets_rerouted 10% for
# neighbouring wires that the router moves, and no start cell may be resized or moved
[[goal]]
figure = "cells_added"
max = 1030

[[goal]]
figure = "cells_removed"
max = 904

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

# hand-off views of release 1.1, rebuilt by make eco-views
[[rebuilt]]
committed = "views/1.1/tsu.lef"
built = "build/eco/views/tsu.lef"

[[rebuilt]]
committed = "views/1.1/tsu_func_*.lib"
built = "build/eco/views/tsu_func_*.lib"

# the new logic with its compare taken out or inverted, caught by the configuration-unit bench and the proof
[[fault]]
name = "eco_compare_removed_unit"
patch = "tests/faults/eco_compare_removed.patch"
build = "make eco-source"
command = "make eco-unit"
says = "cfg_tb: FAIL"

[[fault]]
name = "eco_compare_removed_proof"
patch = "tests/faults/eco_compare_removed.patch"
build = "make eco-source"
command = "make eco-formal"
says = "FAIL eco-formal"

[[fault]]
name = "eco_compare_inverted_unit"
patch = "tests/faults/eco_compare_inverted.patch"
build = "make eco-source"
command = "make eco-unit"
says = "cfg_tb: FAIL"

[[fault]]
name = "eco_compare_inverted_bench"
patch = "tests/faults/eco_compare_inverted.patch"
build = "make eco-source"
fails = "bench:run/test=workload"

# the triangle port's ready left ungated by the synchronized reset, so it accepts at the third clk edge
[[fault]]
name = "reset_tri_ready_ungated"
patch = "tests/faults/reset_tri_ready_ungated.patch"
build = "make eco-source"
fails = "bench:run/test=reset,seed=7"
