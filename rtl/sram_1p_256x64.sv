module sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  input  logic        capture_en,
  output logic [63:0] rd_data,
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren
);

  logic        capture_clk;
  logic [63:0] raw_data;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_en | bist_sel),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // Read enable is dropped during a write, so that the outputs keep the last read word. The BIST clock pin shares
  // the net of A_CLK, because the kit's timing arcs to DOUT start only at A_CLK.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en & ~test_mode & ~bist_sel),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (raw_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en & ~test_mode),
    .A_BIST_MEN  (bist_a_men & ~test_mode),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // flops that no compare or datapath bit reads are removed by synthesis
  always_ff @(posedge capture_clk) begin
    rd_data <= raw_data;
  end

endmodule
