`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real ShiftPeriod = 40.0;
  localparam int Margin = 64;
  localparam int MaxReports = 5;

  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // shift mode with both resets released, as the scan_shift constraints hold them
  reindeer_det dut (
    .pix_clk   (pix_clk),
    .pix_rst_n (1'b1),
    .pix_valid (1'b0),
    .pix_sol   (1'b0),
    .pix_sof   (1'b0),
    .pix_data  (12'd0),
    .evt_valid (evt_valid),
    .evt_ready (1'b0),
    .evt_data  (evt_data),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (8'd0),
    .htrans    (2'd0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (1'b0),
    .mbist_done  (),
    .mbist_fail  ()
  );

  always #(ShiftPeriod / 2) pix_clk = ~pix_clk;
  always #(ShiftPeriod / 2) hclk = ~hclk;

  int longest;
  int pattern_length;
  int unsigned seed = 1;
  bit pattern [Chains][$];
  int checked [Chains];
  int mismatches [Chains];
  int failed_chains;
  int position;
  logic expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    longest = 0;
    foreach (ChainLength[chain]) begin
      if (ChainLength[chain] > longest) longest = ChainLength[chain];
    end
    pattern_length = longest + Margin;
    foreach (pattern[chain]) begin
      repeat (pattern_length) pattern[chain].push_back(1'($urandom));
    end

    // scan_in changes on the falling edge, and scan_out is read just before the rising edge
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge pix_clk);
      foreach (ChainLength[chain]) begin
        position = cycle - ChainLength[chain];
        if (position >= 0 && position < pattern_length) begin
          expected = pattern[chain][position] ^ ChainInverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MaxReports) begin
              $display("chain %0d: bit %0d read %b after %0d shifts, expected %b", chain, position,
                       scan_out[chain], cycle, expected);
            end
          end
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'($urandom);
      end
    end

    foreach (ChainLength[chain]) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, ChainLength[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != pattern_length) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("%0d of %0d chains failed", failed_chains, Chains);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  initial begin
    #1;
    #(ShiftPeriod * (pattern_length + longest + 100));
    $error("watchdog: shift did not finish");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
