module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int Words = 256;
  localparam int Width = 64;

  localparam int FaultNone = 0;
  localparam int FaultStuck0 = 1;
  localparam int FaultStuck1 = 2;
  localparam int FaultAlias = 3;
  localparam int FaultRowCoupling = 4;
  localparam int FaultColumnCoupling = 5;
  localparam int FaultMask = 6;
  localparam int FaultPortB = 7;
  localparam int MaxEntries = 8;

  // Word 37 is the faulty or aggressor word. Its row neighbour is 36, its column neighbour in the next row is 39,
  // and word 165 decodes onto it, which differs in the top address bit that the 64-word macro does not have.
  localparam logic [7:0] FaultAddress = 8'd37;
  localparam logic [7:0] AliasAddress = FaultAddress ^ 8'(Words / 2);
  localparam logic [7:0] RowVictim = FaultAddress ^ 8'd1;
  localparam logic [7:0] ColumnVictim = FaultAddress + 8'd2;

  // memory name from the instance path

  string path = "";
  string memory = "";
  int fault_bit = Width - 1;

  function automatic bit name_character(input byte character);
    return (character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
           || (character >= "0" && character <= "9");
  endfunction

  function automatic bit path_names(input string text, input string name);
    string word;
    int last;
    word = {"u_", name};
    last = text.len() - word.len();
    for (int i = 0; i <= last; i++)
      if (text.substr(i, i + word.len() - 1) == word
          && (i == 0 || !name_character(text.getc(i - 1)))
          && (i == last || !name_character(text.getc(i + word.len()))))
        return 1'b1;
    return 1'b0;
  endfunction

  // the highest bit that the function reads, so that a fault there also checks the compare width
  function automatic int compared_top(input string name);
    case (name)
      "lb": return 55;
      "rl0": return 61;
      "rl1": return 51;
      "cs": return 52;
      default: return Width - 1;
    endcase
  endfunction

  // fault requests, +mbist_fault=MEMORY:KIND[:TEST],...

  int entry_kind [MaxEntries];
  int entry_test [MaxEntries];
  int entries = 0;
  bit requested = 1'b0;

  function automatic int kind_code(input string text);
    case (text)
      "stuck0": return FaultStuck0;
      "stuck1": return FaultStuck1;
      "alias": return FaultAlias;
      "row_coupling": return FaultRowCoupling;
      "column_coupling": return FaultColumnCoupling;
      "mask": return FaultMask;
      "port_b": return FaultPortB;
      default: return -1;
    endcase
  endfunction

  function automatic string kind_name(input int code);
    case (code)
      FaultStuck0: return "stuck0";
      FaultStuck1: return "stuck1";
      FaultAlias: return "alias";
      FaultRowCoupling: return "row_coupling";
      FaultColumnCoupling: return "column_coupling";
      FaultMask: return "mask";
      FaultPortB: return "port_b";
      default: return "none";
    endcase
  endfunction

  function automatic bit known_memory(input string name);
    return name == "lb" || name == "cs" || name == "rl0" || name == "rl1" || name == "cf0" || name == "cf1"
           || name == "cf2";
  endfunction

  task automatic take_entry(input string entry);
    string field [3];
    int fields;
    int start;
    int kind;
    int test;
    fields = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++)
      if (i == entry.len() || entry.getc(i) == ":") begin
        if (fields < 3)
          field[fields] = entry.substr(start, i - 1);
        fields++;
        start = i + 1;
      end
    kind = fields >= 2 ? kind_code(field[1]) : -1;
    test = fields == 3 ? field[2].atoi() : 0;
    if (fields < 2 || fields > 3 || !known_memory(field[0]) || kind < 0
        || (fields == 3 && (test < 1 || $sformatf("%0d", test) != field[2]))) begin
      $error("%s: mbist_fault entry '%s' is not MEMORY:KIND[:TEST]", path, entry);
      return;
    end
    if (field[0] != memory)
      return;
    if (kind == FaultPortB) begin
      $error("%s: %s has no port B", path, memory);
      return;
    end
    if (entries == MaxEntries) begin
      $error("%s: more than %0d mbist_fault entries for %s", path, MaxEntries, memory);
      return;
    end
    entry_kind[entries] = kind;
    entry_test[entries] = test;
    entries++;
  endtask

  function automatic int kind_for(input int test_number);
    for (int i = 0; i < entries; i++)
      if (entry_test[i] == 0 || entry_test[i] == test_number)
        return entry_kind[i];
    return FaultNone;
  endfunction

  int session = 0;
  int kind = FaultNone;

  task automatic take_request();
    string request;
    string names [7];
    int start;
    int names_found;
    names = '{"lb", "cf0", "cf1", "cf2", "rl0", "rl1", "cs"};
    names_found = 0;
    foreach (names[i])
      if (path_names(path, names[i])) begin
        memory = names[i];
        names_found++;
      end
    requested = $value$plusargs("mbist_fault=%s", request);
    if (!requested)
      return;
    if (names_found != 1)
      $error("%s: the memory cannot be told from the instance path", path);
    start = 0;
    for (int i = 0; i <= request.len(); i++)
      if (i == request.len() || request.getc(i) == ",") begin
        take_entry(request.substr(start, i - 1));
        start = i + 1;
      end
    fault_bit = compared_top(memory);
    kind = kind_for(0);
  endtask

  initial begin
    path = $sformatf("%m");
    take_request();
  end

  // pins into the core, with the fault applied

  logic [Width-1:0] fault_word;
  assign fault_word = Width'(1) << fault_bit;

  function automatic logic [7:0] decoded(input logic [7:0] address, input int active);
    return (active == FaultAlias && address == AliasAddress) ? FaultAddress : address;
  endfunction

  logic [7:0]       core_a_addr;
  logic [7:0]       core_a_bist_addr;
  logic [Width-1:0] core_a_bm;
  logic [Width-1:0] core_a_bist_bm;
  logic [Width-1:0] core_a_dout;

  assign core_a_addr = decoded(A_ADDR, kind);
  assign core_a_bist_addr = decoded(A_BIST_ADDR, kind);
  assign core_a_bm = kind == FaultMask ? A_BM | fault_word : A_BM;
  assign core_a_bist_bm = kind == FaultMask ? A_BIST_BM | fault_word : A_BIST_BM;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (Width),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (core_a_addr),
    .A_DIN       (A_DIN),
    .A_BM        (core_a_bm),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (core_a_dout),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (core_a_bist_addr),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (core_a_bist_bm),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // the port as the core sees it through its bist multiplexer

  logic             a_clock;
  logic             a_men;
  logic             a_wen;
  logic             a_ren;
  logic [7:0]       a_addr;
  logic [Width-1:0] a_din;
  logic [Width-1:0] a_bm;

  assign a_clock = A_BIST_EN == 1'b1 ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN == 1'b1 ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN == 1'b1 ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN == 1'b1 ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN == 1'b1 ? core_a_bist_addr : core_a_addr;
  assign a_din = A_BIST_EN == 1'b1 ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN == 1'b1 ? core_a_bist_bm : core_a_bm;

  // The faulty bit of the aggressor and of its victim are followed here, and a read of the stuck or victim
  // cell takes that bit from here. The core keeps the unfaulted value of the victim cell.
  logic aggressor_known = 1'b0;
  logic aggressor_value = 1'b0;
  logic victim_known = 1'b0;
  logic victim_value = 1'b0;
  logic a_override = 1'b0;
  logic a_override_value = 1'b0;

  function automatic logic [7:0] victim_address();
    return kind == FaultRowCoupling ? RowVictim : ColumnVictim;
  endfunction

  function automatic bit coupling();
    return kind == FaultRowCoupling || kind == FaultColumnCoupling;
  endfunction

  task automatic write_cells(input logic [7:0] address, input logic [Width-1:0] data, input logic [Width-1:0] mask);
    logic written;
    if (mask[fault_bit] !== 1'b1)
      return;
    written = data[fault_bit];
    if (address == victim_address()) begin
      victim_known <= 1'b1;
      victim_value <= written;
    end
    if (address == FaultAddress) begin
      if (aggressor_known && !$isunknown(written) && written != aggressor_value) begin
        if (kind == FaultRowCoupling && victim_known)
          victim_value <= ~victim_value;
        if (kind == FaultColumnCoupling && written) begin
          victim_known <= 1'b1;
          victim_value <= 1'b1;
        end
      end
      aggressor_known <= !$isunknown(written);
      aggressor_value <= written;
    end
  endtask

  // whether a read returns the faulty cell, and the bit it returns
  task automatic read_cell(input logic [7:0] address, input logic write, input logic [Width-1:0] data,
                           input logic [Width-1:0] mask, output logic hit, output logic value);
    hit = 1'b0;
    value = 1'b0;
    if ((kind == FaultStuck0 || kind == FaultStuck1) && address == FaultAddress) begin
      hit = 1'b1;
      value = kind == FaultStuck1;
    end else if (coupling() && address == victim_address() && victim_known) begin
      hit = 1'b1;
      value = write && mask[fault_bit] === 1'b1 ? data[fault_bit] : victim_value;
    end
  endtask

  always @(posedge a_clock) begin
    logic hit;
    logic value;
    if (a_men === 1'b1 && (a_wen === 1'b1 || a_ren === 1'b1)) begin
      if (a_ren === 1'b1) begin
        read_cell(a_addr, a_wen, a_din, a_bm, hit, value);
        a_override <= hit;
        a_override_value <= value;
      end
      if (a_wen === 1'b1)
        write_cells(a_addr, a_din, a_bm);
    end
  end

  assign A_DOUT = a_override ? (core_a_dout & ~fault_word) | (a_override_value ? fault_word : '0) : core_a_dout;

  // MEN and BIST_MEN must be low at the edges before and after a change of BIST_EN (datasheet, Operation Tables).
  // A change between edges comes from the asynchronous pixel reset, which is exempt, so it is not checked. The
  // check and the test count start at the first quiet edge, because from a random start an enable that the reset
  // clears can stay high until the first clock edge in reset, when the reset level gives the simulator no edge.
  realtime a_edge_time = -1.0;
  realtime a_change_time = -2.0;
  bit a_armed = 1'b0;
  logic a_enable_last = 1'b0;
  logic a_busy_last = 1'b0;

  always @(posedge A_BIST_EN or negedge A_BIST_EN)
    a_change_time = $realtime;

  always @(posedge A_CLK) begin
    logic busy;
    busy = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;
    if (a_armed && !$isunknown(A_BIST_EN) && A_BIST_EN !== a_enable_last
        && a_change_time == a_edge_time && (busy || a_busy_last))
      $error("%s: BIST_EN %s with MEN or BIST_MEN high at an edge beside it", path, A_BIST_EN ? "rose" : "fell");

    // each test is counted from the rise of BIST_EN
    if (a_armed && A_BIST_EN === 1'b1 && a_enable_last === 1'b0) begin
      session++;
      kind = kind_for(session);
      if (kind != FaultNone)
        $display("%s: %s fault at word %0d bit %0d in test %0d", memory, kind_name(kind), FaultAddress, fault_bit,
                 session);
    end

    a_armed = a_armed || (A_BIST_EN === 1'b0 && !busy);
    a_enable_last = A_BIST_EN;
    a_busy_last = busy;
    a_edge_time = $realtime;
  end

endmodule
