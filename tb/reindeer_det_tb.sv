`timescale 1ns / 1ps

module reindeer_det_tb;

  localparam int LineLength = 512;
  localparam int WorkloadGap = 21;
  localparam int FrameWords = 20;
  localparam int MaxFrames = 64;
  localparam int MaxPixels = 131072;
  localparam int MaxLines = 4096;
  localparam int MaxEvents = 32768;
  localparam int ZoneWords = 320;
  localparam int QueueDepth = 8;
  localparam int MaxErrors = 20;
  localparam int StatusPolls = 500;
  localparam logic [31:0] CoefficientMax = 32'h0001_FFFF;
  localparam logic [31:0] CoefficientMin = 32'hFFFE_0000;

  // frame 0 of this case is repeated wherever a run needs many short checked frames
  localparam string RepeatCase = "detector";

  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegCtrl = 8'h04;
  localparam logic [7:0] RegStatus = 8'h08;
  localparam logic [7:0] RegZoneCtrl = 8'h0C;
  localparam logic [7:0] RegStep = 8'h10;
  localparam logic [7:0] RegThresh = 8'h14;
  localparam logic [7:0] RegSig0A = 8'h18;
  localparam logic [7:0] RegSig0B = 8'h1C;
  localparam logic [7:0] RegSig1A = 8'h20;
  localparam logic [7:0] RegSig1B = 8'h24;
  localparam logic [7:0] RegZoneSel = 8'h28;
  localparam logic [7:0] RegZoneData = 8'h2C;
  localparam logic [7:0] RegEventCount = 8'h30;
  localparam logic [7:0] RegDropCount = 8'h34;
  localparam logic [7:0] RegFrameCount = 8'h38;
  localparam logic [7:0] RegMbistStatus = 8'h3C;
  localparam logic [7:0] RegZoneInit = 8'h40;

  localparam int CtrlApply = 1;
  localparam int CtrlSnapshot = 2;
  localparam int CtrlZoneRead = 3;

  localparam logic [31:0] ApplyMask = 32'h03;
  localparam logic [31:0] SnapshotMask = 32'h04;
  localparam logic [31:0] ZoneReadMask = 32'h08;
  localparam logic [31:0] ZoneResetMask = 32'h10;
  localparam logic [31:0] PixWaitMask = 32'h20;
  localparam logic [31:0] AllBusyMask = 32'h3F;
  localparam logic [31:0] MbistHoldMask = 32'h40;

  localparam logic [31:0] MbistBusy = 32'h1;
  localparam logic [31:0] MbistDone = 32'h2;
  localparam logic [31:0] MbistFail = 32'h4;
  localparam logic [31:0] MbistHeld = 32'h8;
  localparam int MbistFlagShift = 4;
  localparam int MbistMemories = 7;
  localparam int MbistWords = 512;
  localparam int MbistMaxTests = 8;

  localparam logic [1:0] TransIdle = 2'b00;
  localparam logic [1:0] TransBusy = 2'b01;
  localparam logic [1:0] TransNonseq = 2'b10;
  localparam logic [1:0] TransSeq = 2'b11;

  localparam int MonitorOff = 0;
  localparam int MonitorStrict = 1;
  localparam int MonitorSubsequence = 2;
  localparam int MonitorCollect = 3;
  localparam int MonitorOddLines = 4;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_sof = 1'b0;
  logic [11:0] pix_data = '0;
  logic        evt_valid;
  logic        evt_ready = 1'b1;
  logic [63:0] evt_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic        hready = 1'b1;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = TransIdle;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  reindeer_det dut (.*);

  // clocks

  real pix_period = 8.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 8.333;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  longint pix_cycles = 0;

  always @(posedge pix_clk)
    pix_cycles++;

  // hclk parks low while stopped, so that a run can restart it at another period and phase
  real hclk_period = 20.0;
  real hclk_phase = 3.7;
  bit hclk_given = 1'b0;
  bit hclk_stopped = 1'b0;

  initial begin
    hclk_given = $value$plusargs("hclk_ns=%f", hclk_period);
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
      if (hclk_stopped && !hclk)
        wait (!hclk_stopped);
    end
  end

  // random numbers

  logic [31:0] rng_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic logic random_bit();
    logic [31:0] value;
    value = random_word();
    return value[7];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // results

  int error_count = 0;
  int group_errors = 0;
  int group_checks = 0;
  string group_name = "";

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    group_errors++;
    if (error_count <= MaxErrors)
      $display("error at %0.1f ns: %s", $realtime, message);
    if (error_count == MaxErrors) begin
      $display("stopping after %0d errors", MaxErrors);
      finish_bench();
    end
  endtask

  task automatic check(input bit condition, input string message);
    group_checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic group_begin(input string name);
    group_name = name;
    group_errors = 0;
    group_checks = 0;
  endtask

  task automatic group_end();
    if (group_errors == 0)
      $display("%s: ok (%0d checks)", group_name, group_checks);
    else
      $display("%s: FAILED (%0d errors in %0d checks)", group_name, group_errors, group_checks);
  endtask

  function automatic string event_text(input logic [63:0] word);
    return $sformatf("line %0d column %0d signature %0d score %0d noise %0d frame %0d",
                     word[63:52], word[51:43], word[42], $signed(word[41:20]), word[19:8], word[7:0]);
  endfunction

  // case vectors

  string case_name = "";
  logic [32:0] frame_words [0:MaxFrames * FrameWords];
  logic [15:0] pixel_words [0:MaxPixels];
  logic [64:0] event_words [0:MaxEvents];
  logic [32:0] zone_words [0:ZoneWords];
  logic [32:0] taps_words [0:1];
  logic [32:0] line_words [0:MaxLines];
  int frame_total = 0;
  int frame_base [0:MaxFrames-1];
  int frame_first_line [0:MaxFrames-1];
  bit odd_lengths = 1'b0;
  int pixel_total = 0;
  int event_total = 0;
  int first_frame_events = 0;
  int flush_frame = 0;
  int design_taps = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int frame_word(input int frame, input int index);
    return int'(frame_words[frame * FrameWords + index][31:0]);
  endfunction

  function automatic int frame_height(input int frame);
    return frame_word(frame, 0);
  endfunction

  function automatic int line_length(input int frame, input int line);
    return odd_lengths ? int'(line_words[frame_first_line[frame] + line][31:0]) : LineLength;
  endfunction

  function automatic logic [63:0] case_event(input int index);
    return event_words[index + 1][63:0];
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      finish_bench();
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    int height;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({folder, "frames.hex"});
    require_file({folder, "pixels.hex"});
    require_file({folder, "events.hex"});
    require_file({folder, "zones.hex"});
    require_file({folder, "taps.hex"});

    // sentinels show short or missing files
    for (int i = 0; i <= MaxFrames * FrameWords; i++)
      frame_words[i] = {1'b1, 32'h0};
    for (int i = 0; i <= MaxPixels; i++)
      pixel_words[i] = 16'hFFFF;
    for (int i = 0; i <= MaxEvents; i++)
      event_words[i] = {1'b1, 64'h0};
    for (int i = 0; i <= ZoneWords; i++)
      zone_words[i] = {1'b1, 32'h0};
    taps_words[0] = {1'b1, 32'h0};
    taps_words[1] = {1'b1, 32'h0};
    for (int i = 0; i <= MaxLines; i++)
      line_words[i] = {1'b1, 32'h0};
    odd_lengths = file_exists({folder, "lines.hex"});
    if (odd_lengths)
      $readmemh({folder, "lines.hex"}, line_words);
    $readmemh({folder, "frames.hex"}, frame_words);
    $readmemh({folder, "pixels.hex"}, pixel_words);
    $readmemh({folder, "events.hex"}, event_words);
    $readmemh({folder, "zones.hex"}, zone_words);
    $readmemh({folder, "taps.hex"}, taps_words);

    frame_total = 0;
    pixel_total = 0;
    frame_first_line[0] = 0;
    while (frame_total < MaxFrames && frame_words[frame_total * FrameWords] !== 33'h0) begin
      if (frame_words[frame_total * FrameWords + FrameWords - 1][32]) begin
        fail($sformatf("%sframes.hex ends inside frame %0d", folder, frame_total));
        finish_bench();
      end
      height = frame_height(frame_total);
      if (frame_word(frame_total, 18) != 0 && frame_word(frame_total, 18) != -1) begin
        fail($sformatf("%sframes.hex gives frame %0d a zone reset at line %0d", folder, frame_total,
                       frame_word(frame_total, 18)));
        finish_bench();
      end
      if (height < 1 || height > 4095) begin
        fail($sformatf("%sframes.hex gives frame %0d a height of %0d", folder, frame_total, height));
        finish_bench();
      end
      frame_base[frame_total] = pixel_total;
      if (frame_total + 1 < MaxFrames)
        frame_first_line[frame_total + 1] = frame_first_line[frame_total] + height;
      for (int y = 0; y < height; y++) begin
        if (odd_lengths && (frame_first_line[frame_total] + y >= MaxLines
                            || line_words[frame_first_line[frame_total] + y][32]
                            || line_length(frame_total, y) < 1 || line_length(frame_total, y) > 4 * LineLength)) begin
          fail($sformatf("%slines.hex gives no valid length to line %0d of frame %0d", folder, y, frame_total));
          finish_bench();
        end
        pixel_total += line_length(frame_total, y);
      end
      frame_total++;
    end
    if (odd_lengths && !line_words[frame_first_line[frame_total - 1] + frame_height(frame_total - 1)][32]) begin
      fail($sformatf("%slines.hex holds more lines than frames.hex", folder));
      finish_bench();
    end
    if (frame_total < 2 || frame_total == MaxFrames || pixel_total > MaxPixels) begin
      fail($sformatf("%sframes.hex holds %0d frames and %0d pixels", folder, frame_total, pixel_total));
      finish_bench();
    end
    if (pixel_words[pixel_total - 1] === 16'hFFFF || pixel_words[pixel_total] !== 16'hFFFF) begin
      fail($sformatf("%spixels.hex does not hold exactly %0d pixels", folder, pixel_total));
      finish_bench();
    end
    event_total = int'(event_words[0][31:0]);
    if (event_words[0][64] || event_words[0][63:32] != 0 || event_total >= MaxEvents
        || (event_total > 0 && event_words[event_total][64]) || !event_words[event_total + 1][64]) begin
      fail($sformatf("%sevents.hex does not hold the event count it gives", folder));
      finish_bench();
    end
    if (zone_words[ZoneWords - 1][32] || !zone_words[ZoneWords][32]) begin
      fail($sformatf("%szones.hex does not hold %0d words", folder, ZoneWords));
      finish_bench();
    end
    if (taps_words[0][32] || int'(taps_words[0][31:0]) != design_taps) begin
      fail($sformatf("case %s is made for TAPS %0d, the design reports %0d", name, taps_words[0][31:0], design_taps));
      finish_bench();
    end

    flush_frame = frame_total - 1;
    if (frame_height(flush_frame) > 4) begin
      fail($sformatf("case %s does not end with a flush frame", name));
      finish_bench();
    end
    first_frame_events = 0;
    while (first_frame_events < event_total && event_words[first_frame_events + 1][7:0] == 8'd0)
      first_frame_events++;
    $display("case %s: %0d frames, %0d pixels, %0d events (%0d in frame 0)", name, frame_total, pixel_total,
             event_total, first_frame_events);
  endtask

  // event link monitor

  logic [63:0] expected [$];
  logic [63:0] received [$];
  int monitor_mode = MonitorOff;
  int transfers_since_reset = 0;
  logic holding = 1'b0;
  logic [63:0] held_data = '0;
  bit checks_on = 1'b0;
  bit ready_random = 1'b0;

  // events of the frame with lines of other lengths, each with the mask of its defined fields
  logic [63:0] odd_expected [$];
  logic [63:0] odd_masks [$];
  int odd_frame_number = -1;
  int odd_thresh = 0;
  bit odd_drops = 1'b0;

  task automatic take_odd_event(input logic [63:0] word);
    logic [63:0] model_word;
    logic [63:0] mask;
    logic [21:0] magnitude;
    while (odd_drops && odd_expected.size() > 0 && (word & odd_masks[0]) !== (odd_expected[0] & odd_masks[0])) begin
      void'(odd_expected.pop_front());
      void'(odd_masks.pop_front());
    end
    if (odd_expected.size() == 0) begin
      fail($sformatf("event beyond the windows of frame %0d: %s", odd_frame_number, event_text(word)));
      return;
    end
    model_word = odd_expected.pop_front();
    mask = odd_masks.pop_front();
    if (mask === '1) begin
      check(word === model_word, $sformatf("event %s, model %s", event_text(word), event_text(model_word)));
    end else begin
      magnitude = word[41] ? -word[41:20] : word[41:20];
      check((word & mask) === (model_word & mask) && 16 * int'(magnitude) >= odd_thresh * int'(word[19:8]),
            $sformatf("undefined event %s, expected centre line %0d column %0d signature %0d and THRESH %0d met",
                      event_text(word), model_word[63:52], model_word[51:43], model_word[42], odd_thresh));
    end
  endtask

  task automatic take_event(input logic [63:0] word);
    logic [63:0] model_word;
    transfers_since_reset++;
    received.push_back(word);
    case (monitor_mode)
      MonitorStrict: begin
        if (expected.size() == 0) begin
          fail($sformatf("event not in the model: %s", event_text(word)));
        end else begin
          model_word = expected.pop_front();
          check(word === model_word, $sformatf("event %s, model %s", event_text(word), event_text(model_word)));
        end
      end
      MonitorOddLines: begin
        if (int'(word[7:0]) == odd_frame_number) begin
          take_odd_event(word);
        end else if (expected.size() == 0) begin
          fail($sformatf("event not in the model: %s", event_text(word)));
        end else begin
          model_word = expected.pop_front();
          check(word === model_word, $sformatf("event %s, model %s", event_text(word), event_text(model_word)));
        end
      end
      MonitorSubsequence: begin
        while (expected.size() > 0 && expected[0] !== word)
          void'(expected.pop_front());
        if (expected.size() == 0)
          fail($sformatf("event out of the model's order: %s", event_text(word)));
        else begin
          void'(expected.pop_front());
          group_checks++;
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge pix_clk) begin
    if (checks_on) begin
      if (pix_rst_n !== 1'b1) begin
        if (evt_valid !== 1'b0)
          fail("evt_valid is not low in pixel reset");
        holding = 1'b0;
        transfers_since_reset = 0;
      end else if (evt_valid !== 1'b0 && evt_valid !== 1'b1) begin
        // An unknown evt_valid fails only while events are checked. Malformed random traffic reads never-written
        // memory, which a four-state run shows as unknown.
        if (monitor_mode != MonitorOff)
          fail("evt_valid is unknown");
        holding = 1'b0;
      end else begin
        if (holding && (evt_valid !== 1'b1 || evt_data !== held_data))
          fail($sformatf("event withdrawn or changed before its transfer: %s", event_text(held_data)));
        if (evt_valid === 1'b1 && evt_ready === 1'b1)
          take_event(evt_data);
        holding = evt_valid === 1'b1 && evt_ready !== 1'b1;
        held_data = evt_data;
      end
    end
  end

  always @(negedge pix_clk)
    if (ready_random)
      evt_ready = random_below(4) == 0;

  // AHB-Lite master

  bit bus_locked = 1'b0;
  bit bus_checks_on = 1'b0;
  bit release_hresetn = 1'b0;
  logic data_phase_read = 1'b0;
  logic data_phase_write = 1'b0;
  logic [7:0] data_phase_address = '0;
  logic [2:0] data_phase_size = '0;
  logic [31:0] data_phase_wdata = '0;
  logic [31:0] read_data = '0;
  logic [31:0] shadow [0:63];
  logic staged_detect = 1'b0;

  always @(negedge hclk)
    if (bus_checks_on) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout is not high");
      if (hresp !== 1'b0)
        fail("hresp is not OKAY");
    end

  task automatic shadow_reset();
    for (int i = 0; i < 64; i++)
      shadow[i] = '0;
    shadow[RegStep[7:2]] = 32'd8;
    shadow[RegThresh[7:2]] = 32'h40;
    shadow[RegZoneInit[7:2]] = 32'h0001_0000;
    staged_detect = 1'b0;
  endtask

  task automatic shadow_write(input logic [7:0] address, input logic [2:0] size, input logic [31:0] value);
    logic [3:0] lanes;
    if (size >= 3'd2)
      lanes = 4'b1111;
    else if (size == 3'd1)
      lanes = address[1] ? 4'b1100 : 4'b0011;
    else
      lanes = 4'b0001 << address[1:0];
    for (int b = 0; b < 4; b++)
      if (lanes[b])
        shadow[address[7:2]][8 * b +: 8] = value[8 * b +: 8];
    if (address[7:2] == RegCtrl[7:2])
      staged_detect = shadow[RegCtrl[7:2]][0];
  endtask

  function automatic bit is_writable(input int word);
    return word == 1 || (word >= 4 && word <= 10) || (word >= 16 && word <= 25);
  endfunction

  function automatic logic [31:0] expected_read(input int word);
    logic [31:0] value;
    value = shadow[word];
    case (word)
      0: return {16'h5244, 8'(design_taps), 8'h02};
      1: return value & 32'h1;
      4: return value & 32'hF;
      5: return value & 32'hFF;
      6, 8: return value;
      7, 9: return value & 32'hFFFF;
      10: return value & 32'h0F1F;
      default:
        if (word >= 16 && word <= 25 && word - 16 < design_taps)
          return {{14{value[17]}}, value[17:0]};
        else
          return 32'h0;
    endcase
  endfunction

  function automatic string register_name(input int word);
    case (word)
      0: return "ID";
      1: return "CTRL";
      2: return "STATUS";
      3: return "ZONE_CTRL";
      4: return "STEP";
      5: return "THRESH";
      6: return "SIG0_A";
      7: return "SIG0_B";
      8: return "SIG1_A";
      9: return "SIG1_B";
      10: return "ZONE_SEL";
      11: return "ZONE_DATA";
      12: return "EVENT_COUNT";
      13: return "DROP_COUNT";
      14: return "FRAME_COUNT";
      15: return "MBIST_STATUS";
      default:
        if (word >= 16 && word <= 25)
          return $sformatf("ZONE_INIT%0d", word - 16);
        else
          return $sformatf("offset 0x%02h", word * 4);
    endcase
  endfunction

  task automatic bus_acquire();
    while (bus_locked)
      @(negedge hclk);
    bus_locked = 1'b1;
  endtask

  task automatic bus_release();
    bus_locked = 1'b0;
  endtask

  // drives one address phase and the data phase of the previous transfer
  task automatic bus_cycle(input logic select, input logic [1:0] trans, input logic ready, input logic write,
                           input logic [7:0] address, input logic [2:0] size, input logic [31:0] wdata);
    @(negedge hclk);
    if (release_hresetn) begin
      hresetn = 1'b1;
      release_hresetn = 1'b0;
    end
    if (data_phase_read)
      read_data = hrdata;
    if (data_phase_write) begin
      hwdata = data_phase_wdata;
      shadow_write(data_phase_address, data_phase_size, data_phase_wdata);
    end else begin
      hwdata = random_word();
    end
    hsel = select;
    htrans = trans;
    hready = ready;
    hwrite = write;
    haddr = address;
    hsize = size;
    data_phase_read = select && ready && trans[1] && !write && hresetn === 1'b1;
    data_phase_write = select && ready && trans[1] && write && hresetn === 1'b1;
    data_phase_address = address;
    data_phase_size = size;
    data_phase_wdata = wdata;
  endtask

  task automatic bus_idle();
    bus_cycle(1'b0, TransIdle, 1'b1, random_bit(), 8'(random_word()), 3'd2, 32'h0);
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] value);
    bus_acquire();
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, address, 3'd2, value);
    bus_idle();
    bus_release();
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] value);
    bus_acquire();
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, address, 3'd2, 32'h0);
    bus_idle();
    value = read_data;
    bus_release();
  endtask

  function automatic logic [31:0] command(input int bit_index);
    return (32'h1 << bit_index) | {31'h0, staged_detect};
  endfunction

  task automatic wait_status_clear(input logic [31:0] mask, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      bus_read(RegStatus, status);
      reads++;
    end while ((status & mask) !== 32'h0 && reads < StatusPolls);
    if ((status & mask) !== 32'h0)
      fail($sformatf("%s still shown in STATUS (%h) after %0d reads", what, status, reads));
  endtask

  // bit 4 stands for ZONE_CTRL.RESET
  task automatic command_cycle(input int bit_index);
    if (bit_index == 4)
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneCtrl, 3'd2, 32'h1);
    else
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(bit_index));
  endtask

  task automatic status_cycle();
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegStatus, 3'd2, 32'h0);
  endtask

  // hclk cycles from a command until its STATUS bits clear, reading STATUS in every cycle
  task automatic measure_command(input int bit_index, input logic [31:0] mask, output int cycles);
    bus_acquire();
    command_cycle(bit_index);
    cycles = 0;
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegStatus, 3'd2, 32'h0);
    do begin
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegStatus, 3'd2, 32'h0);
      cycles++;
    end while ((read_data & mask) !== 32'h0 && cycles < 200);
    bus_idle();
    bus_release();
    check(cycles > 1 && cycles < 200, $sformatf("command bit %0d showed busy for %0d cycles", bit_index, cycles));
  endtask

  logic [31:0] watched [$];

  // reads one register in every hclk cycle and keeps each value that differs from the one before
  task automatic watch_register(input logic [7:0] address, input int cycles, input logic [31:0] start_value);
    logic [31:0] last;
    last = start_value;
    watched.delete();
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, address, 3'd2, 32'h0);
    for (int i = 0; i < cycles; i++) begin
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, address, 3'd2, 32'h0);
      if (read_data !== last) begin
        watched.push_back(read_data);
        last = read_data;
      end
    end
    bus_idle();
  endtask

  function automatic string watched_text();
    string text;
    text = "";
    foreach (watched[i])
      text = {text, $sformatf(" %h", watched[i])};
    return text == "" ? " unchanged" : text;
  endfunction

  task automatic check_id();
    logic [31:0] id;
    bus_read(RegId, id);
    design_taps = int'(id[15:8]);
    check(id[31:16] === 16'h5244 && id[7:0] === 8'h02 && design_taps >= 6 && design_taps <= 10,
          $sformatf("ID reads %h", id));
  endtask

  task automatic check_registers(input bit counters_at_reset);
    logic [31:0] value;
    for (int word = 0; word < 64; word++) begin
      if (word == 2 || (word >= 11 && word <= 14 && !counters_at_reset))
        continue;
      bus_read(8'(word * 4), value);
      check(value === ((word >= 11 && word <= 14) ? 32'h0 : expected_read(word)),
            $sformatf("%s reads %h, expected %h", register_name(word), value, expected_read(word)));
    end
  endtask

  task automatic take_snapshot(output logic [31:0] events, output logic [31:0] drops, output logic [31:0] frames);
    bus_write(RegCtrl, command(CtrlSnapshot));
    wait_status_clear(SnapshotMask, "snapshot");
    bus_read(RegEventCount, events);
    bus_read(RegDropCount, drops);
    bus_read(RegFrameCount, frames);
  endtask

  task automatic check_snapshot(input int events, input int drops, input int frames);
    logic [31:0] event_count;
    logic [31:0] drop_count;
    logic [31:0] frame_count;
    take_snapshot(event_count, drop_count, frame_count);
    check(event_count === 32'(events) && drop_count === 32'(drops) && frame_count === 32'(frames),
          $sformatf("snapshot gives %0d events, %0d drops, %0d frames; expected %0d, %0d, %0d", event_count,
                    drop_count, frame_count, events, drops, frames));
  endtask

  task automatic read_zone(input int zone, input int tap, output logic [31:0] value);
    bus_write(RegZoneSel, {20'h0, 4'(tap), 3'h0, 5'(zone)});
    bus_write(RegCtrl, command(CtrlZoneRead));
    wait_status_clear(ZoneReadMask, "zone read");
    bus_read(RegZoneData, value);
  endtask

  // configuration sets, indexed as in frames.hex

  logic [31:0] set_words [1:17];

  function automatic logic [7:0] set_address(input int index);
    case (index)
      1: return RegCtrl;
      2: return RegThresh;
      3: return RegStep;
      4: return RegSig0A;
      5: return RegSig0B;
      6: return RegSig1A;
      7: return RegSig1B;
      default: return RegZoneInit + 8'(4 * (index - 8));
    endcase
  endfunction

  task automatic load_frame_set(input int frame);
    for (int i = 1; i <= 17; i++)
      set_words[i] = 32'(frame_word(frame, i));
  endtask

  task automatic stage_set();
    bus_write(RegCtrl, {31'h0, set_words[1][0]});
    for (int i = 2; i <= 17; i++)
      bus_write(set_address(i), set_words[i]);
  endtask

  task automatic apply_set();
    stage_set();
    bus_write(RegCtrl, command(CtrlApply));
    wait_status_clear(ApplyMask | PixWaitMask, "apply");
  endtask

  task automatic apply_frame_set(input int frame);
    load_frame_set(frame);
    apply_set();
  endtask

  // resets

  // the bus stays held, and the next bus cycle releases hresetn with the first address phase after it
  task automatic fabric_reset_assert();
    bus_acquire();
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = TransIdle;
    data_phase_read = 1'b0;
    data_phase_write = 1'b0;
    shadow_reset();
    @(posedge hclk);
    release_hresetn = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input bit first_cycle_access);
    logic [31:0] value;
    fabric_reset_assert();
    if (first_cycle_access) begin
      value = {24'h0, 8'(random_word())};
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegThresh, 3'd2, value);
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegThresh, 3'd2, 32'h0);
      bus_idle();
      check(read_data === value, $sformatf("THRESH written in the first cycle after hresetn reads %h, expected %h",
                                           read_data, value));
    end else begin
      bus_idle();
    end
    bus_release();
  endtask

  // the minimum length, three hclk periods and at least 60 ns
  task automatic pixel_reset_pulse();
    pix_rst_n = 1'b0;
    #(hclk_period > 20.0 ? 3.0 * hclk_period : 60.0);
    pix_rst_n = 1'b1;
  endtask

  // pixel stream

  int line_gap = 4;
  int pixel_spacing = 0;
  int stall_per_256 = 0;
  bit junk_when_idle = 1'b1;
  bit send_now = 1'b0;
  bit hold_pixels = 1'b0;
  longint driven_pixels = 0;
  longint line_cycles = 0;
  int active_frame = -1;
  int active_line = -1;
  int active_column = -1;
  int frames_since_reset = 0;
  int blanking = 40;

  task automatic pixel_idle();
    @(negedge pix_clk);
    pix_valid = 1'b0;
    if (junk_when_idle) begin
      pix_data = 12'(random_word());
      pix_sol = random_bit();
      pix_sof = random_bit();
    end else begin
      pix_sol = 1'b0;
      pix_sof = 1'b0;
    end
  endtask

  task automatic pixel_wait(input int cycles);
    repeat (cycles) pixel_idle();
  endtask

  task automatic pixel_send(input logic [11:0] value, input logic sol, input logic sof);
    if (send_now)
      send_now = 1'b0;
    else
      @(negedge pix_clk);
    pix_valid = 1'b1;
    pix_data = value;
    pix_sol = sol;
    pix_sof = sof;
  endtask

  task automatic zone_reset_in_gap();
    pixel_idle();
    bus_write(RegZoneCtrl, 32'h1);
    wait_status_clear(ZoneResetMask, "zone reset");
    pixel_wait(64);
  endtask

  task automatic drive_frame(input int frame);
    int height;
    int base;
    int gap;
    logic start_of_line;
    height = frame_height(frame);
    base = frame_base[frame];
    active_frame = frame;
    for (int y = 0; y < height; y++) begin
      active_line = y;
      for (int x = 0; x < line_length(frame, y); x++) begin
        active_column = x;
        while (hold_pixels || (stall_per_256 > 0 && random_below(256) < stall_per_256)) begin
          pixel_idle();
          line_cycles++;
        end
        start_of_line = x == 0 && (y > 0 || !junk_when_idle || random_bit());
        pixel_send(pixel_words[base + x][11:0], start_of_line, x == 0 && y == 0);
        line_cycles++;
        repeat (pixel_spacing) begin
          pixel_idle();
          line_cycles++;
        end
      end
      driven_pixels += line_length(frame, y);
      base += line_length(frame, y);
      gap = stall_per_256 > 0 && line_gap > 0 ? 1 + random_below(2 * line_gap) : line_gap;
      repeat (gap) begin
        pixel_idle();
        line_cycles++;
      end
    end
    active_column = -1;
    active_line = -1;
    active_frame = -1;
  endtask

  // a frame of random pixels, too short to be scored
  task automatic drive_short_frame(input int height);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < LineLength; x++)
        pixel_send(12'(random_word()), x == 0, x == 0 && y == 0);
      pixel_wait(line_gap > 0 ? line_gap : 1);
    end
  endtask

  task automatic run_frames(input int first, input int last);
    for (int f = first; f <= last; f++) begin
      pixel_idle();
      if (f == first || frame_words[f * FrameWords + 19][0])
        apply_frame_set(f);
      if (frame_word(f, 18) == 0)
        zone_reset_in_gap();
      pixel_wait(blanking);
      drive_frame(f);
      frames_since_reset++;
    end
  endtask

  // each later set is applied while the frame before it runs, the given number of cycles after its first pixel
  task automatic run_frames_applying_early(input int first_delay, input int delay_step);
    bit apply_due;
    int delay;
    apply_frame_set(0);
    delay = first_delay;
    for (int f = 0; f <= flush_frame; f++) begin
      if (f > 0 && frame_word(f, 18) == 0)
        zone_reset_in_gap();
      apply_due = f < flush_frame && frame_words[(f + 1) * FrameWords + 19][0];
      if (apply_due) begin
        load_frame_set(f + 1);
        stage_set();
      end
      pixel_wait(blanking);
      fork
        drive_frame(f);
        if (apply_due) begin
          wait (active_frame == f && active_line == 0);
          repeat (delay) @(negedge pix_clk);
          bus_write(RegCtrl, command(CtrlApply));
          wait_status_clear(ApplyMask, "apply");
        end
      join
      frames_since_reset++;
      delay += delay_step;
    end
  endtask

  task automatic expect_case_events();
    for (int i = 0; i < event_total; i++)
      expected.push_back(case_event(i));
  endtask

  task automatic expect_first_frame(input int frame_number);
    for (int i = 0; i < first_frame_events; i++)
      expected.push_back({event_words[i + 1][63:8], 8'(frame_number)});
  endtask

  task automatic drain_events();
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < 4000) begin
      pixel_idle();
      waited++;
    end
    pixel_wait(40);
    if (expected.size() != 0)
      fail($sformatf("%0d model events did not arrive, the first is %s", expected.size(), event_text(expected[0])));
    expected.delete();
  endtask

  // The zone reset before frame 0 starts the predictor as a pixel reset would, so frame 0 repeats the events of its
  // first run under a new frame number.
  task automatic run_first_frame(input bit with_events);
    zone_reset_in_gap();
    if (with_events)
      expect_first_frame(frames_since_reset);
    pixel_wait(blanking);
    drive_frame(0);
    frames_since_reset++;
    pixel_wait(blanking);
    drive_frame(flush_frame);
    frames_since_reset++;
    if (with_events)
      drain_events();
    else
      pixel_wait(200);
  endtask

  task automatic require_first_frame_events();
    if (first_frame_events == 0) begin
      fail($sformatf("frame 0 of case %s raises no event", case_name));
      finish_bench();
    end
  endtask

  function automatic bit received_matches_first_frame(input int offset, input int frame_number);
    for (int i = 0; i < first_frame_events; i++)
      if (received[offset + i] !== {event_words[i + 1][63:8], 8'(frame_number)})
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic random_traffic(input int cycles);
    bit running;
    logic [31:0] value;
    logic [7:0] address;
    logic [2:0] size;
    running = 1'b1;
    fork
      begin
        for (int i = 0; i < cycles; i++) begin
          @(negedge pix_clk);
          pix_valid = random_bit();
          pix_data = 12'(random_word());
          pix_sol = random_below(64) == 0;
          pix_sof = random_below(700) == 0;
          evt_ready = random_bit();
        end
        pixel_idle();
        evt_ready = 1'b1;
        running = 1'b0;
      end
      while (running) begin
        size = 3'(random_below(3));
        address = {random_below(32) < 24 ? 2'b00 : 2'(random_word()), 4'(random_word()), 2'b00};
        if (size == 3'd0)
          address[1:0] = 2'(random_word());
        else if (size == 3'd1)
          address[1] = random_bit();
        value = random_word();
        bus_acquire();
        if (random_below(4) == 0)
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, address, 3'd2, 32'h0);
        else
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, address, size, value);
        repeat (random_below(3)) bus_idle();
        bus_idle();
        bus_release();
      end
    join
  endtask

  // start of simulation

  task automatic power_on();
    shadow_reset();
    #1.0;
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #50.0;
    checks_on = 1'b1;
    bus_checks_on = 1'b1;
    #50.0;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
  endtask

  // runs

  task automatic test_workload();
    load_case("workload");
    junk_when_idle = 1'b0;
    stall_per_256 = 0;
    line_gap = WorkloadGap;
    blanking = 64;
    group_begin("workload: events against the model");
    monitor_mode = MonitorStrict;
    expect_case_events();
    frames_since_reset = 0;
    driven_pixels = 0;
    line_cycles = 0;
    run_frames(0, frame_total - 1);
    drain_events();
    group_end();
    group_begin("workload: counters");
    check_snapshot(event_total, 0, frame_total);
    group_end();
    if (error_count == 0)
      $display("FIGURE pixels_per_cycle %0.4f", real'(driven_pixels) / real'(line_cycles));
  endtask

  task automatic test_adaptation();
    int descriptor;
    int fields;
    int model_column;
    int model_line;
    int model_distance;
    int change_column;
    bit seen [0:LineLength-1];
    logic [63:0] word;
    load_case("adaptation");
    require_file("tests/cases/adaptation/adaptation.txt");
    descriptor = $fopen("tests/cases/adaptation/adaptation.txt", "r");
    fields = $fscanf(descriptor, "%d %d %d", model_column, model_line, model_distance);
    $fclose(descriptor);
    if (fields != 3 || model_column < 2 || model_column > 509) begin
      fail("adaptation.txt does not hold a column, a line and a distance");
      finish_bench();
    end

    junk_when_idle = 1'b0;
    line_gap = WorkloadGap;
    group_begin("adaptation: events against the model");
    monitor_mode = MonitorStrict;
    received.delete();
    expect_case_events();
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    drain_events();
    group_end();

    // the case is built so that a signature 0 event on this line marks exactly a non-zero residual
    group_begin("adaptation: distance at the ports");
    for (int x = 0; x < LineLength; x++)
      seen[x] = 1'b0;
    foreach (received[i]) begin
      word = received[i];
      if (word[42] == 1'b0 && word[7:0] == 8'd0 && int'(word[63:52]) == model_line)
        seen[word[51:43]] = 1'b1;
    end
    change_column = -1;
    for (int x = model_column + 1; x < LineLength && change_column < 0; x++)
      if (seen[x])
        change_column = x;
    check(seen[model_column], $sformatf("no residual at column %0d of line %0d", model_column, model_line));
    check(change_column - model_column == model_distance,
          $sformatf("next residual at column %0d, %0d pixels after column %0d; model distance %0d", change_column,
                    change_column - model_column, model_column, model_distance));
    group_end();
    if (error_count == 0)
      $display("FIGURE adaptation_pixels %0d", change_column - model_column);
  endtask

  task automatic test_perframe();
    int applies;
    int tail_events;
    logic [63:0] word;
    int frame;
    load_case("perframe");
    stall_per_256 = 8;
    line_gap = 8;
    group_begin("perframe: events against the model");
    monitor_mode = MonitorStrict;
    expect_case_events();
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    drain_events();
    group_end();
    group_begin("perframe: counters");
    check_snapshot(event_total, 0, frame_total);
    group_end();

    group_begin("perframe: case coverage");
    applies = 0;
    for (int f = 1; f < flush_frame; f++)
      if (frame_words[f * FrameWords + 19][0] && frame_word(f, 2) != frame_word(f - 1, 2)
          && frame_word(f, 3) != frame_word(f - 1, 3) && frame_word(f, 4) != frame_word(f - 1, 4))
        applies++;
    tail_events = 0;
    for (int i = 0; i < event_total; i++) begin
      word = case_event(i);
      frame = int'(word[7:0]);
      if (frame + 1 < flush_frame && int'(word[63:52]) == frame_height(frame) - 3 && word[51:43] >= 9'd490
          && frame_words[(frame + 1) * FrameWords + 19][0])
        tail_events++;
    end
    check(applies >= 2, $sformatf("only %0d frames apply a new THRESH, STEP and SIG0_A", applies));
    check(tail_events >= 1, "no event among the last centres of line H-3 before an apply");
    group_end();
  endtask

  task automatic test_applytiming();
    load_case("applytiming");
    stall_per_256 = 8;
    line_gap = 8;
    monitor_mode = MonitorStrict;
    group_begin("applytiming: APPLY early in the frame before");
    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) begin
        pixel_reset_pulse();
        wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
      end
      expect_case_events();
      frames_since_reset = 0;
      run_frames_applying_early(1 + pass, 3 + 2 * pass);
      drain_events();
      check_snapshot(event_total, 0, frame_total);
    end
    group_end();
  endtask

  task automatic test_detector();
    int flat_pairs;
    int first_line_noise;
    int every_frame;
    int frame_events;
    int corners;
    logic [63:0] word;
    logic [63:0] next_word;
    load_case("detector");
    // Two events per pixel for a whole line is more than the link carries, so every pixel is followed by an idle
    // cycle to keep the queue from dropping.
    pixel_spacing = 1;
    stall_per_256 = 8;
    line_gap = 8;
    group_begin("detector: events against the model");
    monitor_mode = MonitorStrict;
    received.delete();
    expect_case_events();
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    drain_events();
    group_end();
    group_begin("detector: counters");
    check_snapshot(event_total, 0, frame_total);
    group_end();

    group_begin("detector: case coverage");
    flat_pairs = 0;
    first_line_noise = 0;
    for (int i = 0; i < event_total; i++) begin
      word = case_event(i);
      if (i + 1 < event_total) begin
        next_word = case_event(i + 1);
        if (word[63:43] == next_word[63:43] && word[7:0] == next_word[7:0] && !word[42] && next_word[42]
            && word[41:8] == 34'h0 && next_word[41:8] == 34'h0)
          flat_pairs++;
      end
      if (word[63:52] == 12'd2 && word[19:8] != 12'd0)
        first_line_noise++;
    end
    check(flat_pairs > 0, "no centre with zero score and zero noise raises both signatures");
    check(first_line_noise > 0, "no event in centre line 2 carries noise");
    group_end();

    // with THRESH 0 every centre from column 2 to 509 and from line 2 to H-3 raises both signatures
    group_begin("detector: frame and line borders");
    every_frame = -1;
    for (int f = 0; f < flush_frame && every_frame < 0; f++)
      if (frame_word(f, 1) == 1 && frame_word(f, 2) == 0 && frame_height(f) >= 5)
        every_frame = f;
    check(every_frame >= 0, "no frame of case detector has THRESH 0");
    frame_events = 0;
    corners = 0;
    foreach (received[i]) begin
      word = received[i];
      if (int'(word[7:0]) == every_frame) begin
        frame_events++;
        if ((word[51:43] == 9'd2 || word[51:43] == 9'd509)
            && (word[63:52] == 12'd2 || int'(word[63:52]) == frame_height(every_frame) - 3))
          corners++;
      end
    end
    if (every_frame >= 0) begin
      check(corners == 8, $sformatf("frame %0d raised %0d of the 8 events at its corner centres", every_frame,
                                    corners));
      check(frame_events == 2 * 508 * (frame_height(every_frame) - 4),
            $sformatf("frame %0d of height %0d raised %0d events", every_frame, frame_height(every_frame),
                      frame_events));
    end
    group_end();
  endtask

  task automatic test_backpressure();
    int pairs;
    int received_count;
    logic [63:0] word;
    logic [63:0] next_word;
    load_case("backpressure");
    if (event_total <= 2 * QueueDepth) begin
      fail($sformatf("case backpressure has only %0d events", event_total));
      finish_bench();
    end
    line_gap = 8;

    group_begin("backpressure: evt_ready held low");
    @(negedge pix_clk);
    evt_ready = 1'b0;
    monitor_mode = MonitorStrict;
    received.delete();
    for (int i = 0; i < QueueDepth; i++)
      expected.push_back(case_event(i));
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    pixel_wait(100);
    check(received.size() == 0, "events transferred while evt_ready was low");
    check_snapshot(0, event_total - QueueDepth, frame_total);
    @(negedge pix_clk);
    evt_ready = 1'b1;
    pixel_wait(100);
    check(received.size() == QueueDepth, $sformatf("%0d events left the full queue", received.size()));
    drain_events();
    check_snapshot(QueueDepth, event_total - QueueDepth, frame_total);
    pairs = 0;
    for (int i = QueueDepth; i + 1 < event_total; i++) begin
      word = case_event(i);
      next_word = case_event(i + 1);
      if (word[63:43] == next_word[63:43] && word[7:0] == next_word[7:0] && !word[42] && next_word[42])
        pairs++;
    end
    check(pairs > 0, "no centre raises both signatures into the full queue");
    group_end();

    group_begin("backpressure: evt_ready at random");
    pixel_reset_pulse();
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    monitor_mode = MonitorSubsequence;
    received.delete();
    expect_case_events();
    ready_random = 1'b1;
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    pixel_wait(300);
    ready_random = 1'b0;
    @(negedge pix_clk);
    evt_ready = 1'b1;
    pixel_wait(100);
    received_count = received.size();
    check(received_count > QueueDepth && received_count < event_total,
          $sformatf("%0d of %0d events arrived with evt_ready at random", received_count, event_total));
    check_snapshot(received_count, event_total - received_count, frame_total);
    expected.delete();
    group_end();
  endtask

  // frame 1's set and a zone reset, written while frame 0 runs or in the blanking after it
  task automatic write_frame1_and_zone_reset(input int order);
    load_frame_set(1);
    case (order)
      0: begin
        bus_write(RegZoneCtrl, 32'h1);
        stage_set();
        bus_write(RegCtrl, command(CtrlApply));
      end
      1: begin
        stage_set();
        bus_write(RegCtrl, command(CtrlApply));
        bus_write(RegZoneCtrl, 32'h1);
      end
      default: begin
        bus_acquire();
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneCtrl, 3'd2, 32'h1);
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(CtrlApply));
        bus_idle();
        bus_release();
      end
    endcase
    wait_status_clear(AllBusyMask, "zone reset and apply");
  endtask

  // the coefficient is not known while pixels arrive, so only its form is checked
  task automatic timed_zone_read(input int seed, input int bound, output int cycles);
    logic [31:0] value;
    int zone;
    int tap;
    zone = (7 * seed + 3) % 32;
    tap = seed % 11;
    bus_acquire();
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneSel, 3'd2, {20'h0, 4'(tap), 3'h0, 5'(zone)});
    command_cycle(CtrlZoneRead);
    status_cycle();
    cycles = 0;
    do begin
      status_cycle();
      cycles++;
    end while ((read_data & ZoneReadMask) !== 32'h0 && cycles < 3 * bound);
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegZoneData, 3'd2, 32'h0);
    bus_idle();
    bus_release();
    value = read_data;
    if (cycles < 3 * bound)
      check(tap < design_taps ? value[31:17] === {15{value[17]}} : value === 32'h0,
            $sformatf("zone %0d tap %0d reads %h", zone, tap, value));
    else
      wait_status_clear(ZoneReadMask, "zone read");
  endtask

  task automatic test_zones();
    logic [31:0] value;
    logic [31:0] value_a;
    logic [31:0] value_b;
    int zone_a;
    int tap_a;
    int zone_b;
    int tap_b;
    int zone_read_cycles;
    int seed;
    int bursts;
    int read_bound;
    int cycles;
    int longest;
    int streaming_reads;
    int paused_column;
    logic [15:0] phases;
    bit busy;
    string place [0:3];
    int height;
    bit new_init;
    load_case("zones");
    stall_per_256 = 8;
    line_gap = 8;
    height = frame_height(0);
    new_init = 1'b0;
    for (int i = 8; i < 8 + design_taps; i++)
      new_init |= frame_word(1, i) != frame_word(0, i);
    if (frame_total != 3 || frame_word(1, 18) != 0 || !new_init || frame_word(0, 18) != -1) begin
      fail("case zones does not reset the zones before frame 1 with a new ZONE_INIT");
      finish_bench();
    end
    place[0] = "right after the first pixel of frame 0";
    place[1] = "in mid-frame 0";
    place[2] = "near the end of the last line of frame 0";
    place[3] = "in the blanking after frame 0";
    monitor_mode = MonitorStrict;

    // frame 0 must be scored without the zone reset wherever it is written, and frame 1 with it
    for (int pass = 0; pass < 4; pass++) begin
      group_begin($sformatf("zones: zone reset written %s", place[pass]));
      if (pass > 0) begin
        pixel_reset_pulse();
        wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
      end
      apply_frame_set(0);
      expect_case_events();
      frames_since_reset = 0;
      pixel_wait(blanking);
      fork
        drive_frame(0);
        case (pass)
          0: begin
            wait (active_frame == 0 && active_column >= 2);
            write_frame1_and_zone_reset(0);
          end
          1: begin
            wait (active_frame == 0 && active_line == height / 2 && active_column >= 256);
            write_frame1_and_zone_reset(1);
          end
          2: begin
            wait (active_frame == 0 && active_line == height - 2);
            load_frame_set(1);
            stage_set();
            wait (active_line == height - 1 && active_column >= 480);
            write_frame1_and_zone_reset(2);
          end
          default: ;
        endcase
      join
      if (pass == 3)
        write_frame1_and_zone_reset(1);
      frames_since_reset++;
      pixel_wait(blanking);
      drive_frame(1);
      frames_since_reset++;
      pixel_wait(blanking);
      drive_frame(flush_frame);
      frames_since_reset++;
      drain_events();
      check_snapshot(event_total, 0, frame_total);
      group_end();
    end

    // a zone read waits at most one pix_clk cycle for the predictor, so it must finish about as fast while a pixel
    // arrives in every cycle and while the stream pauses at any column
    group_begin("zones: zone reads while pixels arrive in every cycle and in pauses");
    measure_command(CtrlZoneRead, ZoneReadMask, zone_read_cycles);
    read_bound = zone_read_cycles + 3;
    longest = 0;
    streaming_reads = 0;
    pixel_reset_pulse();
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    expect_case_events();
    frames_since_reset = 0;
    line_gap = 0;
    stall_per_256 = 0;
    seed = 0;
    fork
      run_frames(0, flush_frame);
      begin
        for (int line = 1; line < height - 1; line++) begin
          wait (active_frame == 0 && active_line == line && active_column >= 16);
          if (line == 2) begin
            paused_column = 97;
            phases = '0;
            for (int k = 0; k < 32; k++) begin
              wait (active_column >= paused_column + 3);
              hold_pixels = 1'b1;
              paused_column = active_column;
              phases[paused_column % 16] = 1'b1;
              timed_zone_read(seed++, read_bound, cycles);
              hold_pixels = 1'b0;
              check(cycles <= read_bound,
                    $sformatf("zone read in a pause at column %0d took %0d hclk cycles, %0d when idle",
                              paused_column, cycles, zone_read_cycles));
              longest = cycles > longest ? cycles : longest;
            end
            check(phases == 16'hFFFF, $sformatf("the pauses left out some columns of a zone (%b)", phases));
          end else begin
            while (active_frame == 0 && active_line == line && active_column < 500) begin
              timed_zone_read(seed++, read_bound, cycles);
              check(cycles <= read_bound,
                    $sformatf("zone read in full-rate line %0d took %0d hclk cycles, %0d when idle", line, cycles,
                              zone_read_cycles));
              longest = cycles > longest ? cycles : longest;
              streaming_reads++;
            end
          end
        end
      end
    join
    drain_events();
    check_snapshot(event_total, 0, frame_total);
    $display("zones: %0d zone reads in full-rate lines and 32 in pauses took at most %0d hclk cycles, %0d when idle",
             streaming_reads, longest, zone_read_cycles);
    check(streaming_reads > 10, $sformatf("only %0d zone reads while pixels arrived in every cycle", streaming_reads));
    line_gap = 8;
    stall_per_256 = 8;
    group_end();

    group_begin("zones: coefficient read-back");
    for (int zone = 0; zone < 32; zone++)
      for (int tap = 0; tap < 10; tap++) begin
        read_zone(zone, tap, value);
        check(value === zone_words[zone * 10 + tap][31:0],
              $sformatf("zone %0d tap %0d reads %h, model %h", zone, tap, value, zone_words[zone * 10 + tap][31:0]));
      end
    group_end();

    group_begin("zones: ZONE_SEL and zone reset around a zone read");
    bus_write(RegZoneSel, {20'h0, 4'd2, 3'h0, 5'd9});
    bus_acquire();
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(CtrlZoneRead));
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneSel, 3'd2, {20'h0, 4'd5, 3'h0, 5'd23});
    bus_idle();
    bus_release();
    wait_status_clear(ZoneReadMask, "zone read");
    bus_read(RegZoneData, value);
    check(value === zone_words[9 * 10 + 2][31:0],
          $sformatf("zone read followed by a ZONE_SEL write returns %h, zone 9 tap 2 holds %h", value,
                    zone_words[9 * 10 + 2][31:0]));
    bus_acquire();
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneCtrl, 3'd2, 32'h1);
    bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(CtrlZoneRead));
    bus_idle();
    bus_release();
    wait_status_clear(ZoneReadMask | ZoneResetMask, "zone read and zone reset");
    bus_read(RegZoneData, value);
    check(value === zone_words[23 * 10 + 5][31:0],
          $sformatf("zone read during a zone reset returns %h, zone 23 tap 5 holds %h", value,
                    zone_words[23 * 10 + 5][31:0]));
    read_zone(31, 0, value);
    check(value === zone_words[31 * 10][31:0],
          $sformatf("zone 31 tap 0 reads %h after a zone reset, model %h", value, zone_words[31 * 10][31:0]));
    group_end();

    // no pixel arrives from here on, so every coefficient keeps the value of zones.hex
    group_begin("zones: ZONE_READ written again while busy, ZONE_SEL written while it waits");
    measure_command(CtrlZoneRead, ZoneReadMask, zone_read_cycles);
    bus_read(RegZoneData, value);
    seed = 0;
    bursts = 0;
    for (int repeats = 0; repeats < 4; repeats++)
      for (int order = 0; order < (repeats > 0 ? 2 : 1); order++)
        for (int offset = 2; offset + repeats + 1 <= zone_read_cycles - 3; offset++) begin
          pick_zone_word(seed++, value, zone_a, tap_a);
          value_a = zone_words[zone_a * 10 + tap_a][31:0];
          do
            pick_zone_word(seed++, value_a, zone_b, tap_b);
          while (zone_words[zone_b * 10 + tap_b][31:0] == value);
          value_b = zone_words[zone_b * 10 + tap_b][31:0];
          bus_write(RegZoneSel, {20'h0, 4'(tap_a), 3'h0, 5'(zone_a)});
          busy = 1'b1;
          bus_acquire();
          command_cycle(CtrlZoneRead);
          repeat (offset - 1) status_cycle();
          if (order == 0)
            bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneSel, 3'd2, {20'h0, 4'(tap_b), 3'h0, 5'(zone_b)});
          for (int r = 0; r < repeats; r++) begin
            command_cycle(CtrlZoneRead);
            if (r == 0 && order == 1)
              busy = (read_data & ZoneReadMask) !== 32'h0;
          end
          if (order == 1)
            bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneSel, 3'd2, {20'h0, 4'(tap_b), 3'h0, 5'(zone_b)});
          watch_register(RegZoneData, 3 * zone_read_cycles + 10, value);
          status_cycle();
          bus_idle();
          bus_release();
          check(busy, $sformatf("ZONE_READ_BUSY was clear %0d cycles after ZONE_READ", offset));
          if (repeats == 0)
            check(watched.size() == 1 && watched[0] === value_a,
                  $sformatf("read of %h with ZONE_SEL written at cycle %0d gave ZONE_DATA%s", value_a, offset,
                            watched_text()));
          else
            check(watched.size() == 2 && watched[0] === value_a && watched[1] === value_b,
                  $sformatf("read of %h, %0d more and ZONE_SEL %s them at cycle %0d gave ZONE_DATA%s, not %h %h",
                            value_a, repeats, order == 0 ? "before" : "after", offset, watched_text(), value_a,
                            value_b));
          check((read_data & ZoneReadMask) === 32'h0,
                $sformatf("ZONE_READ_BUSY still set after the repeated zone read (STATUS %h)", read_data));
          if (watched.size() > 0)
            value = watched[watched.size() - 1];
          bursts++;
        end
    $display("zones: %0d zone read bursts, up to 3 repeated writes from cycle 2 to %0d of a %0d-cycle handshake",
             bursts, zone_read_cycles - 4, zone_read_cycles);
    group_end();

    // commands written in the first cycles after hresetn wait, and this one takes either ZONE_SEL
    group_begin("zones: ZONE_SEL written while a zone read waits after hresetn");
    value_a = zone_words[0][31:0];
    for (int gap = 0; gap < 3; gap++) begin
      pick_zone_word(seed++, value_a, zone_b, tap_b);
      value_b = zone_words[zone_b * 10 + tap_b][31:0];
      fabric_reset_assert();
      command_cycle(CtrlZoneRead);
      repeat (gap) bus_idle();
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneSel, 3'd2, {20'h0, 4'(tap_b), 3'h0, 5'(zone_b)});
      watch_register(RegZoneData, 3 * zone_read_cycles + 10, 32'h0);
      status_cycle();
      bus_idle();
      bus_release();
      check(watched.size() == 1 && (watched[0] === value_a || watched[0] === value_b),
            $sformatf("ZONE_READ right after hresetn and ZONE_SEL %0d cycles later gave ZONE_DATA%s, not %h or %h",
                      gap + 1, watched_text(), value_a, value_b));
      check((read_data & ZoneReadMask) === 32'h0,
            $sformatf("ZONE_READ_BUSY still set after the zone read (STATUS %h)", read_data));
    end
    group_end();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] expected_value;
    logic [31:0] kept_value [11:14];
    logic [2:0] size;
    int offset;
    int apply_cycles;
    int snapshot_cycles;
    int bursts;
    bit busy;
    logic [31:0] sig_b;
    logic [32:0] set_c [0:0];

    group_begin("registers: reset values");
    check_registers(1'b1);
    group_end();

    group_begin("registers: read after write on every byte lane");
    for (int word = 0; word < 26; word++) begin
      if (!is_writable(word))
        continue;
      for (int pattern = 0; pattern < 7; pattern++) begin
        size = pattern < 4 ? 3'd0 : (pattern < 6 ? 3'd1 : 3'd2);
        offset = pattern < 4 ? pattern : (pattern == 5 ? 2 : 0);
        for (int idle_cycles = 0; idle_cycles < 3; idle_cycles++) begin
          value = random_word();
          if (word == 1)
            value[3:1] = 3'b000;
          bus_acquire();
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, 8'(word * 4 + offset), size, value);
          repeat (idle_cycles) bus_idle();
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, 8'(word * 4), 3'd2, 32'h0);
          bus_idle();
          bus_release();
          check(read_data === expected_read(word),
                $sformatf("%s reads %h after a size %0d write at offset %0d with %0d idle cycles, expected %h",
                          register_name(word), read_data, size, offset, idle_cycles, expected_read(word)));
        end
      end
    end
    group_end();

    group_begin("registers: read then write, and two writes in a row");
    for (int word = 0; word < 26; word++) begin
      if (!is_writable(word))
        continue;
      expected_value = expected_read(word);
      value = random_word();
      if (word == 1)
        value[3:1] = 3'b000;
      bus_acquire();
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, 8'(word * 4), 3'd2, 32'h0);
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, 8'(word * 4), 3'd2, value);
      bus_idle();
      bus_release();
      check(read_data === expected_value,
            $sformatf("%s reads %h in the transfer before a write, expected %h", register_name(word), read_data,
                      expected_value));
      value = random_word();
      if (word == 1)
        value[3:1] = 3'b000;
      bus_acquire();
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, 8'(word * 4), 3'd0, value);
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, 8'(word * 4 + 1), 3'd0, ~value);
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, 8'(word * 4), 3'd2, 32'h0);
      bus_idle();
      bus_release();
      check(read_data === expected_read(word),
            $sformatf("%s reads %h after byte writes to lanes 0 and 1 in a row, expected %h", register_name(word),
                      read_data, expected_read(word)));
    end
    group_end();

    group_begin("registers: read-only and unmapped words");
    for (int word = 11; word <= 14; word++)
      bus_read(8'(word * 4), kept_value[word]);
    for (int word = 0; word < 64; word++) begin
      if (is_writable(word) && !(word >= 16 && word - 16 >= design_taps))
        continue;
      value = random_word();
      if (word == 3)
        value[0] = 1'b0;
      bus_write(8'(word * 4), value);
    end
    for (int word = 0; word < 64; word++) begin
      if (word == 2 || (is_writable(word) && !(word >= 16 && word - 16 >= design_taps)))
        continue;
      bus_read(8'(word * 4), value);
      if (word >= 11 && word <= 14)
        check(value === kept_value[word], $sformatf("%s changed to %h after a write", register_name(word), value));
      else
        check(value === expected_read(word), $sformatf("%s reads %h after a write", register_name(word), value));
    end
    group_end();

    group_begin("registers: transfer qualification");
    bus_write(RegThresh, 32'h5A);
    for (int kind = 0; kind < 4; kind++) begin
      bus_acquire();
      case (kind)
        0: bus_cycle(1'b0, TransNonseq, 1'b1, 1'b1, RegThresh, 3'd2, 32'hA5);
        1: bus_cycle(1'b1, TransIdle, 1'b1, 1'b1, RegThresh, 3'd2, 32'hA5);
        2: bus_cycle(1'b1, TransBusy, 1'b1, 1'b1, RegThresh, 3'd2, 32'hA5);
        default: bus_cycle(1'b1, TransNonseq, 1'b0, 1'b1, RegThresh, 3'd2, 32'hA5);
      endcase
      bus_idle();
      bus_idle();
      bus_release();
      bus_read(RegThresh, value);
      check(value === 32'h5A, $sformatf("a transfer of kind %0d that is not taken wrote THRESH (%h)", kind, value));
    end
    bus_acquire();
    bus_cycle(1'b1, TransSeq, 1'b1, 1'b1, RegThresh, 3'd2, 32'h3C);
    bus_cycle(1'b1, TransSeq, 1'b1, 1'b1, RegSig0A, 3'd3, 32'h8172_6354);
    bus_cycle(1'b1, TransSeq, 1'b1, 1'b1, RegSig1A, 3'd7, 32'h1928_3746);
    bus_cycle(1'b1, TransSeq, 1'b1, 1'b0, RegThresh, 3'd2, 32'h0);
    bus_idle();
    bus_release();
    check(read_data === 32'h3C, $sformatf("SEQ write of THRESH reads %h", read_data));
    bus_read(RegSig0A, value);
    check(value === 32'h8172_6354, $sformatf("SIG0_A written with hsize 3 reads %h", value));
    bus_read(RegSig1A, value);
    check(value === 32'h1928_3746, $sformatf("SIG1_A written with hsize 7 reads %h", value));
    group_end();

    group_begin("registers: commands and STATUS");
    for (int bit_index = 1; bit_index <= 4; bit_index++) begin
      bus_acquire();
      if (bit_index == 4)
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneCtrl, 3'd2, 32'h1);
      else
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(bit_index));
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegStatus, 3'd2, 32'h0);
      bus_idle();
      bus_release();
      check((read_data & (32'h1 << bit_index)) !== 32'h0,
            $sformatf("STATUS read right after command bit %0d shows it idle (%h)", bit_index, read_data));
      wait_status_clear(AllBusyMask, "command");
      bus_read(bit_index == 4 ? RegZoneCtrl : RegCtrl, value);
      check(value === (bit_index == 4 ? 32'h0 : {31'h0, staged_detect}),
            $sformatf("command register reads %h after command bit %0d", value, bit_index));
    end
    for (int kind = 0; kind < 4; kind++) begin
      bus_acquire();
      case (kind)
        0: bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl + 8'd1, 3'd0, 32'h0000_000E);
        1: bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl + 8'd2, 3'd1, 32'h0000_000E);
        2: bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegZoneCtrl + 8'd3, 3'd0, 32'h0000_0001);
        default: bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, 32'hFFFF_FF01);
      endcase
      bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegStatus, 3'd2, 32'h0);
      bus_idle();
      bus_release();
      check((read_data & AllBusyMask) === 32'h0,
            $sformatf("write %0d without a command bit on its lane started a command (STATUS %h)", kind, read_data));
    end
    group_end();

    load_case("registers");
    require_file("tests/cases/registers/setc.hex");
    set_c[0] = {1'b1, 32'h0};
    $readmemh("tests/cases/registers/setc.hex", set_c);
    if (set_c[0][32]) begin
      fail("setc.hex holds no word");
      finish_bench();
    end
    line_gap = 4;
    monitor_mode = MonitorStrict;

    // frame 0 runs on set A and frame 1 on set B, which differs from A only in SIG0_A
    group_begin("registers: writes right after a deferred APPLY");
    expect_case_events();
    frames_since_reset = 0;
    load_frame_set(0);
    set_words[1] = 32'h0;
    stage_set();
    // DETECT_EN arrives with the APPLY write itself and must be part of the set
    bus_write(RegCtrl, {30'h0, 1'b1, 1'(frame_word(0, 1))});
    wait_status_clear(ApplyMask | PixWaitMask, "apply");
    load_frame_set(1);
    sig_b = set_words[4];
    set_words[4] = 32'(frame_word(0, 4));
    stage_set();
    pixel_wait(blanking);
    fork
      drive_frame(0);
      begin
        wait (active_frame == 0 && active_line == 1);
        bus_acquire();
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(CtrlApply));
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegSig0A, 3'd2, sig_b);
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(CtrlApply));
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegSig0A, 3'd2, set_c[0][31:0]);
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegStatus, 3'd2, 32'h0);
        bus_idle();
        bus_release();
        check((read_data & ApplyMask) !== 32'h0, $sformatf("STATUS shows no open apply (%h)", read_data));
        wait_status_clear(ApplyMask, "apply");
      end
    join
    frames_since_reset++;
    pixel_wait(blanking);
    drive_frame(1);
    frames_since_reset++;
    pixel_wait(blanking);
    drive_frame(flush_frame);
    frames_since_reset++;
    drain_events();
    check_snapshot(event_total, 0, frame_total);
    bus_read(RegSig0A, value);
    check(value === set_c[0][31:0], $sformatf("SIG0_A reads %h, expected set C's %h", value, set_c[0][31:0]));
    group_end();

    load_case(RepeatCase);
    require_first_frame_events();
    pixel_spacing = 1;

    group_begin("registers: APPLY twice in one frame");
    apply_frame_set(0);
    measure_command(CtrlApply, ApplyMask, apply_cycles);
    for (int idle_cycles = 0; idle_cycles <= apply_cycles + 3; idle_cycles++) begin
      fork
        run_first_frame(1'b1);
        begin
          wait (active_frame == 0 && active_line == 1);
          bus_write(RegThresh, set_words[2] ^ 32'h55);
          bus_write(RegSig0A, ~set_words[4]);
          bus_write(RegStep, set_words[3] ^ 32'h3);
          bus_acquire();
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(CtrlApply));
          repeat (idle_cycles) bus_idle();
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegThresh, 3'd2, set_words[2]);
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegSig0A, 3'd2, set_words[4]);
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegStep, 3'd2, set_words[3]);
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b1, RegCtrl, 3'd2, command(CtrlApply));
          bus_idle();
          bus_release();
        end
      join
      wait_status_clear(ApplyMask, "apply");
    end
    run_first_frame(1'b1);
    group_end();

    group_begin("registers: SNAPSHOT written again while busy");
    measure_command(CtrlSnapshot, SnapshotMask, snapshot_cycles);
    pixel_reset_pulse();
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    expected.delete();
    expect_case_events();
    frames_since_reset = 0;
    bursts = 0;
    fork
      run_frames(0, flush_frame);
      begin
        // frame 1 has THRESH 0, so from its line 4 on an event leaves in nearly every cycle
        wait (active_frame == 1 && active_line == 4 && active_column >= 64);
        bus_write(RegCtrl, command(CtrlSnapshot));
        wait_status_clear(SnapshotMask, "snapshot");
        bus_read(RegEventCount, value);
        for (int repeats = 0; repeats < 4; repeats++)
          for (int offset = 2; offset + repeats <= snapshot_cycles - 3; offset++) begin
            busy = 1'b1;
            bus_acquire();
            command_cycle(CtrlSnapshot);
            repeat (offset - 1) status_cycle();
            for (int r = 0; r < repeats; r++) begin
              command_cycle(CtrlSnapshot);
              if (r == 0)
                busy = (read_data & SnapshotMask) !== 32'h0;
            end
            watch_register(RegEventCount, 3 * snapshot_cycles + 10, value);
            status_cycle();
            bus_idle();
            bus_release();
            check(busy, $sformatf("SNAPSHOT_BUSY was clear %0d cycles after SNAPSHOT", offset));
            check(watched.size() == (repeats > 0 ? 2 : 1),
                  $sformatf("SNAPSHOT and %0d more writes from cycle %0d on gave EVENT_COUNT%s", repeats, offset,
                            watched_text()));
            foreach (watched[i]) begin
              check(watched[i] > value && watched[i] <= 32'(transfers_since_reset),
                    $sformatf("EVENT_COUNT went from %0d to %0d with %0d events transferred", value, watched[i],
                              transfers_since_reset));
              value = watched[i];
            end
            check((read_data & SnapshotMask) === 32'h0,
                  $sformatf("SNAPSHOT_BUSY still set after the repeated snapshot (STATUS %h)", read_data));
            check(active_frame == 1, "the events of frame 1 ended before the repeated snapshots did");
            bursts++;
          end
        $display("registers: %0d snapshot bursts, up to 3 repeated writes from cycle 2 to %0d of a %0d-cycle handshake",
                 bursts, snapshot_cycles - 3, snapshot_cycles);
      end
    join
    drain_events();
    check_snapshot(event_total, 0, frame_total);
    group_end();
  endtask

  // a non-zero coefficient of the case's coefficient store that differs from the one given
  task automatic pick_zone_word(input int seed, input logic [31:0] other, output int zone, output int tap);
    int index;
    for (int i = 0; i < ZoneWords; i++) begin
      index = (97 * seed + 13 * i) % ZoneWords;
      zone = index / 10;
      tap = index % 10;
      if (tap < design_taps && zone_words[index][31:0] != 32'h0 && zone_words[index][31:0] != other)
        return;
    end
    fail($sformatf("case %s leaves no coefficient to read back", case_name));
    finish_bench();
  endtask

  // after hresetn the snapshot and zone data registers read 0 until a command of their own completes
  task automatic check_cleared_by_fabric_reset(input string when);
    logic [31:0] value;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        bus_acquire();
        repeat (20) bus_idle();
        bus_release();
      end
      for (int word = 11; word <= 14; word++) begin
        bus_read(8'(word * 4), value);
        check(value === 32'h0, $sformatf("%s reads %h %s", register_name(word), value, when));
      end
    end
  endtask

  task automatic check_counts_zero(input string when);
    logic [31:0] value;
    for (int word = 12; word <= 14; word++) begin
      bus_read(8'(word * 4), value);
      check(value === 32'h0, $sformatf("%s reads %h %s", register_name(word), value, when));
    end
  endtask

  task automatic both_resets_with_access();
    @(negedge pix_clk);
    fork
      fabric_reset_pulse(1'b1);
      begin
        pix_rst_n = 1'b0;
        pix_valid = 1'b0;
        #60.0;
        pix_rst_n = 1'b1;
        send_now = !pix_clk;
        repeat (4) pixel_send(12'(random_word()), 1'b1, 1'b1);
        repeat (40) pixel_send(12'(random_word()), random_bit(), 1'b0);
        pixel_idle();
      end
    join
  endtask

  logic [63:0] reference [$];

  function automatic bit events_match_case(input int first, input int last);
    if (received.size() != last)
      return 1'b0;
    for (int i = first; i < last; i++)
      if (received[i] !== case_event(i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit events_match_reference(input int first);
    if (received.size() != first + reference.size())
      return 1'b0;
    foreach (reference[i])
      if (received[first + i] !== reference[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_resets();
    int apply_cycles;
    int snapshot_cycles;
    int zone_read_cycles;
    int zone_reset_cycles;
    int drops;
    int points;
    int cut_line;
    int zone;
    int tap;
    int kept;
    int taken;
    int lines;
    int live_events;
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] model_value;
    logic [31:0] counts [0:2];
    logic [31:0] previous [0:2];

    load_case("zones");
    line_gap = 4;

    group_begin("resets: both at minimum length from a random start");
    monitor_mode = MonitorOff;
    random_traffic(3000);
    both_resets_with_access();
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    check_registers(1'b1);
    check_snapshot(0, 0, 0);
    monitor_mode = MonitorStrict;
    received.delete();
    expect_case_events();
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    drain_events();
    check_snapshot(event_total, 0, frame_total);
    group_end();

    // No pixel is driven during the zone read sweeps, so the coefficient store keeps the contents the case ends with.
    group_begin("resets: pixel reset during a zone read");
    measure_command(CtrlZoneRead, ZoneReadMask, zone_read_cycles);
    bus_read(RegZoneData, prior);
    points = int'(real'(zone_read_cycles) * hclk_period / pix_period) + 4;
    $display("resets: the zone read handshake takes %0d hclk cycles, the reset start is swept over %0d pix_clk cycles",
             zone_read_cycles, points);
    for (int step = 0; step < points; step++) begin
      pick_zone_word(step, prior, zone, tap);
      model_value = zone_words[zone * 10 + tap][31:0];
      bus_write(RegZoneSel, {20'h0, 4'(tap), 3'h0, 5'(zone)});
      bus_write(RegCtrl, command(CtrlZoneRead));
      repeat (step) @(negedge pix_clk);
      pixel_reset_pulse();
      wait_status_clear(AllBusyMask, "zone read and post-reset apply");
      bus_read(RegZoneData, value);
      check(value === prior || value === model_value,
            $sformatf("ZONE_DATA reads %h after a pixel reset %0d cycles into a read of %h", value, step, model_value));
      read_zone(zone, tap, value);
      check(value === model_value, $sformatf("zone %0d tap %0d reads %h, model %h", zone, tap, value, model_value));
      prior = model_value;
    end
    group_end();

    group_begin("resets: fabric reset during a zone read");
    for (int step = 0; step < points; step++) begin
      pick_zone_word(step + points, 32'h0, zone, tap);
      model_value = zone_words[zone * 10 + tap][31:0];
      bus_write(RegZoneSel, {20'h0, 4'(tap), 3'h0, 5'(zone)});
      bus_write(RegCtrl, command(CtrlZoneRead));
      repeat (step) @(negedge pix_clk);
      fabric_reset_pulse(1'b0);
      wait_status_clear(AllBusyMask, "zone read");
      check_cleared_by_fabric_reset($sformatf("after hresetn %0d cycles into a zone read", step));
      read_zone(zone, tap, value);
      check(value === model_value, $sformatf("zone %0d tap %0d reads %h, model %h", zone, tap, value, model_value));
      check_counts_zero("after a zone read that followed hresetn");
    end
    group_end();

    group_begin("resets: pixel reset during a zone reset");
    measure_command(4, ZoneResetMask, zone_reset_cycles);
    points = int'(real'(zone_reset_cycles) * hclk_period / pix_period) + 4;
    $display("resets: the zone reset handshake takes %0d hclk cycles, the reset start is swept over %0d pix_clk cycles",
             zone_reset_cycles, points);
    for (int step = 0; step < points; step++) begin
      bus_write(RegZoneCtrl, 32'h1);
      repeat (step) @(negedge pix_clk);
      pixel_reset_pulse();
      wait_status_clear(AllBusyMask, "zone reset and post-reset apply");
      bus_write(RegZoneCtrl, 32'h1);
      wait_status_clear(ZoneResetMask, "zone reset after a pixel reset");
    end
    monitor_mode = MonitorStrict;
    apply_frame_set(0);
    expected.delete();
    expect_first_frame(0);
    frames_since_reset = 0;
    pixel_wait(blanking);
    drive_frame(0);
    pixel_wait(blanking);
    drive_frame(flush_frame);
    frames_since_reset += 2;
    drain_events();
    group_end();

    // frame 1 is scored either with the zone reset, as the model has it, or as in a reference pass without it
    // (the start moves by two pix_clk cycles, which still hits every hclk cycle)
    group_begin("resets: fabric reset during a zone reset");
    kept = 0;
    taken = 0;
    monitor_mode = MonitorCollect;
    for (int step = -2; step < points; step += 2) begin
      pixel_reset_pulse();
      wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
      apply_frame_set(0);
      received.delete();
      pixel_wait(blanking);
      drive_frame(0);
      apply_frame_set(1);
      if (step >= 0) begin
        bus_write(RegZoneCtrl, 32'h1);
        repeat (step) @(negedge pix_clk);
        fabric_reset_pulse(1'b0);
        wait_status_clear(AllBusyMask, "zone reset");
      end
      pixel_wait(blanking);
      drive_frame(1);
      pixel_wait(blanking);
      drive_frame(flush_frame);
      pixel_wait(400);
      if (received.size() < first_frame_events) begin
        fail($sformatf("%0d events arrived in frames 0 and 1, frame 0 alone has %0d", received.size(),
                       first_frame_events));
        continue;
      end
      for (int i = 0; i < first_frame_events; i++)
        check(received[i] === case_event(i), $sformatf("frame 0 event %s, model %s", event_text(received[i]),
                                                       event_text(case_event(i))));
      if (step < 0) begin
        reference.delete();
        for (int i = first_frame_events; i < received.size(); i++)
          reference.push_back(received[i]);
        check(!events_match_case(first_frame_events, event_total),
              "frame 1 without the zone reset gives the model's events, so the outcomes cannot be told apart");
      end else if (events_match_case(first_frame_events, event_total)) begin
        taken++;
      end else if (events_match_reference(first_frame_events)) begin
        kept++;
      end else begin
        fail($sformatf("hresetn %0d cycles into a zone reset gave frame 1 %0d events, the model %0d, the reference %0d",
                       step, received.size() - first_frame_events, event_total - first_frame_events,
                       reference.size()));
      end
    end
    $display("resets: hresetn at %0d start cycles left the zones as they were %0d times and reset them %0d times",
             (points + 1) / 2, kept, taken);
    check(kept > 0 && taken > 0, "the sweep did not show both outcomes");
    monitor_mode = MonitorStrict;
    group_end();

    load_case(RepeatCase);
    require_first_frame_events();
    pixel_spacing = 1;
    cut_line = frame_height(0) / 2;

    group_begin("resets: pixel reset alone in mid-frame");
    pixel_reset_pulse();
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    apply_frame_set(0);
    frames_since_reset = 0;
    fork
      begin
        zone_reset_in_gap();
        expect_first_frame(0);
        pixel_wait(blanking);
        drive_frame(0);
        pixel_wait(blanking);
      end
      begin
        wait (active_frame == 0 && active_line == cut_line);
        repeat (100) @(negedge pix_clk);
        pixel_reset_pulse();
      end
    join
    expected.delete();
    check_registers(1'b0);
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    check_snapshot(0, 0, 0);
    frames_since_reset = 0;
    run_first_frame(1'b1);
    group_end();

    group_begin("resets: fabric reset alone in mid-frame");
    fork
      run_first_frame(1'b1);
      begin
        wait (active_frame == 0 && active_line == cut_line);
        repeat (100) @(negedge pix_clk);
        fabric_reset_pulse(1'b1);
        check_registers(1'b1);
      end
    join
    run_first_frame(1'b1);
    check_snapshot(transfers_since_reset, 0, frames_since_reset);
    group_end();

    group_begin("resets: pixel reset during an apply");
    measure_command(CtrlApply, ApplyMask, apply_cycles);
    points = int'(real'(apply_cycles) * hclk_period / pix_period) + 4;
    $display("resets: the apply handshake takes %0d hclk cycles, the reset start is swept over %0d pix_clk cycles",
             apply_cycles, points);
    for (int step = 0; step < points; step++) begin
      load_frame_set(0);
      set_words[2] = set_words[2] ^ 32'hA5;
      set_words[4] = ~set_words[4];
      apply_set();
      load_frame_set(0);
      stage_set();
      bus_write(RegCtrl, command(CtrlApply));
      repeat (step) @(negedge pix_clk);
      pixel_reset_pulse();
      wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
      frames_since_reset = 0;
      run_first_frame(1'b1);
    end
    group_end();

    group_begin("resets: APPLY written in pixel reset");
    load_frame_set(0);
    set_words[2] = set_words[2] ^ 32'h3C;
    set_words[6] = ~set_words[6];
    apply_set();
    load_frame_set(0);
    stage_set();
    @(negedge hclk);
    fork
      pixel_reset_pulse();
      bus_write(RegCtrl, command(CtrlApply));
    join
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    frames_since_reset = 0;
    run_first_frame(1'b1);
    group_end();

    group_begin("resets: fabric reset during an apply");
    kept = 0;
    taken = 0;
    monitor_mode = MonitorCollect;
    for (int step = 0; step < points; step++) begin
      load_frame_set(0);
      set_words[1] = 32'h0;
      set_words[2] = set_words[2] ^ 32'hA5;
      set_words[3] = set_words[3] ^ 32'h5;
      set_words[4] = ~set_words[4];
      set_words[6] = ~set_words[6];
      apply_set();
      load_frame_set(0);
      stage_set();
      bus_write(RegCtrl, command(CtrlApply));
      repeat (step) @(negedge pix_clk);
      fabric_reset_pulse(1'b0);
      wait_status_clear(ApplyMask | PixWaitMask, "apply");
      received.delete();
      run_first_frame(1'b0);
      if (received.size() == 0)
        kept++;
      else if (received.size() == first_frame_events && received_matches_first_frame(0, frames_since_reset - 2))
        taken++;
      else
        fail($sformatf("hresetn %0d cycles into an apply left neither the old nor the new set (%0d events)", step,
                       received.size()));
    end
    $display("resets: hresetn at %0d start cycles kept the old set %0d times and took the new one %0d times", points,
             kept, taken);
    check(kept > 0 && taken > 0, "the sweep did not show both outcomes");
    monitor_mode = MonitorStrict;
    group_end();

    group_begin("resets: pixel reset during a snapshot");
    measure_command(CtrlSnapshot, SnapshotMask, snapshot_cycles);
    points = int'(real'(snapshot_cycles) * hclk_period / pix_period) + 4;
    $display("resets: the snapshot handshake takes %0d hclk cycles, the reset start is swept over %0d pix_clk cycles",
             snapshot_cycles, points);
    take_snapshot(previous[0], previous[1], previous[2]);
    for (int step = 0; step < points; step++) begin
      lines = 1 + step % 3;
      for (int f = 0; f < lines; f++) begin
        pixel_wait(blanking);
        drive_short_frame(1);
        frames_since_reset++;
      end
      live_events = transfers_since_reset;
      bus_write(RegCtrl, command(CtrlSnapshot));
      repeat (step) @(negedge pix_clk);
      pixel_reset_pulse();
      wait_status_clear(AllBusyMask, "snapshot and post-reset apply");
      bus_read(RegEventCount, counts[0]);
      bus_read(RegDropCount, counts[1]);
      bus_read(RegFrameCount, counts[2]);
      check((counts[0] === previous[0] && counts[1] === previous[1] && counts[2] === previous[2])
            || (counts[0] === 32'(live_events) && counts[1] === 32'h0 && counts[2] === 32'(frames_since_reset)),
            $sformatf("snapshot cut by a pixel reset after %0d cycles gives %0d, %0d, %0d", step, counts[0], counts[1],
                      counts[2]));
      frames_since_reset = 0;
      check_snapshot(0, 0, 0);
      previous[0] = 32'h0;
      previous[1] = 32'h0;
      previous[2] = 32'h0;
    end
    group_end();

    // evt_ready is held low through one frame first, so that every count is non-zero before each cut
    group_begin("resets: fabric reset during a snapshot");
    apply_frame_set(0);
    @(negedge pix_clk);
    evt_ready = 1'b0;
    monitor_mode = MonitorStrict;
    expected.delete();
    for (int i = 0; i < QueueDepth; i++)
      expected.push_back({event_words[i + 1][63:8], 8'(frames_since_reset)});
    run_first_frame(1'b0);
    @(negedge pix_clk);
    evt_ready = 1'b1;
    drain_events();
    drops = first_frame_events - QueueDepth;
    check_snapshot(transfers_since_reset, drops, frames_since_reset);
    for (int step = 0; step < points; step++) begin
      pixel_wait(blanking);
      drive_short_frame(1);
      frames_since_reset++;
      bus_write(RegCtrl, command(CtrlSnapshot));
      repeat (step) @(negedge pix_clk);
      fabric_reset_pulse(1'b0);
      wait_status_clear(AllBusyMask, "snapshot");
      check_cleared_by_fabric_reset($sformatf("after hresetn %0d cycles into a snapshot", step));
      check_snapshot(transfers_since_reset, drops, frames_since_reset);
      bus_read(RegZoneData, value);
      check(value === 32'h0, $sformatf("ZONE_DATA reads %h after a snapshot that followed hresetn", value));
    end
    group_end();

    group_begin("resets: whole case after the sweeps");
    pixel_reset_pulse();
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    monitor_mode = MonitorStrict;
    expected.delete();
    expect_case_events();
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    drain_events();
    check_snapshot(event_total, 0, frame_total);
    group_end();
  endtask

  function automatic bit at_bound(input logic [31:0] value);
    return value === CoefficientMax || value === CoefficientMin;
  endfunction

  task automatic test_saturation();
    logic [31:0] value;
    logic [31:0] model_value;
    bit starts_upper;
    bit starts_lower;
    int zone_list [0:3];
    int case_bound_words;
    int bound_words;
    load_case("saturation");
    starts_upper = 1'b0;
    starts_lower = 1'b0;
    for (int i = 8; i < 8 + design_taps; i++) begin
      starts_upper |= 32'(frame_word(0, i)) == CoefficientMax;
      starts_lower |= 32'(frame_word(0, i)) == CoefficientMin;
    end
    if (!starts_upper || !starts_lower) begin
      fail("case saturation does not start a coefficient at each bound");
      finish_bench();
    end

    stall_per_256 = 8;
    line_gap = 8;
    group_begin("saturation: events against the model");
    monitor_mode = MonitorStrict;
    expect_case_events();
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    drain_events();
    group_end();
    group_begin("saturation: counters");
    check_snapshot(event_total, 0, frame_total);
    group_end();

    // no pixel arrives from here on, so the coefficient store keeps the contents of zones.hex
    group_begin("saturation: coefficient read-back");
    zone_list = '{0, 11, 22, 31};
    case_bound_words = 0;
    for (int i = 0; i < ZoneWords; i++)
      if (i % 10 < design_taps && at_bound(zone_words[i][31:0])) begin
        if (case_bound_words == 0)
          zone_list[0] = i / 10;
        case_bound_words++;
      end
    bound_words = 0;
    foreach (zone_list[k])
      for (int tap = 0; tap < design_taps; tap++) begin
        read_zone(zone_list[k], tap, value);
        model_value = zone_words[zone_list[k] * 10 + tap][31:0];
        check(value === model_value,
              $sformatf("zone %0d tap %0d reads %h, model %h", zone_list[k], tap, value, model_value));
        if (at_bound(value))
          bound_words++;
      end
    check(case_bound_words == 0 || bound_words > 0,
          $sformatf("none of the zones read holds one of the %0d coefficients that zones.hex stores at a bound",
                    case_bound_words));
    $display("saturation: zones %0d, %0d, %0d and %0d read back, %0d coefficients at a bound (%0d in zones.hex)",
             zone_list[0], zone_list[1], zone_list[2], zone_list[3], bound_words, case_bound_words);
    group_end();
  endtask

  task automatic test_postreset();
    bit saw_wait;
    bit saw_release;
    bit processed;
    int processed_count;
    int dropped_count;
    string outcome;
    load_case(RepeatCase);
    require_first_frame_events();
    pixel_spacing = 1;
    line_gap = 4;
    apply_frame_set(0);
    monitor_mode = MonitorCollect;
    processed_count = 0;
    dropped_count = 0;
    outcome = "";

    group_begin("postreset: start of frame in each of the first 15 cycles");
    for (int delay = 0; delay < 15; delay++) begin
      received.delete();
      saw_wait = 1'b0;
      saw_release = 1'b0;
      pixel_idle();
      fork
        begin
          pix_rst_n = 1'b0;
          #60.0;
          pix_rst_n = 1'b1;
          if (pix_clk) begin
            repeat (delay) pixel_idle();
          end else if (delay == 0) begin
            send_now = 1'b1;
          end else begin
            repeat (delay - 1) pixel_idle();
          end
          drive_frame(0);
        end
        begin
          bus_acquire();
          bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegStatus, 3'd2, 32'h0);
          for (int i = 0; i < 40; i++) begin
            bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegStatus, 3'd2, 32'h0);
            if ((read_data & PixWaitMask) !== 32'h0)
              saw_wait = 1'b1;
            else if (saw_wait)
              saw_release = 1'b1;
          end
          bus_idle();
          bus_release();
        end
      join
      check(saw_wait && saw_release,
            $sformatf("STATUS did not show the wait after the pixel reset (cycle %0d)", delay));
      zone_reset_in_gap();
      pixel_wait(blanking);
      drive_frame(0);
      pixel_wait(blanking);
      drive_frame(flush_frame);
      pixel_wait(200);
      processed = received.size() == 2 * first_frame_events;
      if (processed) begin
        check(received_matches_first_frame(0, 0) && received_matches_first_frame(first_frame_events, 1),
              $sformatf("frame started %0d cycles after the pixel reset was not processed whole", delay));
        processed_count++;
        outcome = {outcome, "p"};
      end else if (received.size() == first_frame_events) begin
        check(received_matches_first_frame(0, 0),
              $sformatf("frame after the one started %0d cycles after the pixel reset differs from the model", delay));
        dropped_count++;
        outcome = {outcome, "d"};
      end else begin
        fail($sformatf("%0d events after a frame start %0d cycles after the pixel reset; model %0d or %0d",
                       received.size(), delay, first_frame_events, 2 * first_frame_events));
        outcome = {outcome, "?"};
      end
      check_snapshot(received.size(), 0, processed ? 3 : 2);
    end
    $display("postreset: outcome by start cycle 0 to 14 (p processed, d dropped): %s", outcome);
    check(processed_count > 0 && dropped_count > 0, "the sweep did not show both a dropped and a processed frame");
    group_end();
  endtask

  // The events of the odd frame are the model's up to its first odd line, and after that one per signature for
  // every pixel that completes a window by its tags, with undefined score and noise.
  task automatic expect_odd_case(input int odd_frame, input int first_line, output int undefined_events);
    logic [63:0] word;
    int column;
    expected.delete();
    odd_expected.delete();
    odd_masks.delete();
    for (int i = 0; i < event_total; i++) begin
      word = case_event(i);
      if (int'(word[7:0]) == odd_frame) begin
        odd_expected.push_back(word);
        odd_masks.push_back('1);
      end else begin
        expected.push_back(word);
      end
    end
    undefined_events = 0;
    for (int y = first_line; y < frame_height(odd_frame); y++)
      for (int x = 0; x < line_length(odd_frame, y); x++) begin
        column = x % LineLength;
        if (column >= 4 && y >= 4)
          for (int signature = 0; signature < 2; signature++) begin
            odd_expected.push_back({12'(y - 2), 9'(column - 2), 1'(signature), 34'h0, 8'(odd_frame)});
            odd_masks.push_back({22'h3F_FFFF, 34'h0, 8'hFF});
            undefined_events++;
          end
      end
  endtask

  task automatic test_oddlines();
    int odd_frame;
    int first_line;
    int undefined_events;
    int pushes;
    int dropped;
    logic [31:0] value;
    load_case("oddlines");
    odd_frame = -1;
    first_line = -1;
    for (int f = 0; f < frame_total; f++)
      for (int y = 0; y < frame_height(f); y++)
        if (line_length(f, y) != LineLength && odd_frame < 0) begin
          odd_frame = f;
          first_line = y;
        end else if (line_length(f, y) != LineLength && odd_frame != f) begin
          odd_frame = -2;
        end
    if (odd_frame < 0 || odd_frame + 1 >= flush_frame || frame_word(odd_frame + 1, 18) != 0
        || frame_word(odd_frame, 1) != 1
        || line_length(odd_frame, frame_height(odd_frame) - 1) != LineLength) begin
      fail("case oddlines needs one frame with odd lines that ends with a full line, then a zone reset");
      finish_bench();
    end
    odd_frame_number = odd_frame;
    odd_thresh = frame_word(odd_frame, 2);

    // one pixel in two cycles keeps the queue from dropping, whatever the windows hold
    pixel_spacing = 1;
    stall_per_256 = 8;
    line_gap = 8;

    group_begin("oddlines: a short and a long line, then a zone reset");
    monitor_mode = MonitorOddLines;
    odd_drops = 1'b0;
    expect_odd_case(odd_frame, first_line, undefined_events);
    pushes = event_total + undefined_events;
    frames_since_reset = 0;
    run_frames(0, flush_frame);
    drain_events();
    check(odd_expected.size() == 0, $sformatf("%0d windows of frame %0d gave no event, the first is %s",
                                              odd_expected.size(), odd_frame,
                                              odd_expected.size() > 0 ? event_text(odd_expected[0]) : ""));
    check(transfers_since_reset == pushes,
          $sformatf("%0d events transferred, %0d expected", transfers_since_reset, pushes));
    check_snapshot(pushes, 0, frame_total);
    $display("oddlines: %0d model events and %0d events of undefined score after line %0d of frame %0d",
             event_total, undefined_events, first_line, odd_frame);
    group_end();

    group_begin("oddlines: evt_ready low over the odd lines");
    pixel_reset_pulse();
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    odd_drops = 1'b1;
    expect_odd_case(odd_frame, first_line, undefined_events);
    frames_since_reset = 0;
    fork
      run_frames(0, flush_frame);
      begin
        wait (active_frame == odd_frame && active_line == first_line);
        @(negedge pix_clk);
        evt_ready = 1'b0;
        wait (active_frame == odd_frame + 1 && active_line == 1);
        @(negedge pix_clk);
        evt_ready = 1'b1;
      end
    join
    drain_events();
    dropped = pushes - transfers_since_reset;
    check(dropped > 0, "no event was dropped while evt_ready was low");
    check_snapshot(transfers_since_reset, dropped, frame_total);
    odd_drops = 1'b0;
    group_end();

    group_begin("oddlines: coefficient read-back after the recovery");
    for (int zone = 0; zone < 32; zone++)
      for (int tap = 0; tap < design_taps; tap++) begin
        read_zone(zone, tap, value);
        check(value === zone_words[zone * 10 + tap][31:0],
              $sformatf("zone %0d tap %0d reads %h, model %h", zone, tap, value, zone_words[zone * 10 + tap][31:0]));
      end
    group_end();
  endtask

  // both resets are held while hclk stops and starts again at the new period, a phase after a pix_clk edge
  task automatic restart_clocks(input real period, input real phase);
    bus_acquire();
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = TransIdle;
    data_phase_read = 1'b0;
    data_phase_write = 1'b0;
    release_hresetn = 1'b0;
    shadow_reset();
    hclk_stopped = 1'b1;
    #(hclk_period + 1.0);
    hclk_period = period;
    @(posedge pix_clk);
    #(phase);
    hclk_stopped = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    bus_release();
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
  endtask

  // A read taken in a pause returns the coefficient read then, even though the stream resumes and writes the zone
  // back before the fabric side takes the result. The pause falls a few columns into the next zone, before the
  // write-back at its column 6.
  task automatic zone_read_across_write_back(output int trials, output int telling);
    logic [31:0] stored;
    logic [31:0] written;
    logic [31:0] value;
    int zone;
    int tap;
    int paused_column;
    int cycles;
    trials = 0;
    telling = 0;
    for (int line = 2; line < 5; line++)
      for (int k = 0; k < 5; k++) begin
        zone = 3 + 6 * k;
        tap = (line + k) % design_taps;
        wait (active_frame == 0 && active_line == line && active_column >= 16 * (zone + 1) + 3);
        hold_pixels = 1'b1;
        paused_column = active_column;
        if (active_line != line || paused_column > 16 * (zone + 1) + 8) begin
          hold_pixels = 1'b0;
          continue;
        end
        pixel_wait(8);
        read_zone(zone, tap, stored);
        bus_write(RegZoneSel, {20'h0, 4'(tap), 3'h0, 5'(zone)});
        bus_acquire();
        command_cycle(CtrlZoneRead);
        status_cycle();
        repeat (2) @(posedge hclk);
        repeat (8) @(posedge pix_clk);
        hold_pixels = 1'b0;
        cycles = 0;
        do begin
          status_cycle();
          cycles++;
        end while ((read_data & ZoneReadMask) !== 32'h0 && cycles < StatusPolls);
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegZoneData, 3'd2, 32'h0);
        bus_idle();
        bus_release();
        value = read_data;
        hold_pixels = 1'b1;
        pixel_wait(8);
        read_zone(zone, tap, written);
        hold_pixels = 1'b0;
        check(value === stored,
              $sformatf("zone %0d tap %0d read in a pause at column %0d gave %h, stored then %h, later %h", zone, tap,
                        paused_column, value, stored, written));
        trials++;
        if (written !== stored)
          telling++;
      end
  endtask

  task automatic ratio_point(input real period, input real phase, input int order, input bit write_back_reads);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] counts [0:2];
    int height;
    int zone;
    int tap;
    int trials;
    int telling;
    string point;
    point = $sformatf("hclk %0.3f ns, phase %0.3f ns", period, phase);
    restart_clocks(period, phase);
    height = frame_height(0);

    group_begin($sformatf("ratios: %s: apply, zone reset and snapshot", point));
    monitor_mode = MonitorStrict;
    apply_frame_set(0);
    expect_case_events();
    frames_since_reset = 0;
    pixel_wait(blanking);
    fork
      drive_frame(0);
      begin
        wait (active_frame == 0 && active_line == height / 2 && active_column >= 256);
        if (order == 2) begin
          load_frame_set(1);
          stage_set();
        end
        write_frame1_and_zone_reset(order);
        take_snapshot(counts[0], counts[1], counts[2]);
        check(counts[0] <= 32'(transfers_since_reset) && counts[1] === 32'h0 && counts[2] === 32'd1,
              $sformatf("snapshot in frame 0 gives %0d events, %0d drops, %0d frames with %0d events transferred",
                        counts[0], counts[1], counts[2], transfers_since_reset));
      end
    join
    frames_since_reset++;
    pixel_wait(blanking);
    drive_frame(1);
    frames_since_reset++;
    pixel_wait(blanking);
    drive_frame(flush_frame);
    frames_since_reset++;
    drain_events();
    check_snapshot(event_total, 0, frame_total);
    group_end();

    // each read returns another value than the one before, so a result taken early shows
    group_begin($sformatf("ratios: %s: zone reads", point));
    previous = 32'h0;
    for (int i = 0; i < 48; i++) begin
      pick_zone_word(i + 48 * order, previous, zone, tap);
      read_zone(zone, tap, value);
      check(value === zone_words[zone * 10 + tap][31:0],
            $sformatf("zone %0d tap %0d reads %h, model %h", zone, tap, value, zone_words[zone * 10 + tap][31:0]));
      previous = zone_words[zone * 10 + tap][31:0];
    end
    group_end();

    if (write_back_reads) begin
      group_begin($sformatf("ratios: %s: zone reads across a write-back", point));
      monitor_mode = MonitorOff;
      fork
        begin
          pixel_wait(blanking);
          drive_frame(0);
          pixel_wait(blanking);
        end
        zone_read_across_write_back(trials, telling);
      join
      check(trials >= 10 && telling > 0,
            $sformatf("%0d reads across a write-back, %0d of them with a changed coefficient", trials, telling));
      $display("ratios: %s: %0d reads across a write-back, %0d with a changed coefficient", point, trials, telling);
      group_end();
    end
  endtask

  task automatic test_ratios();
    real slow_hclk;
    real step;
    load_case("zones");
    if (frame_total != 3 || frame_word(1, 18) != 0) begin
      fail("case zones does not reset the zones before frame 1");
      finish_bench();
    end
    stall_per_256 = 8;
    line_gap = 8;
    if (hclk_given) begin
      ratio_point(hclk_period, hclk_phase, 1, hclk_period >= 8.0 * pix_period);
    end else begin
      slow_hclk = 12.0 * pix_period;
      step = pix_period / 4.0;
      for (int k = 0; k < 4; k++)
        ratio_point(slow_hclk, step * k, k % 3, 1'b1);
      step = pix_period / 16.0;
      for (int k = 0; k < 4; k++)
        ratio_point(pix_period / 4.0, step * k, k % 3, 1'b0);
    end
  endtask

  // memory test

  string mbist_names [MbistMemories] = '{"lb", "cf0", "cf1", "cf2", "rl0", "rl1", "cs"};
  int mbist_cycle_bound = 29500;
  longint mbist_start_cycle = 0;
  int mbist_clean_cycles = -1;

  function automatic string flag_list(input logic [MbistMemories-1:0] flags);
    string text;
    text = "";
    for (int m = 0; m < MbistMemories; m++)
      if (flags[m])
        text = {text, text == "" ? "" : " ", mbist_names[m]};
    return text == "" ? "none" : text;
  endfunction

  function automatic string mbist_text(input logic [31:0] value);
    string text;
    text = $sformatf("%h (busy %b done %b fail %b held %b, flags %s)", value, value[0], value[1], value[2],
                     value[3], flag_list(value[MbistFlagShift +: MbistMemories]));
    return text;
  endfunction

  function automatic logic [31:0] mbist_result(input logic [MbistMemories-1:0] flags);
    return MbistDone | MbistHeld | (flags != '0 ? MbistFail : 32'h0) | (32'(flags) << MbistFlagShift);
  endfunction

  task automatic mbist_settings();
    if ($value$plusargs("mbist_cycle_bound=%d", mbist_cycle_bound))
      $display("mbist: test length bound %0d cycles", mbist_cycle_bound);
  endtask

  task automatic mbist_raise();
    @(negedge pix_clk);
    mbist_start = 1'b1;
    mbist_start_cycle = pix_cycles;
  endtask

  task automatic mbist_lower();
    @(negedge pix_clk);
    mbist_start = 1'b0;
  endtask

  // pix_clk edges from the mbist_start edge up to the one that raises mbist_done, or -1 past the limit
  task automatic mbist_wait_done(input int limit, output int cycles);
    bit reported;
    cycles = -1;
    reported = 1'b0;
    while (cycles < 0 && pix_cycles - mbist_start_cycle < longint'(limit)) begin
      @(negedge pix_clk);
      if (mbist_done === 1'b1)
        cycles = int'(pix_cycles - mbist_start_cycle);
      else if ((mbist_done !== 1'b0 || mbist_fail !== 1'b0) && !reported) begin
        fail($sformatf("mbist_done %b mbist_fail %b %0d cycles into the test", mbist_done, mbist_fail,
                       pix_cycles - mbist_start_cycle));
        reported = 1'b1;
      end
    end
    if (cycles < 0)
      fail($sformatf("mbist_done did not rise within %0d cycles of mbist_start", limit));
  endtask

  task automatic mbist_hold_outputs(input int cycles, input logic done, input logic failed, input string when);
    bit reported;
    reported = 1'b0;
    repeat (cycles) begin
      @(negedge pix_clk);
      if ((mbist_done !== done || mbist_fail !== failed) && !reported) begin
        fail($sformatf("mbist_done %b mbist_fail %b %s, expected %b %b", mbist_done, mbist_fail, when, done,
                       failed));
        reported = 1'b1;
      end
    end
  endtask

  task automatic check_mbist_status(input logic [31:0] value, input string when);
    logic [31:0] status;
    bus_read(RegMbistStatus, status);
    check(status === value, $sformatf("MBIST_STATUS reads %s %s, expected %s", mbist_text(status), when,
                                      mbist_text(value)));
  endtask

  // its bits cross from pix_clk, so a change shows after a few reads
  task automatic wait_mbist_status(input logic [31:0] value, input string when);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      bus_read(RegMbistStatus, status);
      reads++;
    end while (status !== value && reads < 20);
    check(status === value, $sformatf("MBIST_STATUS reads %s %s, expected %s", mbist_text(status), when,
                                      mbist_text(value)));
  endtask

  task automatic mbist_status_stays(input logic [31:0] value, input int reads, input string when);
    logic [31:0] status;
    bit reported;
    reported = 1'b0;
    repeat (reads) begin
      bus_read(RegMbistStatus, status);
      if (status !== value && !reported) begin
        fail($sformatf("MBIST_STATUS reads %s %s, expected %s", mbist_text(status), when, mbist_text(value)));
        reported = 1'b1;
      end
      group_checks++;
    end
  endtask

  task automatic check_hold_status(input logic held, input string when);
    logic [31:0] status;
    bus_read(RegStatus, status);
    check(status[6] === held, $sformatf("STATUS reads %h %s, MBIST_HOLD expected %b", status, when, held));
  endtask

  // The first read after hresetn, in the cycle that releases it, shows the reset value, and the bits may then
  // only rise until the read that starts three hclk cycles after the release.
  task automatic mbist_status_after_fabric_reset(input logic [31:0] value, input string when);
    logic [31:0] reads [0:7];
    fabric_reset_assert();
    for (int i = 0; i <= 8; i++) begin
      if (i < 8)
        bus_cycle(1'b1, TransNonseq, 1'b1, 1'b0, RegMbistStatus, 3'd2, 32'h0);
      else
        bus_idle();
      if (i > 0)
        reads[i - 1] = read_data;
    end
    bus_release();
    check(reads[0] === 32'h0, $sformatf("MBIST_STATUS reads %s in the cycle that releases hresetn %s",
                                        mbist_text(reads[0]), when));
    for (int i = 1; i < 3; i++)
      check((reads[i] & ~value) === 32'h0 && (reads[i] & reads[i - 1]) === reads[i - 1],
            $sformatf("MBIST_STATUS reads %s %0d cycles after hresetn %s, on its way to %s", mbist_text(reads[i]),
                      i, when, mbist_text(value)));
    for (int i = 3; i < 8; i++)
      check(reads[i] === value, $sformatf("MBIST_STATUS reads %s %0d cycles after hresetn %s, expected %s",
                                          mbist_text(reads[i]), i, when, mbist_text(value)));
  endtask

  task automatic mbist_idle_checks();
    group_begin("mbist: state after reset");
    check(mbist_done === 1'b0 && mbist_fail === 1'b0,
          $sformatf("mbist_done %b mbist_fail %b after reset", mbist_done, mbist_fail));
    check_mbist_status(32'h0, "after reset");
    check_hold_status(1'b0, "after reset");
    group_end();
  endtask

  // a whole test, in whose course MBIST_STATUS shows only BUSY and HELD, whatever the test before left
  task automatic mbist_whole_test(input logic [MbistMemories-1:0] flags, input string name, output int cycles);
    mbist_raise();
    fork
      mbist_wait_done(2 * mbist_cycle_bound, cycles);
      begin
        repeat (64) @(negedge pix_clk);
        check_mbist_status(MbistBusy | MbistHeld, {"during ", name});
        check_hold_status(1'b1, {"during ", name});
      end
    join
    check(cycles > 0 && cycles <= mbist_cycle_bound,
          $sformatf("%s took %0d cycles from mbist_start to mbist_done, at most %0d allowed", name, cycles,
                    mbist_cycle_bound));
    check(mbist_fail === (flags != '0), $sformatf("mbist_fail is %b after %s, %0d memories fail", mbist_fail, name,
                                                   $countones(flags)));
    wait_mbist_status(mbist_result(flags), {"after ", name});
  endtask

  // the order after a test, in which mbist_start falls, the outputs and DONE clear and HELD stays
  task automatic mbist_end_test(input string name);
    mbist_lower();
    repeat (8) @(negedge pix_clk);
    mbist_hold_outputs(40, 1'b0, 1'b0, {"after mbist_start fell at the end of ", name});
    wait_mbist_status(MbistHeld, {"after mbist_start fell at the end of ", name});
    check_hold_status(1'b1, {"after ", name});
  endtask

  task automatic mbist_release(input string when);
    pixel_reset_pulse();
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    wait_mbist_status(32'h0, {"after the pixel reset ", when});
    check_hold_status(1'b0, {"after the pixel reset ", when});
  endtask

  task automatic mbist_test_mode_block();
    group_begin("mbist: test_mode blocks a start");
    @(negedge pix_clk);
    test_mode = 1'b1;
    pixel_wait(4);
    mbist_raise();
    mbist_hold_outputs(300, 1'b0, 1'b0, "with test_mode high");
    mbist_status_stays(32'h0, 4, "with test_mode high");
    check_hold_status(1'b0, "with test_mode high");

    // the rise seen under test_mode is not remembered
    @(negedge pix_clk);
    test_mode = 1'b0;
    mbist_hold_outputs(300, 1'b0, 1'b0, "after test_mode fell with mbist_start high");
    mbist_status_stays(32'h0, 4, "after test_mode fell with mbist_start high");
    mbist_lower();
    pixel_wait(8);
    group_end();
  endtask

  task automatic test_mbistclean();
    int cycles;
    mbist_settings();
    mbist_idle_checks();
    group_begin("mbist: clean test");
    mbist_whole_test('0, "the clean test", cycles);
    if (cycles > 0)
      $display("FIGURE mbist_cycles %0d", cycles);
    mbist_hold_outputs(40, 1'b1, 1'b0, "after the clean test with mbist_start high");
    mbist_end_test("the clean test");
    mbist_release("after the clean test");
    group_end();
  endtask

  function automatic logic [31:0] command_mask(input int bit_index);
    case (bit_index)
      CtrlApply: return ApplyMask;
      CtrlSnapshot: return SnapshotMask;
      CtrlZoneRead: return ZoneReadMask;
      default: return ZoneResetMask;
    endcase
  endfunction

  task automatic test_mbist();
    logic [31:0] start_counts [0:2];
    logic [31:0] counts [0:2];
    logic [31:0] status;
    int idle_cycles [1:4];
    int busy_cycles [1:4];
    int cycles;
    int drops;
    longint lowered;
    int abort_cycles;
    string command_names [1:4];
    command_names = '{"APPLY", "SNAPSHOT", "ZONE_READ", "ZONE_CTRL.RESET"};
    mbist_settings();

    mbist_idle_checks();
    mbist_test_mode_block();

    load_case(RepeatCase);
    require_first_frame_events();
    if (first_frame_events <= QueueDepth) begin
      fail($sformatf("frame 0 of case %s raises only %0d events", case_name, first_frame_events));
      finish_bench();
    end
    pixel_spacing = 1;

    // the queue is left full for the test, and each request is timed while idle to compare with the test
    group_begin("mbist: events queued before the test");
    apply_frame_set(0);
    for (int b = 1; b <= 4; b++)
      measure_command(b, command_mask(b), idle_cycles[b]);
    @(negedge pix_clk);
    evt_ready = 1'b0;
    monitor_mode = MonitorStrict;
    expected.delete();
    for (int i = 0; i < QueueDepth; i++)
      expected.push_back({event_words[i + 1][63:8], 8'd0});
    frames_since_reset = 0;
    run_first_frame(1'b0);
    drops = first_frame_events - QueueDepth;
    take_snapshot(start_counts[0], start_counts[1], start_counts[2]);
    check(start_counts[0] === 32'h0 && start_counts[1] === 32'(drops) && start_counts[2] === 32'd2,
          $sformatf("snapshot gives %0d events, %0d drops, %0d frames; expected 0, %0d, 2", start_counts[0],
                    start_counts[1], start_counts[2], drops));
    group_end();

    group_begin("mbist: clean test with requests, queued events and pixels");
    mbist_raise();
    $display("FIGURE mbist_start_ns %0d", $rtoi($ceil($realtime)));
    fork
      mbist_wait_done(2 * mbist_cycle_bound, cycles);
      begin
        repeat (64) @(negedge pix_clk);
        check_mbist_status(MbistBusy | MbistHeld, "during the test");
        check_hold_status(1'b1, "during the test");
        take_snapshot(counts[0], counts[1], counts[2]);
        check(counts[0] === start_counts[0] && counts[1] === start_counts[1] && counts[2] === start_counts[2],
              $sformatf("snapshot in the test gives %0d events, %0d drops, %0d frames; before it %0d, %0d, %0d",
                        counts[0], counts[1], counts[2], start_counts[0], start_counts[1], start_counts[2]));
        for (int b = 1; b <= 4; b++) begin
          measure_command(b, command_mask(b), busy_cycles[b]);
          check(busy_cycles[b] <= idle_cycles[b] + 3,
                $sformatf("%s took %0d hclk cycles in the test, %0d when idle", command_names[b], busy_cycles[b],
                          idle_cycles[b]));
        end
        bus_read(RegStatus, status);
        check((status & AllBusyMask) === 32'h0 && status[6] === 1'b1,
              $sformatf("STATUS reads %h after the requests in the test", status));
        mbist_status_after_fabric_reset(MbistBusy | MbistHeld, "in the test");
        check(mbist_done === 1'b0, "the test ended before the requests did");
        $display("mbist: APPLY, SNAPSHOT, ZONE_READ and zone reset took %0d %0d %0d %0d hclk cycles in the test",
                 busy_cycles[1], busy_cycles[2], busy_cycles[3], busy_cycles[4]);
      end
      begin
        pixel_wait(200);
        evt_ready = 1'b1;
        pixel_wait(100);
        check(expected.size() == 0, $sformatf("%0d of the %0d queued events did not leave in the test",
                                              expected.size(), QueueDepth));

        // the strict monitor now expects no event at all
        pixel_wait(blanking);
        drive_frame(0);
        pixel_wait(blanking);
        drive_frame(flush_frame);
        pixel_wait(200);
        check(mbist_done === 1'b0, "the test ended before the pixels did");
      end
    join
    $display("FIGURE mbist_end_ns %0d", $rtoi($realtime));
    check(cycles > 0 && cycles <= mbist_cycle_bound,
          $sformatf("the clean test took %0d cycles from mbist_start to mbist_done, at most %0d allowed", cycles,
                    mbist_cycle_bound));
    check(mbist_fail === 1'b0, "mbist_fail is high after the clean test");
    mbist_clean_cycles = cycles;
    if (cycles > 0)
      $display("FIGURE mbist_cycles %0d", cycles);
    wait_mbist_status(mbist_result('0), "after the clean test");
    check_hold_status(1'b1, "after the clean test");
    mbist_hold_outputs(100, 1'b1, 1'b0, "after the clean test with mbist_start high");
    check_snapshot(QueueDepth, drops, 2);
    group_end();

    group_begin("mbist: pixel reset with mbist_start still high after the test");
    @(negedge pix_clk);
    pixel_reset_pulse();
    mbist_hold_outputs(1, 1'b0, 1'b0, "in the pixel reset");
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    wait_mbist_status(32'h0, "after the pixel reset");
    check_hold_status(1'b0, "after the pixel reset");
    fork
      mbist_hold_outputs(400, 1'b0, 1'b0, "after the pixel reset with mbist_start high");
      mbist_status_stays(32'h0, 16, "after the pixel reset with mbist_start high");
    join
    group_end();

    // mbist_start stays high through the whole case, and no test may start
    group_begin("mbist: workload after the test and a pixel reset");
    load_case("workload");
    junk_when_idle = 1'b0;
    pixel_spacing = 0;
    line_gap = WorkloadGap;
    blanking = 64;
    monitor_mode = MonitorStrict;
    expected.delete();
    expect_case_events();
    frames_since_reset = 0;
    run_frames(0, frame_total - 1);
    drain_events();
    check_snapshot(event_total, 0, frame_total);
    check_mbist_status(32'h0, "after the workload");
    mbist_lower();
    mbist_hold_outputs(40, 1'b0, 1'b0, "after mbist_start fell without a test");
    check_mbist_status(32'h0, "after mbist_start fell without a test");
    junk_when_idle = 1'b1;
    blanking = 40;
    line_gap = 4;
    group_end();

    group_begin("mbist: mbist_start falls in mid-test");
    mbist_raise();
    pixel_wait(mbist_cycle_bound / 3);
    check(mbist_done === 1'b0, "mbist_done is high in mid-test");
    check_mbist_status(MbistBusy | MbistHeld, "in mid-test");
    mbist_lower();
    lowered = pix_cycles;
    fork
      mbist_hold_outputs(3 * MbistWords, 1'b0, 1'b0, "after mbist_start fell in mid-test");
      begin
        do
          bus_read(RegMbistStatus, status);
        while (status[0] === 1'b1 && pix_cycles - lowered < 4 * MbistWords);
        abort_cycles = int'(pix_cycles - lowered);
        check(status === MbistHeld, $sformatf("MBIST_STATUS reads %s after mbist_start fell in mid-test, expected %s",
                                              mbist_text(status), mbist_text(MbistHeld)));
        check(abort_cycles <= 2 * MbistWords + 64,
              $sformatf("BUSY read low %0d cycles after mbist_start fell in mid-test, at most %0d allowed",
                        abort_cycles, 2 * MbistWords + 64));
      end
    join
    check_hold_status(1'b1, "after the test was cut short");
    $display("mbist: BUSY read low %0d cycles after mbist_start fell in mid-test", abort_cycles);
    group_end();

    group_begin("mbist: whole test after one cut short");
    mbist_whole_test('0, "the test after one cut short", cycles);
    check(cycles == mbist_clean_cycles, $sformatf("the test after one cut short took %0d cycles, the clean test %0d",
                                                  cycles, mbist_clean_cycles));
    mbist_end_test("the test after one cut short");
    group_end();

    group_begin("mbist: pixel reset in mid-test");
    mbist_raise();
    pixel_wait(4000);
    check_mbist_status(MbistBusy | MbistHeld, "in mid-test");
    @(negedge pix_clk);
    pixel_reset_pulse();
    fork
      mbist_hold_outputs(400, 1'b0, 1'b0, "after a pixel reset in mid-test with mbist_start high");
      begin
        wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
        wait_mbist_status(32'h0, "after a pixel reset in mid-test");
        check_hold_status(1'b0, "after a pixel reset in mid-test");
        mbist_status_stays(32'h0, 16, "after a pixel reset in mid-test with mbist_start high");
      end
    join
    mbist_lower();
    group_end();
  endtask

  logic [MbistMemories-1:0] fault_flags [1:MbistMaxTests];
  int fault_tests = 1;

  // the memories that +mbist_fault=MEMORY:KIND[:TEST],... makes fail in each test (the models check the kinds)
  task automatic read_fault_request();
    string request;
    string entry;
    string memory;
    string test_text;
    int start;
    int first_colon;
    int second_colon;
    int index;
    int test;
    for (int t = 1; t <= MbistMaxTests; t++)
      fault_flags[t] = '0;
    fault_tests = 1;
    if (!$value$plusargs("mbist_fault=%s", request)) begin
      fail("the faults test needs +mbist_fault");
      finish_bench();
    end
    start = 0;
    for (int i = 0; i <= request.len(); i++)
      if (i == request.len() || request.getc(i) == ",") begin
        entry = request.substr(start, i - 1);
        start = i + 1;
        first_colon = -1;
        second_colon = -1;
        for (int c = 0; c < entry.len(); c++)
          if (entry.getc(c) == ":") begin
            if (first_colon < 0)
              first_colon = c;
            else if (second_colon < 0)
              second_colon = c;
          end
        memory = first_colon > 0 ? entry.substr(0, first_colon - 1) : "";
        test_text = second_colon > 0 ? entry.substr(second_colon + 1, entry.len() - 1) : "";
        test = second_colon > 0 ? test_text.atoi() : 0;
        index = -1;
        foreach (mbist_names[m])
          if (mbist_names[m] == memory)
            index = m;
        if (index < 0 || test < 0 || test > MbistMaxTests || (second_colon > 0 && test == 0)) begin
          fail($sformatf("mbist_fault entry '%s' names no memory and test", entry));
          finish_bench();
        end
        if (test > fault_tests)
          fault_tests = test;
        for (int t = 1; t <= MbistMaxTests; t++)
          if (test == 0 || test == t)
            fault_flags[t][index] = 1'b1;
      end
  endtask

  // Each test must flag exactly the memories with a fault in it. Between the first two tests mbist_start falls
  // without a pixel reset, so that a stale result would show, and a pixel reset comes before each later one.
  task automatic test_mbistfaults();
    int cycles;
    string name;
    read_fault_request();
    mbist_settings();
    mbist_idle_checks();
    for (int t = 1; t <= fault_tests; t++) begin
      name = $sformatf("test %0d with faults in %s", t, flag_list(fault_flags[t]));
      group_begin({"mbist faults: ", name});
      if (t > 2)
        mbist_release({"before ", name});
      mbist_whole_test(fault_flags[t], name, cycles);
      if (t == 1)
        mbist_status_after_fabric_reset(mbist_result(fault_flags[t]), {"after ", name});
      mbist_hold_outputs(40, 1'b1, fault_flags[t] != '0, {"after ", name, " with mbist_start high"});
      mbist_end_test(name);
      $display("mbist faults: %s ended after %0d cycles", name, cycles);
      group_end();
    end
    group_begin("mbist faults: pixel reset after the tests");
    mbist_release("after the tests");
    group_end();
  endtask

  // watchdog

  real watchdog_us = 20000.0;

  initial begin
    #1.0;
    #(watchdog_us * 1000.0 - 1.0);
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
    finish_bench();
  end

  function automatic real test_watchdog_us(input string name);
    case (name)
      "workload": return 2000.0;
      "adaptation": return 500.0;
      "resets": return 21000.0;
      "registers": return 4000.0;
      "perframe": return 2000.0;
      "applytiming": return 2000.0;
      "detector": return 1000.0;
      "backpressure": return 1000.0;
      "zones": return 1500.0;
      "postreset": return 6000.0;
      "saturation": return 1000.0;
      "oddlines": return 3000.0;
      "ratios": return 8000.0;
      "mbist": return 3000.0;
      "mbistclean": return 800.0;
      "mbistfaults": return 800.0 * MbistMaxTests;
      default: return 20000.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "adaptation": test_adaptation();
      "resets": begin
        test_resets();
        test_postreset();
      end
      "registers": test_registers();
      "perframe": test_perframe();
      "applytiming": test_applytiming();
      "detector": test_detector();
      "backpressure": test_backpressure();
      "zones": test_zones();
      "postreset": test_postreset();
      "saturation": test_saturation();
      "oddlines": test_oddlines();
      "ratios": test_ratios();
      "mbist": test_mbist();
      "mbistclean": test_mbistclean();
      "mbistfaults": test_mbistfaults();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // the knobs of the pixel stream and the event monitor as a run starts with them
  task automatic restore_bench();
    pixel_idle();
    rng_state = 32'h2545_F491;
    monitor_mode = MonitorOff;
    expected.delete();
    received.delete();
    odd_expected.delete();
    odd_masks.delete();
    odd_frame_number = -1;
    odd_thresh = 0;
    odd_drops = 1'b0;
    ready_random = 1'b0;
    evt_ready = 1'b1;
    line_gap = 4;
    pixel_spacing = 0;
    stall_per_256 = 0;
    junk_when_idle = 1'b1;
    send_now = 1'b0;
    hold_pixels = 1'b0;
    driven_pixels = 0;
    line_cycles = 0;
    frames_since_reset = 0;
    blanking = 40;
    mbist_start = 1'b0;
    test_mode = 1'b0;
  endtask

  // tests named together, as in +test=perframe,applytiming, run one after the other from both resets
  initial begin
    string test_list;
    string tests [$];
    int start;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        tests.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    watchdog_us = 0.0;
    foreach (tests[i])
      watchdog_us += test_watchdog_us(tests[i]);

    foreach (tests[i]) begin
      if (i > 0) begin
        $display("next test: %s", tests[i]);
        restore_bench();
      end
      power_on();
      group_begin("identification");
      check_id();
      group_end();
      run_test(tests[i]);
    end
    finish_bench();
  end

endmodule
