// -----------------------------------------------------------------------------
// window_buffer.sv
// Four tile planes in 16 EBR groups, three read lanes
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

  localparam int GROUPS     = 16;
  localparam int GROUP_AW   = ROW_W - 2 + COL_W;
  localparam int GROUP_BITS = 144;

  initial begin
    assert (TILE_ROWS <= 32 && TILE_COLS <= 64)
      else $fatal(1, "tile exceeds the 32 x 64 window addressing");
  end

  // Group and address of a cell
  function automatic logic [3:0] group_of(input logic [1:0] plane, input logic [1:0] row_low);
    return {plane, row_low};
  endfunction

  function automatic logic [GROUP_AW-1:0] address_of(input logic [ROW_W-3:0] row_high,
                                                     input logic [COL_W-1:0] col);
    return {row_high, col};
  endfunction

  // ---------------------------------------------------------------------------
  // Read routing
  // ---------------------------------------------------------------------------
  logic [3:0]          lane_group [LANES];
  logic [GROUP_AW-1:0] group_raddr [GROUPS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_group[lane] = group_of(rd_plane[lane], rd_row[lane][1:0]);

    for (int group = 0; group < GROUPS; group++) begin
      group_raddr[group] = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (rd_valid[lane] && lane_group[lane] == 4'(group))
          group_raddr[group] = address_of(rd_row[lane][ROW_W-1:2], rd_col[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Groups
  // ---------------------------------------------------------------------------
  logic [GROUP_BITS-1:0] group_rdata [GROUPS];
  logic [GROUP_BITS-1:0] wr_word;
  logic [3:0]            wr_group;

  assign wr_word  = {{(GROUP_BITS - CELL_W){1'b0}}, wr_cell};
  assign wr_group = group_of(wr_plane, wr_row[1:0]);

  // Every group is read in every cycle, because a read enable on the SRAM
  // wrapper maps to a holding register outside the EBR. The lanes keep only
  // the groups that they addressed.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    tech_sram_1r1w #(
      .WIDTH (GROUP_BITS),
      .DEPTH (1 << GROUP_AW)
    ) u_sram (
      .clk   (clk),
      .we    (wr_valid && wr_group == 4'(group)),
      .waddr (address_of(wr_row[ROW_W-1:2], wr_col)),
      .wdata (wr_word),
      .re    (1'b1),
      .raddr (group_raddr[group]),
      .rdata (group_rdata[group])
    );
  end

  logic [GROUPS*CELL_W-1:0] group_cells;

  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      group_cells[group*CELL_W +: CELL_W] = group_rdata[group][CELL_W-1:0];
  end

  // Every variable of a lane has its own copy of the group select, because
  // one select register fanned out over the 130-bit multiplexer spread across
  // the whole window.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar field = 0; field < VARS; field++) begin : g_field
      logic [3:0]              group_select;
      logic [GROUPS*VAR_W-1:0] field_cells;

      tech_copy_reg #(.WIDTH(4)) u_select (
        .clk (clk),
        .d   (lane_group[lane]),
        .q   (group_select)
      );

      always_comb begin
        for (int group = 0; group < GROUPS; group++)
          field_cells[group*VAR_W +: VAR_W] = group_cells[group*CELL_W + field*VAR_W +: VAR_W];
      end

      tech_mux #(
        .N     (GROUPS),
        .WIDTH (VAR_W)
      ) u_mux (
        .sel (group_select),
        .in  (field_cells),
        .out (rd_cell[lane][field*VAR_W +: VAR_W])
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
            else $error("window group %0d read by lanes %0d and %0d in one cycle",
                        lane_group[first], first, second);
  end
`endif

endmodule
