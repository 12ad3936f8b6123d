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
  output logic [10:0]         first_i,
  output logic [10:0]         first_j,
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

  initial begin
    assert (TILE_COLS % 2 == 0)
      else $fatal(1, "tiles take whole cell pairs, so TILE_COLS must be even");
  end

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
  // Tile count and shares
  // ---------------------------------------------------------------------------
  // The count follows the held parameters rather than the sweep, so that it is
  // valid again soon after a core reset, before the host asks to resume. It
  // must also be valid by the time a host can read TILES after a START,
  // which the top-level bench does within about 30 cycles. The tiles across
  // and down are found side by side by a long division that takes one
  // quotient bit a cycle, COUNT_BITS in all, and multiplied two bits a
  // cycle, so the count is valid within 12 cycles of a change. Two restoring
  // divisions of DIV_W steps then give the share of the interior that every
  // tile column and row takes, which only the sequencer needs.
  localparam int DIV_W      = 12;
  localparam int ACROSS_MAX = (2043 + COL_STEP - 1) / COL_STEP;
  localparam int DOWN_MAX   = (2043 + ROW_STEP - 1) / ROW_STEP;
  localparam int COUNT_BITS = $clog2((ACROSS_MAX > DOWN_MAX ? ACROSS_MAX : DOWN_MAX) + 1);

  typedef enum logic [1:0] {COUNT, PRODUCT, SHARE, COUNTED} count_stage_t;

  logic [10:0]       count_nx;
  logic [10:0]       count_ny;
  count_stage_t      count_stage;
  logic [11:0]       left_x;
  logic [11:0]       left_y;
  logic [3:0]        count_bit;
  logic [12:0]       step_x;
  logic [12:0]       step_y;
  logic              more_x;
  logic              more_y;
  logic [10:0]       multiplier_y;
  logic [TILE_W-1:0] addend;
  logic [3:0]        share_step;
  logic [DIV_W-1:0]  dividend_x;
  logic [DIV_W-1:0]  dividend_y;
  logic [DIV_W-1:0]  remainder_x;
  logic [DIV_W-1:0]  remainder_y;
  logic [DIV_W:0]    trial_x;
  logic [DIV_W:0]    trial_y;
  logic              fits_x;
  logic              fits_y;
  logic [10:0]       tiles_x;
  logic [10:0]       tiles_y;

  // share_x is the pairs of every tile column and extra_x the number of
  // leading columns that take one pair more, share_y and extra_y the same
  // in rows
  logic [10:0]       share_x;
  logic [10:0]       extra_x;
  logic [10:0]       share_y;
  logic [10:0]       extra_y;
  logic [TILE_W-1:0] tiles;
  logic              tiles_ready;
  logic              tiles_valid;
  logic              shape_changed;

  function automatic logic [11:0] interior(input logic [10:0] size);
    return (size > 11'd4) ? 12'(size - 11'd4) : '0;
  endfunction

  // Tiles across and down, ceil(interior / step), from the top quotient bit
  assign step_x = 13'(COL_STEP) << count_bit;
  assign step_y = 13'(ROW_STEP) << count_bit;
  assign more_x = {1'b0, left_x} >= step_x;
  assign more_y = {1'b0, left_y} >= step_y;

  // Restoring division, the quotient shifting into the dividend from the right
  assign trial_x = {remainder_x, dividend_x[DIV_W-1]};
  assign trial_y = {remainder_y, dividend_y[DIV_W-1]};
  assign fits_x  = trial_x >= {1'b0, DIV_W'(tiles_x)};
  assign fits_y  = trial_y >= {1'b0, DIV_W'(tiles_y)};

  assign tiles_ready   = count_stage == COUNTED && count_nx == nx && count_ny == ny;
  assign shape_changed = control.params.nx != count_nx || control.params.ny != count_ny;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_nx     <= '0;
      count_ny     <= '0;
      count_stage  <= COUNTED;
      left_x       <= '0;
      left_y       <= '0;
      count_bit    <= '0;
      multiplier_y <= '0;
      addend       <= '0;
      share_step   <= '0;
      dividend_x   <= '0;
      dividend_y   <= '0;
      remainder_x  <= '0;
      remainder_y  <= '0;
      tiles_x      <= '0;
      tiles_y      <= '0;
      share_x      <= '0;
      extra_x      <= '0;
      share_y      <= '0;
      extra_y      <= '0;
      tiles        <= '0;
    end else if (shape_changed) begin
      count_nx    <= control.params.nx;
      count_ny    <= control.params.ny;
      count_stage <= COUNT;
      left_x      <= interior(control.params.nx) + 12'(COL_STEP - 1);
      left_y      <= interior(control.params.ny) + 12'(ROW_STEP - 1);
      count_bit   <= 4'(COUNT_BITS - 1);
      tiles_x     <= '0;
      tiles_y     <= '0;
      tiles       <= '0;
    end else begin
      case (count_stage)
        COUNT: begin
          if (more_x) begin
            left_x             <= left_x - 12'(step_x);
            tiles_x[count_bit] <= 1'b1;
          end
          if (more_y) begin
            left_y             <= left_y - 12'(step_y);
            tiles_y[count_bit] <= 1'b1;
          end
          count_bit <= count_bit - 1'b1;
          if (count_bit == '0) begin
            multiplier_y <= tiles_y | 11'(more_y);
            addend       <= TILE_W'(tiles_x | 11'(more_x));
            count_stage  <= PRODUCT;
          end
        end

        PRODUCT: begin
          tiles        <= tiles + (multiplier_y[0] ? addend : '0) + (multiplier_y[1] ? addend << 1 : '0);
          multiplier_y <= multiplier_y >> 2;
          addend       <= addend << 2;
          if (multiplier_y == '0) begin
            share_step  <= '0;
            dividend_x  <= interior(count_nx) >> 1;
            dividend_y  <= interior(count_ny);
            remainder_x <= '0;
            remainder_y <= '0;
            count_stage <= SHARE;
          end
        end

        SHARE: begin
          share_step <= share_step + 1'b1;
          if (share_step != 4'(DIV_W)) begin
            dividend_x  <= {dividend_x[DIV_W-2:0], fits_x};
            dividend_y  <= {dividend_y[DIV_W-2:0], fits_y};
            remainder_x <= fits_x ? DIV_W'(trial_x - {1'b0, DIV_W'(tiles_x)}) : DIV_W'(trial_x);
            remainder_y <= fits_y ? DIV_W'(trial_y - {1'b0, DIV_W'(tiles_y)}) : DIV_W'(trial_y);
          end else begin
            share_x     <= 11'(dividend_x);
            extra_x     <= 11'(remainder_x);
            share_y     <= 11'(dividend_y);
            extra_y     <= 11'(remainder_y);
            count_stage <= COUNTED;
          end
        end

        default: ;
      endcase
    end
  end

  // The count is final at the edge that adds the last two multiplier bits,
  // before the shares. The flag is registered, so it still describes the old
  // shape for one cycle after params changes, and the bridge covers that
  // cycle itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tiles_valid <= 1'b0;
    else
      tiles_valid <= !shape_changed
                     && (count_stage == SHARE || count_stage == COUNTED
                         || (count_stage == PRODUCT && multiplier_y[10:2] == '0));
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // ROW_SIZE is encoded last, so that the other states keep the codes that
  // the top-level testbench's probes read.
  typedef enum logic [3:0] {
    IDLE, PLANE_SIZE, TILE_COUNT, LEVELS, LEVELS_WAIT, SEEK,
    TILE_LOAD, TILE_COLUMNS, TILE_RUN, TILE_END, ABANDON, PAUSED, DONE, ROW_SIZE
  } state_t;

  state_t            state;
  logic [10:0]       multiplier;
  logic [ADDR_W-1:0] multiplicand;
  logic [ADDR_W-1:0] row_cells;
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
  logic [COL_W:0]    inner_width;
  logic [ADDR_W-1:0] column_step_words;
  logic [ADDR_W-1:0] column_step_records;
  logic              tall;
  logic [ADDR_W-1:0] tile_row_step;
  logic [ADDR_W-1:0] tile_column_row_step;
  logic              tile_done;
  logic              begin_sweep;

  assign begin_sweep = control.start || control.resume;

  // width and height are registered beside every write of tile_x and tile_y,
  // so the share and its remainder compare stay out of the streamers' row
  // and column counters.
  function automatic logic [COL_W:0] tile_width(input logic [10:0] share, input logic [10:0] extra,
                                                input logic [10:0] column);
    return (COL_W+1)'({share + 11'(column < extra), 1'b0} + 12'd4);
  endfunction

  function automatic logic [ROW_W:0] tile_height(input logic [10:0] share, input logic [10:0] extra,
                                                 input logic [10:0] row);
    return (ROW_W+1)'(share + 11'(row < extra) + 11'd4);
  endfunction

  // Steps to the next tile, by the width and height of the current one
  assign inner_width          = width - (COL_W+1)'(4);
  assign column_step_words    = (ADDR_W'(inner_width) << 2) + ADDR_W'(inner_width >> 1);
  assign column_step_records  = ADDR_W'(inner_width) << 3;
  assign tall                 = tile_y < extra_y;
  assign tile_row_step        = tall ? row_step_words + row_stride : row_step_words;
  assign tile_column_row_step = tall ? column_row_step + column_stride : column_row_step;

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
      row_cells         <= '0;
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
            if (multiplier == '0)
              state <= TILE_COUNT;
          end

          TILE_COUNT:
            if (tiles_ready) begin
              multiplier   <= share_y;
              multiplicand <= ADDR_W'(nx);
              row_cells    <= '0;
              state        <= ROW_SIZE;
            end

          // Cells in share_y rows, for the row steps of the tile rows
          ROW_SIZE: begin
            if (multiplier[0])
              row_cells <= row_cells + multiplicand;
            multiplier   <= multiplier >> 1;
            multiplicand <= multiplicand << 1;
            if (multiplier == '0) begin
              row_step_words  <= (row_cells << 2) + (row_cells >> 1);
              column_row_step <= row_cells << 3;
              level_load      <= 1'b1;
              state           <= LEVELS;
            end
          end

          LEVELS:
            state <= LEVELS_WAIT;

          LEVELS_WAIT:
            if (coord_loaded) begin
              tile_x            <= '0;
              tile_y            <= '0;
              x0                <= '0;
              y0                <= '0;
              width             <= tile_width(share_x, extra_x, '0);
              height            <= tile_height(share_y, extra_y, '0);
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
                y0                <= y0 + 11'(height) - 11'd4;
                width             <= tile_width(share_x, extra_x, '0);
                height            <= tile_height(share_y, extra_y, tile_y + 1'b1);
                tile_row_offset   <= tile_row_offset + tile_row_step;
                tile_offset       <= tile_row_offset + tile_row_step;
                column_row_offset <= column_row_offset + tile_column_row_step;
                column_offset     <= column_row_offset + tile_column_row_step;
              end else begin
                tile_x        <= tile_x + 1'b1;
                x0            <= x0 + 11'(inner_width);
                width         <= tile_width(share_x, extra_x, tile_x + 1'b1);
                tile_offset   <= tile_offset + column_step_words;
                column_offset <= column_offset + column_step_records;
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
  // The tiling rule in integer arithmetic, apart from the divider and the
  // stepping above. unit is 2 across, where tiles take whole cell pairs.
  function automatic int rule_tiles(input int size, input int tile_cells);
    return (size - 4 + tile_cells - 5) / (tile_cells - 4);
  endfunction

  function automatic int rule_share(input int size, input int tile_cells, input int index,
                                    input int unit, input bit origin);
    int count, shares, share, extra;
    count  = rule_tiles(size, tile_cells);
    shares = (size - 4) / unit;
    share  = shares / count;
    extra  = shares % count;
    if (origin)
      return unit * (index * share + (index < extra ? index : extra));
    return unit * (share + (index < extra ? 1 : 0)) + 4;
  endfunction

  logic placed;
  int   origin_cell;

  assign placed      = state != IDLE && state != PLANE_SIZE && state != TILE_COUNT && state != ROW_SIZE
                       && state != LEVELS && state != LEVELS_WAIT;
  assign origin_cell = int'(y0) * int'(nx) + int'(x0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (count_stage == COUNTED && count_nx >= 11'd6 && count_ny >= 11'd5
          && int'(tiles) != rule_tiles(int'(count_nx), TILE_COLS) * rule_tiles(int'(count_ny), TILE_ROWS))
        $error("tile count %0d differs from the tiling rule", tiles);
      if (placed) begin
        if (int'(width) != rule_share(int'(nx), TILE_COLS, int'(tile_x), 2, 1'b0)
            || int'(x0) != rule_share(int'(nx), TILE_COLS, int'(tile_x), 2, 1'b1))
          $error("tile column %0d: x0 %0d and width %0d differ from the tiling rule", tile_x, x0, width);
        if (int'(height) != rule_share(int'(ny), TILE_ROWS, int'(tile_y), 1, 1'b0)
            || int'(y0) != rule_share(int'(ny), TILE_ROWS, int'(tile_y), 1, 1'b1))
          $error("tile row %0d: y0 %0d and height %0d differ from the tiling rule", tile_y, y0, height);
        if (tiles_ready && int'(tile_index) != int'(tile_y) * int'(tiles_x) + int'(tile_x))
          $error("tile index %0d differs from tile %0d, %0d", tile_index, tile_x, tile_y);
        if (tile_offset != ADDR_W'(origin_cell / 2 * PAIR_WORDS)
            || column_offset != ADDR_W'(origin_cell * RECORD_WORDS))
          $error("tile %0d offsets differ from its origin", tile_index);
      end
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
  assign first_i          = x0 + 11'd2;
  assign first_j          = y0 + 11'd2;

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
    status.tiles_valid   = tiles_valid;
    status.fp_event      = fp_valid ? fp_flags : 3'b000;
    status.sweep_cycles  = sweep_cycles;
    status.datapath_busy = datapath_busy;
    status.sdram_busy    = sdram_busy;
  end

endmodule
