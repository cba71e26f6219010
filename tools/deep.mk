# tool commands of the deep-buffer derivative

# the patched copy, synthesized in the level's folder by release 1.0's script
DEEP_SYNTH_CMD = gatesyn --run-record $(DEEP_BUILD)/synth/run.json $(CURDIR)/tools/synth.tcl
