// -----------------------------------------------------------------------------
// tb_tiles_wait.sv
// TILES read and START acknowledge around a recount
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_tiles_wait;
  import stencil_core_pkg::*;
  import host_if_pkg::*;
  import host_link_pkg::*;

  parameter int TILE_COLS = TILE_COLS_DEFAULT;

  localparam int TRACE_CYCLES = 24;
  localparam int HOLD_LIMIT   = 200;
  localparam int DECIDE_LIMIT = 100;
  localparam int SETTLE       = 30;
  localparam int OFFSETS      = 15;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic clk        = 1'b0;
  logic keep_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  int   cycle      = 0;

  always #10 clk = !clk;
  always_ff @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Register bus, driven as the parser drives it
  // ===========================================================================
  logic        bus_valid      = 1'b0;
  logic        bus_write      = 1'b0;
  logic [5:0]  bus_index      = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_ready;
  logic [31:0] bus_read_data;

  // ===========================================================================
  // Bridge registers and retained block, wired as in host_bridge
  // ===========================================================================
  logic                param_write;
  logic                control_write;
  logic                control_busy;
  logic [5:0]          read_index;
  logic [31:0]         param_value;
  logic [1:0]          sweep_state;
  logic [SEQ_W-1:0]    latched_seq;
  logic [TILE_W-1:0]   done_tiles;
  logic [TILE_W-1:0]   cut_tile;
  logic                cut_valid;
  logic                winc;
  logic [23:0]         winc_first;
  logic [23:0]         winc_last;
  logic                refused;
  logic                resumable;
  logic [2:0]          fp_flags;
  logic                tiles_valid;
  logic                event_owed;
  logic                query_refused;
  logic                ext_valid;
  logic                ext_write;
  logic [4:0]          ext_index;
  logic [31:0]         ext_write_data;
  logic [31:0]         status_value;
  host_control_t       control;
  engine_status_t      status;

  host_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_index      (bus_index),
    .bus_write_data (bus_write_data),
    .bus_ready      (bus_ready),
    .bus_read_data  (bus_read_data),
    .param_write    (param_write),
    .control_write  (control_write),
    .control_busy   (control_busy),
    .read_index     (read_index),
    .param_value    (param_value),
    .sweep_state    (sweep_state),
    .latched_seq    (latched_seq),
    .done_tiles     (done_tiles),
    .cut_tile       (cut_tile),
    .cut_valid      (cut_valid),
    .winc           (winc),
    .winc_first     (winc_first),
    .winc_last      (winc_last),
    .refused        (refused),
    .resumable      (resumable),
    .fp_flags       (fp_flags),
    .status         (status),
    .tiles_valid    (tiles_valid),
    .sdram_ready    (1'b1),
    .header_error   (1'b0),
    .payload_error  (1'b0),
    .ext_valid      (ext_valid),
    .ext_write      (ext_write),
    .ext_index      (ext_index),
    .ext_write_data (ext_write_data),
    .ext_ready      (1'b1),
    .ext_read_data  (32'd0),
    .status_value   (status_value)
  );

  host_retain u_retain (
    .clk           (clk),
    .keep_rst_n    (keep_rst_n),
    .core_rst_n    (core_rst_n),
    .param_write   (param_write),
    .param_index   (bus_index),
    .param_data    (bus_write_data),
    .read_index    (read_index),
    .read_value    (param_value),
    .control_write (control_write),
    .control_data  (bus_write_data),
    .control_busy  (control_busy),
    .query_first   (24'd0),
    .query_last    (24'd0),
    .query_refused (query_refused),
    .write_open    (1'b0),
    .write_close   (1'b0),
    .write_good    (1'b0),
    .link_down     (1'b0),
    .cut           (1'b0),
    .cut_tile_in   ('0),
    .cut_seq       ('0),
    .control       (control),
    .status        (status),
    .tiles_valid   (tiles_valid),
    .sweep_state   (sweep_state),
    .latched_seq   (latched_seq),
    .done_tiles    (done_tiles),
    .cut_tile      (cut_tile),
    .cut_valid     (cut_valid),
    .winc          (winc),
    .winc_first    (winc_first),
    .winc_last     (winc_last),
    .refused       (refused),
    .resumable     (resumable),
    .fp_flags      (fp_flags),
    .event_owed    (event_owed),
    .event_take    (1'b0)
  );

  // ===========================================================================
  // Engine status
  // ===========================================================================
  // The coordinate loader never answers, so a started sweep stays busy until
  // the next core reset pauses it and a later START is accepted again.
  engine_status_t     engine_status;
  engine_status_t     golden_status;
  logic [FP_W-1:0]    rk_a;
  logic [FP_W-1:0]    rk_b;
  logic [FP_W-1:0]    rk_c;
  logic               level_load;
  logic [PLANE_W-1:0] nz;
  logic               column_load;
  logic [ADDR_W-1:0]  column_base;
  logic [ADDR_W-1:0]  column_stride;
  logic [ROW_W-1:0]   column_rows;
  logic [COL_W-1:0]   column_records;
  logic               tile_start;
  logic               run;
  logic               abandon;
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

  sweep_sequencer #(
    .TILE_COLS (TILE_COLS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .control          (control),
    .status           (engine_status),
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
    .coord_loaded     (1'b0),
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
    .tile_issued      (1'b0),
    .writes_finished  (1'b0),
    .halo_idle        (1'b1),
    .start_idle       (1'b1),
    .issue            (1'b0),
    .sdram_data       (1'b0),
    .fp_valid         (1'b0),
    .fp_flags         (3'b000)
  );

  // The golden image has no engine and ties tiles_valid high
  bit golden;

  always_comb begin
    golden_status             = '0;
    golden_status.tiles_valid = 1'b1;
  end

  assign status = golden ? golden_status : engine_status;

  // ===========================================================================
  // Cycle trace and bus handshake
  // ===========================================================================
  bit   tracing = 1'b0;
  int   origin  = 0;
  int   trials  = 0;
  logic taken   = 1'b0;

  always_ff @(posedge clk) begin
    taken <= bus_valid && bus_ready;
    if (tracing)
      $display("cycle %0d tiles %0d valid %0d start %0d busy %0d read %0d ready %0d data %0d",
               cycle - origin, status.tiles, status.tiles_valid, control.start, control_busy,
               bus_valid && !bus_write && bus_index == R_TILES, bus_ready, bus_read_data);
  end

  // ===========================================================================
  // Bus accesses
  // ===========================================================================
  // Each task starts and ends at a falling edge, where the bus is driven.
  task automatic wait_taken(input string label);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!taken && waited < HOLD_LIMIT);
    if (!taken) $display("FAIL %s not taken within %0d cycles", label, HOLD_LIMIT);
    bus_valid = 1'b0;
    bus_write = 1'b0;
  endtask

  task automatic write_register(input logic [5:0] index, input logic [31:0] data);
    bus_valid      = 1'b1;
    bus_write      = 1'b1;
    bus_index      = index;
    bus_write_data = data;
    wait_taken($sformatf("write of register 0x%02h", index));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ===========================================================================
  // Trials
  // ===========================================================================
  // A trial opens in cycle 0 of its event, reads TILES from cycle offset
  // until it is answered, and traces every cycle up to TRACE_CYCLES.
  task automatic trace_read(input int offset);
    origin  = cycle;
    tracing = 1'b1;
    wait_cycles(offset);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_index = R_TILES;
    wait_taken("TILES read");
    while (cycle - origin < TRACE_CYCLES) @(negedge clk);
    tracing = 1'b0;
    trials++;
    $display("end");
  endtask

  // Cycle 0 follows the NY write. The latched shape stays until a START.
  task automatic write_trial(input int nx_new, input int ny_new, input int offset);
    write_register(R_NX, 32'(nx_new));
    write_register(R_NY, 32'(ny_new));
    trace_read(offset);
  endtask

  // Cycle 0 is the one with the start pulse. The acknowledge is due in the
  // first cycle after the CTRL write with control_busy low.
  task automatic start_trial(input int offset);
    int waited;
    write_register(R_CTRL, 32'd1 << CTRL_START);
    waited = 0;
    while (!control.start && control_busy && waited < DECIDE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!control.start) begin
      $display("FAIL START %s without a start pulse", control_busy ? "undecided" : "acknowledged");
      $finish;
    end
    trace_read(offset);
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    wait_cycles(3);
    core_rst_n = 1'b1;
  endtask

  // Cycle 0 ends at the first rising edge after the release
  task automatic reset_trial(input int offset);
    core_reset();
    trace_read(offset);
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  int    shape_file;
  int    shape_count;
  int    shape_nx [$];
  int    shape_ny [$];
  int    nx_value;
  int    ny_value;
  int    latched;
  string path;

  initial begin
    golden = $test$plusargs("golden");
    if (!$value$plusargs("shapes=%s", path)) begin
      $display("FAIL no +shapes file");
      $finish;
    end
    shape_file = $fopen(path, "r");
    if (shape_file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(shape_file, "%d %d", nx_value, ny_value) == 2) begin
      shape_nx.push_back(nx_value);
      shape_ny.push_back(ny_value);
    end
    shape_count = shape_nx.size();
    if (shape_count < 2) begin
      $display("FAIL fewer than two shapes in %s", path);
      $finish;
    end

    // Power-up with the last shape latched
    wait_cycles(4);
    keep_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(2);
    write_register(R_NZ, 32'd5);
    write_register(R_NX, 32'(shape_nx[shape_count - 1]));
    write_register(R_NY, 32'(shape_ny[shape_count - 1]));
    write_register(R_CTRL, 32'd1 << CTRL_START);
    wait_cycles(SETTLE);
    core_reset();
    wait_cycles(SETTLE);
    latched = shape_count - 1;

    // Every change of shape at every offset
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int index = 0; index < shape_count; index++) begin
        $display("trial write nx %0d ny %0d offset %0d", shape_nx[latched], shape_ny[latched], offset);
        write_trial(shape_nx[index], shape_ny[index], offset);
        latched = index;

        $display("trial change nx %0d ny %0d offset %0d", shape_nx[latched], shape_ny[latched], offset);
        start_trial(offset);

        $display("trial reset nx %0d ny %0d offset %0d", shape_nx[latched], shape_ny[latched], offset);
        reset_trial(offset);

        $display("trial same nx %0d ny %0d offset %0d", shape_nx[latched], shape_ny[latched], offset);
        start_trial(offset);

        core_reset();
        wait_cycles(SETTLE);
      end
    end

    $display("DONE %0d trials", trials);
    $finish;
  end

endmodule
