module predictor #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               advance,

  input  logic               l2_live,
  // only the zone of the L2 pixel is used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]         l2_col,
  // verilator lint_on UNUSEDSIGNAL

  input  logic               w_live,
  input  logic [11:0]        w_pixel,
  input  logic [TAPS*12-1:0] w_taps,
  input  logic [8:0]         w_col,
  input  logic [11:0]        w_line,
  input  logic               w_tall,
  input  logic [7:0]         w_frame,
  input  logic               w_sof,

  input  logic [3:0]         step,
  input  logic [TAPS*18-1:0] zone_init,
  input  logic               zone_reset,

  input  logic               zone_rd_req,
  input  logic [4:0]         zone_rd_zone,
  input  logic [3:0]         zone_rd_tap,
  output logic               zone_rd_ack,
  output logic [17:0]        zone_rd_data,

  output logic               r_live,
  output logic [9:0]         r_res,
  output logic [8:0]         r_col,
  output logic [11:0]        r_line,
  output logic               r_tall,
  output logic [7:0]         r_frame,
  output logic               r_sof,

  input  logic               mbist_active,
  input  logic               mbist_go,
  input  logic [2:0]         mbist_element,
  input  logic               mbist_checker,
  output logic               mbist_finished_cf0,
  output logic               mbist_error_cf0,
  output logic               mbist_finished_cf1,
  output logic               mbist_error_cf1,
  output logic               mbist_finished_cf2,
  output logic               mbist_error_cf2
);

  localparam int ACC_WIDTH = 34;
  localparam int DIGITS = 7;
  localparam int TREE_ROWS = TAPS * DIGITS + 1;
  localparam int CF_WIDTH = 192;

  // CF slots, given as the column offset inside its zone of the pixel that enters E0. The write-back must follow
  // the last update of the old zone, which lands when the pixel at offset 4 enters.
  localparam logic [3:0] WRITE_BACK_SLOT = 4'd6;
  localparam logic [3:0] PREFETCH_SLOT = 4'd10;

  // cancels the 2^18 that every Booth row adds by its inverted sign bit
  function automatic logic [ACC_WIDTH-1:0] sign_correction();
    logic [ACC_WIDTH-1:0] total;
    total = '0;
    for (int t = 0; t < TAPS; t++)
      for (int j = 0; j < DIGITS; j++)
        total = total - (ACC_WIDTH'(1) << (18 + 2 * j));
    return total;
  endfunction

  localparam logic [ACC_WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  // stage clocks
  logic e0_clk;
  logic bank_clk;
  logic e1_clk;
  logic e2_clk;
  logic e3_clk;
  logic e4_clk;
  logic readback_clk;
  logic readback_capture;
  logic select_clk;
  logic readback_select;

  clock_gate u_e0_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (e0_clk)
  );

  clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  clock_gate u_e1_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (e1_clk)
  );

  clock_gate u_e2_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (e2_clk)
  );

  clock_gate u_e3_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (e3_clk)
  );

  clock_gate u_e4_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (e4_clk)
  );

  clock_gate u_readback_gate (
    .clk     (clk),
    .enable  (readback_capture),
    .scan_en (scan_en),
    .gclk    (readback_clk)
  );

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (readback_select),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  // E0 window
  logic                  e0_live;
  logic [11:0]           e0_pixel;
  logic [TAPS-1:0][11:0] e0_taps;
  logic [8:0]            e0_col;
  logic [11:0]           e0_line;
  logic                  e0_tall;
  logic [7:0]            e0_frame;
  logic                  e0_sof;

  always_ff @(posedge e0_clk or negedge rst_n) begin
    if (!rst_n)
      e0_live <= 1'b0;
    else
      e0_live <= w_live;
  end

  always_ff @(posedge e0_clk) begin
    e0_pixel <= w_pixel;
    e0_taps <= w_taps;
    e0_col <= w_col;
    e0_line <= w_line;
    e0_tall <= w_tall;
    e0_frame <= w_frame;
    e0_sof <= w_sof;
  end

  // zone swap
  logic [4:0] l2_zone;
  logic [4:0] w_zone;
  logic [4:0] e0_zone;
  logic       swap;

  assign l2_zone = l2_col[8:4];
  assign w_zone = w_col[8:4];
  assign e0_zone = e0_col[8:4];

  // swap of the W pixel, formed while it is in L2
  always_ff @(posedge e0_clk or negedge rst_n) begin
    if (!rst_n)
      swap <= 1'b0;
    else
      swap <= l2_live & (~w_live | (l2_zone != w_zone));
  end

  logic [31:0] fresh;
  logic        w_fresh;
  logic        fresh_load;
  logic        fresh_clk;

  // The gate is also open while the pixel reset is asserted. A two-state simulator can start the synchronized reset
  // low, so it sees no falling edge, and the flags would keep their start value until the first swap.
  assign fresh_load = ~rst_n | zone_reset | advance & swap;

  clock_gate u_fresh_gate (
    .clk     (clk),
    .enable  (fresh_load),
    .scan_en (scan_en),
    .gclk    (fresh_clk)
  );

  always_ff @(posedge fresh_clk or negedge rst_n) begin
    if (!rst_n)
      fresh <= '1;
    else if (zone_reset)
      fresh <= '1;
    else
      fresh[w_zone] <= 1'b0;
  end

  // w_fresh is the fresh flag of the W pixel's zone in every cycle. It runs on the free clock, because a zone reset
  // can come in a stalled cycle, and it clears at a swap edge if the next W pixel stays in the zone that swaps in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      w_fresh <= 1'b1;
    else if (zone_reset)
      w_fresh <= 1'b1;
    else if (advance)
      w_fresh <= fresh[l2_zone] & ~(swap & (l2_zone == w_zone));
  end

  // E4 registers, declared here for the updaters
  logic                  e4_negative;
  logic                  e4_nonzero;
  logic [3:0]            e4_step;
  logic [TAPS-1:0][11:0] e4_taps;

  // coefficient banks
  logic [TAPS-1:0][17:0] active;
  logic [TAPS-1:0][17:0] retiring;
  logic [TAPS-1:0][17:0] prefetch_set;
  logic [TAPS-1:0][17:0] updated;
  logic [4:0]            retiring_zone;
  logic                  retiring_pending;
  logic                  hit_active;
  logic                  hit_retiring;
  logic                  write_back_due;
  logic [4:0]            r_zone;
  logic [4:0]            next_retiring_zone;
  logic                  next_retiring_pending;
  logic                  next_hit_active;

  assign write_back_due = w_live & (w_col[3:0] == WRITE_BACK_SLOT) & retiring_pending;
  assign next_retiring_zone = swap ? e0_zone : retiring_zone;
  assign next_retiring_pending = swap ? e0_live : retiring_pending & ~write_back_due;

  // bank choice of the next E4 update, from the pixels that enter E4 and E0
  assign r_zone = r_col[8:4];
  assign next_hit_active = r_live & w_live & (r_zone == w_zone);

  always_ff @(posedge e4_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_active <= 1'b0;
      hit_retiring <= 1'b0;
    end else begin
      hit_active <= next_hit_active;
      hit_retiring <= r_live & next_retiring_pending & ~next_hit_active & (r_zone == next_retiring_zone);
    end
  end

  // E4 updaters
  for (genvar t = 0; t < TAPS; t++) begin : updater
    logic [11:0] magnitude;
    logic [18:0] delta;
    logic [17:0] base;
    logic [18:0] total;

    assign magnitude = e4_taps[t] >> e4_step;
    assign delta = e4_negative ? -19'(magnitude) : 19'(magnitude);
    assign base = hit_active ? active[t] : retiring[t];
    assign total = {base[17], base} + (e4_nonzero ? delta : 19'd0);

    always_comb begin
      if (total[18] == total[17])
        updated[t] = total[17:0];
      else if (total[18])
        updated[t] = 18'h20000;
      else
        updated[t] = 18'h1ffff;
    end
  end

  // An update of a zone that is neither active nor retiring is dropped. That only happens with lines that are not
  // 512 pixels long.
  always_ff @(posedge bank_clk) begin
    if (swap) begin
      // ZONE_INIT is taken from the frame set without a copy of its own. The frame set changes when a frame's first
      // pixel enters P1, and the old frame's pixels still ahead of E0 are then columns 509 to 511, which start no
      // zone.
      active <= w_fresh ? zone_init : prefetch_set;
    end else if (hit_active) begin
      active <= updated;
    end
  end

  // retiring bank
  logic retiring_load;
  logic retiring_clk;

  assign retiring_load = advance & (swap | hit_retiring);

  clock_gate u_retiring_gate (
    .clk     (clk),
    .enable  (retiring_load),
    .scan_en (scan_en),
    .gclk    (retiring_clk)
  );

  always_ff @(posedge retiring_clk) begin
    if (swap && !hit_active)
      retiring <= active;
    else
      retiring <= updated;
  end

  logic retiring_zone_load;
  logic retiring_zone_clk;

  assign retiring_zone_load = advance & swap;

  clock_gate u_retiring_zone_gate (
    .clk     (clk),
    .enable  (retiring_zone_load),
    .scan_en (scan_en),
    .gclk    (retiring_zone_clk)
  );

  always_ff @(posedge retiring_zone_clk or negedge rst_n) begin
    if (!rst_n)
      retiring_zone <= 5'd0;
    else
      retiring_zone <= e0_zone;
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n)
      retiring_pending <= 1'b0;
    else
      retiring_pending <= next_retiring_pending;
  end

  // CF port
  localparam int SET_BITS = TAPS * 18;
  localparam int CF1_BITS = (SET_BITS - 64 < 64) ? SET_BITS - 64 : 64;
  localparam int CF2_BITS = SET_BITS - 128;

  logic                cf_write;
  logic                prefetch_read;
  logic                predictor_access;
  logic                readback_read;
  logic                cf_enable;
  logic [4:0]          cf_zone;
  logic [5:0]          cf_addr;
  logic                prefetch_capture;
  logic [SET_BITS-1:0] retiring_bits;
  logic [SET_BITS-1:0] prefetch_bits;
  // bits above the set are not read back
  // verilator lint_off UNUSEDSIGNAL
  logic [CF_WIDTH-1:0] raw_word;
  // verilator lint_on UNUSEDSIGNAL

  assign cf_write = advance & write_back_due;
  assign prefetch_read = advance & w_live & (w_col[3:0] == PREFETCH_SLOT);
  assign predictor_access = cf_write | prefetch_read;
  assign readback_read = zone_rd_req & ~zone_rd_ack & ~readback_capture & ~readback_select & ~predictor_access;
  assign cf_enable = predictor_access | readback_read;

  always_comb begin
    if (cf_write)
      cf_zone = retiring_zone;
    else if (prefetch_read)
      cf_zone = w_zone + 5'd1;
    else
      cf_zone = zone_rd_zone;
  end

  assign cf_addr = {1'b0, cf_zone};
  assign retiring_bits = retiring;
  assign prefetch_set = prefetch_bits;

  logic        cf0_bist_sel;
  logic        cf0_bist_en;
  logic [5:0]  cf0_bist_addr;
  logic [63:0] cf0_bist_data;
  logic [63:0] cf0_bist_mask;
  logic        cf0_bist_a_men;
  logic        cf0_bist_a_wen;
  logic        cf0_bist_a_ren;
  logic        cf1_bist_sel;
  logic        cf1_bist_en;
  logic [5:0]  cf1_bist_addr;
  logic [63:0] cf1_bist_data;
  logic [63:0] cf1_bist_mask;
  logic        cf1_bist_a_men;
  logic        cf1_bist_a_wen;
  logic        cf1_bist_a_ren;

  sram_1p_64x64 #(
    .CAPTURE_BITS (64)
  ) u_cf0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .en         (cf_enable),
    .we         (cf_write),
    .addr       (cf_addr),
    .wr_data    (retiring_bits[63:0]),
    .capture_en (prefetch_capture),
    .rd_data    (prefetch_bits[63:0]),
    .raw_data   (raw_word[63:0]),
    .bist_sel   (cf0_bist_sel),
    .bist_en    (cf0_bist_en),
    .bist_addr  (cf0_bist_addr),
    .bist_data  (cf0_bist_data),
    .bist_mask  (cf0_bist_mask),
    .bist_a_men (cf0_bist_a_men),
    .bist_a_wen (cf0_bist_a_wen),
    .bist_a_ren (cf0_bist_a_ren)
  );

  sram_1p_64x64 #(
    .CAPTURE_BITS (CF1_BITS)
  ) u_cf1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .en         (cf_enable),
    .we         (cf_write),
    .addr       (cf_addr),
    .wr_data    (64'(retiring_bits[64 +: CF1_BITS])),
    .capture_en (prefetch_capture),
    .rd_data    (prefetch_bits[64 +: CF1_BITS]),
    .raw_data   (raw_word[127:64]),
    .bist_sel   (cf1_bist_sel),
    .bist_en    (cf1_bist_en),
    .bist_addr  (cf1_bist_addr),
    .bist_data  (cf1_bist_data),
    .bist_mask  (cf1_bist_mask),
    .bist_a_men (cf1_bist_a_men),
    .bist_a_wen (cf1_bist_a_wen),
    .bist_a_ren (cf1_bist_a_ren)
  );

  // memory test, on the bits of the coefficient set
  mbist_collar_1p #(
    .COMPARE_BITS (64)
  ) u_mbist_cf0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (mbist_finished_cf0),
    .mbist_error    (mbist_error_cf0),
    .rd_data        (prefetch_bits[63:0]),
    .bist_sel       (cf0_bist_sel),
    .bist_en        (cf0_bist_en),
    .bist_addr      (cf0_bist_addr),
    .bist_data      (cf0_bist_data),
    .bist_mask      (cf0_bist_mask),
    .bist_a_men     (cf0_bist_a_men),
    .bist_a_wen     (cf0_bist_a_wen),
    .bist_a_ren     (cf0_bist_a_ren)
  );

  mbist_collar_1p #(
    .COMPARE_BITS (CF1_BITS)
  ) u_mbist_cf1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (mbist_finished_cf1),
    .mbist_error    (mbist_error_cf1),
    .rd_data        (prefetch_bits[64 +: CF1_BITS]),
    .bist_sel       (cf1_bist_sel),
    .bist_en        (cf1_bist_en),
    .bist_addr      (cf1_bist_addr),
    .bist_data      (cf1_bist_data),
    .bist_mask      (cf1_bist_mask),
    .bist_a_men     (cf1_bist_a_men),
    .bist_a_wen     (cf1_bist_a_wen),
    .bist_a_ren     (cf1_bist_a_ren)
  );

  // TAPS 6 and 7 fit into CF0 and CF1, and then CF2 is left out
  if (CF2_BITS > 0) begin : third_macro
    logic        bist_sel;
    logic        bist_en;
    logic [5:0]  bist_addr;
    logic [63:0] bist_data;
    logic [63:0] bist_mask;
    logic        bist_a_men;
    logic        bist_a_wen;
    logic        bist_a_ren;

    sram_1p_64x64 #(
      .CAPTURE_BITS (CF2_BITS)
    ) u_cf2 (
      .clk        (clk),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .en         (cf_enable),
      .we         (cf_write),
      .addr       (cf_addr),
      .wr_data    (64'(retiring_bits[128 +: CF2_BITS])),
      .capture_en (prefetch_capture),
      .rd_data    (prefetch_bits[128 +: CF2_BITS]),
      .raw_data   (raw_word[191:128]),
      .bist_sel   (bist_sel),
      .bist_en    (bist_en),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_mask  (bist_mask),
      .bist_a_men (bist_a_men),
      .bist_a_wen (bist_a_wen),
      .bist_a_ren (bist_a_ren)
    );

    mbist_collar_1p #(
      .COMPARE_BITS (CF2_BITS)
    ) u_mbist_cf2 (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .mbist_active   (mbist_active),
      .mbist_go       (mbist_go),
      .mbist_element  (mbist_element),
      .mbist_checker  (mbist_checker),
        .mbist_finished (mbist_finished_cf2),
      .mbist_error    (mbist_error_cf2),
      .rd_data        (prefetch_bits[128 +: CF2_BITS]),
      .bist_sel       (bist_sel),
      .bist_en        (bist_en),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_mask      (bist_mask),
      .bist_a_men     (bist_a_men),
      .bist_a_wen     (bist_a_wen),
      .bist_a_ren     (bist_a_ren)
    );
  end else begin : two_macros
    assign raw_word[191:128] = 64'd0;
    assign mbist_finished_cf2 = 1'b1;
    assign mbist_error_cf2 = 1'b0;
  end

  // Reads are captured at the very next clock edge, advance or not, so that a zone read-back in a stalled cycle
  // can never replace the prefetched set on the macro outputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_capture <= 1'b0;
      readback_capture <= 1'b0;
      readback_select <= 1'b0;
      zone_rd_ack <= 1'b0;
    end else begin
      prefetch_capture <= prefetch_read;
      readback_capture <= readback_read;
      readback_select <= readback_capture;
      if (readback_select)
        zone_rd_ack <= 1'b1;
      else if (!zone_rd_req)
        zone_rd_ack <= 1'b0;
    end
  end

  // zone read-back
  // The set is captured at the macro outputs and the tap selected a cycle later, because the select does not
  // fit behind the macro's read time at 150 MHz.
  logic [SET_BITS-1:0] readback_bits;
  logic [17:0]         readback_word;

  always_ff @(posedge readback_clk) begin
    readback_bits <= raw_word[SET_BITS-1:0];
  end

  always_comb begin
    readback_word = 18'd0;
    for (int t = 0; t < TAPS; t++)
      if (zone_rd_tap == 4'(t))
        readback_word = readback_bits[18 * t +: 18];
  end

  always_ff @(posedge select_clk) begin
    zone_rd_data <= readback_word;
  end

  // E1 partial products and carry-save tree
  logic [TREE_ROWS-1:0][ACC_WIDTH-1:0] tree_rows;
  logic [ACC_WIDTH-1:0]                tree_sum;
  logic [ACC_WIDTH-1:0]                tree_carry;

  for (genvar t = 0; t < TAPS; t++) begin : multiplier
    booth_partial_products #(
      .WIDTH (ACC_WIDTH)
    ) u_booth (
      .multiplier   (e0_taps[t]),
      .multiplicand (active[t]),
      .rows         (tree_rows[DIGITS * t +: DIGITS])
    );
  end

  assign tree_rows[TREE_ROWS - 1] = SIGN_CORRECTION;

  csa_tree #(
    .ROWS  (TREE_ROWS),
    .WIDTH (ACC_WIDTH)
  ) u_tree (
    .rows  (tree_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic                  e1_live;
  logic [ACC_WIDTH-1:0]  e1_sum;
  logic [ACC_WIDTH-1:0]  e1_carry;
  logic [11:0]           e1_pixel;
  logic [TAPS-1:0][11:0] e1_taps;
  logic [8:0]            e1_col;
  logic [11:0]           e1_line;
  logic                  e1_tall;
  logic [7:0]            e1_frame;
  logic                  e1_sof;

  always_ff @(posedge e1_clk or negedge rst_n) begin
    if (!rst_n)
      e1_live <= 1'b0;
    else
      e1_live <= e0_live;
  end

  always_ff @(posedge e1_clk) begin
    e1_sum <= tree_sum;
    e1_carry <= tree_carry;
    e1_pixel <= e0_pixel;
    e1_taps <= e0_taps;
    e1_col <= e0_col;
    e1_line <= e0_line;
    e1_tall <= e0_tall;
    e1_frame <= e0_frame;
    e1_sof <= e0_sof;
  end

  // E2 carry-propagate add
  // bits below 2^15 only feed the carry
  // verilator lint_off UNUSEDSIGNAL
  logic [ACC_WIDTH-1:0]  accumulator;
  // verilator lint_on UNUSEDSIGNAL
  logic                  e2_live;
  logic [18:0]           e2_acc;
  logic [11:0]           e2_pixel;
  logic [TAPS-1:0][11:0] e2_taps;
  logic [8:0]            e2_col;
  logic [11:0]           e2_line;
  logic                  e2_tall;
  logic [7:0]            e2_frame;
  logic                  e2_sof;

  assign accumulator = e1_sum + e1_carry;

  always_ff @(posedge e2_clk or negedge rst_n) begin
    if (!rst_n)
      e2_live <= 1'b0;
    else
      e2_live <= e1_live;
  end

  always_ff @(posedge e2_clk) begin
    e2_acc <= accumulator[ACC_WIDTH-1:15];
    e2_pixel <= e1_pixel;
    e2_taps <= e1_taps;
    e2_col <= e1_col;
    e2_line <= e1_line;
    e2_tall <= e1_tall;
    e2_frame <= e1_frame;
    e2_sof <= e1_sof;
  end

  // E3 rounding half up, residual and saturation
  logic [18:0]           prediction;
  logic [19:0]           difference;
  logic [9:0]            residual;
  logic [TAPS-1:0][11:0] e3_taps;

  assign prediction = {e2_acc[18], e2_acc[18:1]} + 19'(e2_acc[0]);
  assign difference = {8'd0, e2_pixel} - {prediction[18], prediction};

  always_comb begin
    if (difference[19:9] == {11{difference[19]}})
      residual = difference[9:0];
    else if (difference[19])
      residual = 10'h200;
    else
      residual = 10'h1ff;
  end

  always_ff @(posedge e3_clk or negedge rst_n) begin
    if (!rst_n)
      r_live <= 1'b0;
    else
      r_live <= e2_live;
  end

  always_ff @(posedge e3_clk) begin
    r_res <= residual;
    r_col <= e2_col;
    r_line <= e2_line;
    r_tall <= e2_tall;
    r_frame <= e2_frame;
    r_sof <= e2_sof;
    e3_taps <= e2_taps;
  end

  // E4 sign, step and window copies for the updaters
  logic step_load;
  logic step_clk;

  assign step_load = advance & r_live & r_sof;

  clock_gate u_step_gate (
    .clk     (clk),
    .enable  (step_load),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      e4_step <= 4'd0;
    else
      e4_step <= step;
  end

  always_ff @(posedge e4_clk) begin
    e4_negative <= r_res[9];
    e4_nonzero <= |r_res;
    e4_taps <= e3_taps;
  end

endmodule
