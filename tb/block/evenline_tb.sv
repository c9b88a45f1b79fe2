`timescale 1ns / 1ps

module evenline_tb;

  localparam int LineLength = 512;
  localparam int FrameWords = 20;
  localparam int MaxFrames = 16;
  localparam int MaxPixels = 65536;
  localparam int MaxLines = 256;
  localparam int MaxEvents = 8192;
  localparam int ZoneWords = 320;
  localparam int MaxErrors = 20;
  localparam int StatusPolls = 500;
  localparam int DrainCycles = 4000;
  localparam time Watchdog = 20ms;

  // centre tags, signature and frame number
  localparam logic [63:0] TagMask = {22'h3F_FFFF, 34'h0, 8'hFF};

  localparam logic [31:0] RandomSeed = 32'h1F2E_3D4C;

`include "tb/block/block_top.svh"

  // results
  int errors = 0;
  int checks = 0;
  int differing [MaxFrames];

  task automatic finish();
    for (int f = 0; f < MaxFrames; f++)
      if (differing[f] > 0)
        $display("events of frame %0d: %0d differ from the model or their tags", f, differing[f]);
    $display("checked %0d events and counts, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BLOCK PASS");
    end else begin
      $display("BLOCK FAIL");
      $error("evenline: %0d errors", errors);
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

  function automatic string event_text(input logic [63:0] word);
    return $sformatf("line %0d column %0d signature %0d score %0d noise %0d frame %0d",
                     word[63:52], word[51:43], word[42], $signed(word[41:20]), word[19:8], word[7:0]);
  endfunction

  // case files
  string folder = "tests/cases/evenline/";
  logic [32:0] frame_words [0:MaxFrames * FrameWords];
  logic [15:0] pixel_words [0:MaxPixels];
  logic [64:0] event_words [0:MaxEvents];
  logic [32:0] zone_words [0:ZoneWords];
  logic [32:0] line_words [0:MaxLines];
  logic [32:0] taps_words [0:1];
  int frame_total = 0;
  int frame_base [MaxFrames];
  int first_line [MaxFrames];
  int undefined_from [MaxFrames];
  int model_events = 0;
  int design_taps = 0;

  function automatic int frame_word(input int frame, input int index);
    return int'(frame_words[frame * FrameWords + index][31:0]);
  endfunction

  function automatic int line_length(input int frame, input int line);
    return int'(line_words[first_line[frame] + line][31:0]);
  endfunction

  task automatic load_case();
    int pixels;
    int lines;
    bit undefined;
    if ($value$plusargs("case=%s", folder))
      folder = {folder, "/"};
    for (int i = 0; i <= MaxFrames * FrameWords; i++)
      frame_words[i] = {1'b1, 32'h0};
    for (int i = 0; i <= MaxPixels; i++)
      pixel_words[i] = 16'hFFFF;
    for (int i = 0; i <= MaxEvents; i++)
      event_words[i] = {1'b1, 64'h0};
    for (int i = 0; i <= MaxLines; i++)
      line_words[i] = {1'b1, 32'h0};
    for (int i = 0; i <= ZoneWords; i++)
      zone_words[i] = {1'b1, 32'h0};
    taps_words[0] = {1'b1, 32'h0};
    $readmemh({folder, "frames.hex"}, frame_words);
    $readmemh({folder, "pixels.hex"}, pixel_words);
    $readmemh({folder, "events.hex"}, event_words);
    $readmemh({folder, "lines.hex"}, line_words);
    $readmemh({folder, "zones.hex"}, zone_words);
    $readmemh({folder, "taps.hex"}, taps_words);

    pixels = 0;
    lines = 0;
    undefined = 1'b0;
    while (frame_total < MaxFrames && frame_words[frame_total * FrameWords] !== 33'h0
           && !frame_words[frame_total * FrameWords][32]) begin
      frame_base[frame_total] = pixels;
      first_line[frame_total] = lines;

      // a zone reset after a full line ends the undefined stretch
      if (undefined && frame_word(frame_total, 18) == 0 && line_length(frame_total - 1, frame_word(frame_total - 1, 0) - 1) == LineLength)
        undefined = 1'b0;
      undefined_from[frame_total] = undefined ? 0 : -1;
      for (int y = 0; y < frame_word(frame_total, 0); y++) begin
        if (line_words[lines][32]) begin
          fail($sformatf("%slines.hex ends at line %0d of frame %0d", folder, y, frame_total));
          finish();
        end
        if (line_length(frame_total, y) != LineLength && !undefined) begin
          undefined = 1'b1;
          undefined_from[frame_total] = y;
        end
        pixels += line_length(frame_total, y);
        lines++;
      end
      frame_total++;
    end
    model_events = int'(event_words[0][31:0]);
    if (frame_total < 3 || pixels > MaxPixels || pixel_words[pixels - 1] === 16'hFFFF
        || pixel_words[pixels] !== 16'hFFFF || event_words[0][64] || !event_words[model_events + 1][64]
        || zone_words[ZoneWords - 1][32] || taps_words[0][32]) begin
      fail($sformatf("case files in %s are short or do not agree", folder));
      finish();
    end
    $display("case %s: %0d frames, %0d pixels, %0d model events", folder, frame_total, pixels, model_events);
  endtask

  // expected events in push order, each with the mask of its defined fields
  logic [63:0] expected [$];
  logic [63:0] expected_masks [$];
  int undefined_events = 0;

  task automatic expect_events();
    int next;
    logic [63:0] word;
    expected.delete();
    expected_masks.delete();
    undefined_events = 0;
    next = 1;
    for (int f = 0; f < frame_total; f++) begin
      while (next <= model_events && int'(event_words[next][7:0]) == f) begin
        expected.push_back(event_words[next][63:0]);
        expected_masks.push_back('1);
        next++;
      end
      if (undefined_from[f] >= 0)
        for (int y = undefined_from[f]; y < frame_word(f, 0); y++)
          for (int x = 0; x < line_length(f, y); x++)
            if (x % LineLength >= 4 && y >= 4)
              for (int signature = 0; signature < 2; signature++) begin
                word = {12'(y - 2), 9'(x % LineLength - 2), 1'(signature), 34'h0, 8'(f)};
                expected.push_back(word);
                expected_masks.push_back(TagMask);
                undefined_events++;
              end
    end
    if (next != model_events + 1)
      fail($sformatf("events.hex holds events of frames the case does not have, from %s",
                     event_text(event_words[next][63:0])));
  endtask

  // event link
  bit monitor_on = 1'b0;
  bit allow_gaps = 1'b0;
  int transfers = 0;

  function automatic bit event_matches(input logic [63:0] word, input logic [63:0] model, input logic [63:0] mask);
    logic [21:0] magnitude;
    int thresh;
    if ((word & mask) !== (model & mask))
      return 1'b0;
    if (mask === '1)
      return 1'b1;
    magnitude = word[41] ? -word[41:20] : word[41:20];
    thresh = frame_word(int'(word[7:0]), 2);
    return 16 * int'(magnitude) >= thresh * int'(word[19:8]);
  endfunction

  // a dropped event leaves a gap, so with drops the transfers need only be a subsequence
  task automatic take_event(input logic [63:0] word);
    transfers++;
    if (allow_gaps)
      while (expected.size() > 0 && !event_matches(word, expected[0], expected_masks[0])) begin
        void'(expected.pop_front());
        void'(expected_masks.pop_front());
      end
    if (expected.size() == 0) begin
      fail($sformatf("event beyond the model and the tagged windows: %s", event_text(word)));
      return;
    end
    if (!event_matches(word, expected[0], expected_masks[0]))
      differing[int'(expected[0][7:0]) % MaxFrames]++;
    check(event_matches(word, expected[0], expected_masks[0]),
          $sformatf("event %s, expected %s%s", event_text(word), event_text(expected[0]),
                    expected_masks[0] === '1 ? "" : " in its tags"));
    void'(expected.pop_front());
    void'(expected_masks.pop_front());
  endtask

  always @(posedge pix_clk)
    if (monitor_on && pix_rst_n && evt_valid === 1'b1 && evt_ready === 1'b1)
      take_event(evt_data);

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

  task automatic apply_frame_set(input int frame);
    for (int i = 1; i <= 17; i++)
      bus_write(set_address(i), 32'(frame_word(frame, i)));
    bus_write(RegCtrl, 32'h2 | 32'(frame_word(frame, 1) & 1));
    wait_status_clear(ApplyMask, "apply");
  endtask

  task automatic snapshot(output logic [31:0] events, output logic [31:0] drops, output logic [31:0] frames);
    bus_write(RegCtrl, 32'h4 | 32'(frame_word(frame_total - 1, 1) & 1));
    wait_status_clear(SnapshotMask, "snapshot");
    bus_read(RegEventCount, events);
    bus_read(RegDropCount, drops);
    bus_read(RegFrameCount, frames);
  endtask

  // pixel stream, one pixel in two cycles with random stalls, which keeps the queue from dropping
  task automatic pixel_idle(input int cycles);
    repeat (cycles) begin
      @(negedge pix_clk);
      pix_valid = 1'b0;
      pix_sol = 1'b0;
      pix_sof = 1'b0;
      pix_data = 12'(draw(4096));
    end
  endtask

  int active_frame = -1;
  int active_line = -1;

  task automatic drive_frame(input int frame);
    int base;
    base = frame_base[frame];
    active_frame = frame;
    for (int y = 0; y < frame_word(frame, 0); y++) begin
      active_line = y;
      for (int x = 0; x < line_length(frame, y); x++) begin
        @(negedge pix_clk);
        pix_valid = 1'b1;
        pix_sol = x == 0;
        pix_sof = x == 0 && y == 0;
        pix_data = pixel_words[base + x][11:0];
        pixel_idle(1 + (draw(16) == 0 ? draw(4) : 0));
      end
      base += line_length(frame, y);
      pixel_idle(4 + draw(8));
    end
    active_frame = -1;
    active_line = -1;
  endtask

  task automatic run_frames();
    for (int f = 0; f < frame_total; f++) begin
      if (f == 0 || frame_word(f, 19) != 0)
        apply_frame_set(f);
      if (frame_word(f, 18) == 0) begin
        bus_write(RegZoneCtrl, 32'h1);
        wait_status_clear(ZoneResetMask, "zone reset");
      end
      pixel_idle(40);
      drive_frame(f);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < DrainCycles) begin
      pixel_idle(1);
      waited++;
    end
    pixel_idle(40);
  endtask

  task automatic check_counts(input int events, input int drops, input string when);
    logic [31:0] event_count;
    logic [31:0] drop_count;
    logic [31:0] frame_count;
    snapshot(event_count, drop_count, frame_count);
    check(event_count == 32'(events) && drop_count == 32'(drops) && frame_count == 32'(frame_total),
          $sformatf("%s: snapshot gives %0d events, %0d drops, %0d frames, expected %0d, %0d, %0d", when,
                    event_count, drop_count, frame_count, events, drops, frame_total));
  endtask

  task automatic pixel_reset();
    pix_rst_n = 1'b0;
    #100.0;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
  endtask

  int pushes;
  int dropped;
  logic [31:0] value;

  initial begin
    load_case();
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    wait_status_clear(ApplyMask | PixWaitMask, "post-reset apply");
    bus_read(RegId, value);
    design_taps = int'(value[15:8]);
    if (design_taps != int'(taps_words[0][31:0])) begin
      fail($sformatf("case made for TAPS %0d, the design has %0d", taps_words[0][31:0], design_taps));
      finish();
    end

    // every event with evt_ready high
    expect_events();
    pushes = model_events + undefined_events;
    monitor_on = 1'b1;
    run_frames();
    drain();
    check(expected.size() == 0, $sformatf("%0d expected events did not arrive, the first is %s", expected.size(),
                                          expected.size() > 0 ? event_text(expected[0]) : ""));
    check(transfers == pushes, $sformatf("%0d events transferred, %0d expected", transfers, pushes));
    check_counts(pushes, 0, "evt_ready high");
    $display("evt_ready high: %0d model events and %0d events of undefined score, %0d transferred", model_events,
             undefined_events, transfers);

    // the store after the recovery and the flush frame
    for (int zone = 0; zone < 32; zone++)
      for (int tap = 0; tap < design_taps; tap++) begin
        bus_write(RegZoneSel, {20'h0, 4'(tap), 3'h0, 5'(zone)});
        bus_write(RegCtrl, 32'h8 | 32'(frame_word(frame_total - 1, 1) & 1));
        wait_status_clear(ZoneReadMask, "zone read");
        bus_read(RegZoneData, value);
        check(value === zone_words[zone * 10 + tap][31:0],
              $sformatf("zone %0d tap %0d reads %h, model %h", zone, tap, value, zone_words[zone * 10 + tap][31:0]));
      end

    // evt_ready low from the even line to the second line of the next frame, so the queue drops
    pixel_reset();
    expect_events();
    transfers = 0;
    allow_gaps = 1'b1;
    fork
      run_frames();
      begin
        wait (active_frame == 1 && active_line == undefined_from[1]);
        @(negedge pix_clk);
        evt_ready = 1'b0;
        wait (active_frame == 2 && active_line == 1);
        @(negedge pix_clk);
        evt_ready = 1'b1;
      end
    join
    drain();
    dropped = pushes - transfers;
    check(dropped > 0, "no event was dropped while evt_ready was low");
    check(expected.size() == 0, $sformatf("%0d expected events did not arrive after the drops, the first is %s",
                                          expected.size(), expected.size() > 0 ? event_text(expected[0]) : ""));
    check_counts(transfers, dropped, "evt_ready low");
    $display("evt_ready low: %0d transferred and %0d dropped of %0d", transfers, dropped, pushes);
    finish();
  end

endmodule
