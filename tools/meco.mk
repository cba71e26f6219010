# tool commands of the metal-only stepping

# the stepping's patched copy, synthesized in the level's folder by release 1.0's script
MECO_SYNTH_CMD = gatesyn --run-record $(MECO_BUILD)/synth/run.json $(CURDIR)/tools/synth.tcl
