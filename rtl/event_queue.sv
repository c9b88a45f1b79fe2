module event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // the pushes come qualified by advance, and test_mode has no use here
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic        advance,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        push0,
  input  logic        push1,
  input  logic [63:0] event0,
  input  logic [63:0] event1,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  output logic [31:0] event_count,
  output logic [31:0] drop_count
);

  // seven entries wait behind the port register, which holds the eighth event
  localparam int ENTRIES = 7;

  function automatic logic [2:0] wrap(input logic [3:0] index);
    return (index >= 4'(ENTRIES)) ? 3'(index - 4'(ENTRIES)) : index[2:0];
  endfunction

  logic [2:0] waiting;
  logic [2:0] read_index;
  logic [2:0] write_index;
  logic [3:0] held;

  assign held = 4'(waiting) + 4'(evt_valid);

  // acceptance against the fill at the start of the cycle
  logic       accept0;
  logic       accept1;
  logic [1:0] accepted;
  logic [1:0] dropped;

  assign accept0 = push0 && (held < 4'd8);
  assign accept1 = push1 && (held + 4'(accept0) < 4'd8);
  assign accepted = 2'(accept0) + 2'(accept1);
  assign dropped = 2'(push0 && !accept0) + 2'(push1 && !accept1);

  // entry writes in signature order
  logic [2:0]  second_index;
  logic [63:0] first_event;
  logic        second_write;

  assign second_index = wrap(4'(write_index) + 4'd1);
  assign first_event = accept0 ? event0 : event1;
  assign second_write = accept0 && accept1;

  // the eighth slot only pads the read mux, since read_index never reaches it
  logic [63:0] entry [8];

  assign entry[7] = 64'd0;

  for (genvar i = 0; i < ENTRIES; i++) begin : slot
    logic        first_here;
    logic        second_here;
    logic        gclk;
    logic [63:0] word;

    assign first_here = (accept0 || accept1) && (write_index == 3'(i));
    assign second_here = second_write && (second_index == 3'(i));

    clock_gate u_gate (.clk(clk), .enable(first_here || second_here), .scan_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      word <= first_here ? first_event : event1;
    end

    assign entry[i] = word;
  end

  // port register
  logic load;
  logic transfer;
  logic gclk_port;

  assign transfer = evt_valid && evt_ready;
  assign load = (waiting != 3'd0) && (!evt_valid || evt_ready);

  clock_gate u_gate_port (.clk(clk), .enable(load), .scan_en(scan_en), .gclk(gclk_port));

  always_ff @(posedge gclk_port or negedge rst_n) begin
    if (!rst_n)
      evt_data <= 64'd0;
    else
      evt_data <= entry[read_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      waiting <= 3'd0;
      read_index <= 3'd0;
      write_index <= 3'd0;
    end else begin
      evt_valid <= load || (evt_valid && !evt_ready);
      waiting <= waiting + 3'(accepted) - 3'(load);
      write_index <= wrap(4'(write_index) + 4'(accepted));
      if (load)
        read_index <= wrap(4'(read_index) + 4'd1);
    end
  end

  // counters
  // transfers and drops are counted one cycle late to keep evt_ready and the pushes off the 32-bit adders
  logic       recent_transfer;
  logic [1:0] recent_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_transfer <= 1'b0;
      recent_drops <= 2'd0;
    end else begin
      recent_transfer <= transfer;
      recent_drops <= dropped;
    end
  end

  // event count
  // the upper half steps on a registered carry, so that recent_transfer starts a 16-bit chain only
  logic        event_clk;
  logic        event_carry;
  logic [15:0] event_count_lower;
  logic [15:0] event_count_upper;

  clock_gate u_event_gate (.clk(clk), .enable(recent_transfer), .scan_en(scan_en), .gclk(event_clk));

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count_lower <= 16'd0;
      event_carry <= 1'b0;
    end else begin
      event_count_lower <= event_count_lower + 16'd1;
      event_carry <= event_count_lower == 16'hfffe;
    end
  end

  logic event_upper_load;
  logic event_upper_clk;

  assign event_upper_load = recent_transfer & event_carry;

  clock_gate u_event_upper_gate (.clk(clk), .enable(event_upper_load), .scan_en(scan_en), .gclk(event_upper_clk));

  always_ff @(posedge event_upper_clk or negedge rst_n) begin
    if (!rst_n)
      event_count_upper <= 16'd0;
    else
      event_count_upper <= event_count_upper + 16'd1;
  end

  assign event_count = {event_count_upper, event_count_lower};

  // drop count
  // the count stops once bit 31 is set, at 0x8000_0000 or 0x8000_0001, and so never wraps
  logic drop_load;
  logic drop_clk;

  assign drop_load = (recent_drops != 2'd0) & ~drop_count[31];

  clock_gate u_drop_gate (.clk(clk), .enable(drop_load), .scan_en(scan_en), .gclk(drop_clk));

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n)
      drop_count <= 32'd0;
    else
      drop_count <= drop_count + 32'(recent_drops);
  end

endmodule
