module config_sync #(
  parameter int TAPS = 8
) (
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 staged_det_en,
  input  logic [7:0]           staged_thresh,
  input  logic [47:0]          staged_sig0,
  input  logic [47:0]          staged_sig1,
  input  logic [3:0]           staged_step,
  input  logic [TAPS*18-1:0]   staged_zone_init,
  input  logic [4:0]           zone_sel_zone,
  input  logic [3:0]           zone_sel_tap,
  input  logic                 cmd_apply,
  input  logic                 cmd_snapshot,
  input  logic                 cmd_zone_read,
  input  logic                 cmd_zone_reset,
  output logic [6:0]           status,
  output logic [10:0]          mbist_status,
  output logic [31:0]          snapshot_event_count,
  output logic [31:0]          snapshot_drop_count,
  output logic [31:0]          snapshot_frame_count,
  output logic [17:0]          zone_data,

  input  logic                 pix_clk,
  input  logic                 pix_rst_n,
  input  logic                 frame_start,
  input  logic [31:0]          event_count,
  input  logic [31:0]          drop_count,
  input  logic [31:0]          frame_count,
  output logic                 cfg_ready,
  output logic                 det_en,
  output logic [7:0]           thresh,
  output logic [47:0]          sig0,
  output logic [47:0]          sig1,
  output logic [3:0]           step,
  output logic [TAPS*18-1:0]   zone_init,
  output logic                 zone_reset,
  output logic                 zone_rd_req,
  output logic [4:0]           zone_rd_zone,
  output logic [3:0]           zone_rd_tap,
  input  logic                 zone_rd_ack,
  input  logic [17:0]          zone_rd_data,
  input  logic                 mbist_busy,
  input  logic                 mbist_done,
  input  logic                 mbist_held,
  input  logic [6:0]           mbist_flags,

  input  logic                 scan_en
);

  localparam int SET_WIDTH = 1 + 8 + 48 + 48 + 4 + TAPS * 18;
  localparam logic [SET_WIDTH-1:0] RESET_SET = {1'b0, 8'h40, 48'd0, 48'd0, 4'd8, {(TAPS - 1) * 18{1'b0}}, 18'h10000};

  logic                 pix_alive;
  logic                 apply_req;
  logic                 apply_ack;
  logic                 snapshot_req;
  logic                 snapshot_ack;
  logic                 zone_read_req;
  logic                 zone_read_ack;
  logic                 zone_reset_req;
  logic                 zone_reset_ack;
  logic [SET_WIDTH-1:0] hold_set;
  logic [8:0]           zone_sel_hold;
  logic [31:0]          pix_event_count;
  logic [31:0]          pix_drop_count;
  logic [31:0]          pix_frame_count;
  logic [17:0]          pix_zone_data;

  // fabric side synchronizers
  logic pix_alive_sync;
  logic cfg_ready_sync;
  logic apply_ack_sync;
  logic snapshot_ack_sync;
  logic zone_read_ack_sync;
  logic zone_reset_ack_sync;

  sync_2ff u_sync_pix_alive (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (pix_alive),
    .q     (pix_alive_sync)
  );

  sync_2ff u_sync_cfg_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ready),
    .q     (cfg_ready_sync)
  );

  sync_2ff u_sync_apply_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (apply_ack),
    .q     (apply_ack_sync)
  );

  sync_2ff u_sync_snapshot_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  sync_2ff u_sync_zone_read_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (zone_read_ack),
    .q     (zone_read_ack_sync)
  );

  sync_2ff u_sync_zone_reset_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (zone_reset_ack),
    .q     (zone_reset_ack_sync)
  );

  // Start and abandon nothing in the first three cycles after hresetn. The synchronizers read 0 until then, and the
  // pixel side may still act on a request that the reset withdrew.
  logic [1:0] settle_count;
  logic       settled;
  logic       pix_up;
  logic       pix_down;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      settle_count <= 2'd0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;
  end

  assign settled = settle_count == 2'd3;
  assign pix_up = settled & pix_alive_sync;
  assign pix_down = settled & ~pix_alive_sync;

  // apply, fabric side
  logic [SET_WIDTH-1:0] staged_set;
  logic [SET_WIDTH-1:0] pending_set;
  logic                 apply_pending;
  logic                 hold_reset_due;
  logic                 apply_idle;
  logic                 hold_reset;
  logic                 apply_start;

  assign staged_set = {staged_det_en, staged_thresh, staged_sig0, staged_sig1, staged_step, staged_zone_init};
  assign apply_idle = ~apply_req & ~apply_ack_sync;
  assign hold_reset = hold_reset_due & settled & apply_idle;

  // An apply also starts while the pixel side reports no landed configuration. This is the post-reset apply, and it
  // is repeated after a fabric reset that abandoned it.
  assign apply_start = pix_up & ~hold_reset_due & apply_idle & (apply_pending | ~cfg_ready_sync);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_pending <= 1'b0;
      apply_req <= 1'b0;
      hold_reset_due <= 1'b1;
    end else begin
      if (cmd_apply)
        apply_pending <= 1'b1;
      else if (apply_start)
        apply_pending <= 1'b0;

      if (pix_down)
        apply_req <= 1'b0;
      else if (apply_start)
        apply_req <= 1'b1;
      else if (apply_ack_sync)
        apply_req <= 1'b0;

      if (hold_reset)
        hold_reset_due <= 1'b0;
    end
  end

  // The enable comes straight from the decoded write, because the APPLY bit is only seen in the data phase. A
  // registered enable would load the pending set one edge late, after apply_start has copied the old one.
  logic pending_set_clk;

  clock_gate u_pending_set_gate (
    .clk     (hclk),
    .enable  (cmd_apply),
    .scan_en (scan_en),
    .gclk    (pending_set_clk)
  );

  always_ff @(posedge pending_set_clk or negedge hresetn) begin
    if (!hresetn)
      pending_set <= RESET_SET;
    else
      pending_set <= staged_set;
  end

  // hold set
  logic hold_load;
  logic hold_set_clk;

  assign hold_load = hold_reset | (apply_start & apply_pending);

  clock_gate u_hold_set_gate (
    .clk     (hclk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_set_clk)
  );

  // no asynchronous reset, because the pixel side may be taking the hold set when hresetn is asserted
  always_ff @(posedge hold_set_clk) begin
    hold_set <= hold_reset ? RESET_SET : pending_set;
  end

  // snapshot, fabric side
  logic snapshot_pending;
  logic snapshot_start;

  assign snapshot_start = pix_up & snapshot_pending & ~snapshot_req & ~snapshot_ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_pending <= 1'b0;
      snapshot_req <= 1'b0;
    end else begin
      if (pix_down)
        snapshot_pending <= 1'b0;
      else if (cmd_snapshot)
        snapshot_pending <= 1'b1;
      else if (snapshot_start)
        snapshot_pending <= 1'b0;

      if (pix_down)
        snapshot_req <= 1'b0;
      else if (snapshot_start)
        snapshot_req <= 1'b1;
      else if (snapshot_ack_sync)
        snapshot_req <= 1'b0;
    end
  end

  logic snapshot_load;
  logic snapshot_clk;

  assign snapshot_load = snapshot_req & snapshot_ack_sync;

  clock_gate u_snapshot_gate (
    .clk     (hclk),
    .enable  (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_event_count <= '0;
      snapshot_drop_count <= '0;
      snapshot_frame_count <= '0;
    end else begin
      snapshot_event_count <= pix_event_count;
      snapshot_drop_count <= pix_drop_count;
      snapshot_frame_count <= pix_frame_count;
    end
  end

  // zone read, fabric side
  logic zone_read_pending;
  logic zone_read_start;

  assign zone_read_start = pix_up & zone_read_pending & ~zone_read_req & ~zone_read_ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      zone_read_pending <= 1'b0;
      zone_read_req <= 1'b0;
    end else begin
      if (pix_down)
        zone_read_pending <= 1'b0;
      else if (cmd_zone_read)
        zone_read_pending <= 1'b1;
      else if (zone_read_start)
        zone_read_pending <= 1'b0;

      if (pix_down)
        zone_read_req <= 1'b0;
      else if (zone_read_start)
        zone_read_req <= 1'b1;
      else if (zone_read_ack_sync)
        zone_read_req <= 1'b0;
    end
  end

  logic zone_data_load;
  logic zone_data_clk;

  assign zone_data_load = zone_read_req & zone_read_ack_sync;

  clock_gate u_zone_data_gate (
    .clk     (hclk),
    .enable  (zone_data_load),
    .scan_en (scan_en),
    .gclk    (zone_data_clk)
  );

  always_ff @(posedge zone_data_clk or negedge hresetn) begin
    if (!hresetn)
      zone_data <= '0;
    else
      zone_data <= pix_zone_data;
  end

  logic zone_sel_hold_clk;

  clock_gate u_zone_sel_hold_gate (
    .clk     (hclk),
    .enable  (zone_read_start),
    .scan_en (scan_en),
    .gclk    (zone_sel_hold_clk)
  );

  always_ff @(posedge zone_sel_hold_clk) begin
    zone_sel_hold <= {zone_sel_tap, zone_sel_zone};
  end

  // zone reset, fabric side
  logic zone_reset_pending;
  logic zone_reset_start;

  assign zone_reset_start = pix_up & zone_reset_pending & ~zone_reset_req & ~zone_reset_ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      zone_reset_pending <= 1'b0;
      zone_reset_req <= 1'b0;
    end else begin
      if (pix_down)
        zone_reset_pending <= 1'b0;
      else if (cmd_zone_reset)
        zone_reset_pending <= 1'b1;
      else if (zone_reset_start)
        zone_reset_pending <= 1'b0;

      if (pix_down)
        zone_reset_req <= 1'b0;
      else if (zone_reset_start)
        zone_reset_req <= 1'b1;
      else if (zone_reset_ack_sync)
        zone_reset_req <= 1'b0;
    end
  end

  // memory test, fabric side
  // The flags are sampled only while the synchronized done is high. The pixel side loads them as done rises, so
  // only a pixel reset can change them under a sampling edge.
  logic       busy_sync;
  logic       done_sync;
  logic       held_sync;
  logic [6:0] flags_h;

  sync_2ff u_sync_mbist_busy (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  sync_2ff u_sync_mbist_done (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (mbist_done),
    .q     (done_sync)
  );

  sync_2ff u_sync_mbist_held (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (mbist_held),
    .q     (held_sync)
  );

  // done is registered with the flags, so that a read never shows DONE with the flags of the cycle before
  logic       done_h;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      done_h <= 1'b0;
      flags_h <= 7'd0;
    end else begin
      done_h <= done_sync;
      flags_h <= done_sync ? mbist_flags : 7'd0;
    end
  end

  assign mbist_status = {flags_h, held_sync, |flags_h, done_h, busy_sync};

  // status
  assign status[0] = apply_req | apply_ack_sync;
  assign status[1] = apply_pending;
  assign status[2] = snapshot_pending | snapshot_req | snapshot_ack_sync;
  assign status[3] = zone_read_pending | zone_read_req | zone_read_ack_sync;
  assign status[4] = zone_reset_pending | zone_reset_req | zone_reset_ack_sync;
  assign status[5] = ~(pix_alive_sync & cfg_ready_sync);
  assign status[6] = held_sync;

  // pixel side synchronizers
  logic apply_req_sync;
  logic snapshot_req_sync;
  logic zone_read_req_sync;
  logic zone_reset_req_sync;

  sync_2ff u_sync_apply_req (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (apply_req),
    .q     (apply_req_sync)
  );

  sync_2ff u_sync_snapshot_req (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (snapshot_req),
    .q     (snapshot_req_sync)
  );

  sync_2ff u_sync_zone_read_req (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (zone_read_req),
    .q     (zone_read_req_sync)
  );

  sync_2ff u_sync_zone_reset_req (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (zone_reset_req),
    .q     (zone_reset_req_sync)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      pix_alive <= 1'b0;
    else
      pix_alive <= 1'b1;
  end

  // apply, pixel side
  logic                 apply_take;
  logic [SET_WIDTH-1:0] next_set;
  logic [SET_WIDTH-1:0] frame_set;

  assign apply_take = apply_req_sync & ~apply_ack;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      apply_ack <= 1'b0;
    else
      apply_ack <= apply_req_sync;
  end

  // Both set enables stay combinational. A next set loaded one edge after cfg_ready rises would let a frame start
  // in that cycle take the reset set into the frame set.
  logic next_set_clk;
  logic frame_set_clk;

  clock_gate u_next_set_gate (
    .clk     (pix_clk),
    .enable  (apply_take),
    .scan_en (scan_en),
    .gclk    (next_set_clk)
  );

  always_ff @(posedge next_set_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_ready <= 1'b0;
      next_set <= RESET_SET;
    end else begin
      cfg_ready <= 1'b1;
      next_set <= hold_set;
    end
  end

  clock_gate u_frame_set_gate (
    .clk     (pix_clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (frame_set_clk)
  );

  always_ff @(posedge frame_set_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      frame_set <= RESET_SET;
    else
      frame_set <= next_set;
  end

  assign {det_en, thresh, sig0, sig1, step, zone_init} = frame_set;

  // snapshot, pixel side
  logic snapshot_take;

  assign snapshot_take = snapshot_req_sync & ~snapshot_ack;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      snapshot_ack <= 1'b0;
    else
      snapshot_ack <= snapshot_req_sync;
  end

  logic pix_count_clk;

  clock_gate u_pix_count_gate (
    .clk     (pix_clk),
    .enable  (snapshot_take),
    .scan_en (scan_en),
    .gclk    (pix_count_clk)
  );

  always_ff @(posedge pix_count_clk) begin
    pix_event_count <= event_count;
    pix_drop_count <= drop_count;
    pix_frame_count <= frame_count;
  end

  // zone reset, pixel side
  // The request only arms a flag, and the zones turn fresh at the next frame start, so that a frame never changes
  // its coefficients midway and a ZONE_INIT applied with the reset is the one loaded.
  logic zone_reset_armed;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      zone_reset_ack <= 1'b0;
      zone_reset_armed <= 1'b0;
      zone_reset <= 1'b0;
    end else begin
      zone_reset_ack <= zone_reset_req_sync;
      if (zone_reset_req_sync & ~zone_reset_ack)
        zone_reset_armed <= 1'b1;
      else if (frame_start)
        zone_reset_armed <= 1'b0;
      zone_reset <= frame_start & zone_reset_armed;
    end
  end

  // zone read, pixel side
  // A predictor read that outlives its request is finished without an acknowledge, so that a later request never
  // returns data selected by an earlier one.
  logic zone_read_take;
  logic zone_read_done;
  logic zone_read_live;
  logic zone_read_answer;

  assign zone_read_take = zone_read_req_sync & ~zone_read_ack & ~zone_rd_req;
  assign zone_read_done = zone_rd_req & zone_rd_ack;
  assign zone_read_answer = zone_read_done & zone_read_live & zone_read_req_sync;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      zone_rd_req <= 1'b0;
      zone_read_live <= 1'b0;
      zone_read_ack <= 1'b0;
    end else begin
      if (zone_read_take)
        zone_rd_req <= 1'b1;
      else if (zone_read_done)
        zone_rd_req <= 1'b0;

      if (zone_read_take)
        zone_read_live <= 1'b1;
      else if (!zone_read_req_sync)
        zone_read_live <= 1'b0;

      if (zone_read_answer)
        zone_read_ack <= 1'b1;
      else if (!zone_read_req_sync)
        zone_read_ack <= 1'b0;
    end
  end

  logic zone_rd_select_clk;
  logic pix_zone_data_clk;

  clock_gate u_zone_rd_select_gate (
    .clk     (pix_clk),
    .enable  (zone_read_take),
    .scan_en (scan_en),
    .gclk    (zone_rd_select_clk)
  );

  always_ff @(posedge zone_rd_select_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      zone_rd_zone <= '0;
      zone_rd_tap <= '0;
    end else begin
      zone_rd_zone <= zone_sel_hold[4:0];
      zone_rd_tap <= zone_sel_hold[8:5];
    end
  end

  clock_gate u_pix_zone_data_gate (
    .clk     (pix_clk),
    .enable  (zone_read_answer),
    .scan_en (scan_en),
    .gclk    (pix_zone_data_clk)
  );

  always_ff @(posedge pix_zone_data_clk) begin
    pix_zone_data <= (zone_rd_tap < 4'(TAPS)) ? zone_rd_data : 18'd0;
  end

endmodule
