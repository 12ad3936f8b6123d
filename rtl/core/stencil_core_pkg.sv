// -----------------------------------------------------------------------------
// stencil_core_pkg.sv
// Stencil engine sizes, stencil lines and memory map
// -----------------------------------------------------------------------------
package stencil_core_pkg;

  // ---------------------------------------------------------------------------
  // Cells and tiles
  // ---------------------------------------------------------------------------
  localparam int VAR_W  = 26;
  localparam int VARS   = 5;
  localparam int CELL_W = VAR_W * VARS;

  localparam int TILE_ROWS_DEFAULT = 32;
  localparam int TILE_COLS_DEFAULT = 62;

  // Window and table addresses concatenate row and column fields, so a tile
  // is at most 32 rows of 64 cells.
  localparam int ROW_W = 5;
  localparam int COL_W = 6;

  localparam int PLANE_W = 9;
  localparam int LIN_W   = 14;
  localparam int ADDR_W  = 24;

  typedef logic [CELL_W-1:0] cell_t;

  // ---------------------------------------------------------------------------
  // Register stencil lines
  // ---------------------------------------------------------------------------
  // A line is one (dy, dz) row of the stencil holding cells dx = first .. last
  // relative to the evaluation position. Lines 0-1 are read on lane 0, 2-5 on
  // lane 1 and 6-9 on lane 2.
  localparam int LINES = 10;
  localparam int LANES = 3;
  localparam int CELLS = 19;

  function automatic int line_dy(input int line);
    case (line)
      1, 7, 8: return 1;
      3, 5:    return -1;
      4:       return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int line_dz(input int line);
    case (line)
      2, 5, 7: return 1;
      6, 8:    return -1;
      9:       return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int line_first(input int line);
    return (line <= 2) ? -1 : 0;
  endfunction

  function automatic int line_last(input int line);
    case (line)
      0:          return 2;
      1, 2, 3, 6: return 1;
      default:    return 0;
    endcase
  endfunction

  function automatic int line_lane(input int line);
    return (line <= 1) ? 0 : (line <= 5) ? 1 : 2;
  endfunction

  // Register index of cell dx = first in each line
  function automatic int line_base(input int line);
    int base;
    base = 0;
    for (int earlier = 0; earlier < line; earlier++)
      base += line_last(earlier) - line_first(earlier) + 1;
    return base;
  endfunction

  // ---------------------------------------------------------------------------
  // SDRAM map, 32-bit word addresses
  // ---------------------------------------------------------------------------
  localparam logic [ADDR_W-1:0] BUFFER_WORDS = 24'h360000;
  localparam logic [ADDR_W-1:0] LEVEL_BASE   = 24'hA20000;
  localparam logic [ADDR_W-1:0] COLUMN_BASE  = 24'hA21000;

  localparam int PAIR_WORDS   = 9;
  localparam int RECORD_WORDS = 8;
  localparam int LEVEL_WORDS  = 16;
  localparam int LEVEL_TERMS  = 15;
  localparam int COLUMN_TERMS = 6;

  // A tile row of 64 cells is 288 words and its 61 column records 488, so a
  // row is always one request within the 512-word limit of a port.
  localparam int CMD_LEN_W = 10;

  // Request length field (words minus one) of a run of cell pairs
  function automatic logic [CMD_LEN_W-1:0] pair_words(input logic [COL_W-1:0] pairs);
    return ({pairs, 3'b000} + CMD_LEN_W'(pairs)) - 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core memory ports
  // ---------------------------------------------------------------------------
  localparam int MEM_PORTS  = 4;
  localparam int PORT_HALO  = 0;
  localparam int PORT_START = 1;
  localparam int PORT_COORD = 2;
  localparam int PORT_WRITE = 3;

endpackage
