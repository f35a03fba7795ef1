// Transpose buffer

module vtb_transpose_buffer #(
  parameter int BUFFER_SETS = 2
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         next_write_enable,
  input  logic         next_write_valid,
  input  logic [1:0]   next_write_set,
  input  logic [95:0]  next_write_column_row,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_mask,
  input  logic [1:0]   read_set,
  input  logic [95:0]  read_column_row,
  output logic [255:0] read_data,
  output logic [31:0]  read_mask
);

  logic [255:0] row_bytes [BUFFER_SETS][8];
  logic [31:0]  row_bits [BUFFER_SETS][8];

  // Decode the write address one cycle ahead of the data
  // The byte gates then see only a register and one AND gate, because their
  // clock arrives early against the registers they gate. The row selects
  // load whenever a write can follow, and only the set selects must be exact.
  // Both selects are packed, so that each bit keeps one flat name through synthesis
  logic [31:0][7:0]       row_select;
  logic [31:0][BUFFER_SETS-1:0] set_select;
  logic                   select_clk;

  vtb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (next_write_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar column = 0; column < 32; column++) begin : g_select
    always_ff @(posedge select_clk)
      for (int row = 0; row < 8; row++)
        row_select[column][row] <= next_write_column_row[3*column +: 3] == 3'(row);

    // Keep a set select in every column, which synthesis would otherwise merge
    for (genvar set = 0; set < BUFFER_SETS; set++) begin : g_set_select
      (* keep *) always_ff @(posedge clk)
        set_select[column][set] <= next_write_valid && next_write_set == 2'(set);
    end
  end

  // Write each byte under its own clock gate, so a column writes only the row it selects
  for (genvar set = 0; set < BUFFER_SETS; set++) begin : g_set
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic [255:0] stored_data;
      logic [31:0]  stored_mask;

      for (genvar column = 0; column < 32; column++) begin : g_column
        logic       byte_clk;
        logic [7:0] stored_byte;
        logic       stored_bit;

        vtb_clock_gate u_gate (
          .clk         (clk),
          .enable      (set_select[column][set] && row_select[column][row]),
          .test_enable (scan_en),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          stored_byte <= write_data[8*column +: 8];
          stored_bit <= write_mask[column];
        end

        assign stored_data[8*column +: 8] = stored_byte;
        assign stored_mask[column] = stored_bit;
      end

      assign row_bytes[set][row] = stored_data;
      assign row_bits[set][row] = stored_mask;
    end
  end

  // Read each column from its selected row through a one-hot AND-OR
  for (genvar column = 0; column < 32; column++) begin : g_read
    logic [BUFFER_SETS*8-1:0] select;

    always_comb begin
      for (int set = 0; set < BUFFER_SETS; set++)
        for (int row = 0; row < 8; row++)
          select[set*8+row] = read_set == 2'(set) && read_column_row[3*column +: 3] == 3'(row);
    end

    always_comb begin
      read_data[8*column +: 8] = '0;
      read_mask[column] = 1'b0;
      for (int set = 0; set < BUFFER_SETS; set++) begin
        for (int row = 0; row < 8; row++) begin
          read_data[8*column +: 8] |= {8{select[set*8+row]}} & row_bytes[set][row][8*column +: 8];
          read_mask[column] |= select[set*8+row] & row_bits[set][row][column];
        end
      end
    end
  end

endmodule
