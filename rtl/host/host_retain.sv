// -----------------------------------------------------------------------------
// host_retain.sv
// Sweep control and state kept across a core reset
// -----------------------------------------------------------------------------
module host_retain
  import host_if_pkg::*;
  import host_link_pkg::*;
(
  input  logic                clk,
  input  logic                keep_rst_n,
  input  logic                core_rst_n,

  // Register writes from the register file
  input  logic                param_write,
  input  logic [5:0]          param_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         param_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]          read_index,
  output logic [31:0]         read_value,
  input  logic                control_write,
  input  logic [31:0]         control_data,
  output logic                control_busy,

  // Host SDRAM writes
  input  logic [23:0]         query_first,
  input  logic [23:0]         query_last,
  output logic                query_refused,
  input  logic                write_open,
  input  logic                write_close,
  input  logic                write_good,

  // Copy-out and link
  input  logic                link_down,
  input  logic                cut,
  input  logic [TILE_W-1:0]   cut_tile_in,
  input  logic [SEQ_W-1:0]    cut_seq,

  // Stencil engine
  output host_control_t       control,
  /* verilator lint_off UNUSEDSIGNAL */
  input  engine_status_t      status,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                tiles_valid,

  // Register values
  output logic [1:0]          sweep_state,
  output logic [SEQ_W-1:0]    latched_seq,
  output logic [TILE_W-1:0]   done_tiles,
  output logic [TILE_W-1:0]   cut_tile,
  output logic                cut_valid,
  output logic                winc,
  output logic [23:0]         winc_first,
  output logic [23:0]         winc_last,
  output logic                refused,
  output logic                resumable,
  output logic [2:0]          fp_flags,

  // Sweep state EVENT, owed until the framer takes it
  output logic                event_owed,
  input  logic                event_take
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] BUSY   = 2'd1;
  localparam logic [1:0] PAUSED = 2'd2;
  localparam logic [1:0] DONE   = 2'd3;

  // ---------------------------------------------------------------------------
  // Parameter registers
  // ---------------------------------------------------------------------------
  // These are reset with the retained state because a core reset between the
  // host's parameter write and its START would otherwise start the sweep on
  // the reset buffer roles.
  logic [10:0]       reg_nx;
  logic [10:0]       reg_ny;
  logic [8:0]        reg_nz;
  logic [5:0]        reg_buf_sel;
  logic [FP_W-1:0]   reg_rk_a;
  logic [FP_W-1:0]   reg_rk_b;
  logic [FP_W-1:0]   reg_rk_c;
  logic [SEQ_W-1:0]  reg_sweep_seq;
  logic [TILE_W-1:0] reg_resume_tile;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      reg_nx          <= '0;
      reg_ny          <= '0;
      reg_nz          <= '0;
      reg_buf_sel     <= 6'h24;
      reg_rk_a        <= '0;
      reg_rk_b        <= '0;
      reg_rk_c        <= '0;
      reg_sweep_seq   <= '0;
      reg_resume_tile <= '0;
    end else if (param_write) begin
      case (param_index)
        R_NX:          reg_nx          <= param_data[10:0];
        R_NY:          reg_ny          <= param_data[10:0];
        R_NZ:          reg_nz          <= param_data[8:0];
        R_BUF_SEL:     reg_buf_sel     <= param_data[5:0];
        R_RK_A:        reg_rk_a        <= param_data[FP_W-1:0];
        R_RK_B:        reg_rk_b        <= param_data[FP_W-1:0];
        R_RK_C:        reg_rk_c        <= param_data[FP_W-1:0];
        R_SWEEP_SEQ:   reg_sweep_seq   <= param_data[SEQ_W-1:0];
        R_RESUME_TILE: reg_resume_tile <= param_data[TILE_W-1:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (read_index)
      R_NX:          read_value = {21'd0, reg_nx};
      R_NY:          read_value = {21'd0, reg_ny};
      R_NZ:          read_value = {23'd0, reg_nz};
      R_BUF_SEL:     read_value = {26'd0, reg_buf_sel};
      R_RK_A:        read_value = {6'd0, reg_rk_a};
      R_RK_B:        read_value = {6'd0, reg_rk_b};
      R_RK_C:        read_value = {6'd0, reg_rk_c};
      R_SWEEP_SEQ:   read_value = {24'd0, reg_sweep_seq};
      R_RESUME_TILE: read_value = {16'd0, reg_resume_tile};
      default:       read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Shape check
  // ---------------------------------------------------------------------------
  // NX·NY·NZ is formed by shift and add after a START request, in 20 cycles,
  // to keep multipliers out of the bridge. The CTRL write waits for it.
  logic        sizing;
  logic        size_phase;
  logic [4:0]  size_count;
  logic [30:0] size_accumulator;
  logic [30:0] size_multiplicand;
  logic [10:0] size_multiplier;
  logic        start_pending;
  logic        resume_pending;
  logic        shape_ok;
  logic        roles_ok;
  logic        size_ok;

  assign shape_ok = !reg_nx[0] && reg_nx >= 11'd6 && reg_ny >= 11'd5
                    && reg_nz >= 9'd5 && reg_nz <= 9'd256;
  assign roles_ok = reg_buf_sel[1:0] != 2'd3 && reg_buf_sel[3:2] != 2'd3 && reg_buf_sel[5:4] != 2'd3
                    && reg_buf_sel[5:4] != reg_buf_sel[1:0] && reg_buf_sel[5:4] != reg_buf_sel[3:2];
  assign size_ok  = size_accumulator <= 31'd786432;

  // ---------------------------------------------------------------------------
  // Sweep state
  // ---------------------------------------------------------------------------
  logic          engine_seen;
  logic          pause_request;
  logic          start_accept;
  logic          resume_accept;
  logic          core_in_reset;
  logic          open_flag;
  logic [23:0]   open_first;
  logic [23:0]   open_last;
  logic          write_failed;
  sweep_params_t params;
  logic          start_pulse;
  logic          resume_pulse;
  logic          query_touches;
  logic [TILE_W-1:0] known_tiles;
  logic          recount;
  logic          clear_flags;
  logic          clear_winc;
  logic          winc_kept;
  logic          start_taken;

  assign core_in_reset = !core_rst_n;
  assign clear_flags   = control_write && !control_busy && control_data[CTRL_CLEAR_FLAGS];
  assign clear_winc    = control_write && !control_busy && control_data[CTRL_CLEAR_WINC];
  assign winc_kept     = winc && !clear_winc;
  assign start_taken   = start_pending && !sizing && start_accept;
  assign control_busy  = sizing || start_pending || resume_pending || recount;
  assign tiles_valid   = status.tiles_valid && !recount;

  assign start_accept  = sweep_state != BUSY && !winc && !open_flag && shape_ok && roles_ok && size_ok;
  // The engine's tile count is lost in a core reset, so the count seen at the
  // last finished tile is kept here. With no tile finished only tile 0 is legal.
  assign resume_accept = (sweep_state == PAUSED || sweep_state == DONE) && resumable && !winc
                         && !open_flag && reg_resume_tile <= done_tiles
                         && (reg_resume_tile < known_tiles || done_tiles == '0);

  assign write_failed  = (write_close && !write_good) || (core_in_reset && open_flag);

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      sizing            <= 1'b0;
      size_phase        <= 1'b0;
      size_count        <= '0;
      size_accumulator  <= '0;
      size_multiplicand <= '0;
      size_multiplier   <= '0;
      start_pending     <= 1'b0;
      resume_pending    <= 1'b0;
      start_pulse       <= 1'b0;
      resume_pulse      <= 1'b0;
      sweep_state       <= IDLE;
      params            <= '0;
      params.buffer_start <= 2'd1;
      params.buffer_output <= 2'd2;
      engine_seen       <= 1'b0;
      pause_request     <= 1'b0;
      done_tiles        <= '0;
      known_tiles       <= '0;
      cut_valid         <= 1'b0;
      cut_tile          <= TILE_NONE;
      resumable         <= 1'b0;
      refused           <= 1'b0;
      fp_flags          <= '0;
      winc              <= 1'b0;
      winc_first        <= '0;
      winc_last         <= '0;
      open_flag         <= 1'b0;
      open_first        <= '0;
      open_last         <= '0;
      recount           <= 1'b0;
      event_owed        <= 1'b0;
    end else begin
      start_pulse  <= 1'b0;
      resume_pulse <= 1'b0;

      // The framer is in reset with the core, so it cannot take the EVENT then
      if (event_take && !core_in_reset) event_owed <= 1'b0;

      // CTRL requests
      if (control_write && !control_busy) begin
        if (control_data[CTRL_START]) begin
          start_pending     <= 1'b1;
          sizing            <= 1'b1;
          size_phase        <= 1'b0;
          size_count        <= 5'd11;
          size_accumulator  <= '0;
          size_multiplicand <= {20'd0, reg_nx};
          size_multiplier   <= reg_ny;
        end else if (control_data[CTRL_RESUME]) begin
          resume_pending <= 1'b1;
        end
        if (control_data[CTRL_CLEAR_FLAGS]) refused <= 1'b0;
      end

      // Shape product, NX·NY then times NZ
      if (sizing) begin
        if (size_count != '0) begin
          if (size_multiplier[0]) size_accumulator <= size_accumulator + size_multiplicand;
          size_multiplicand <= size_multiplicand << 1;
          size_multiplier   <= size_multiplier >> 1;
          size_count        <= size_count - 1'b1;
        end else if (!size_phase) begin
          size_phase        <= 1'b1;
          size_count        <= 5'd9;
          size_multiplicand <= size_accumulator;
          size_accumulator  <= '0;
          size_multiplier   <= {2'd0, reg_nz};
        end else begin
          sizing <= 1'b0;
        end
      end

      // Start and resume decisions
      if (start_pending && !sizing) begin
        start_pending <= 1'b0;
        refused       <= !start_accept;
        if (start_accept) begin
          sweep_state          <= BUSY;
          params.nx            <= reg_nx;
          params.ny            <= reg_ny;
          params.nz            <= reg_nz;
          params.buffer_input  <= reg_buf_sel[1:0];
          params.buffer_start  <= reg_buf_sel[3:2];
          params.buffer_output <= reg_buf_sel[5:4];
          params.rk_a          <= reg_rk_a;
          params.rk_b          <= reg_rk_b;
          params.rk_c          <= reg_rk_c;
          params.sweep_seq     <= reg_sweep_seq;
          params.first_tile    <= '0;
          engine_seen          <= 1'b0;
          pause_request        <= 1'b0;
          done_tiles           <= '0;
          known_tiles          <= '0;
          cut_valid            <= 1'b0;
          cut_tile             <= TILE_NONE;
          resumable            <= 1'b1;
          start_pulse          <= 1'b1;
          recount              <= 1'b1;
        end
      end

      // The engine's flag still holds for the old shape while start_pulse is
      // high, so the START's acknowledge waits one cycle beyond it.
      if (recount && !start_pulse && status.tiles_valid) recount <= 1'b0;

      // A resume keeps every latched parameter but the first tile, and keeps
      // DONE_TILES, because the tiles it repeats are rewritten with the same
      // values.
      if (resume_pending) begin
        resume_pending <= 1'b0;
        refused        <= !resume_accept;
        if (resume_accept) begin
          sweep_state       <= BUSY;
          params.first_tile <= reg_resume_tile;
          engine_seen       <= 1'b0;
          pause_request     <= 1'b0;
          cut_valid         <= 1'b0;
          cut_tile          <= TILE_NONE;
          resume_pulse      <= 1'b1;
        end
      end

      // Engine progress
      if (!core_in_reset) begin
        if (status.busy) engine_seen <= 1'b1;
        if (status.tile_done && status.tile_index >= done_tiles) begin
          done_tiles <= status.tile_index + 1'b1;
        end
        if (status.tile_done) known_tiles <= status.tiles;
        if (sweep_state == BUSY && engine_seen && !start_pulse && !resume_pulse) begin
          if (status.done) begin
            sweep_state <= DONE;
            event_owed  <= 1'b1;
          end else if (status.paused) begin
            sweep_state <= PAUSED;
            event_owed  <= 1'b1;
          end
        end
      end else if (sweep_state == BUSY) begin
        sweep_state <= PAUSED;
        engine_seen <= 1'b0;
        event_owed  <= 1'b1;
      end

      // A clear and a flag raised in the same cycle leave the new flag set
      fp_flags <= (clear_flags ? '0 : fp_flags) | (core_in_reset ? '0 : status.fp_event);

      // Link loss and cut copy-out
      if (link_down && sweep_state == BUSY) pause_request <= 1'b1;
      // A cut of the old sweep in the cycle its successor starts is dropped,
      // since the parameters still hold the old sequence then.
      if (cut && cut_seq == params.sweep_seq && !start_taken) begin
        if (!cut_valid) begin
          cut_valid <= 1'b1;
          cut_tile  <= cut_tile_in;
        end
        if (sweep_state == BUSY) pause_request <= 1'b1;
      end

      // Host SDRAM writes
      if (write_open) begin
        open_flag  <= 1'b1;
        open_first <= query_first;
        open_last  <= query_last;
        if (sweep_state == DONE && query_touches) resumable <= 1'b0;
      end else if (write_close || core_in_reset) begin
        open_flag <= 1'b0;
      end
      if (write_failed) begin
        winc <= 1'b1;
        if (!winc_kept || open_first < winc_first) winc_first <= open_first;
        if (!winc_kept || open_last > winc_last)   winc_last  <= open_last;
      end else if (clear_winc) begin
        winc       <= 1'b0;
        winc_first <= '0;
        winc_last  <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ownership of SDRAM regions
  // ---------------------------------------------------------------------------
  function automatic logic overlaps(input logic [23:0] first, input logic [23:0] last,
                                    input logic [23:0] base, input logic [23:0] top);
    return first <= top && last >= base;
  endfunction

  logic [2:0] buffer_touched;
  logic [2:0] buffer_in_use;

  // The three buffers are compared against constants, and the latched roles
  // only select among the results.
  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      buffer_touched[buffer] = overlaps(query_first, query_last, 24'(buffer) * BUFFER_WORDS,
                                        24'(buffer + 1) * BUFFER_WORDS - 1'b1);
    end
    buffer_in_use = '0;
    buffer_in_use[params.buffer_input]  = 1'b1;
    buffer_in_use[params.buffer_start]  = 1'b1;
    buffer_in_use[params.buffer_output] = 1'b1;
  end

  assign query_touches = |(buffer_touched & buffer_in_use)
                      || overlaps(query_first, query_last, COORD_BASE, COORD_LAST);

  assign query_refused = (sweep_state == BUSY || sweep_state == PAUSED) && query_touches;

  // ---------------------------------------------------------------------------
  // Engine control
  // ---------------------------------------------------------------------------
  assign control.start  = start_pulse;
  assign control.resume = resume_pulse;
  assign control.pause  = pause_request;
  assign control.params = params;
  assign latched_seq    = params.sweep_seq;

endmodule
