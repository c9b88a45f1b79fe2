# reindeer_det constraints, func mode
# written by flow/sdc_views.tcl from constraints/func.sdc of commit df2b5ebbf0cdf1650eb5ed20d3db5101465ccaa0
# port delays count from the clock arrival at the named reference register, the one nearest the
# mean arrival of its clock at both corners

# 120 MHz grade
# the pixel period and the budgets that scale with it. The outcomes of a fabric reset during an open handshake
# hold while the pix_clk period is at most the hclk period less the 8.333 ns crossing bound.

# clocks
create_clock -name pix_clk -period 8.333 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks pix_clk]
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

# pixel input, west
set_input_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -max 5.417 [get_ports {pix_valid pix_sol pix_sof pix_data[*]}]
set_input_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -min 0.0 [get_ports {pix_valid pix_sol pix_sof pix_data[*]}]

# pixel reset
# pix_rst_n is asynchronous and only clears reset_sync, which releases it on pix_clk. Its wire is bounded to one
# pixel period, and the hold check goes because no clock launches it.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]

# event link, east
set_input_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -max 3.75 [get_ports evt_ready]
set_input_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -min 0.0 [get_ports evt_ready]
set_output_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -max 3.75 [get_ports {evt_valid evt_data[*]}]
set_output_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -min 0.0 [get_ports {evt_valid evt_data[*]}]

# AHB-Lite, north
# hresetn is released by the bus on hclk, so it is timed like the other inputs (recovery and removal).
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -max 8.0 [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -max 8.0 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {hreadyout hresp hrdata[*]}]

# scan ports
# chains 0 to 6 shift on pix_clk and chain 7 on hclk. Here they take the budget of the functional interface on the
# same clock, and scan_shift mode times them for shifting.
set_input_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -max 3.75 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -max 3.75 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -max 8.0 [get_ports {scan_in[7]}]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -max 8.0 [get_ports {scan_out[7]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {scan_out[7]}]

# memory test, south
# mbist_start is asynchronous and only enters the start synchronizer on pix_clk, so like pix_rst_n its wire is
# bounded to one pixel period and has no hold check. mbist_done and mbist_fail are flops on pix_clk and take the
# event link's budget.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports mbist_start]
set_false_path -hold -from [get_ports mbist_start]
set_output_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -max 3.75 [get_ports {mbist_done mbist_fail}]
set_output_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -min 0.0 [get_ports {mbist_done mbist_fail}]

# memory BIST enables
# The kit's Liberty has no setup or hold check on A_BIST_EN, so these pins would be no endpoint at all.
# Each is bounded to one pixel period with the launch clock's latency counted, which covers the macro's early clock,
# and the collar keeps the macro idle for a cycle on either side of an enable change in place of a hold check.
set_max_delay 8.333 -to [get_pins {*.u_macro/A_BIST_EN}]

# clock domain crossings
# hclk to pix_clk
# the four request levels cross through sync_2ff, and the hold set and zone selection are held stable while their
# handshake is open and taken by enables that follow the synchronized requests. Each path is bounded to one pixel
# period and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_cells {
    u_config_sync.apply_req$* u_config_sync.snapshot_req$* u_config_sync.zone_read_req$* u_config_sync.zone_reset_req$*
    u_config_sync.hold_set[* u_config_sync.zone_sel_hold[*
}] -to [get_cells {
    u_config_sync.u_sync_apply_req.first_stage$* u_config_sync.u_sync_snapshot_req.first_stage$*
    u_config_sync.u_sync_zone_read_req.first_stage$* u_config_sync.u_sync_zone_reset_req.first_stage$*
    u_config_sync.next_set[* u_config_sync.zone_rd_zone[* u_config_sync.zone_rd_tap[*
}]
set_false_path -hold -from [get_cells {
    u_config_sync.apply_req$* u_config_sync.snapshot_req$* u_config_sync.zone_read_req$* u_config_sync.zone_reset_req$*
    u_config_sync.hold_set[* u_config_sync.zone_sel_hold[*
}] -to [get_cells {
    u_config_sync.u_sync_apply_req.first_stage$* u_config_sync.u_sync_snapshot_req.first_stage$*
    u_config_sync.u_sync_zone_read_req.first_stage$* u_config_sync.u_sync_zone_reset_req.first_stage$*
    u_config_sync.next_set[* u_config_sync.zone_rd_zone[* u_config_sync.zone_rd_tap[*
}]

# pix_clk to hclk
# the acknowledge levels, pix_alive, cfg_ready and the memory test's busy, done and held cross through sync_2ff. The
# counter snapshot and zone data are held stable while their handshake is open and taken by enables that follow the
# synchronized acknowledges, and the memory test flags are held while done is high and taken only while the
# synchronized done is high. The same bound applies.
set_max_delay 8.333 -ignore_clock_latency -from [get_cells {
    u_config_sync.pix_alive$* u_config_sync.cfg_ready$* u_config_sync.apply_ack$* u_config_sync.snapshot_ack$*
    u_config_sync.zone_read_ack$* u_config_sync.zone_reset_ack$*
    u_config_sync.pix_event_count[* u_config_sync.pix_drop_count[* u_config_sync.pix_frame_count[*
    u_config_sync.pix_zone_data[*
    u_mbist_sequencer.busy$* u_mbist_sequencer.done$* u_mbist_sequencer.held$* u_mbist_sequencer.flags[*
}] -to [get_cells {
    u_config_sync.u_sync_pix_alive.first_stage$* u_config_sync.u_sync_cfg_ready.first_stage$*
    u_config_sync.u_sync_apply_ack.first_stage$* u_config_sync.u_sync_snapshot_ack.first_stage$*
    u_config_sync.u_sync_zone_read_ack.first_stage$* u_config_sync.u_sync_zone_reset_ack.first_stage$*
    u_config_sync.snapshot_event_count[* u_config_sync.snapshot_drop_count[* u_config_sync.snapshot_frame_count[*
    u_config_sync.zone_data[*
    u_config_sync.u_sync_mbist_busy.first_stage$* u_config_sync.u_sync_mbist_done.first_stage$*
    u_config_sync.u_sync_mbist_held.first_stage$* u_config_sync.flags_h[*
}]
set_false_path -hold -from [get_cells {
    u_config_sync.pix_alive$* u_config_sync.cfg_ready$* u_config_sync.apply_ack$* u_config_sync.snapshot_ack$*
    u_config_sync.zone_read_ack$* u_config_sync.zone_reset_ack$*
    u_config_sync.pix_event_count[* u_config_sync.pix_drop_count[* u_config_sync.pix_frame_count[*
    u_config_sync.pix_zone_data[*
    u_mbist_sequencer.busy$* u_mbist_sequencer.done$* u_mbist_sequencer.held$* u_mbist_sequencer.flags[*
}] -to [get_cells {
    u_config_sync.u_sync_pix_alive.first_stage$* u_config_sync.u_sync_cfg_ready.first_stage$*
    u_config_sync.u_sync_apply_ack.first_stage$* u_config_sync.u_sync_snapshot_ack.first_stage$*
    u_config_sync.u_sync_zone_read_ack.first_stage$* u_config_sync.u_sync_zone_reset_ack.first_stage$*
    u_config_sync.snapshot_event_count[* u_config_sync.snapshot_drop_count[* u_config_sync.snapshot_frame_count[*
    u_config_sync.zone_data[*
    u_config_sync.u_sync_mbist_busy.first_stage$* u_config_sync.u_sync_mbist_done.first_stage$*
    u_config_sync.u_sync_mbist_held.first_stage$* u_config_sync.flags_h[*
}]
