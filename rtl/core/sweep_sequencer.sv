// -----------------------------------------------------------------------------
// sweep_sequencer.sv
// Tile order, sweep control and counters
// -----------------------------------------------------------------------------
module sweep_sequencer
  import stencil_core_pkg::*;
  import host_if_pkg::*;
#(
  parameter int TILE_ROWS = TILE_ROWS_DEFAULT,
  parameter int TILE_COLS = TILE_COLS_DEFAULT
) (
  input  logic                clk,
  input  logic                rst_n,

  input  host_control_t       control,
  output engine_status_t      status,

  // Sweep values
  output logic [FP_W-1:0]     rk_a,
  output logic [FP_W-1:0]     rk_b,
  output logic [FP_W-1:0]     rk_c,

  // Coordinate tables
  output logic                level_load,
  output logic [PLANE_W-1:0]  nz,
  output logic                column_load,
  output logic [ADDR_W-1:0]   column_base,
  output logic [ADDR_W-1:0]   column_stride,
  output logic [ROW_W-1:0]    column_rows,
  output logic [COL_W-1:0]    column_records,
  input  logic                coord_loaded,

  // Tile
  output logic                tile_start,
  output logic                run,
  output logic                abandon,
  output logic [TILE_W-1:0]   tile_index,
  output logic [COL_W:0]      width,
  output logic [ROW_W:0]      height,
  output logic [ADDR_W-1:0]   halo_base,
  output logic [ADDR_W-1:0]   start_first_row,
  output logic [ADDR_W-1:0]   output_first_row,
  output logic [ADDR_W-1:0]   row_stride,
  output logic [ADDR_W-1:0]   plane_stride,
  output logic [9:0]          first_i,
  output logic [9:0]          first_j,
  input  logic                tile_started,
  input  logic                tile_issued,
  input  logic                writes_finished,
  input  logic                halo_idle,
  input  logic                start_idle,

  // Activity
  input  logic                issue,
  input  logic                sdram_data,
  input  logic                fp_valid,
  input  logic [2:0]          fp_flags
);

  localparam int COL_STEP = TILE_COLS - 4;
  localparam int ROW_STEP = TILE_ROWS - 4;

  // ---------------------------------------------------------------------------
  // Sweep parameters
  // ---------------------------------------------------------------------------
  logic [10:0]       nx;
  logic [10:0]       ny;
  logic [ADDR_W-1:0] input_base;
  logic [ADDR_W-1:0] start_base;
  logic [ADDR_W-1:0] output_base;
  logic [TILE_W-1:0] first_tile;

  function automatic logic [ADDR_W-1:0] buffer_base(input logic [1:0] index);
    return (index == 2'd0) ? '0 : (index == 2'd1) ? BUFFER_WORDS : BUFFER_WORDS << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Tile count
  // ---------------------------------------------------------------------------
  // The count follows the held parameters rather than the sweep, so that it is
  // valid again soon after a core reset, before the host asks to resume.
  logic [10:0]       count_nx;
  logic [10:0]       count_ny;
  logic [1:0]        count_stage;
  logic [11:0]       remaining;
  logic [10:0]       tiles_x;
  logic [10:0]       tiles_y;
  logic [TILE_W-1:0] count;
  logic [TILE_W-1:0] tiles;
  logic              tiles_ready;

  assign tiles_ready = count_stage == 2'd3 && count_nx == nx && count_ny == ny;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_nx    <= '0;
      count_ny    <= '0;
      count_stage <= 2'd3;
      remaining   <= '0;
      tiles_x     <= '0;
      tiles_y     <= '0;
      count       <= '0;
      tiles       <= '0;
    end else if (control.params.nx != count_nx || control.params.ny != count_ny) begin
      count_nx    <= control.params.nx;
      count_ny    <= control.params.ny;
      count_stage <= 2'd0;
      remaining   <= 12'(control.params.nx) - 12'd4;
      tiles_x     <= 11'd1;
      tiles_y     <= 11'd1;
      tiles       <= '0;
    end else begin
      case (count_stage)
        2'd0:
          if (remaining > 12'(COL_STEP)) begin
            remaining <= remaining - 12'(COL_STEP);
            tiles_x   <= tiles_x + 1'b1;
          end else begin
            remaining   <= 12'(count_ny) - 12'd4;
            count_stage <= 2'd1;
          end
        2'd1:
          if (remaining > 12'(ROW_STEP)) begin
            remaining <= remaining - 12'(ROW_STEP);
            tiles_y   <= tiles_y + 1'b1;
          end else begin
            count       <= TILE_W'(tiles_y);
            count_stage <= 2'd2;
          end
        2'd2:
          if (count != '0) begin
            tiles <= tiles + TILE_W'(tiles_x);
            count <= count - 1'b1;
          end else
            count_stage <= 2'd3;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE, PLANE_SIZE, TILE_COUNT, LEVELS, LEVELS_WAIT, SEEK,
    TILE_LOAD, TILE_COLUMNS, TILE_RUN, TILE_END, ABANDON, PAUSED, DONE
  } state_t;

  state_t            state;
  logic [10:0]       multiplier;
  logic [ADDR_W-1:0] multiplicand;
  logic [10:0]       tile_x;
  logic [10:0]       tile_y;
  logic [10:0]       x0;
  logic [10:0]       y0;
  logic [ADDR_W-1:0] tile_offset;
  logic [ADDR_W-1:0] tile_row_offset;
  logic [ADDR_W-1:0] column_offset;
  logic [ADDR_W-1:0] column_row_offset;
  logic [ADDR_W-1:0] row_step_words;
  logic [ADDR_W-1:0] column_row_step;
  logic              tile_done;
  logic              begin_sweep;

  assign begin_sweep = control.start || control.resume;

  // width and height are registered beside every write of nx, ny, x0 and y0,
  // so they equal the clipped tile size in every cycle without putting the
  // subtract and clip in front of the streamers' row and column counters.
  function automatic logic [COL_W:0] tile_width(input logic [10:0] size, input logic [10:0] origin);
    logic [10:0] span;
    span = size - origin;
    return (span > 11'(TILE_COLS)) ? (COL_W+1)'(TILE_COLS) : (COL_W+1)'(span);
  endfunction

  function automatic logic [ROW_W:0] tile_height(input logic [10:0] size, input logic [10:0] origin);
    logic [10:0] span;
    span = size - origin;
    return (span > 11'(TILE_ROWS)) ? (ROW_W+1)'(TILE_ROWS) : (ROW_W+1)'(span);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      nx                <= '0;
      ny                <= '0;
      nz                <= '0;
      input_base        <= '0;
      start_base        <= '0;
      output_base       <= '0;
      first_tile        <= '0;
      rk_a              <= '0;
      rk_b              <= '0;
      rk_c              <= '0;
      multiplier        <= '0;
      multiplicand      <= '0;
      row_stride        <= '0;
      plane_stride      <= '0;
      tile_x            <= '0;
      tile_y            <= '0;
      x0                <= '0;
      y0                <= '0;
      width             <= '0;
      height            <= '0;
      tile_offset       <= '0;
      tile_row_offset   <= '0;
      column_offset     <= '0;
      column_row_offset <= '0;
      row_step_words    <= '0;
      column_row_step   <= '0;
      column_stride     <= '0;
      tile_index        <= '0;
      level_load        <= 1'b0;
      column_load       <= 1'b0;
      tile_start        <= 1'b0;
      run               <= 1'b0;
      abandon           <= 1'b0;
      tile_done         <= 1'b0;
    end else begin
      level_load  <= 1'b0;
      column_load <= 1'b0;
      tile_start  <= 1'b0;
      tile_done   <= 1'b0;
      abandon     <= 1'b0;

      if (begin_sweep && (state == IDLE || state == PAUSED || state == DONE)) begin
        nx           <= control.params.nx;
        ny           <= control.params.ny;
        width        <= tile_width(control.params.nx, x0);
        height       <= tile_height(control.params.ny, y0);
        nz           <= control.params.nz;
        input_base   <= buffer_base(control.params.buffer_input);
        start_base   <= buffer_base(control.params.buffer_start);
        output_base  <= buffer_base(control.params.buffer_output);
        rk_a         <= control.params.rk_a;
        rk_b         <= control.params.rk_b;
        rk_c         <= control.params.rk_c;
        first_tile   <= control.params.first_tile;
        row_stride   <= (ADDR_W'(control.params.nx) << 2) + ADDR_W'(control.params.nx >> 1);
        column_stride <= ADDR_W'(control.params.nx) << 3;
        multiplier   <= control.params.ny;
        multiplicand <= (ADDR_W'(control.params.nx) << 2) + ADDR_W'(control.params.nx >> 1);
        plane_stride <= '0;
        state        <= PLANE_SIZE;
      end else begin
        case (state)
          // Plane stride ny * row stride, by shift and add
          PLANE_SIZE: begin
            if (multiplier[0])
              plane_stride <= plane_stride + multiplicand;
            multiplier   <= multiplier >> 1;
            multiplicand <= multiplicand << 1;
            if (multiplier == '0) begin
              row_step_words  <= (row_stride << 4) + (row_stride << 3) + (row_stride << 2);
              column_row_step <= (column_stride << 4) + (column_stride << 3) + (column_stride << 2);
              state           <= TILE_COUNT;
            end
          end

          TILE_COUNT:
            if (tiles_ready) begin
              level_load <= 1'b1;
              state      <= LEVELS;
            end

          LEVELS:
            state <= LEVELS_WAIT;

          LEVELS_WAIT:
            if (coord_loaded) begin
              tile_x            <= '0;
              tile_y            <= '0;
              x0                <= '0;
              y0                <= '0;
              width             <= tile_width(nx, '0);
              height            <= tile_height(ny, '0);
              tile_offset       <= '0;
              tile_row_offset   <= '0;
              column_offset     <= '0;
              column_row_offset <= '0;
              tile_index        <= '0;
              state             <= SEEK;
            end

          SEEK:
            if (tile_index != first_tile) begin
              tile_index <= tile_index + 1'b1;
              if (tile_x == tiles_x - 1'b1) begin
                tile_x            <= '0;
                tile_y            <= tile_y + 1'b1;
                x0                <= '0;
                y0                <= y0 + 11'(ROW_STEP);
                width             <= tile_width(nx, '0);
                height            <= tile_height(ny, y0 + 11'(ROW_STEP));
                tile_row_offset   <= tile_row_offset + row_step_words;
                tile_offset       <= tile_row_offset + row_step_words;
                column_row_offset <= column_row_offset + column_row_step;
                column_offset     <= column_row_offset + column_row_step;
              end else begin
                tile_x        <= tile_x + 1'b1;
                x0            <= x0 + 11'(COL_STEP);
                width         <= tile_width(nx, x0 + 11'(COL_STEP));
                tile_offset   <= tile_offset + ADDR_W'(PAIR_WORDS * COL_STEP / 2);
                column_offset <= column_offset + ADDR_W'(RECORD_WORDS * COL_STEP);
              end
            end else if (control.pause)
              state <= PAUSED;
            else begin
              tile_start  <= 1'b1;
              column_load <= 1'b1;
              state       <= TILE_LOAD;
            end

          TILE_LOAD:
            state <= TILE_COLUMNS;

          // A pause before the first issue abandons the tile once its reads
          // have returned, so that a resume can load it again from the start
          TILE_COLUMNS:
            if (control.pause) begin
              abandon <= 1'b1;
              state   <= ABANDON;
            end else if (coord_loaded) begin
              run   <= 1'b1;
              state <= TILE_RUN;
            end

          TILE_RUN:
            if (control.pause && !tile_started) begin
              run     <= 1'b0;
              abandon <= 1'b1;
              state   <= ABANDON;
            end else if (tile_issued && writes_finished && halo_idle && start_idle) begin
              run       <= 1'b0;
              tile_done <= 1'b1;
              state     <= TILE_END;
            end

          ABANDON:
            if (!abandon && coord_loaded && halo_idle && start_idle)
              state <= PAUSED;

          TILE_END:
            if (tile_index == tiles - 1'b1)
              state <= DONE;
            else begin
              first_tile <= tile_index + 1'b1;
              state      <= SEEK;
            end

          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile geometry
  // ---------------------------------------------------------------------------
`ifdef SIMULATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (width != tile_width(nx, x0))
        $error("registered tile width differs from the width of nx and x0");
      if (height != tile_height(ny, y0))
        $error("registered tile height differs from the height of ny and y0");
    end
  end
`endif

  assign halo_base        = input_base + tile_offset;
  assign start_first_row  = start_base + tile_offset + (plane_stride << 1) + (row_stride << 1)
                            + ADDR_W'(PAIR_WORDS);
  assign output_first_row = output_base + tile_offset + (plane_stride << 1) + (row_stride << 1)
                            + ADDR_W'(PAIR_WORDS);
  assign column_base      = COLUMN_BASE + column_offset + column_stride + ADDR_W'(RECORD_WORDS);
  assign column_rows      = ROW_W'(height - 3'd3);
  assign column_records   = COL_W'(width - 3'd3);
  assign first_i          = 10'(x0) + 10'd2;
  assign first_j          = 10'(y0) + 10'd2;

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------
  logic              busy;
  logic [COUNT_W-1:0] sweep_cycles;
  logic [COUNT_W-1:0] datapath_busy;
  logic [COUNT_W-1:0] sdram_busy;

  assign busy = state != IDLE && state != PAUSED && state != DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycles  <= '0;
      datapath_busy <= '0;
      sdram_busy    <= '0;
    end else if (begin_sweep && !busy) begin
      sweep_cycles  <= '0;
      datapath_busy <= '0;
      sdram_busy    <= '0;
    end else if (busy) begin
      sweep_cycles  <= sweep_cycles + 1'b1;
      datapath_busy <= datapath_busy + COUNT_W'(issue);
      sdram_busy    <= sdram_busy + COUNT_W'(sdram_data);
    end
  end

  always_comb begin
    status               = '0;
    status.busy          = busy;
    status.paused        = state == PAUSED;
    status.done          = state == DONE;
    status.tile_done     = tile_done;
    status.tile_index    = tile_index;
    status.tiles         = tiles;
    status.fp_event      = fp_valid ? fp_flags : 3'b000;
    status.sweep_cycles  = sweep_cycles;
    status.datapath_busy = datapath_busy;
    status.sdram_busy    = sdram_busy;
  end

endmodule
