`timescale 1ns / 1ps

// macro instances, which a reworked unit may name otherwise
`ifndef LB_MACRO
`define LB_MACRO u_line_buffer.u_lb.u_macro
`endif
`ifndef RL0_MACRO
`define RL0_MACRO u_residual_lines.u_rl0.u_macro
`endif
`ifndef RL1_MACRO
`define RL1_MACRO u_residual_lines.u_rl1.u_macro
`endif
`ifndef CS_MACRO
`define CS_MACRO u_noise_estimator.u_cs.u_macro
`endif

module memory_schedule_tb;

  localparam int Taps = 8;
  localparam int LineLength = 512;
  localparam int MaxLines = 16;
  localparam int MaxReports = 12;
  localparam int Lb = 0;
  localparam int Rl = 1;
  localparam int Cs = 2;
  localparam int Units = 3;
  localparam time Watchdog = 20ms;

  // advance edges from an element's load into the unit's input stage to its slot edge, and to the output stage
  localparam int Slot [Units] = '{1, 4, 3};
  localparam int Output [Units] = '{3, 4, 9};

  localparam string UnitName [Units] = '{"line_buffer", "residual_lines", "noise_estimator"};
  localparam int TapColumn [10] = '{-1, 0, -1, 1, -2, 0, -2, 2, -1, 1};
  localparam int TapLine [10] = '{0, -1, -1, -1, 0, -2, -1, -1, -2, -2};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic advance = 1'b0;

  always #5 clk = ~clk;

  logic [31:0] random_state = 32'h7A3C_915E;

  function automatic int unsigned draw(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // one stream element, with what each unit must give for it
  typedef struct {
    int          col;
    int          line;
    int          frame;
    bit          sof;
    bit          defined;
    logic [11:0] pixel;
    logic [9:0]  res;
    logic [9:0]  old;
    logic [Taps*12-1:0] taps;
    logic [249:0] window;
    bit          window_defined;
    logic [9:0]  old_expected;
    bit          old_defined;
    logic [11:0] noise;
    bit          noise_defined;
    logic [63:0] word [4];
    logic [63:0] mask [4];
  } element_t;

  // memory test sequencer and the collars' shared signals
  logic       mbist_start = 1'b0;
  logic       mbist_active;
  logic       mbist_go;
  logic [2:0] mbist_element;
  logic       mbist_checker;
  logic       mbist_busy;
  logic       mbist_held;
  logic       mbist_done;
  logic       mbist_fail;
  logic [6:0] mbist_flags;
  logic       finished_lb;
  logic       finished_rl0;
  logic       finished_rl1;
  logic       finished_cs;
  logic       error_lb;
  logic       error_rl0;
  logic       error_rl1;
  logic       error_cs;
  logic       all_finished;
`ifdef PORT_B
  logic       mbist_port_b;
`endif

  assign all_finished = finished_lb & finished_rl0 & finished_rl1 & finished_cs;

  // the CF collars are absent, so the present ones stand in for them
  mbist_sequencer u_mbist_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .mbist_start   (mbist_start),
    .finished      ({finished_cs, finished_rl1, finished_rl0, {3{all_finished}}, finished_lb}),
    .errors        ({error_cs, error_rl1, error_rl0, 3'b000, error_lb}),
    .mbist_active  (mbist_active),
    .mbist_go      (mbist_go),
    .mbist_element (mbist_element),
    .mbist_checker (mbist_checker),
`ifdef PORT_B
    .mbist_port_b  (mbist_port_b),
`endif
    .mbist_busy    (mbist_busy),
    .mbist_held    (mbist_held),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_flags   (mbist_flags)
  );

  // input stages, loaded at advance edges as P1, E3 and M are
  logic        p1_live;
  logic [11:0] p1_pixel;
  logic [8:0]  p1_col;
  logic [11:0] p1_line;
  logic        p1_tall;
  logic [7:0]  p1_frame;
  logic        p1_sof;
  logic [9:0]  e3_res;
  logic [9:0]  m_new;
  logic [9:0]  m_old;

  element_t port;
  element_t stream [$];
  int edges = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_live <= 1'b0;
      edges = 0;
      stream.delete();
    end else begin
`ifndef PORT_B
      check_all_pins();
`endif
      if (advance) begin
        p1_live <= 1'b1;
        p1_pixel <= port.pixel;
        p1_col <= 9'(port.col);
        p1_line <= 12'(port.line);
        p1_tall <= port.line > 4095;
        p1_frame <= 8'(port.frame);
        p1_sof <= port.sof;
        e3_res <= port.res;
        m_new <= port.res;
        m_old <= port.old;
        stream.push_back(port);
        edges = edges + 1;
      end
    end
  end

  // units
  logic               l2_live;
  logic [8:0]         l2_col;
  logic               w_live;
  logic [11:0]        w_pixel;
  logic [Taps*12-1:0] w_taps;
  logic [8:0]         w_col;
  logic [11:0]        w_line;
  logic               w_tall;
  logic [7:0]         w_frame;
  logic               w_sof;

  line_buffer #(
    .TAPS (Taps)
  ) u_line_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .advance           (advance),
    .p1_live           (p1_live),
    .p1_pixel          (p1_pixel),
    .p1_col            (p1_col),
    .p1_line           (p1_line),
    .p1_tall           (p1_tall),
    .p1_frame          (p1_frame),
    .p1_sof            (p1_sof),
    .l2_live           (l2_live),
    .l2_col            (l2_col),
    .w_live            (w_live),
    .w_pixel           (w_pixel),
    .w_taps            (w_taps),
    .w_col             (w_col),
    .w_line            (w_line),
    .w_tall            (w_tall),
    .w_frame           (w_frame),
    .w_sof             (w_sof),
    .mbist_active      (mbist_active),
    .mbist_go          (mbist_go),
    .mbist_element     (mbist_element),
    .mbist_checker     (mbist_checker),
`ifdef PORT_B
    .mbist_port_b      (mbist_port_b),
`endif
    .mbist_finished_lb (finished_lb),
    .mbist_error_lb    (error_lb)
  );

  logic         m_live;
  logic [249:0] m_win;
  logic [8:0]   m_col;
  logic [11:0]  m_line;
  logic [7:0]   m_frame;
  logic         m_sof;
  logic         n_live;
  logic [9:0]   n_new;
  logic [9:0]   n_old;
  logic [8:0]   n_col;
  logic [11:0]  n_line;
  logic         n_tall;
  logic [7:0]   n_frame;
  logic         n_sof;

  residual_lines u_residual_lines (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .advance            (advance),
    .r_live             (p1_live),
    .r_res              (e3_res),
    .r_col              (p1_col),
    .r_line             (p1_line),
    .r_tall             (p1_tall),
    .r_frame            (p1_frame),
    .r_sof              (p1_sof),
    .m_live             (m_live),
    .m_win              (m_win),
    .m_col              (m_col),
    .m_line             (m_line),
    .m_frame            (m_frame),
    .m_sof              (m_sof),
    .n_live             (n_live),
    .n_new              (n_new),
    .n_old              (n_old),
    .n_col              (n_col),
    .n_line             (n_line),
    .n_tall             (n_tall),
    .n_frame            (n_frame),
    .n_sof              (n_sof),
    .mbist_active       (mbist_active),
    .mbist_go           (mbist_go),
    .mbist_element      (mbist_element),
    .mbist_checker      (mbist_checker),
`ifdef PORT_B
    .mbist_port_b       (mbist_port_b),
`endif
    .mbist_finished_rl0 (finished_rl0),
    .mbist_error_rl0    (error_rl0),
    .mbist_finished_rl1 (finished_rl1),
    .mbist_error_rl1    (error_rl1)
  );

  logic        q_live;
  logic [11:0] q_noise;
  logic [8:0]  q_col;
  logic [11:0] q_line;
  logic        q_tall;
  logic [7:0]  q_frame;
  logic        q_sof;

  noise_estimator u_noise_estimator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .advance           (advance),
    .n_live            (p1_live),
    .n_new             (m_new),
    .n_old             (m_old),
    .n_col             (p1_col),
    .n_line            (p1_line),
    .n_tall            (p1_tall),
    .n_frame           (p1_frame),
    .n_sof             (p1_sof),
    .q_live            (q_live),
    .q_noise           (q_noise),
    .q_col             (q_col),
    .q_line            (q_line),
    .q_tall            (q_tall),
    .q_frame           (q_frame),
    .q_sof             (q_sof),
    .mbist_active      (mbist_active),
    .mbist_go          (mbist_go),
    .mbist_element     (mbist_element),
    .mbist_checker     (mbist_checker),
`ifdef PORT_B
    .mbist_port_b      (mbist_port_b),
`endif
    .mbist_finished_cs (finished_cs),
    .mbist_error_cs    (error_cs)
  );

  // results
  int errors = 0;
  int checked_outputs [Units] = '{0, 0, 0};
  int checked_values [Units] = '{0, 0, 0};
  int checked_reads [Units] = '{0, 0, 0};
  int checked_writes [Units] = '{0, 0, 0};
  int checked_words [Units] = '{0, 0, 0};
  int output_errors [Units] = '{0, 0, 0};
  int pin_errors [Units] = '{0, 0, 0};

  task automatic fail(input string message);
    errors++;
    if (errors <= MaxReports)
      $display("error at %0t: %s", $time, message);
  endtask

  initial begin
    #(Watchdog);
    fail("watchdog: the run did not end");
    $display("UNIT FAIL");
    $error("memory schedule: watchdog");
    $finish;
  end

  function automatic string tags(input element_t element);
    return $sformatf("column %0d line %0d frame %0d", element.col, element.line, element.frame);
  endfunction

  // outputs, one ns after every edge
  function automatic bit tags_match(input logic live, input logic [8:0] col, input logic [11:0] line,
                                    input logic [7:0] frame, input logic sof, input int index);
    if (index < 0)
      return live === 1'b0;
    return live === 1'b1 && col === 9'(stream[index].col) && line === 12'(stream[index].line)
           && frame === 8'(stream[index].frame) && sof === stream[index].sof;
  endfunction

  function automatic string stage_text(input logic live, input logic [8:0] col, input logic [11:0] line,
                                       input logic [7:0] frame, input int index);
    return $sformatf("live %b column %0d line %0d frame %0d, expected %s", live, col, line, frame,
                     index < 0 ? "no live element" : tags(stream[index]));
  endfunction

  bit last_failed [Units] = '{0, 0, 0};
  int last_counted [Units] = '{-1, -1, -1};

  function automatic bit first_look(input int unit, input int index);
    first_look = index != last_counted[unit];
    last_counted[unit] = index;
  endfunction

  // a held wrong output is reported once
  task automatic output_result(input int unit, input bit good, input string message);
    if (!good && !last_failed[unit]) begin
      output_errors[unit]++;
      fail($sformatf("%s: %s", UnitName[unit], message));
    end
    last_failed[unit] = !good;
  endtask

  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      int index;
      bit good;
      bit fresh;
      string message;

      // line buffer, W and L2
      index = edges - 1 - Output[Lb];
      good = tags_match(w_live, w_col, w_line, w_frame, w_sof, index);
      message = {"W ", stage_text(w_live, w_col, w_line, w_frame, index)};
      if (good && (index + 1 < 0 ? l2_live !== 1'b0 : l2_live !== 1'b1 || l2_col !== 9'(stream[index + 1].col))) begin
        good = 1'b0;
        message = $sformatf("L2 live %b column %0d, expected %s", l2_live, l2_col,
                            index + 1 < 0 ? "no live element" : tags(stream[index + 1]));
      end
      if (good && index >= 0) begin
        fresh = first_look(Lb, index);
        checked_outputs[Lb] += fresh;
        good = w_pixel === stream[index].pixel;
        message = $sformatf("W pixel %h at %s, expected %h", w_pixel, tags(stream[index]), stream[index].pixel);
        if (good && stream[index].defined) begin
          checked_values[Lb] += fresh;
          for (int t = 0; t < Taps; t++)
            if (good && w_taps[t * 12 +: 12] !== stream[index].taps[t * 12 +: 12]) begin
              good = 1'b0;
              message = $sformatf("tap %0d (%0d, %0d) of %s is %h, expected %h", t, TapColumn[t], TapLine[t],
                                  tags(stream[index]), w_taps[t * 12 +: 12], stream[index].taps[t * 12 +: 12]);
            end
        end
      end
      output_result(Lb, good, message);

      // residual lines, M
      index = edges - 1 - Output[Rl];
      good = tags_match(m_live, m_col, m_line, m_frame, m_sof, index)
             && tags_match(n_live, n_col, n_line, n_frame, n_sof, index);
      message = {"M ", stage_text(m_live, m_col, m_line, m_frame, index)};
      if (good && index >= 0) begin
        fresh = first_look(Rl, index);
        checked_outputs[Rl] += fresh;
        good = n_new === stream[index].res;
        message = $sformatf("new residual %h at %s, expected %h", n_new, tags(stream[index]), stream[index].res);
        checked_values[Rl] += fresh && (stream[index].old_defined || stream[index].window_defined);
        if (good && stream[index].old_defined) begin
          good = n_old === stream[index].old_expected;
          message = $sformatf("old residual %h at %s, expected %h", n_old, tags(stream[index]),
                              stream[index].old_expected);
        end
        if (good && stream[index].window_defined) begin
          for (int k = 0; k < 25; k++)
            if (good && m_win[k * 10 +: 10] !== stream[index].window[k * 10 +: 10]) begin
              good = 1'b0;
              message = $sformatf("window e(x-%0d, y-%0d) at %s is %h, expected %h", k % 5, k / 5,
                                  tags(stream[index]), m_win[k * 10 +: 10], stream[index].window[k * 10 +: 10]);
            end
        end
      end
      output_result(Rl, good, message);

      // noise estimator, Q
      index = edges - 1 - Output[Cs];
      good = tags_match(q_live, q_col, q_line, q_frame, q_sof, index);
      message = {"Q ", stage_text(q_live, q_col, q_line, q_frame, index)};
      if (good && index >= 0) begin
        fresh = first_look(Cs, index);
        checked_outputs[Cs] += fresh;
        if (stream[index].noise_defined) begin
          checked_values[Cs] += fresh;
          good = q_noise === stream[index].noise;
          message = $sformatf("noise %0d at %s, expected %0d", q_noise, tags(stream[index]), stream[index].noise);
        end
      end
      output_result(Cs, good, message);
    end
  end

`ifndef PORT_B
  // macro pins: one request at each slot edge, read or write by the column parity, nothing else
  localparam string MacroName [4] = '{"LB", "RL0", "RL1", "CS"};
  localparam int MacroUnit [4] = '{Lb, Rl, Rl, Cs};

  task automatic check_pins(input int macro, input logic men, input logic wen, input logic ren, input logic bist_en,
                            input logic [7:0] addr, input logic [63:0] din, input logic [63:0] bm);
    int unit;
    int earlier;
    unit = MacroUnit[macro];
    earlier = errors;
    check_pin_request(macro, unit, men, wen, ren, bist_en, addr, din, bm);
    pin_errors[unit] += errors - earlier;
  endtask

  task automatic check_pin_request(input int macro, input int unit, input logic men, input logic wen, input logic ren,
                                   input logic bist_en, input logic [7:0] addr, input logic [63:0] din,
                                   input logic [63:0] bm);
    int index;
    element_t owner;
    index = edges - Slot[unit];
    if (bist_en === 1'b1)
      return;
    if (men !== 1'b0 && men !== 1'b1) begin
      fail($sformatf("%s: A_MEN is %b", MacroName[macro], men));
      return;
    end
    if (!advance || index < 0) begin
      if (men)
        fail($sformatf("%s: request (write %b, read %b, address %0d) at an edge that moves no element out of its slot stage",
                       MacroName[macro], wen, ren, addr));
      return;
    end
    owner = stream[index];
    if (!men) begin
      fail($sformatf("%s: no request at the slot edge of %s", MacroName[macro], tags(owner)));
      return;
    end
    if (wen === 1'b1 && ren === 1'b1) begin
      fail($sformatf("%s: read and write in one cycle, address %0d, at the slot of %s", MacroName[macro], addr, tags(owner)));
      return;
    end
    if (owner.col % 2 == 0) begin
      checked_reads[unit]++;
      if (ren !== 1'b1 || wen !== 1'b0 || addr !== 8'((owner.col / 2 + 1) % 256))
        fail($sformatf("%s: %s of word %0d at the slot of %s, expected a read of word %0d", MacroName[macro],
                       wen === 1'b1 ? "write" : "read", addr, tags(owner), (owner.col / 2 + 1) % 256));
    end else begin
      checked_writes[unit]++;
      if (wen !== 1'b1 || ren !== 1'b0 || addr !== 8'(owner.col / 2))
        fail($sformatf("%s: %s of word %0d at the slot of %s, expected a write of word %0d with read enable low",
                       MacroName[macro], wen === 1'b1 ? "write" : "read", addr, tags(owner), owner.col / 2));
      else if (bm !== '1)
        fail($sformatf("%s: bit mask %h in the write of word %0d", MacroName[macro], bm, addr));
      else if ((din & owner.mask[macro]) !== (owner.word[macro] & owner.mask[macro]))
        fail($sformatf("%s: word %0d written as %h at %s, expected %h under mask %h", MacroName[macro], addr, din,
                       tags(owner), owner.word[macro], owner.mask[macro]));
      else if (owner.defined)
        checked_words[unit]++;
    end
  endtask

  task automatic check_all_pins();
    check_pins(0, `LB_MACRO.A_MEN, `LB_MACRO.A_WEN, `LB_MACRO.A_REN, `LB_MACRO.A_BIST_EN, `LB_MACRO.A_ADDR,
               `LB_MACRO.A_DIN, `LB_MACRO.A_BM);
    check_pins(1, `RL0_MACRO.A_MEN, `RL0_MACRO.A_WEN, `RL0_MACRO.A_REN, `RL0_MACRO.A_BIST_EN, `RL0_MACRO.A_ADDR,
               `RL0_MACRO.A_DIN, `RL0_MACRO.A_BM);
    check_pins(2, `RL1_MACRO.A_MEN, `RL1_MACRO.A_WEN, `RL1_MACRO.A_REN, `RL1_MACRO.A_BIST_EN, `RL1_MACRO.A_ADDR,
               `RL1_MACRO.A_DIN, `RL1_MACRO.A_BM);
    check_pins(3, `CS_MACRO.A_MEN, `CS_MACRO.A_WEN, `CS_MACRO.A_REN, `CS_MACRO.A_BIST_EN, `CS_MACRO.A_ADDR,
               `CS_MACRO.A_DIN, `CS_MACRO.A_BM);
  endtask
`endif

  // reference planes of the current frame
  logic [11:0] pixels [MaxLines][LineLength];
  logic [9:0]  residuals [MaxLines][LineLength];
  int          column_sums [LineLength];
  int          frame_number = 0;
  bit          frame_defined = 1'b1;

  function automatic int square(input logic [9:0] value);
    return $signed(value) * $signed(value);
  endfunction

  function automatic int floor_root(input int value);
    int root;
    root = 0;
    for (int bit_index = 11; bit_index >= 0; bit_index--)
      if ((root + (1 << bit_index)) * (root + (1 << bit_index)) <= value)
        root += 1 << bit_index;
    return root;
  endfunction

  function automatic logic [11:0] pixel_at(input int col, input int line);
    if (col < 0 || col >= LineLength || line < 0)
      return 12'd0;
    return pixels[line][col];
  endfunction

  // The element's own line and the lines above it are all in the reference planes, so every value the units give
  // for it is known here.
  function automatic element_t make_element(input int col, input int line, input bit defined);
    element_t element;
    int energy;
    element.col = col;
    element.line = line;
    element.frame = frame_number;
    element.sof = col == 0 && line == 0;
    element.defined = defined;
    element.pixel = 12'(draw(4096));
    element.res = 10'(draw(1024));
    element.old_defined = defined && line >= 5;
    element.old_expected = element.old_defined ? residuals[line - 5][col] : 10'bx;
    element.old = element.old_defined ? element.old_expected : 10'(draw(1024));
    if (line < MaxLines) begin
      pixels[line][col] = element.pixel;
      residuals[line][col] = element.res;
    end

    for (int t = 0; t < Taps; t++)
      element.taps[t * 12 +: 12] = pixel_at(col + TapColumn[t], line + TapLine[t]);

    element.window_defined = defined && col >= 4 && line >= 4;
    for (int k = 0; k < 25; k++)
      element.window[k * 10 +: 10] = element.window_defined ? residuals[line - k / 5][col - k % 5] : 10'd0;

    if (defined) begin
      if (line == 0)
        column_sums[col] = 0;
      column_sums[col] += square(element.res) - (line >= 5 ? square(element.old) : 0);
    end
    element.noise_defined = element.window_defined;
    energy = 0;
    if (element.noise_defined)
      for (int c = col - 4; c <= col; c++)
        energy += column_sums[c];
    element.noise = 12'(floor_root(energy));

    // the word that an odd column writes, with its defined fields
    for (int m = 0; m < 4; m++) begin
      element.word[m] = '0;
      element.mask[m] = '0;
    end
    if (col % 2 == 1) begin
      element.mask[0] = 64'hFF00_0000_FF00_0000;
      element.mask[1] = {2{32'hC000_0000}};
      element.mask[2] = {2{32'hFFF0_0000}};
      element.mask[3] = {2{32'hFFE0_0000}};
      if (defined)
        for (int half = 0; half < 2; half++) begin
          int c;
          c = col - 1 + half;
          element.word[0][32 * half +: 12] = pixels[line][c];
          element.mask[0][32 * half +: 12] = '1;
          if (line >= 1) begin
            element.word[0][32 * half + 12 +: 12] = pixels[line - 1][c];
            element.mask[0][32 * half + 12 +: 12] = '1;
          end
          for (int k = 0; k < 5; k++)
            if (line >= k) begin
              element.word[k < 3 ? 1 : 2][32 * half + 10 * (k % 3) +: 10] = residuals[line - k][c];
              element.mask[k < 3 ? 1 : 2][32 * half + 10 * (k % 3) +: 10] = '1;
            end
          element.word[3][32 * half +: 21] = 21'(column_sums[c]);
          element.mask[3][32 * half +: 21] = '1;
        end
    end
    return element;
  endfunction

  // stimulus, with gaps of 0 to 3 cycles between advances
  int elements_sent = 0;
  int gaps [4] = '{0, 0, 0, 0};

  task automatic send(input element_t element, input int gap);
    gaps[gap]++;
    repeat (gap) begin
      @(negedge clk);
      advance = 1'b0;
    end
    @(negedge clk);
    port = element;
    advance = 1'b1;
    elements_sent++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      advance = 1'b0;
    end
  endtask

  // an event stops the stream when the line buffer's slot element reaches this column of this line
  typedef enum int {
    None,
    PixelReset,
    TestAborted,
    TestCompleted
  } stop_t;

  stop_t stop_kind = None;
  int stop_line = -1;
  int stop_col = -1;
  bit parity_seen [Units][2][2];

  task automatic send_frame(input int lengths [$]);
    frame_defined = 1'b1;
    for (int y = 0; y < lengths.size(); y++) begin
      if (lengths[y] != LineLength)
        frame_defined = 1'b0;
      for (int x = 0; x < lengths[y]; x++) begin
        send(make_element(x % LineLength, y, frame_defined), draw(4));
        if (stop_kind != None && y == stop_line && x == stop_col) begin
          stop_stream();
          return;
        end
      end
    end
    frame_number++;
  endtask

  task automatic note_slots(input stop_t kind);
    string text;
    text = "";
    for (int unit = 0; unit < Units; unit++) begin
      int index;
      index = edges - Slot[unit];
      if (index >= 0) begin
        parity_seen[unit][kind != PixelReset][stream[index].col % 2] = 1'b1;
        text = {text, $sformatf(" %s %s;", UnitName[unit], tags(stream[index]))};
      end
    end
    $display("%s with the slot elements:%s", kind.name(), text);
  endtask

  task automatic pixel_reset();
    #2;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    advance = 1'b0;
    rst_n = 1'b1;
    frame_number = 0;
  endtask

  // The slot element waits in its stage while the test starts, as pixels stop at the port when mbist_hold rises.
  task automatic stop_stream();
    int cycles;
    case (stop_kind)
      PixelReset: begin
        // the slot edge is set up when the reset falls, so the access is cut short
        note_slots(PixelReset);
        pixel_reset();
      end
      TestAborted, TestCompleted: begin
        idle(1);
        note_slots(stop_kind);
        mbist_start = 1'b1;
        cycles = 0;
        while (!mbist_held && cycles < 100) begin
          idle(1);
          cycles++;
        end
        if (!mbist_held)
          fail("the memory test did not start");
        if (stop_kind == TestAborted) begin
          idle(1500);
          pixel_reset();
          mbist_start = 1'b0;
        end else begin
          cycles = 0;
          while (!mbist_done && cycles < 40000) begin
            idle(1);
            cycles++;
          end
          if (!mbist_done || mbist_fail !== 1'b0 || mbist_flags !== 7'd0)
            fail($sformatf("memory test: done %b, fail %b, flags %b after %0d cycles", mbist_done, mbist_fail,
                           mbist_flags, cycles));
          else
            $display("memory test passed in %0d cycles", cycles);
          mbist_start = 1'b0;
          idle(8);
          pixel_reset();
        end
      end
      default: ;
    endcase
    stop_kind = None;
  endtask

  task automatic stop_at(input stop_t kind, input int line, input int col);
    stop_kind = kind;
    stop_line = line;
    stop_col = col;
  endtask

  int full [$] = '{512, 512, 512, 512, 512, 512, 512};

  initial begin
    #1;
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;

    // lines of other lengths, each followed by a full frame
    send_frame(full);
    send_frame('{512, 512, 512, 512, 511, 512, 511});
    send_frame(full);
    send_frame('{512, 512, 512, 512, 513, 512, 513});
    send_frame(full);
    send_frame('{512, 512, 512, 301, 512, 512, 512});
    send_frame(full);
    send_frame('{511, 513, 512, 512, 512, 512});
    send_frame(full);

    // a pixel reset and a memory test with the line buffer's slot element at each column parity
    stop_at(PixelReset, 5, 200);
    send_frame(full);
    send_frame(full);
    stop_at(PixelReset, 5, 301);
    send_frame(full);
    send_frame(full);
    stop_at(TestAborted, 3, 100);
    send_frame(full);
    send_frame(full);
    stop_at(TestCompleted, 4, 411);
    send_frame(full);
    send_frame(full);
    send_frame(full);

    // pushes the last frame out
    send_frame('{512, 512});
    idle(20);

    for (int unit = 0; unit < Units; unit++)
      for (int kind = 0; kind < 2; kind++)
        for (int parity = 0; parity < 2; parity++)
          if (!parity_seen[unit][kind][parity])
            fail($sformatf("%s: no %s with the slot element at an %s column", UnitName[unit],
                           kind ? "memory test start" : "pixel reset", parity ? "odd" : "even"));

    for (int unit = 0; unit < Units; unit++)
      if (output_errors[unit] > 0 || pin_errors[unit] > 0)
        $display("%s: %0d output errors, %0d errors at the macro pins", UnitName[unit], output_errors[unit],
                 pin_errors[unit]);
    for (int unit = 0; unit < Units; unit++)
      $display("checked %s: %0d elements out, %0d of them with defined values, %0d reads, %0d writes, %0d written words with defined fields", UnitName[unit],
               checked_outputs[unit], checked_values[unit], checked_reads[unit], checked_writes[unit],
               checked_words[unit]);
`ifdef PORT_B
    $display("macro pins not checked (two-port macros)");
`else
    for (int unit = 0; unit < Units; unit++)
      if (checked_reads[unit] == 0 || checked_writes[unit] == 0 || checked_words[unit] == 0)
        fail($sformatf("%s: no request was checked at the macro pins", UnitName[unit]));
`endif
    for (int unit = 0; unit < Units; unit++)
      if (checked_values[unit] == 0)
        fail($sformatf("%s: no output value was checked", UnitName[unit]));
    for (int gap = 0; gap < 4; gap++)
      if (gaps[gap] == 0)
        fail($sformatf("no element followed a gap of %0d cycles", gap));
    $display("%0d elements sent after gaps of 0, 1, 2 and 3 cycles: %0d, %0d, %0d, %0d; %0d errors", elements_sent,
             gaps[0], gaps[1], gaps[2], gaps[3], errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $error("memory schedule: %0d errors", errors);
    end
    $finish;
  end

endmodule
