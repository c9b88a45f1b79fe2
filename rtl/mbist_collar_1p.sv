module mbist_collar_1p #(
  parameter int                ADDR_BITS = 6,
  parameter int                COMPARE_BITS = 64,
  parameter logic [63:0]       COMPARE_MASK = '1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    mbist_active,
  input  logic                    mbist_go,
  input  logic [2:0]              mbist_element,
  input  logic                    mbist_checker,
  output logic                    mbist_finished,
  output logic                    mbist_error,
  input  logic [COMPARE_BITS-1:0] rd_data,
  output logic                    bist_sel,
  output logic                    bist_en,
  output logic [ADDR_BITS-1:0]    bist_addr,
  output logic [63:0]             bist_data,
  output logic [63:0]             bist_mask,
  output logic                    bist_a_men,
  output logic                    bist_a_wen,
  output logic                    bist_a_ren
);

  localparam int WIDTH = 64;
  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = '1;

  function automatic logic descending(input logic [2:0] code);
    return code == 3'd3 || code == 3'd4 || code == 3'd5;
  endfunction

  // the collar clock runs from the test start until the guard has closed
  // It also runs in reset, so that every collar flop takes its reset at a clock edge in a simulation that starts
  // with the synchronized reset already low and so never sees it fall.
  logic collar_clk;

  clock_gate u_collar_gate (
    .clk     (clk),
    .enable  (mbist_active | bist_sel | ~rst_n),
    .scan_en (scan_en),
    .gclk    (collar_clk)
  );

  // guards around BIST_EN
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      bist_sel <= mbist_active | bist_en;
      bist_en <= mbist_active & bist_sel;
    end
  end

  // element taken at go
  logic [2:0] element;
  logic       checkerboard;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      checkerboard <= 1'b0;
    end else if (mbist_go) begin
      element <= mbist_element;
      checkerboard <= mbist_checker;
    end
  end

  // element table, pairs are {odd bits, even bits}
  // A read-first element reads, writes and reads the written word again at each address (March C+).
  logic [1:0] last_step;
  logic       read_first;
  logic [1:0] write_invert;
  logic [1:0] write_mask;
  logic [1:0] read_invert;

  always_comb begin
    last_step = 2'd2;
    read_first = 1'b1;
    write_invert = 2'b00;
    write_mask = 2'b11;
    read_invert = 2'b00;
    case (element)
      3'd0: begin
        last_step = 2'd0;
        read_first = 1'b0;
      end
      3'd1, 3'd3: write_invert = 2'b11;
      3'd2, 3'd4: read_invert = 2'b11;
      3'd5: last_step = 2'd0;
      3'd6: begin
        last_step = 2'd1;
        read_first = 1'b0;
        write_invert = 2'b11;
        write_mask = 2'b01;
        read_invert = 2'b01;
      end
      default: begin
        last_step = 2'd1;
        read_first = 1'b0;
        write_invert = 2'b10;
        write_mask = 2'b10;
        read_invert = 2'b11;
      end
    endcase
  end

  // address walk, one operation a cycle
  logic                 running;
  logic [1:0]           step;
  logic [ADDR_BITS-1:0] address;
  logic                 address_end;
  logic                 reading;
  logic                 writing;
  logic [1:0]           step_invert;

  assign address_end = descending(element) ? address == '0 : address == LAST_ADDRESS;
  assign reading = running & (read_first ? step != 2'd1 : step == 2'd1);
  assign writing = running & ~reading;
  assign step_invert = (read_first && step == 2'd2) ? write_invert : read_invert;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 2'd0;
      address <= '0;
    end else if (mbist_go) begin
      running <= 1'b1;
      step <= 2'd0;
      address <= descending(mbist_element) ? LAST_ADDRESS : '0;
    end else if (running) begin
      if (step == last_step) begin
        step <= 2'd0;
        if (address_end)
          running <= 1'b0;
        else if (descending(element))
          address <= address - 1'b1;
        else
          address <= address + 1'b1;
      end else begin
        step <= step + 2'd1;
      end
    end
  end

  // registers at the BIST pins
  logic       pattern;
  logic [1:0] data_upper;
  logic [1:0] data_lower;
  logic [1:0] mask_bits;
  logic [1:0] pin_invert;

  assign pattern = checkerboard & (address[1] ^ address[0]);

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
      bist_a_men <= 1'b0;
      bist_a_wen <= 1'b0;
      bist_a_ren <= 1'b0;
      data_upper <= 2'b00;
      data_lower <= 2'b00;
      mask_bits <= 2'b00;
      pin_invert <= 2'b00;
    end else begin
      bist_addr <= address;
      pin_invert <= step_invert;
      bist_a_men <= reading | writing;
      bist_a_wen <= writing;
      bist_a_ren <= reading;
      if (writing) begin
        data_upper <= {2{pattern}} ^ write_invert;
        data_lower <= {2{checkerboard ^ pattern}} ^ write_invert;
        mask_bits <= write_mask;
      end
    end
  end

  for (genvar d = 0; d < WIDTH; d++) begin : pin_bit
    assign bist_data[d] = (d >= WIDTH / 2) ? data_upper[d % 2] : data_lower[d % 2];
    assign bist_mask[d] = mask_bits[d % 2];
  end

  // read compare, two edges behind the read on the pins
  logic [1:0]              read_valid;
  logic [1:0]              read_pattern;
  logic [1:0]              read_polarity [2];
  logic [COMPARE_BITS-1:0] expected;
  logic                    mismatch;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
      read_pattern <= 2'b00;
      read_polarity[0] <= 2'b00;
      read_polarity[1] <= 2'b00;
    end else begin
      read_valid <= {read_valid[0], bist_a_ren};
      read_pattern <= {read_pattern[0], checkerboard & (bist_addr[1] ^ bist_addr[0])};
      read_polarity[0] <= pin_invert;
      read_polarity[1] <= read_polarity[0];
    end
  end

  for (genvar d = 0; d < COMPARE_BITS; d++) begin : expected_bit
    if (d >= WIDTH / 2) begin : upper
      assign expected[d] = read_pattern[1] ^ read_polarity[1][d % 2];
    end else begin : lower
      assign expected[d] = read_pattern[1] ^ checkerboard ^ read_polarity[1][d % 2];
    end
  end

  // bits that the function never reads are left out of the compare
  assign mismatch = |((rd_data ^ expected) & COMPARE_MASK[COMPARE_BITS-1:0]);

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_error <= 1'b0;
      mbist_finished <= 1'b1;
    end else begin
      if (!mbist_active)
        mbist_error <= 1'b0;
      else if (read_valid[1] && mismatch)
        mbist_error <= 1'b1;

      if (mbist_go)
        mbist_finished <= 1'b0;
      else
        mbist_finished <= ~running & ~bist_a_ren & ~(|read_valid);
    end
  end

endmodule
