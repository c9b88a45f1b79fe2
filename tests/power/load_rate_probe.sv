`define DUT reindeer_det_tb.dut

module load_rate_probe;

  localparam int PIX_BANKS = 13;
  localparam int HCLK_BANKS = 12;

  string pix_names [PIX_BANKS] = '{
    "u_pixel_input advance (pipeline gates)",
    "u_config_sync.next_set",
    "u_config_sync.frame_set",
    "u_config_sync.pix_{event,drop,frame}_count",
    "u_config_sync.pix_zone_data",
    "u_config_sync.zone_rd_{zone,tap}",
    "u_predictor.retiring",
    "u_predictor.active",
    "u_detector.active_{det_en,thresh}",
    "u_pixel_input.frame_count[15:0]",
    "u_pixel_input.frame_count[31:16]",
    "u_event_queue.event_count[15:0]",
    "u_event_queue.event_count[31:16]"
  };

  string hclk_names [HCLK_BANKS] = '{
    "u_config_sync.pending_set",
    "u_config_sync.hold_set",
    "u_config_sync.snapshot_{event,drop,frame}_count",
    "u_config_sync.zone_data",
    "u_config_sync.zone_sel_hold",
    "u_ahb_regs.detect_en",
    "u_ahb_regs.step",
    "u_ahb_regs.thresh",
    "u_ahb_regs.sig0",
    "u_ahb_regs.sig1",
    "u_ahb_regs.{zone,tap}",
    "u_ahb_regs.zone_init, any entry"
  };

  string pix_conditions [PIX_BANKS] = '{
    "advance",
    "apply_take",
    "frame_start",
    "snapshot_take",
    "zone_read_answer",
    "zone_read_take",
    "advance & (swap | hit_retiring)",
    "advance & (swap | hit_active)",
    "advance & q_live & q_sof",
    "advance & port_sof",
    "advance & port_sof & frame_carry",
    "recent_transfer",
    "recent_transfer & event_carry"
  };

  string hclk_conditions [HCLK_BANKS] = '{
    "cmd_apply",
    "hold_reset | apply_start & apply_pending",
    "snapshot_req & snapshot_ack_sync",
    "zone_read_req & zone_read_ack_sync",
    "zone_read_start",
    "sel_ctrl & write_lanes[0]",
    "sel_step & write_lanes[0]",
    "sel_thresh & write_lanes[0]",
    "sel_sig0_a or sel_sig0_b, a lane written",
    "sel_sig1_a or sel_sig1_b, a lane written",
    "sel_zone_sel & write_lanes[1:0]",
    "sel_zone_init[k] & write_lanes[2:0]"
  };

  // load conditions, by hierarchical names into the testbench's design, in the reverse order of the names
  logic [PIX_BANKS-1:0] pix_load;
  logic [HCLK_BANKS-1:0] hclk_load;

  // the drop count is counted apart, since its condition is the register's own input
  logic drop_load;

  assign pix_load = {
    `DUT.u_event_queue.recent_transfer & `DUT.u_event_queue.event_carry,
    `DUT.u_event_queue.recent_transfer,
    `DUT.u_pixel_input.advance & `DUT.u_pixel_input.port_sof & `DUT.u_pixel_input.frame_carry,
    `DUT.u_pixel_input.advance & `DUT.u_pixel_input.port_sof,
    `DUT.u_detector.advance & `DUT.u_detector.frame_first,
    `DUT.u_predictor.advance & (`DUT.u_predictor.swap | `DUT.u_predictor.hit_active),
    `DUT.u_predictor.advance & (`DUT.u_predictor.swap | `DUT.u_predictor.hit_retiring),
    `DUT.u_config_sync.zone_read_take,
    `DUT.u_config_sync.zone_read_answer,
    `DUT.u_config_sync.snapshot_take,
    `DUT.u_config_sync.frame_start,
    `DUT.u_config_sync.apply_take,
    `DUT.u_pixel_input.advance
  };

  assign drop_load = ~`DUT.u_event_queue.drop_count[31] & (`DUT.u_event_queue.recent_drops != 2'd0);

  assign hclk_load = {
    (|`DUT.u_ahb_regs.sel_zone_init) & (|`DUT.u_ahb_regs.write_lanes[2:0]),
    `DUT.u_ahb_regs.sel_zone_sel & (|`DUT.u_ahb_regs.write_lanes[1:0]),
    `DUT.u_ahb_regs.sel_sig1_a & (|`DUT.u_ahb_regs.write_lanes)
        | `DUT.u_ahb_regs.sel_sig1_b & (|`DUT.u_ahb_regs.write_lanes[1:0]),
    `DUT.u_ahb_regs.sel_sig0_a & (|`DUT.u_ahb_regs.write_lanes)
        | `DUT.u_ahb_regs.sel_sig0_b & (|`DUT.u_ahb_regs.write_lanes[1:0]),
    `DUT.u_ahb_regs.sel_thresh & `DUT.u_ahb_regs.write_lanes[0],
    `DUT.u_ahb_regs.sel_step & `DUT.u_ahb_regs.write_lanes[0],
    `DUT.u_ahb_regs.sel_ctrl & `DUT.u_ahb_regs.write_lanes[0],
    `DUT.u_config_sync.zone_read_start,
    `DUT.u_config_sync.zone_read_req & `DUT.u_config_sync.zone_read_ack_sync,
    `DUT.u_config_sync.snapshot_req & `DUT.u_config_sync.snapshot_ack_sync,
    `DUT.u_config_sync.hold_reset | `DUT.u_config_sync.apply_start & `DUT.u_config_sync.apply_pending,
    `DUT.u_ahb_regs.cmd_apply
  };

  longint pix_cycles = 0;
  longint hclk_cycles = 0;
  longint pix_loads [PIX_BANKS];
  longint hclk_loads [HCLK_BANKS];
  longint drop_loads = 0;
  longint unknown_samples = 0;

  initial begin
    foreach (pix_loads[i]) pix_loads[i] = 0;
    foreach (hclk_loads[i]) hclk_loads[i] = 0;
  end

  // An unknown condition is counted as no load and reported, so that a run in reset cannot hide a fault.
  always @(posedge reindeer_det_tb.pix_clk) begin
    pix_cycles++;
    foreach (pix_loads[i]) begin
      if (pix_load[i] === 1'b1)
        pix_loads[i]++;
      else if (pix_load[i] !== 1'b0)
        unknown_samples++;
    end
    if (drop_load === 1'b1)
      drop_loads++;
    else if (drop_load !== 1'b0)
      unknown_samples++;
  end

  always @(posedge reindeer_det_tb.hclk) begin
    hclk_cycles++;
    foreach (hclk_loads[i]) begin
      if (hclk_load[i] === 1'b1)
        hclk_loads[i]++;
      else if (hclk_load[i] !== 1'b0)
        unknown_samples++;
    end
  end

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string row(input string clock, input string bank, input longint loads, input longint cycles,
                                input string condition);
    string percent = cycles == 0 ? "no cycles" : $sformatf("%9.4f", 100.0 * real'(loads) / real'(cycles));
    return $sformatf("LOAD %s %s %10d %9s  %s", padded(clock, 8), padded(bank, 48), loads, percent, condition);
  endfunction

  final begin
    $display("LOAD run of %.1f ns, pix_clk cycles %0d, hclk cycles %0d, unknown samples %0d", $realtime,
             pix_cycles, hclk_cycles, unknown_samples);
    $display("LOAD %s %s %10s %9s  %s", padded("clock", 8), padded("bank", 48), "loads", "percent", "condition");
    foreach (pix_loads[i])
      $display("%s", row("pix_clk", pix_names[i], pix_loads[i], pix_cycles, pix_conditions[i]));
    $display("%s", row("pix_clk", "u_event_queue.drop_count", drop_loads, pix_cycles,
                       "~drop_count[31] & recent_drops != 0"));
    foreach (hclk_loads[i])
      $display("%s", row("hclk", hclk_names[i], hclk_loads[i], hclk_cycles, hclk_conditions[i]));
  end

endmodule
