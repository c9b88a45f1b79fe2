module csa_tree #(
  parameter int ROWS = 57,
  parameter int WIDTH = 34
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level takes its rows in groups of four into 4:2 compressors. A group of three left over goes through a
  // 3:2 compressor, and one or two left over rows wait for the next level.
  function automatic int rows_after(input int count);
    return (count / 4) * 2 + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic int level_count(input int count);
    int levels;
    int remaining;
    levels = 0;
    remaining = count;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at_level(input int level);
    int remaining;
    remaining = ROWS;
    for (int l = 0; l < level; l++)
      remaining = rows_after(remaining);
    return remaining;
  endfunction

  function automatic int level_base(input int level);
    int base;
    int remaining;
    base = 0;
    remaining = ROWS;
    for (int l = 0; l < level; l++) begin
      base += remaining;
      remaining = rows_after(remaining);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam int NODES = level_base(LEVELS) + 2;

  // rows of every level, level 0 first
  logic [WIDTH-1:0] node [NODES];

  for (genvar r = 0; r < ROWS; r++) begin : input_row
    assign node[r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN_COUNT = rows_at_level(l);
    localparam int IN_BASE = level_base(l);
    localparam int OUT_BASE = level_base(l + 1);
    localparam int GROUPS = IN_COUNT / 4;
    localparam int LEFT = IN_COUNT % 4;
    localparam int LEFT_IN = IN_BASE + 4 * GROUPS;
    localparam int LEFT_OUT = OUT_BASE + 2 * GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      csa_4to2 #(
        .WIDTH (WIDTH)
      ) u_compressor (
        .a     (node[IN_BASE + 4 * g]),
        .b     (node[IN_BASE + 4 * g + 1]),
        .c     (node[IN_BASE + 4 * g + 2]),
        .d     (node[IN_BASE + 4 * g + 3]),
        .sum   (node[OUT_BASE + 2 * g]),
        .carry (node[OUT_BASE + 2 * g + 1])
      );
    end

    if (LEFT == 3) begin : triple
      csa_3to2 #(
        .WIDTH (WIDTH)
      ) u_compressor (
        .a     (node[LEFT_IN]),
        .b     (node[LEFT_IN + 1]),
        .c     (node[LEFT_IN + 2]),
        .sum   (node[LEFT_OUT]),
        .carry (node[LEFT_OUT + 1])
      );
    end else begin : wait_rows
      for (genvar k = 0; k < LEFT; k++) begin : row
        assign node[LEFT_OUT + k] = node[LEFT_IN + k];
      end
    end
  end

  assign sum = node[NODES - 2];
  assign carry = node[NODES - 1];

endmodule
