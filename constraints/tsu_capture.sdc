# scan capture mode: times in ps, capacitance in fF
# the chains are loaded by shift, scan_en falls in a cycle without a clock pulse, one clock pulses
# once, scan_en rises in the next cycle without a pulse, and the chains are unloaded by shift

source /opt/signoff/sdc.tcl

# clocks, both at the tester's 10 ns from their own pins; a capture pulses one of them
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# test controls
# capture holds scan_mode high and scan_en low: every scan flop takes its functional input and
# every clock gate follows its functional enable
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# both reset pins are held inactive through test, so the reset that a capture applies is the
# loaded state of each synchronizer's second stage (held), as in functional operation
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they carry twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# functional ports: the tester applies inputs within 3 ns of a cycle's start and strobes outputs
# 3 ns before its end, as in shift; each port counts from the clock of its functional domain
set clk_ports [at_mean_arrival clk]
set pclk_ports [at_mean_arrival pclk]
set core_in [get_ports {vtx_valid vtx_slot[*] vtx_pos[*] tri_valid tri_slot0[*] tri_slot1[*] tri_slot2[*] tri_tag[*] tri_cull[*] ret_ready ps_ready}]
set core_out [get_ports {vtx_ready tri_ready ret_valid ret_tag[*] ps_valid ps_data[*]}]
set_input_delay {*}$clk_ports -max 3000 $core_in
set_input_delay {*}$clk_ports -min 0 $core_in
set_output_delay {*}$clk_ports -max 3000 $core_out
set_output_delay {*}$clk_ports -min 0 $core_out
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_ports -max 3000 $apb_in
set_input_delay {*}$pclk_ports -min 0 $apb_in
set_output_delay {*}$pclk_ports -max 3000 $apb_out
set_output_delay {*}$pclk_ports -min 0 $apb_out

# scan ports: with scan_en low they feed no flop, and each scan_out shows its chain's last flop
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_ports -max 3000 $clk_scan_in
set_input_delay {*}$clk_ports -min 0 $clk_scan_in
set_output_delay {*}$clk_ports -max 3000 $clk_scan_out
set_output_delay {*}$clk_ports -min 0 $clk_scan_out
set_input_delay {*}$pclk_ports -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_ports -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[15]}]

# clk and pclk crossings
# a capture pulses only one of the two clocks, so a crossing is launched by the last shift pulse,
# at least two tester cycles before the capture edge, and no edge of its own clock comes near that
# edge; a hold check would compare the two trees at the same edge, which never happens, and each
# direction keeps the functional bound of one clk period as a limit on the synchronizers' inputs
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
