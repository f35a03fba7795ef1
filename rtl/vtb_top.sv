// Transpose buffer top level

module vtb_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // Load ports
  input  logic [7:0]    ld_valid,
  output logic [7:0]    ld_ready,
  input  logic [2047:0] ld_data,
  output logic          ld_start,

  // Store ports
  output logic [7:0]    st_valid,
  input  logic [7:0]    st_ready,
  output logic [2047:0] st_data,
  output logic [255:0]  st_mask,
  output logic [343:0]  st_addr,

  // Register write
  output logic [7:0]    vrf_wr_valid,
  output logic [23:0]   vrf_wr_field,
  output logic [255:0]  vrf_wr_mask,
  output logic [2047:0] vrf_wr_data,

  // Register read
  input  logic [7:0]    vrf_rd_valid,
  output logic [7:0]    vrf_rd_ready,
  input  logic [23:0]   vrf_rd_field,
  input  logic [255:0]  vrf_rd_mask,
  input  logic [2047:0] vrf_rd_data,

  // Operations
  input  logic          op_valid,
  output logic          op_ready,
  input  logic [63:0]   op_desc,

  // Register port
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  output logic          scan_clk_out
);

  // Scan phase of each register group in test modes
  localparam int WEST_PHASE = 1;
  localparam int WRAP_PHASE = 2;
  localparam int REGISTER_PHASE = 2;

  // Core clock reset
  logic reset_n;

  vtb_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  // Scan clocks
  logic [3:0] scan_clk;
  logic [3:0] pair_clock;
  logic       register_clock;

  vtb_scan_clock u_scan_clock (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_clk (scan_clk)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    vtb_clock_mux u_clock_mux (
      .clock_0   (clk),
      .clock_1   (scan_clk[pair]),
      .select    (test_mode),
      .clock_out (pair_clock[pair])
    );
  end

  vtb_clock_mux u_register_clock_mux (
    .clock_0   (reg_clk),
    .clock_1   (scan_clk[REGISTER_PHASE]),
    .select    (test_mode),
    .clock_out (register_clock)
  );

  vtb_clock_mux u_scan_clock_out_mux (
    .clock_0   (1'b0),
    .clock_1   (scan_clk[0]),
    .select    (test_mode),
    .clock_out (scan_clk_out)
  );

  // Scan enable, one register a phase
  // The boundary register and phase 0's register take the pin on phase 0, the phase on
  // scan_clk_out. Phases 1 to 3 take the boundary register one, two and three core periods
  // later, so that every group sees a change of scan_en from the same shift cycle on.
  logic       boundary_scan_en;
  logic [3:0] phase_scan_en;

  vtb_scan_enable u_scan_enable_boundary (
    .clk         (pair_clock[0]),
    .scan_en_in  (scan_en),
    .scan_en_out (boundary_scan_en)
  );

  for (genvar phase = 0; phase < 4; phase++) begin : g_scan_enable
    vtb_scan_enable u_scan_enable (
      .clk         (pair_clock[phase]),
      .scan_en_in  ((phase == 0) ? scan_en : boundary_scan_en),
      .scan_en_out (phase_scan_en[phase])
    );
  end

  // Register port reset
  logic register_reset_n;

  vtb_reset_sync u_register_reset_sync (
    .clk         (register_clock),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (register_reset_n)
  );

  // Tile connections
  logic         tile_reset_n [8];
  logic         tile_op_credit [8];
  logic         tile_idle [8];
  logic         tile_ld_valid [8];
  logic [255:0] tile_ld_data [8];
  logic         tile_ld_ready [8];
  logic         tile_st_valid [8];
  logic         tile_st_ready [8];
  logic [255:0] tile_st_data [8];
  logic [31:0]  tile_st_mask [8];
  logic [42:0]  tile_st_addr [8];
  logic         tile_st_last [8];
  logic         tile_vrf_wr_valid [8];
  logic         tile_vrf_rd_ready [8];
  logic         frag_out_valid [8];
  logic         frag_out_ready [8];
  logic [255:0] frag_out_data [8];
  logic [31:0]  frag_out_mask [8];
  logic         frag_in_valid [8];
  logic         frag_in_ready [8];
  logic [255:0] frag_in_data [8];
  logic [31:0]  frag_in_mask [8];
  logic         frag_in_direct [8];
  logic [15:0]  tile_scan_in [8];
  logic [15:0]  tile_scan_out [8];

  // Operation broadcast
  logic        op_broadcast_valid;
  logic [63:0] op_broadcast_desc;
  logic        op_broadcast_joined;

  // Handshake outputs stay quiet in test modes, so that shift and capture never start a transfer
  logic functional;

  assign functional = !test_mode;

  // North port columns
  logic [7:0] store_done;
  logic [7:0] column_idle;
  logic [7:0] column_ld_ready;
  logic [7:0] column_st_valid;

  for (genvar tile = 0; tile < 8; tile++) begin : g_column
    // Core reset beside the column
    logic column_reset_n;

    vtb_reset_copy u_reset_copy (
      .clk         (pair_clock[tile / 2]),
      .reset_in_n  (reset_n),
      .reset_out_n (column_reset_n)
    );

    vtb_north_port u_north_port (
      .clk           (pair_clock[tile / 2]),
      .reset_n       (column_reset_n),
      .scan_en       (phase_scan_en[tile / 2]),
      .tile_reset_n  (tile_reset_n[tile]),
      .pin_ld_valid  (ld_valid[tile]),
      .pin_ld_ready  (column_ld_ready[tile]),
      .pin_ld_data   (ld_data[256*tile +: 256]),
      .tile_ld_ready (tile_ld_ready[tile]),
      .tile_ld_valid (tile_ld_valid[tile]),
      .tile_ld_data  (tile_ld_data[tile]),
      .tile_st_valid (tile_st_valid[tile]),
      .tile_st_ready (tile_st_ready[tile]),
      .tile_st_data  (tile_st_data[tile]),
      .tile_st_mask  (tile_st_mask[tile]),
      .tile_st_addr  (tile_st_addr[tile]),
      .tile_st_last  (tile_st_last[tile]),
      .pin_st_valid  (column_st_valid[tile]),
      .pin_st_ready  (st_ready[tile]),
      .pin_st_data   (st_data[256*tile +: 256]),
      .pin_st_mask   (st_mask[32*tile +: 32]),
      .pin_st_addr   (st_addr[43*tile +: 43]),
      .tile_idle     (tile_idle[tile]),
      .store_done    (store_done[tile]),
      .idle          (column_idle[tile])
    );

    // Gate the handshake pins from reset synchronizers of their own beside them
    // The gates must fall as soon as rst_n is asserted, because the registers behind the pins
    // reset only on the next edge. The core synchronizer reaches the pins only through its
    // buffer tree across the die. A gate may open one edge before or after the core leaves its
    // reset, which no pin here can see, since each waits for an operation in its tile.
    logic north_reset_n;
    logic south_reset_n;

    vtb_reset_sync u_north_reset_sync (
      .clk         (clk),
      .reset_in_n  (rst_n),
      .reset_out_n (north_reset_n)
    );

    vtb_reset_sync u_south_reset_sync (
      .clk         (clk),
      .reset_in_n  (rst_n),
      .reset_out_n (south_reset_n)
    );

    logic north_enable;
    logic south_enable;

    assign north_enable = north_reset_n & functional;
    assign south_enable = south_reset_n & functional;

    assign ld_ready[tile] = column_ld_ready[tile] & north_enable;
    assign st_valid[tile] = column_st_valid[tile] & north_enable;

    // Register ports pass straight through
    assign vrf_wr_valid[tile] = tile_vrf_wr_valid[tile] & south_enable;
    assign vrf_rd_ready[tile] = tile_vrf_rd_ready[tile] & south_enable;
  end

  // Wrap path from tile 0 to bank 0 at the east end
  logic         wrap_valid;
  logic         wrap_ready;
  logic         wrap_idle;
  logic [255:0] wrap_data;
  logic [31:0]  wrap_mask;

  vtb_wrap_register u_wrap_register (
    .clk       (pair_clock[WRAP_PHASE]),
    .ready_clk (pair_clock[0]),
    .reset_n   (reset_n),
    .scan_en   (phase_scan_en[WRAP_PHASE]),
    .in_valid  (frag_out_valid[0]),
    .in_ready  (frag_out_ready[0]),
    .in_data   (frag_out_data[0]),
    .in_mask   (frag_out_mask[0]),
    .out_valid (wrap_valid),
    .out_ready (wrap_ready),
    .out_data  (wrap_data),
    .out_mask  (wrap_mask)
  );

  assign wrap_idle = !wrap_valid;

  // Staging banks, bank b between tiles b-1 and b, bank 0 east of tile 7
  logic       bist_select;
  logic       bist_write;
  logic       bist_read;
  logic [6:0] bist_address;
  logic       bist_value;
  logic       bist_expect;
  logic [7:0] bank_mismatch;
  logic [7:0] bank_empty;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int EAST = bank;
    localparam int WEST = (bank + 7) % 8;
    localparam int PAIR = (bank == 0) ? 3 : (bank - 1) / 2;

    logic         in_valid;
    logic         in_ready;
    logic [255:0] in_data;
    logic [31:0]  in_mask;

    if (bank == 0) begin : g_wrap
      assign in_valid = wrap_valid;
      assign in_data = wrap_data;
      assign in_mask = wrap_mask;
      assign wrap_ready = in_ready;
    end else begin : g_neighbour
      assign in_valid = frag_out_valid[EAST];
      assign in_data = frag_out_data[EAST];
      assign in_mask = frag_out_mask[EAST];
      assign frag_out_ready[EAST] = in_ready;
    end

    // Core reset beside the bank
    logic bank_reset_n;

    vtb_reset_copy u_reset_copy (
      .clk         (pair_clock[PAIR]),
      .reset_in_n  (reset_n),
      .reset_out_n (bank_reset_n)
    );

    vtb_staging_bank #(
      .BYPASS        (bank == 0)
    ) u_staging_bank (
      .clk           (pair_clock[PAIR]),
      .reset_n       (bank_reset_n),
      .scan_en       (phase_scan_en[PAIR]),
      .in_valid      (in_valid),
      .in_ready      (in_ready),
      .in_data       (in_data),
      .in_mask       (in_mask),
      .out_valid     (frag_in_valid[WEST]),
      .out_ready     (frag_in_ready[WEST]),
      .out_data      (frag_in_data[WEST]),
      .out_mask      (frag_in_mask[WEST]),
      .out_direct    (frag_in_direct[WEST]),
      .bist_select   (bist_select),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_value    (bist_value),
      .bist_expect   (bist_expect),
      .bist_mismatch (bank_mismatch[bank]),
      .empty         (bank_empty[bank])
    );
  end

  // Gate the west handshake pins from a reset synchronizer beside them
  // Its release can differ from the core synchronizer's by one edge, and op_ready rises on the
  // first edge after the core's. The dispatcher therefore sees op_valid through the same gate,
  // so that it never takes an operation that the pins did not transfer.
  logic west_reset_n;
  logic west_enable;
  logic op_offered;

  vtb_reset_sync u_west_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (west_reset_n)
  );

  assign west_enable = west_reset_n & functional;
  assign op_offered = op_valid & west_reset_n;

  // Dispatcher
  logic [7:0] op_credit;
  logic       bist_hold;
  logic       dispatcher_stopped;
  logic       chain_error_event;
  logic       dispatcher_empty;
  logic       dispatcher_op_ready;
  logic       dispatcher_ld_start;

  for (genvar tile = 0; tile < 8; tile++) begin : g_credit
    assign op_credit[tile] = tile_op_credit[tile];
  end

  // Core reset beside the dispatcher
  logic dispatcher_reset_n;

  vtb_reset_copy u_dispatcher_reset_copy (
    .clk         (pair_clock[WEST_PHASE]),
    .reset_in_n  (reset_n),
    .reset_out_n (dispatcher_reset_n)
  );

  vtb_dispatcher u_dispatcher (
    .clk            (pair_clock[WEST_PHASE]),
    .reset_n        (dispatcher_reset_n),
    .scan_en        (phase_scan_en[WEST_PHASE]),
    .op_valid       (op_offered),
    .op_ready       (dispatcher_op_ready),
    .op_desc        (op_desc),
    .tile_op_valid  (op_broadcast_valid),
    .tile_op_desc   (op_broadcast_desc),
    .tile_op_joined (op_broadcast_joined),
    .tile_op_credit (op_credit),
    .ld_start       (dispatcher_ld_start),
    .store_done     (store_done),
    .hold           (bist_hold),
    .stopped        (dispatcher_stopped),
    .chain_error    (chain_error_event),
    .empty          (dispatcher_empty)
  );

  assign op_ready = dispatcher_op_ready & west_enable;
  assign ld_start = dispatcher_ld_start & west_enable;

  // Memory test and control
  logic       start_request;
  logic       start_acknowledge;
  logic       clear_request;
  logic       clear_acknowledge;
  logic       bist_start;
  logic       bist_clear;
  logic       bist_busy;
  logic       bist_done;
  logic [7:0] bist_result;
  logic       banks_empty;
  logic       columns_idle;
  logic [2:0] issue_hold;
  logic       snapshot_request;
  logic       snapshot_acknowledge;
  logic       held_busy;
  logic       held_done;
  logic       held_chain_error;
  logic       held_idle;
  logic [7:0] held_result;

  // Core reset beside the memory test and the status logic
  logic bist_reset_n;
  logic control_reset_n;

  vtb_reset_copy u_bist_reset_copy (
    .clk         (pair_clock[WEST_PHASE]),
    .reset_in_n  (reset_n),
    .reset_out_n (bist_reset_n)
  );

  vtb_reset_copy u_control_reset_copy (
    .clk         (pair_clock[WEST_PHASE]),
    .reset_in_n  (reset_n),
    .reset_out_n (control_reset_n)
  );

  // Register the banks' empty flags beside the memory test and the status logic, a cycle late
  // Each flag is decoded beside its bank, up to 640 um away. A bank that was empty in the cycle
  // before the test starts holds at most a load fragment in a merge line, never in its macro.
  always_ff @(posedge pair_clock[WEST_PHASE]) begin
    if (!bist_reset_n)
      banks_empty <= 1'b0;
    else
      banks_empty <= &bank_empty;
  end

  // Register the column idle flags beside the status logic in the same way
  always_ff @(posedge pair_clock[WEST_PHASE]) begin
    if (!control_reset_n)
      columns_idle <= 1'b0;
    else
      columns_idle <= &column_idle;
  end

  // Hold IDLE low while an operation is broadcast and for five cycles after
  // The tile credits and the tile idle flags meet with no cycle to spare, so this
  // covers them with three cycles of margin.
  always_ff @(posedge pair_clock[WEST_PHASE]) begin
    if (!control_reset_n)
      issue_hold <= 3'd0;
    else if (op_broadcast_valid)
      issue_hold <= 3'd5;
    else if (issue_hold != 3'd0)
      issue_hold <= issue_hold - 3'd1;
  end

  // IDLE terms, each taken from a register
  logic block_empty;

  assign block_empty = dispatcher_empty & !op_broadcast_valid & (issue_hold == 3'd0) & columns_idle & banks_empty & wrap_idle;

  vtb_bist u_bist (
    .clk             (pair_clock[WEST_PHASE]),
    .reset_n         (bist_reset_n),
    .start           (bist_start),
    .clear           (bist_clear),
    .hold            (bist_hold),
    .quiet           (dispatcher_stopped & banks_empty),
    .select          (bist_select),
    .command_write   (bist_write),
    .command_read    (bist_read),
    .command_address (bist_address),
    .command_value   (bist_value),
    .command_expect  (bist_expect),
    .bank_mismatch   (bank_mismatch),
    .busy            (bist_busy),
    .done            (bist_done),
    .result          (bist_result)
  );

  vtb_control u_control (
    .clk                  (pair_clock[WEST_PHASE]),
    .reset_n              (control_reset_n),
    .start_request        (start_request),
    .start_acknowledge    (start_acknowledge),
    .clear_request        (clear_request),
    .clear_acknowledge    (clear_acknowledge),
    .start                (bist_start),
    .clear                (bist_clear),
    .chain_error_event    (chain_error_event),
    .block_empty          (block_empty),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_result          (bist_result),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .held_busy            (held_busy),
    .held_done            (held_done),
    .held_chain_error     (held_chain_error),
    .held_idle            (held_idle),
    .held_result          (held_result)
  );

  vtb_register_port u_register_port (
    .clk                  (register_clock),
    .reset_n              (register_reset_n),
    .reg_req              (reg_req),
    .reg_ack              (reg_ack),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .start_request        (start_request),
    .start_acknowledge    (start_acknowledge),
    .clear_request        (clear_request),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .held_busy            (held_busy),
    .held_done            (held_done),
    .held_chain_error     (held_chain_error),
    .held_idle            (held_idle),
    .held_result          (held_result)
  );

  // Scan chains run from tile 7 down to tile 0, with a lockup latch inside each pair
  assign tile_scan_in[7] = scan_in;
  assign scan_out = tile_scan_out[0];

  for (genvar pair = 0; pair < 4; pair++) begin : g_chain
    if (pair > 0) begin : g_joint
      assign tile_scan_in[2*pair - 1] = tile_scan_out[2*pair];
    end

    for (genvar chain = 0; chain < 16; chain++) begin : g_lockup
      vtb_lockup u_lockup (
        .clk      (pair_clock[pair]),
        .data_in  (tile_scan_out[2*pair + 1][chain]),
        .data_out (tile_scan_in[2*pair][chain])
      );
    end
  end

  // Tiles

  vtb_tile u_tile_0 (
    .clk            (pair_clock[0]),
    .rst_n          (tile_reset_n[0]),
    .tile_index     (3'd0),
    .op_valid       (op_broadcast_valid),
    .op_desc        (op_broadcast_desc),
    .op_joined      (op_broadcast_joined),
    .op_credit      (tile_op_credit[0]),
    .ld_valid       (tile_ld_valid[0]),
    .ld_data        (tile_ld_data[0]),
    .ld_ready       (tile_ld_ready[0]),
    .st_valid       (tile_st_valid[0]),
    .st_ready       (tile_st_ready[0]),
    .st_data        (tile_st_data[0]),
    .st_mask        (tile_st_mask[0]),
    .st_addr        (tile_st_addr[0]),
    .st_last        (tile_st_last[0]),
    .vrf_wr_valid   (tile_vrf_wr_valid[0]),
    .vrf_wr_field   (vrf_wr_field[2:0]),
    .vrf_wr_mask    (vrf_wr_mask[31:0]),
    .vrf_wr_data    (vrf_wr_data[255:0]),
    .vrf_rd_valid   (vrf_rd_valid[0]),
    .vrf_rd_ready   (tile_vrf_rd_ready[0]),
    .vrf_rd_field   (vrf_rd_field[2:0]),
    .vrf_rd_mask    (vrf_rd_mask[31:0]),
    .vrf_rd_data    (vrf_rd_data[255:0]),
    .frag_out_valid (frag_out_valid[0]),
    .frag_out_ready (frag_out_ready[0]),
    .frag_out_data  (frag_out_data[0]),
    .frag_out_mask  (frag_out_mask[0]),
    .frag_in_valid  (frag_in_valid[0]),
    .frag_in_ready  (frag_in_ready[0]),
    .frag_in_data   (frag_in_data[0]),
    .frag_in_mask   (frag_in_mask[0]),
    .frag_in_direct (frag_in_direct[0]),
    .idle           (tile_idle[0]),
    .scan_en        (phase_scan_en[0]),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_scan_out[0])
  );

  vtb_tile u_tile_1 (
    .clk            (pair_clock[0]),
    .rst_n          (tile_reset_n[1]),
    .tile_index     (3'd1),
    .op_valid       (op_broadcast_valid),
    .op_desc        (op_broadcast_desc),
    .op_joined      (op_broadcast_joined),
    .op_credit      (tile_op_credit[1]),
    .ld_valid       (tile_ld_valid[1]),
    .ld_data        (tile_ld_data[1]),
    .ld_ready       (tile_ld_ready[1]),
    .st_valid       (tile_st_valid[1]),
    .st_ready       (tile_st_ready[1]),
    .st_data        (tile_st_data[1]),
    .st_mask        (tile_st_mask[1]),
    .st_addr        (tile_st_addr[1]),
    .st_last        (tile_st_last[1]),
    .vrf_wr_valid   (tile_vrf_wr_valid[1]),
    .vrf_wr_field   (vrf_wr_field[5:3]),
    .vrf_wr_mask    (vrf_wr_mask[63:32]),
    .vrf_wr_data    (vrf_wr_data[511:256]),
    .vrf_rd_valid   (vrf_rd_valid[1]),
    .vrf_rd_ready   (tile_vrf_rd_ready[1]),
    .vrf_rd_field   (vrf_rd_field[5:3]),
    .vrf_rd_mask    (vrf_rd_mask[63:32]),
    .vrf_rd_data    (vrf_rd_data[511:256]),
    .frag_out_valid (frag_out_valid[1]),
    .frag_out_ready (frag_out_ready[1]),
    .frag_out_data  (frag_out_data[1]),
    .frag_out_mask  (frag_out_mask[1]),
    .frag_in_valid  (frag_in_valid[1]),
    .frag_in_ready  (frag_in_ready[1]),
    .frag_in_data   (frag_in_data[1]),
    .frag_in_mask   (frag_in_mask[1]),
    .frag_in_direct (frag_in_direct[1]),
    .idle           (tile_idle[1]),
    .scan_en        (phase_scan_en[0]),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_scan_out[1])
  );

  vtb_tile u_tile_2 (
    .clk            (pair_clock[1]),
    .rst_n          (tile_reset_n[2]),
    .tile_index     (3'd2),
    .op_valid       (op_broadcast_valid),
    .op_desc        (op_broadcast_desc),
    .op_joined      (op_broadcast_joined),
    .op_credit      (tile_op_credit[2]),
    .ld_valid       (tile_ld_valid[2]),
    .ld_data        (tile_ld_data[2]),
    .ld_ready       (tile_ld_ready[2]),
    .st_valid       (tile_st_valid[2]),
    .st_ready       (tile_st_ready[2]),
    .st_data        (tile_st_data[2]),
    .st_mask        (tile_st_mask[2]),
    .st_addr        (tile_st_addr[2]),
    .st_last        (tile_st_last[2]),
    .vrf_wr_valid   (tile_vrf_wr_valid[2]),
    .vrf_wr_field   (vrf_wr_field[8:6]),
    .vrf_wr_mask    (vrf_wr_mask[95:64]),
    .vrf_wr_data    (vrf_wr_data[767:512]),
    .vrf_rd_valid   (vrf_rd_valid[2]),
    .vrf_rd_ready   (tile_vrf_rd_ready[2]),
    .vrf_rd_field   (vrf_rd_field[8:6]),
    .vrf_rd_mask    (vrf_rd_mask[95:64]),
    .vrf_rd_data    (vrf_rd_data[767:512]),
    .frag_out_valid (frag_out_valid[2]),
    .frag_out_ready (frag_out_ready[2]),
    .frag_out_data  (frag_out_data[2]),
    .frag_out_mask  (frag_out_mask[2]),
    .frag_in_valid  (frag_in_valid[2]),
    .frag_in_ready  (frag_in_ready[2]),
    .frag_in_data   (frag_in_data[2]),
    .frag_in_mask   (frag_in_mask[2]),
    .frag_in_direct (frag_in_direct[2]),
    .idle           (tile_idle[2]),
    .scan_en        (phase_scan_en[1]),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_scan_out[2])
  );

  vtb_tile u_tile_3 (
    .clk            (pair_clock[1]),
    .rst_n          (tile_reset_n[3]),
    .tile_index     (3'd3),
    .op_valid       (op_broadcast_valid),
    .op_desc        (op_broadcast_desc),
    .op_joined      (op_broadcast_joined),
    .op_credit      (tile_op_credit[3]),
    .ld_valid       (tile_ld_valid[3]),
    .ld_data        (tile_ld_data[3]),
    .ld_ready       (tile_ld_ready[3]),
    .st_valid       (tile_st_valid[3]),
    .st_ready       (tile_st_ready[3]),
    .st_data        (tile_st_data[3]),
    .st_mask        (tile_st_mask[3]),
    .st_addr        (tile_st_addr[3]),
    .st_last        (tile_st_last[3]),
    .vrf_wr_valid   (tile_vrf_wr_valid[3]),
    .vrf_wr_field   (vrf_wr_field[11:9]),
    .vrf_wr_mask    (vrf_wr_mask[127:96]),
    .vrf_wr_data    (vrf_wr_data[1023:768]),
    .vrf_rd_valid   (vrf_rd_valid[3]),
    .vrf_rd_ready   (tile_vrf_rd_ready[3]),
    .vrf_rd_field   (vrf_rd_field[11:9]),
    .vrf_rd_mask    (vrf_rd_mask[127:96]),
    .vrf_rd_data    (vrf_rd_data[1023:768]),
    .frag_out_valid (frag_out_valid[3]),
    .frag_out_ready (frag_out_ready[3]),
    .frag_out_data  (frag_out_data[3]),
    .frag_out_mask  (frag_out_mask[3]),
    .frag_in_valid  (frag_in_valid[3]),
    .frag_in_ready  (frag_in_ready[3]),
    .frag_in_data   (frag_in_data[3]),
    .frag_in_mask   (frag_in_mask[3]),
    .frag_in_direct (frag_in_direct[3]),
    .idle           (tile_idle[3]),
    .scan_en        (phase_scan_en[1]),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_scan_out[3])
  );

  vtb_tile u_tile_4 (
    .clk            (pair_clock[2]),
    .rst_n          (tile_reset_n[4]),
    .tile_index     (3'd4),
    .op_valid       (op_broadcast_valid),
    .op_desc        (op_broadcast_desc),
    .op_joined      (op_broadcast_joined),
    .op_credit      (tile_op_credit[4]),
    .ld_valid       (tile_ld_valid[4]),
    .ld_data        (tile_ld_data[4]),
    .ld_ready       (tile_ld_ready[4]),
    .st_valid       (tile_st_valid[4]),
    .st_ready       (tile_st_ready[4]),
    .st_data        (tile_st_data[4]),
    .st_mask        (tile_st_mask[4]),
    .st_addr        (tile_st_addr[4]),
    .st_last        (tile_st_last[4]),
    .vrf_wr_valid   (tile_vrf_wr_valid[4]),
    .vrf_wr_field   (vrf_wr_field[14:12]),
    .vrf_wr_mask    (vrf_wr_mask[159:128]),
    .vrf_wr_data    (vrf_wr_data[1279:1024]),
    .vrf_rd_valid   (vrf_rd_valid[4]),
    .vrf_rd_ready   (tile_vrf_rd_ready[4]),
    .vrf_rd_field   (vrf_rd_field[14:12]),
    .vrf_rd_mask    (vrf_rd_mask[159:128]),
    .vrf_rd_data    (vrf_rd_data[1279:1024]),
    .frag_out_valid (frag_out_valid[4]),
    .frag_out_ready (frag_out_ready[4]),
    .frag_out_data  (frag_out_data[4]),
    .frag_out_mask  (frag_out_mask[4]),
    .frag_in_valid  (frag_in_valid[4]),
    .frag_in_ready  (frag_in_ready[4]),
    .frag_in_data   (frag_in_data[4]),
    .frag_in_mask   (frag_in_mask[4]),
    .frag_in_direct (frag_in_direct[4]),
    .idle           (tile_idle[4]),
    .scan_en        (phase_scan_en[2]),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_scan_out[4])
  );

  vtb_tile u_tile_5 (
    .clk            (pair_clock[2]),
    .rst_n          (tile_reset_n[5]),
    .tile_index     (3'd5),
    .op_valid       (op_broadcast_valid),
    .op_desc        (op_broadcast_desc),
    .op_joined      (op_broadcast_joined),
    .op_credit      (tile_op_credit[5]),
    .ld_valid       (tile_ld_valid[5]),
    .ld_data        (tile_ld_data[5]),
    .ld_ready       (tile_ld_ready[5]),
    .st_valid       (tile_st_valid[5]),
    .st_ready       (tile_st_ready[5]),
    .st_data        (tile_st_data[5]),
    .st_mask        (tile_st_mask[5]),
    .st_addr        (tile_st_addr[5]),
    .st_last        (tile_st_last[5]),
    .vrf_wr_valid   (tile_vrf_wr_valid[5]),
    .vrf_wr_field   (vrf_wr_field[17:15]),
    .vrf_wr_mask    (vrf_wr_mask[191:160]),
    .vrf_wr_data    (vrf_wr_data[1535:1280]),
    .vrf_rd_valid   (vrf_rd_valid[5]),
    .vrf_rd_ready   (tile_vrf_rd_ready[5]),
    .vrf_rd_field   (vrf_rd_field[17:15]),
    .vrf_rd_mask    (vrf_rd_mask[191:160]),
    .vrf_rd_data    (vrf_rd_data[1535:1280]),
    .frag_out_valid (frag_out_valid[5]),
    .frag_out_ready (frag_out_ready[5]),
    .frag_out_data  (frag_out_data[5]),
    .frag_out_mask  (frag_out_mask[5]),
    .frag_in_valid  (frag_in_valid[5]),
    .frag_in_ready  (frag_in_ready[5]),
    .frag_in_data   (frag_in_data[5]),
    .frag_in_mask   (frag_in_mask[5]),
    .frag_in_direct (frag_in_direct[5]),
    .idle           (tile_idle[5]),
    .scan_en        (phase_scan_en[2]),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_scan_out[5])
  );

  vtb_tile u_tile_6 (
    .clk            (pair_clock[3]),
    .rst_n          (tile_reset_n[6]),
    .tile_index     (3'd6),
    .op_valid       (op_broadcast_valid),
    .op_desc        (op_broadcast_desc),
    .op_joined      (op_broadcast_joined),
    .op_credit      (tile_op_credit[6]),
    .ld_valid       (tile_ld_valid[6]),
    .ld_data        (tile_ld_data[6]),
    .ld_ready       (tile_ld_ready[6]),
    .st_valid       (tile_st_valid[6]),
    .st_ready       (tile_st_ready[6]),
    .st_data        (tile_st_data[6]),
    .st_mask        (tile_st_mask[6]),
    .st_addr        (tile_st_addr[6]),
    .st_last        (tile_st_last[6]),
    .vrf_wr_valid   (tile_vrf_wr_valid[6]),
    .vrf_wr_field   (vrf_wr_field[20:18]),
    .vrf_wr_mask    (vrf_wr_mask[223:192]),
    .vrf_wr_data    (vrf_wr_data[1791:1536]),
    .vrf_rd_valid   (vrf_rd_valid[6]),
    .vrf_rd_ready   (tile_vrf_rd_ready[6]),
    .vrf_rd_field   (vrf_rd_field[20:18]),
    .vrf_rd_mask    (vrf_rd_mask[223:192]),
    .vrf_rd_data    (vrf_rd_data[1791:1536]),
    .frag_out_valid (frag_out_valid[6]),
    .frag_out_ready (frag_out_ready[6]),
    .frag_out_data  (frag_out_data[6]),
    .frag_out_mask  (frag_out_mask[6]),
    .frag_in_valid  (frag_in_valid[6]),
    .frag_in_ready  (frag_in_ready[6]),
    .frag_in_data   (frag_in_data[6]),
    .frag_in_mask   (frag_in_mask[6]),
    .frag_in_direct (frag_in_direct[6]),
    .idle           (tile_idle[6]),
    .scan_en        (phase_scan_en[3]),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_scan_out[6])
  );

  vtb_tile u_tile_7 (
    .clk            (pair_clock[3]),
    .rst_n          (tile_reset_n[7]),
    .tile_index     (3'd7),
    .op_valid       (op_broadcast_valid),
    .op_desc        (op_broadcast_desc),
    .op_joined      (op_broadcast_joined),
    .op_credit      (tile_op_credit[7]),
    .ld_valid       (tile_ld_valid[7]),
    .ld_data        (tile_ld_data[7]),
    .ld_ready       (tile_ld_ready[7]),
    .st_valid       (tile_st_valid[7]),
    .st_ready       (tile_st_ready[7]),
    .st_data        (tile_st_data[7]),
    .st_mask        (tile_st_mask[7]),
    .st_addr        (tile_st_addr[7]),
    .st_last        (tile_st_last[7]),
    .vrf_wr_valid   (tile_vrf_wr_valid[7]),
    .vrf_wr_field   (vrf_wr_field[23:21]),
    .vrf_wr_mask    (vrf_wr_mask[255:224]),
    .vrf_wr_data    (vrf_wr_data[2047:1792]),
    .vrf_rd_valid   (vrf_rd_valid[7]),
    .vrf_rd_ready   (tile_vrf_rd_ready[7]),
    .vrf_rd_field   (vrf_rd_field[23:21]),
    .vrf_rd_mask    (vrf_rd_mask[255:224]),
    .vrf_rd_data    (vrf_rd_data[2047:1792]),
    .frag_out_valid (frag_out_valid[7]),
    .frag_out_ready (frag_out_ready[7]),
    .frag_out_data  (frag_out_data[7]),
    .frag_out_mask  (frag_out_mask[7]),
    .frag_in_valid  (frag_in_valid[7]),
    .frag_in_ready  (frag_in_ready[7]),
    .frag_in_data   (frag_in_data[7]),
    .frag_in_mask   (frag_in_mask[7]),
    .frag_in_direct (frag_in_direct[7]),
    .idle           (tile_idle[7]),
    .scan_en        (phase_scan_en[3]),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_scan_out[7])
  );

endmodule
