module booth_partial_products #(
  parameter int WIDTH = 34
) (
  input  logic [11:0]          multiplier,
  input  logic [17:0]          multiplicand,
  output logic [6:0][WIDTH-1:0] rows
);

  // Radix-4 digits of the unsigned 12-bit multiplier. The top digit only sees multiplier[11] and is never negative.
  localparam int DIGITS = 7;

  logic [14:0]       extended;
  logic [DIGITS-1:0] negative;

  assign extended = {2'b00, multiplier, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [18:0] magnitude;
    logic [18:0] product;
    logic [18:0] field;

    assign triplet = extended[2 * j +: 3];

    // booth encoder
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet == 3'b011) | (triplet == 3'b100);
    assign negative[j] = triplet[2] & ~(triplet[1] & triplet[0]);

    // partial product in one's complement
    always_comb begin
      magnitude = 19'd0;
      if (one)
        magnitude = {multiplicand[17], multiplicand};
      else if (two)
        magnitude = {multiplicand, 1'b0};
    end

    assign product = magnitude ^ {19{negative[j]}};

    // The sign bit is inverted instead of extended. Every row then carries an extra 2^18 at its own weight, which the
    // caller cancels with one constant row.
    assign field = {~product[18], product[17:0]};

    // the +1 that completes a negative digit rides in the free bit below the next row
    if (j == 0) begin : first
      assign rows[j] = WIDTH'(field);
    end else begin : later
      assign rows[j] = (WIDTH'(field) << (2 * j)) | (WIDTH'(negative[j - 1]) << (2 * j - 2));
    end
  end

endmodule
