`timescale 1ns / 1ps

module mbist_abort_tb;

  localparam int TestCycles = 9313;
  localparam int TimeOut = 10500;
  localparam int DoneWindow = 12000;
  // cycles of a whole test besides the operations, so also a bound on the overhead of any part of it
  localparam int Overhead = 97;
  localparam int LowFirst = 8;
  localparam int FrameLines = 8;
  localparam int LineLength = 512;
  localparam int IdleReads = 200;
  localparam int StatusPolls = 500;
  localparam int MaxErrors = 20;
  localparam time Watchdog = 5ms;

  // The exit guard has only a lower bound, so 40 cycles are allowed for it, the hclk synchronizer and the poll.
  localparam int ExitMargin = 40;

  localparam logic [31:0] Busy = 32'h1;
  localparam logic [31:0] Done = 32'h2;
  localparam logic [31:0] Held = 32'h8;

  localparam logic [31:0] RandomSeed = 32'h5A17_C0DE;

`include "tb/block/block_top.svh"

  longint pix_cycles = 0;

  always @(posedge pix_clk)
    pix_cycles++;

  // results
  int errors = 0;
  int checks = 0;

  task automatic finish();
    $display("checked %0d conditions, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BLOCK PASS");
    end else begin
      $display("BLOCK FAIL");
      $error("mbist abort: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MaxErrors)
      $display("error at %0.1f ns: %s", $realtime, message);
    if (errors == MaxErrors) begin
      $display("stopping after %0d errors", MaxErrors);
      finish();
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  initial begin
    #(Watchdog);
    fail("watchdog: the run did not end");
    finish();
  end

  function automatic string mbist_text(input logic [31:0] value);
    return $sformatf("%h (BUSY %b DONE %b FAIL %b HELD %b)", value, value[0], value[1], value[2], value[3]);
  endfunction

  task automatic wait_status_clear(input logic [31:0] mask, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      bus_read(RegStatus, status);
      reads++;
    end while ((status & mask) != 0 && reads < StatusPolls);
    if ((status & mask) != 0) begin
      fail($sformatf("%s still shown in STATUS (%h) after %0d reads", what, status, reads));
      finish();
    end
  endtask

  task automatic wait_mbist_status(input logic [31:0] value, input string when);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      bus_read(RegMbistStatus, status);
      reads++;
    end while (status !== value && reads < StatusPolls);
    check(status === value, $sformatf("MBIST_STATUS reads %s %s, expected %s", mbist_text(status), when,
                                      mbist_text(value)));
  endtask

  task automatic mbist_status_stays(input logic [31:0] value, input int reads, input string when);
    logic [31:0] status;
    bit reported;
    reported = 1'b0;
    repeat (reads) begin
      bus_read(RegMbistStatus, status);
      checks++;
      if (status !== value && !reported) begin
        fail($sformatf("MBIST_STATUS reads %s %s, expected %s", mbist_text(status), when, mbist_text(value)));
        reported = 1'b1;
      end
    end
  endtask

  task automatic check_hold(input logic held, input string when);
    logic [31:0] status;
    bus_read(RegStatus, status);
    check(((status & HoldMask) != 0) === held,
          $sformatf("STATUS reads %h %s, MBIST_HOLD expected %b", status, when, held));
  endtask

  task automatic snapshot(output logic [31:0] events, output logic [31:0] drops, output logic [31:0] frames);
    bus_write(RegCtrl, 32'h5);
    wait_status_clear(SnapshotMask, "snapshot");
    bus_read(RegEventCount, events);
    bus_read(RegDropCount, drops);
    bus_read(RegFrameCount, frames);
  endtask

  task automatic pixel_reset();
    pix_rst_n = 1'b0;
    #100.0;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
  endtask

  // pixel stream, one pixel a cycle
  task automatic pixel_idle(input int cycles);
    repeat (cycles) begin
      @(negedge pix_clk);
      pix_valid = 1'b0;
      pix_sol = 1'b0;
      pix_sof = 1'b0;
    end
  endtask

  task automatic offer_frame();
    for (int y = 0; y < FrameLines; y++) begin
      for (int x = 0; x < LineLength; x++) begin
        @(negedge pix_clk);
        pix_valid = 1'b1;
        pix_sol = x == 0;
        pix_sof = x == 0 && y == 0;
        pix_data = 12'(draw(4096));
      end
      pixel_idle(4);
    end
    pixel_idle(200);
  endtask

  // mbist_start at the pin, changed at falling edges and timed in pix_clk cycles from its last rise
  longint rise_cycle = 0;

  task automatic start_raise();
    @(negedge pix_clk);
    mbist_start = 1'b1;
    rise_cycle = pix_cycles;
  endtask

  task automatic start_low_first();
    @(negedge pix_clk);
    mbist_start = 1'b0;
    pixel_idle(LowFirst);
  endtask

  task automatic wait_cycle(input int cycle);
    while (pix_cycles < rise_cycle + longint'(cycle))
      @(negedge pix_clk);
  endtask

  // operation cycles of the 256-word macros up to the end of an element
  function automatic int element_operations(input int element);
    case (element % 8)
      0, 5: return 256;
      6, 7: return 512;
      default: return 768;
    endcase
  endfunction

  function automatic int operations_through(input int element);
    int total;
    total = 0;
    for (int e = 0; e <= element; e++)
      total += element_operations(e);
    return total;
  endfunction

  // A rise, then a low of low_cycles from cycle low_at, then high to the end. element is the one in progress at the
  // fall, or -1 for the entry guard.
  task automatic abort_test(input string name, input int low_at, input int low_cycles, input int element);
    int earliest;
    int latest;
    int busy_fell;
    int at;
    bit busy_seen;
    bit status_reported;
    bit output_reported;
    logic [31:0] status;

    earliest = element < 0 ? 0 : operations_through(element);
    latest = earliest + Overhead + ExitMargin;
    if (element >= 0 && (low_at <= operations_through(element - 1) + Overhead
                         || low_at + low_cycles + 3 >= earliest)) begin
      fail($sformatf("%s: the low is not inside element %0d", name, element));
      finish();
    end
    busy_fell = -1;
    busy_seen = 1'b0;
    status_reported = 1'b0;
    output_reported = 1'b0;

    start_low_first();
    start_raise();
    fork
      begin
        wait_cycle(low_at);
        mbist_start = 1'b0;
        wait_cycle(low_at + low_cycles);
        mbist_start = 1'b1;
      end

      while (pix_cycles < rise_cycle + DoneWindow) begin
        @(negedge pix_clk);
        if ((mbist_done !== 1'b0 || mbist_fail !== 1'b0) && !output_reported) begin
          fail($sformatf("%s: mbist_done %b mbist_fail %b %0d cycles after the rise, the aborted test must not end",
                         name, mbist_done, mbist_fail, pix_cycles - rise_cycle));
          output_reported = 1'b1;
        end
      end

      while (pix_cycles < rise_cycle + DoneWindow) begin
        bus_read(RegMbistStatus, status);
        at = int'(pix_cycles - rise_cycle);
        checks++;
        if (busy_fell < 0) begin
          if (status[0] === 1'b1)
            busy_seen = 1'b1;
          else if (busy_seen)
            busy_fell = at;
        end
        if (!status_reported && busy_seen && status !== (busy_fell < 0 ? Busy | Held : Held)) begin
          fail($sformatf("%s: MBIST_STATUS reads %s %0d cycles after the rise, %s", name, mbist_text(status), at,
                         busy_fell < 0 ? "expected BUSY and HELD alone" :
                         "expected HELD alone, since the rise while BUSY was high must not start a test"));
          status_reported = 1'b1;
        end
      end
    join

    check(busy_seen, $sformatf("%s: BUSY never read 1, the test did not start", name));
    if (busy_seen && busy_fell < 0)
      fail($sformatf("%s: BUSY still high %0d cycles after the rise, expected low from %0d to %0d", name, DoneWindow,
                     earliest, latest));
    else
      check(busy_fell >= earliest && busy_fell <= latest,
            $sformatf("%s: BUSY read low %0d cycles after the rise, expected %0d to %0d", name, busy_fell, earliest,
                      latest));
    check_hold(1'b1, {"after ", name});
    $display("%s: BUSY read low %0d cycles after the rise, bounds %0d to %0d", name, busy_fell, earliest, latest);
  endtask

  // seen low, a rise, then high until mbist_done, and low again
  task automatic whole_test(input string name);
    int cycles;
    bit reported;
    start_low_first();
    check(mbist_done === 1'b0 && mbist_fail === 1'b0,
          $sformatf("%s: mbist_done %b mbist_fail %b with mbist_start low", name, mbist_done, mbist_fail));
    start_raise();
    cycles = -1;
    reported = 1'b0;
    while (cycles < 0 && pix_cycles - rise_cycle < TimeOut) begin
      @(negedge pix_clk);
      if (mbist_done === 1'b1)
        cycles = int'(pix_cycles - rise_cycle);
      else if ((mbist_done !== 1'b0 || mbist_fail !== 1'b0) && !reported) begin
        fail($sformatf("%s: mbist_done %b mbist_fail %b %0d cycles after the rise", name, mbist_done, mbist_fail,
                       pix_cycles - rise_cycle));
        reported = 1'b1;
      end
    end
    if (cycles < 0)
      fail($sformatf("%s: mbist_done did not rise within %0d cycles of the rise", name, TimeOut));
    else
      check(cycles == TestCycles, $sformatf("%s: mbist_done rose %0d cycles after the rise, expected %0d", name,
                                            cycles, TestCycles));
    check(mbist_fail === 1'b0, $sformatf("%s: mbist_fail is %b with clean memories", name, mbist_fail));
    wait_mbist_status(Done | Held, {"after ", name});

    start_low_first();
    check(mbist_done === 1'b0 && mbist_fail === 1'b0,
          $sformatf("%s: mbist_done %b mbist_fail %b after mbist_start fell", name, mbist_done, mbist_fail));
    wait_mbist_status(Held, {"after ", name, " and the fall of mbist_start"});
    $display("%s: mbist_done rose %0d cycles after the rise, mbist_fail 0", name, cycles);
  endtask

  logic [31:0] events;
  logic [31:0] drops;
  logic [31:0] frames;
  logic [31:0] held_events;
  logic [31:0] held_drops;
  logic [31:0] held_frames;

  initial begin
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    wait_mbist_status(32'h0, "after reset");

    // every scored window raises events, so an accepted frame moves the counts
    bus_write(RegThresh, 32'h0);
    bus_write(RegCtrl, 32'h3);
    wait_status_clear(ApplyMask, "apply");

    // low from cycle 600 to 1,000 in element 1, then a rise while BUSY is high
    abort_test("low at 600 for 400 cycles", 600, 400, 1);
    whole_test("test after the abort");
    pixel_reset();

    offer_frame();
    snapshot(events, drops, frames);
    check(frames == 1 && events + drops > 0,
          $sformatf("a frame before the test gives %0d events, %0d drops, %0d frames", events, drops, frames));

    // no pixel reset between the two, because a later rise starts a new test
    abort_test("3-cycle low in the entry guard", 3, 3, -1);
    abort_test("3-cycle low in element 3", 2200, 3, 3);

    // pixels blocked after the aborts
    check_hold(1'b1, "after the aborted tests");
    wait_mbist_status(Held, "after the aborted tests");
    snapshot(held_events, held_drops, held_frames);
    offer_frame();
    snapshot(events, drops, frames);
    check(events == held_events && drops == held_drops && frames == held_frames,
          $sformatf("a frame in the hold moves the events, drops and frames from %0d, %0d, %0d to %0d, %0d, %0d",
                    held_events, held_drops, held_frames, events, drops, frames));
    check(frames == 1, $sformatf("FRAME_COUNT reads %0d after the aborts, expected 1", frames));
    check_hold(1'b1, "after a frame offered in the hold");

    // mbist_start stays high through the pixel reset
    pixel_reset();
    check_hold(1'b0, "after the pixel reset");
    mbist_status_stays(32'h0, IdleReads, "after the pixel reset with mbist_start high");
    check(mbist_done === 1'b0 && mbist_fail === 1'b0,
          $sformatf("mbist_done %b mbist_fail %b after the pixel reset", mbist_done, mbist_fail));
    offer_frame();
    snapshot(events, drops, frames);
    check(frames == 1 && events + drops > 0,
          $sformatf("a frame after the pixel reset gives %0d events, %0d drops, %0d frames", events, drops, frames));
    $display("frames: 1 before the tests, none in the hold, 1 after the pixel reset with %0d events and %0d drops",
             events, drops);

    whole_test("test after the pixel reset");
    check_hold(1'b1, "after the test");
    finish();
  end

endmodule
