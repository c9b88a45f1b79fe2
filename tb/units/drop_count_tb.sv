`timescale 1ns / 1ps

module drop_count_tb;

  localparam int HoldCycles = 3000;
  localparam int FloodCycles = 40;
  localparam int MinDropsAfterStop = 200;
  localparam int PollLimit = 200;
  localparam int MaxReports = 8;
  localparam time Watchdog = 5ms;

  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #4.1665 pix_clk = ~pix_clk;
  always #10 hclk = ~hclk;

  // event queue
  logic        advance = 1'b1;
  logic        push0 = 1'b0;
  logic        push1 = 1'b0;
  logic [63:0] event0 = '0;
  logic [63:0] event1 = '0;
  logic        evt_ready = 1'b0;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic [31:0] event_count;
  logic [31:0] drop_count;

  event_queue u_event_queue (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .advance     (advance),
    .push0       (push0),
    .push1       (push1),
    .event0      (event0),
    .event1      (event1),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .event_count (event_count),
    .drop_count  (drop_count)
  );

  // register block
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic        hready = 1'b1;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic         staged_det_en;
  logic [7:0]   staged_thresh;
  logic [47:0]  staged_sig0;
  logic [47:0]  staged_sig1;
  logic [3:0]   staged_step;
  logic [143:0] staged_zone_init;
  logic [4:0]   zone_sel_zone;
  logic [3:0]   zone_sel_tap;
  logic         cmd_apply;
  logic         cmd_snapshot;
  logic         cmd_zone_read;
  logic         cmd_zone_reset;
  logic [6:0]   status;
  logic [10:0]  mbist_status;
  logic [31:0]  snapshot_event_count;
  logic [31:0]  snapshot_drop_count;
  logic [31:0]  snapshot_frame_count;
  logic [17:0]  zone_data;

  ahb_regs #(
    .TAPS (8)
  ) u_ahb_regs (
    .clk                  (hclk),
    .rst_n                (hresetn),
    .scan_en              (1'b0),
    .hsel                 (hsel),
    .hwrite               (hwrite),
    .hready               (hready),
    .haddr                (haddr),
    .htrans               (htrans),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .staged_det_en        (staged_det_en),
    .staged_thresh        (staged_thresh),
    .staged_sig0          (staged_sig0),
    .staged_sig1          (staged_sig1),
    .staged_step          (staged_step),
    .staged_zone_init     (staged_zone_init),
    .zone_sel_zone        (zone_sel_zone),
    .zone_sel_tap         (zone_sel_tap),
    .cmd_apply            (cmd_apply),
    .cmd_snapshot         (cmd_snapshot),
    .cmd_zone_read        (cmd_zone_read),
    .cmd_zone_reset       (cmd_zone_reset),
    .status               (status),
    .mbist_status         (mbist_status),
    .snapshot_event_count (snapshot_event_count),
    .snapshot_drop_count  (snapshot_drop_count),
    .snapshot_frame_count (snapshot_frame_count),
    .zone_data            (zone_data)
  );

  // configuration synchronizer
  logic [31:0]  frame_count = '0;
  logic         cfg_ready;
  logic         det_en;
  logic [7:0]   thresh;
  logic [47:0]  sig0;
  logic [47:0]  sig1;
  logic [3:0]   step;
  logic [143:0] zone_init;
  logic         zone_reset;
  logic         zone_rd_req;
  logic [4:0]   zone_rd_zone;
  logic [3:0]   zone_rd_tap;

  config_sync #(
    .TAPS (8)
  ) u_config_sync (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (1'b0),
    .staged_det_en        (staged_det_en),
    .staged_thresh        (staged_thresh),
    .staged_sig0          (staged_sig0),
    .staged_sig1          (staged_sig1),
    .staged_step          (staged_step),
    .staged_zone_init     (staged_zone_init),
    .zone_sel_zone        (zone_sel_zone),
    .zone_sel_tap         (zone_sel_tap),
    .cmd_apply            (cmd_apply),
    .cmd_snapshot         (cmd_snapshot),
    .cmd_zone_read        (cmd_zone_read),
    .cmd_zone_reset       (cmd_zone_reset),
    .status               (status),
    .mbist_status         (mbist_status),
    .snapshot_event_count (snapshot_event_count),
    .snapshot_drop_count  (snapshot_drop_count),
    .snapshot_frame_count (snapshot_frame_count),
    .zone_data            (zone_data),
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_rst_n),
    .frame_start          (1'b0),
    .event_count          (event_count),
    .drop_count           (drop_count),
    .frame_count          (frame_count),
    .cfg_ready            (cfg_ready),
    .det_en               (det_en),
    .thresh               (thresh),
    .sig0                 (sig0),
    .sig1                 (sig1),
    .step                 (step),
    .zone_init            (zone_init),
    .zone_reset           (zone_reset),
    .zone_rd_req          (zone_rd_req),
    .zone_rd_zone         (zone_rd_zone),
    .zone_rd_tap          (zone_rd_tap),
    .zone_rd_ack          (1'b0),
    .zone_rd_data         (18'd0),
    .mbist_busy           (1'b0),
    .mbist_done           (1'b0),
    .mbist_held           (1'b0),
    .mbist_flags          (7'd0)
  );

  // stimulus random numbers
  logic [31:0] random_state = 32'h6d2b79f5;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // Every drop step starts from a full queue and returns to Fill, which tops it up without a drop. SplitPush follows
  // the transfer of SplitFree and finds one entry free.
  typedef enum int {Reset, Fill, Preset, Single0, Single1, Double, DoubleTransfer, SplitFree, SplitPush, Flood, Mixed}
      stimulus_mode;

  stimulus_mode mode = Reset;
  logic [31:0]  preset_value = '0;

  // queue reference
  int          ref_waiting = 0;
  logic        ref_evt_valid = 1'b0;
  logic        ref_recent_transfer = 1'b0;
  logic [1:0]  ref_recent_drops = '0;
  logic [31:0] ref_event_count = '0;
  logic [31:0] ref_drop_count = '0;

  function automatic int ref_held();
    return ref_waiting + int'(ref_evt_valid);
  endfunction

  // run record
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned step_drops = 0;
  int unsigned single_drops = 0;
  int unsigned double_drops = 0;
  int unsigned singles_after_stop = 0;
  int unsigned doubles_after_stop = 0;
  int unsigned stopped_cycles = 0;
  int unsigned scenarios = 0;
  int unsigned snapshots = 0;
  int unsigned stops_single = 0;
  int unsigned stops_double = 0;
  logic        stopped = 1'b0;
  logic [31:0] stop_value = '0;

  task automatic report(string message);
    errors++;
    if (errors <= MaxReports) $error("%s", message);
  endtask

  task automatic compare(string name, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected)
      report($sformatf("%s mismatch at cycle %0d: 0x%08h, reference 0x%08h", name, cycle, actual, expected));
  endtask

  // checks of the live counts
  task automatic check_outputs();
    compare("evt_valid", 32'(evt_valid), 32'(ref_evt_valid));
    compare("event_count", event_count, ref_event_count);
    compare("drop_count", drop_count, ref_drop_count);

    if (stopped) begin
      stopped_cycles++;
      if (drop_count !== stop_value)
        report($sformatf("drop_count moved after the stop at cycle %0d: 0x%08h, stopped at 0x%08h", cycle,
                         drop_count, stop_value));
    end else if (drop_count[31] === 1'b1) begin
      stopped = 1'b1;
      stop_value = drop_count;
      if (drop_count !== 32'h8000_0000 && drop_count !== 32'h8000_0001)
        report($sformatf("drop_count passed the stop at cycle %0d: 0x%08h", cycle, drop_count));
    end
  endtask

  task automatic need_held(int expected);
    if (ref_held() != expected)
      $fatal(1, "%s at cycle %0d finds %0d events held, not %0d", mode.name(), cycle, ref_held(), expected);
  endtask

  // stimulus for the coming clock edge
  task automatic drive();
    pix_rst_n = mode != Reset;
    push0 = 1'b0;
    push1 = 1'b0;
    evt_ready = 1'b0;
    event0 = {cycle, 32'h0};
    event1 = {cycle, 32'h1};

    case (mode)
      Fill: push0 = ref_held() < 8;

      // The count register is forced and released at once. It keeps the value until its next clock edge, which adds
      // the drops of the cycle before, none here.
      Preset: begin
        if (ref_recent_drops != 2'd0) $fatal(1, "preset at cycle %0d with drops still to count", cycle);
        force u_event_queue.drop_count = preset_value;
        release u_event_queue.drop_count;
        ref_drop_count = preset_value;
        stopped = 1'b0;
        mode = Fill;
      end

      Single0: begin
        need_held(8);
        push0 = 1'b1;
        mode = Fill;
      end

      Single1: begin
        need_held(8);
        push1 = 1'b1;
        mode = Fill;
      end

      Double: begin
        need_held(8);
        push0 = 1'b1;
        push1 = 1'b1;
        mode = Fill;
      end

      DoubleTransfer: begin
        need_held(8);
        push0 = 1'b1;
        push1 = 1'b1;
        evt_ready = 1'b1;
        mode = Fill;
      end

      SplitFree: begin
        need_held(8);
        evt_ready = 1'b1;
        mode = SplitPush;
      end

      SplitPush: begin
        need_held(7);
        push0 = 1'b1;
        push1 = 1'b1;
        mode = Fill;
      end

      Flood: begin
        case (draw(3))
          0: push0 = 1'b1;
          1: push1 = 1'b1;
          default: begin
            push0 = 1'b1;
            push1 = 1'b1;
          end
        endcase
      end

      Mixed: begin
        evt_ready = draw(4) == 0;
        push0 = draw(4) != 0;
        push1 = draw(2) == 0;
      end

      default: ;
    endcase
  endtask

  // reference step for the coming clock edge
  task automatic step_reference();
    int   held;
    logic accept0;
    logic accept1;
    logic load;
    logic transfer;
    logic [1:0] dropped;

    if (!pix_rst_n) begin
      ref_waiting = 0;
      ref_evt_valid = 1'b0;
      ref_recent_transfer = 1'b0;
      ref_recent_drops = '0;
      ref_event_count = '0;
      ref_drop_count = '0;
      stopped = 1'b0;
      return;
    end

    held = ref_held();
    accept0 = push0 && held < 8;
    accept1 = push1 && held + int'(accept0) < 8;
    load = ref_waiting != 0 && (!ref_evt_valid || evt_ready);
    transfer = ref_evt_valid && evt_ready;
    dropped = 2'(push0 && !accept0) + 2'(push1 && !accept1);

    if (ref_recent_transfer) ref_event_count++;
    if (!ref_drop_count[31]) ref_drop_count += 32'(ref_recent_drops);
    ref_recent_transfer = transfer;
    ref_recent_drops = dropped;

    step_drops += 32'(dropped);
    if (dropped == 2'd1) single_drops++;
    if (dropped == 2'd2) double_drops++;
    if (stopped && dropped == 2'd1) singles_after_stop++;
    if (stopped && dropped == 2'd2) doubles_after_stop++;

    ref_waiting += int'(accept0) + int'(accept1) - int'(load);
    ref_evt_valid = load || (ref_evt_valid && !evt_ready);
  endtask

  always @(negedge pix_clk) begin
    cycle++;
    check_outputs();
    if (errors != 0) $fatal(1, "stopped at cycle %0d after %0d mismatches", cycle, errors);
    drive();
    step_reference();
  end

  // AHB-Lite master
  task automatic ahb_write(logic [7:0] address, logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    hwrite = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    hwrite = 1'b0;
    htrans = 2'b00;
    hwdata = data;
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    hwrite = 1'b0;
    htrans = 2'b10;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
  endtask

  task automatic wait_status_clear(int bit_index, string what);
    logic [31:0] value;
    int          polls;

    polls = 0;
    do begin
      ahb_read(8'h08, value);
      polls++;
      if (polls > PollLimit) $fatal(1, "%s still busy after %0d STATUS reads", what, PollLimit);
    end while (value[bit_index]);
  endtask

  // mode changes at rising edges, away from the negedge process that reads them
  task automatic set_mode(stimulus_mode next);
    @(posedge pix_clk);
    mode = next;
  endtask

  task automatic wait_for_mode(stimulus_mode target);
    do @(posedge pix_clk); while (mode != target);
  endtask

  task automatic wait_full();
    do @(posedge pix_clk); while (ref_held() != 8 || ref_recent_drops != 2'd0);
  endtask

  // the software path: SNAPSHOT, STATUS until SNAPSHOT_BUSY clears, then the three count registers
  task automatic snapshot_read(logic [31:0] expected_drops);
    logic [31:0] value;

    ahb_write(8'h04, 32'h4);
    wait_status_clear(2, "snapshot");
    snapshots++;

    ahb_read(8'h34, value);
    if (value !== expected_drops)
      report($sformatf("DROP_COUNT read 0x%08h, expected 0x%08h", value, expected_drops));
    ahb_read(8'h30, value);
    if (value !== ref_event_count)
      report($sformatf("EVENT_COUNT read 0x%08h, expected 0x%08h", value, ref_event_count));
    ahb_read(8'h38, value);
    if (value !== frame_count)
      report($sformatf("FRAME_COUNT read 0x%08h, expected 0x%08h", value, frame_count));
    if (errors != 0) $fatal(1, "stopped after %0d mismatches in a snapshot read", errors);
  endtask

  task automatic check_live(logic [31:0] expected, string where);
    @(negedge pix_clk);
    if (drop_count !== expected) begin
      report($sformatf("drop_count 0x%08h %s, expected 0x%08h", drop_count, where, expected));
      $fatal(1, "stopped at cycle %0d after %0d mismatches", cycle, errors);
    end
  endtask

  // a pixel reset, then a full queue with the drop count at the preset value
  task automatic start_scenario(logic [31:0] preset);
    scenarios++;
    frame_count = {16'hf000, 16'(scenarios)};
    set_mode(Reset);
    repeat (4) @(posedge hclk);
    set_mode(Fill);
    wait_status_clear(5, "pixel domain after reset");

    wait_full();
    preset_value = preset;
    set_mode(Preset);
    wait_for_mode(Fill);
    repeat (3) @(posedge pix_clk);
    check_live(preset, "after the preset");
    snapshot_read(preset);
  endtask

  task automatic drop_step(stimulus_mode kind, int unsigned size, logic [31:0] expected);
    wait_full();
    step_drops = 0;
    set_mode(kind);
    wait_for_mode(Fill);
    wait_full();
    repeat (3) @(posedge pix_clk);
    if (step_drops != size)
      $fatal(1, "%s dropped %0d events, not %0d, at cycle %0d", kind.name(), step_drops, size, cycle);
    check_live(expected, $sformatf("after a %s step", kind.name()));
    snapshot_read(expected);
  endtask

  // many drops of both sizes, with transfers, then a snapshot while both kinds of drop go on
  task automatic hold_stopped(logic [31:0] expected);
    int unsigned singles;
    int unsigned doubles;

    if (!stopped || stop_value !== expected)
      $fatal(1, "scenario %0d is not stopped at 0x%08h at cycle %0d", scenarios, expected, cycle);
    singles = singles_after_stop;
    doubles = doubles_after_stop;
    if (expected == 32'h8000_0000) stops_single++;
    else stops_double++;

    set_mode(Mixed);
    repeat (HoldCycles) @(posedge pix_clk);
    set_mode(Flood);
    repeat (FloodCycles) @(posedge pix_clk);
    snapshot_read(expected);
    set_mode(Fill);
    check_live(expected, "after the drops past the stop");

    if (singles_after_stop - singles < MinDropsAfterStop || doubles_after_stop - doubles < MinDropsAfterStop)
      $fatal(1, "scenario %0d: only %0d single and %0d double drops after the stop", scenarios,
             singles_after_stop - singles, doubles_after_stop - doubles);
  endtask

  initial begin
    int unsigned seed;
    logic [31:0] value;

    if ($value$plusargs("seed=%d", seed) && seed != 0) random_state = seed;

    repeat (3) @(negedge hclk);
    hresetn = 1'b1;

    ahb_read(8'h00, value);
    if (value !== 32'h5244_0802) $fatal(1, "ID read 0x%08h, expected 0x52440802", value);

    // counts from reset, far below the stop
    scenarios++;
    frame_count = 32'h0000_1234;
    set_mode(Fill);
    wait_status_clear(5, "pixel domain after reset");
    set_mode(Mixed);
    repeat (HoldCycles) @(posedge pix_clk);
    set_mode(Fill);
    wait_full();
    repeat (3) @(posedge pix_clk);
    if (ref_drop_count == 0 || ref_event_count == 0)
      $fatal(1, "no drops or no transfers from reset: %0d and %0d", ref_drop_count, ref_event_count);
    snapshot_read(ref_drop_count);
    drop_step(Double, 2, ref_drop_count + 2);
    drop_step(Single1, 1, ref_drop_count + 1);

    // single steps
    start_scenario(32'h7fff_fffe);
    drop_step(Single0, 1, 32'h7fff_ffff);
    drop_step(Single1, 1, 32'h8000_0000);
    drop_step(Single0, 1, 32'h8000_0000);
    drop_step(Double, 2, 32'h8000_0000);
    hold_stopped(32'h8000_0000);

    start_scenario(32'h7fff_ffff);
    drop_step(Single1, 1, 32'h8000_0000);
    drop_step(Single1, 1, 32'h8000_0000);
    hold_stopped(32'h8000_0000);

    // the second write dropped with one entry free
    start_scenario(32'h7fff_fffe);
    drop_step(SplitFree, 1, 32'h7fff_ffff);
    drop_step(SplitFree, 1, 32'h8000_0000);
    drop_step(SplitFree, 1, 32'h8000_0000);
    hold_stopped(32'h8000_0000);

    // double steps
    start_scenario(32'h7fff_ffff);
    drop_step(Double, 2, 32'h8000_0001);
    drop_step(Double, 2, 32'h8000_0001);
    drop_step(Single0, 1, 32'h8000_0001);
    hold_stopped(32'h8000_0001);

    start_scenario(32'h7fff_fffe);
    drop_step(DoubleTransfer, 2, 32'h8000_0000);
    drop_step(Double, 2, 32'h8000_0000);
    hold_stopped(32'h8000_0000);

    start_scenario(32'h7fff_fffe);
    drop_step(Double, 2, 32'h8000_0000);
    drop_step(Single0, 1, 32'h8000_0000);
    hold_stopped(32'h8000_0000);

    start_scenario(32'h7fff_fffd);
    drop_step(Single0, 1, 32'h7fff_fffe);
    drop_step(Single1, 1, 32'h7fff_ffff);
    drop_step(DoubleTransfer, 2, 32'h8000_0001);
    hold_stopped(32'h8000_0001);

    // back-to-back steps of random size through the stop
    start_scenario(32'h7fff_ffe0);
    set_mode(Flood);
    repeat (FloodCycles) @(posedge pix_clk);
    set_mode(Fill);
    wait_full();
    repeat (3) @(posedge pix_clk);
    hold_stopped(stop_value);

    $display("checked %0d cycles in %0d scenarios: %0d single and %0d double drops, %0d and %0d of them after the stop, drop_count stopped at 0x80000000 %0d times and at 0x80000001 %0d times and held for %0d cycles, %0d snapshots read over AHB",
             cycle, scenarios, single_drops, double_drops, singles_after_stop, doubles_after_stop, stops_single,
             stops_double, stopped_cycles, snapshots);
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #Watchdog;
    $fatal(1, "watchdog: the run did not end by %0t", $time);
  end

endmodule
