module bank_choice_harness #(
  parameter int TAPS = 8
) (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               test_mode,
  input logic               advance,
  input logic               l2_live,
  input logic [8:0]         l2_col,
  input logic               w_live,
  input logic [11:0]        w_pixel,
  input logic [TAPS*12-1:0] w_taps,
  input logic [8:0]         w_col,
  input logic [11:0]        w_line,
  input logic               w_tall,
  input logic [7:0]         w_frame,
  input logic               w_sof,
  input logic [3:0]         step,
  input logic [TAPS*18-1:0] zone_init,
  input logic               zone_reset,
  input logic               zone_rd_req,
  input logic [4:0]         zone_rd_zone,
  input logic [3:0]         zone_rd_tap,
  input logic               mbist_active,
  input logic               mbist_go,
  input logic [2:0]         mbist_element,
  input logic               mbist_checker
);

  // The predictor stands alone with every input free, the window pixel included, because the bank choice
  // depends only on the pipeline inside it.
  logic        zone_rd_ack;
  logic [17:0] zone_rd_data;
  logic        r_live;
  logic [9:0]  r_res;
  logic [8:0]  r_col;
  logic [11:0] r_line;
  logic        r_tall;
  logic [7:0]  r_frame;
  logic        r_sof;
  logic        mbist_finished_cf0;
  logic        mbist_error_cf0;
  logic        mbist_finished_cf1;
  logic        mbist_error_cf1;
  logic        mbist_finished_cf2;
  logic        mbist_error_cf2;

  predictor #(
    .TAPS (TAPS)
  ) u_predictor (.*);

  bind predictor flag_terms u_flag_terms (.*);

  // Every trace starts in reset (rst_n low until the first clock edge), and scan_en is 0 as the interface requires
  // in functional mode. All other inputs are free, test_mode and later resets included.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
    assume (!scan_en);
  end

endmodule
