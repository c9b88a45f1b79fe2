`timescale 1ns / 1ps

module mbist_1p256_tb;

  localparam int Memories = 4;
  localparam int MaxTests = 8;
  localparam int Kinds = 6;
  localparam int CycleBound = 20000;
  localparam time Watchdog = 5ms;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_start = 1'b0;

  always #4.1665 clk = ~clk;

  // sequencer, with the CF memories finished and clean
  logic       mbist_active;
  logic       mbist_go;
  logic [2:0] mbist_element;
  logic       mbist_checker;
  logic       mbist_busy;
  logic       mbist_held;
  logic       mbist_done;
  logic       mbist_fail;
  logic [6:0] mbist_flags;
  logic [6:0] finished;
  logic [6:0] errors;

  logic [Memories-1:0] memory_finished;
  logic [Memories-1:0] memory_error;

  mbist_sequencer u_mbist_sequencer (.*);

  // flag bits in the order of the status register: lb, cf0, cf1, cf2, rl0, rl1, cs
  assign finished = {memory_finished[3:1], 3'b111, memory_finished[0]};
  assign errors = {memory_error[3:1], 3'b000, memory_error[0]};

  // the four memories on the 1P 256x64 macro, each with the bits that the function reads
  mbist_1p256_memory #(
    .COMPARE_BITS (56),
    .COMPARE_MASK (64'h00FF_FFFF_00FF_FFFF)
  ) u_lb (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (memory_finished[0]),
    .mbist_error    (memory_error[0])
  );

  mbist_1p256_memory #(
    .COMPARE_BITS (62),
    .COMPARE_MASK (64'h3FFF_FFFF_3FFF_FFFF)
  ) u_rl0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (memory_finished[1]),
    .mbist_error    (memory_error[1])
  );

  mbist_1p256_memory #(
    .COMPARE_BITS (52),
    .COMPARE_MASK (64'h000F_FFFF_000F_FFFF)
  ) u_rl1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (memory_finished[2]),
    .mbist_error    (memory_error[2])
  );

  mbist_1p256_memory #(
    .COMPARE_BITS (53),
    .COMPARE_MASK (64'h001F_FFFF_001F_FFFF)
  ) u_cs (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_active   (mbist_active),
    .mbist_go       (mbist_go),
    .mbist_element  (mbist_element),
    .mbist_checker  (mbist_checker),
    .mbist_finished (memory_finished[3]),
    .mbist_error    (memory_error[3])
  );

  string memory_names [Memories] = '{"lb", "rl0", "rl1", "cs"};
  string kind_names [Kinds] = '{"stuck0", "stuck1", "alias", "row_coupling", "column_coupling", "mask"};

  function automatic logic [6:0] status_flags(input logic [Memories-1:0] flags);
    return {flags[3:1], 3'b000, flags[0]};
  endfunction

  function automatic string flag_list(input logic [Memories-1:0] flags);
    string text;
    text = "";
    for (int m = 0; m < Memories; m++)
      if (flags[m])
        text = {text, text == "" ? "" : " ", memory_names[m]};
    return text == "" ? "none" : text;
  endfunction

  // the faults that +mbist_fault=MEMORY:KIND:TEST gives each test, as the models read them
  logic [Memories-1:0] expected [1:MaxTests];
  string               test_kinds [1:MaxTests];
  bit [Kinds-1:0]      kinds_seen [Memories];
  int                  tests = 0;

  task automatic read_request();
    string request;
    string entry;
    string field [3];
    int fields;
    int start;
    int field_start;
    int memory;
    int kind;
    int test;
    for (int t = 1; t <= MaxTests; t++) begin
      expected[t] = '0;
      test_kinds[t] = "";
    end
    if (!$value$plusargs("mbist_fault=%s", request))
      $fatal(1, "the harness needs +mbist_fault=MEMORY:KIND:TEST,...");
    start = 0;
    for (int i = 0; i <= request.len(); i++)
      if (i == request.len() || request.getc(i) == ",") begin
        entry = request.substr(start, i - 1);
        start = i + 1;
        fields = 0;
        field_start = 0;
        for (int c = 0; c <= entry.len(); c++)
          if (c == entry.len() || entry.getc(c) == ":") begin
            if (fields < 3)
              field[fields] = entry.substr(field_start, c - 1);
            fields++;
            field_start = c + 1;
          end
        memory = -1;
        kind = -1;
        foreach (memory_names[m])
          if (fields == 3 && memory_names[m] == field[0])
            memory = m;
        foreach (kind_names[k])
          if (fields == 3 && kind_names[k] == field[1])
            kind = k;
        test = fields == 3 ? field[2].atoi() : 0;
        if (memory < 0 || kind < 0 || test < 1 || test > MaxTests)
          $fatal(1, "mbist_fault entry '%s' is not MEMORY:KIND:TEST with a 256x64 memory and test 1 to %0d", entry,
                 MaxTests);
        if (expected[test][memory])
          $fatal(1, "mbist_fault entry '%s' is the second fault in %s in test %0d", entry, field[0], test);
        expected[test][memory] = 1'b1;
        kinds_seen[memory][kind] = 1'b1;
        if (test_kinds[test] == "")
          test_kinds[test] = field[1];
        else if (test_kinds[test] != field[1])
          test_kinds[test] = "mixed";
        if (test > tests)
          tests = test;
      end

    // a request that leaves a kind out in some memory, or no clean test, proves less than it claims
    for (int m = 0; m < Memories; m++)
      for (int k = 0; k < Kinds; k++)
        if (!kinds_seen[m][k])
          $fatal(1, "the request has no %s fault in %s", kind_names[k], memory_names[m]);
    if (!clean_test_found())
      $fatal(1, "the request leaves no test clean");
  endtask

  function automatic bit clean_test_found();
    for (int t = 1; t <= tests; t++)
      if (expected[t] == '0)
        return 1'b1;
    return 1'b0;
  endfunction

  // one whole test from a rise of mbist_start, checked when mbist_done rises
  int errors_found = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors_found++;
      $error("%s", message);
    end
  endtask

  task automatic run_test(input int test, output int cycles);
    string name;
    name = expected[test] == '0 ? "clean" : test_kinds[test];
    @(negedge clk);
    mbist_start = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < CycleBound) begin
      @(negedge clk);
      cycles++;
    end
    if (mbist_done !== 1'b1)
      $fatal(1, "test %0d (%s): mbist_done did not rise within %0d cycles", test, name, CycleBound);

    check(memory_error === expected[test],
          $sformatf("test %0d (%s): collar errors in %s, expected in %s", test, name, flag_list(memory_error),
                    flag_list(expected[test])));
    check(mbist_flags === status_flags(expected[test]),
          $sformatf("test %0d (%s): sequencer flags %b, expected %b", test, name, mbist_flags,
                    status_flags(expected[test])));
    check(mbist_fail === (expected[test] != '0),
          $sformatf("test %0d (%s): mbist_fail %b", test, name, mbist_fail));
    $display("test %0d %s: errors in %s, expected in %s, %0d cycles", test, name, flag_list(memory_error),
             flag_list(expected[test]), cycles);

    mbist_start = 1'b0;
    while (mbist_busy !== 1'b0 || mbist_done !== 1'b0)
      @(negedge clk);
  endtask

  initial begin
    int cycles;
    int clean_cycles;
    read_request();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    clean_cycles = -1;
    for (int t = 1; t <= tests; t++) begin
      run_test(t, cycles);
      if (expected[t] == '0)
        clean_cycles = cycles;
    end

    if (errors_found != 0)
      $fatal(1, "%0d checks failed", errors_found);
    if (u_lb.moves + u_rl0.moves + u_rl1.moves + u_cs.moves != 0)
      $fatal(1, "DOUT moved on %0d writes with REN low", u_lb.moves + u_rl0.moves + u_rl1.moves + u_cs.moves);
    if (u_lb.holds == 0 || u_rl0.holds == 0 || u_rl1.holds == 0 || u_cs.holds == 0)
      $fatal(1, "no write with REN low was seen");
    $display("checked %0d tests on 4 memories, the clean one in %0d cycles, %0d writes with REN low held DOUT",
             tests, clean_cycles, u_lb.holds + u_rl0.holds + u_rl1.holds + u_cs.holds);
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #Watchdog;
    $fatal(1, "watchdog: the run did not end by %0t", $time);
  end

endmodule

module mbist_1p256_memory #(
  parameter int          COMPARE_BITS = 64,
  parameter logic [63:0] COMPARE_MASK = '1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_active,
  input  logic       mbist_go,
  input  logic [2:0] mbist_element,
  input  logic       mbist_checker,
  output logic       mbist_finished,
  output logic       mbist_error
);

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wr_data = '0;
  logic        capture_en = 1'b0;
  logic [63:0] rd_data;
  logic        bist_sel;
  logic        bist_en;
  logic [7:0]  bist_addr;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;

  sram_1p_256x64 u_sram (.*);

  mbist_collar_1p #(
    .ADDR_BITS    (8),
    .COMPARE_BITS (COMPARE_BITS),
    .COMPARE_MASK (COMPARE_MASK)
  ) u_collar (
    .rd_data (rd_data[COMPARE_BITS-1:0]),
    .*
  );

  // a write with REN low must leave DOUT on the last word read
  int          holds = 0;
  int          moves = 0;
  bit          write_only = 1'b0;
  logic [63:0] dout_before;

  always @(negedge clk) begin
    if (write_only && u_sram.u_macro.A_DOUT !== dout_before) begin
      moves++;
      $error("%m: DOUT moved from %h to %h on a write with REN low", dout_before, u_sram.u_macro.A_DOUT);
    end else if (write_only)
      holds++;
    write_only = bist_en && bist_a_men && bist_a_wen && !bist_a_ren;
    dout_before = u_sram.u_macro.A_DOUT;
  end

endmodule
