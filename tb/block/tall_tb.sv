`timescale 1ns / 1ps

module tall_tb;

  localparam int LineLength = 512;
  localparam int LineTags = 4096;
  localparam int FrameWords = 20;
  localparam int MaxFrames = 4;
  localparam int MaxTileLines = 64;
  localparam int MaxCentreLines = 8192;
  localparam int MaxExact = 16384;
  localparam int ZoneWords = 320;
  localparam int MaxReports = 12;
  localparam int StatusPolls = 500;
  localparam int DrainCycles = 400;
  localparam time Watchdog = 60ms;
  localparam logic [63:0] DigestPrime = 64'h0000_0100_0000_01B3;

  localparam logic [31:0] RandomSeed = 32'h5A6B_7C8D;

`include "tb/block/block_top.svh"

  // results
  int errors = 0;
  int checks = 0;
  int transfers = 0;
  int differing_lines = 0;
  int first_differing_line = -1;
  int compared_words = 0;
  int differing_words = 0;
  int missing_words = 0;
  int unexpected_words = 0;
  int first_centre_line = 2;
  int last_centre_line = 0;
  int exact_first = 0;

  task automatic finish();
    $display("centre lines %0d to %0d: %0d differ from the model in count or digest%s", first_centre_line,
             last_centre_line, differing_lines,
             first_differing_line < 0 ? "" : $sformatf(", the first is %0d", first_differing_line));
    $display("events of centre lines %0d to %0d: %0d compared, %0d differ, %0d missing, %0d unexpected",
             exact_first, last_centre_line, compared_words, differing_words, missing_words, unexpected_words);
    $display("checked %0d lines, events and counts, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BLOCK PASS");
    end else begin
      $display("BLOCK FAIL");
      $error("tall: %0d errors", errors);
    end
    $finish;
  endtask

  // every error counts, and only the first few of each kind are printed
  task automatic fail(input string message, inout int reported);
    errors++;
    reported++;
    if (reported <= MaxReports)
      $display("error at %0.1f ns: %s", $realtime, message);
    else if (reported == MaxReports + 1)
      $display("error: more of this kind follow, not printed");
  endtask

  int setup_reports = 0;
  int line_reports = 0;
  int word_reports = 0;
  int missing_reports = 0;
  int count_reports = 0;

  task automatic check(input bit condition, input string message, inout int reported);
    checks++;
    if (!condition)
      fail(message, reported);
  endtask

  task automatic give_up(input string message);
    fail(message, setup_reports);
    finish();
  endtask

  initial begin
    #(Watchdog);
    give_up("watchdog: the run did not end");
  end

  function automatic string event_text(input logic [63:0] word);
    return $sformatf("line field %0d column %0d signature %0d score %0d noise %0d frame %0d",
                     word[63:52], word[51:43], word[42], $signed(word[41:20]), word[19:8], word[7:0]);
  endfunction

  // case files
  string folder = "tests/cases/tall/";
  logic [32:0] frame_words [0:MaxFrames * FrameWords];
  logic [15:0] pixel_words [0:MaxTileLines * LineLength];
  logic [80:0] digest_words [0:MaxCentreLines];
  logic [64:0] exact_words [0:MaxExact];
  logic [32:0] zone_words [0:ZoneWords];
  logic [32:0] count_words [0:3];
  logic [32:0] exact_line_words [0:1];
  logic [32:0] taps_words [0:1];
  int frame_total = 0;
  int tile_lines = 0;
  int exact_total = 0;
  int expected_events = 0;

  function automatic int frame_word(input int frame, input int index);
    return int'(frame_words[frame * FrameWords + index][31:0]);
  endfunction

  task automatic load_case();
    int pixels;
    int centre_lines;
    int summed;
    int exact_summed;
    if ($value$plusargs("case=%s", folder))
      folder = {folder, "/"};
    for (int i = 0; i <= MaxFrames * FrameWords; i++)
      frame_words[i] = {1'b1, 32'h0};
    for (int i = 0; i <= MaxTileLines * LineLength; i++)
      pixel_words[i] = 16'hFFFF;
    for (int i = 0; i <= MaxCentreLines; i++)
      digest_words[i] = {1'b1, 80'h0};
    for (int i = 0; i <= MaxExact; i++)
      exact_words[i] = {1'b1, 64'h0};
    for (int i = 0; i <= ZoneWords; i++)
      zone_words[i] = {1'b1, 32'h0};
    for (int i = 0; i <= 3; i++)
      count_words[i] = {1'b1, 32'h0};
    exact_line_words[0] = {1'b1, 32'h0};
    taps_words[0] = {1'b1, 32'h0};
    $readmemh({folder, "frames.hex"}, frame_words);
    $readmemh({folder, "pixels.hex"}, pixel_words);
    $readmemh({folder, "digests.hex"}, digest_words);
    $readmemh({folder, "events.hex"}, exact_words);
    $readmemh({folder, "zones.hex"}, zone_words);
    $readmemh({folder, "counts.hex"}, count_words);
    $readmemh({folder, "exact.hex"}, exact_line_words);
    $readmemh({folder, "taps.hex"}, taps_words);

    while (frame_total < MaxFrames && frame_words[frame_total * FrameWords] !== 33'h0
           && !frame_words[frame_total * FrameWords][32])
      frame_total++;
    pixels = 0;
    while (pixels < MaxTileLines * LineLength && pixel_words[pixels] !== 16'hFFFF)
      pixels++;
    tile_lines = pixels / LineLength;
    centre_lines = 0;
    while (centre_lines < MaxCentreLines && !digest_words[centre_lines][80])
      centre_lines++;
    exact_total = int'(exact_words[0][31:0]);
    exact_first = int'(exact_line_words[0][31:0]);
    expected_events = int'(count_words[0][31:0]);
    if (frame_total < 2 || frame_word(0, 0) >= MaxCentreLines || tile_lines == 0 || pixels % LineLength != 0
        || exact_words[0][64] || exact_total > MaxExact || exact_words[exact_total][64]
        || !exact_words[exact_total + 1][64] || zone_words[ZoneWords - 1][32] || count_words[2][32]
        || exact_line_words[0][32] || taps_words[0][32])
      give_up($sformatf("case files in %s are short or do not agree", folder));

    // the line records, the words near the wrap and the event count must agree
    last_centre_line = frame_word(0, 0) - 3;
    summed = 0;
    exact_summed = 0;
    for (int i = 0; i < centre_lines; i++) begin
      summed += int'(digest_words[i][79:64]);
      if (first_centre_line + i >= exact_first)
        exact_summed += int'(digest_words[i][79:64]);
    end
    if (centre_lines != last_centre_line - first_centre_line + 1 || summed != expected_events
        || exact_summed != exact_total || exact_first < first_centre_line || exact_first > last_centre_line)
      give_up($sformatf({"%s: %0d line records for a frame of %0d lines, %0d events in them, %0d in counts.hex, ",
                         "%0d from line %0d in events.hex"}, folder, centre_lines, frame_word(0, 0), summed,
                        expected_events, exact_total, exact_first));
    for (int f = 1; f < frame_total; f++)
      if (frame_word(f, 18) == 0 || frame_word(f, 19) != 0)
        give_up($sformatf("frame %0d needs an apply or a zone reset, which this bench does not drive", f));
    $display("case %s: %0d frames, frame 0 of %0d lines on a tile of %0d lines, %0d model events", folder,
             frame_total, frame_word(0, 0), tile_lines, expected_events);
  endtask

  // words near the wrap, by centre line, column and signature
  logic [63:0] exact_expected [int];
  bit exact_taken [int];

  function automatic int window_key(input int line, input logic [63:0] word);
    return line * 1024 + int'(word[51:43]) * 2 + int'(word[42]);
  endfunction

  task automatic expect_exact();
    int line;
    logic [63:0] word;
    line = exact_first;
    for (int i = 1; i <= exact_total; i++) begin
      word = exact_words[i][63:0];
      line += int'(12'(word[63:52] - 12'(line)));
      exact_expected[window_key(line, word)] = word;
    end
  endtask

  // event link: events come in raster order of their centres, so a change of the line field moves the centre
  // line on by the field's difference modulo the tag range
  int line_now = 2;
  int line_events = 0;
  logic [63:0] line_digest = '0;
  bit monitor_on = 1'b0;

  task automatic close_line();
    logic [79:0] expected_line;
    bit same;
    if (line_now > last_centre_line) begin
      if (line_events > 0)
        fail($sformatf("%0d events for centre line %0d, below the frame", line_events, line_now), line_reports);
    end else begin
      expected_line = digest_words[line_now - first_centre_line][79:0];
      same = line_events == int'(expected_line[79:64]) && line_digest === expected_line[63:0];
      check(same, $sformatf("centre line %0d (field 0x%03h): %0d events, digest %016h, model %0d events, digest %016h",
                            line_now, 12'(line_now), line_events, line_digest, expected_line[79:64],
                            expected_line[63:0]), line_reports);
      if (!same) begin
        differing_lines++;
        if (first_differing_line < 0)
          first_differing_line = line_now;
      end
    end
    line_now++;
    line_events = 0;
    line_digest = '0;
  endtask

  task automatic take_exact(input logic [63:0] word);
    int key;
    key = window_key(line_now, word);
    if (!exact_expected.exists(key)) begin
      unexpected_words++;
      fail($sformatf("centre line %0d: event %s, which the model does not raise", line_now, event_text(word)),
           word_reports);
    end else begin
      compared_words++;
      exact_taken[key] = 1'b1;
      if (word !== exact_expected[key]) begin
        differing_words++;
        fail($sformatf("centre line %0d: event %s, model %s", line_now, event_text(word),
                       event_text(exact_expected[key])), word_reports);
      end
    end
  endtask

  task automatic take_event(input logic [63:0] word);
    int ahead;
    transfers++;
    if (word[7:0] !== 8'd0) begin
      fail($sformatf("event of frame %0d, which the model does not raise: %s", word[7:0], event_text(word)),
           line_reports);
      return;
    end
    ahead = int'(12'(word[63:52] - 12'(line_now)));
    repeat (ahead)
      close_line();
    line_events++;
    line_digest = line_digest * DigestPrime + word;
    if (line_now >= exact_first)
      take_exact(word);
  endtask

  always @(posedge pix_clk)
    if (monitor_on && pix_rst_n && evt_valid === 1'b1 && evt_ready === 1'b1)
      take_event(evt_data);

  task automatic close_frame();
    while (line_now <= last_centre_line)
      close_line();
    foreach (exact_expected[key])
      if (!exact_taken.exists(key)) begin
        missing_words++;
        fail($sformatf("centre line %0d: model event %s did not come", key / 1024, event_text(exact_expected[key])),
             missing_reports);
      end
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      bus_read(RegStatus, status);
      reads++;
    end while ((status & mask) != 0 && reads < StatusPolls);
    if ((status & mask) != 0)
      give_up($sformatf("%s still shown in STATUS (%h) after %0d reads", what, status, reads));
  endtask

  task automatic apply_frame_set(input int frame);
    for (int i = 1; i <= 17; i++)
      bus_write(set_address(i), 32'(frame_word(frame, i)));
    bus_write(RegCtrl, 32'h2 | 32'(frame_word(frame, 1) & 1));
    wait_status_clear(ApplyMask, "apply");
  endtask

  // pixel stream, one pixel every cycle from the first line of frame 0 to the last of the flush frame
  task automatic pixel_idle(input int cycles);
    repeat (cycles) begin
      @(negedge pix_clk);
      pix_valid = 1'b0;
      pix_sol = 1'b0;
      pix_sof = 1'b0;
      pix_data = 12'(draw(4096));
    end
  endtask

  task automatic drive_frame(input int frame);
    int row;
    for (int y = 0; y < frame_word(frame, 0); y++) begin
      row = (y % tile_lines) * LineLength;
      for (int x = 0; x < LineLength; x++) begin
        @(negedge pix_clk);
        pix_valid = 1'b1;
        pix_sol = x == 0;
        pix_sof = x == 0 && y == 0;
        pix_data = pixel_words[row + x][11:0];
      end
    end
  endtask

  logic [31:0] value;
  logic [31:0] event_count;
  logic [31:0] drop_count;
  logic [31:0] frame_count;
  int design_taps;

  initial begin
    load_case();
    expect_exact();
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
    if (design_taps != int'(taps_words[0][31:0]))
      give_up($sformatf("case made for TAPS %0d, the design has %0d", taps_words[0][31:0], design_taps));

    apply_frame_set(0);
    pixel_idle(40);
    monitor_on = 1'b1;
    for (int f = 0; f < frame_total; f++)
      drive_frame(f);
    pixel_idle(DrainCycles);
    close_frame();
    check(transfers == expected_events, $sformatf("%0d events transferred, the model raises %0d", transfers,
                                                  expected_events), count_reports);

    // counters after the flush frame
    bus_write(RegCtrl, 32'h4 | 32'(frame_word(0, 1) & 1));
    wait_status_clear(SnapshotMask, "snapshot");
    bus_read(RegEventCount, event_count);
    bus_read(RegDropCount, drop_count);
    bus_read(RegFrameCount, frame_count);
    check(event_count === count_words[0][31:0] && drop_count === count_words[1][31:0]
          && frame_count === count_words[2][31:0],
          $sformatf("snapshot gives %0d events, %0d drops, %0d frames, model %0d, %0d, %0d", event_count,
                    drop_count, frame_count, count_words[0][31:0], count_words[1][31:0], count_words[2][31:0]),
          count_reports);

    // coefficient store
    for (int zone = 0; zone < 32; zone++)
      for (int tap = 0; tap < design_taps; tap++) begin
        bus_write(RegZoneSel, {20'h0, 4'(tap), 3'h0, 5'(zone)});
        bus_write(RegCtrl, 32'h8 | 32'(frame_word(0, 1) & 1));
        wait_status_clear(ZoneReadMask, "zone read");
        bus_read(RegZoneData, value);
        check(value === zone_words[zone * 10 + tap][31:0],
              $sformatf("zone %0d tap %0d reads %h, model %h", zone, tap, value, zone_words[zone * 10 + tap][31:0]),
              count_reports);
      end
    $display("%0d events transferred, EVENT_COUNT %0d, DROP_COUNT %0d, FRAME_COUNT %0d", transfers, event_count,
             drop_count, frame_count);
    finish();
  end

endmodule
