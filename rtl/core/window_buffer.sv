// -----------------------------------------------------------------------------
// window_buffer.sv
// Four tile planes in four row groups, three read lanes
// -----------------------------------------------------------------------------
module window_buffer
  import stencil_core_pkg::*;
#(
  parameter int TILE_ROWS = TILE_ROWS_DEFAULT,
  parameter int TILE_COLS = TILE_COLS_DEFAULT
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wr_valid,
  input  logic [1:0]       wr_plane,
  input  logic [ROW_W-1:0] wr_row,
  input  logic [COL_W-1:0] wr_col,
  input  cell_t            wr_cell,

  input  logic             rd_valid [LANES],
  input  logic [1:0]       rd_plane [LANES],
  input  logic [ROW_W-1:0] rd_row   [LANES],
  input  logic [COL_W-1:0] rd_col   [LANES],
  output cell_t            rd_cell  [LANES]
);

  localparam int GROUPS   = 4;
  localparam int GROUP_AW = 2 + ROW_W - 2 + COL_W;
  localparam int SLICE_W  = 9;
  localparam int SLICES   = (CELL_W + SLICE_W - 1) / SLICE_W;

  initial begin
    assert (TILE_ROWS <= 32 && TILE_COLS <= 64)
      else $fatal(1, "tile exceeds the 32 x 64 window addressing");
  end

  // Address of a cell in its row group
  function automatic logic [GROUP_AW-1:0] address_of(input logic [1:0]       plane,
                                                     input logic [ROW_W-3:0] row_high,
                                                     input logic [COL_W-1:0] col);
    return {plane, row_high, col};
  endfunction

  // ---------------------------------------------------------------------------
  // Read routing
  // ---------------------------------------------------------------------------
  logic [1:0]          lane_group  [LANES];
  logic [GROUP_AW-1:0] group_raddr [GROUPS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_group[lane] = rd_row[lane][1:0];

    for (int group = 0; group < GROUPS; group++) begin
      group_raddr[group] = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (rd_valid[lane] && lane_group[lane] == 2'(group))
          group_raddr[group] = address_of(rd_plane[lane], rd_row[lane][ROW_W-1:2], rd_col[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Bit slices
  // ---------------------------------------------------------------------------
  logic [1:0]          wr_group;
  logic [GROUP_AW-1:0] wr_address;

  assign wr_group   = wr_row[1:0];
  assign wr_address = address_of(wr_plane, wr_row[ROW_W-1:2], wr_col);

  // Each 9-bit slice of the cell is one 2048 x 9 EBR per group, and every
  // lane's multiplexer for that slice reads only the four EBR of the slice,
  // so a slice's memories and multiplexers can be placed together. Every
  // group is read in every cycle, because a read enable on the SRAM wrapper
  // maps to a holding register outside the EBR.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW   = slice * SLICE_W;
    localparam int WIDTH = (CELL_W - LOW < SLICE_W) ? CELL_W - LOW : SLICE_W;

    logic [GROUPS*WIDTH-1:0] slice_data;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      tech_sram_1r1w #(
        .WIDTH (WIDTH),
        .DEPTH (1 << GROUP_AW)
      ) u_sram (
        .clk   (clk),
        .we    (wr_valid && wr_group == 2'(group)),
        .waddr (wr_address),
        .wdata (wr_cell[LOW +: WIDTH]),
        .re    (1'b1),
        .raddr (group_raddr[group]),
        .rdata (slice_data[group*WIDTH +: WIDTH])
      );
    end

    // Every lane and slice has its own copy of the group select, so no
    // select register fans out across the window.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [1:0] group_select;

      tech_copy_reg #(.WIDTH(2)) u_select (
        .clk (clk),
        .d   (lane_group[lane]),
        .q   (group_select)
      );

      tech_mux #(
        .N     (GROUPS),
        .WIDTH (WIDTH)
      ) u_mux (
        .sel (group_select),
        .in  (slice_data),
        .out (rd_cell[lane][LOW +: WIDTH])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Group conflict check
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking)
      for (int first = 0; first < LANES; first++)
        for (int second = first + 1; second < LANES; second++)
          assert (!(rd_valid[first] && rd_valid[second] && lane_group[first] == lane_group[second]))
            else $error("window row group %0d read by lanes %0d and %0d in one cycle",
                        lane_group[first], first, second);
  end
`endif

endmodule
