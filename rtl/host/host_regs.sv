// -----------------------------------------------------------------------------
// host_regs.sv
// Register file behind the host register bus
// -----------------------------------------------------------------------------
module host_regs
  import host_if_pkg::*;
  import host_link_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Register bus from the parser
  input  logic               bus_valid,
  input  logic               bus_write,
  input  logic [5:0]         bus_index,
  input  logic [31:0]        bus_write_data,
  output logic               bus_ready,
  output logic [31:0]        bus_read_data,

  // Retained block
  output logic               param_write,
  output logic               control_write,
  input  logic               control_busy,
  output logic [5:0]         read_index,
  input  logic [31:0]        param_value,
  input  logic [1:0]         sweep_state,
  input  logic [SEQ_W-1:0]   latched_seq,
  input  logic [TILE_W-1:0]  done_tiles,
  input  logic [TILE_W-1:0]  cut_tile,
  input  logic               cut_valid,
  input  logic               winc,
  input  logic [23:0]        winc_first,
  input  logic [23:0]        winc_last,
  input  logic               refused,
  input  logic               resumable,
  input  logic [2:0]         fp_flags,

  // Engine counters and SDRAM state
  /* verilator lint_off UNUSEDSIGNAL */
  input  engine_status_t     status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               tiles_valid,
  input  logic               sdram_ready,

  // Link errors
  input  logic               header_error,
  input  logic               payload_error,

  // Registers 0x20 to 0x3F, decoded outside the bridge
  output logic               ext_valid,
  output logic               ext_write,
  output logic [4:0]         ext_index,
  output logic [31:0]        ext_write_data,
  input  logic               ext_ready,
  input  logic [31:0]        ext_read_data,

  output logic [31:0]        status_value
);

  // ---------------------------------------------------------------------------
  // Link error counters
  // ---------------------------------------------------------------------------
  logic [15:0] header_errors;
  logic [15:0] payload_errors;
  logic        clear_flags;

  assign clear_flags = control_write && !control_busy && bus_write_data[CTRL_CLEAR_FLAGS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_errors  <= '0;
      payload_errors <= '0;
    end else if (clear_flags) begin
      header_errors  <= '0;
      payload_errors <= '0;
    end else begin
      if (header_error)  header_errors  <= header_errors + 1'b1;
      if (payload_error) payload_errors <= payload_errors + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic        external;
  logic        is_param;
  logic [31:0] status_word;
  logic [31:0] local_value;

  assign external  = bus_index[5];
  assign is_param  = bus_index >= R_NX && bus_index <= R_RESUME_TILE;
  assign read_index = bus_index;

  assign status_word = {16'd0, latched_seq,
                        resumable, sdram_ready, refused, cut_valid, winc,
                        sweep_state == 2'd3, sweep_state == 2'd2, sweep_state == 2'd1};

  assign status_value = status_word;

  // Indexing a table instead of a case statement halves the read mux.
  logic [31:0] word_table [32];

  always_comb begin
    for (int index = 0; index < 32; index++) word_table[index] = '0;
    word_table[R_ID[4:0]]            = ID_VALUE;
    word_table[R_VERSION[4:0]]       = VERSION_VALUE;
    word_table[R_STATUS[4:0]]        = status_word;
    word_table[R_NX[4:0]]            = param_value;
    word_table[R_NY[4:0]]            = param_value;
    word_table[R_NZ[4:0]]            = param_value;
    word_table[R_BUF_SEL[4:0]]       = param_value;
    word_table[R_RK_A[4:0]]          = param_value;
    word_table[R_RK_B[4:0]]          = param_value;
    word_table[R_RK_C[4:0]]          = param_value;
    word_table[R_SWEEP_SEQ[4:0]]     = param_value;
    word_table[R_RESUME_TILE[4:0]]   = param_value;
    word_table[R_DONE_TILES[4:0]]    = {16'd0, done_tiles};
    word_table[R_CUT_TILE[4:0]]      = {16'd0, cut_tile};
    word_table[R_FP_FLAGS[4:0]]      = {29'd0, fp_flags};
    word_table[R_WINC_LO[4:0]]       = {8'd0, winc_first};
    word_table[R_WINC_HI[4:0]]       = {8'd0, winc_last};
    word_table[R_LINK_ERR[4:0]]      = {payload_errors, header_errors};
    word_table[R_SWEEP_CYCLES[4:0]]  = status.sweep_cycles;
    word_table[R_DP_BUSY[4:0]]       = status.datapath_busy;
    word_table[R_SDRAM_BUSY[4:0]]    = status.sdram_busy;
    word_table[R_TILES[4:0]]         = {16'd0, status.tiles};
    local_value = word_table[bus_index[4:0]];
  end

  // ---------------------------------------------------------------------------
  // Bus
  // ---------------------------------------------------------------------------
  // CTRL and parameter writes wait while a start or resume is being decided,
  // because the decision reads the parameter registers over several cycles.
  // A read of TILES waits until the engine's count is final.
  logic held_write;
  logic held_read;

  assign held_write     = bus_write && control_busy && (is_param || bus_index == R_CTRL);
  assign held_read      = !bus_write && bus_index == R_TILES && !tiles_valid;
  assign param_write    = bus_valid && bus_write && is_param && !control_busy;
  assign control_write  = bus_valid && bus_write && bus_index == R_CTRL;

  assign ext_valid      = bus_valid && external;
  assign ext_write      = bus_write;
  assign ext_index      = bus_index[4:0];
  assign ext_write_data = bus_write_data;

  assign bus_ready      = external ? ext_ready : !(held_write || held_read);
  assign bus_read_data  = external ? ext_read_data : local_value;

endmodule
