# tool commands of the compact derivative

# release 1.1's patched copy with the revision patch, synthesized in the level's folder by release 1.0's script
COMPACT_SYNTH_CMD = gatesyn --run-record $(COMPACT_BUILD)/synth/run.json $(CURDIR)/tools/synth.tcl
