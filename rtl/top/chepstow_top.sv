// -----------------------------------------------------------------------------
// chepstow_top.sv
// Prototype top level on the LFE5U-85F
// -----------------------------------------------------------------------------
module chepstow_top
  import host_if_pkg::*;
#(
  // The image keeps the 10 s default, and testbenches shorten it
  parameter int WATCHDOG_CYCLES = 250_000_000,
  parameter int TILE_COLS       = stencil_core_pkg::TILE_COLS_DEFAULT
) (
  // Board
  input  logic        osc_clk,
  input  logic        user_reset_n,
  output logic [3:0]  led,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // USB FIFO bridge
  input  logic        bridge_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_wr_n,
  output logic        usb_siwu_n,
  output logic        usb_reset_n,
  input  logic        cable_present,

  // Configuration flash and reload
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output wire         programn_n
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic sdram_clock;
  logic forward_clock;
  logic core_clk;
  logic pll_locked;
  logic osc_rst_n;
  logic sdram_arst_n;
  logic sdram_rst_n;
  logic keep_rst_n;
  logic core_rst_n;
  logic bridge_por_n;
  logic bridge_rst_n;
  logic bridge_running;
  logic bridge_clock;
  logic bridge_locked;

  clk_pll u_pll (
    .osc_clk     (osc_clk),
    .sdram_clk   (sdram_clock),
    .forward_clk (forward_clock),
    .core_clk    (core_clk),
    .locked      (pll_locked)
  );

  // bridge_clk comes from the bridge chip and is deskewed by a PLL of its
  // own, whose output clocks every bridge_clk register.
  bridge_pll u_bridge_pll (
    .bridge_clk   (bridge_clk),
    .bridge_clock (bridge_clock),
    .locked       (bridge_locked)
  );

  clk_reset u_reset (
    .osc_clk        (osc_clk),
    .pll_locked     (pll_locked),
    .sdram_clk      (sdram_clock),
    .core_clk       (core_clk),
    .bridge_clk     (bridge_clock),
    .bridge_locked  (bridge_locked),
    .cable_present  (cable_present),
    .user_reset_n   (user_reset_n),
    .osc_rst_n      (osc_rst_n),
    .sdram_arst_n   (sdram_arst_n),
    .sdram_rst_n    (sdram_rst_n),
    .keep_rst_n     (keep_rst_n),
    .core_rst_n     (core_rst_n),
    .bridge_por_n   (bridge_por_n),
    .bridge_rst_n   (bridge_rst_n),
    .bridge_running (bridge_running)
  );

  // ---------------------------------------------------------------------------
  // Core memory ports
  // ---------------------------------------------------------------------------
  // Ports 0 to 3 belong to the stencil engine (halo, start state, coordinate
  // records, write streamer) and port 4 to the host bridge.
  localparam int N_PORTS   = 5;
  localparam int HOST_PORT = 4;

  logic [N_PORTS-1:0]        mem_cmd_valid;
  logic [N_PORTS-1:0]        mem_cmd_ready;
  logic [N_PORTS-1:0]        mem_cmd_write;
  logic [N_PORTS-1:0][23:0]  mem_cmd_addr;
  logic [N_PORTS-1:0][9:0]   mem_cmd_len;
  logic [N_PORTS-1:0]        mem_wr_valid;
  logic [N_PORTS-1:0]        mem_wr_ready;
  logic [N_PORTS-1:0][31:0]  mem_wr_data;
  logic [N_PORTS-1:0]        mem_rd_valid;
  logic [N_PORTS-1:0][31:0]  mem_rd_data;
  logic [N_PORTS-1:0]        mem_rd_last;
  logic [N_PORTS-1:0]        mem_wr_done;
  logic                      sdram_ready;

  // ---------------------------------------------------------------------------
  // Host bridge
  // ---------------------------------------------------------------------------
  host_control_t  control;
  engine_status_t status;
  copy_word_t     copy;
  logic           copy_ready;
  logic           trace_read_valid;
  logic [14:0]    trace_read_index;
  logic           trace_read_data_valid;
  logic [31:0]    trace_read_data;
  logic           ext_valid;
  logic           ext_write;
  logic [4:0]     ext_index;
  logic [31:0]    ext_write_data;
  logic           ext_ready;
  logic [31:0]    ext_read_data;

`ifdef GOLDEN_IMAGE
  localparam bit PRIMARY = 1'b0;
`else
  localparam bit PRIMARY = 1'b1;
`endif

  host_bridge #(
    .TRACE_PRESENT  (PRIMARY),
    .MEMORY_PRESENT (PRIMARY)
  ) u_host (
    .bridge_clk            (bridge_clock),
    .bridge_por_n          (bridge_por_n),
    .bridge_rst_n          (bridge_rst_n),
    .usb_data              (usb_data),
    .usb_be                (usb_be),
    .usb_rxf_n             (usb_rxf_n),
    .usb_txe_n             (usb_txe_n),
    .usb_rd_n              (usb_rd_n),
    .usb_oe_n              (usb_oe_n),
    .usb_wr_n              (usb_wr_n),
    .cable_present         (cable_present),
    .core_clk              (core_clk),
    .keep_rst_n            (keep_rst_n),
    .core_rst_n            (core_rst_n),
    .sdram_ready           (sdram_ready),
    .mem_cmd_valid         (mem_cmd_valid[HOST_PORT]),
    .mem_cmd_ready         (mem_cmd_ready[HOST_PORT]),
    .mem_cmd_write         (mem_cmd_write[HOST_PORT]),
    .mem_cmd_addr          (mem_cmd_addr[HOST_PORT]),
    .mem_cmd_len           (mem_cmd_len[HOST_PORT]),
    .mem_wr_valid          (mem_wr_valid[HOST_PORT]),
    .mem_wr_ready          (mem_wr_ready[HOST_PORT]),
    .mem_wr_data           (mem_wr_data[HOST_PORT]),
    .mem_rd_valid          (mem_rd_valid[HOST_PORT]),
    .mem_rd_data           (mem_rd_data[HOST_PORT]),
    .mem_rd_last           (mem_rd_last[HOST_PORT]),
    .mem_wr_done           (mem_wr_done[HOST_PORT]),
    .control               (control),
    .status                (status),
    .copy                  (copy),
    .copy_ready            (copy_ready),
    .trace_read_valid      (trace_read_valid),
    .trace_read_index      (trace_read_index),
    .trace_read_data_valid (trace_read_data_valid),
    .trace_read_data       (trace_read_data),
    .ext_valid             (ext_valid),
    .ext_write             (ext_write),
    .ext_index             (ext_index),
    .ext_write_data        (ext_write_data),
    .ext_ready             (ext_ready),
    .ext_read_data         (ext_read_data)
  );

  // The FT601 wake-up and reset inputs are held inactive
  assign usb_siwu_n  = 1'b1;
  assign usb_reset_n = 1'b1;

  // ---------------------------------------------------------------------------
  // Registers 0x20 to 0x3F
  // ---------------------------------------------------------------------------
  // Trace registers sit at 0x20 to 0x23 and answer at once. Flash registers
  // sit at 0x28 to 0x2C and may hold the access off. Other indices read 0.
  logic        trace_select;
  logic        flash_select;
  logic [31:0] trace_reg_data;
  logic        flash_reg_ready;
  logic [31:0] flash_reg_data;

  assign trace_select = ext_index[4:2] == 3'b000;
  assign flash_select = ext_index[4:3] == 2'b01 && ext_index[2:0] <= 3'd4;

  always_comb begin
    ext_ready     = 1'b1;
    ext_read_data = '0;
    if (trace_select) begin
      ext_read_data = trace_reg_data;
    end else if (flash_select) begin
      ext_ready     = flash_reg_ready;
      ext_read_data = flash_reg_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Flash port and reload
  // ---------------------------------------------------------------------------
  logic programn_low;

  flash_port #(
    .PRIMARY         (PRIMARY),
    .WATCHDOG_CYCLES (WATCHDOG_CYCLES)
  ) u_flash (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .osc_clk        (osc_clk),
    .osc_rst_n      (osc_rst_n),
    .reg_valid      (ext_valid && flash_select),
    .reg_write      (ext_write),
    .reg_index      (ext_index[2:0]),
    .reg_write_data (ext_write_data),
    .reg_ready      (flash_reg_ready),
    .reg_read_data  (flash_reg_data),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .programn_low   (programn_low)
  );

  // The open-drain buffer is formed at the top level, because Yosys turned
  // the same tristate inside the flash port into a constant low driver.
  assign programn_n = programn_low ? 1'b0 : 1'bz;

  // Single I/O only, so write protect and hold stay released
  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

`ifndef GOLDEN_IMAGE
  // ---------------------------------------------------------------------------
  // Stencil engine
  // ---------------------------------------------------------------------------
  stencil_engine #(
    .TILE_COLS (TILE_COLS)
  ) u_engine (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .control       (control),
    .status        (status),
    .copy          (copy),
    .copy_ready    (copy_ready),
    .mem_cmd_valid (mem_cmd_valid[HOST_PORT-1:0]),
    .mem_cmd_ready (mem_cmd_ready[HOST_PORT-1:0]),
    .mem_cmd_write (mem_cmd_write[HOST_PORT-1:0]),
    .mem_cmd_addr  (mem_cmd_addr[HOST_PORT-1:0]),
    .mem_cmd_len   (mem_cmd_len[HOST_PORT-1:0]),
    .mem_wr_valid  (mem_wr_valid[HOST_PORT-1:0]),
    .mem_wr_ready  (mem_wr_ready[HOST_PORT-1:0]),
    .mem_wr_data   (mem_wr_data[HOST_PORT-1:0]),
    .mem_rd_valid  (mem_rd_valid[HOST_PORT-1:0]),
    .mem_rd_data   (mem_rd_data[HOST_PORT-1:0]),
    .mem_rd_last   (mem_rd_last[HOST_PORT-1:0]),
    .mem_wr_done   (mem_wr_done[HOST_PORT-1:0])
  );

  // ---------------------------------------------------------------------------
  // SDRAM controller
  // ---------------------------------------------------------------------------
  // The SDRAM domain is reset only at power-up and on PLL loss here, so its
  // reset is also its power-up reset.
  logic core_port_open;

  sdram_controller #(
    .N_PORTS   (N_PORTS),
    .CAN_READ  (5'b10111),
    .CAN_WRITE (5'b11000)
  ) u_sdram (
    .core_clk      (core_clk),
    .core_por_n    (keep_rst_n),
    .core_rst_n    (core_rst_n),
    .sdram_clk     (sdram_clock),
    .forward_clk   (forward_clock),
    .sdram_por_n   (sdram_rst_n),
    .sdram_arst_n  (sdram_arst_n),
    .sdram_rst_n   (sdram_rst_n),
    .cmd_valid     (mem_cmd_valid),
    .cmd_ready     (mem_cmd_ready),
    .cmd_write     (mem_cmd_write),
    .cmd_addr      (mem_cmd_addr),
    .cmd_len       (mem_cmd_len),
    .wr_valid      (mem_wr_valid),
    .wr_ready      (mem_wr_ready),
    .wr_data       (mem_wr_data),
    .rd_valid      (mem_rd_valid),
    .rd_data       (mem_rd_data),
    .rd_last       (mem_rd_last),
    .wr_done       (mem_wr_done),
    .core_open     (core_port_open),
    .sdram_ready   (sdram_ready),
    .sdram_clk_pad (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // ---------------------------------------------------------------------------
  // Trace capture
  // ---------------------------------------------------------------------------
  // Sources: 0 memory commands (code = port), 1 finished tiles, 2 sweep
  // control pulses, 3 floating-point events. Sources 4 to 7 are unused.
  logic [7:0]       event_valid;
  logic [7:0][3:0]  event_code;
  logic [7:0][31:0] event_payload;
  logic [2:0]       command_port;
  logic             command_seen;
  logic [7:0]       command_length;
  logic [23:0]      command_address;
  logic             command_write;
  logic             pause_before;
  logic             pause_rise;

  // The pause request is a level held until the next start or resume, so only
  // its rise is traced. The level alone would write an entry every cycle of a
  // pause and overwrite the whole buffer within 6,144 cycles.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) pause_before <= 1'b0;
    else             pause_before <= control.pause;
  end

  assign pause_rise = control.pause && !pause_before;

  always_comb begin
    command_seen = 1'b0;
    command_port = '0;
    for (int p = N_PORTS - 1; p >= 0; p--) begin
      if (mem_cmd_valid[p] && mem_cmd_ready[p]) begin
        command_seen = 1'b1;
        command_port = 3'(p);
      end
    end

    event_valid   = '0;
    event_code    = '0;
    event_payload = '0;

    // The address fills the rest of the payload, so only bits 7:0 of the
    // length are kept and a request above 256 words is traced modulo 256.
    command_write   = mem_cmd_write[command_port];
    command_length  = 8'(mem_cmd_len[command_port]);
    command_address = mem_cmd_addr[command_port];

    event_valid[0]   = command_seen;
    event_code[0]    = {command_write, command_port};
    event_payload[0] = {command_length, command_address};

    event_valid[1]   = status.tile_done;
    event_payload[1] = 32'(status.tile_index);

    event_valid[2]   = control.start || control.resume || pause_rise;
    event_code[2]    = {1'b0, pause_rise, control.resume, control.start};
    event_payload[2] = {control.params.sweep_seq, 8'd0, control.params.first_tile};

    event_valid[3]   = status.fp_event != '0;
    event_code[3]    = {1'b0, status.fp_event};
    event_payload[3] = 32'(status.tile_index);
  end

  trace_capture u_trace (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .event_valid     (event_valid),
    .event_code      (event_code),
    .event_payload   (event_payload),
    .reg_write       (ext_valid && ext_write && trace_select),
    .reg_index       (ext_index[1:0]),
    .reg_write_data  (ext_write_data),
    .reg_read_data   (trace_reg_data),
    .read_valid      (trace_read_valid),
    .read_index      (trace_read_index),
    .read_data_valid (trace_read_data_valid),
    .read_data       (trace_read_data)
  );
`else
  // ---------------------------------------------------------------------------
  // Golden image: no engine, SDRAM controller or trace
  // ---------------------------------------------------------------------------
  // The SDRAM stays deselected with its clock low and its bus released. The
  // parser answers every memory request with WR_NACK, so the host memory
  // port below never sees a command.
  logic core_port_open;
  logic unused_golden;

  // With no engine the tile count reads 0 and is always valid. The retained
  // block's recount flag still holds a TILES read and a START acknowledge
  // for two cycles after an accepted START.
  always_comb begin
    status             = '0;
    status.tiles_valid = 1'b1;
  end

  assign copy                  = '0;
  assign mem_cmd_valid[HOST_PORT-1:0] = '0;
  assign mem_cmd_write[HOST_PORT-1:0] = '0;
  assign mem_cmd_addr[HOST_PORT-1:0]  = '0;
  assign mem_cmd_len[HOST_PORT-1:0]   = '0;
  assign mem_wr_valid[HOST_PORT-1:0]  = '0;
  assign mem_wr_data[HOST_PORT-1:0]   = '0;
  assign mem_cmd_ready         = '0;
  assign mem_wr_ready          = '0;
  assign mem_rd_valid          = '0;
  assign mem_rd_data           = '0;
  assign mem_rd_last           = '0;
  assign mem_wr_done           = '0;
  assign sdram_ready           = 1'b0;
  assign core_port_open        = 1'b0;
  assign trace_reg_data        = '0;
  assign trace_read_data_valid = 1'b0;
  assign trace_read_data       = '0;

  assign sdram_clk   = 1'b0;
  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '1;
  assign sdram_dq    = 'z;

  assign unused_golden = &{1'b0, control, copy_ready, trace_read_valid, trace_read_index,
                           forward_clock, sdram_clock, sdram_arst_n, sdram_rst_n,
                           mem_cmd_valid[HOST_PORT], mem_cmd_write[HOST_PORT],
                           mem_cmd_addr[HOST_PORT], mem_cmd_len[HOST_PORT],
                           mem_wr_valid[HOST_PORT], mem_wr_data[HOST_PORT]};
`endif

  // ---------------------------------------------------------------------------
  // LEDs
  // ---------------------------------------------------------------------------
  // 0 PLL locked, 1 SDRAM ready, 2 bridge clock running, 3 core port open
  sync_2ff #(.WIDTH(4)) u_led_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     ({core_port_open, bridge_running, sdram_ready, pll_locked}),
    .q     (led)
  );

endmodule
