// -----------------------------------------------------------------------------
// host_bridge.sv
// Host bridge, USB FIFO port to core registers and SDRAM
// -----------------------------------------------------------------------------
module host_bridge
  import host_if_pkg::*;
#(
  parameter bit TRACE_PRESENT  = 1'b0,
  parameter bit MEMORY_PRESENT = 1'b1
) (
  // USB FIFO bridge, bridge_clk domain
  input  logic           bridge_clk,
  input  logic           bridge_por_n,
  input  logic           bridge_rst_n,
  inout  wire  [31:0]    usb_data,
  inout  wire  [3:0]     usb_be,
  input  logic           usb_rxf_n,
  input  logic           usb_txe_n,
  output logic           usb_rd_n,
  output logic           usb_oe_n,
  output logic           usb_wr_n,
  input  logic           cable_present,

  // Core, core_clk domain
  input  logic           core_clk,
  input  logic           keep_rst_n,
  input  logic           core_rst_n,
  input  logic           sdram_ready,

  // Core memory port
  output logic           mem_cmd_valid,
  input  logic           mem_cmd_ready,
  output logic           mem_cmd_write,
  output logic [23:0]    mem_cmd_addr,
  output logic [9:0]     mem_cmd_len,
  output logic           mem_wr_valid,
  input  logic           mem_wr_ready,
  output logic [31:0]    mem_wr_data,
  input  logic           mem_rd_valid,
  input  logic [31:0]    mem_rd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           mem_rd_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           mem_wr_done,

  // Stencil engine
  output host_control_t  control,
  input  engine_status_t status,
  input  copy_word_t     copy,
  output logic           copy_ready,

  // Trace buffer words, fixed latency
  output logic           trace_read_valid,
  output logic [14:0]    trace_read_index,
  input  logic           trace_read_data_valid,
  input  logic [31:0]    trace_read_data,

  // Registers 0x20 to 0x3F
  output logic           ext_valid,
  output logic           ext_write,
  output logic [4:0]     ext_index,
  output logic [31:0]    ext_write_data,
  input  logic           ext_ready,
  input  logic [31:0]    ext_read_data
);

  localparam int RX_DEPTH_LOG2 = 9;
  localparam int TX_DEPTH_LOG2 = 9;

  // ---------------------------------------------------------------------------
  // Speed bridge reset
  // ---------------------------------------------------------------------------
  logic core_fifo_rst_n;
  logic core_open;
  logic bridge_fifo_rst_n;
  logic bridge_open;
  logic link_down;

  bridge_reset u_bridge_reset (
    .a_clk        (core_clk),
    .a_por_n      (keep_rst_n),
    .a_rst_n      (core_rst_n),
    .a_quiet      (1'b1),
    .a_fifo_rst_n (core_fifo_rst_n),
    .a_open       (core_open),
    .b_clk        (bridge_clk),
    .b_por_n      (bridge_por_n),
    .b_rst_n      (bridge_rst_n),
    .b_quiet      (1'b1),
    .b_fifo_rst_n (bridge_fifo_rst_n),
    .b_open       (bridge_open)
  );

  // A reset of either side drops core_open for at least one core cycle,
  // because b_kick is held until side A has closed, and the tx slice, the
  // FIFO and the port lose words only in such a close. The framer's flush run
  // therefore restarts at every close that can cut a device packet.
  assign link_down = !core_open;

  // ---------------------------------------------------------------------------
  // Port, bridge_clk side
  // ---------------------------------------------------------------------------
  logic                   port_rx_valid;
  logic [31:0]            port_rx_data;
  logic [RX_DEPTH_LOG2:0] port_rx_level;
  logic                   port_tx_valid;
  logic [31:0]            port_tx_data;
  logic                   port_tx_ready;
  logic                   bridge_tx_valid;

  host_port #(
    .RX_DEPTH_LOG2 (RX_DEPTH_LOG2)
  ) u_port (
    .clk           (bridge_clk),
    .rst_n         (bridge_rst_n),
    .open          (bridge_open),
    .pin_data      (usb_data),
    .pin_be        (usb_be),
    .pin_rxf_n     (usb_rxf_n),
    .pin_txe_n     (usb_txe_n),
    .pin_rd_n      (usb_rd_n),
    .pin_oe_n      (usb_oe_n),
    .pin_wr_n      (usb_wr_n),
    .cable_present (cable_present),
    .rx_valid      (port_rx_valid),
    .rx_data       (port_rx_data),
    .rx_level      (port_rx_level),
    .tx_valid      (port_tx_valid),
    .tx_data       (port_tx_data),
    .tx_ready      (port_tx_ready)
  );

  // ---------------------------------------------------------------------------
  // Speed bridge FIFOs
  // ---------------------------------------------------------------------------
  logic        rx_fifo_valid;
  logic        rx_fifo_ready;
  logic [31:0] rx_fifo_data;
  logic        rx_slice_valid;
  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_data;
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_data;
  logic        tx_slice_valid;
  logic        tx_slice_ready;
  logic [31:0] tx_slice_data;
  logic        tx_fifo_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rx_fifo_wready;
  logic [RX_DEPTH_LOG2:0] rx_fifo_rlevel;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo_level #(
    .WIDTH      (32),
    .DEPTH_LOG2 (RX_DEPTH_LOG2)
  ) u_rx_fifo (
    .wclk   (bridge_clk),
    .wrst_n (bridge_fifo_rst_n),
    .wvalid (port_rx_valid),
    .wready (rx_fifo_wready),
    .wdata  (port_rx_data),
    .wlevel (port_rx_level),
    .rclk   (core_clk),
    .rrst_n (core_fifo_rst_n),
    .rvalid (rx_fifo_valid),
    .rready (rx_fifo_ready && core_open),
    .rdata  (rx_fifo_data),
    .rlevel (rx_fifo_rlevel)
  );

  // The FIFOs' core sides sit by the USB pins and the parser and answer logic
  // by the SDRAM, so a register slice on each side keeps every handshake
  // path within one end of the die.
  reg_slice #(.WIDTH(32)) u_rx_slice (
    .clk       (core_clk),
    .rst_n     (core_fifo_rst_n),
    .flush     (!core_open),
    .in_valid  (rx_fifo_valid && core_open),
    .in_ready  (rx_fifo_ready),
    .in_data   (rx_fifo_data),
    .out_valid (rx_slice_valid),
    .out_ready (rx_ready),
    .out_data  (rx_data)
  );

  assign rx_valid = rx_slice_valid && core_open;

  reg_slice #(.WIDTH(32)) u_tx_slice (
    .clk       (core_clk),
    .rst_n     (core_fifo_rst_n),
    .flush     (!core_open),
    .in_valid  (tx_valid && core_open),
    .in_ready  (tx_slice_ready),
    .in_data   (tx_data),
    .out_valid (tx_slice_valid),
    .out_ready (tx_fifo_ready),
    .out_data  (tx_slice_data)
  );

  assign tx_ready = tx_slice_ready && core_open;

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (TX_DEPTH_LOG2)
  ) u_tx_fifo (
    .wclk   (core_clk),
    .wrst_n (core_fifo_rst_n),
    .wvalid (tx_slice_valid && core_open),
    .wready (tx_fifo_ready),
    .wdata  (tx_slice_data),
    .rclk   (bridge_clk),
    .rrst_n (bridge_fifo_rst_n),
    .rvalid (bridge_tx_valid),
    .rready (port_tx_ready),
    .rdata  (port_tx_data)
  );

  assign port_tx_valid = bridge_tx_valid && bridge_open;

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------
  logic        bus_valid;
  logic        bus_write;
  logic [5:0]  bus_index;
  logic [31:0] bus_write_data;
  logic        bus_ready;
  logic [31:0] bus_read_data;
  logic        control_busy;
  logic [23:0] query_first;
  logic [23:0] query_last;
  logic        query_refused;
  logic        write_open;
  logic        write_close;
  logic        write_good;
  logic        answer_valid;
  logic        answer_ready;
  logic [7:0]  answer_type;
  logic [7:0]  answer_tag;
  logic [10:0] answer_length;
  logic [31:0] answer_info;
  logic        answer_data_valid;
  logic [31:0] answer_data;
  logic [9:0]  answer_free;
  logic        header_error;
  logic        payload_error;

  host_parser #(
    .TRACE_PRESENT  (TRACE_PRESENT),
    .MEMORY_PRESENT (MEMORY_PRESENT)
  ) u_parser (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .link_down             (link_down),
    .rx_valid              (rx_valid),
    .rx_ready              (rx_ready),
    .rx_data               (rx_data),
    .bus_valid             (bus_valid),
    .bus_write             (bus_write),
    .bus_index             (bus_index),
    .bus_write_data        (bus_write_data),
    .bus_ready             (bus_ready),
    .bus_read_data         (bus_read_data),
    .control_busy          (control_busy),
    .query_first           (query_first),
    .query_last            (query_last),
    .query_refused         (query_refused),
    .write_open            (write_open),
    .write_close           (write_close),
    .write_good            (write_good),
    .mem_cmd_valid         (mem_cmd_valid),
    .mem_cmd_ready         (mem_cmd_ready),
    .mem_cmd_write         (mem_cmd_write),
    .mem_cmd_addr          (mem_cmd_addr),
    .mem_cmd_len           (mem_cmd_len),
    .mem_wr_valid          (mem_wr_valid),
    .mem_wr_ready          (mem_wr_ready),
    .mem_wr_data           (mem_wr_data),
    .mem_rd_valid          (mem_rd_valid),
    .mem_rd_data           (mem_rd_data),
    .mem_wr_done           (mem_wr_done),
    .trace_read_valid      (trace_read_valid),
    .trace_read_index      (trace_read_index),
    .trace_read_data_valid (trace_read_data_valid),
    .trace_read_data       (trace_read_data),
    .answer_valid          (answer_valid),
    .answer_ready          (answer_ready),
    .answer_type           (answer_type),
    .answer_tag            (answer_tag),
    .answer_length         (answer_length),
    .answer_info           (answer_info),
    .answer_data_valid     (answer_data_valid),
    .answer_data           (answer_data),
    .answer_free           (answer_free),
    .header_error          (header_error),
    .payload_error         (payload_error)
  );

  // ---------------------------------------------------------------------------
  // Registers and retained state
  // ---------------------------------------------------------------------------
  logic                param_write;
  logic                control_write;
  logic [5:0]          read_index;
  logic [31:0]         param_value;
  logic [1:0]          sweep_state;
  logic [SEQ_W-1:0]    latched_seq;
  logic [TILE_W-1:0]   done_tiles;
  logic [TILE_W-1:0]   cut_tile;
  logic                cut_valid;
  logic                winc;
  logic [23:0]         winc_first;
  logic [23:0]         winc_last;
  logic                refused;
  logic                resumable;
  logic [2:0]          fp_flags;
  logic                tiles_valid;
  logic                event_owed;
  logic                event_take;
  logic [31:0]         status_value;
  logic                cut;
  logic [TILE_W-1:0]   cut_tile_in;
  logic [SEQ_W-1:0]    cut_seq;

  host_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_index      (bus_index),
    .bus_write_data (bus_write_data),
    .bus_ready      (bus_ready),
    .bus_read_data  (bus_read_data),
    .param_write    (param_write),
    .control_write  (control_write),
    .control_busy   (control_busy),
    .read_index     (read_index),
    .param_value    (param_value),
    .sweep_state    (sweep_state),
    .latched_seq    (latched_seq),
    .done_tiles     (done_tiles),
    .cut_tile       (cut_tile),
    .cut_valid      (cut_valid),
    .winc           (winc),
    .winc_first     (winc_first),
    .winc_last      (winc_last),
    .refused        (refused),
    .resumable      (resumable),
    .fp_flags       (fp_flags),
    .status         (status),
    .tiles_valid    (tiles_valid),
    .sdram_ready    (sdram_ready),
    .header_error   (header_error),
    .payload_error  (payload_error),
    .ext_valid      (ext_valid),
    .ext_write      (ext_write),
    .ext_index      (ext_index),
    .ext_write_data (ext_write_data),
    .ext_ready      (ext_ready),
    .ext_read_data  (ext_read_data),
    .status_value   (status_value)
  );

  host_retain u_retain (
    .clk           (core_clk),
    .keep_rst_n    (keep_rst_n),
    .core_rst_n    (core_rst_n),
    .param_write   (param_write),
    .param_index   (bus_index),
    .param_data    (bus_write_data),
    .read_index    (read_index),
    .read_value    (param_value),
    .control_write (control_write),
    .control_data  (bus_write_data),
    .control_busy  (control_busy),
    .query_first   (query_first),
    .query_last    (query_last),
    .query_refused (query_refused),
    .write_open    (write_open),
    .write_close   (write_close),
    .write_good    (write_good),
    .link_down     (link_down),
    .cut           (cut),
    .cut_tile_in   (cut_tile_in),
    .cut_seq       (cut_seq),
    .control       (control),
    .status        (status),
    .tiles_valid   (tiles_valid),
    .sweep_state   (sweep_state),
    .latched_seq   (latched_seq),
    .done_tiles    (done_tiles),
    .cut_tile      (cut_tile),
    .cut_valid     (cut_valid),
    .winc          (winc),
    .winc_first    (winc_first),
    .winc_last     (winc_last),
    .refused       (refused),
    .resumable     (resumable),
    .fp_flags      (fp_flags),
    .event_owed    (event_owed),
    .event_take    (event_take)
  );

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------
  // The copy-out words come from the engine's write streamer beside the SDRAM
  // pins, and its next word depends on copy_ready, so the stream is
  // registered both ways before the copy queue.
  copy_word_t copy_queued;
  logic       copy_queued_ready;

  reg_slice #(.WIDTH($bits(copy_word_t) - 1)) u_copy_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .in_valid  (copy.valid),
    .in_ready  (copy_ready),
    .in_data   ({copy.first, copy.last, copy.tile, copy.length, copy.data}),
    .out_valid (copy_queued.valid),
    .out_ready (copy_queued_ready),
    .out_data  ({copy_queued.first, copy_queued.last, copy_queued.tile, copy_queued.length, copy_queued.data})
  );

  host_tx u_tx (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .link_down         (link_down),
    .answer_valid      (answer_valid),
    .answer_ready      (answer_ready),
    .answer_type       (answer_type),
    .answer_tag        (answer_tag),
    .answer_length     (answer_length),
    .answer_info       (answer_info),
    .answer_data_valid (answer_data_valid),
    .answer_data       (answer_data),
    .answer_free       (answer_free),
    .copy              (copy_queued),
    .copy_ready        (copy_queued_ready),
    .latched_seq       (latched_seq),
    .event_owed        (event_owed),
    .event_take        (event_take),
    .event_info        (status_value),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (tx_data),
    .cut               (cut),
    .cut_tile          (cut_tile_in),
    .cut_seq           (cut_seq)
  );

endmodule
