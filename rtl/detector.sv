module detector #(
  parameter int MF_STAGES = 3,
  parameter int NE_STAGES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // test_mode is part of the common unit ports and has no use here
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        advance,
  input  logic        s_live,
  input  logic [21:0] s_score0,
  input  logic [21:0] s_score1,
  // the tags are taken from the noise path, which arrives last
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  s_col,
  input  logic [11:0] s_line,
  input  logic [7:0]  s_frame,
  input  logic        s_sof,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        q_live,
  input  logic [11:0] q_noise,
  input  logic [8:0]  q_col,
  input  logic [11:0] q_line,
  input  logic        q_tall,
  input  logic [7:0]  q_frame,
  input  logic        q_sof,
  input  logic        det_en,
  input  logic [7:0]  thresh,
  output logic        push0,
  output logic        push1,
  output logic [63:0] event0,
  output logic [63:0] event1
);

  localparam int SCORE_DELAY = NE_STAGES - MF_STAGES;

  // score delay line
  logic        stage_live [SCORE_DELAY+1];
  logic [21:0] stage_score0 [SCORE_DELAY+1];
  logic [21:0] stage_score1 [SCORE_DELAY+1];

  assign stage_live[0] = s_live;
  assign stage_score0[0] = s_score0;
  assign stage_score1[0] = s_score1;

  // magnitudes, formed into the last stage only
  logic [20:0] aligned_magnitude0;
  logic [20:0] aligned_magnitude1;

  for (genvar d = 1; d <= SCORE_DELAY; d++) begin : delay
    logic        gclk;
    logic        live;
    logic [21:0] score0;
    logic [21:0] score1;

    clock_gate u_gate (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        live <= 1'b0;
      else
        live <= stage_live[d-1];
    end

    always_ff @(posedge gclk) begin
      score0 <= stage_score0[d-1];
      score1 <= stage_score1[d-1];
    end

    assign stage_live[d] = live;
    assign stage_score0[d] = score0;
    assign stage_score1[d] = score1;

    if (d == SCORE_DELAY) begin : last
      logic [20:0] magnitude0;
      logic [20:0] magnitude1;

      always_ff @(posedge gclk) begin
        magnitude0 <= 21'(stage_score0[d-1][21] ? -stage_score0[d-1] : stage_score0[d-1]);
        magnitude1 <= 21'(stage_score1[d-1][21] ? -stage_score1[d-1] : stage_score1[d-1]);
      end

      assign aligned_magnitude0 = magnitude0;
      assign aligned_magnitude1 = magnitude1;
    end
  end

  logic        aligned_live;
  logic [21:0] aligned_score0;
  logic [21:0] aligned_score1;

  assign aligned_live = stage_live[SCORE_DELAY];
  assign aligned_score0 = stage_score0[SCORE_DELAY];
  assign aligned_score1 = stage_score1[SCORE_DELAY];

  // with the right delay the live bits of both paths agree, in reset too
  always_ff @(posedge clk) begin
    if (advance)
      assert (aligned_live == q_live);
  end

  logic gclk_c1;

  clock_gate u_gate_c1 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_c1));

  // per-frame threshold
  // the first pixel of a frame already compares with the new set
  logic       frame_first;
  logic       active_det_en;
  logic [7:0] active_thresh;
  logic       used_det_en;
  logic [7:0] used_thresh;
  logic       threshold_load;
  logic       threshold_clk;

  assign frame_first = q_live && q_sof;
  assign used_det_en = frame_first ? det_en : active_det_en;
  assign used_thresh = frame_first ? thresh : active_thresh;
  assign threshold_load = advance & frame_first;

  clock_gate u_threshold_gate (.clk(clk), .enable(threshold_load), .scan_en(scan_en), .gclk(threshold_clk));

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_det_en <= 1'b0;
      active_thresh <= 8'd0;
    end else begin
      active_det_en <= det_en;
      active_thresh <= thresh;
    end
  end

  // event rule
  // the tags give the newest pixel of the window, whose centre lies two columns and two lines back; after a wrap
  // of the line tag every window is inside the frame, and the centre line field wraps with the tag
  logic [19:0] limit;
  logic        scored;

  assign limit = used_thresh * q_noise;
  assign scored = q_live && used_det_en && (q_col >= 9'd4) && (q_tall || q_line >= 12'd4);

  // c1, event words
  logic        c1_push0;
  logic        c1_push1;
  logic [11:0] c1_cy;
  logic [8:0]  c1_cx;
  logic [7:0]  c1_frame;
  logic [11:0] c1_noise;
  logic [21:0] c1_score0;
  logic [21:0] c1_score1;

  always_ff @(posedge gclk_c1 or negedge rst_n) begin
    if (!rst_n) begin
      c1_push0 <= 1'b0;
      c1_push1 <= 1'b0;
    end else begin
      c1_push0 <= scored && ({aligned_magnitude0, 4'd0} >= 25'(limit));
      c1_push1 <= scored && ({aligned_magnitude1, 4'd0} >= 25'(limit));
    end
  end

  always_ff @(posedge gclk_c1) begin
    c1_cy <= q_line - 12'd2;
    c1_cx <= q_col - 9'd2;
    c1_frame <= q_frame;
    c1_noise <= q_noise;
    c1_score0 <= aligned_score0;
    c1_score1 <= aligned_score1;
  end

  // events leave at the advance that moves the pixel out of c1
  assign push0 = c1_push0 & advance;
  assign push1 = c1_push1 & advance;
  assign event0 = {c1_cy, c1_cx, 1'b0, c1_score0, c1_noise, c1_frame};
  assign event1 = {c1_cy, c1_cx, 1'b1, c1_score1, c1_noise, c1_frame};

endmodule
