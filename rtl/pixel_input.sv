module pixel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // test_mode is part of the common unit ports and has no use here
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_sof,
  input  logic [11:0] pix_data,
  input  logic        cfg_ready,
  input  logic        mbist_hold,

  output logic        advance,
  output logic        frame_start,
  output logic        p1_live,
  output logic [11:0] p1_pixel,
  output logic [8:0]  p1_col,
  output logic [11:0] p1_line,
  output logic        p1_tall,
  output logic [7:0]  p1_frame,
  output logic        p1_sof,
  output logic [31:0] frame_count
);

  // port registers
  logic        port_valid;
  logic        port_sol;
  logic        port_sof;
  logic [11:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sol <= 1'b0;
      port_sof <= 1'b0;
    end else begin
      port_valid <= pix_valid;
      port_sol <= pix_sol;
      port_sof <= pix_sof;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pix_data;
  end

  // acceptance
  logic in_frame;

  assign advance = port_valid & (in_frame | (port_sof & cfg_ready)) & ~mbist_hold;
  assign frame_start = advance & port_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_frame <= 1'b0;
    else if (frame_start)
      in_frame <= 1'b1;
  end

  // P1 tagged pixel
  logic p1_clk;

  clock_gate u_p1_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (p1_clk)
  );

  always_ff @(posedge p1_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_live <= 1'b0;
      p1_sof <= 1'b0;
      p1_col <= 9'd0;
    end else begin
      p1_live <= 1'b1;
      p1_sof <= port_sof;
      if (port_sof || port_sol)
        p1_col <= 9'd0;
      else
        p1_col <= p1_col + 9'd1;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_pixel <= port_data;
  end

  // line tag, modulo 4,096, and a flag set from the line after line 4,095 to the end of the frame, so that the
  // units can tell the first lines of a frame from the lines after a wrap of the tag
  logic line_load;
  logic line_clk;

  assign line_load = advance & (port_sof | port_sol);

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_load),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_line <= 12'd0;
      p1_tall <= 1'b0;
    end else if (port_sof) begin
      p1_line <= 12'd0;
      p1_tall <= 1'b0;
    end else begin
      p1_line <= p1_line + 12'd1;
      if (&p1_line)
        p1_tall <= 1'b1;
    end
  end

  // frame tag and count
  // the upper half of the frame count steps on a registered carry, so that port_sof starts a 16-bit chain only
  logic        frame_clk;
  logic        frame_carry;
  logic [15:0] frame_count_lower;
  logic [15:0] frame_count_upper;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_frame <= 8'd0;
      frame_count_lower <= 16'd0;
      frame_carry <= 1'b0;
    end else begin
      p1_frame <= frame_count_lower[7:0];
      frame_count_lower <= frame_count_lower + 16'd1;
      frame_carry <= frame_count_lower == 16'hfffe;
    end
  end

  logic frame_upper_load;
  logic frame_upper_clk;

  assign frame_upper_load = frame_start & frame_carry;

  clock_gate u_frame_upper_gate (
    .clk     (clk),
    .enable  (frame_upper_load),
    .scan_en (scan_en),
    .gclk    (frame_upper_clk)
  );

  always_ff @(posedge frame_upper_clk or negedge rst_n) begin
    if (!rst_n)
      frame_count_upper <= 16'd0;
    else
      frame_count_upper <= frame_count_upper + 16'd1;
  end

  assign frame_count = {frame_count_upper, frame_count_lower};

endmodule
