module ahb_regs #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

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

  // every lane that a write loads has a clock gate of its own
  logic detect_en_write;
  logic step_write;
  logic thresh_write;
  logic zone_write;
  logic tap_write;
  logic detect_en_clk;
  logic step_clk;
  logic thresh_clk;
  logic zone_clk;
  logic tap_clk;

  assign detect_en_write = sel_ctrl & write_lanes[0];
  assign step_write = sel_step & write_lanes[0];
  assign thresh_write = sel_thresh & write_lanes[0];
  assign zone_write = sel_zone_sel & write_lanes[0];
  assign tap_write = sel_zone_sel & write_lanes[1];

  clock_gate u_detect_en_gate (.clk(clk), .enable(detect_en_write), .scan_en(scan_en), .gclk(detect_en_clk));
  clock_gate u_step_gate (.clk(clk), .enable(step_write), .scan_en(scan_en), .gclk(step_clk));
  clock_gate u_thresh_gate (.clk(clk), .enable(thresh_write), .scan_en(scan_en), .gclk(thresh_clk));
  clock_gate u_zone_gate (.clk(clk), .enable(zone_write), .scan_en(scan_en), .gclk(zone_clk));
  clock_gate u_tap_gate (.clk(clk), .enable(tap_write), .scan_en(scan_en), .gclk(tap_clk));

  always_ff @(posedge detect_en_clk or negedge rst_n) begin
    if (!rst_n)
      detect_en <= 1'b0;
    else
      detect_en <= hwdata[0];
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      step <= 4'd8;
    else
      step <= hwdata[3:0];
  end

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n)
      thresh <= 8'h40;
    else
      thresh <= hwdata[7:0];
  end

  always_ff @(posedge zone_clk or negedge rst_n) begin
    if (!rst_n)
      zone <= '0;
    else
      zone <= hwdata[4:0];
  end

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n)
      tap <= '0;
    else
      tap <= hwdata[11:8];
  end

  // SIG0 and SIG1 bytes 0 to 3 from the low word, 4 and 5 from the high word
  for (genvar b = 0; b < 6; b++) begin : sig_byte
    logic       sig0_write;
    logic       sig1_write;
    logic       sig0_clk;
    logic       sig1_clk;
    logic [7:0] sig0_value;
    logic [7:0] sig1_value;

    assign sig0_write = (b < 4 ? sel_sig0_a : sel_sig0_b) & write_lanes[b % 4];
    assign sig1_write = (b < 4 ? sel_sig1_a : sel_sig1_b) & write_lanes[b % 4];

    clock_gate u_sig0_gate (.clk(clk), .enable(sig0_write), .scan_en(scan_en), .gclk(sig0_clk));
    clock_gate u_sig1_gate (.clk(clk), .enable(sig1_write), .scan_en(scan_en), .gclk(sig1_clk));

    always_ff @(posedge sig0_clk or negedge rst_n) begin
      if (!rst_n)
        sig0_value <= '0;
      else
        sig0_value <= hwdata[8*(b%4) +: 8];
    end

    always_ff @(posedge sig1_clk or negedge rst_n) begin
      if (!rst_n)
        sig1_value <= '0;
      else
        sig1_value <= hwdata[8*(b%4) +: 8];
    end

    assign sig0[8*b +: 8] = sig0_value;
    assign sig1[8*b +: 8] = sig1_value;
  end

  // ZONE_INIT bytes, the third holding bits 17:16
  for (genvar k = 0; k < TAPS; k++) begin : zone_init_tap
    logic       byte0_write;
    logic       byte1_write;
    logic       byte2_write;
    logic       byte0_clk;
    logic       byte1_clk;
    logic       byte2_clk;
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [1:0] byte2;

    assign byte0_write = sel_zone_init[k] & write_lanes[0];
    assign byte1_write = sel_zone_init[k] & write_lanes[1];
    assign byte2_write = sel_zone_init[k] & write_lanes[2];

    clock_gate u_byte0_gate (.clk(clk), .enable(byte0_write), .scan_en(scan_en), .gclk(byte0_clk));
    clock_gate u_byte1_gate (.clk(clk), .enable(byte1_write), .scan_en(scan_en), .gclk(byte1_clk));
    clock_gate u_byte2_gate (.clk(clk), .enable(byte2_write), .scan_en(scan_en), .gclk(byte2_clk));

    always_ff @(posedge byte0_clk or negedge rst_n) begin
      if (!rst_n)
        byte0 <= '0;
      else
        byte0 <= hwdata[7:0];
    end

    always_ff @(posedge byte1_clk or negedge rst_n) begin
      if (!rst_n)
        byte1 <= '0;
      else
        byte1 <= hwdata[15:8];
    end

    always_ff @(posedge byte2_clk or negedge rst_n) begin
      if (!rst_n)
        byte2 <= (k == 0) ? 2'b01 : 2'b00;
      else
        byte2 <= hwdata[17:16];
    end

    assign zone_init[k] = {byte2, byte1, byte0};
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
