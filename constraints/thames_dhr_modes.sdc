# ----------------------------------------------------------------------------
# thames_dhr_modes.sdc : clocks, ports and exceptions of both modes
# ----------------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the ASAP7 libraries. The
# mode file sets the periods, the scan case value and the port delays.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan mode selects the scan path of every flop, forces the clock gates on
# through their test enable and holds the internal resets inactive.
set_case_analysis $scan_mode [get_ports test_mode]
set_case_analysis $scan_mode [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram views are typical only, so the macros carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

# draw intake
set_input_delay  {*}$core_clock -max $draw_delay [get_ports {draw_valid draw_data[*]}]
set_input_delay  {*}$core_clock -min 0           [get_ports {draw_valid draw_data[*]}]
set_output_delay {*}$core_clock -max $draw_delay [get_ports draw_ready]
set_output_delay {*}$core_clock -min 0           [get_ports draw_ready]

# L2 read port
set l2_inputs  [get_ports {l2_arready l2_rvalid l2_rdata[*] l2_rid[*] l2_rresp[*] l2_rlast}]
set l2_outputs [get_ports {l2_arvalid l2_araddr[*] l2_arid[*] l2_arlen[*] l2_arsize[*] l2_arburst[*] l2_rready}]
set_input_delay  {*}$core_clock -max $l2_delay $l2_inputs
set_input_delay  {*}$core_clock -min 0         $l2_inputs
set_output_delay {*}$core_clock -max $l2_delay $l2_outputs
set_output_delay {*}$core_clock -min 0         $l2_outputs

# heap-write notifications
set notify_inputs [get_ports {notify_valid notify_start notify_id[*] notify_base[*] notify_bytes[*]}]
set_input_delay  {*}$core_clock -max $notify_delay $notify_inputs
set_input_delay  {*}$core_clock -min 0             $notify_inputs
set_output_delay {*}$core_clock -max $notify_delay [get_ports notify_ready]
set_output_delay {*}$core_clock -min 0             [get_ports notify_ready]

# resource-table updates
set update_outputs [get_ports {update_valid[*] update_stage[*] update_slot[*] update_data[*]}]
set_input_delay  {*}$core_clock -max $update_delay [get_ports {update_credit[*]}]
set_input_delay  {*}$core_clock -min 0             [get_ports {update_credit[*]}]
set_output_delay {*}$core_clock -max $update_delay $update_outputs
set_output_delay {*}$core_clock -min 0             $update_outputs

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

# register ring
set_input_delay  {*}$ring_clock -max $ring_delay [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_clock -min 0           [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max $ring_delay [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0           [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched by placement. Chains 0 to 13 shift on clk and
# chains 14 and 15 on ring_clk. In func mode scan_en holds the flops on their
# data inputs, and the ports keep the intake's budget there.

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$core_clock -max $scan_delay $core_scan_in
set_input_delay  {*}$core_clock -min 0           $core_scan_in
set_output_delay {*}$core_clock -max $scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0           $core_scan_out

set_input_delay  {*}$ring_clock -max $scan_delay [get_ports {scan_in[14] scan_in[15]}]
set_input_delay  {*}$ring_clock -min 0           [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$ring_clock -max $scan_delay [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$ring_clock -min 0           [get_ports {scan_out[14] scan_out[15]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# synchronizer first stages of each domain
set core_first_stages {}
foreach cell [all_registers -clock clk -cells] {
    if {[string match *first_stage* [get_full_name $cell]]} {
        lappend core_first_stages $cell
    }
}
set ring_first_stages {}
foreach cell [all_registers -clock ring_clk -cells] {
    if {[string match *first_stage* [get_full_name $cell]]} {
        lappend ring_first_stages $cell
    }
}

# Every request, acknowledge and status bit enters the other domain through
# a two-flop synchronizer. One core period bounds each of them, so the data
# of a handshake, bounded alike, is stable before its request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages

# The same bound holds from clk into the synchronizers clocked by ring_clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $ring_first_stages
set_false_path -hold -from [get_clocks clk] -to $ring_first_stages

# The configuration image and the command code are held in ring_clk flops
# while their request is open and are captured in clk after the request has
# passed its synchronizer, at least one core cycle later.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {*staged_image* *cmd_code*}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {*staged_image* *cmd_code*}]

# The counter snapshot is held in clk flops from its capture until the ring
# side has copied it, which it does only after the acknowledge has passed its
# synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*counter_values*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {*counter_values*}]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Each reset pin asserts its synchronizer asynchronously, and the release is
# retimed by the synchronizer, so the pin needs a bound but no removal check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The ring reset pin is bounded to one ring clock period in the same way.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
