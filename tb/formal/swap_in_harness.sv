module swap_in_harness #(
  parameter int TAPS = 8
) (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               test_mode,
  input logic               advance,
  input logic               p1_live,
  input logic [11:0]        p1_pixel,
  input logic [8:0]         p1_col,
  input logic [11:0]        p1_line,
  input logic               p1_tall,
  input logic [7:0]         p1_frame,
  input logic               p1_sof,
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

  // The swap-in flags are formed from the L2 pixel, so the line buffer feeds the predictor as in the top
  // level. The pixel input stage is left out and P1 is free.
  logic               l2_live;
  logic [8:0]         l2_col;
  logic               w_live;
  logic [11:0]        w_pixel;
  logic [TAPS*12-1:0] w_taps;
  logic [8:0]         w_col;
  logic [11:0]        w_line;
  logic               w_tall;
  logic [7:0]         w_frame;
  logic               w_sof;
  logic               mbist_finished_lb;
  logic               mbist_error_lb;
  logic               zone_rd_ack;
  logic [17:0]        zone_rd_data;
  logic               r_live;
  logic [9:0]         r_res;
  logic [8:0]         r_col;
  logic [11:0]        r_line;
  logic               r_tall;
  logic [7:0]         r_frame;
  logic               r_sof;
  logic               mbist_finished_cf0;
  logic               mbist_error_cf0;
  logic               mbist_finished_cf1;
  logic               mbist_error_cf1;
  logic               mbist_finished_cf2;
  logic               mbist_error_cf2;

  line_buffer #(
    .TAPS (TAPS)
  ) u_line_buffer (.*);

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
