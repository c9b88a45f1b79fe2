module ahb_regs #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 hsel,
  input  logic                 hwrite,
  input  logic                 hready,
  input  logic [7:0]           haddr,
  // htrans[0] is not needed, because NONSEQ and SEQ are taken alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]           htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,

  output logic                 staged_det_en,
  output logic [7:0]           staged_thresh,
  output logic [47:0]          staged_sig0,
  output logic [47:0]          staged_sig1,
  output logic [3:0]           staged_step,
  output logic [TAPS*18-1:0]   staged_zone_init,
  output logic [4:0]           zone_sel_zone,
  output logic [3:0]           zone_sel_tap,

  output logic                 cmd_apply,
  output logic                 cmd_snapshot,
  output logic                 cmd_zone_read,
  output logic                 cmd_zone_reset,

  input  logic [6:0]           status,
  input  logic [10:0]          mbist_status,
  input  logic [31:0]          snapshot_event_count,
  input  logic [31:0]          snapshot_drop_count,
  input  logic [31:0]          snapshot_frame_count,
  input  logic [17:0]          zone_data
);

  localparam logic [31:0] ID_VALUE = {16'h5244, 8'(TAPS), 8'h02};

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  logic       take;
  logic [5:0] word;
  logic [3:0] lanes;

  assign take = hsel & hready & htrans[1];
  assign word = haddr[7:2];

  always_comb begin
    case (hsize)
      3'd0:    lanes = 4'b0001 << haddr[1:0];
      3'd1:    lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  // registered selects
  logic            sel_id;
  logic            sel_ctrl;
  logic            sel_status;
  logic            sel_zone_ctrl;
  logic            sel_step;
  logic            sel_thresh;
  logic            sel_sig0_a;
  logic            sel_sig0_b;
  logic            sel_sig1_a;
  logic            sel_sig1_b;
  logic            sel_zone_sel;
  logic            sel_zone_data;
  logic            sel_event_count;
  logic            sel_drop_count;
  logic            sel_frame_count;
  logic            sel_mbist_status;
  logic [TAPS-1:0] sel_zone_init;
  logic [3:0]      write_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_id <= 1'b0;
      sel_ctrl <= 1'b0;
      sel_status <= 1'b0;
      sel_zone_ctrl <= 1'b0;
      sel_step <= 1'b0;
      sel_thresh <= 1'b0;
      sel_sig0_a <= 1'b0;
      sel_sig0_b <= 1'b0;
      sel_sig1_a <= 1'b0;
      sel_sig1_b <= 1'b0;
      sel_zone_sel <= 1'b0;
      sel_zone_data <= 1'b0;
      sel_event_count <= 1'b0;
      sel_drop_count <= 1'b0;
      sel_frame_count <= 1'b0;
      sel_mbist_status <= 1'b0;
      sel_zone_init <= '0;
      write_lanes <= 4'b0000;
    end else begin
      sel_id <= take && word == 6'h00;
      sel_ctrl <= take && word == 6'h01;
      sel_status <= take && word == 6'h02;
      sel_zone_ctrl <= take && word == 6'h03;
      sel_step <= take && word == 6'h04;
      sel_thresh <= take && word == 6'h05;
      sel_sig0_a <= take && word == 6'h06;
      sel_sig0_b <= take && word == 6'h07;
      sel_sig1_a <= take && word == 6'h08;
      sel_sig1_b <= take && word == 6'h09;
      sel_zone_sel <= take && word == 6'h0a;
      sel_zone_data <= take && word == 6'h0b;
      sel_event_count <= take && word == 6'h0c;
      sel_drop_count <= take && word == 6'h0d;
      sel_frame_count <= take && word == 6'h0e;
      sel_mbist_status <= take && word == 6'h0f;
      for (int k = 0; k < TAPS; k++)
        sel_zone_init[k] <= take && word == 6'(16 + k);
      write_lanes <= (take && hwrite) ? lanes : 4'b0000;
    end
  end

  // staged set and zone select
  logic        detect_en;
  logic [7:0]  thresh;
  logic [3:0]  step;
  logic [47:0] sig0;
  logic [47:0] sig1;
  logic [4:0]  zone;
  logic [3:0]  tap;
  logic [17:0] zone_init [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_en <= 1'b0;
      step <= 4'd8;
      thresh <= 8'h40;
      sig0 <= '0;
      sig1 <= '0;
      zone <= '0;
      tap <= '0;
    end else begin
      if (sel_ctrl && write_lanes[0])
        detect_en <= hwdata[0];
      if (sel_step && write_lanes[0])
        step <= hwdata[3:0];
      if (sel_thresh && write_lanes[0])
        thresh <= hwdata[7:0];
      for (int b = 0; b < 4; b++) begin
        if (sel_sig0_a && write_lanes[b])
          sig0[8*b +: 8] <= hwdata[8*b +: 8];
        if (sel_sig1_a && write_lanes[b])
          sig1[8*b +: 8] <= hwdata[8*b +: 8];
      end
      for (int b = 0; b < 2; b++) begin
        if (sel_sig0_b && write_lanes[b])
          sig0[32+8*b +: 8] <= hwdata[8*b +: 8];
        if (sel_sig1_b && write_lanes[b])
          sig1[32+8*b +: 8] <= hwdata[8*b +: 8];
      end
      if (sel_zone_sel && write_lanes[0])
        zone <= hwdata[4:0];
      if (sel_zone_sel && write_lanes[1])
        tap <= hwdata[11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++)
        zone_init[k] <= (k == 0) ? 18'h10000 : 18'h00000;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (sel_zone_init[k] && write_lanes[0])
          zone_init[k][7:0] <= hwdata[7:0];
        if (sel_zone_init[k] && write_lanes[1])
          zone_init[k][15:8] <= hwdata[15:8];
        if (sel_zone_init[k] && write_lanes[2])
          zone_init[k][17:16] <= hwdata[17:16];
      end
    end
  end

  // DETECT_EN is passed through during its own write, so that an APPLY in the same CTRL write carries the new value.
  assign staged_det_en = (sel_ctrl && write_lanes[0]) ? hwdata[0] : detect_en;
  assign staged_thresh = thresh;
  assign staged_sig0 = sig0;
  assign staged_sig1 = sig1;
  assign staged_step = step;
  assign zone_sel_zone = zone;
  assign zone_sel_tap = tap;

  always_comb begin
    for (int k = 0; k < TAPS; k++)
      staged_zone_init[18*k +: 18] = zone_init[k];
  end

  // command strobes
  assign cmd_apply = sel_ctrl & write_lanes[0] & hwdata[1];
  assign cmd_snapshot = sel_ctrl & write_lanes[0] & hwdata[2];
  assign cmd_zone_read = sel_ctrl & write_lanes[0] & hwdata[3];
  assign cmd_zone_reset = sel_zone_ctrl & write_lanes[0] & hwdata[0];

  // read data
  always_comb begin
    hrdata = {32{sel_id}} & ID_VALUE;
    hrdata |= {32{sel_ctrl}} & {31'd0, detect_en};
    hrdata |= {32{sel_status}} & {25'd0, status};
    hrdata |= {32{sel_step}} & {28'd0, step};
    hrdata |= {32{sel_thresh}} & {24'd0, thresh};
    hrdata |= {32{sel_sig0_a}} & sig0[31:0];
    hrdata |= {32{sel_sig0_b}} & {16'd0, sig0[47:32]};
    hrdata |= {32{sel_sig1_a}} & sig1[31:0];
    hrdata |= {32{sel_sig1_b}} & {16'd0, sig1[47:32]};
    hrdata |= {32{sel_zone_sel}} & {20'd0, tap, 3'd0, zone};
    hrdata |= {32{sel_zone_data}} & {{14{zone_data[17]}}, zone_data};
    hrdata |= {32{sel_event_count}} & snapshot_event_count;
    hrdata |= {32{sel_drop_count}} & snapshot_drop_count;
    hrdata |= {32{sel_frame_count}} & snapshot_frame_count;
    hrdata |= {32{sel_mbist_status}} & {21'd0, mbist_status};
    for (int k = 0; k < TAPS; k++)
      hrdata |= {32{sel_zone_init[k]}} & {{14{zone_init[k][17]}}, zone_init[k]};
  end

endmodule
