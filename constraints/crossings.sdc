# hclk to pix_clk
# the four request levels cross through sync_2ff, and the hold set and zone selection are held stable while their
# handshake is open and taken by enables that follow the synchronized requests. Each path is bounded to one pixel
# period and has no hold check.
set launch [get_cells {
    u_config_sync.apply_req$* u_config_sync.snapshot_req$* u_config_sync.zone_read_req$* u_config_sync.zone_reset_req$*
    u_config_sync.hold_set[* u_config_sync.zone_sel_hold[*
}]
set capture [get_cells {
    u_config_sync.u_sync_apply_req.first_stage$* u_config_sync.u_sync_snapshot_req.first_stage$*
    u_config_sync.u_sync_zone_read_req.first_stage$* u_config_sync.u_sync_zone_reset_req.first_stage$*
    u_config_sync.next_set[* u_config_sync.zone_rd_zone[* u_config_sync.zone_rd_tap[*
}]
set_max_delay $crossing_bound -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# pix_clk to hclk
# the acknowledge levels, pix_alive, cfg_ready and the memory test's busy, done and held cross through sync_2ff. The
# counter snapshot and zone data are held stable while their handshake is open and taken by enables that follow the
# synchronized acknowledges, and the memory test flags are held while done is high and taken only while the
# synchronized done is high. The same bound applies.
set launch [get_cells {
    u_config_sync.pix_alive$* u_config_sync.cfg_ready$* u_config_sync.apply_ack$* u_config_sync.snapshot_ack$*
    u_config_sync.zone_read_ack$* u_config_sync.zone_reset_ack$*
    u_config_sync.pix_event_count[* u_config_sync.pix_drop_count[* u_config_sync.pix_frame_count[*
    u_config_sync.pix_zone_data[*
    u_mbist_sequencer.busy$* u_mbist_sequencer.done$* u_mbist_sequencer.held$* u_mbist_sequencer.flags[*
}]
set capture [get_cells {
    u_config_sync.u_sync_pix_alive.first_stage$* u_config_sync.u_sync_cfg_ready.first_stage$*
    u_config_sync.u_sync_apply_ack.first_stage$* u_config_sync.u_sync_snapshot_ack.first_stage$*
    u_config_sync.u_sync_zone_read_ack.first_stage$* u_config_sync.u_sync_zone_reset_ack.first_stage$*
    u_config_sync.snapshot_event_count[* u_config_sync.snapshot_drop_count[* u_config_sync.snapshot_frame_count[*
    u_config_sync.zone_data[*
    u_config_sync.u_sync_mbist_busy.first_stage$* u_config_sync.u_sync_mbist_done.first_stage$*
    u_config_sync.u_sync_mbist_held.first_stage$* u_config_sync.flags_h[*
}]
set_max_delay $crossing_bound -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture
