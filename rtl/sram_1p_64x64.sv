module sram_1p_64x64 #(
  parameter int CAPTURE_BITS = 64
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    en,
  input  logic                    we,
  input  logic [5:0]              addr,
  input  logic [63:0]             wr_data,
  input  logic                    capture_en,
  output logic [CAPTURE_BITS-1:0] rd_data,
  output logic [63:0]             raw_data
);

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_en),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // read enable is dropped during a write, so that the outputs keep the last read word
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en & ~test_mode),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (raw_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= raw_data[CAPTURE_BITS-1:0];
  end

endmodule
