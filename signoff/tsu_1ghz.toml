include = ["signoff/tsu_1ghz.limits.toml", "signoff/tsu_common.toml"]
design = "design_1ghz.json"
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

# release 1.2, the 1 GHz grade: release 1.1's patched sources, synthesized and laid out anew
[files]
synth = "build/1ghz/synth/tsu.v"
def = "build/1ghz/flow/final.def"
gds = "build/1ghz/flow/final.gds"

# the grade drops into release 1.0's place in the top: same outline, ports, pins and pin order
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# hand-off views of the grade, rebuilt by make grade-views
[[rebuilt]]
committed = "views/1.2/tsu.lef"
built = "build/1ghz/views/tsu.lef"

[[rebuilt]]
committed = "views/1.2/tsu_func_*.lib"
built = "build/1ghz/views/tsu_func_*.lib"

# the triangle port's ready left ungated by the synchronized reset, so it accepts at the third clk edge
[[fault]]
name = "reset_tri_ready_ungated"
patch = "tests/faults/reset_tri_ready_ungated.patch"
build = "make eco-source"
fails = "bench:run/test=reset,seed=7"
