include = ["signoff/tsu.limits.toml", "signoff/tsu_common.toml"]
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

# release 1.5: release 1.1's synthesis with its patches, and release 1.1's routed database with the
# threshold swap list applied
[files]
synth = "build/eco/synth/tsu.v"
def = "build/lp/flow/final.def"
gds = "build/lp/flow/final.gds"

# only masters change, between flavours of one cell and drive: the block keeps its ports, pins, places,
# clock tree and logic, and every metal and via mask
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# the swap's size and gain, set from the dry run before the layout run: 43,337 cells change flavour and
# nothing else changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 43337

# leakage at the power corner: release 1.1's 0.987 mW less the dry run's saving of 0.046 mW at TT, with
# 0.005 mW for the workload's pin states, which the dry run reads at the default probabilities
[[goal]]
figure = "leakage_power_mw"
max = 0.946

# power on the workload below release 1.1's 45.50 mW
[[goal]]
figure = "power_mw"
max = 45.49

# the guard band: the swap keeps 12 ps at SS in the layout tool's timer, which read no endpoint of
# release 1.1 more than 2.96 ps above sign-off's with the same parasitics, so 9 ps are left here
[[goal]]
figure = "setup_slack_ns"
min = 0.009

# hand-off views of release 1.5, rebuilt by make lp-views
[[rebuilt]]
committed = "views/1.5/tsu.lef"
built = "build/lp/views/tsu.lef"

[[rebuilt]]
committed = "views/1.5/tsu_func_*.lib"
built = "build/lp/views/tsu_func_*.lib"

# a clock buffer added to the swap list, refused by the project's check of the list against the layout
[[fault]]
name = "swap_list_clock_buffer"
build = "sh -c \"echo 'clkbuf_leaf_1_pclk BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R 0' >> build/lp/flow/swap_list.txt\""
command = "make lp-check"
says = "is in a kept class: clock tree"
needs = ["build/lp/flow/swap_list.txt", "build/lp/flow/final.def", "build/eco/flow/final.def"]
