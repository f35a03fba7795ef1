// Staging memory test

module vtb_bist (
  input  logic       clk,
  input  logic       reset_n,

  // Commands
  input  logic       start,
  input  logic       clear,

  // Dispatcher
  output logic       hold,
  input  logic       quiet,

  // Banks
  output logic       select,
  output logic       command_write,
  output logic       command_read,
  output logic [6:0] command_address,
  output logic       command_value,
  output logic       command_expect,
  input  logic [7:0] bank_mismatch,

  // Status
  output logic       busy,
  output logic       done,
  output logic [7:0] result
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN
  } state_t;

  // Cycles after the last command until its compare has reached the result, plus one. The
  // banks register each command beside their macro, which adds one cycle.
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  state_t     state;
  logic [2:0] element;
  logic [6:0] index;
  logic [2:0] drain_count;

  // March C- elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  logic       element_down;
  logic       last_index;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign last_index = (index == 7'd127);

  // Form the command word, used only with the write and read strobes
  always_ff @(posedge clk) begin
    command_address <= element_down ? ~index : index;
    command_value <= (element == 3'd1) | (element == 3'd3);
    command_expect <= (element == 3'd2) | (element == 3'd4);
  end

  // Load the element and address counters while waiting, and step them during the run
  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      element <= 3'd0;
      index <= 7'd0;
    end else if (state == RUN) begin
      index <= index + 7'd1;
      if (last_index)
        element <= element + 3'd1;
    end
    if (state == RUN)
      drain_count <= 3'd0;
    else if (state == DRAIN)
      drain_count <= drain_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      select <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      result <= 8'd0;
      command_write <= 1'b0;
      command_read <= 1'b0;
    end else begin
      // Issue one command a cycle while running
      command_write <= (state == RUN) & (element <= 3'd4);
      command_read <= (state == RUN) & (element >= 3'd1);

      if (state == RUN || state == DRAIN)
        result <= result | bank_mismatch;

      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            busy <= 1'b1;
            done <= 1'b0;
            result <= 8'd0;
          end else if (clear) begin
            done <= 1'b0;
            result <= 8'd0;
          end
        end
        WAIT: begin
          if (quiet) begin
            state <= RUN;
            select <= 1'b1;
          end
        end
        RUN: begin
          if (last_index && element == 3'd5)
            state <= DRAIN;
        end
        default: begin
          if (drain_count == DRAIN_CYCLES - 3'd1) begin
            state <= IDLE;
            select <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign hold = busy;

endmodule
