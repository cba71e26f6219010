# tool commands of the flow; everything that names a tool stays in this folder

SYNTH_CMD = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl
export PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl
PNR_CMD = laypnr -exit
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
EQUIV_CMD = eqcheck
SIM_CMD = poppy sim
EQUIV_SCRIPT = tools/equiv.sh
COUNT_CMD = gatesyn tools/count_units.tcl
GDS_CMD = laypnr -exit tools/gds.tcl
EQUIV_NETLISTS = tools/equiv_netlists.sh
READBACK_CMD = openroad -exit -no_init
# sign-off's timer, in which the views measure the mean clock arrivals that their constraint files state
VIEWS_TIMER_CMD = openroad -exit -no_init
