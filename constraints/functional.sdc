# clocks
create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup $pixel_uncertainty [get_clocks pix_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan and test inputs are held in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# pixel input, west
set pixel_side [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {pix_valid pix_sol pix_sof pix_data[*]}]
set_input_delay {*}$pixel_side -max $pixel_input_budget $pixel_inputs
set_input_delay {*}$pixel_side -min 0.0 $pixel_inputs

# pixel reset
# pix_rst_n is asynchronous and only clears reset_sync, which releases it on pix_clk. Its wire is bounded to one
# pixel period, and the hold check goes because no clock launches it.
set_max_delay $pixel_period -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]

# event link, east
set_input_delay {*}$pixel_side -max $event_budget [get_ports evt_ready]
set_input_delay {*}$pixel_side -min 0.0 [get_ports evt_ready]
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$pixel_side -max $event_budget $event_outputs
set_output_delay {*}$pixel_side -min 0.0 $event_outputs

# AHB-Lite, north
# hresetn is released by the bus on hclk, so it is timed like the other inputs (recovery and removal).
set fabric_side [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set_input_delay {*}$fabric_side -max 8.0 $bus_inputs
set_input_delay {*}$fabric_side -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_side -max 8.0 $bus_outputs
set_output_delay {*}$fabric_side -min 0.0 $bus_outputs

# scan ports
# chains 0 to 6 shift on pix_clk and chain 7 on hclk. Here they take the budget of the functional interface on the
# same clock, and scan_shift mode times them for shifting.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel_side -max $event_budget $chain_inputs
set_input_delay {*}$pixel_side -min 0.0 $chain_inputs
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel_side -max $event_budget $chain_outputs
set_output_delay {*}$pixel_side -min 0.0 $chain_outputs
set_input_delay {*}$fabric_side -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_side -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_side -min 0.0 [get_ports {scan_out[7]}]

# memory test, south
# mbist_start is asynchronous and only enters the start synchronizer on pix_clk, so like pix_rst_n its wire is
# bounded to one pixel period and has no hold check. mbist_done and mbist_fail are flops on pix_clk and take the
# event link's budget.
set_max_delay $pixel_period -ignore_clock_latency -from [get_ports mbist_start]
set_false_path -hold -from [get_ports mbist_start]
set test_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$pixel_side -max $event_budget $test_outputs
set_output_delay {*}$pixel_side -min 0.0 $test_outputs

# memory BIST enables
# The kit's Liberty has no setup or hold check on A_BIST_EN, so these pins would be no endpoint at all.
# Each is bounded to one pixel period with the launch clock's latency counted, which covers the macro's early clock,
# and the collar keeps the macro idle for a cycle on either side of an enable change in place of a hold check.
set_max_delay $pixel_period -to [get_pins {*.u_macro/A_BIST_EN}]

# clock domain crossings
set crossing_bound $pixel_period
source [file join [file dirname [info script]] crossings.sdc]
