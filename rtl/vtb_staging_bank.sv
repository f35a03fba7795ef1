// Staging bank

module vtb_staging_bank #(
  parameter bit BYPASS = 1'b0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Fragments from the east tile
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_mask,

  // Fragments to the west tile
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_mask,
  output logic         out_direct,

  // Memory test
  input  logic         bist_select,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_address,
  input  logic         bist_value,
  input  logic         bist_expect,
  output logic         bist_mismatch,

  output logic         empty
);

  // Memory test commands, registered beside the bank
  // The engine sits at the west end of the strip, up to 640 um away, so every command crosses
  // the strip in a cycle of its own and reaches the macro from these registers. Each bank keeps
  // its own copy, which the keep attribute stops synthesis from merging.
  logic       march_select;
  logic       march_write;
  logic       march_read;
  logic [6:0] march_address;
  logic       march_value;
  logic       march_expect;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      march_select <= 1'b0;
      march_write <= 1'b0;
      march_read <= 1'b0;
    end else begin
      march_select <= bist_select;
      march_write <= bist_write;
      march_read <= bist_read;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    march_address <= bist_address;
    march_value <= bist_value;
    march_expect <= bist_expect;
  end

  // Merge lines
  logic [1:0][255:0] line_data;
  logic [1:0][31:0]  line_mask;
  logic [1:0]   line_full;
  logic [1:0]   line_used;
  logic         head;
  logic [1:0]   head_select;
  logic         tail;

  // Spill and drain
  // The write word counter runs 0 to 4 over the five cycles of a spill, taking word k in the
  // cycle in which it reads k, and reads 5 in the cycle after the commit, in which the macro
  // writes the mask word. A spill can start again in that cycle.
  localparam logic [4:0] STOP_CYCLES = 5'd16;
  localparam logic [4:0] DIRECT_LEAD = 5'd14;

  logic [4:0]  stop_count;
  logic [2:0]  write_word;
  logic        write_slot;
  logic [1:0]  slots_used;
  logic        drain;
  logic        reading;
  logic        read_slot;
  logic [2:0]  read_word;
  logic        reading_line;
  logic        return_valid;
  logic [2:0]  return_word;
  logic        return_line;
  logic [63:0] spill_word;
  logic [63:0] ram_read_data;
  logic        ready;
  logic        direct;

  assign in_ready = ready;
  assign out_direct = direct;

  // Events of this cycle
  logic bypass;
  logic pass_through;
  logic take;
  logic commit;
  logic store_direct;
  logic spilling;
  logic spill_start;
  logic capture;
  logic start_read;
  logic read_done;
  logic pop;
  logic held_empty;

  // An empty bank with the bypass passes a fragment straight through when the west tile takes
  // it at once. Between two tiles the bypass would join the east tile's output to the west
  // tile's input in one cycle, so there every fragment goes into a merge line first.
  assign bypass = BYPASS & held_empty & in_valid;
  assign pass_through = bypass & out_ready;
  assign pop = line_full[head] & out_ready;

  // The ready of the fifth spill cycle takes the fragment into the macro, every other ready
  // takes it into a line and drops a spill under way
  assign take = in_valid & ready;
  assign commit = take & (write_word == 3'd4);
  assign store_direct = take & !commit & !pass_through;

  // Start a spill only while the west tile has taken nothing for STOP_CYCLES with both lines full
  assign spilling = (write_word != 3'd0) & (write_word != 3'd5);
  assign spill_start = !spilling & (stop_count == STOP_CYCLES) & in_valid & !pop & !drain
                     & !march_select & (slots_used != 2'd2);
  assign capture = spill_start | (spilling & !take) | commit;

  // Read the oldest fragment back into a free line
  assign start_read = !reading & (slots_used != 2'd0) & !line_used[tail];
  assign read_done = reading & (read_word == 3'd4);

  // Next state
  logic [1:0] line_used_next;
  logic [1:0] line_full_next;
  logic [1:0] slots_used_next;
  logic [2:0] write_word_next;
  logic [4:0] stop_count_next;
  logic       reading_next;
  logic       drain_next;
  logic       empty_next;

  always_comb begin
    line_used_next = line_used;
    line_full_next = line_full;
    if (pop) begin
      line_used_next[head] = 1'b0;
      line_full_next[head] = 1'b0;
    end
    if (store_direct) begin
      line_used_next[tail] = 1'b1;
      line_full_next[tail] = 1'b1;
    end
    if (start_read)
      line_used_next[tail] = 1'b1;
    if (return_valid && return_word == 3'd4)
      line_full_next[return_line] = 1'b1;
  end

  always_comb begin
    write_word_next = 3'd0;
    if (spill_start)
      write_word_next = 3'd1;
    else if (commit)
      write_word_next = 3'd5;
    else if (spilling && !take && write_word != 3'd4)
      write_word_next = write_word + 3'd1;
  end

  assign stop_count_next = (line_full != 2'b11 || pop) ? 5'd0
                         : (stop_count == STOP_CYCLES) ? STOP_CYCLES : stop_count + 5'd1;
  assign slots_used_next = slots_used + 2'(commit) - 2'(read_done);
  assign reading_next = start_read | (reading & !read_done);
  assign drain_next = (drain | start_read) & ((slots_used_next != 2'd0) | reading_next);
  assign empty_next = (line_used_next == 2'b00) & (slots_used_next == 2'd0) & !reading_next & (write_word_next == 3'd0);

  // Decode empty from the state for the memory test and the status, which sit at the west end.
  // A register of it, with no load in the bank, was drawn away from the bank's inputs.
  assign empty = (line_used == 2'b00) & (slots_used == 2'd0) & !reading & (write_word == 3'd0);

  // Count the words of a macro read, used only while reading and return_valid are high
  always_ff @(posedge clk) begin
    if (start_read) begin
      read_word <= 3'd0;
      reading_line <= tail;
    end else if (reading) begin
      read_word <= read_word + 3'd1;
    end
    return_word <= read_word;
    return_line <= reading_line;
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_used <= 2'b00;
      line_full <= 2'b00;
      head <= 1'b0;
      head_select <= 2'b01;
      tail <= 1'b0;
      stop_count <= 5'd0;
      write_word <= 3'd0;
      write_slot <= 1'b0;
      slots_used <= 2'd0;
      drain <= 1'b0;
      reading <= 1'b0;
      read_slot <= 1'b0;
      return_valid <= 1'b0;
      ready <= 1'b0;
      direct <= 1'b0;
      held_empty <= 1'b0;
    end else begin
      line_used <= line_used_next;
      line_full <= line_full_next;
      stop_count <= stop_count_next;
      write_word <= write_word_next;
      slots_used <= slots_used_next;
      drain <= drain_next;
      reading <= reading_next;

      if (pop) begin
        head <= !head;
        head_select <= {head_select[0], head_select[1]};
      end
      if (store_direct || start_read)
        tail <= !tail;

      // Move to the other slot once the mask word is written
      if (write_word == 3'd5)
        write_slot <= !write_slot;
      if (read_done)
        read_slot <= !read_slot;
      return_valid <= reading;

      // Ready for the commit, or for a line while the macro part is empty and no read returns.
      // The line input is shared with the returning words, hence the last term.
      ready <= (write_word_next == 3'd4)
             | ((line_used_next != 2'b11) & (slots_used_next == 2'd0) & !reading);

      // Fall two cycles ahead of a spill, so that the west tile's ld_ready sees it first
      direct <= (stop_count_next < DIRECT_LEAD) & (write_word_next == 3'd0) & (slots_used_next == 2'd0)
              & !reading_next & !drain_next;

      held_empty <= empty_next;
    end
  end

  // Spill word, one word of the fragment on offer in each spill cycle
  logic [2:0] capture_word;
  logic       spill_clock;

  assign capture_word = spilling ? write_word : 3'd0;

  vtb_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (spill_clock)
  );

  always_ff @(posedge spill_clock) begin
    case (capture_word)
      3'd0:    spill_word <= in_data[63:0];
      3'd1:    spill_word <= in_data[127:64];
      3'd2:    spill_word <= in_data[191:128];
      3'd3:    spill_word <= in_data[255:192];
      default: spill_word <= {32'd0, in_mask};
    endcase
  end

  // Line input, shared by both lines because direct and returned words never arrive together
  logic [255:0] line_in_data;
  logic [31:0]  line_in_mask;

  assign line_in_data = ({256{return_valid}} & {4{ram_read_data}}) | ({256{store_direct}} & in_data);
  assign line_in_mask = ({32{return_valid}} & ram_read_data[31:0]) | ({32{store_direct}} & in_mask);

  // Line registers, one clock gate per word. They hold their data inverted, because the kit's
  // flops have only an inverted output and the output select then needs no inverter on each bit.
  for (genvar line = 0; line < 2; line++) begin : g_line
    logic direct_here;
    logic return_here;

    assign direct_here = store_direct & (tail == 1'(line));
    assign return_here = return_valid & (return_line == 1'(line));

    for (genvar word = 0; word < 4; word++) begin : g_word
      logic        word_clock;
      logic [63:0] word_data_n;

      vtb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (direct_here | (return_here & (return_word == 3'(word)))),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_data_n <= ~line_in_data[64*word +: 64];
      end

      assign line_data[line][64*word +: 64] = ~word_data_n;
    end

    logic        mask_clock;
    logic [31:0] mask_data_n;

    vtb_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (direct_here | (return_here & (return_word == 3'd4))),
      .test_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      mask_data_n <= ~line_in_mask;
    end

    assign line_mask[line] = ~mask_data_n;
  end

  // Output select, one-hot over the two lines and, with the bypass, the input
  // The select is registered with empty already applied, so that each output bit is a single
  // AND-OR gate. Each byte has its own copy, so that no select drives more than nine gates, and
  // the keep attribute stops synthesis from merging the copies back into one register.
  logic [1:0] line_select_next;

  assign line_select_next = pop ? {head_select[0], head_select[1]} : head_select;
  assign out_valid = |(line_full & head_select) | bypass;

  if (BYPASS) begin : g_bypass
    logic [2:0] select_next;

    assign select_next = {empty_next, line_select_next & {2{!empty_next}}};

    for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_out_byte
      logic [2:0] out_select;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!reset_n)
          out_select <= 3'b001;
        else
          out_select <= select_next;
      end

      assign out_data[8*byte_index +: 8] = ({8{out_select[0]}} & line_data[0][8*byte_index +: 8])
                                         | ({8{out_select[1]}} & line_data[1][8*byte_index +: 8])
                                         | ({8{out_select[2]}} & in_data[8*byte_index +: 8]);
      assign out_mask[byte_index] = (out_select[0] & line_mask[0][byte_index])
                                  | (out_select[1] & line_mask[1][byte_index])
                                  | (out_select[2] & in_mask[byte_index]);
    end
  end else begin : g_lines
    // Follow the head line alone, since the output is read only while a line is full
    for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_out_byte
      logic [1:0] out_select;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!reset_n)
          out_select <= 2'b01;
        else
          out_select <= line_select_next;
      end

      assign out_data[8*byte_index +: 8] = ({8{out_select[0]}} & line_data[0][8*byte_index +: 8])
                                         | ({8{out_select[1]}} & line_data[1][8*byte_index +: 8]);
      assign out_mask[byte_index] = (out_select[0] & line_mask[0][byte_index])
                                  | (out_select[1] & line_mask[1][byte_index]);
    end
  end

  // Macro ports
  // Word k of slot s sits at address 5s + k, and the word in the spill register is the one
  // before the write word counter
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic [6:0]  spill_address;
  logic [6:0]  drain_address;

  assign spill_address = (write_slot ? 7'd5 : 7'd0) + 7'(write_word) - 7'd1;
  assign drain_address = (read_slot ? 7'd5 : 7'd0) + 7'(read_word);

  assign ram_write_enable = march_select ? march_write : (write_word != 3'd0);
  assign ram_write_address = march_select ? march_address : spill_address;
  assign ram_write_data = march_select ? {64{march_value}} : spill_word;
  assign ram_read_enable = march_select ? march_read : reading;
  assign ram_read_address = march_select ? march_address : drain_address;

  vtb_staging_ram u_ram (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // Compare test reads one cycle after the read
  logic check;
  logic check_expect;

  always_ff @(posedge clk) begin
    check_expect <= march_expect;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      check <= march_select & march_read;
      bist_mismatch <= check & (ram_read_data != {64{check_expect}});
    end
  end

endmodule
