// -----------------------------------------------------------------------------
// issue_control.sv
// Evaluation order, operand capture and issue credits
// -----------------------------------------------------------------------------
module issue_control
  import stencil_core_pkg::*;
#(
  parameter int DP_LATENCY = 64,
  parameter int DP_TAG_W   = 1,
  parameter int CLUSTERS   = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2:0]                    phase,
  input  logic                          en,

  // Tile
  input  logic                          tile_start,
  input  logic                          run,
  input  logic                          pause,
  output logic                          tile_started,
  input  logic [COL_W:0]                width,
  input  logic [ROW_W:0]                height,
  input  logic [PLANE_W-1:0]            nz,
  output logic                          tile_issued,

  // Window progress
  input  logic [LIN_W-1:0]              rows_loaded_next,
  output logic [LIN_W-1:0]              row_limit,

  // Register stencil
  output logic                          fetch_start,
  output logic                          fetch_prime,
  output logic [1:0]                    fetch_plane,
  output logic [ROW_W-1:0]              fetch_row,
  output logic [COL_W-1:0]              fetch_col,
  input  logic                          fetch_complete,
  input  logic                          fetch_completing,
  input  cell_t                         window_cells [CLUSTERS][CELLS],

  // Coordinate tables
  output logic                          level_fetch,
  output logic [7:0]                    level_plane,
  input  logic                          level_ready,
  input  logic [VAR_W*LEVEL_TERMS-1:0]  level_terms,
  output logic                          column_re,
  output logic [ROW_W-1:0]              column_row,
  output logic [COL_W-1:0]              column_col,
  input  logic [VAR_W*COLUMN_TERMS-1:0] column_terms,

  // Flux delay memories
  output logic                          flux_re,
  output logic [ROW_W-1:0]              flux_rd_row,
  output logic [COL_W-1:0]              flux_rd_col,
  input  cell_t                         flux_rd_y,
  input  cell_t                         flux_rd_z,
  output logic [ROW_W-1:0]              flux_wr_row,
  output logic [COL_W-1:0]              flux_wr_col,

  // Start-of-step cells
  input  logic                          q0_valid,
  input  cell_t                         q0_head,
  output logic                          q0_pop,

  // Write credits
  input  logic [9:0]                    write_space,

  // Datapath
  output logic                          issue,
  output logic [DP_TAG_W-1:0]           issue_tag,
  output cell_t                         stencil [CLUSTERS][CELLS],
  output cell_t                         q0      [CLUSTERS],
  output cell_t                         flux_my [CLUSTERS],
  output cell_t                         flux_mz [CLUSTERS],
  output logic [VAR_W*LEVEL_TERMS-1:0]  level   [CLUSTERS],
  output logic [VAR_W*COLUMN_TERMS-1:0] column  [CLUSTERS],
  input  logic                          flux_valid,
  input  logic                          out_valid,
  input  logic [DP_TAG_W-1:0]           out_tag,
  output logic                          en_request
);

  // ---------------------------------------------------------------------------
  // Positions
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [PLANE_W-1:0] k;
    logic [ROW_W-1:0]   j;
    logic [COL_W-1:0]   i;
  } position_t;

  position_t        next_fetch;
  logic             next_exists;
  logic [LIN_W-1:0] next_lin;
  logic [LIN_W-1:0] next_rows_needed;
  position_t        window_pos;
  position_t        stencil_pos;
  position_t        flux_pos;

  logic [COL_W-1:0]   last_i;
  logic [ROW_W-1:0]   last_j;
  logic [PLANE_W-1:0] last_k;

  assign last_i = COL_W'(width - 3'd3);
  assign last_j = ROW_W'(height - 3'd3);
  assign last_k = nz - PLANE_W'(3);

  function automatic position_t successor(input position_t pos);
    position_t next;
    next = pos;
    if (pos.i != last_i)
      next.i = pos.i + 1'b1;
    else begin
      next.i = COL_W'(1);
      if (pos.j != last_j)
        next.j = pos.j + 1'b1;
      else begin
        next.j = ROW_W'(1);
        next.k = pos.k + 1'b1;
      end
    end
    return next;
  endfunction

  function automatic logic interior(input position_t pos);
    return pos.i >= COL_W'(2) && pos.j >= ROW_W'(2) && pos.k >= PLANE_W'(2);
  endfunction

  function automatic logic is_last(input position_t pos);
    return pos.i == last_i && pos.j == last_j && pos.k == last_k;
  endfunction

  // ---------------------------------------------------------------------------
  // Window stencil state
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {EMPTY, FETCHING, FULL} fill_t;

  fill_t      window_state;
  logic       window_full;
  logic       stencil_valid;
  logic       issued_slot;
  logic       capture;
  logic       next_ready;
  logic       level_plane_ok;
  logic [PLANE_W-1:0] level_loaded_plane;
  logic       level_requested;

  assign window_full = window_state == FULL || (window_state == FETCHING && fetch_complete);
  assign capture     = phase == 3'd7 && window_full && (!stencil_valid || issued_slot);

  assign level_plane_ok = level_ready && level_requested && level_loaded_plane == next_fetch.k;
  assign next_ready     = next_exists &&
                          (next_fetch.i != COL_W'(1) ||
                           (rows_loaded_next >= next_rows_needed &&
                            (next_fetch.j != ROW_W'(1) || level_plane_ok)));

  // The start is decided at phase 6 from the state that phase 7 will hold,
  // so the window read addresses leave a flip-flop in the first read cycle.
  logic full_next;
  logic start_next;

  assign full_next  = window_state == FULL ||
                      (window_state == FETCHING && (fetch_complete || fetch_completing));
  assign start_next = run && phase == 3'd6 && !tile_start && next_ready &&
                      (window_state == EMPTY || (full_next && (!stencil_valid || issued_slot)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fetch_start <= 1'b0;
    else
      fetch_start <= start_next;
  end
  assign fetch_prime = next_fetch.i == COL_W'(1);
  assign fetch_plane = next_fetch.k[1:0];
  assign fetch_row   = next_fetch.j;
  assign fetch_col   = next_fetch.i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state     <= EMPTY;
      next_fetch       <= '0;
      next_exists      <= 1'b0;
      next_lin         <= '0;
      next_rows_needed <= '0;
      window_pos       <= '0;
      row_limit        <= '0;
    end else if (tile_start) begin
      window_state     <= EMPTY;
      next_fetch       <= {PLANE_W'(1), ROW_W'(1), COL_W'(1)};
      next_exists      <= 1'b1;
      next_lin         <= LIN_W'(height) + 1'b1;
      next_rows_needed <= (LIN_W'(height) << 1) + LIN_W'(height) + LIN_W'(2);
      row_limit        <= (LIN_W'(height) << 2) + 1'b1;
    end else begin
      if (fetch_start) begin
        window_state <= FETCHING;
        window_pos   <= next_fetch;
          row_limit    <= next_lin + (LIN_W'(height) << 1) + LIN_W'(height);
        next_fetch   <= successor(next_fetch);
        if (is_last(next_fetch))
          next_exists <= 1'b0;
        if (next_fetch.i == last_i) begin
          next_lin         <= next_lin + ((next_fetch.j == last_j) ? LIN_W'(4) : LIN_W'(1));
          next_rows_needed <= next_rows_needed + ((next_fetch.j == last_j) ? LIN_W'(4) : LIN_W'(1));
        end
      end else if (capture)
        window_state <= EMPTY;
      else if (window_state == FETCHING && fetch_complete)
        window_state <= FULL;
    end
  end

  // ---------------------------------------------------------------------------
  // Level terms of the next plane
  // ---------------------------------------------------------------------------
  logic new_plane_capture;

  assign new_plane_capture = capture && window_pos.i == COL_W'(1) && window_pos.j == ROW_W'(1) &&
                             window_pos.k != last_k;
  assign level_fetch = tile_start || new_plane_capture;
  assign level_plane = tile_start ? 8'd1 : 8'(window_pos.k + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_loaded_plane <= '0;
      level_requested    <= 1'b0;
    end else if (level_fetch) begin
      level_loaded_plane <= PLANE_W'(level_plane);
      level_requested    <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand reads at phase 5
  // ---------------------------------------------------------------------------
  position_t  read_pos;
  logic [15:0] issued_count;
  logic [15:0] flux_count;
  logic        flux_ready;
  logic        flux_ok;

  assign read_pos    = (stencil_valid && !issued_slot) ? stencil_pos : window_pos;
  assign flux_re     = phase == 3'd5;
  assign flux_rd_row = read_pos.j;
  assign flux_rd_col = read_pos.i;
  assign column_re   = phase == 3'd5;
  assign column_row  = read_pos.j;
  assign column_col  = read_pos.i;

  // The -y flux of the position read here was written by the evaluation one
  // row earlier. It is safe once at most width - 4 evaluations are between
  // issue and flux write, which limits narrow tiles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flux_ready <= 1'b0;
    else if (phase == 3'd5)
      flux_ready <= (issued_count - flux_count) <= 16'(width - 3'd4);
  end

  // ---------------------------------------------------------------------------
  // Slot boundary capture
  // ---------------------------------------------------------------------------
  logic stencil_interior;
  logic q0_ok;
  logic refresh;

  assign refresh = phase == 3'd7 && (capture || (stencil_valid && !issued_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stencil_valid    <= 1'b0;
      stencil_pos      <= '0;
      stencil_interior <= 1'b0;
      flux_ok          <= 1'b0;
      q0_ok            <= 1'b0;
    end else if (tile_start) begin
      stencil_valid <= 1'b0;
    end else if (phase == 3'd7) begin
      if (capture) begin
        stencil_valid    <= 1'b1;
        stencil_pos      <= window_pos;
        stencil_interior <= interior(window_pos);
      end else if (issued_slot)
        stencil_valid <= 1'b0;
      if (refresh) begin
        flux_ok <= flux_ready;
        q0_ok   <= q0_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers of each cluster
  // ---------------------------------------------------------------------------
  // Each cluster loads its own copy of the operand registers under its own
  // kept enable flip-flops, registered at phase 6 from the state that phase 7
  // will hold. Only tile_start changes that state at the phase-6 edge, since
  // fetch_start is asserted in phase 7 alone.
  logic capture_ahead;
  logic refresh_ahead;
  logic level_ahead;

  assign capture_ahead = phase == 3'd6 && !tile_start && full_next && (!stencil_valid || issued_slot);
  assign refresh_ahead = capture_ahead || (phase == 3'd6 && !tile_start && stencil_valid && !issued_slot);
  assign level_ahead   = capture_ahead && window_pos.i == COL_W'(1) && window_pos.j == ROW_W'(1);

`ifdef SIMULATION
  logic level_capture;
  logic loads_checked;

  assign level_capture = capture && window_pos.i == COL_W'(1) && window_pos.j == ROW_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) loads_checked <= 1'b0;
    else        loads_checked <= 1'b1;
  end
`endif

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_cluster
    logic capture_load;
    logic refresh_load;
    logic level_load;

    tech_copy_reg #(.WIDTH(3)) u_load (
      .clk (clk),
      .d   ({capture_ahead, refresh_ahead, level_ahead}),
      .q   ({capture_load, refresh_load, level_load})
    );

`ifdef SIMULATION
    always_ff @(posedge clk) begin
      if (loads_checked && {capture_load, refresh_load, level_load} != {capture, refresh, level_capture})
        $error("operand load copy %0d differs from the capture and refresh conditions", cluster);
    end
`endif

    // Stencil cells at the slot boundary
    for (genvar index = 0; index < CELLS; index++) begin : g_cell
      tech_copy_reg_en #(.WIDTH(CELL_W)) u_stencil (
        .clk    (clk),
        .enable (capture_load),
        .d      (window_cells[cluster][index]),
        .q      (stencil[cluster][index])
      );
    end

    // Level terms of a new plane
    tech_copy_reg_en #(.WIDTH(VAR_W*LEVEL_TERMS)) u_level (
      .clk    (clk),
      .enable (level_load),
      .d      (level_terms),
      .q      (level[cluster])
    );

    // Column terms, carried fluxes and centre state
    tech_copy_reg_en #(.WIDTH(VAR_W*COLUMN_TERMS)) u_column (
      .clk    (clk),
      .enable (refresh_load),
      .d      (column_terms),
      .q      (column[cluster])
    );

    tech_copy_reg_en #(.WIDTH(CELL_W)) u_flux_my (
      .clk    (clk),
      .enable (refresh_load),
      .d      (flux_rd_y),
      .q      (flux_my[cluster])
    );

    tech_copy_reg_en #(.WIDTH(CELL_W)) u_flux_mz (
      .clk    (clk),
      .enable (refresh_load),
      .d      (flux_rd_z),
      .q      (flux_mz[cluster])
    );

    tech_copy_reg_en #(.WIDTH(CELL_W)) u_q0 (
      .clk    (clk),
      .enable (refresh_load),
      .d      (q0_head),
      .q      (q0[cluster])
    );
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic [9:0] results_owed;
  logic       credit_ok;

  assign credit_ok = results_owed < write_space;
  // A pause before the first issue of a tile leaves the tile untouched
  assign issue     = run && en && phase == 3'd0 && stencil_valid && flux_ok &&
                     (tile_started || !pause) &&
                     (!stencil_interior || (q0_ok && credit_ok));
  assign issue_tag = DP_TAG_W'(stencil_interior);
  assign q0_pop    = issue && stencil_interior;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_slot  <= 1'b0;
      issued_count <= '0;
      flux_count   <= '0;
      flux_pos     <= '0;
      results_owed <= '0;
      tile_issued  <= 1'b0;
      tile_started <= 1'b0;
    end else if (tile_start) begin
      issued_slot  <= 1'b0;
      issued_count <= '0;
      flux_count   <= '0;
      flux_pos     <= {PLANE_W'(1), ROW_W'(1), COL_W'(1)};
      tile_issued  <= 1'b0;
      tile_started <= 1'b0;
    end else begin
      if (phase == 3'd0)
        issued_slot <= issue;
      if (issue) begin
        tile_started <= 1'b1;
        issued_count <= issued_count + 1'b1;
        if (is_last(stencil_pos))
          tile_issued <= 1'b1;
      end
      if (flux_valid) begin
        flux_count <= flux_count + 1'b1;
        flux_pos   <= successor(flux_pos);
      end
      results_owed <= results_owed + 10'(q0_pop) - 10'(out_valid && out_tag[0]);
    end
  end

  assign flux_wr_row = flux_pos.j;
  assign flux_wr_col = flux_pos.i;

  // ---------------------------------------------------------------------------
  // Datapath enable
  // ---------------------------------------------------------------------------
  // The gate wrapper delays the request by one cycle, so the request is
  // decided at phase 6 and the enable changes only at a phase-0 boundary.
  logic [15:0] since_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_issue <= 16'hFFFF;
      en_request  <= 1'b0;
    end else begin
      if (issue)
        since_issue <= '0;
      else if (since_issue != 16'hFFFF)
        since_issue <= since_issue + 1'b1;
      if (phase == 3'd6)
        en_request <= stencil_valid || window_state != EMPTY ||
                      32'(since_issue) + 2 <= DP_LATENCY;
    end
  end

  logic unused;
  assign unused = ^{flux_pos.k, read_pos.k, out_tag};

endmodule
