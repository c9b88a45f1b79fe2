module matched_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // test_mode is part of the common unit ports and has no use here
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         advance,
  input  logic         m_live,
  input  logic [249:0] m_win,
  input  logic [8:0]   m_col,
  input  logic [11:0]  m_line,
  input  logic [7:0]   m_frame,
  input  logic         m_sof,
  input  logic [47:0]  sig0,
  input  logic [47:0]  sig1,
  output logic         s_live,
  output logic [21:0]  s_score0,
  output logic [21:0]  s_score1,
  output logic [8:0]   s_col,
  output logic [11:0]  s_line,
  output logic [7:0]   s_frame,
  output logic         s_sof
);

  typedef struct packed {
    logic        sof;
    logic [7:0]  frame;
    logic [11:0] line;
    logic [8:0]  col;
  } pixel_tag_t;

  logic gclk_f1;
  logic gclk_f2;
  logic gclk_f3;

  clock_gate u_gate_f1 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_f1));
  clock_gate u_gate_f2 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_f2));
  clock_gate u_gate_f3 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_f3));

  // centred window, residual[2+j][2+i] = e(cx+i, cy+j)
  logic signed [12:0] residual [5][5];

  always_comb begin
    for (int j = -2; j <= 2; j++)
      for (int i = -2; i <= 2; i++)
        residual[2+j][2+i] = 13'($signed(m_win[10 * (5 * (2 - j) + (2 - i)) +: 10]));
  end

  // class sums by squared radius 0, 1, 2, 4, 5 and 8
  logic signed [12:0] class_sum [6];

  assign class_sum[0] = residual[2][2];
  assign class_sum[1] = (residual[2][1] + residual[2][3]) + (residual[1][2] + residual[3][2]);
  assign class_sum[2] = (residual[1][1] + residual[1][3]) + (residual[3][1] + residual[3][3]);
  assign class_sum[3] = (residual[2][0] + residual[2][4]) + (residual[0][2] + residual[4][2]);
  assign class_sum[4] = ((residual[1][0] + residual[1][4]) + (residual[3][0] + residual[3][4]))
                      + ((residual[0][1] + residual[0][3]) + (residual[4][1] + residual[4][3]));
  assign class_sum[5] = (residual[0][0] + residual[0][4]) + (residual[4][0] + residual[4][4]);

  // f1, class sums
  logic               f1_live;
  pixel_tag_t         f1_tag;
  logic signed [12:0] f1_class_sum [6];

  always_ff @(posedge gclk_f1 or negedge rst_n) begin
    if (!rst_n)
      f1_live <= 1'b0;
    else
      f1_live <= m_live;
  end

  always_ff @(posedge gclk_f1) begin
    f1_tag <= '{sof: m_sof, frame: m_frame, line: m_line, col: m_col};
    f1_class_sum <= class_sum;
  end

  // signatures switch with the first pixel of a frame, so the last frame's tail keeps its own
  logic [47:0] active_sig0;
  logic [47:0] active_sig1;
  logic        signature_load;
  logic        signature_clk;

  assign signature_load = advance & m_live & m_sof;

  clock_gate u_signature_gate (.clk(clk), .enable(signature_load), .scan_en(scan_en), .gclk(signature_clk));

  always_ff @(posedge signature_clk) begin
    active_sig0 <= sig0;
    active_sig1 <= sig1;
  end

  // f2, partial scores
  logic               f2_live;
  pixel_tag_t         f2_tag;
  logic signed [21:0] f2_part0 [2];
  logic signed [21:0] f2_part1 [2];
  logic signed [20:0] product0 [6];
  logic signed [20:0] product1 [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      product0[k] = f1_class_sum[k] * $signed(active_sig0[8*k +: 8]);
      product1[k] = f1_class_sum[k] * $signed(active_sig1[8*k +: 8]);
    end
  end

  always_ff @(posedge gclk_f2 or negedge rst_n) begin
    if (!rst_n)
      f2_live <= 1'b0;
    else
      f2_live <= f1_live;
  end

  always_ff @(posedge gclk_f2) begin
    f2_tag <= f1_tag;
    f2_part0[0] <= (product0[0] + product0[1]) + product0[2];
    f2_part1[0] <= (product1[0] + product1[1]) + product1[2];
    f2_part0[1] <= (product0[3] + product0[4]) + product0[5];
    f2_part1[1] <= (product1[3] + product1[4]) + product1[5];
  end

  // f3, scores
  logic               f3_live;
  pixel_tag_t         f3_tag;
  logic signed [21:0] f3_score0;
  logic signed [21:0] f3_score1;

  always_ff @(posedge gclk_f3 or negedge rst_n) begin
    if (!rst_n)
      f3_live <= 1'b0;
    else
      f3_live <= f2_live;
  end

  always_ff @(posedge gclk_f3) begin
    f3_tag <= f2_tag;
    f3_score0 <= f2_part0[0] + f2_part0[1];
    f3_score1 <= f2_part1[0] + f2_part1[1];
  end

  assign s_live = f3_live;
  assign s_score0 = f3_score0;
  assign s_score1 = f3_score1;
  assign s_col = f3_tag.col;
  assign s_line = f3_tag.line;
  assign s_frame = f3_tag.frame;
  assign s_sof = f3_tag.sof;

endmodule
