// -----------------------------------------------------------------------------
// path_wrappers.sv
// Registered inputs around the level and tile-size path units
// -----------------------------------------------------------------------------

// One file holds every wrapper
/* verilator lint_off DECLFILENAME */

// =============================================================================
// SDRAM port bridge, core_clk and sdram_clk
// =============================================================================
module ooc_sdram_port
  import sdram_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              sdram_clk,
  input  logic              sdram_rst_n,
  input  logic              core_open,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic              cmd_write,
  input  logic [ADDR_W-1:0] cmd_addr,
  input  logic [8:0]        cmd_len,
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [DATA_W-1:0] wr_data,
  output logic              rd_valid,
  output logic [DATA_W-1:0] rd_data,
  output logic              rd_last,
  output logic              wr_done,

  output logic              request_valid,
  output logic              request_write,
  output logic [ADDR_W-1:0] request_addr,
  output logic [8:0]        request_len,
  input  logic              request_take,
  output logic              write_word_valid,
  output logic [DATA_W-1:0] write_word,
  output logic [COL_W:0]    write_words,
  input  logic              write_word_take,
  input  logic              read_word_push,
  input  logic [DATA_W:0]   read_word,
  output logic [COL_W:0]    read_words_held,
  input  logic              done_push
);

  logic              core_open_q;
  logic              cmd_valid_q;
  logic              cmd_write_q;
  logic [ADDR_W-1:0] cmd_addr_q;
  logic [8:0]        cmd_len_q;
  logic              wr_valid_q;
  logic [DATA_W-1:0] wr_data_q;
  logic              request_take_q;
  logic              write_word_take_q;
  logic              read_word_push_q;
  logic [DATA_W:0]   read_word_q;
  logic              done_push_q;

  always_ff @(posedge core_clk) begin
    core_open_q <= core_open;
    cmd_valid_q <= cmd_valid;
    cmd_write_q <= cmd_write;
    cmd_addr_q  <= cmd_addr;
    cmd_len_q   <= cmd_len;
    wr_valid_q  <= wr_valid;
    wr_data_q   <= wr_data;
  end

  always_ff @(posedge sdram_clk) begin
    request_take_q    <= request_take;
    write_word_take_q <= write_word_take;
    read_word_push_q  <= read_word_push;
    read_word_q       <= read_word;
    done_push_q       <= done_push;
  end

  sdram_port_bridge u_port (
    .core_clk         (core_clk),
    .core_fifo_rst_n  (core_rst_n),
    .core_open        (core_open_q),
    .cmd_valid        (cmd_valid_q),
    .cmd_ready        (cmd_ready),
    .cmd_write        (cmd_write_q),
    .cmd_addr         (cmd_addr_q),
    .cmd_len          (cmd_len_q),
    .wr_valid         (wr_valid_q),
    .wr_ready         (wr_ready),
    .wr_data          (wr_data_q),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_last          (rd_last),
    .wr_done          (wr_done),
    .sdram_clk        (sdram_clk),
    .sdram_fifo_rst_n (sdram_rst_n),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_len      (request_len),
    .request_take     (request_take_q),
    .write_word_valid (write_word_valid),
    .write_word       (write_word),
    .write_words      (write_words),
    .write_word_take  (write_word_take_q),
    .read_word_push   (read_word_push_q),
    .read_word        (read_word_q),
    .read_words_held  (read_words_held),
    .done_push        (done_push_q)
  );

endmodule

// =============================================================================
// Host port with its receive and transmit FIFOs, bridge_clk and core_clk
// =============================================================================
module ooc_host_port (
  input  logic        bridge_clk,
  input  logic        bridge_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  inout  wire  [31:0] pin_data,
  inout  wire  [3:0]  pin_be,
  input  logic        pin_rxf_n,
  input  logic        pin_txe_n,
  output logic        pin_rd_n,
  output logic        pin_oe_n,
  output logic        pin_wr_n,
  input  logic        cable_present,
  input  logic        open,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic [9:0]  rx_level,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data
);

  logic        open_q;
  logic        rx_ready_q;
  logic        tx_valid_q;
  logic [31:0] tx_data_q;

  always_ff @(posedge bridge_clk) open_q <= open;

  always_ff @(posedge core_clk) begin
    rx_ready_q <= rx_ready;
    tx_valid_q <= tx_valid;
    tx_data_q  <= tx_data;
  end

  logic        port_rx_valid;
  logic [31:0] port_rx_data;
  logic [9:0]  port_rx_level;
  logic        port_tx_valid;
  logic [31:0] port_tx_data;
  logic        port_tx_ready;
  logic        unused_wready;

  host_port #(.RX_DEPTH_LOG2(9)) u_port (
    .clk           (bridge_clk),
    .rst_n         (bridge_rst_n),
    .open          (open_q),
    .pin_data      (pin_data),
    .pin_be        (pin_be),
    .pin_rxf_n     (pin_rxf_n),
    .pin_txe_n     (pin_txe_n),
    .pin_rd_n      (pin_rd_n),
    .pin_oe_n      (pin_oe_n),
    .pin_wr_n      (pin_wr_n),
    .cable_present (cable_present),
    .rx_valid      (port_rx_valid),
    .rx_data       (port_rx_data),
    .rx_level      (port_rx_level),
    .tx_valid      (port_tx_valid),
    .tx_data       (port_tx_data),
    .tx_ready      (port_tx_ready)
  );

  async_fifo_level #(.WIDTH(32), .DEPTH_LOG2(9)) u_rx_fifo (
    .wclk   (bridge_clk),
    .wrst_n (bridge_rst_n),
    .wvalid (port_rx_valid),
    .wready (unused_wready),
    .wdata  (port_rx_data),
    .wlevel (port_rx_level),
    .rclk   (core_clk),
    .rrst_n (core_rst_n),
    .rvalid (rx_valid),
    .rready (rx_ready_q),
    .rdata  (rx_data),
    .rlevel (rx_level)
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) u_tx_fifo (
    .wclk   (core_clk),
    .wrst_n (core_rst_n),
    .wvalid (tx_valid_q),
    .wready (tx_ready),
    .wdata  (tx_data_q),
    .rclk   (bridge_clk),
    .rrst_n (bridge_rst_n),
    .rvalid (port_tx_valid),
    .rready (port_tx_ready),
    .rdata  (port_tx_data)
  );

endmodule

// =============================================================================
// Sweep sequencer and halo streamer, core_clk
// =============================================================================
module ooc_tile_geometry
  import stencil_core_pkg::*;
  import host_if_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  host_control_t      control,
  output engine_status_t     status,
  input  logic               coord_loaded,
  input  logic               tile_started,
  input  logic               tile_issued,
  input  logic               writes_finished,
  input  logic               start_idle,
  input  logic               issue,
  input  logic               sdram_data,
  input  logic               fp_valid,
  input  logic [2:0]         fp_flags,
  input  logic [LIN_W-1:0]   row_limit,

  output logic [FP_W-1:0]    rk_a,
  output logic [FP_W-1:0]    rk_b,
  output logic [FP_W-1:0]    rk_c,
  output logic               level_load,
  output logic [PLANE_W-1:0] nz,
  output logic               column_load,
  output logic [ADDR_W-1:0]  column_base,
  output logic [ADDR_W-1:0]  column_stride,
  output logic [ROW_W-1:0]   column_rows,
  output logic [COL_W-1:0]   column_records,
  output logic               tile_start,
  output logic               run,
  output logic [TILE_W-1:0]  tile_index,
  output logic [ADDR_W-1:0]  start_first_row,
  output logic [ADDR_W-1:0]  output_first_row,
  output logic [9:0]         first_i,
  output logic [9:0]         first_j,

  output logic [LIN_W-1:0]   rows_loaded_next,
  output logic               win_valid,
  output logic [1:0]         win_plane,
  output logic [ROW_W-1:0]   win_row,
  output logic [COL_W-1:0]   win_col,
  output cell_t              win_cell,
  output logic               cmd_valid,
  input  logic               cmd_ready,
  output logic [ADDR_W-1:0]  cmd_addr,
  output logic [8:0]         cmd_len,
  input  logic               rd_valid,
  input  logic [31:0]        rd_data
);

  host_control_t    control_q;
  logic             coord_loaded_q;
  logic             tile_started_q;
  logic             tile_issued_q;
  logic             writes_finished_q;
  logic             start_idle_q;
  logic             issue_q;
  logic             sdram_data_q;
  logic             fp_valid_q;
  logic [2:0]       fp_flags_q;
  logic [LIN_W-1:0] row_limit_q;
  logic             cmd_ready_q;
  logic             rd_valid_q;
  logic [31:0]      rd_data_q;

  always_ff @(posedge clk) begin
    control_q         <= control;
    coord_loaded_q    <= coord_loaded;
    tile_started_q    <= tile_started;
    tile_issued_q     <= tile_issued;
    writes_finished_q <= writes_finished;
    start_idle_q      <= start_idle;
    issue_q           <= issue;
    sdram_data_q      <= sdram_data;
    fp_valid_q        <= fp_valid;
    fp_flags_q        <= fp_flags;
    row_limit_q       <= row_limit;
    cmd_ready_q       <= cmd_ready;
    rd_valid_q        <= rd_valid;
    rd_data_q         <= rd_data;
  end

  logic              abandon;
  logic              halo_idle;
  logic [COL_W:0]    width;
  logic [ROW_W:0]    height;
  logic [ADDR_W-1:0] halo_base;
  logic [ADDR_W-1:0] row_stride;
  logic [ADDR_W-1:0] plane_stride;
  logic              unused_write;
  logic              unused_wr_valid;
  logic [31:0]       unused_wr_data;

  sweep_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .control          (control_q),
    .status           (status),
    .rk_a             (rk_a),
    .rk_b             (rk_b),
    .rk_c             (rk_c),
    .level_load       (level_load),
    .nz               (nz),
    .column_load      (column_load),
    .column_base      (column_base),
    .column_stride    (column_stride),
    .column_rows      (column_rows),
    .column_records   (column_records),
    .coord_loaded     (coord_loaded_q),
    .tile_start       (tile_start),
    .run              (run),
    .abandon          (abandon),
    .tile_index       (tile_index),
    .width            (width),
    .height           (height),
    .halo_base        (halo_base),
    .start_first_row  (start_first_row),
    .output_first_row (output_first_row),
    .row_stride       (row_stride),
    .plane_stride     (plane_stride),
    .first_i          (first_i),
    .first_j          (first_j),
    .tile_started     (tile_started_q),
    .tile_issued      (tile_issued_q),
    .writes_finished  (writes_finished_q),
    .halo_idle        (halo_idle),
    .start_idle       (start_idle_q),
    .issue            (issue_q),
    .sdram_data       (sdram_data_q),
    .fp_valid         (fp_valid_q),
    .fp_flags         (fp_flags_q)
  );

  halo_streamer u_halo (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_start       (tile_start),
    .stop             (abandon),
    .tile_base        (halo_base),
    .row_stride       (row_stride),
    .plane_stride     (plane_stride),
    .width            (width),
    .height           (height),
    .nz               (nz),
    .row_limit        (row_limit_q),
    .rows_loaded_next (rows_loaded_next),
    .idle             (halo_idle),
    .win_valid        (win_valid),
    .win_plane        (win_plane),
    .win_row          (win_row),
    .win_col          (win_col),
    .win_cell         (win_cell),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready_q),
    .cmd_write        (unused_write),
    .cmd_addr         (cmd_addr),
    .cmd_len          (cmd_len),
    .wr_valid         (unused_wr_valid),
    .wr_ready         (1'b0),
    .wr_data          (unused_wr_data),
    .rd_valid         (rd_valid_q),
    .rd_data          (rd_data_q),
    .rd_last          (1'b0),
    .wr_done          (1'b0)
  );

endmodule

// =============================================================================
// SDRAM arbiter and command engine, sdram_clk
// =============================================================================
// The engine's slot and pin outputs are registered here as the controller and
// the pin stage register them.
module ooc_sdram_command
  import sdram_pkg::*;
#(
  parameter int N_PORTS = 5
) (
  input  logic                            sdram_clk,
  input  logic                            sdram_rst_n,
  input  logic                            open,

  input  logic [N_PORTS-1:0]              request_valid,
  input  logic [N_PORTS-1:0]              request_write,
  input  logic [N_PORTS-1:0][ADDR_W-1:0]  request_addr,
  input  logic [N_PORTS-1:0][LEN_W-1:0]   request_len,
  output logic [N_PORTS-1:0]              request_take,
  input  logic [N_PORTS-1:0][COL_W:0]     write_words,
  input  logic [N_PORTS-1:0][COL_W:0]     read_words_held,
  input  logic [N_PORTS-1:0]              read_word_push,

  output logic                            slot_valid,
  output logic                            slot_write,
  output logic [2:0]                      slot_port,
  output logic                            slot_last,
  output logic                            write_done,
  output logic [2:0]                      write_done_port,
  output logic                            burst_active,
  output logic                            init_done,
  output logic                            queue_empty,
  output logic                            pin_cke,
  output logic [3:0]                      pin_command,
  output logic [BANK_W-1:0]               pin_bank,
  output logic [12:0]                     pin_address,
  output logic [DQM_W-1:0]                pin_dqm
);

  logic                            open_q;
  logic [N_PORTS-1:0]              request_valid_q;
  logic [N_PORTS-1:0]              request_write_q;
  logic [N_PORTS-1:0][ADDR_W-1:0]  request_addr_q;
  logic [N_PORTS-1:0][LEN_W-1:0]   request_len_q;
  logic [N_PORTS-1:0][COL_W:0]     write_words_q;
  logic [N_PORTS-1:0][COL_W:0]     read_words_held_q;
  logic [N_PORTS-1:0]              read_word_push_q;
  logic [N_PORTS-1:0]              write_word_take_q;

  always_ff @(posedge sdram_clk) begin
    open_q            <= open;
    request_valid_q   <= request_valid;
    request_write_q   <= request_write;
    request_addr_q    <= request_addr;
    request_len_q     <= request_len;
    write_words_q     <= write_words;
    read_words_held_q <= read_words_held;
    read_word_push_q  <= read_word_push;
  end

  logic       head_valid;
  segment_t   head;
  logic       head_take;
  logic       engine_slot_valid;
  logic       engine_slot_write;
  logic [2:0] engine_slot_port;
  logic       engine_slot_last;
  logic [N_PORTS-1:0] engine_slot_writes;

  sdram_arbiter #(.N_PORTS(N_PORTS)) u_arbiter (
    .clk             (sdram_clk),
    .rst_n           (sdram_rst_n),
    .open            (open_q),
    .request_valid   (request_valid_q),
    .request_write   (request_write_q),
    .request_addr    (request_addr_q),
    .request_len     (request_len_q),
    .request_take    (request_take),
    .write_words     (write_words_q),
    .read_words_held (read_words_held_q),
    .write_word_take (write_word_take_q),
    .read_word_push  (read_word_push_q),
    .head_valid      (head_valid),
    .head            (head),
    .head_take       (head_take),
    .queue_empty     (queue_empty)
  );

  sdram_engine #(.N_PORTS(N_PORTS)) u_engine (
    .clk             (sdram_clk),
    .rst_n           (sdram_rst_n),
    .accept          (open_q),
    .head_valid      (head_valid),
    .head            (head),
    .head_take       (head_take),
    .slot_valid      (engine_slot_valid),
    .slot_write      (engine_slot_write),
    .slot_port       (engine_slot_port),
    .slot_last       (engine_slot_last),
    .slot_writes     (engine_slot_writes),
    .write_done      (write_done),
    .write_done_port (write_done_port),
    .burst_active    (burst_active),
    .init_done       (init_done),
    .pin_cke         (pin_cke),
    .pin_command     (pin_command),
    .pin_bank        (pin_bank),
    .pin_address     (pin_address),
    .pin_dqm         (pin_dqm)
  );

  // Slot registers and write FIFO read strobes, as in the controller
  always_ff @(posedge sdram_clk) begin
    slot_valid <= engine_slot_valid;
    slot_write <= engine_slot_write;
    slot_port  <= engine_slot_port;
    slot_last  <= engine_slot_last;
    write_word_take_q <= engine_slot_writes;
  end

endmodule
