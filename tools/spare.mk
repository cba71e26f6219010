# tool commands of the spare-cell base

# release 1.1's patched copy with the revision patch, synthesized in the level's folder by release 1.0's script
SPARE_SYNTH_CMD = gatesyn --run-record $(SPARE_BUILD)/synth/run.json $(CURDIR)/tools/synth.tcl
