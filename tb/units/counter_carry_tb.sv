`timescale 1ns / 1ps

module counter_carry_tb;

  localparam int Increments = 140000;
  localparam int Window = 24;
  localparam int Drain = 32;
  localparam int MaxReports = 8;
  localparam time Watchdog = 10ms;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // pixel input
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_sof = 1'b0;
  logic [11:0] pix_data = '0;
  logic        cfg_ready = 1'b0;
  logic        mbist_hold = 1'b0;
  logic        pix_test_mode = 1'b0;
  logic        advance;
  logic        frame_start;
  logic        p1_live;
  logic [11:0] p1_pixel;
  logic [8:0]  p1_col;
  logic [11:0] p1_line;
  logic [7:0]  p1_frame;
  logic        p1_sof;
  logic [31:0] frame_count;

  pixel_input u_pixel_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (pix_test_mode),
    .pix_valid   (pix_valid),
    .pix_sol     (pix_sol),
    .pix_sof     (pix_sof),
    .pix_data    (pix_data),
    .cfg_ready   (cfg_ready),
    .mbist_hold  (mbist_hold),
    .advance     (advance),
    .frame_start (frame_start),
    .p1_live     (p1_live),
    .p1_pixel    (p1_pixel),
    .p1_col      (p1_col),
    .p1_line     (p1_line),
    .p1_frame    (p1_frame),
    .p1_sof      (p1_sof),
    .frame_count (frame_count)
  );

  // event queue
  logic        queue_test_mode = 1'b0;
  logic        queue_advance = 1'b0;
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
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (queue_test_mode),
    .advance     (queue_advance),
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

  // stimulus random numbers
  logic [31:0] random_state = 32'h2545f491;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // pixel reference
  logic        ref_port_valid = 1'b0;
  logic        ref_port_sol = 1'b0;
  logic        ref_port_sof = 1'b0;
  logic [11:0] ref_port_data = '0;
  logic        ref_in_frame = 1'b0;
  logic        ref_p1_live = 1'b0;
  logic        ref_p1_sof = 1'b0;
  logic [11:0] ref_p1_pixel = '0;
  logic        ref_pixel_known = 1'b0;
  logic [8:0]  ref_p1_col = '0;
  logic [11:0] ref_p1_line = '0;
  logic [7:0]  ref_p1_frame = '0;
  logic [31:0] ref_frame_count = '0;

  function automatic logic ref_advance();
    return ref_port_valid && (ref_in_frame || (ref_port_sof && cfg_ready)) && !mbist_hold;
  endfunction

  // queue reference
  logic [63:0] ref_waiting[$];
  logic        ref_evt_valid = 1'b0;
  logic [63:0] ref_evt_data = '0;
  logic        ref_recent_transfer = 1'b0;
  logic [1:0]  ref_recent_drops = '0;
  logic [31:0] ref_event_count = '0;
  logic [31:0] ref_drop_count = '0;

  // run record
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned frame_steps = 0;
  int unsigned event_steps = 0;
  int unsigned last_frame_step = 0;
  int unsigned last_event_step = 0;
  int unsigned frame_carries = 0;
  int unsigned event_carries = 0;
  int unsigned frame_tight = 0;
  int unsigned frame_spaced = 0;
  int unsigned event_tight = 0;
  int unsigned event_spaced = 0;
  int unsigned frame_gap = 0;
  int unsigned event_gap = 0;
  int unsigned ready_stall = 0;
  logic [31:0] serial = '0;

  task automatic compare(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= MaxReports)
        $error("%s mismatch at cycle %0d: 0x%0h, reference 0x%0h", name, cycle, actual, expected);
    end
  endtask

  task automatic check_outputs();
    compare("advance", 64'(advance), 64'(ref_advance()));
    compare("frame_start", 64'(frame_start), 64'(ref_advance() && ref_port_sof));
    compare("p1_live", 64'(p1_live), 64'(ref_p1_live));
    compare("p1_sof", 64'(p1_sof), 64'(ref_p1_sof));
    compare("p1_col", 64'(p1_col), 64'(ref_p1_col));
    compare("p1_line", 64'(p1_line), 64'(ref_p1_line));
    compare("p1_frame", 64'(p1_frame), 64'(ref_p1_frame));
    compare("frame_count", 64'(frame_count), 64'(ref_frame_count));
    if (ref_pixel_known)
      compare("p1_pixel", 64'(p1_pixel), 64'(ref_p1_pixel));

    compare("evt_valid", 64'(evt_valid), 64'(ref_evt_valid));
    compare("evt_data", evt_data, ref_evt_data);
    compare("event_count", 64'(event_count), 64'(ref_event_count));
    compare("drop_count", 64'(drop_count), 64'(ref_drop_count));
  endtask

  function automatic logic near_carry(logic [31:0] count);
    logic [15:0] offset;
    offset = count[15:0] + 16'(Window);
    return offset <= 16'(2 * Window);
  endfunction

  // pixel stimulus
  // the first carry of each counter is crossed by back-to-back increments, the second with gaps
  task automatic drive_pixels(logic running);
    logic send;

    pix_data = 12'(draw(4096));
    pix_test_mode = draw(2) == 0;
    cfg_ready = draw(4) != 0;
    mbist_hold = 1'b0;
    pix_valid = 1'b0;
    pix_sol = 1'b0;
    pix_sof = 1'b0;
    if (!running) return;

    if (near_carry(ref_frame_count) && ref_frame_count[31:16] == 16'd0) begin
      send = 1'b1;
    end else if (near_carry(ref_frame_count)) begin
      if (frame_gap == 0) frame_gap = 2 + draw(5);
      frame_gap--;
      send = frame_gap == 0;
    end else begin
      send = draw(4) != 0;
      mbist_hold = draw(16) == 0;
    end

    if (send) begin
      pix_valid = 1'b1;
      pix_sof = 1'b1;
    end else begin
      pix_valid = draw(2) == 0;
      pix_sol = draw(4) == 0;
    end
  endtask

  // queue stimulus
  task automatic drive_events(logic running);
    queue_test_mode = draw(2) == 0;
    queue_advance = draw(2) == 0;
    event0 = {serial, 32'(draw(32'hffffffff))};
    event1 = {serial + 32'd1, 32'(draw(32'hffffffff))};
    serial += 32'd2;
    push0 = 1'b0;
    push1 = 1'b0;
    evt_ready = 1'b1;
    if (!running) return;

    if (near_carry(ref_event_count) && ref_event_count[31:16] == 16'd0) begin
      push0 = 1'b1;
    end else if (near_carry(ref_event_count)) begin
      if (event_gap == 0) event_gap = 2 + draw(5);
      event_gap--;
      evt_ready = event_gap == 0;
      push0 = draw(2) == 0;
    end else begin
      if (ready_stall == 0 && draw(64) == 0) ready_stall = 1 + draw(16);
      if (ready_stall != 0) ready_stall--;
      evt_ready = ready_stall == 0 && draw(8) != 0;
      push0 = draw(4) != 0;
      push1 = draw(4) == 0;
    end
  endtask

  // reference step for the coming clock edge
  task automatic step_pixels();
    logic moving;

    moving = ref_advance();
    if (moving) begin
      ref_p1_live = 1'b1;
      ref_p1_sof = ref_port_sof;
      ref_p1_pixel = ref_port_data;
      ref_pixel_known = 1'b1;
      if (ref_port_sof) begin
        ref_p1_col = '0;
        ref_p1_line = '0;
        ref_p1_frame = ref_frame_count[7:0];
        ref_frame_count++;
        frame_steps++;
        if (ref_frame_count[15:0] == 16'd0) begin
          frame_carries++;
          if (cycle - last_frame_step == 1) frame_tight++;
          else frame_spaced++;
          $display("frame_count carry to 0x%08h at cycle %0d, %0d cycles after the increment before", ref_frame_count,
                   cycle, cycle - last_frame_step);
        end
        last_frame_step = cycle;
        ref_in_frame = 1'b1;
      end else if (ref_port_sol) begin
        ref_p1_col = '0;
        ref_p1_line++;
      end else begin
        ref_p1_col++;
      end
    end

    ref_port_valid = pix_valid;
    ref_port_sol = pix_sol;
    ref_port_sof = pix_sof;
    ref_port_data = pix_data;
  endtask

  task automatic step_events();
    int   held;
    logic accept0;
    logic accept1;
    logic load;
    logic transfer;

    held = ref_waiting.size() + int'(ref_evt_valid);
    accept0 = push0 && held < 8;
    accept1 = push1 && held + int'(accept0) < 8;
    load = ref_waiting.size() != 0 && (!ref_evt_valid || evt_ready);
    transfer = ref_evt_valid && evt_ready;

    if (ref_recent_transfer) begin
      ref_event_count++;
      event_steps++;
      if (ref_event_count[15:0] == 16'd0) begin
        event_carries++;
        if (cycle - last_event_step == 1) event_tight++;
        else event_spaced++;
        $display("event_count carry to 0x%08h at cycle %0d, %0d cycles after the increment before", ref_event_count,
                 cycle, cycle - last_event_step);
      end
      last_event_step = cycle;
    end
    ref_drop_count += 32'(ref_recent_drops);
    ref_recent_transfer = transfer;
    ref_recent_drops = 2'(push0 && !accept0) + 2'(push1 && !accept1);

    if (load) ref_evt_data = ref_waiting.pop_front();
    ref_evt_valid = load || (ref_evt_valid && !evt_ready);
    if (accept0) ref_waiting.push_back(event0);
    if (accept1) ref_waiting.push_back(event1);
  endtask

  initial begin
    int unsigned seed;
    int unsigned drained;

    if ($value$plusargs("seed=%d", seed) && seed != 0) random_state = seed;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    drained = 0;
    while (drained < Drain) begin
      logic running;

      @(negedge clk);
      cycle++;
      check_outputs();
      if (errors != 0) $fatal(1, "stopped at cycle %0d after %0d mismatches", cycle, errors);

      running = ref_frame_count < Increments || ref_event_count < Increments;
      if (!running && ref_waiting.size() == 0 && !ref_evt_valid && !ref_recent_transfer) drained++;

      drive_pixels(running);
      drive_events(running);
      step_pixels();
      step_events();
    end

    // a run that misses either kind of crossing proves nothing
    if (frame_tight == 0 || frame_spaced == 0 || event_tight == 0 || event_spaced == 0)
      $fatal(1, "carries not crossed both ways: frame %0d back-to-back and %0d spaced, event %0d and %0d", frame_tight,
             frame_spaced, event_tight, event_spaced);

    $display("checked %0d cycles: frame_count 0x%08h after %0d increments and %0d carries, event_count 0x%08h after %0d increments and %0d carries, drop_count %0d",
             cycle, frame_count, frame_steps, frame_carries, event_count, event_steps, event_carries, drop_count);
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #Watchdog;
    $fatal(1, "watchdog: the run did not end by %0t", $time);
  end

endmodule
