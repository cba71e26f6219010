[tasks]
good
bad
reach

[options]
good: mode prove
bad: mode prove
reach: mode cover
depth 4
multiclock on
bad: expect fail

[engines]
smtbmc z3

[script]
read_slang --top counter_formal tsu_pkg.sv tsu_clock_gate.sv tsu_sync.sv tsu_config.sv clock_gate_cell.sv counter_check.sv counter_formal.sv
prep -top counter_formal

[files]
clock_gate_cell.sv
counter_check.sv
counter_formal.sv
tsu_pkg.sv rtl/tsu_pkg.sv
tsu_clock_gate.sv rtl/tsu_clock_gate.sv
tsu_sync.sv rtl/tsu_sync.sv
good: tsu_config.sv rtl/tsu_config.sv
reach: tsu_config.sv rtl/tsu_config.sv
bad: tsu_config.sv bad/tsu_config.sv
