`timescale 1ns / 1ps

module register_edge_tb;

  localparam int Taps = 8;
  localparam int SetWidth = 1 + 8 + 48 + 48 + 4 + Taps * 18;
  localparam int Rounds = 4;
  localparam int MaxReports = 8;
  localparam realtime HalfPeriod = 5ns;
  localparam realtime Settle = 100ps;
  localparam time Watchdog = 1ms;

  // The master changes its outputs this long after the rising edge, as from flops, so that the write data is
  // settled at the falling edge in the middle of the data phase and a bank that loads there takes it.
  localparam realtime Drive = 1ns;

  logic hclk = 1'b0;
  logic pix_clk = 1'b0;
  logic hresetn = 1'b1;

  always #(HalfPeriod) hclk = ~hclk;
  always #4.1665 pix_clk = ~pix_clk;

  // register file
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

  logic               staged_det_en;
  logic [7:0]         staged_thresh;
  logic [47:0]        staged_sig0;
  logic [47:0]        staged_sig1;
  logic [3:0]         staged_step;
  logic [Taps*18-1:0] staged_zone_init;
  logic [4:0]         zone_sel_zone;
  logic [3:0]         zone_sel_tap;
  logic               cmd_apply;
  logic               cmd_snapshot;
  logic               cmd_zone_read;
  logic               cmd_zone_reset;
  logic [6:0]         status;
  logic [10:0]        mbist_status;
  logic [31:0]        snapshot_event_count;
  logic [31:0]        snapshot_drop_count;
  logic [31:0]        snapshot_frame_count;
  logic [17:0]        zone_data;

  ahb_regs #(
    .TAPS (Taps)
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

  // configuration synchronizer, its pixel side held in reset so that no apply starts and the pending set only
  // loads at APPLY writes
  logic               cfg_ready;
  logic               det_en;
  logic [7:0]         thresh;
  logic [47:0]        sig0;
  logic [47:0]        sig1;
  logic [3:0]         step;
  logic [Taps*18-1:0] zone_init;
  logic               zone_reset;
  logic               zone_rd_req;
  logic [4:0]         zone_rd_zone;
  logic [3:0]         zone_rd_tap;

  config_sync #(
    .TAPS (Taps)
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
    .pix_rst_n            (1'b0),
    .frame_start          (1'b0),
    .event_count          (32'd0),
    .drop_count           (32'd0),
    .frame_count          (32'd0),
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
  logic [31:0] random_state = 32'h1b873593;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // register words
  localparam int WordCtrl = 6'h01;
  localparam int WordStep = 6'h04;
  localparam int WordThresh = 6'h05;
  localparam int WordSig0Low = 6'h06;
  localparam int WordSig0High = 6'h07;
  localparam int WordSig1Low = 6'h08;
  localparam int WordSig1High = 6'h09;
  localparam int WordZoneSel = 6'h0a;
  localparam int WordZoneInit = 6'h10;
  localparam int Words = WordZoneInit + Taps;

  // byte lanes that each word loads, one clock gate a lane
  function automatic logic [3:0] gated_lanes(int word);
    case (word)
      WordCtrl, WordStep, WordThresh: return 4'b0001;
      WordSig0Low, WordSig1Low: return 4'b1111;
      WordSig0High, WordSig1High, WordZoneSel: return 4'b0011;
      default: return word >= WordZoneInit && word < Words ? 4'b0111 : 4'b0000;
    endcase
  endfunction

  // reference
  logic        ref_detect_en = 1'b0;
  logic [3:0]  ref_step = 4'd8;
  logic [7:0]  ref_thresh = 8'h40;
  logic [47:0] ref_sig0 = '0;
  logic [47:0] ref_sig1 = '0;
  logic [4:0]  ref_zone = '0;
  logic [3:0]  ref_tap = '0;
  logic [17:0] ref_zone_init [Taps];
  logic [SetWidth-1:0] ref_pending_set;

  function automatic logic [Taps*18-1:0] ref_zone_init_flat();
    logic [Taps*18-1:0] flat;
    for (int k = 0; k < Taps; k++) flat[18*k +: 18] = ref_zone_init[k];
    return flat;
  endfunction

  function automatic logic [SetWidth-1:0] ref_staged_set(logic detect_en);
    return {detect_en, ref_thresh, ref_sig0, ref_sig1, ref_step, ref_zone_init_flat()};
  endfunction

  function automatic logic [31:0] ref_read(int word);
    logic [17:0] value;

    case (word)
      WordCtrl: return {31'd0, ref_detect_en};
      WordStep: return {28'd0, ref_step};
      WordThresh: return {24'd0, ref_thresh};
      WordSig0Low: return ref_sig0[31:0];
      WordSig0High: return {16'd0, ref_sig0[47:32]};
      WordSig1Low: return ref_sig1[31:0];
      WordSig1High: return {16'd0, ref_sig1[47:32]};
      WordZoneSel: return {20'd0, ref_tap, 3'd0, ref_zone};
      default: begin
        value = ref_zone_init[word - WordZoneInit];
        return {{14{value[17]}}, value};
      end
    endcase
  endfunction

  task automatic ref_write(int word, logic [3:0] lanes, logic [31:0] data);
    logic [3:0] loaded;

    loaded = lanes & gated_lanes(word);
    for (int lane = 0; lane < 4; lane++) begin
      if (loaded[lane]) begin
        case (word)
          WordCtrl: ref_detect_en = data[0];
          WordStep: ref_step = data[3:0];
          WordThresh: ref_thresh = data[7:0];
          WordSig0Low: ref_sig0[8*lane +: 8] = data[8*lane +: 8];
          WordSig0High: ref_sig0[32 + 8*lane +: 8] = data[8*lane +: 8];
          WordSig1Low: ref_sig1[8*lane +: 8] = data[8*lane +: 8];
          WordSig1High: ref_sig1[32 + 8*lane +: 8] = data[8*lane +: 8];
          WordZoneSel: begin
            if (lane == 0) ref_zone = data[4:0];
            else ref_tap = data[11:8];
          end
          default: begin
            if (lane == 2) ref_zone_init[word - WordZoneInit][17:16] = data[17:16];
            else ref_zone_init[word - WordZoneInit][8*lane +: 8] = data[8*lane +: 8];
          end
        endcase
      end
    end
  endtask

  // run record
  int unsigned writes = 0;
  int unsigned samples = 0;
  int unsigned errors = 0;
  int unsigned lane_loads [Words][4];
  int unsigned pending_loads = 0;

  task automatic report(string message);
    errors++;
    if (errors <= MaxReports) $error("%s", message);
  endtask

  task automatic compare(string name, string phase, int word, logic [SetWidth-1:0] actual,
                         logic [SetWidth-1:0] expected);
    if (actual !== expected)
      report($sformatf("%s %s of a write to 0x%02h at %0t: 0x%0h, reference 0x%0h", name, phase, 4 * word, $realtime,
                       actual, expected));
  endtask

  // Every output to config_sync against the reference, and the read-back of the written word, which is selected
  // from the write's address phase to the end of the read that follows it. DETECT_EN passes through in the data
  // phase of its own write.
  task automatic check_outputs(string phase, int word, logic detect_en);
    samples++;
    compare("staged_det_en", phase, word, SetWidth'(staged_det_en), SetWidth'(detect_en));
    compare("staged_thresh", phase, word, SetWidth'(staged_thresh), SetWidth'(ref_thresh));
    compare("staged_sig0", phase, word, SetWidth'(staged_sig0), SetWidth'(ref_sig0));
    compare("staged_sig1", phase, word, SetWidth'(staged_sig1), SetWidth'(ref_sig1));
    compare("staged_step", phase, word, SetWidth'(staged_step), SetWidth'(ref_step));
    compare("staged_zone_init", phase, word, SetWidth'(staged_zone_init), SetWidth'(ref_zone_init_flat()));
    compare("zone_sel_zone", phase, word, SetWidth'(zone_sel_zone), SetWidth'(ref_zone));
    compare("zone_sel_tap", phase, word, SetWidth'(zone_sel_tap), SetWidth'(ref_tap));
    compare("hrdata", phase, word, SetWidth'(hrdata), SetWidth'(ref_read(word)));
    compare("pending_set", phase, word, u_config_sync.pending_set, ref_pending_set);
  endtask

  // one write followed by a read of the same word
  task automatic write_word(int word, int unsigned offset, logic [2:0] size, logic [31:0] data);
    logic [3:0]  lanes;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [3:0]  gated;
    logic        passed;
    logic        apply;

    case (size)
      3'd0: lanes = 4'b0001 << offset;
      3'd1: lanes = offset >= 2 ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
    // no snapshot or zone read, which the held pixel side would never answer
    if (word == WordCtrl) data[3:2] = 2'b00;
    passed = word == WordCtrl && lanes[0] ? data[0] : ref_detect_en;
    apply = word == WordCtrl && lanes[0] && data[1];
    old_value = ref_read(word);
    writes++;

    // address phase
    @(posedge hclk);
    #(Drive);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = size;
    haddr = 8'(4 * word + offset);

    // data phase, and the address phase of the read
    @(posedge hclk);
    #(Drive);
    hwdata = data;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = 8'(4 * word);

    @(negedge hclk);
    #(Settle);
    check_outputs("moved before the load edge", word, passed);
    #(HalfPeriod - 2 * Settle);
    check_outputs("moved before the load edge", word, passed);

    // load edge
    @(posedge hclk);
    #(Settle);
    ref_write(word, lanes, data);
    if (apply) begin
      if (ref_pending_set != ref_staged_set(ref_detect_en)) pending_loads++;
      ref_pending_set = ref_staged_set(ref_detect_en);
    end
    check_outputs("missed the load edge", word, ref_detect_en);

    new_value = ref_read(word);
    gated = gated_lanes(word);
    for (int lane = 0; lane < 4; lane++)
      if (gated[lane] && new_value[8*lane +: 8] != old_value[8*lane +: 8]) lane_loads[word][lane]++;

    // data phase of the read
    #(Drive - Settle);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = draw();
    @(negedge hclk);
    #(Settle);
    check_outputs("changed after the load edge", word, ref_detect_en);
  endtask

  // every lane of a word flipped by a byte write with noise on the other lanes, then halfword and word writes
  task automatic write_lanes(int word);
    logic [31:0] flipped;

    for (int lane = 0; lane < 4; lane++) begin
      flipped = ~ref_read(word) & (32'hff << 8 * lane) | draw() & ~(32'hff << 8 * lane);
      write_word(word, lane, 3'd0, flipped);
    end
    write_word(word, 0, 3'd1, draw());
    write_word(word, 2, 3'd1, draw());
    write_word(word, 0, 3'd2, draw());
  endtask

  initial begin
    int unsigned seed;
    int unsigned gates;
    int unsigned silent;
    logic [3:0]  gated;

    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("seed=%d", seed) && seed != 0) random_state = seed;
    for (int k = 0; k < Taps; k++) ref_zone_init[k] = k == 0 ? 18'h10000 : 18'h00000;
    ref_pending_set = ref_staged_set(1'b0);

    // Reset is asserted by a falling edge. The pending set's gate stays closed through reset, so a reset level
    // from time zero would never trigger the bank and would leave it unknown.
    #(Settle);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    for (int round = 0; round < Rounds; round++) begin
      for (int word = 0; word < Words; word++) begin
        if (gated_lanes(word) == 4'b0000) continue;
        write_lanes(word);

        write_word(WordCtrl, 0, 3'd2, draw() | 32'h2);
      end
      if (errors != 0) $fatal(1, "stopped after %0d mismatches in round %0d", errors, round);
    end

    // a gate whose bank never took a change at a checked edge proves nothing
    gates = 0;
    silent = 0;
    for (int word = 0; word < Words; word++) begin
      gated = gated_lanes(word);
      for (int lane = 0; lane < 4; lane++) begin
        if (!gated[lane]) continue;
        gates++;
        if (lane_loads[word][lane] == 0) begin
          silent++;
          $error("lane %0d of the word at 0x%02h never loaded a change", lane, 4 * word);
        end
      end
    end
    if (silent != 0 || pending_loads == 0)
      $fatal(1, "%0d gated lanes never loaded a change, and the pending set took %0d changed sets", silent,
             pending_loads);

    $display("checked %0d writes at %0d samples: %0d gated lanes and the pending set, which took %0d changed sets",
             writes, samples, gates, pending_loads);
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #Watchdog;
    $fatal(1, "watchdog: the run did not end by %0t", $time);
  end

endmodule
