module flag_terms (
  input logic        rst_n,
  input logic        e4_clk,
  input logic        r_live,
  input logic [8:0]  r_col,
  input logic        e0_live,
  input logic [4:0]  e0_zone,
  input logic        w_live,
  input logic [4:0]  w_zone,
  input logic        retiring_pending,
  input logic [4:0]  retiring_zone,
  input logic [31:0] fresh,
  input logic        hit_active,
  input logic        hit_retiring,
  input logic        swap,
  input logic        w_fresh
);

  // E4 copies as release 1.1 kept them
  logic       e4_live;
  logic [4:0] e4_zone;

  always_ff @(posedge e4_clk or negedge rst_n) begin
    if (!rst_n)
      e4_live <= 1'b0;
    else
      e4_live <= r_live;
  end

  always_ff @(posedge e4_clk) begin
    e4_zone <= r_col[8:4];
  end

  // release 1.1 terms
  logic hit_active_term;
  logic hit_retiring_term;
  logic swap_term;
  logic w_fresh_term;

  assign hit_active_term = e4_live & e0_live & (e4_zone == e0_zone);
  assign hit_retiring_term = e4_live & retiring_pending & ~hit_active_term & (e4_zone == retiring_zone);
  assign swap_term = w_live & (~e0_live | (w_zone != e0_zone));
  assign w_fresh_term = fresh[w_zone];

  // one flag a run
  always_comb begin
`ifdef FLAG_HIT_ACTIVE
    hit_active_equal: assert (hit_active == hit_active_term);
`endif
`ifdef FLAG_HIT_RETIRING
    hit_retiring_equal: assert (hit_retiring == hit_retiring_term);
`endif
`ifdef FLAG_SWAP
    swap_equal: assert (swap == swap_term);
`endif
`ifdef FLAG_W_FRESH
    w_fresh_equal: assert (w_fresh == w_fresh_term);
`endif
  end

endmodule
