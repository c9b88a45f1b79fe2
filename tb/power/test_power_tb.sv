`timescale 1ns / 1ps

module test_power_tb;

  localparam real HclkPeriod = 20.0;
  localparam int StartCycle = 200;

  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  reindeer_det dut (
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_n),
    .pix_valid   (1'b0),
    .pix_sol     (1'b0),
    .pix_sof     (1'b0),
    .pix_data    (12'd0),
    .evt_valid   (evt_valid),
    .evt_ready   (1'b1),
    .evt_data    (evt_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .hwrite      (1'b0),
    .hready      (1'b1),
    .haddr       (8'd0),
    .htrans      (2'd0),
    .hsize       (3'd2),
    .hwdata      (32'd0),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // either grade's period, 8.333 ns unless given
  real pixel_period = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", pixel_period));
    forever #(pixel_period / 2) pix_clk = ~pix_clk;
  end

  always #(HclkPeriod / 2) hclk = ~hclk;

  // the activity window is set by the simulator's options, inside the test
  int window_end = 26000;
  longint cycles = 0;

  always @(posedge pix_clk) cycles++;

  initial begin
    void'($value$plusargs("window_end=%d", window_end));
    #100;
    pix_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (StartCycle) @(negedge pix_clk);
    mbist_start = 1'b1;
    $display("memory test started at %0.3f ns, cycle %0d", $realtime, cycles);
    while (cycles < StartCycle + window_end) begin
      @(posedge pix_clk);
      if (mbist_done === 1'b1) begin
        $error("mbist_done rose at cycle %0d, inside the window", cycles);
        break;
      end
    end
    $display("window ends at %0.3f ns, cycle %0d, mbist_done %b", $realtime, cycles, mbist_done);
    $display("TEST POWER RUN PASS");
    $finish;
  end

endmodule
