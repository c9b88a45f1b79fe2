module csa_4to2 #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // carry passed sideways from bit i to bit i+1 inside the row
  logic [WIDTH-1:0] side;

  assign side[0] = 1'b0;
  assign carry[0] = 1'b0;

  for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
    logic pair;
    logic all_four;

    assign pair = a[i] ^ b[i];
    assign all_four = pair ^ c[i] ^ d[i];
    assign sum[i] = all_four ^ side[i];

    if (i < WIDTH - 1) begin : carry_out
      assign side[i + 1] = pair ? c[i] : a[i];
      assign carry[i + 1] = all_four ? side[i] : d[i];
    end
  end

endmodule
