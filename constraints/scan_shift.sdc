# clocks
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# scan_en and test_mode are held high while the chains shift. test_mode also holds every memory BIST enable low, so
# those pins need no bound in this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets released while the chains shift
set_case_analysis 1 [get_ports pix_rst_n]
set_case_analysis 1 [get_ports hresetn]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# pixel domain ports and chains 0 to 6
# every port gets 16 ns (40% of the shift period) in and out. The functional ports are constrained too, because the
# scan flops check setup on their data pins whatever scan_en is.
set pixel_side [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {
    pix_valid pix_sol pix_sof pix_data[*] evt_ready mbist_start
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set_input_delay {*}$pixel_side -max 16.0 $pixel_inputs
set_input_delay {*}$pixel_side -min 0.0 $pixel_inputs
set pixel_outputs [get_ports {
    evt_valid evt_data[*] mbist_done mbist_fail
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_output_delay {*}$pixel_side -max 16.0 $pixel_outputs
set_output_delay {*}$pixel_side -min 0.0 $pixel_outputs

# fabric domain ports and chain 7
set fabric_side [at_mean_arrival hclk]
set fabric_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] scan_in[7]}]
set_input_delay {*}$fabric_side -max 16.0 $fabric_inputs
set_input_delay {*}$fabric_side -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_output_delay {*}$fabric_side -max 16.0 $fabric_outputs
set_output_delay {*}$fabric_side -min 0.0 $fabric_outputs

# clock domain crossings
# bounded as in the 120 MHz functional mode
set crossing_bound 8.333
source [file join [file dirname [info script]] crossings.sdc]
