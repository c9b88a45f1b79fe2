module noise_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        advance,
  input  logic        n_live,
  input  logic [9:0]  n_new,
  input  logic [9:0]  n_old,
  input  logic [8:0]  n_col,
  input  logic [11:0] n_line,
  input  logic        n_tall,
  input  logic [7:0]  n_frame,
  input  logic        n_sof,
  output logic        q_live,
  output logic [11:0] q_noise,
  output logic [8:0]  q_col,
  output logic [11:0] q_line,
  output logic        q_tall,
  output logic [7:0]  q_frame,
  output logic        q_sof,
  input  logic        mbist_active,
  input  logic        mbist_go,
  input  logic [2:0]  mbist_element,
  input  logic        mbist_checker,
  output logic        mbist_finished_cs,
  output logic        mbist_error_cs
);

  // the first root stage takes the four narrow steps, so that the window energy gets a stage of its own
  localparam int ROOT_FIRST_ITERATIONS = 4;
  localparam int ROOT_ITERATIONS_PER_STAGE = 2;

  // tall: the line tag has wrapped in this frame, so that a tag of 0 to 4 is not the top of the frame
  typedef struct packed {
    logic        sof;
    logic [7:0]  frame;
    logic        tall;
    logic [11:0] line;
    logic [8:0]  col;
  } pixel_tag_t;

  logic gclk_n1;
  logic gclk_n2;
  logic gclk_n3;
  logic gclk_n4;

  clock_gate u_gate_n1 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_n1));
  clock_gate u_gate_n2 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_n2));
  clock_gate u_gate_n3 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_n3));
  clock_gate u_gate_n4 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_n4));

  // n1, squares
  // the first five lines of the frame subtract nothing, because the line five above lies outside the frame
  logic               n1_live;
  pixel_tag_t         n1_tag;
  logic signed [19:0] n1_new_square;
  logic signed [19:0] n1_old_square;

  always_ff @(posedge gclk_n1 or negedge rst_n) begin
    if (!rst_n)
      n1_live <= 1'b0;
    else
      n1_live <= n_live;
  end

  always_ff @(posedge gclk_n1) begin
    n1_tag <= '{sof: n_sof, frame: n_frame, tall: n_tall, line: n_line, col: n_col};
    n1_new_square <= $signed(n_new) * $signed(n_new);
    n1_old_square <= (!n_tall && n_line <= 12'd4) ? 20'sd0 : $signed(n_old) * $signed(n_old);
  end

  // n2, slot stage of the column sums
  logic               n2_live;
  pixel_tag_t         n2_tag;
  logic               n2_first_line;
  logic signed [19:0] n2_change;

  always_ff @(posedge gclk_n2 or negedge rst_n) begin
    if (!rst_n)
      n2_live <= 1'b0;
    else
      n2_live <= n1_live;
  end

  always_ff @(posedge gclk_n2) begin
    n2_tag <= n1_tag;
    n2_first_line <= !n1_tag.tall && n1_tag.line == 12'd0;
    n2_change <= n1_new_square - n1_old_square;
  end

  // column sum update, from the half of the captured word that holds this column
  // the first line of the frame starts every column from zero, whatever the memory holds from the last frame
  // bits 63 to 53 and 31 to 21 of the column sum word stay zero
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] cs_rd_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [20:0] stored_sum;
  logic [20:0] column_sum;

  always_comb begin
    if (n2_first_line)
      stored_sum = 21'd0;
    else if (n2_tag.col[0])
      stored_sum = cs_rd_data[52:32];
    else
      stored_sum = cs_rd_data[20:0];
  end

  assign column_sum = stored_sum + 21'(n2_change);

  // n3, column sums of the window
  logic             n3_live;
  pixel_tag_t       n3_tag;
  logic [4:0][20:0] window_sums;

  always_ff @(posedge gclk_n3 or negedge rst_n) begin
    if (!rst_n)
      n3_live <= 1'b0;
    else
      n3_live <= n2_live;
  end

  always_ff @(posedge gclk_n3) begin
    n3_tag <= n2_tag;
    window_sums <= {window_sums[3:0], column_sum};
  end

  // column sum memory, two columns a word
  // A pixel leaving n2 at an even column reads the word of the next column pair, and one at an odd column writes
  // its own pair. The even column of that pair has just moved to n3, so its sum is taken from window_sums[0].
  logic       cs_enable;
  logic       cs_write;
  logic [7:0] cs_address;
  logic       cs_capture;

  assign cs_enable = advance & n2_live;
  assign cs_write = n2_tag.col[0];
  assign cs_address = n2_tag.col[8:1] + {7'd0, ~n2_tag.col[0]};

  // the captured word changes only at the advance after a read, which an even column at n3 marks
  assign cs_capture = advance & n3_live & ~n3_tag.col[0];

  logic        bist_sel;
  logic        bist_en;
  logic [7:0]  bist_addr;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;

  sram_1p_256x64 u_cs (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .en         (cs_enable),
    .we         (cs_write),
    .addr       (cs_address),
    .wr_data    ({11'd0, column_sum, 11'd0, window_sums[0]}),
    .capture_en (cs_capture),
    .rd_data    (cs_rd_data),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_mask  (bist_mask),
    .bist_a_men (bist_a_men),
    .bist_a_wen (bist_a_wen),
    .bist_a_ren (bist_a_ren)
  );

  // memory test, on the bits of the column sums
  mbist_collar_1p #(
    .ADDR_BITS    (8),
    .COMPARE_BITS (53),
    .COMPARE_MASK (64'h001F_FFFF_001F_FFFF)
  ) u_mbist_cs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (mbist_finished_cs),
    .mbist_error    (mbist_error_cs),
    .rd_data        (cs_rd_data[52:0]),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_mask      (bist_mask),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren)
  );

  // n4, window energy
  logic        n4_live;
  pixel_tag_t  n4_tag;
  logic [22:0] energy;

  always_ff @(posedge gclk_n4 or negedge rst_n) begin
    if (!rst_n)
      n4_live <= 1'b0;
    else
      n4_live <= n3_live;
  end

  always_ff @(posedge gclk_n4) begin
    n4_tag <= n3_tag;
    energy <= ((23'(window_sums[0]) + 23'(window_sums[1])) + (23'(window_sums[2]) + 23'(window_sums[3])))
              + 23'(window_sums[4]);
  end

  // noise level
  pixel_tag_t root_tag;

  sqrt_nonrestoring #(
    .TAG_WIDTH            ($bits(pixel_tag_t)),
    .FIRST_ITERATIONS     (ROOT_FIRST_ITERATIONS),
    .ITERATIONS_PER_STAGE (ROOT_ITERATIONS_PER_STAGE)
  ) u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .advance  (advance),
    .in_live  (n4_live),
    .radicand (energy),
    .in_tag   (n4_tag),
    .out_live (q_live),
    .root     (q_noise),
    .out_tag  (root_tag)
  );

  assign q_col = root_tag.col;
  assign q_line = root_tag.line;
  assign q_tall = root_tag.tall;
  assign q_frame = root_tag.frame;
  assign q_sof = root_tag.sof;

endmodule
