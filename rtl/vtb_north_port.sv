// North port column

module vtb_north_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Tile reset
  output logic         tile_reset_n,

  // Load pins
  input  logic         pin_ld_valid,
  output logic         pin_ld_ready,
  input  logic [255:0] pin_ld_data,

  // Load beat to the tile
  input  logic         tile_ld_ready,
  output logic         tile_ld_valid,
  output logic [255:0] tile_ld_data,

  // Store beat from the tile
  input  logic         tile_st_valid,
  output logic         tile_st_ready,
  input  logic [255:0] tile_st_data,
  input  logic [31:0]  tile_st_mask,
  input  logic [42:0]  tile_st_addr,
  input  logic         tile_st_last,

  // Store pins
  output logic         pin_st_valid,
  input  logic         pin_st_ready,
  output logic [255:0] pin_st_data,
  output logic [31:0]  pin_st_mask,
  output logic [42:0]  pin_st_addr,

  // Completion and status
  input  logic         tile_idle,
  output logic         store_done,
  output logic         idle
);

  localparam int BEAT_WIDTH = 256 + 32 + 43;

  // Tile reset, one cycle behind the top
  // Both tiles of a pair share a clock, so synthesis would merge their reset
  // registers into one, away from one of the tiles. Each tile keeps its own.
  (* keep *) always_ff @(posedge clk) begin
    tile_reset_n <= reset_n;
  end

  // Load pin handshake
  logic load_take;
  logic load_clock;

  // The tile holds its ready low while it is in reset, and the top gates the pin
  assign pin_ld_ready = tile_ld_ready;
  assign load_take = pin_ld_valid & pin_ld_ready;

  always_ff @(posedge clk) begin
    if (!reset_n)
      tile_ld_valid <= 1'b0;
    else
      tile_ld_valid <= load_take;
  end

  vtb_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_take),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    tile_ld_data <= pin_ld_data;
  end

  // Store buffer, two entries read in turn
  logic [1:0]                 entry_valid;
  logic [1:0]                 entry_send;
  logic [1:0]                 entry_last;
  logic [1:0][BEAT_WIDTH-1:0] entry_beat;
  logic [1:0]                 entry_valid_next;
  logic                       write_entry;
  logic                       read_entry;
  logic [1:0]                 read_select;
  logic [BEAT_WIDTH-1:0]      incoming_beat;
  logic                       push;
  logic                       head_valid;
  logic                       head_send;
  logic                       head_pop;

  assign incoming_beat = {tile_st_data, tile_st_mask, tile_st_addr};
  assign push = tile_st_valid & tile_st_ready;

  // Drop an empty beat without waiting for the pin
  assign head_valid = entry_valid[read_entry];
  assign head_send = head_valid & entry_send[read_entry];
  assign head_pop = head_valid & (!head_send | pin_st_ready);

  // The tile only pushes while an entry is free, and that entry is the one after the head
  always_comb begin
    entry_valid_next = entry_valid;
    if (head_pop)
      entry_valid_next[read_entry] = 1'b0;
    if (push)
      entry_valid_next[write_entry] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      read_select <= 2'b01;
      tile_st_ready <= 1'b0;
      store_done <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push)
        write_entry <= !write_entry;
      if (head_pop) begin
        read_entry <= !read_entry;
        read_select <= {read_select[0], read_select[1]};
      end
      tile_st_ready <= (entry_valid_next != 2'b11);
      store_done <= head_pop & entry_last[read_entry];
    end
  end

  // Beat registers, each loaded straight from the tile
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                  entry_clock;
    logic [BEAT_WIDTH-1:0] beat;
    logic                  send;
    logic                  last;

    vtb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_entry == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat <= incoming_beat;
      send <= |tile_st_mask;
      last <= tile_st_last;
    end

    assign entry_beat[entry] = beat;
    assign entry_send[entry] = send;
    assign entry_last[entry] = last;
  end

  // Drive the pins from the head entry through one AND-OR select, which costs less than shifting
  // the second entry forward, because the kit's flops have only an inverted output
  logic [BEAT_WIDTH-1:0] head_beat;

  assign head_beat = ({BEAT_WIDTH{read_select[0]}} & entry_beat[0]) | ({BEAT_WIDTH{read_select[1]}} & entry_beat[1]);
  assign pin_st_valid = head_send;
  assign pin_st_data = head_beat[BEAT_WIDTH-1 -: 256];
  assign pin_st_mask = head_beat[74:43];
  assign pin_st_addr = head_beat[42:0];

  // Column idle flag
  // The flag is a register, because its path to the status logic runs along
  // the strip; the status logic's issue hold covers the extra cycle.
  logic tile_idle_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_idle_seen <= 1'b0;
      idle <= 1'b0;
    end else begin
      tile_idle_seen <= tile_idle;
      idle <= tile_idle_seen & (entry_valid == 2'b00) & !tile_ld_valid;
    end
  end

endmodule
