module mbist_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       mbist_start,
  input  logic [6:0] finished,
  input  logic [6:0] errors,
  output logic       mbist_active,
  output logic       mbist_go,
  output logic [2:0] mbist_element,
  output logic       mbist_checker,
  output logic       mbist_busy,
  output logic       mbist_held,
  output logic       mbist_done,
  output logic       mbist_fail,
  output logic [6:0] mbist_flags
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LEAD = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] TAIL = 2'd3;

  localparam logic [3:0] LAST_ELEMENT = 4'd15;

  // start synchronizer and rise detector
  logic       start_sync;
  logic       start_last;
  logic [1:0] settle;
  logic       busy;
  logic       start;

  sync_2ff u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (start_sync)
  );

  // The synchronizer reads 0 for two edges after reset, whatever the pin does, so start_last keeps its reset value
  // until then. Otherwise a start held high through a pixel reset would look like a rise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      start_last <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1])
        start_last <= start_sync;
    end
  end

  assign start = start_sync & ~start_last & ~test_mode & ~busy;

  // element loop
  logic [1:0] state;
  logic [2:0] wait_count;
  logic [3:0] element;
  logic       go;
  logic       active;
  logic       held;
  logic       aborted;
  logic       proceed;
  logic       element_end;
  logic       test_end;

  // A fall of the start level aborts the test even when the level has risen again by the next decision: aborted
  // is set while a test runs and the level is low, and cleared while the sequencer is idle. The decisions at the
  // end of the entry guard and at each element's end proceed only on a level that is high and has not fallen.
  assign proceed = start_sync & ~aborted;
  assign element_end = (state == RUN) & ~go & (&finished);
  assign test_end = element_end & proceed & (element == LAST_ELEMENT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      aborted <= 1'b0;
    else if (state == IDLE)
      aborted <= 1'b0;
    else if (!start_sync)
      aborted <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
      element <= 4'd0;
      go <= 1'b0;
      active <= 1'b0;
      busy <= 1'b0;
      held <= 1'b0;
    end else begin
      go <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
            wait_count <= 3'd0;
            active <= 1'b1;
            busy <= 1'b1;
            held <= 1'b1;
          end
        end

        LEAD: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            wait_count <= 3'd0;
            if (proceed) begin
              state <= RUN;
              element <= 4'd0;
              go <= 1'b1;
            end else begin
              state <= TAIL;
            end
          end
        end

        RUN: begin
          if (element_end) begin
            if (proceed && element != LAST_ELEMENT) begin
              element <= element + 4'd1;
              go <= 1'b1;
            end else begin
              state <= TAIL;
              wait_count <= 3'd0;
            end
          end
        end

        TAIL: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3)
            active <= 1'b0;
          if (wait_count == 3'd5) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // result
  logic       done;
  logic       fail;
  logic [6:0] flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      flags <= 7'd0;
    end else if (test_end) begin
      done <= 1'b1;
      fail <= |errors;
      flags <= errors;
    end else if (!start_sync) begin
      done <= 1'b0;
      fail <= 1'b0;
    end
  end

  assign mbist_active = active;
  assign mbist_go = go;
  assign mbist_element = element[2:0];
  assign mbist_checker = element[3];
  assign mbist_busy = busy;
  assign mbist_held = held;
  assign mbist_done = done;
  assign mbist_fail = fail;
  assign mbist_flags = flags;

endmodule
