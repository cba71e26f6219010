include = ["signoff/tsu_deep.limits.toml", "signoff/tsu_common.toml"]
design = "design_deep.json"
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

# release 1.8, the deep-buffer derivative: release 1.1's sources with the revision ties and the plane-set
# buffer at 256 entries, synthesized at release 1.0's clock and laid out anew, then swapped to rvt by slack
[files]
synth = "build/deep/synth/tsu.v"
def = "build/deep/flow/final.def"
gds = "build/deep/flow/final.gds"

# the plane-set buffer's 256-entry macro, modelled in the patched copy's bench
[[macro]]
name = "fakeram7_256x256"
model = ["build/deep/src/tb/models/fakeram7_256x256.sv"]

# the derivative keeps release 1.1's ports and their order along each edge; pin positions follow the new edges
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pin_order"]

# goals set from the plan before the recorded layout run: release 1.6's cell count and leakage, which the
# larger macros leave in reach, power with the longer tree of the larger core, and the swap's guard band
[[goal]]
figure = "placed_cells"
max = 69000

# the dry run's 0.933 mW at TT after the swap, with 0.006 mW for the workload's pin states, as in release 1.6
[[goal]]
figure = "leakage_power_mw"
max = 0.939

# release 1.6's 45.48 mW on the workload with 0.27 mW for the clock tree and wires of a core 17% larger;
# the trial layout read 0.18 mW more clock power and 0.07 mW more switching power than release 1.6
[[goal]]
figure = "power_mw"
max = 45.75

# the swap keeps 12 ps at SS in the layout tool's timer, and sign-off may read up to 3 ps less
[[goal]]
figure = "setup_slack_ns"
min = 0.009

# hand-off views of release 1.8, rebuilt by make deep-views
[[rebuilt]]
committed = "views/1.8/tsu.lef"
built = "build/deep/views/tsu.lef"

[[rebuilt]]
committed = "views/1.8/tsu_func_*.lib"
built = "build/deep/views/tsu_func_*.lib"

[[rebuilt]]
committed = "views/1.8/tsu_*.sdc"
built = "build/deep/views/tsu_*.sdc"

# the buffer of ret_ready moved 20 um from its pin, refused by the project's port wire check
[[fault]]
name = "port_buffer_moved"
build = "python3 scripts/def_move_cell.py build/deep/flow/final.def build/deep/flow/final.def --port ret_ready --dx 20"
command = "make deep-port-wire"
says = "port ret_ready: cell"
needs = ["build/deep/flow/final.def"]
