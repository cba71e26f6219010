# tool commands of the leakage recovery

# parasitics for the swap's timer sessions, extracted by OpenROAD from the DEF
VT_EXTRACT_CMD = openroad -exit -no_init flow/vt_extract.tcl
