`define DUT reindeer_det_tb.dut

// clock edges of one macro port by the state of its enables, index {MEN, WEN, REN}
module sram_port_counter #(
  parameter string MEMORY = "",
  parameter string PORT = "A",
  parameter string CELL = ""
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  longint states [8];
  longint unknown_samples = 0;

  initial foreach (states[i]) states[i] = 0;

  // An unknown enable is counted apart, since the Liberty has no energy for it.
  always @(posedge clk) begin
    if ($isunknown({men, wen, ren}))
      unknown_samples++;
    else
      states[{men, wen, ren}]++;
  end

  final
    $display("SRAM port %s %s %s %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d", MEMORY, PORT, CELL,
             states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7],
             unknown_samples);

endmodule

module sram_access_probe;

`ifdef LINE_MEMORIES_2P
  localparam string LINE_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist";
`else
  localparam string LINE_CELL = "RM_IHPSG13_1P_256x64_c2_bm_bist";
`endif
  localparam string COEFF_CELL = "RM_IHPSG13_1P_64x64_c2_bm_bist";

  // line memories
  `define LINE_PORT(INSTANCE, NAME, PATH, SIDE, SIDE_NAME) \
    sram_port_counter #(.MEMORY(NAME), .PORT(SIDE_NAME), .CELL(LINE_CELL)) INSTANCE ( \
      .clk (`DUT.PATH.u_macro.SIDE``_CLK), .men (`DUT.PATH.u_macro.SIDE``_MEN), \
      .wen (`DUT.PATH.u_macro.SIDE``_WEN), .ren (`DUT.PATH.u_macro.SIDE``_REN));

  `LINE_PORT(u_lb_a, "LB", u_line_buffer.u_lb, A, "A")
  `LINE_PORT(u_rl0_a, "RL0", u_residual_lines.u_rl0, A, "A")
  `LINE_PORT(u_rl1_a, "RL1", u_residual_lines.u_rl1, A, "A")
  `LINE_PORT(u_cs_a, "CS", u_noise_estimator.u_cs, A, "A")
`ifdef LINE_MEMORIES_2P
  `LINE_PORT(u_lb_b, "LB", u_line_buffer.u_lb, B, "B")
  `LINE_PORT(u_rl0_b, "RL0", u_residual_lines.u_rl0, B, "B")
  `LINE_PORT(u_rl1_b, "RL1", u_residual_lines.u_rl1, B, "B")
  `LINE_PORT(u_cs_b, "CS", u_noise_estimator.u_cs, B, "B")
`endif

  // coefficient memories
  sram_port_counter #(.MEMORY("CF0"), .PORT("A"), .CELL(COEFF_CELL)) u_cf0_a (
    .clk (`DUT.u_predictor.u_cf0.u_macro.A_CLK), .men (`DUT.u_predictor.u_cf0.u_macro.A_MEN),
    .wen (`DUT.u_predictor.u_cf0.u_macro.A_WEN), .ren (`DUT.u_predictor.u_cf0.u_macro.A_REN));
  sram_port_counter #(.MEMORY("CF1"), .PORT("A"), .CELL(COEFF_CELL)) u_cf1_a (
    .clk (`DUT.u_predictor.u_cf1.u_macro.A_CLK), .men (`DUT.u_predictor.u_cf1.u_macro.A_MEN),
    .wen (`DUT.u_predictor.u_cf1.u_macro.A_WEN), .ren (`DUT.u_predictor.u_cf1.u_macro.A_REN));
  sram_port_counter #(.MEMORY("CF2"), .PORT("A"), .CELL(COEFF_CELL)) u_cf2_a (
    .clk (`DUT.u_predictor.third_macro.u_cf2.u_macro.A_CLK),
    .men (`DUT.u_predictor.third_macro.u_cf2.u_macro.A_MEN),
    .wen (`DUT.u_predictor.third_macro.u_cf2.u_macro.A_WEN),
    .ren (`DUT.u_predictor.third_macro.u_cf2.u_macro.A_REN));

  // memory test pins, which must stay idle on the workload
  logic [6:0] bist_men;

  assign bist_men = {
    `DUT.u_line_buffer.u_lb.u_macro.A_BIST_MEN,
    `DUT.u_residual_lines.u_rl0.u_macro.A_BIST_MEN,
    `DUT.u_residual_lines.u_rl1.u_macro.A_BIST_MEN,
    `DUT.u_noise_estimator.u_cs.u_macro.A_BIST_MEN,
    `DUT.u_predictor.u_cf0.u_macro.A_BIST_MEN,
    `DUT.u_predictor.u_cf1.u_macro.A_BIST_MEN,
    `DUT.u_predictor.third_macro.u_cf2.u_macro.A_BIST_MEN
  };

  longint pix_cycles = 0;
  longint pixels = 0;
  longint bist_cycles = 0;

  // The testbench drives pix_valid at the falling edge, so the rising edge sees a settled value.
  always @(posedge reindeer_det_tb.pix_clk) begin
    pix_cycles++;
    if (reindeer_det_tb.pix_valid === 1'b1)
      pixels++;
    if (bist_men !== 7'd0)
      bist_cycles++;
  end

  final
    $display("SRAM run %.4f ns, pix_clk cycles %0d, pixels %0d, memory test cycles %0d", $realtime, pix_cycles,
             pixels, bist_cycles);

endmodule
