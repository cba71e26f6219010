include = ["signoff/tsu_compact.limits.toml", "signoff/tsu_common.toml"]
design = "design_compact.json"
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

# release 1.6, the compact derivative: release 1.1's sources with the revision ties, synthesized at release
# 1.0's clock and laid out anew, then swapped to rvt by slack
[files]
synth = "build/compact/synth/tsu.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# the derivative keeps release 1.1's ports and their order along each edge; pin positions follow the new edges
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pin_order"]

# goals set from the plan before the recorded layout run: the cell count with the spares and port buffers,
# leakage at the power corner from the swap's dry run, power below release 1.1's, and the swap's guard band
[[goal]]
figure = "placed_cells"
max = 69000

# the dry run's 0.933 mW at TT after the swap, with 0.006 mW for the workload's pin states, which read
# 0.0051 mW above the dry run in the trial run
[[goal]]
figure = "leakage_power_mw"
max = 0.939

# power on the workload below release 1.1's 45.50 mW
[[goal]]
figure = "power_mw"
max = 45.49

# the swap keeps 12 ps at SS in the layout tool's timer, and sign-off may read up to 3 ps less
[[goal]]
figure = "setup_slack_ns"
min = 0.009

# hand-off views of release 1.6, rebuilt by make compact-views
[[rebuilt]]
committed = "views/1.6/tsu.lef"
built = "build/compact/views/tsu.lef"

[[rebuilt]]
committed = "views/1.6/tsu_func_*.lib"
built = "build/compact/views/tsu_func_*.lib"

# the buffer of ret_ready moved 20 um from its pin, refused by the project's port wire check
[[fault]]
name = "port_buffer_moved"
build = "python3 scripts/def_move_cell.py build/compact/flow/final.def build/compact/flow/final.def --port ret_ready --dx 20"
command = "make compact-port-wire"
says = "port ret_ready: cell"
needs = ["build/compact/flow/final.def"]
