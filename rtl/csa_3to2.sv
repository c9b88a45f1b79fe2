module csa_3to2 #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  assign carry[0] = 1'b0;

  for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
    assign sum[i] = a[i] ^ b[i] ^ c[i];

    // the carry out of the top bit is dropped, so the rows add modulo 2^WIDTH
    if (i < WIDTH - 1) begin : carry_out
      assign carry[i + 1] = (a[i] & b[i]) | (a[i] & c[i]) | (b[i] & c[i]);
    end
  end

endmodule
