module residual_lines (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         advance,
  input  logic         r_live,
  input  logic [9:0]   r_res,
  input  logic [8:0]   r_col,
  input  logic [11:0]  r_line,
  input  logic         r_tall,
  input  logic [7:0]   r_frame,
  input  logic         r_sof,
  output logic         m_live,
  output logic [249:0] m_win,
  output logic [8:0]   m_col,
  output logic [11:0]  m_line,
  output logic [7:0]   m_frame,
  output logic         m_sof,
  output logic         n_live,
  output logic [9:0]   n_new,
  output logic [9:0]   n_old,
  output logic [8:0]   n_col,
  output logic [11:0]  n_line,
  output logic         n_tall,
  output logic [7:0]   n_frame,
  output logic         n_sof,
  input  logic         mbist_active,
  input  logic         mbist_go,
  input  logic [2:0]   mbist_element,
  input  logic         mbist_checker,
  output logic         mbist_finished_rl0,
  output logic         mbist_error_rl0,
  output logic         mbist_finished_rl1,
  output logic         mbist_error_rl1
);

  // tall: the line tag has wrapped in this frame; only the noise path reads it
  typedef struct packed {
    logic        sof;
    logic [7:0]  frame;
    logic        tall;
    logic [11:0] line;
    logic [8:0]  col;
  } pixel_tag_t;

  logic gclk_l0;
  logic gclk_l1;
  logic gclk_l2;
  logic gclk_l3;

  clock_gate u_gate_l0 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_l0));
  clock_gate u_gate_l1 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_l1));
  clock_gate u_gate_l2 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_l2));
  clock_gate u_gate_l3 (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk_l3));

  // l0, register between the halves
  logic       l0_live;
  logic [9:0] l0_res;
  pixel_tag_t l0_tag;

  always_ff @(posedge gclk_l0 or negedge rst_n) begin
    if (!rst_n)
      l0_live <= 1'b0;
    else
      l0_live <= r_live;
  end

  always_ff @(posedge gclk_l0) begin
    l0_res <= r_res;
    l0_tag <= '{sof: r_sof, frame: r_frame, tall: r_tall, line: r_line, col: r_col};
  end

  // l1
  logic       l1_live;
  logic [9:0] l1_res;
  pixel_tag_t l1_tag;

  always_ff @(posedge gclk_l1 or negedge rst_n) begin
    if (!rst_n)
      l1_live <= 1'b0;
    else
      l1_live <= l0_live;
  end

  always_ff @(posedge gclk_l1) begin
    l1_res <= l0_res;
    l1_tag <= l0_tag;
  end

  // l2, slot stage of both line memories
  logic       l2_live;
  logic [9:0] l2_res;
  pixel_tag_t l2_tag;

  always_ff @(posedge gclk_l2 or negedge rst_n) begin
    if (!rst_n)
      l2_live <= 1'b0;
    else
      l2_live <= l1_live;
  end

  always_ff @(posedge gclk_l2) begin
    l2_res <= l1_res;
    l2_tag <= l1_tag;
  end

  // new window column, from the half of the captured word that holds this column
  // rows above the frame still hold the last frame, which only unscored windows can see
  // the top bits of each half stay zero
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]     rl0_rd_data;
  logic [63:0]     rl1_rd_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [29:0]     rl0_above;
  logic [19:0]     rl1_above;
  logic [4:0][9:0] new_column;

  assign rl0_above = l2_tag.col[0] ? rl0_rd_data[61:32] : rl0_rd_data[29:0];
  assign rl1_above = l2_tag.col[0] ? rl1_rd_data[51:32] : rl1_rd_data[19:0];

  assign new_column[0] = l2_res;
  assign new_column[1] = rl0_above[9:0];
  assign new_column[2] = rl0_above[19:10];
  assign new_column[3] = rl0_above[29:20];
  assign new_column[4] = rl1_above[9:0];

  // l3, window[dy][dx] = e(x-dx, y-dy)
  logic                 l3_live;
  pixel_tag_t           l3_tag;
  logic [4:0][4:0][9:0] window;
  logic [9:0]           l3_old;

  always_ff @(posedge gclk_l3 or negedge rst_n) begin
    if (!rst_n)
      l3_live <= 1'b0;
    else
      l3_live <= l2_live;
  end

  always_ff @(posedge gclk_l3) begin
    l3_tag <= l2_tag;
    l3_old <= rl1_above[19:10];
    for (int dy = 0; dy < 5; dy++) begin
      window[dy][0] <= new_column[dy];
      for (int dx = 1; dx < 5; dx++)
        window[dy][dx] <= window[dy][dx-1];
    end
  end

  // line memories, rl0 for lines y-1 to y-3 and rl1 for y-4 and y-5, two columns a word
  // A pixel leaving l2 at an even column reads the word of the next column pair, and one at an odd column writes
  // its own pair. The even column of that pair has just moved to l3, so its new column is taken from window[*][0].
  logic       rl_enable;
  logic       rl_write;
  logic [7:0] rl_address;
  logic       rl_capture;

  assign rl_enable = advance & l2_live;
  assign rl_write = l2_tag.col[0];
  assign rl_address = l2_tag.col[8:1] + {7'd0, ~l2_tag.col[0]};

  // the captured word changes only at the advance after a read, which an even column at l3 marks
  assign rl_capture = advance & l3_live & ~l3_tag.col[0];

  logic [63:0] rl0_wr_data;
  logic [63:0] rl1_wr_data;

  assign rl0_wr_data = {2'd0, new_column[2], new_column[1], new_column[0],
                        2'd0, window[2][0], window[1][0], window[0][0]};
  assign rl1_wr_data = {12'd0, new_column[4], new_column[3], 12'd0, window[4][0], window[3][0]};

  logic        rl0_bist_sel;
  logic        rl0_bist_en;
  logic [7:0]  rl0_bist_addr;
  logic [63:0] rl0_bist_data;
  logic [63:0] rl0_bist_mask;
  logic        rl0_bist_a_men;
  logic        rl0_bist_a_wen;
  logic        rl0_bist_a_ren;
  logic        rl1_bist_sel;
  logic        rl1_bist_en;
  logic [7:0]  rl1_bist_addr;
  logic [63:0] rl1_bist_data;
  logic [63:0] rl1_bist_mask;
  logic        rl1_bist_a_men;
  logic        rl1_bist_a_wen;
  logic        rl1_bist_a_ren;

  sram_1p_256x64 u_rl0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .en         (rl_enable),
    .we         (rl_write),
    .addr       (rl_address),
    .wr_data    (rl0_wr_data),
    .capture_en (rl_capture),
    .rd_data    (rl0_rd_data),
    .bist_sel   (rl0_bist_sel),
    .bist_en    (rl0_bist_en),
    .bist_addr  (rl0_bist_addr),
    .bist_data  (rl0_bist_data),
    .bist_mask  (rl0_bist_mask),
    .bist_a_men (rl0_bist_a_men),
    .bist_a_wen (rl0_bist_a_wen),
    .bist_a_ren (rl0_bist_a_ren)
  );

  sram_1p_256x64 u_rl1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .en         (rl_enable),
    .we         (rl_write),
    .addr       (rl_address),
    .wr_data    (rl1_wr_data),
    .capture_en (rl_capture),
    .rd_data    (rl1_rd_data),
    .bist_sel   (rl1_bist_sel),
    .bist_en    (rl1_bist_en),
    .bist_addr  (rl1_bist_addr),
    .bist_data  (rl1_bist_data),
    .bist_mask  (rl1_bist_mask),
    .bist_a_men (rl1_bist_a_men),
    .bist_a_wen (rl1_bist_a_wen),
    .bist_a_ren (rl1_bist_a_ren)
  );

  // memory test, on the bits that the window reads
  mbist_collar_1p #(
    .ADDR_BITS    (8),
    .COMPARE_BITS (62),
    .COMPARE_MASK (64'h3FFF_FFFF_3FFF_FFFF)
  ) u_mbist_rl0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (mbist_finished_rl0),
    .mbist_error    (mbist_error_rl0),
    .rd_data        (rl0_rd_data[61:0]),
    .bist_sel       (rl0_bist_sel),
    .bist_en        (rl0_bist_en),
    .bist_addr      (rl0_bist_addr),
    .bist_data      (rl0_bist_data),
    .bist_mask      (rl0_bist_mask),
    .bist_a_men     (rl0_bist_a_men),
    .bist_a_wen     (rl0_bist_a_wen),
    .bist_a_ren     (rl0_bist_a_ren)
  );

  mbist_collar_1p #(
    .ADDR_BITS    (8),
    .COMPARE_BITS (52),
    .COMPARE_MASK (64'h000F_FFFF_000F_FFFF)
  ) u_mbist_rl1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (mbist_finished_rl1),
    .mbist_error    (mbist_error_rl1),
    .rd_data        (rl1_rd_data[51:0]),
    .bist_sel       (rl1_bist_sel),
    .bist_en        (rl1_bist_en),
    .bist_addr      (rl1_bist_addr),
    .bist_data      (rl1_bist_data),
    .bist_mask      (rl1_bist_mask),
    .bist_a_men     (rl1_bist_a_men),
    .bist_a_wen     (rl1_bist_a_wen),
    .bist_a_ren     (rl1_bist_a_ren)
  );

  // outputs
  assign m_live = l3_live;
  assign m_win = window;
  assign m_col = l3_tag.col;
  assign m_line = l3_tag.line;
  assign m_frame = l3_tag.frame;
  assign m_sof = l3_tag.sof;

  assign n_live = l3_live;
  assign n_new = window[0][0];
  assign n_old = l3_old;
  assign n_col = l3_tag.col;
  assign n_line = l3_tag.line;
  assign n_tall = l3_tag.tall;
  assign n_frame = l3_tag.frame;
  assign n_sof = l3_tag.sof;

endmodule
