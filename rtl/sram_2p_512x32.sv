module sram_2p_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        capture_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data,
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen
);

  logic [31:0] macro_dout;
  logic        capture_clk;

  // In function port a reads and port b writes. Each BIST clock pin shares the net of its port's clock pin,
  // because the kit's timing arcs to DOUT start only at A_CLK and B_CLK.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en & ~test_mode & ~bist_sel),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en & ~test_mode),
    .A_BIST_MEN  (bist_a_men & ~test_mode),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask),
    .B_CLK       (clk),
    .B_MEN       (wr_en & ~test_mode & ~bist_sel),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en & ~test_mode),
    .B_BIST_MEN  (bist_b_men & ~test_mode),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   (bist_mask)
  );

  // read data capture
  // these flops are placed at the macro pins, since the read alone takes most of the period
  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_en | bist_sel),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

endmodule
