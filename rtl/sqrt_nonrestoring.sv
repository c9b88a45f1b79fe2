module sqrt_nonrestoring #(
  parameter int TAG_WIDTH = 30,
  parameter int FIRST_ITERATIONS = 2,
  parameter int ITERATIONS_PER_STAGE = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 in_live,
  input  logic [22:0]          radicand,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_live,
  output logic [11:0]          root,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // step k takes radicand bits 25-2k and 24-2k and settles root bit 12-k. Its remainder lies in -(2q+1)..2q
  // for the k-bit partial root q, so every adder is cut to k+2 bits.
  logic [23:0] padded;

  assign padded = {1'b0, radicand};

  for (genvar k = 1; k <= 12; k++) begin : step
    localparam int REST = 24 - 2 * k;
    localparam bit REGISTERED = k >= FIRST_ITERATIONS && (k - FIRST_ITERATIONS) % ITERATIONS_PER_STAGE == 0;

    logic [1:0]           pair;
    // the last step only needs the sign
    // verilator lint_off UNUSEDSIGNAL
    logic [k+1:0]         remainder;
    // verilator lint_on UNUSEDSIGNAL
    logic [k-1:0]         partial;
    logic                 live;
    logic [TAG_WIDTH-1:0] tag;
    logic [k-1:0]         partial_out;
    logic                 live_out;
    logic [TAG_WIDTH-1:0] tag_out;

    // add or subtract by the sign of the last remainder
    if (k == 1) begin : first
      assign pair = padded[23:22];
      assign live = in_live;
      assign tag = in_tag;
      assign remainder = {1'b0, pair} - 3'd1;
      assign partial = ~remainder[k+1];
    end else begin : next
      logic [k:0]   last;
      logic [k+1:0] shifted;

      assign last = step[k-1].carry.remainder_out;
      assign pair = step[k-1].carry.rest_out[REST+1:REST];
      assign live = step[k-1].live_out;
      assign tag = step[k-1].tag_out;
      assign shifted = {last[k-1:0], pair};
      assign remainder = last[k] ? shifted + {1'b0, step[k-1].partial_out, 2'b11}
                                 : shifted - {1'b0, step[k-1].partial_out, 2'b01};
      assign partial = {step[k-1].partial_out, ~remainder[k+1]};
    end

    if (REGISTERED) begin : stage
      logic gclk;

      clock_gate u_gate (.clk(clk), .enable(advance), .scan_en(scan_en), .gclk(gclk));

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
          live_out <= 1'b0;
        else
          live_out <= live;
      end

      always_ff @(posedge gclk) begin
        partial_out <= partial;
        tag_out <= tag;
      end
    end else begin : pass
      assign partial_out = partial;
      assign live_out = live;
      assign tag_out = tag;
    end

    // carried to the next step
    if (k < 12) begin : carry
      logic [REST-1:0] rest;
      logic [REST-1:0] rest_out;
      logic [k+1:0]    remainder_out;

      if (k == 1) begin : from_input
        assign rest = padded[REST-1:0];
      end else begin : from_step
        assign rest = step[k-1].carry.rest_out[REST-1:0];
      end

      if (REGISTERED) begin : stored
        always_ff @(posedge stage.gclk) begin
          remainder_out <= remainder;
          rest_out <= rest;
        end
      end else begin : direct
        assign remainder_out = remainder;
        assign rest_out = rest;
      end
    end
  end

  assign out_live = step[12].live_out;
  assign root = step[12].partial_out;
  assign out_tag = step[12].tag_out;

endmodule
