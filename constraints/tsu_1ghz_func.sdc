# functional mode of the 1 GHz grade: times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock, asynchronous to clk
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# test controls
# scan_mode and scan_en are held low in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they carry twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_* */fakeram7_*}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# vertex and triangle ports, from the west neighbour
set clk_ports [at_mean_arrival clk]
set upstream_in [get_ports {vtx_valid vtx_slot[*] vtx_pos[*] tri_valid tri_slot0[*] tri_slot1[*] tri_slot2[*] tri_tag[*] tri_cull[*]}]
set upstream_out [get_ports {vtx_ready tri_ready}]
set_input_delay {*}$clk_ports -max 445 $upstream_in
set_input_delay {*}$clk_ports -min 0 $upstream_in
set_output_delay {*}$clk_ports -max 445 $upstream_out
set_output_delay {*}$clk_ports -min 0 $upstream_out

# retire credit
set_input_delay {*}$clk_ports -max 500 [get_ports ret_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports ret_ready]
set_output_delay {*}$clk_ports -max 500 [get_ports {ret_valid ret_tag[*]}]
set_output_delay {*}$clk_ports -min 0 [get_ports {ret_valid ret_tag[*]}]

# plane set to the rasterizer
set_input_delay {*}$clk_ports -max 555 [get_ports ps_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports ps_ready]
set_output_delay {*}$clk_ports -max 555 [get_ports {ps_valid ps_data[*]}]
set_output_delay {*}$clk_ports -min 0 [get_ports {ps_valid ps_data[*]}]

# scan ports stay timed in this mode: fifteen chains on clk, the last on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_ports -max 500 $clk_scan_in
set_input_delay {*}$clk_ports -min 0 $clk_scan_in
set_output_delay {*}$clk_ports -max 500 $clk_scan_out
set_output_delay {*}$clk_ports -min 0 $clk_scan_out

# apb
set pclk_ports [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_ports -max 2250 $apb_in
set_input_delay {*}$pclk_ports -min 0 $apb_in
set_output_delay {*}$pclk_ports -max 2250 $apb_out
set_output_delay {*}$pclk_ports -min 0 $apb_out
set_input_delay {*}$pclk_ports -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_ports -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[15]}]

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# rst_n and presetn are asynchronous and only enter two-flop synchronizers, so they get a bound and no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# every crossing goes through a two-flop synchronizer or is held stable by the handshake, so each direction is bounded by the faster period instead of timed
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
