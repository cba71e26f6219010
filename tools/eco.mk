# tool commands of the release 1.1 eco

# the patched copy is synthesized in its own folder by release 1.0's script
ECO_SYNTH_CMD = gatesyn --run-record $(ECO_BUILD)/synth/run.json $(CURDIR)/tools/synth.tcl
