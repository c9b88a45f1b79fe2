`timescale 1ns / 1ps

module four_state_tb;

  localparam real PixelPeriod = 8.333;
  localparam real HclkPeriod = 20.0;
  localparam real PixelResetLength = 60.0;
  localparam int LineLength = 512;
  localparam int LineGap = 21;
  localparam int FrameHeight = 6;
  localparam int StartDelay = 64;
  localparam int Macros = 7;
  localparam int MaxReports = 3;
  localparam int MemoryTestCycles = 40000;

  localparam logic [7:0] RegCtrl = 8'h04;
  localparam logic [7:0] RegZoneCtrl = 8'h0C;
  localparam logic [7:0] RegStep = 8'h10;
  localparam logic [7:0] RegThresh = 8'h14;
  localparam logic [7:0] RegSig0A = 8'h18;
  localparam logic [7:0] RegSig1B = 8'h24;
  localparam logic [7:0] RegZoneSel = 8'h28;
  localparam logic [7:0] RegZoneInit = 8'h40;

  // every input is unknown at power-up, clocks aside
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

  int unsigned seed = 1;
  int traffic_cycles = 3000;
  real pixel_phase;
  real fabric_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("traffic=%d", traffic_cycles));
    process::self().srandom(seed);
    pixel_phase = real'($urandom_range(999)) / 1000.0 * PixelPeriod;
    fabric_phase = real'($urandom_range(999)) / 1000.0 * HclkPeriod;
  end

  initial begin
    #1;
    #(pixel_phase);
    forever #(PixelPeriod / 2) pix_clk = ~pix_clk;
  end

  initial begin
    #1;
    #(fabric_phase);
    forever #(HclkPeriod / 2) hclk = ~hclk;
  end

  // checked outputs

  // a domain's outputs are checked from the first clock edge inside its first reset to the end of the run
  bit pixel_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int macros_seen = 0;
  int unknown_cycles = 0;
  longint pixel_cycles = 0;
  longint fabric_cycles = 0;
  longint events_taken = 0;
  longint test_start = 0;
  event report;

  always @(posedge pix_clk) if (pix_rst_n === 1'b0) pixel_checked <= 1'b1;
  always @(posedge hclk) if (hresetn === 1'b0) fabric_checked <= 1'b1;

  int reports [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_cycles++;
      if (!reports.exists(name)) begin
        reports[name] = 0;
        first_unknown[name] = $realtime;
      end
      reports[name]++;
      last_unknown[name] = $realtime;
      if (reports[name] <= MaxReports) $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge pix_clk) begin
    if (pixel_checked) begin
      pixel_cycles++;
      check_known("evt_valid", evt_valid);
      check_known("mbist_done", mbist_done);
      check_known("mbist_fail", mbist_fail);
      for (int chain = 0; chain < 7; chain++) check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      if (evt_valid === 1'b1 && evt_ready === 1'b1) events_taken++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      fabric_cycles++;
      check_known("hreadyout", hreadyout);
      check_known("hresp", hresp);
      check_known("scan_out[7]", scan_out[7]);
    end
  end

  // pixel stream: frames of FrameHeight lines, restarted after each pixel reset

  int column = 0;
  int line = 0;
  int gap = StartDelay;

  always @(negedge pix_clk) begin
    if (pix_rst_n !== 1'b1) begin
      column = 0;
      line = 0;
      gap = StartDelay;
    end else begin
      evt_ready = $urandom_range(3) != 0;
      pix_data = 12'($urandom);
      if (gap > 0) begin
        gap--;
        pix_valid = 1'b0;
        pix_sol = 1'($urandom);
        pix_sof = 1'($urandom);
      end else begin
        pix_valid = 1'b1;
        pix_sol = column == 0;
        pix_sof = column == 0 && line == 0;
        column++;
        if (column == LineLength) begin
          column = 0;
          gap = LineGap;
          line = (line + 1) % FrameHeight;
        end
      end
    end
  end

  // bus traffic: a configuration with every event enabled, then random accesses

  int setup_step;
  logic data_phase_write = 1'b0;
  logic [31:0] data_phase_value;

  task automatic address_phase(input logic write, input logic [7:0] address, input logic [31:0] value);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    data_phase_write = write;
    data_phase_value = value;
  endtask

  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      setup_step = 0;
      data_phase_write = 1'b0;
    end else begin
      hwdata = data_phase_write ? data_phase_value : $urandom;
      hready = 1'b1;
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'($urandom);
      haddr = 8'($urandom);
      hsize = 3'd2;
      data_phase_write = 1'b0;
      case (setup_step)
        0: address_phase(1'b1, RegThresh, 32'h0);
        1: address_phase(1'b1, RegSig0A, 32'h01fe_ff04);
        2: address_phase(1'b1, RegSig1B, 32'h0000_02fd);
        3: address_phase(1'b1, RegCtrl, 32'h3);
        default: begin
          case ($urandom_range(7))
            0: address_phase(1'b0, 8'($urandom_range(63) * 4), 32'h0);
            1: address_phase(1'b1, 8'($urandom_range(RegSig0A, RegSig1B) & 8'hfc), $urandom);
            2: address_phase(1'b1, RegStep, 32'($urandom_range(15)));
            3: address_phase(1'b1, RegZoneSel, $urandom);
            4: address_phase(1'b1, RegCtrl, {28'h0, 4'($urandom) | 4'h1});
            5: if ($urandom_range(15) == 0) address_phase(1'b1, RegZoneCtrl, 32'h1);
            6: address_phase(1'b1, 8'(RegZoneInit + 4 * $urandom_range(9)), $urandom);
            default: ;
          endcase
        end
      endcase
      setup_step++;
    end
  end

  // resets

  task automatic idle_inputs();
    pix_valid = 1'b0;
    pix_sol = 1'b0;
    pix_sof = 1'b0;
    pix_data = '0;
    evt_ready = 1'b0;
    hsel = 1'b0;
    hwrite = 1'b0;
    hready = 1'b1;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    mbist_start = 1'b0;
    scan_in = 8'($urandom);
  endtask

  task automatic pixel_reset();
    #($urandom_range(99) / 100.0 * PixelPeriod);
    pix_rst_n = 1'b0;
    #(PixelResetLength);
    pix_rst_n = 1'b1;
  endtask

  // low over exactly one rising edge of hclk
  task automatic fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic traffic(input string after);
    repeat (traffic_cycles) @(posedge pix_clk);
    $display("%s: %0d pixel cycles of traffic, %0d events taken so far", after, traffic_cycles, events_taken);
  endtask

  initial begin
    #1;
    #($urandom_range(20));
    idle_inputs();
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(PixelResetLength + $urandom_range(40));
        pix_rst_n = 1'b1;
      end
      begin
        repeat (1 + $urandom_range(3)) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    traffic("power-up with both resets");

    pixel_reset();
    traffic("pixel reset alone");

    fabric_reset();
    traffic("fabric reset alone");

    fork
      pixel_reset();
      fabric_reset();
    join
    traffic("both resets");

    // a whole memory test, then the pixel reset that the function needs after it
    @(negedge pix_clk);
    mbist_start = 1'b1;
    test_start = pixel_cycles;
    fork : memory_test
      wait (mbist_done === 1'b1);
      begin
        repeat (MemoryTestCycles) @(posedge pix_clk);
        $error("mbist_done did not rise within %0d pixel cycles", MemoryTestCycles);
      end
    join_any
    disable memory_test;
    if (mbist_fail !== 1'b0) $error("mbist_fail is %b after a test of fault-free memories", mbist_fail);
    $display("memory test: done after %0d pixel cycles, mbist_fail %b", pixel_cycles - test_start, mbist_fail);
    @(negedge pix_clk);
    mbist_start = 1'b0;
    repeat (8) @(posedge pix_clk);
    pixel_reset();
    traffic("memory test and pixel reset");

    -> report;
    #1;
    $display("checked %0d pixel and %0d fabric cycles, %0d macros", pixel_cycles, fabric_cycles, macros_seen);
    if (macros_seen != Macros) $error("%0d SRAM macros found, expected %0d", macros_seen, Macros);
    if (unknown_cycles != 0 || macros_seen != Macros || !pixel_checked || !fabric_checked) begin
      foreach (reports[name]) begin
        $display("%s unknown in %0d cycles, from %0.3f to %0.3f ns", name, reports[name], first_unknown[name],
                 last_unknown[name]);
      end
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

  initial begin
    #1;
    #(PixelPeriod * (5 * traffic_cycles + MemoryTestCycles + 2000));
    $error("watchdog: the run did not end");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule

// enables read at the pins of every SRAM macro, in the RTL and in a netlist alike
module four_state_enable_probe #(
  parameter int Pins = 1
) (
  input logic [Pins-1:0] men,
  input logic [Pins-1:0] bist_en,
  input logic [Pins-1:0] bist_men
);

  int enabled_cycles = 0;
  int test_cycles = 0;

  initial four_state_tb.macros_seen++;

  always @(negedge four_state_tb.pix_clk) begin
    if (four_state_tb.pixel_checked) begin
      for (int pin = 0; pin < Pins; pin++) begin
        four_state_tb.check_known($sformatf("%m %s_MEN", pin ? "B" : "A"), men[pin]);
        four_state_tb.check_known($sformatf("%m %s_BIST_EN", pin ? "B" : "A"), bist_en[pin]);
        four_state_tb.check_known($sformatf("%m %s_BIST_MEN", pin ? "B" : "A"), bist_men[pin]);
      end
      if (men !== '0 && !$isunknown(men)) enabled_cycles++;
      if (bist_men !== '0 && !$isunknown(bist_men)) test_cycles++;
    end
  end

  always @(four_state_tb.report) begin
    $display("%m: enabled in %0d cycles, by the memory test in %0d", enabled_cycles, test_cycles);
    if (test_cycles == 0) $error("%m: the memory test never enabled this macro");
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist four_state_enable_probe #(.Pins(1)) u_four_state_probe (
  .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist four_state_enable_probe #(.Pins(1)) u_four_state_probe (
  .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));
