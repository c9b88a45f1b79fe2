# reindeer_det constraints, scan_shift mode
# written by flow/sdc_views.tcl from constraints/scan_shift.sdc of commit df2b5ebbf0cdf1650eb5ed20d3db5101465ccaa0
# port delays count from the clock arrival at the named reference register, the one nearest the
# mean arrival of its clock at both corners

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

# pixel domain ports and chains 0 to 6
# every port gets 16 ns (40% of the shift period) in and out. The functional ports are constrained too, because the
# scan flops check setup on their data pins whatever scan_en is.
set_input_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -max 16.0 [get_ports {
    pix_valid pix_sol pix_sof pix_data[*] evt_ready mbist_start
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set_input_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -min 0.0 [get_ports {
    pix_valid pix_sol pix_sof pix_data[*] evt_ready mbist_start
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set_output_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -max 16.0 [get_ports {
    evt_valid evt_data[*] mbist_done mbist_fail
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_output_delay -clock pix_clk -reference_pin [get_pins {u_residual_lines.l3_tag[5]$_DFF_P_/CLK}] -min 0.0 [get_ports {
    evt_valid evt_data[*] mbist_done mbist_fail
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]

# fabric domain ports and chain 7
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -max 16.0 [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] scan_in[7]}]
set_input_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] scan_in[7]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -max 16.0 [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_ahb_regs.thresh[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]

# clock domain crossings
# bounded as in the 120 MHz functional mode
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
