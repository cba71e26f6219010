include = ["signoff/tsu_1ghz_meco.limits.toml", "signoff/tsu_common.toml"]
design = "design_1ghz_meco.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/tsu_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tsu_capture.sdc"]

# release 1.4, the first metal-only stepping of the 1 GHz grade: the patched copy's synthesis, and release
# 1.3's routed database after the stepping's edit list
[files]
synth = "build/meco/synth/tsu.v"
def = "build/meco/flow/final.def"
gds = "build/meco/flow/final.gds"

# the stepping keeps every mask of the base but the signal wiring of V1 to M7: the same ports, pins,
# outline, cells in the same places with fill, clock tree, and the wires of V0, M1 and the power mesh
[frozen]
start = "build/spare/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1", "V7", "M8", "V8", "M9"]

# the stepping's size, set from the edit list's dry run before its layout run: 28 pins of 8 spare cells
# and the two loads of revision bit 0 move, no cell changes, and 22 nets change pins (8 new, 4 spare tie
# nets, the old tie's net, the scan link, the scan_en leaf and 7 nets that gain a load); nets_rerouted
# leaves 4 for neighbouring wires that the router may move
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

# hand-off views of the stepping, rebuilt by make meco-views
[[rebuilt]]
committed = "views/1.4/tsu.lef"
built = "build/meco/views/tsu.lef"

[[rebuilt]]
committed = "views/1.4/tsu_func_*.lib"
built = "build/meco/views/tsu_func_*.lib"

# the error flag not cleared by CONTROL bit 0
[[fault]]
name = "meco_error_not_cleared"
patch = "tests/faults/meco_error_not_cleared.patch"
build = "make meco-source"
fails = "bench:run/test=registers,seed=9"

# the error flag set by every transfer that the core decodes, good ones too
[[fault]]
name = "meco_error_on_good"
patch = "tests/faults/meco_error_on_good.patch"
build = "make meco-source"
fails = "bench:run/test=registers,seed=9"

# the revision tie left at 0x02, so ID reads 0x54535502
[[fault]]
name = "meco_revision_kept"
patch = "tests/faults/meco_revision_kept.patch"
build = "make meco-source"
fails = "bench:run/test=registers,seed=9"
