// -----------------------------------------------------------------------------
// tb_sweep_sequencer.sv
// Sweep sequencer tile geometry, count and resume seek
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_sweep_sequencer;
  import stencil_core_pkg::*;
  import host_if_pkg::*;

  parameter int TILE_COLS = TILE_COLS_DEFAULT;

  localparam int SETTLE  = 400;
  localparam int TIMEOUT = 200000;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #10 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  host_control_t       control;
  engine_status_t      status;
  logic [FP_W-1:0]     rk_a;
  logic [FP_W-1:0]     rk_b;
  logic [FP_W-1:0]     rk_c;
  logic                level_load;
  logic [PLANE_W-1:0]  nz;
  logic                column_load;
  logic [ADDR_W-1:0]   column_base;
  logic [ADDR_W-1:0]   column_stride;
  logic [ROW_W-1:0]    column_rows;
  logic [COL_W-1:0]    column_records;
  logic                coord_loaded;
  logic                tile_start;
  logic                run;
  logic                abandon;
  logic [TILE_W-1:0]   tile_index;
  logic [COL_W:0]      width;
  logic [ROW_W:0]      height;
  logic [ADDR_W-1:0]   halo_base;
  logic [ADDR_W-1:0]   start_first_row;
  logic [ADDR_W-1:0]   output_first_row;
  logic [ADDR_W-1:0]   row_stride;
  logic [ADDR_W-1:0]   plane_stride;
  logic [10:0]         first_i;
  logic [10:0]         first_j;
  logic                tile_busy;

  sweep_sequencer #(
    .TILE_COLS (TILE_COLS)
  ) dut (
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
    .tile_started     (1'b0),
    .tile_issued      (!tile_busy),
    .writes_finished  (!tile_busy),
    .halo_idle        (!tile_busy),
    .start_idle       (!tile_busy),
    .issue            (1'b0),
    .sdram_data       (1'b0),
    .fp_valid         (1'b0),
    .fp_flags         (3'b000)
  );

  // ===========================================================================
  // Coordinate loader and tile stand-ins
  // ===========================================================================
  // Each load takes a few cycles, and each tile finishes a few cycles after
  // its start.
  int load_left;
  int tile_left;

  assign coord_loaded = load_left == 0 && !level_load && !column_load;
  assign tile_busy    = tile_left != 0 || tile_start;

  always_ff @(posedge clk) begin
    if (level_load || column_load) load_left <= 5;
    else if (load_left != 0)       load_left <= load_left - 1;
    if (tile_start)                tile_left <= 7;
    else if (tile_left != 0)       tile_left <= tile_left - 1;
  end

  // ===========================================================================
  // One tile line a tile start
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (tile_start)
      $display("tile %0d width %0d height %0d halo %0d start %0d output %0d column %0d rows %0d records %0d i %0d j %0d",
               tile_index, width, height, halo_base, start_first_row, output_first_row, column_base,
               column_rows, column_records, first_i, first_j);
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse(input bit resume);
    @(negedge clk);
    control.start  = !resume;
    control.resume = resume;
    @(negedge clk);
    control.start  = 1'b0;
    control.resume = 1'b0;
  endtask

  task automatic wait_done(input string label);
    int limit;
    limit = cycle + TIMEOUT;
    @(posedge clk);
    while (!status.done && cycle < limit) @(posedge clk);
    if (!status.done) begin
      $display("FAIL %s: no done within %0d cycles", label, TIMEOUT);
      $finish;
    end
    $display("done %s tiles %0d", label, status.tiles);
  endtask

  // Core edges from a parameter change or the release of reset to the last
  // change of the tile count and to the count stage that marks the shares
  // valid, sampled between edges. The count must not change after that.
  task automatic settle(input string label);
    int edges;
    int valid_edge;
    int ready_edge;
    logic [TILE_W-1:0] seen;
    valid_edge = 0;
    ready_edge = -1;
    seen       = status.tiles;
    for (edges = 1; edges <= SETTLE; edges++) begin
      @(negedge clk);
      if (status.tiles != seen) begin
        if (ready_edge >= 0) begin
          $display("FAIL %s: tile count changed from %0d to %0d after it was valid", label, seen, status.tiles);
          $finish;
        end
        seen       = status.tiles;
        valid_edge = edges;
      end
      if (ready_edge < 0 && edges > 1 && dut.count_stage.name() == "COUNTED")
        ready_edge = edges;
    end
    $display("count %s tiles %0d after %0d cycles, shares after %0d", label, status.tiles, valid_edge, ready_edge);
  endtask

  int     shapes;
  int     nx_value;
  int     ny_value;
  int     resume_tile;
  string  path;

  initial begin
    control = '0;
    control.params.nz            = 9'd6;
    control.params.buffer_input  = 2'd0;
    control.params.buffer_start  = 2'd1;
    control.params.buffer_output = 2'd2;

    if (!$value$plusargs("shapes=%s", path)) begin
      $display("FAIL no +shapes file");
      $finish;
    end
    shapes = $fopen(path, "r");
    if (shapes == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end

    wait_cycles(4);
    rst_n = 1'b1;

    while ($fscanf(shapes, "%d %d %d", nx_value, ny_value, resume_tile) == 3) begin
      $display("shape %0d %0d", nx_value, ny_value);
      @(negedge clk);
      control.params.nx         = 11'(nx_value);
      control.params.ny         = 11'(ny_value);
      control.params.first_tile = '0;
      settle("change");

      // Core reset with the parameters held
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(3);
      @(negedge clk);
      rst_n = 1'b1;
      settle("reset");

      pulse(1'b0);
      wait_done("start");

      @(negedge clk);
      control.params.first_tile = TILE_W'(resume_tile);
      pulse(1'b1);
      wait_done("resume");
    end

    $display("PASS");
    $finish;
  end

endmodule
