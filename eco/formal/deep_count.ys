# release 1.1's plane-set buffer at 256 entries against the derivative's, register by register

read_slang tsu_pkg.sv tsu_clock_gate.sv tsu_sram_psb.sv deep_blackboxes.sv plain_buffer.sv --top plain_buffer
hierarchy -top plain_buffer
proc
flatten
opt_clean
design -stash plain

read_slang tsu_pkg.sv tsu_clock_gate.sv tsu_sram_psb.sv deep_blackboxes.sv deep_buffer.sv --top deep_buffer
hierarchy -top deep_buffer
proc
flatten
opt_clean
design -stash deep

design -copy-from plain -as plain_buffer plain_buffer
design -copy-from deep -as deep_buffer deep_buffer
equiv_make plain_buffer deep_buffer equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_status -assert
