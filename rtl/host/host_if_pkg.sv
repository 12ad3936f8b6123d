// -----------------------------------------------------------------------------
// host_if_pkg.sv
// Host bridge to stencil engine interface types
// -----------------------------------------------------------------------------
package host_if_pkg;

  // ---------------------------------------------------------------------------
  // Widths and constants
  // ---------------------------------------------------------------------------
  localparam int TILE_W     = 16;
  localparam int SEQ_W      = 8;
  localparam int FP_W       = 26;
  localparam int COUNT_W    = 32;
  localparam int COPY_LEN_W = 11;

  localparam logic [TILE_W-1:0] TILE_NONE = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Sweep parameters, latched at an accepted START
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [10:0]       nx;
    logic [10:0]       ny;
    logic [8:0]        nz;
    logic [1:0]        buffer_input;
    logic [1:0]        buffer_start;
    logic [1:0]        buffer_output;
    logic [FP_W-1:0]   rk_a;
    logic [FP_W-1:0]   rk_b;
    logic [FP_W-1:0]   rk_c;
    logic [SEQ_W-1:0]  sweep_seq;
    logic [TILE_W-1:0] first_tile;
  } sweep_params_t;

  // ---------------------------------------------------------------------------
  // Bridge to engine
  // ---------------------------------------------------------------------------
  // params is stable from the start or resume pulse until the next one, and
  // across a core reset, because it is held in the retained block. first_tile
  // is zero after START and RESUME_TILE after RESUME.
  typedef struct packed {
    logic          start;
    logic          resume;
    logic          pause;
    sweep_params_t params;
  } host_control_t;

  // ---------------------------------------------------------------------------
  // Engine to bridge
  // ---------------------------------------------------------------------------
  // tile_done is a one-cycle pulse when the last cell write of tile_index has
  // been acknowledged by wr_done. Tiles finish in index order. fp_event pulses
  // carry invalid (0), overflow (1) and divide by zero (2) of interior
  // evaluations, and the bridge keeps them sticky. tiles_valid is low while
  // tiles is being counted after a shape change or a core reset.
  typedef struct packed {
    logic                tiles_valid;
    logic                busy;
    logic                paused;
    logic                done;
    logic                tile_done;
    logic [TILE_W-1:0]   tile_index;
    logic [TILE_W-1:0]   tiles;
    logic [2:0]          fp_event;
    logic [COUNT_W-1:0]  sweep_cycles;
    logic [COUNT_W-1:0]  datapath_busy;
    logic [COUNT_W-1:0]  sdram_busy;
  } engine_status_t;

  // ---------------------------------------------------------------------------
  // Copy-out stream, engine to bridge
  // ---------------------------------------------------------------------------
  // One packet is one output row segment. The first word is the row header,
  // k (29:22), j (21:11) and first i (10:0) with bits 31:30 zero, and carries
  // tile and length (words including the header). Cells follow as five words each, one variable per
  // word in bits 25:0. The handshake is valid/ready, and ready stays high
  // while the host side is in reset because the words are then discarded.
  typedef struct packed {
    logic                  valid;
    logic                  first;
    logic                  last;
    logic [TILE_W-1:0]     tile;
    logic [COPY_LEN_W-1:0] length;
    logic [31:0]           data;
  } copy_word_t;

endpackage
