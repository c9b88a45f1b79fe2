`timescale 1ns / 1ps

module test_mode_tb;

  localparam real PixelPeriod = 8.333;
  localparam real HclkPeriod = 20.0;
  localparam int LineLength = 512;
  localparam int LineGap = 21;
  localparam int TrafficLines = 4;
  localparam int Macros = 7;
  localparam int MaxReports = 5;
  localparam real Settle = 0.5;
  localparam int BistCycles = 2000;

  localparam logic [7:0] RegCtrl = 8'h04;
  localparam logic [7:0] RegThresh = 8'h14;
  localparam logic [7:0] RegSig0A = 8'h18;
  localparam logic [7:0] RegSig1B = 8'h24;

  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        pix_rst_n;
  logic        hresetn;
  logic        pix_valid;
  logic        pix_sol;
  logic        pix_sof;
  logic [11:0] pix_data;
  logic        evt_ready;
  logic        hsel;
  logic        hwrite;
  logic        hready;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  reindeer_det dut (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_sof   (pix_sof),
    .pix_data  (pix_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .hwrite    (hwrite),
    .hready    (hready),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // clocks, stopped low while their enable is off
  bit pixel_clock_on = 1'b0;
  bit fabric_clock_on = 1'b0;
  longint pixel_edges = 0;

  initial forever begin
    #(PixelPeriod / 2);
    if (pixel_clock_on || pix_clk) pix_clk = ~pix_clk;
  end

  initial forever begin
    #(HclkPeriod / 2);
    if (fabric_clock_on || hclk) hclk = ~hclk;
  end

  always @(posedge pix_clk) pixel_edges++;

  // probes report here
  int errors = 0;
  int reports [string];
  int probes = 0;
  int pixel_pins = 0;
  int fabric_pins = 0;
  int macros = 0;
  int held_pins = 0;

  event classify_pixel;
  event classify_fabric;
  event tally;
  event expect_high;
  event expect_held;
  event expect_follow;
  event report;

  function automatic void problem(input string kind, input string text);
    errors++;
    if (!reports.exists(kind)) reports[kind] = 0;
    reports[kind]++;
    if (reports[kind] <= MaxReports) $error("%s at %0.3f ns", text, $realtime);
  endfunction

  function automatic void count_pins(input bit pixel, input bit fabric);
    pixel_pins += pixel;
    fabric_pins += fabric;
  endfunction

  function automatic bit in_synchronizer(input string name);
    for (int index = 0; index + 12 <= name.len(); index++) begin
      if (name.substr(index, index + 11) == "u_reset_sync") return 1'b1;
    end
    return 1'b0;
  endfunction

  // one line for each step, with the failures it added
  int step_errors = 0;

  function automatic void step(input string text);
    if (errors == step_errors) $display("%s: pass", text);
    else $display("%s: FAIL, %0d failures", text, errors - step_errors);
    step_errors = errors;
  endfunction

  task automatic sample(ref event probe_event);
    -> probe_event;
    #0.001;
  endtask

  // pixel stream and bus

  task automatic idle_inputs();
    pix_valid = 1'b0;
    pix_sol = 1'b0;
    pix_sof = 1'b0;
    pix_data = '0;
    evt_ready = 1'b1;
    hsel = 1'b0;
    hwrite = 1'b0;
    hready = 1'b1;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
  endtask

  // every event enabled, so that the whole pipeline runs
  task automatic configure();
    bus_write(RegThresh, 32'h0);
    bus_write(RegSig0A, 32'h01fe_ff04);
    bus_write(RegSig1B, 32'h0000_02fd);
    bus_write(RegCtrl, 32'h3);
    repeat (40) @(negedge hclk);
  endtask

  task automatic stream(input int lines);
    for (int line = 0; line < lines; line++) begin
      for (int column = 0; column < LineLength + LineGap; column++) begin
        @(negedge pix_clk);
        pix_valid = column < LineLength;
        pix_sol = column == 0;
        pix_sof = column == 0 && line == 0;
        pix_data = 12'($urandom);
      end
    end
    @(negedge pix_clk);
    pix_valid = 1'b0;
    pix_sol = 1'b0;
    pix_sof = 1'b0;
  endtask

  // in test mode every pixel-domain reset pin follows the port at every pixel clock
  bit following = 1'b0;

  always @(negedge pix_clk) begin
    if (following) -> expect_follow;
  end

  // released in the middle of a cycle and checked before the next pixel clock edge
  task automatic pixel_reset_pulse(input real low_ns);
    longint edges;
    @(posedge pix_clk);
    #(Settle);
    pix_rst_n = 1'b0;
    #(Settle);
    sample(expect_follow);
    #(low_ns);
    @(posedge pix_clk);
    #(Settle);
    edges = pixel_edges;
    pix_rst_n = 1'b1;
    #(Settle);
    sample(expect_high);
    if (pixel_edges != edges) problem("clock", "a pixel clock edge fell between the release and its check");
  endtask

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // test mode from power-up, clocks stopped
    idle_inputs();
    test_mode = 1'b1;
    pix_rst_n = 1'b1;
    hresetn = 1'b1;
    #5;
    sample(expect_high);
    step($sformatf("power-up in test mode, no reset and no clock: %0d reset pins high, SRAM enables low", probes));

    // which pins each reset reaches, without a clock
    pix_rst_n = 1'b0;
    #5;
    sample(classify_pixel);
    pix_rst_n = 1'b1;
    #5;
    sample(expect_high);
    hresetn = 1'b0;
    #5;
    sample(classify_fabric);
    hresetn = 1'b1;
    #5;
    sample(expect_high);
    sample(tally);
    if (pixel_pins == 0) problem("classes", "the pixel reset reaches no reset pin");
    if (fabric_pins == 0) problem("classes", "the fabric reset reaches no reset pin");
    step($sformatf("pixel reset reaches %0d pins and the fabric reset %0d, of %0d probed", pixel_pins, fabric_pins,
                   probes));

    // pulses of random width, still without a clock
    for (int pulse = 0; pulse < 4; pulse++) begin
      #($urandom_range(1, 50));
      pix_rst_n = 1'b0;
      #($urandom_range(1, 60));
      sample(classify_pixel);
      pix_rst_n = 1'b1;
      #(Settle);
      sample(expect_high);
    end
    step($sformatf("test mode, no clock: %0d pins follow pix_rst_n over 5 pulses, %0d pixel clock edges",
                   pixel_pins, pixel_edges));

    // test mode with running clocks, configuration and pixels
    pixel_clock_on = 1'b1;
    fabric_clock_on = 1'b1;
    following = 1'b1;
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    pixel_reset_pulse(60.0);
    configure();
    fork
      stream(TrafficLines);
      for (int pulse = 0; pulse < 3; pulse++) begin
        repeat ($urandom_range(300, 500)) @(posedge pix_clk);
        pixel_reset_pulse(real'($urandom_range(60, 200)));
      end
      for (int request = 0; request < 3; request++) begin
        repeat ($urandom_range(100, 400)) @(negedge pix_clk);
        mbist_start = 1'b1;
        repeat ($urandom_range(200, 400)) @(negedge pix_clk);
        mbist_start = 1'b0;
      end
    join
    following = 1'b0;
    if (mbist_done !== 1'b0) problem("memory test", $sformatf("mbist_done is %b in test mode", mbist_done));
    step($sformatf("test mode, clocks running: %0d lines, 4 pixel resets, 3 memory test requests, pins follow %s",
                   TrafficLines, "pix_rst_n, SRAM and BIST enables low"));

    // functional mode, clocks stopped: the release now waits for two pixel clock edges
    @(negedge pix_clk);
    test_mode = 1'b0;
    pixel_clock_on = 1'b0;
    #(2 * PixelPeriod);
    pix_rst_n = 1'b0;
    #60;
    pix_rst_n = 1'b1;
    #(10 * PixelPeriod);
    sample(expect_held);
    pixel_clock_on = 1'b1;
    repeat (2) @(posedge pix_clk);
    #(Settle);
    sample(expect_high);
    step($sformatf("functional mode: %0d pixel reset pins held low after the release until two pixel clock edges",
                   held_pins));
    if (held_pins == 0) problem("held", "no pixel reset pin waits for the pixel clock in functional mode");

    // the same traffic with test mode low reaches every SRAM, and a memory test reaches every BIST port
    configure();
    stream(TrafficLines);
    @(negedge pix_clk);
    mbist_start = 1'b1;
    repeat (BistCycles) @(negedge pix_clk);
    mbist_start = 1'b0;
    repeat (BistCycles) @(negedge pix_clk);

    -> report;
    #1;
    if (macros != Macros) problem("macros", $sformatf("%0d SRAM macros found, expected %0d", macros, Macros));
    $display("checked %0d reset pins (%0d pixel, %0d fabric) and %0d SRAM macros", probes, pixel_pins,
             fabric_pins, macros);
    if (errors != 0) begin
      foreach (reports[kind]) $display("%s: %0d failures", kind, reports[kind]);
      $display("TEST MODE FAIL");
    end else begin
      $display("TEST MODE PASS");
    end
    $finish;
  end

  initial begin
    #(PixelPeriod * 40 * LineLength);
    $error("watchdog: the run did not end");
    $display("TEST MODE FAIL");
    $finish;
  end

endmodule

// one asynchronous reset pin: a module port in the RTL, a flop's RESET_B in a netlist
module test_mode_reset_probe (
  input logic reset_n
);

  bit pixel = 1'b0;
  bit fabric = 1'b0;
  bit released = 1'b0;

  initial test_mode_tb.probes++;

  always @(test_mode_tb.classify_pixel) begin
    if ($isunknown(reset_n)) test_mode_tb.problem("unknown", $sformatf("%m is %b with pix_rst_n low", reset_n));
    else if (!reset_n) pixel = 1'b1;
  end

  // a pin that the pixel reset left low is not counted again
  always @(test_mode_tb.classify_fabric) begin
    if ($isunknown(reset_n)) test_mode_tb.problem("unknown", $sformatf("%m is %b with hresetn low", reset_n));
    else if (!reset_n && !pixel) fabric = 1'b1;
    else if (!reset_n && released) test_mode_tb.problem("both", $sformatf("%m follows both resets"));
  end

  always @(test_mode_tb.tally) test_mode_tb.count_pins(pixel, fabric);

  always @(test_mode_tb.expect_high) begin
    released = reset_n === 1'b1;
    if (!released) begin
      test_mode_tb.problem("release", $sformatf("%m is %b after the resets rose, %0d pixel clock edges so far",
                                                reset_n, test_mode_tb.pixel_edges));
    end
  end

  always @(test_mode_tb.expect_follow) begin
    if (pixel && reset_n !== test_mode_tb.pix_rst_n) begin
      test_mode_tb.problem("follow", $sformatf("%m is %b with pix_rst_n %b in test mode", reset_n,
                                               test_mode_tb.pix_rst_n));
    end
  end

  // the synchronizer's own flops take the port directly in either mode
  always @(test_mode_tb.expect_held) begin
    if (pixel && reset_n === 1'b0) begin
      test_mode_tb.held_pins++;
    end else if (pixel && !test_mode_tb.in_synchronizer($sformatf("%m"))) begin
      test_mode_tb.problem("held", $sformatf("%m is %b before any pixel clock edge in functional mode", reset_n));
    end
  end

endmodule

// enables at the pins of one SRAM macro
module test_mode_enable_probe #(
  parameter int Pins = 1
) (
  input logic [Pins-1:0] men,
  input logic [Pins-1:0] bist_en,
  input logic [Pins-1:0] bist_men
);

  int test_cycles = 0;
  int enabled_cycles = 0;
  int bist_cycles = 0;

  initial test_mode_tb.macros++;

  always @(negedge test_mode_tb.pix_clk or test_mode_tb.expect_high or test_mode_tb.expect_follow) begin
    if (test_mode_tb.test_mode === 1'b1) begin
      test_cycles++;
      if (men !== '0) test_mode_tb.problem("enable", $sformatf("%m MEN is %b in test mode", men));
      if (bist_en !== '0) test_mode_tb.problem("enable", $sformatf("%m BIST_EN is %b in test mode", bist_en));
      if (bist_men !== '0) test_mode_tb.problem("enable", $sformatf("%m BIST_MEN is %b in test mode", bist_men));
    end else begin
      if (men !== '0 && !$isunknown(men)) enabled_cycles++;
      if (bist_en[0] === 1'b1 && bist_men[0] === 1'b1) bist_cycles++;
    end
  end

  always @(test_mode_tb.report) begin
    $display("%m: checked in %0d test mode samples, enabled in %0d functional cycles and %0d memory test cycles",
             test_cycles, enabled_cycles, bist_cycles);
    if (enabled_cycles == 0) test_mode_tb.problem("unused", $sformatf("%m never enabled in functional mode"));
    if (bist_cycles == 0) test_mode_tb.problem("unused", $sformatf("%m never enabled by the memory test"));
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist test_mode_enable_probe #(.Pins(1)) u_test_mode_probe (
  .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist test_mode_enable_probe #(.Pins(1)) u_test_mode_probe (
  .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));

// the netlist's flops, or the reset ports of the RTL's modules
`ifdef TEST_MODE_NETLIST
bind sg13g2_dfrbp_1 test_mode_reset_probe u_test_mode_probe (.reset_n(RESET_B));
bind sg13g2_dfrbp_2 test_mode_reset_probe u_test_mode_probe (.reset_n(RESET_B));
bind sg13g2_dfrbpq_1 test_mode_reset_probe u_test_mode_probe (.reset_n(RESET_B));
bind sg13g2_dfrbpq_2 test_mode_reset_probe u_test_mode_probe (.reset_n(RESET_B));
bind sg13g2_sdfrbp_1 test_mode_reset_probe u_test_mode_probe (.reset_n(RESET_B));
bind sg13g2_sdfrbp_2 test_mode_reset_probe u_test_mode_probe (.reset_n(RESET_B));
bind sg13g2_sdfrbpq_1 test_mode_reset_probe u_test_mode_probe (.reset_n(RESET_B));
bind sg13g2_sdfrbpq_2 test_mode_reset_probe u_test_mode_probe (.reset_n(RESET_B));
`else
bind pixel_input test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind line_buffer test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind predictor test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind residual_lines test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind matched_filter test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind sqrt_nonrestoring test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind noise_estimator test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind detector test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind event_queue test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind mbist_sequencer test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind mbist_collar_1p test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind sync_2ff test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind ahb_regs test_mode_reset_probe u_test_mode_probe (.reset_n(rst_n));
bind config_sync test_mode_reset_probe u_test_mode_pixel_probe (.reset_n(pix_rst_n));
bind config_sync test_mode_reset_probe u_test_mode_fabric_probe (.reset_n(hresetn));
`endif
