# scan shift mode: times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# clocks, both shifting at 10 ns from their own pins
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# test controls
# shift holds scan_mode and scan_en high, and both resets inactive through the bypass
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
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

# scan chains: fifteen on clk, the last on pclk
set clk_ports [at_mean_arrival clk]
set pclk_ports [at_mean_arrival pclk]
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

# functional ports stay quiet in shift but keep a bound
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

# clk and pclk crossings
# the chains never cross domains; functional crossings keep the same bound as in the functional mode
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
