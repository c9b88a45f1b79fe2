module line_buffer #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               advance,

  input  logic               p1_live,
  input  logic [11:0]        p1_pixel,
  input  logic [8:0]         p1_col,
  input  logic [11:0]        p1_line,
  input  logic               p1_tall,
  input  logic [7:0]         p1_frame,
  input  logic               p1_sof,

  output logic               l2_live,
  output logic [8:0]         l2_col,

  output logic               w_live,
  output logic [11:0]        w_pixel,
  output logic [TAPS*12-1:0] w_taps,
  output logic [8:0]         w_col,
  output logic [11:0]        w_line,
  output logic               w_tall,
  output logic [7:0]         w_frame,
  output logic               w_sof,

  input  logic               mbist_active,
  input  logic               mbist_go,
  input  logic [2:0]         mbist_element,
  input  logic               mbist_checker,
  output logic               mbist_finished_lb,
  output logic               mbist_error_lb
);

  // tap offsets (column, line) in tap order
  function automatic int tap_column_offset(input int tap);
    case (tap)
      0: return -1;
      1: return 0;
      2: return -1;
      3: return 1;
      4: return -2;
      5: return 0;
      6: return -2;
      7: return 2;
      8: return -1;
      default: return 1;
    endcase
  endfunction

  function automatic int tap_line_offset(input int tap);
    case (tap)
      0, 4: return 0;
      1, 2, 3, 6, 7: return -1;
      default: return -2;
    endcase
  endfunction

  // leftmost column offset used on a line above, column x at least
  function automatic int leftmost(input int line);
    int lowest;
    lowest = 0;
    for (int t = 0; t < TAPS; t++)
      if (tap_line_offset(t) == line && tap_column_offset(t) < lowest)
        lowest = tap_column_offset(t);
    return lowest;
  endfunction

  // history entries from column x+1 down to the leftmost tap
  localparam int ABOVE_DEPTH = 2 - leftmost(-1);
  localparam int SECOND_DEPTH = 2 - leftmost(-2);

  // stage clocks
  logic l1_clk;
  logic l2_clk;
  logic w_clk;

  clock_gate u_l1_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (l1_clk)
  );

  clock_gate u_l2_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (l2_clk)
  );

  clock_gate u_w_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  // LB word w: columns 2w (31:0) and 2w+1 (63:32), each [11:0] line y-1 and [23:12] line y-2
  logic [11:0] l2_pixel;
  logic [11:0] l2_line;
  logic        l2_tall;
  logic [7:0]  l2_frame;
  logic        l2_sof;
  logic        l1_live;
  logic [11:0] l1_pixel;
  logic [8:0]  l1_col;
  logic        access;
  logic        write;
  logic [7:0]  address;
  logic        capture;
  logic [63:0] write_word;
  // the top byte of each column is never written
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] next_column;
  logic [11:0] above [ABOVE_DEPTH];
  logic [11:0] second [SECOND_DEPTH];
  logic [11:0] left_second;

  // one access per pixel as it leaves P1
  // An even column 2k reads word k+1, one word ahead, and an odd column 2w+1 writes word w. The address wraps, and
  // column 510 reads word 0 for the first two pixels of the next line.
  assign access = advance & p1_live;
  assign write = p1_col[0];
  assign address = p1_col[8:1] + {7'd0, ~p1_col[0]};

  // The captured word still holds word w while column 2w+1 is in P1, and gives the line above of both columns.
  assign write_word = {8'd0, read_word[43:32], p1_pixel, 8'd0, read_word[11:0], l1_pixel};

  // capture at the advance after a read only
  // A write holds REN low and DOUT keeps the word read, so the capture flops need not load again for the odd column.
  assign capture = advance & l1_live & ~l1_col[0];

  logic        bist_sel;
  logic        bist_en;
  logic [7:0]  bist_addr;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;

  sram_1p_256x64 u_lb (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .en         (access),
    .we         (write),
    .addr       (address),
    .wr_data    (write_word),
    .capture_en (capture),
    .rd_data    (read_word),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_mask  (bist_mask),
    .bist_a_men (bist_a_men),
    .bist_a_wen (bist_a_wen),
    .bist_a_ren (bist_a_ren)
  );

  // memory test, on the bits that the window reads
  mbist_collar_1p #(
    .ADDR_BITS    (8),
    .COMPARE_BITS (56),
    .COMPARE_MASK (64'h00FF_FFFF_00FF_FFFF)
  ) u_mbist_lb (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (mbist_finished_lb),
    .mbist_error    (mbist_error_lb),
    .rd_data        (read_word[55:0]),
    .bist_sel       (bist_sel),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_mask      (bist_mask),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren)
  );

  // L1 access in flight
  logic [11:0] l1_line;
  logic        l1_tall;
  logic [7:0]  l1_frame;
  logic        l1_sof;

  always_ff @(posedge l1_clk or negedge rst_n) begin
    if (!rst_n)
      l1_live <= 1'b0;
    else
      l1_live <= p1_live;
  end

  always_ff @(posedge l1_clk) begin
    l1_pixel <= p1_pixel;
    l1_col <= p1_col;
    l1_line <= p1_line;
    l1_tall <= p1_tall;
    l1_frame <= p1_frame;
    l1_sof <= p1_sof;
  end

  // L2 read word captured
  always_ff @(posedge l2_clk or negedge rst_n) begin
    if (!rst_n)
      l2_live <= 1'b0;
    else
      l2_live <= l1_live;
  end

  always_ff @(posedge l2_clk) begin
    l2_pixel <= l1_pixel;
    l2_col <= l1_col;
    l2_line <= l1_line;
    l2_tall <= l1_tall;
    l2_frame <= l1_frame;
    l2_sof <= l1_sof;
  end

  // column x+2 from the half that the parity selects
  assign next_column = l2_col[0] ? read_word[55:32] : read_word[23:0];

  // window, zeroed outside the frame; after a wrap of the line tag every line above lies inside
  logic [TAPS-1:0][11:0] window;

  for (genvar t = 0; t < TAPS; t++) begin : tap
    localparam int DX = tap_column_offset(t);
    localparam int DY = tap_line_offset(t);

    logic [11:0] source;
    logic        column_inside;
    logic        line_inside;

    if (DY == 0 && DX == -1) begin : previous_pixel
      assign source = w_pixel;
    end else if (DY == 0) begin : second_previous_pixel
      assign source = left_second;
    end else if (DY == -1 && DX == 2) begin : read_column
      assign source = next_column[11:0];
    end else if (DY == -1) begin : line_above
      assign source = above[1 - DX];
    end else begin : second_line
      assign source = second[1 - DX];
    end

    if (DX < 0) begin : left_edge
      assign column_inside = l2_col >= 9'(-DX);
    end else if (DX > 0) begin : right_edge
      assign column_inside = l2_col <= 9'(511 - DX);
    end else begin : centre_column
      assign column_inside = 1'b1;
    end

    if (DY < 0) begin : top_edge
      assign line_inside = l2_tall | (l2_line >= 12'(-DY));
    end else begin : same_line
      assign line_inside = 1'b1;
    end

    assign window[t] = (column_inside & line_inside) ? source : 12'd0;
  end

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n)
      w_live <= 1'b0;
    else
      w_live <= l2_live;
  end

  always_ff @(posedge w_clk) begin
    w_pixel <= l2_pixel;
    w_taps <= window;
    w_col <= l2_col;
    w_line <= l2_line;
    w_tall <= l2_tall;
    w_frame <= l2_frame;
    w_sof <= l2_sof;
  end

  // column history
  always_ff @(posedge w_clk) begin
    above[0] <= next_column[11:0];
    for (int k = 1; k < ABOVE_DEPTH; k++)
      above[k] <= above[k - 1];
    second[0] <= next_column[23:12];
    for (int k = 1; k < SECOND_DEPTH; k++)
      second[k] <= second[k - 1];
    left_second <= w_pixel;
  end

endmodule
