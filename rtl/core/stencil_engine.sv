// -----------------------------------------------------------------------------
// stencil_engine.sv
// Euler stencil engine, tiles through the generated datapath
// -----------------------------------------------------------------------------
module stencil_engine
  import stencil_core_pkg::*;
  import host_if_pkg::*;
  import euler_dp_pkg::*;
#(
  parameter int TILE_ROWS = TILE_ROWS_DEFAULT,
  parameter int TILE_COLS = TILE_COLS_DEFAULT
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Host bridge
  input  host_control_t                       control,
  output engine_status_t                      status,
  output copy_word_t                          copy,
  input  logic                                copy_ready,

  // Core memory ports
  output logic [MEM_PORTS-1:0]                mem_cmd_valid,
  input  logic [MEM_PORTS-1:0]                mem_cmd_ready,
  output logic [MEM_PORTS-1:0]                mem_cmd_write,
  output logic [MEM_PORTS-1:0][ADDR_W-1:0]    mem_cmd_addr,
  output logic [MEM_PORTS-1:0][CMD_LEN_W-1:0] mem_cmd_len,
  output logic [MEM_PORTS-1:0]                mem_wr_valid,
  input  logic [MEM_PORTS-1:0]                mem_wr_ready,
  output logic [MEM_PORTS-1:0][31:0]          mem_wr_data,
  input  logic [MEM_PORTS-1:0]                mem_rd_valid,
  input  logic [MEM_PORTS-1:0][31:0]          mem_rd_data,
  input  logic [MEM_PORTS-1:0]                mem_rd_last,
  input  logic [MEM_PORTS-1:0]                mem_wr_done
);

  // ---------------------------------------------------------------------------
  // Phase and datapath enable
  // ---------------------------------------------------------------------------
  logic [2:0] phase;
  logic       en_request;
  logic       en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= phase + 1'b1;
  end

  // The datapath's own clock-gate copies register en again, and nothing in
  // the engine runs on a gated clock, so this is a plain register.
  always_ff @(posedge clk) en <= en_request;

  // ---------------------------------------------------------------------------
  // Sweep sequencer
  // ---------------------------------------------------------------------------
  logic [VAR_W-1:0]   rk_a;
  logic [VAR_W-1:0]   rk_b;
  logic [VAR_W-1:0]   rk_c;
  logic               level_load;
  logic [PLANE_W-1:0] nz;
  logic               column_load;
  logic [ADDR_W-1:0]  column_base;
  logic [ADDR_W-1:0]  column_stride;
  logic [ROW_W-1:0]   column_rows;
  logic [COL_W-1:0]   column_records;
  logic               coord_loaded;
  logic               tile_start;
  logic               run;
  logic               abandon;
  logic               tile_started;
  logic [TILE_W-1:0]  tile_index;
  logic [COL_W:0]     width;
  logic [ROW_W:0]     height;
  logic [ADDR_W-1:0]  halo_base;
  logic [ADDR_W-1:0]  start_first_row;
  logic [ADDR_W-1:0]  output_first_row;
  logic [ADDR_W-1:0]  row_stride;
  logic [ADDR_W-1:0]  plane_stride;
  logic [10:0]        first_i;
  logic [10:0]        first_j;
  logic               tile_issued;
  logic               writes_finished;
  logic               halo_idle;
  logic               start_idle;
  logic               issue;
  logic               sdram_data;

  logic               dp_flux_valid;
  logic               dp_out_valid;
  logic [DP_TAG_W-1:0] dp_flux_tag;
  logic [DP_TAG_W-1:0] dp_out_tag;
  logic [VAR_W*15-1:0] dp_flux;
  logic [VAR_W*5-1:0]  dp_result;
  logic [2:0]          dp_flags;

  assign sdram_data = |mem_rd_valid || |(mem_wr_valid & mem_wr_ready);

  sweep_sequencer #(
    .TILE_ROWS (TILE_ROWS),
    .TILE_COLS (TILE_COLS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .control          (control),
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
    .coord_loaded     (coord_loaded),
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
    .tile_started     (tile_started),
    .tile_issued      (tile_issued),
    .writes_finished  (writes_finished),
    .halo_idle        (halo_idle),
    .start_idle       (start_idle),
    .issue            (issue),
    .sdram_data       (sdram_data),
    .fp_valid         (dp_out_valid),
    .fp_flags         (dp_flags)
  );

  // ---------------------------------------------------------------------------
  // Coordinate tables
  // ---------------------------------------------------------------------------
  logic                          level_fetch;
  logic [7:0]                    level_plane;
  logic                          level_ready;
  logic [VAR_W*LEVEL_TERMS-1:0]  level_terms;
  logic                          column_re;
  logic [ROW_W-1:0]              column_row;
  logic [COL_W-1:0]              column_col;
  logic [VAR_W*COLUMN_TERMS-1:0] column_terms;

  coord_tables u_coord (
    .clk            (clk),
    .rst_n          (rst_n),
    .level_load     (level_load),
    .nz             (nz),
    .column_load    (column_load),
    .column_base    (column_base),
    .column_stride  (column_stride),
    .column_rows    (column_rows),
    .column_records (column_records),
    .loaded         (coord_loaded),
    .level_fetch    (level_fetch),
    .level_plane    (level_plane),
    .level_ready    (level_ready),
    .level_terms    (level_terms),
    .column_re      (column_re),
    .column_row     (column_row),
    .column_col     (column_col),
    .column_terms   (column_terms),
    .cmd_valid      (mem_cmd_valid[PORT_COORD]),
    .cmd_ready      (mem_cmd_ready[PORT_COORD]),
    .cmd_write      (mem_cmd_write[PORT_COORD]),
    .cmd_addr       (mem_cmd_addr[PORT_COORD]),
    .cmd_len        (mem_cmd_len[PORT_COORD]),
    .wr_valid       (mem_wr_valid[PORT_COORD]),
    .wr_ready       (mem_wr_ready[PORT_COORD]),
    .wr_data        (mem_wr_data[PORT_COORD]),
    .rd_valid       (mem_rd_valid[PORT_COORD]),
    .rd_data        (mem_rd_data[PORT_COORD]),
    .rd_last        (mem_rd_last[PORT_COORD]),
    .wr_done        (mem_wr_done[PORT_COORD])
  );

  // ---------------------------------------------------------------------------
  // Window and register stencil
  // ---------------------------------------------------------------------------
  logic [LIN_W-1:0] rows_loaded_next;
  logic [LIN_W-1:0] row_limit;
  logic             win_valid;
  logic [1:0]       win_plane;
  logic [ROW_W-1:0] win_row;
  logic [COL_W-1:0] win_col;
  cell_t            win_cell;

  logic             rd_valid [LANES];
  logic [1:0]       rd_plane [LANES];
  logic [ROW_W-1:0] rd_row   [LANES];
  logic [COL_W-1:0] rd_col   [LANES];
  cell_t            rd_cell  [LANES];

  logic             fetch_start;
  logic             fetch_prime;
  logic [1:0]       fetch_plane;
  logic [ROW_W-1:0] fetch_row;
  logic [COL_W-1:0] fetch_col;
  logic             fetch_busy;
  logic             fetch_complete;
  logic             fetch_completing;
  cell_t            window_cells [DP_CLUSTERS][CELLS];

  halo_streamer u_halo (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_start   (tile_start),
    .stop         (abandon),
    .tile_base    (halo_base),
    .row_stride   (row_stride),
    .plane_stride (plane_stride),
    .width        (width),
    .height       (height),
    .nz           (nz),
    .row_limit    (row_limit),
    .rows_loaded_next (rows_loaded_next),
    .idle         (halo_idle),
    .win_valid    (win_valid),
    .win_plane    (win_plane),
    .win_row      (win_row),
    .win_col      (win_col),
    .win_cell     (win_cell),
    .cmd_valid    (mem_cmd_valid[PORT_HALO]),
    .cmd_ready    (mem_cmd_ready[PORT_HALO]),
    .cmd_write    (mem_cmd_write[PORT_HALO]),
    .cmd_addr     (mem_cmd_addr[PORT_HALO]),
    .cmd_len      (mem_cmd_len[PORT_HALO]),
    .wr_valid     (mem_wr_valid[PORT_HALO]),
    .wr_ready     (mem_wr_ready[PORT_HALO]),
    .wr_data      (mem_wr_data[PORT_HALO]),
    .rd_valid     (mem_rd_valid[PORT_HALO]),
    .rd_data      (mem_rd_data[PORT_HALO]),
    .rd_last      (mem_rd_last[PORT_HALO]),
    .wr_done      (mem_wr_done[PORT_HALO])
  );

  window_buffer #(
    .TILE_ROWS (TILE_ROWS),
    .TILE_COLS (TILE_COLS)
  ) u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (win_valid),
    .wr_plane (win_plane),
    .wr_row   (win_row),
    .wr_col   (win_col),
    .wr_cell  (win_cell),
    .rd_valid (rd_valid),
    .rd_plane (rd_plane),
    .rd_row   (rd_row),
    .rd_col   (rd_col),
    .rd_cell  (rd_cell)
  );

  register_stencil #(
    .CLUSTERS (DP_CLUSTERS)
  ) u_stencil (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (fetch_start),
    .prime    (fetch_prime),
    .plane    (fetch_plane),
    .row      (fetch_row),
    .col      (fetch_col),
    .busy     (fetch_busy),
    .complete   (fetch_complete),
    .completing (fetch_completing),
    .rd_valid (rd_valid),
    .rd_plane (rd_plane),
    .rd_row   (rd_row),
    .rd_col   (rd_col),
    .rd_cell  (rd_cell),
    .cells    (window_cells)
  );

  // ---------------------------------------------------------------------------
  // Flux delay memories
  // ---------------------------------------------------------------------------
  logic             flux_re;
  logic [ROW_W-1:0] flux_rd_row;
  logic [COL_W-1:0] flux_rd_col;
  cell_t            flux_rd_y;
  cell_t            flux_rd_z;
  logic [ROW_W-1:0] flux_wr_row;
  logic [COL_W-1:0] flux_wr_col;
  cell_t            flux_py;
  cell_t            flux_pz;

  always_comb begin
    flux_py = {dp_flux[VAR_W*DP_OUT_FLUX_PY_TH  +: VAR_W], dp_flux[VAR_W*DP_OUT_FLUX_PY_MW +: VAR_W],
               dp_flux[VAR_W*DP_OUT_FLUX_PY_MV  +: VAR_W], dp_flux[VAR_W*DP_OUT_FLUX_PY_MU +: VAR_W],
               dp_flux[VAR_W*DP_OUT_FLUX_PY_RHO +: VAR_W]};
    flux_pz = {dp_flux[VAR_W*DP_OUT_FLUX_PZ_TH  +: VAR_W], dp_flux[VAR_W*DP_OUT_FLUX_PZ_MW +: VAR_W],
               dp_flux[VAR_W*DP_OUT_FLUX_PZ_MV  +: VAR_W], dp_flux[VAR_W*DP_OUT_FLUX_PZ_MU +: VAR_W],
               dp_flux[VAR_W*DP_OUT_FLUX_PZ_RHO +: VAR_W]};
  end

  flux_store u_flux (
    .clk       (clk),
    .wr_valid  (dp_flux_valid),
    .wr_row    (flux_wr_row),
    .wr_col    (flux_wr_col),
    .wr_flux_y (flux_py),
    .wr_flux_z (flux_pz),
    .rd_valid  (flux_re),
    .rd_row    (flux_rd_row),
    .rd_col    (flux_rd_col),
    .rd_flux_y (flux_rd_y),
    .rd_flux_z (flux_rd_z)
  );

  // ---------------------------------------------------------------------------
  // Start-of-step cells and write path
  // ---------------------------------------------------------------------------
  logic       q0_valid;
  cell_t      q0_head;
  logic       q0_pop;
  logic [9:0] write_space;
  cell_t      new_cell;

  center_streamer u_center (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_start   (tile_start),
    .stop         (abandon),
    .first_row    (start_first_row),
    .row_stride   (row_stride),
    .plane_stride (plane_stride),
    .row_pairs    (COL_W'((width - (COL_W+1)'(4)) >> 1)),
    .rows         (ROW_W'(height - 3'd4)),
    .planes       (nz - PLANE_W'(4)),
    .idle         (start_idle),
    .pop          (q0_pop),
    .head_valid   (q0_valid),
    .head         (q0_head),
    .cmd_valid    (mem_cmd_valid[PORT_START]),
    .cmd_ready    (mem_cmd_ready[PORT_START]),
    .cmd_write    (mem_cmd_write[PORT_START]),
    .cmd_addr     (mem_cmd_addr[PORT_START]),
    .cmd_len      (mem_cmd_len[PORT_START]),
    .wr_valid     (mem_wr_valid[PORT_START]),
    .wr_ready     (mem_wr_ready[PORT_START]),
    .wr_data      (mem_wr_data[PORT_START]),
    .rd_valid     (mem_rd_valid[PORT_START]),
    .rd_data      (mem_rd_data[PORT_START]),
    .rd_last      (mem_rd_last[PORT_START]),
    .wr_done      (mem_wr_done[PORT_START])
  );

  always_comb begin
    new_cell = {dp_result[VAR_W*(DP_OUT_QN_TH  - DP_OUT_QN_RHO) +: VAR_W],
                dp_result[VAR_W*(DP_OUT_QN_MW  - DP_OUT_QN_RHO) +: VAR_W],
                dp_result[VAR_W*(DP_OUT_QN_MV  - DP_OUT_QN_RHO) +: VAR_W],
                dp_result[VAR_W*(DP_OUT_QN_MU  - DP_OUT_QN_RHO) +: VAR_W],
                dp_result[VAR_W*(DP_OUT_QN_RHO - DP_OUT_QN_RHO) +: VAR_W]};
  end

  write_streamer u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_start   (tile_start),
    .tile_index   (tile_index),
    .first_row    (output_first_row),
    .row_stride   (row_stride),
    .plane_stride (plane_stride),
    .row_pairs    (COL_W'((width - (COL_W+1)'(4)) >> 1)),
    .rows         (ROW_W'(height - 3'd4)),
    .planes       (nz - PLANE_W'(4)),
    .first_i      (first_i),
    .first_j      (first_j),
    .finished     (writes_finished),
    .result_valid (dp_out_valid && dp_out_tag[0]),
    .result       (new_cell),
    .space        (write_space),
    .copy         (copy),
    .copy_ready   (copy_ready),
    .cmd_valid    (mem_cmd_valid[PORT_WRITE]),
    .cmd_ready    (mem_cmd_ready[PORT_WRITE]),
    .cmd_write    (mem_cmd_write[PORT_WRITE]),
    .cmd_addr     (mem_cmd_addr[PORT_WRITE]),
    .cmd_len      (mem_cmd_len[PORT_WRITE]),
    .wr_valid     (mem_wr_valid[PORT_WRITE]),
    .wr_ready     (mem_wr_ready[PORT_WRITE]),
    .wr_data      (mem_wr_data[PORT_WRITE]),
    .rd_valid     (mem_rd_valid[PORT_WRITE]),
    .rd_data      (mem_rd_data[PORT_WRITE]),
    .rd_last      (mem_rd_last[PORT_WRITE]),
    .wr_done      (mem_wr_done[PORT_WRITE])
  );

  // ---------------------------------------------------------------------------
  // Issue control
  // ---------------------------------------------------------------------------
  logic [DP_TAG_W-1:0]           issue_tag;
  cell_t                         stencil [DP_CLUSTERS][CELLS];
  cell_t                         q0      [DP_CLUSTERS];
  cell_t                         flux_my [DP_CLUSTERS];
  cell_t                         flux_mz [DP_CLUSTERS];
  logic [VAR_W*LEVEL_TERMS-1:0]  level   [DP_CLUSTERS];
  logic [VAR_W*COLUMN_TERMS-1:0] column  [DP_CLUSTERS];

  issue_control #(
    .DP_LATENCY (DP_LATENCY),
    .DP_TAG_W   (DP_TAG_W),
    .CLUSTERS   (DP_CLUSTERS)
  ) u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .en             (en),
    .tile_start     (tile_start),
    .run            (run),
    .pause          (control.pause),
    .tile_started   (tile_started),
    .width          (width),
    .height         (height),
    .nz             (nz),
    .tile_issued    (tile_issued),
    .rows_loaded_next (rows_loaded_next),
    .row_limit      (row_limit),
    .fetch_start    (fetch_start),
    .fetch_prime    (fetch_prime),
    .fetch_plane    (fetch_plane),
    .fetch_row      (fetch_row),
    .fetch_col      (fetch_col),
    .fetch_complete (fetch_complete),
    .fetch_completing (fetch_completing),
    .window_cells   (window_cells),
    .level_fetch    (level_fetch),
    .level_plane    (level_plane),
    .level_ready    (level_ready),
    .level_terms    (level_terms),
    .column_re      (column_re),
    .column_row     (column_row),
    .column_col     (column_col),
    .column_terms   (column_terms),
    .flux_re        (flux_re),
    .flux_rd_row    (flux_rd_row),
    .flux_rd_col    (flux_rd_col),
    .flux_rd_y      (flux_rd_y),
    .flux_rd_z      (flux_rd_z),
    .flux_wr_row    (flux_wr_row),
    .flux_wr_col    (flux_wr_col),
    .q0_valid       (q0_valid),
    .q0_head        (q0_head),
    .q0_pop         (q0_pop),
    .write_space    (write_space),
    .issue          (issue),
    .issue_tag      (issue_tag),
    .stencil        (stencil),
    .q0             (q0),
    .flux_my        (flux_my),
    .flux_mz        (flux_mz),
    .level          (level),
    .column         (column),
    .flux_valid     (dp_flux_valid),
    .out_valid      (dp_out_valid),
    .out_tag        (dp_out_tag),
    .en_request     (en_request)
  );

  // ---------------------------------------------------------------------------
  // Operands by name, one bus per cluster
  // ---------------------------------------------------------------------------
  // Every cluster's bus is filled from that cluster's own operand registers.
  // Fields that no unit of a cluster reads leave their registers unloaded,
  // and synthesis removes them. The sweep's RK coefficients are shared.
  logic [VAR_W*DP_N_IN-1:0] operands [DP_CLUSTERS];

`define ENGINE_CELL(NAME, VALUE) \
    operands[cluster][VAR_W*DP_IN_``NAME``_RHO +: VAR_W] = VALUE[VAR_W*0 +: VAR_W]; \
    operands[cluster][VAR_W*DP_IN_``NAME``_MU  +: VAR_W] = VALUE[VAR_W*1 +: VAR_W]; \
    operands[cluster][VAR_W*DP_IN_``NAME``_MV  +: VAR_W] = VALUE[VAR_W*2 +: VAR_W]; \
    operands[cluster][VAR_W*DP_IN_``NAME``_MW  +: VAR_W] = VALUE[VAR_W*3 +: VAR_W]; \
    operands[cluster][VAR_W*DP_IN_``NAME``_TH  +: VAR_W] = VALUE[VAR_W*4 +: VAR_W];

`define ENGINE_TERM(NAME, VALUE, FIELD) \
    operands[cluster][VAR_W*DP_IN_``NAME +: VAR_W] = VALUE[VAR_W*FIELD +: VAR_W];

  always_comb begin
    for (int cluster = 0; cluster < DP_CLUSTERS; cluster++) begin
      operands[cluster] = '0;

      // Register stencil lines
      `ENGINE_CELL(Q_XM1_Y0_Z0,  stencil[cluster][0])
      `ENGINE_CELL(Q_X0_Y0_Z0,   stencil[cluster][1])
      `ENGINE_CELL(Q_XP1_Y0_Z0,  stencil[cluster][2])
      `ENGINE_CELL(Q_XP2_Y0_Z0,  stencil[cluster][3])
      `ENGINE_CELL(Q_XM1_YP1_Z0, stencil[cluster][4])
      `ENGINE_CELL(Q_X0_YP1_Z0,  stencil[cluster][5])
      `ENGINE_CELL(Q_XP1_YP1_Z0, stencil[cluster][6])
      `ENGINE_CELL(Q_XM1_Y0_ZP1, stencil[cluster][7])
      `ENGINE_CELL(Q_X0_Y0_ZP1,  stencil[cluster][8])
      `ENGINE_CELL(Q_XP1_Y0_ZP1, stencil[cluster][9])
      `ENGINE_CELL(Q_X0_YM1_Z0,  stencil[cluster][10])
      `ENGINE_CELL(Q_XP1_YM1_Z0, stencil[cluster][11])
      `ENGINE_CELL(Q_X0_YP2_Z0,  stencil[cluster][12])
      `ENGINE_CELL(Q_X0_YM1_ZP1, stencil[cluster][13])
      `ENGINE_CELL(Q_X0_Y0_ZM1,  stencil[cluster][14])
      `ENGINE_CELL(Q_XP1_Y0_ZM1, stencil[cluster][15])
      `ENGINE_CELL(Q_X0_YP1_ZP1, stencil[cluster][16])
      `ENGINE_CELL(Q_X0_YP1_ZM1, stencil[cluster][17])
      `ENGINE_CELL(Q_X0_Y0_ZP2,  stencil[cluster][18])

      // Center state and carried fluxes
      `ENGINE_CELL(Q0,      q0[cluster])
      `ENGINE_CELL(FLUX_MY, flux_my[cluster])
      `ENGINE_CELL(FLUX_MZ, flux_mz[cluster])

      // Level record order
      `ENGINE_TERM(LEV_RHO, level[cluster], 0)
      `ENGINE_TERM(LEV_RT,  level[cluster], 1)
      `ENGINE_TERM(LEV_RRT, level[cluster], 2)
      `ENGINE_TERM(LEV_PB,  level[cluster], 3)
      `ENGINE_TERM(LEV_RDZ, level[cluster], 4)
      `ENGINE_TERM(ZF_RHO,  level[cluster], 5)
      `ENGINE_TERM(ZF_RT,   level[cluster], 6)
      `ENGINE_TERM(ZF_RRT,  level[cluster], 7)
      `ENGINE_TERM(ZF_PB,   level[cluster], 8)
      `ENGINE_TERM(ZF_WL0,  level[cluster], 9)
      `ENGINE_TERM(ZF_WL1,  level[cluster], 10)
      `ENGINE_TERM(ZF_WL2,  level[cluster], 11)
      `ENGINE_TERM(ZF_WR0,  level[cluster], 12)
      `ENGINE_TERM(ZF_WR1,  level[cluster], 13)
      `ENGINE_TERM(ZF_WR2,  level[cluster], 14)

      // Column record order
      `ENGINE_TERM(COL_SX, column[cluster], 0)
      `ENGINE_TERM(COL_SY, column[cluster], 1)
      `ENGINE_TERM(COL_AX, column[cluster], 2)
      `ENGINE_TERM(COL_AY, column[cluster], 3)
      `ENGINE_TERM(COL_CX, column[cluster], 4)
      `ENGINE_TERM(COL_CY, column[cluster], 5)

      operands[cluster][VAR_W*DP_IN_RK_A +: VAR_W] = rk_a;
      operands[cluster][VAR_W*DP_IN_RK_B +: VAR_W] = rk_b;
      operands[cluster][VAR_W*DP_IN_RK_C +: VAR_W] = rk_c;
    end
  end

`undef ENGINE_CELL
`undef ENGINE_TERM

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  euler_datapath u_datapath (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (en),
    .phase      (phase),
    .issue      (issue),
    .issue_tag  (issue_tag),
    .operands   (operands),
    .flux_valid (dp_flux_valid),
    .flux_tag   (dp_flux_tag),
    .flux       (dp_flux),
    .out_valid  (dp_out_valid),
    .out_tag    (dp_out_tag),
    .result     (dp_result),
    .flags      (dp_flags)
  );

  logic unused;
  assign unused = ^{fetch_busy, dp_flux_tag, dp_out_tag,
                   dp_flux[VAR_W*DP_OUT_FLUX_PX_RHO +: VAR_W], dp_flux[VAR_W*DP_OUT_FLUX_PX_MU +: VAR_W],
                   dp_flux[VAR_W*DP_OUT_FLUX_PX_MV  +: VAR_W], dp_flux[VAR_W*DP_OUT_FLUX_PX_MW +: VAR_W],
                   dp_flux[VAR_W*DP_OUT_FLUX_PX_TH  +: VAR_W]};

endmodule
