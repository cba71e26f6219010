include = ["signoff/tsu_1ghz_spare.limits.toml", "signoff/tsu_common.toml"]
design = "design_1ghz_spare.json"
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

# release 1.3, the spare-cell base of the 1 GHz grade: release 1.1's sources with the revision ties,
# synthesized and laid out anew with spare cells
[files]
synth = "build/spare/synth/tsu.v"
def = "build/spare/flow/final.def"
gds = "build/spare/flow/final.gds"

# the base drops into release 1.0's place in the top: same outline, ports, pins and pin order
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# hand-off views of the base, rebuilt by make spare-views
[[rebuilt]]
committed = "views/1.3/tsu.lef"
built = "build/spare/views/tsu.lef"

[[rebuilt]]
committed = "views/1.3/tsu_func_*.lib"
built = "build/spare/views/tsu_func_*.lib"

# the triangle port's ready left ungated by the synchronized reset, so it accepts at the third clk edge
[[fault]]
name = "reset_tri_ready_ungated"
patch = "tests/faults/reset_tri_ready_ungated.patch"
build = "make spare-source"
fails = "bench:run/test=reset,seed=7"

# revision bit 0 on a high tie in place of a low one, so ID reads 0x54535503
[[fault]]
name = "revision_bit_flipped"
patch = "tests/faults/revision_bit_flipped.patch"
build = "make spare-source"
fails = "bench:run/test=registers,seed=9"
