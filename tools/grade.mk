# tool commands of the 1 GHz grade

# release 1.1's patched copy, synthesized in the grade's folder by release 1.0's script
GRADE_SYNTH_CMD = gatesyn --run-record $(GRADE_BUILD)/synth/run.json $(CURDIR)/tools/synth.tcl
