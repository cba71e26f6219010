# the spare-cell base of the 1 GHz grade: the grade's settings, with spare cells, the revision ties and
# the level's own clock step

source $::env(FLOW_DIR)/grade_1ghz.tcl

source $::env(FLOW_DIR)/spare_cells.tcl

# clock tree: sram leaves that slow a register branch's driver get a driver of their own, and far clock
# gates move; times in ps, distances in um
set cts_steps {spare_clock.tcl}
set branch_slowdown 10
set gate_reach 20
set gate_gain 5
