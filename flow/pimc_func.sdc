# clock
create_clock -name clk -period 8.138 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional mode. The flow itself leaves it free, so that the shift paths get hold repair.
if {![info exists ::env(PIMC_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# The flow repairs data slew to 1.2 ns at every corner, well inside the library's limits. On run f4b's worst routed
# paths, single-strength cells drove 0.1 pF at 1.5 to 2.6 ns of slow-corner slew, up to 1.7 ns a stage. Sign-off
# reads this file without the variable and holds the library's limits.
if {[info exists ::env(PIMC_SCAN_EN_FREE)]} {
  set_max_transition 1.2 [current_design]
}

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# carriers
set carrier_in [get_ports {s_axis_tx0_tdata[*] s_axis_tx0_tvalid s_axis_tx1_tdata[*] s_axis_tx1_tvalid}]
set_input_delay {*}$outside -max 2.9 $carrier_in
set_input_delay {*}$outside -min 0.0 $carrier_in
set carrier_out [get_ports {s_axis_tx0_tready s_axis_tx1_tready}]
set_output_delay {*}$outside -max 4.4 $carrier_out
set_output_delay {*}$outside -min 0.0 $carrier_out

# uplink
set uplink_in [get_ports {s_axis_ul_tdata[*] s_axis_ul_tuser[*] s_axis_ul_tlast s_axis_ul_tvalid}]
set_input_delay {*}$outside -max 3.7 $uplink_in
set_input_delay {*}$outside -min 0.0 $uplink_in
set_output_delay {*}$outside -max 4.4 [get_ports s_axis_ul_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_ul_tready]

# cancelled output
set_input_delay {*}$outside -max 3.7 [get_ports m_axis_out_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_out_tready]
set output [get_ports {m_axis_out_tdata[*] m_axis_out_tuser[*] m_axis_out_tlast m_axis_out_tvalid}]
set_output_delay {*}$outside -max 4.4 $output
set_output_delay {*}$outside -min 0.0 $output

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2.9 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs

# While the flow leaves scan_en free, its setup paths into every scan enable would be repaired at the functional
# clock, although scan_en is held low in this mode and changes only between shift and capture. The flow
# therefore times it from the clock edge. Sign-off reads this file without the variable.
if {[info exists ::env(PIMC_SCAN_EN_FREE)]} {
  set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
}
set_output_delay {*}$outside -max 4.4 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and reaches only the reset synchronizer. Its path is bounded by one period and has no hold check.
set_max_delay -ignore_clock_latency 8.138 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# delay-line SRAM reads
set sram [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *]
set sram_clock [get_pins -of_objects $sram -filter "direction == input && name == A_CLK"]
set sram_data [get_pins -of_objects $sram -filter "direction == output"]
# A_DOUT arrives 6.3 to 6.7 ns after the clock at the slow corner, so the delay lines capture it two cycles after the
# read. The RTL asserts that no access follows a read in the next cycle, so the data holds through the second cycle.
set_multicycle_path -setup 2 -from $sram_clock -through $sram_data
set_multicycle_path -hold 1 -from $sram_clock -through $sram_data
