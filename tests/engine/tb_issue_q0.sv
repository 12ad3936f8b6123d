// -----------------------------------------------------------------------------
// tb_issue_q0.sv
// Issue control with a late center state
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_issue_q0;
  import stencil_core_pkg::*;

  localparam int CLUSTERS     = 4;
  localparam int DP_LATENCY   = 48;
  localparam int DP_TAG_W     = 8;
  localparam int FLUX_DELAY   = 20;
  localparam int OUT_DELAY    = 40;
  localparam int WRITE_SPACE  = 64;
  localparam int COLUMN_FETCH = 4;
  localparam int PRIME_FETCH  = 10;
  localparam int LEVEL_DELAY  = 3;
  localparam int MAX_HEADS    = 512;
  localparam int TIMEOUT      = 20000;

  typedef logic [VAR_W*LEVEL_TERMS-1:0]  level_t;
  typedef logic [VAR_W*COLUMN_TERMS-1:0] column_t;

  // ===========================================================================
  // Clock, phase and reset
  // ===========================================================================
  logic       clk   = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] phase;

  always #10 clk = !clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) phase <= '0;
    else        phase <= phase + 1'b1;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic                tile_start = 1'b0;
  logic                run        = 1'b0;
  logic                tile_started;
  logic [COL_W:0]      width;
  logic [ROW_W:0]      height;
  logic [PLANE_W-1:0]  nz;
  logic                tile_issued;
  logic [LIN_W-1:0]    row_limit;
  logic                fetch_start;
  logic                fetch_prime;
  logic [1:0]          fetch_plane;
  logic [ROW_W-1:0]    fetch_row;
  logic [COL_W-1:0]    fetch_col;
  logic                fetch_complete;
  logic                fetch_completing;
  cell_t               window_cells [CLUSTERS][CELLS];
  logic                level_fetch;
  logic [7:0]          level_plane;
  logic                level_ready;
  level_t              level_terms;
  logic                column_re;
  logic [ROW_W-1:0]    column_row;
  logic [COL_W-1:0]    column_col;
  column_t             column_terms;
  logic                flux_re;
  logic [ROW_W-1:0]    flux_rd_row;
  logic [COL_W-1:0]    flux_rd_col;
  cell_t               flux_rd_y;
  cell_t               flux_rd_z;
  logic [ROW_W-1:0]    flux_wr_row;
  logic [COL_W-1:0]    flux_wr_col;
  logic                q0_valid;
  cell_t               q0_head;
  logic                q0_pop;
  logic                issue;
  logic [DP_TAG_W-1:0] issue_tag;
  cell_t               stencil [CLUSTERS][CELLS];
  cell_t               q0      [CLUSTERS];
  cell_t               flux_my [CLUSTERS];
  cell_t               flux_mz [CLUSTERS];
  level_t              level   [CLUSTERS];
  column_t             column  [CLUSTERS];
  logic                flux_valid;
  logic                out_valid;
  logic [DP_TAG_W-1:0] out_tag;
  logic                en_request;
  logic                en;

  issue_control #(
    .DP_LATENCY (DP_LATENCY),
    .DP_TAG_W   (DP_TAG_W),
    .CLUSTERS   (CLUSTERS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .en               (en),
    .tile_start       (tile_start),
    .run              (run),
    .pause            (1'b0),
    .tile_started     (tile_started),
    .width            (width),
    .height           (height),
    .nz               (nz),
    .tile_issued      (tile_issued),
    .rows_loaded_next ('1),
    .row_limit        (row_limit),
    .fetch_start      (fetch_start),
    .fetch_prime      (fetch_prime),
    .fetch_plane      (fetch_plane),
    .fetch_row        (fetch_row),
    .fetch_col        (fetch_col),
    .fetch_complete   (fetch_complete),
    .fetch_completing (fetch_completing),
    .window_cells     (window_cells),
    .level_fetch      (level_fetch),
    .level_plane      (level_plane),
    .level_ready      (level_ready),
    .level_terms      (level_terms),
    .column_re        (column_re),
    .column_row       (column_row),
    .column_col       (column_col),
    .column_terms     (column_terms),
    .flux_re          (flux_re),
    .flux_rd_row      (flux_rd_row),
    .flux_rd_col      (flux_rd_col),
    .flux_rd_y        (flux_rd_y),
    .flux_rd_z        (flux_rd_z),
    .flux_wr_row      (flux_wr_row),
    .flux_wr_col      (flux_wr_col),
    .q0_valid         (q0_valid),
    .q0_head          (q0_head),
    .q0_pop           (q0_pop),
    .write_space      (10'(WRITE_SPACE)),
    .issue            (issue),
    .issue_tag        (issue_tag),
    .stencil          (stencil),
    .q0               (q0),
    .flux_my          (flux_my),
    .flux_mz          (flux_mz),
    .level            (level),
    .column           (column),
    .flux_valid       (flux_valid),
    .out_valid        (out_valid),
    .out_tag          (out_tag),
    .en_request       (en_request)
  );

  tech_clock_gate u_gate (
    .clk          (clk),
    .enable       (en_request),
    .clock_enable (en)
  );

  // ===========================================================================
  // Case setup and values
  // ===========================================================================
  string      case_name;
  int         case_width;
  int         case_height;
  int         case_planes;
  int         target_index;
  int         late_phase;
  int         late_slot;
  bit         random_heads;
  int         errors;
  int         case_errors;

  logic [415:0] salt_cell;
  logic [415:0] salt_level;
  logic [415:0] salt_column;
  logic [415:0] salt_flux_y;
  logic [415:0] salt_flux_z;
  cell_t        head_value [MAX_HEADS];

  function automatic logic [415:0] random_bits();
    logic [415:0] value;
    for (int word = 0; word < 13; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  function automatic cell_t random_cell();
    logic [415:0] value;
    value = random_bits();
    return value[CELL_W-1:0];
  endfunction

  function automatic int row_positions();
    return case_width - 3;
  endfunction

  function automatic int plane_positions();
    return (case_width - 3) * (case_height - 3);
  endfunction

  function automatic int position_count();
    return plane_positions() * (case_planes - 3);
  endfunction

  function automatic int position_i(int index);
    return index % row_positions() + 1;
  endfunction

  function automatic int position_j(int index);
    return (index / row_positions()) % (case_height - 3) + 1;
  endfunction

  function automatic int position_k(int index);
    return index / plane_positions() + 1;
  endfunction

  function automatic bit position_interior(int index);
    return position_i(index) >= 2 && position_j(index) >= 2 && position_k(index) >= 2;
  endfunction

  function automatic int position_index(int i, int j, int k);
    return (k - 1) * plane_positions() + (j - 1) * row_positions() + (i - 1);
  endfunction

  // Interior positions before this one, which is its place in the center FIFO
  function automatic int head_of(int index);
    int count;
    count = 0;
    for (int earlier = 0; earlier < index; earlier++)
      count += int'(position_interior(earlier));
    return count;
  endfunction

  function automatic cell_t cell_value(int index, int cluster, int entry);
    return {salt_cell[CELL_W-1:32], 16'(index), 8'(cluster), 8'(entry)};
  endfunction

  function automatic level_t level_value(int plane);
    return {salt_level[VAR_W*LEVEL_TERMS-1:16], 16'(plane)};
  endfunction

  function automatic column_t column_value(int row, int col);
    return {salt_column[VAR_W*COLUMN_TERMS-1:16], 8'(row), 8'(col)};
  endfunction

  function automatic cell_t flux_y_value(int row, int col);
    return {salt_flux_y[CELL_W-1:16], 8'(row), 8'(col)};
  endfunction

  function automatic cell_t flux_z_value(int row, int col);
    return {salt_flux_z[CELL_W-1:16], 8'(row), 8'(col)};
  endfunction

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= 10)
      $display("ERROR %s t=%0t phase %0d: %s", case_name, $time, phase, message);
  endfunction

  assign width  = (COL_W + 1)'(case_width);
  assign height = (ROW_W + 1)'(case_height);
  assign nz     = PLANE_W'(case_planes);

  // ===========================================================================
  // Register stencil model
  // ===========================================================================
  // The line registers hold random data while a fetch is in flight, so a copy
  // loaded before the fetch completes cannot match any position.
  int         fetch_count;
  int         fetch_index;
  logic       fetch_busy;
  int         fetch_step;
  int         fetch_length;

  assign fetch_completing = fetch_busy && fetch_step == fetch_length;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_count    <= 0;
      fetch_busy     <= 1'b0;
      fetch_complete <= 1'b0;
    end else if (fetch_start) begin
      if (phase != 3'd7)
        fail("fetch started outside phase 7");
      if (fetch_busy)
        fail("fetch started while one is in flight");
      if (fetch_count >= position_count())
        fail("fetch started past the last position");
      else if (int'(fetch_col) != position_i(fetch_count) || int'(fetch_row) != position_j(fetch_count) ||
               fetch_plane != 2'(position_k(fetch_count)) || fetch_prime != (position_i(fetch_count) == 1))
        fail($sformatf("fetch %0d at i %0d j %0d plane %0d prime %0d out of order", fetch_count,
                       fetch_col, fetch_row, fetch_plane, fetch_prime));
      fetch_index    <= fetch_count;
      fetch_count    <= fetch_count + 1;
      fetch_busy     <= 1'b1;
      fetch_step     <= 1;
      fetch_length   <= fetch_prime ? PRIME_FETCH : COLUMN_FETCH;
      fetch_complete <= 1'b0;
    end else if (fetch_busy) begin
      fetch_step <= fetch_step + 1;
      if (fetch_completing) begin
        fetch_busy     <= 1'b0;
        fetch_complete <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int entry = 0; entry < CELLS; entry++)
        if (fetch_start || (fetch_busy && !fetch_completing))
          window_cells[cluster][entry] <= random_cell();
        else if (fetch_completing)
          window_cells[cluster][entry] <= cell_value(fetch_index, cluster, entry);
  end

  // ===========================================================================
  // Coordinate tables and flux memories
  // ===========================================================================
  int level_wait;
  int level_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      level_ready <= 1'b0;
      level_wait  <= 0;
    end else if (level_fetch) begin
      level_ready   <= 1'b0;
      level_wait    <= LEVEL_DELAY;
      level_pending <= int'(level_plane);
    end else if (level_wait != 0) begin
      level_wait <= level_wait - 1;
      if (level_wait == 1) begin
        level_ready <= 1'b1;
        level_terms <= level_value(level_pending);
      end
    end
  end

  always @(posedge clk) begin
    if (column_re)
      column_terms <= column_value(int'(column_row), int'(column_col));
    if (flux_re) begin
      flux_rd_y <= flux_y_value(int'(flux_rd_row), int'(flux_rd_col));
      flux_rd_z <= flux_z_value(int'(flux_rd_row), int'(flux_rd_col));
    end
  end

  // ===========================================================================
  // Datapath returns
  // ===========================================================================
  logic [OUT_DELAY:1]  issue_line;
  logic [OUT_DELAY:1]  interior_line;
  int                  flux_returned;
  int                  results_returned;

  assign flux_valid = issue_line[FLUX_DELAY];
  assign out_valid  = issue_line[OUT_DELAY];
  assign out_tag    = DP_TAG_W'(interior_line[OUT_DELAY]);

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_line       <= '0;
      interior_line    <= '0;
      flux_returned    <= 0;
      results_returned <= 0;
    end else begin
      issue_line       <= {issue_line[OUT_DELAY-1:1], issue};
      interior_line    <= {interior_line[OUT_DELAY-1:1], issue && issue_tag[0]};
      flux_returned    <= flux_returned + int'(flux_valid);
      results_returned <= results_returned + int'(out_valid && out_tag[0]);
    end
  end

  // ===========================================================================
  // Center FIFO model
  // ===========================================================================
  int    head;
  int    head_count;
  int    target_head;
  int    head_delay;
  logic  released;
  logic  release_now;
  logic  holds_target;
  int    waited;
  logic  predecessor_slot;
  cell_t junk_head;

  assign holds_target = target_index >= 0 && stencil[0][0] == cell_value(target_index, 0, 0);

  // The late head is raised from the bench's view of the operand copies, so a
  // head due in the first phase 0 that holds the target is driven in that
  // same cycle.
  always_comb begin
    release_now = 1'b0;
    if (target_index >= 0 && !released && head == target_head && int'(phase) == late_phase) begin
      if (late_slot < 0)
        release_now = predecessor_slot;
      else
        release_now = holds_target && waited == late_slot;
    end
  end

  // An invalid head carries random data, so a q0 copy loaded from it never
  // matches the entry that is popped later.
  always_comb begin
    q0_valid = 1'b0;
    if (rst_n && head < head_count) begin
      if (head == target_head)
        q0_valid = released || release_now;
      else
        q0_valid = !random_heads || head_delay == 0;
    end
    q0_head = q0_valid ? head_value[head] : junk_head;
  end

  always @(posedge clk) begin
    junk_head <= random_cell();
    if (!rst_n) begin
      head       <= 0;
      head_delay <= 0;
      released   <= 1'b0;
    end else begin
      if (release_now)
        released <= 1'b1;
      if (q0_pop) begin
        head       <= head + 1;
        head_delay <= random_heads ? $urandom_range(24) : 0;
      end else if (head_delay != 0)
        head_delay <= head_delay - 1;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  int     issue_count;
  int     pop_count;
  int     target_issues;
  logic   target_window;
  logic   flag_at_load;
  int     head_at_load;
  cell_t  held_stencil [CLUSTERS][CELLS];
  cell_t  held_flux_my [CLUSTERS];
  cell_t  held_flux_mz [CLUSTERS];
  level_t  held_level  [CLUSTERS];
  column_t held_column [CLUSTERS];

  function automatic int copy_faults(int index);
    int faults;
    faults = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int entry = 0; entry < CELLS; entry++)
        faults += int'(stencil[cluster][entry] != cell_value(index, cluster, entry));
      faults += int'(column[cluster] != column_value(position_j(index), position_i(index)));
      faults += int'(flux_my[cluster] != flux_y_value(position_j(index), position_i(index)));
      faults += int'(flux_mz[cluster] != flux_z_value(position_j(index), position_i(index)));
      faults += int'(level[cluster] != level_value(position_k(index)));
    end
    return faults;
  endfunction

  function automatic int held_changes();
    int changes;
    changes = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int entry = 0; entry < CELLS; entry++)
        changes += int'(stencil[cluster][entry] != held_stencil[cluster][entry]);
      changes += int'(flux_my[cluster] != held_flux_my[cluster]);
      changes += int'(flux_mz[cluster] != held_flux_mz[cluster]);
      changes += int'(level[cluster] != held_level[cluster]);
      changes += int'(column[cluster] != held_column[cluster]);
    end
    return changes;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_count      <= 0;
      pop_count        <= 0;
      target_issues    <= 0;
      target_window    <= 1'b0;
      waited           <= 0;
      predecessor_slot <= 1'b0;
      flag_at_load     <= 1'b0;
      head_at_load     <= -1;
    end else begin
      // Flag and head seen by the load edge
      if (phase == 3'd7) begin
        flag_at_load <= q0_valid;
        head_at_load <= head;
      end

      // Setup of a position held by q0 alone
      if (phase == 3'd5 && issue_count - flux_returned > case_width - 4)
        fail("flux rule would hold the position");
      if (pop_count - results_returned >= WRITE_SPACE)
        fail("write credits would hold the position");

      // Issue
      if (q0_pop && !(issue && issue_tag[0]))
        fail("q0_pop without an interior issue");
      if (issue) begin
        if (phase != 3'd0 || !en || !run)
          fail("issue outside phase 0 of a running slot");
        if (issue_count >= position_count())
          fail("issue past the last position");
        else begin
          if (copy_faults(issue_count) != 0)
            fail($sformatf("operand copies at issue %0d do not hold its position", issue_count));
          if (issue_tag[0] != position_interior(issue_count))
            fail($sformatf("issue %0d tagged %0d", issue_count, issue_tag[0]));
          if (position_interior(issue_count)) begin
            if (!q0_pop)
              fail("interior issue without q0_pop");
            if (!flag_at_load)
              fail($sformatf("issue %0d with q0 invalid at the load edge", issue_count));
            if (head_at_load != head || head != head_of(issue_count))
              fail($sformatf("issue %0d pops head %0d, loaded %0d", issue_count, head, head_at_load));
            for (int cluster = 0; cluster < CLUSTERS; cluster++)
              if (q0[cluster] != head_value[head])
                fail($sformatf("q0 copy %0d differs from popped head %0d", cluster, head));
          end else if (q0_pop)
            fail("q0_pop on a halo position");
        end
        issue_count <= issue_count + 1;
        pop_count   <= pop_count + int'(q0_pop);
      end

      // Operands of the target while it waits
      if (holds_target && !target_window && target_issues == 0) begin
        if (phase != 3'd0)
          fail("target loaded away from a slot boundary");
        if (copy_faults(target_index) != 0)
          fail("target loaded with wrong operands");
        held_stencil  <= stencil;
        held_flux_my  <= flux_my;
        held_flux_mz  <= flux_mz;
        held_level    <= level;
        held_column   <= column;
        target_window <= 1'b1;
      end
      if (target_window && held_changes() != 0)
        fail("target operand copies changed while it was held");
      if (issue && holds_target) begin
        target_issues <= target_issues + 1;
        if (waited != ((late_slot < 0) ? 0 : late_slot + 1))
          fail($sformatf("target issued after %0d empty slots", waited));
      end
      if (phase == 3'd7) begin
        if (holds_target && target_issues == 0)
          waited <= waited + 1;
        if (target_window && target_issues != 0)
          target_window <= 1'b0;
      end

      // Slot in which the target's predecessor issued
      if (issue && issue_count == target_index - 1)
        predecessor_slot <= 1'b1;
      else if (phase == 3'd7)
        predecessor_slot <= 1'b0;
    end
  end

  // ===========================================================================
  // Cases
  // ===========================================================================
  int case_number;

  task automatic run_tile(string name, int tile_width, int tile_height, int tile_planes, int target,
                          int phase_late, int slot_late, bit random_order);
    int cycles;

    case_name    = name;
    case_width   = tile_width;
    case_height  = tile_height;
    case_planes  = tile_planes;
    target_index = target;
    late_phase   = phase_late;
    late_slot    = slot_late;
    random_heads = random_order;
    case_errors  = 0;
    salt_cell    = random_bits();
    salt_level   = random_bits();
    salt_column  = random_bits();
    salt_flux_y  = random_bits();
    salt_flux_z  = random_bits();
    head_count   = head_of(position_count());
    target_head  = (target >= 0) ? head_of(target) : -1;
    for (int entry = 0; entry < head_count; entry++)
      head_value[entry] = random_cell();
    if (target >= 0 && !position_interior(target))
      fail("target is not an interior position");

    // Reset and tile start at a varied phase
    @(negedge clk);
    rst_n = 1'b0;
    run   = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4 + case_number % 8) @(negedge clk);
    tile_start = 1'b1;
    @(negedge clk);
    tile_start = 1'b0;
    run        = 1'b1;

    // Tile and datapath drain
    cycles = 0;
    while (!(tile_issued && issue_count == position_count() && issue_line == '0) && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= TIMEOUT)
      fail($sformatf("tile stopped at %0d of %0d issues", issue_count, position_count()));
    repeat (16) @(negedge clk);

    if (issue_count != position_count())
      fail($sformatf("%0d issues, expected %0d", issue_count, position_count()));
    if (pop_count != head_count)
      fail($sformatf("%0d pops, expected %0d", pop_count, head_count));
    if (target >= 0 && target_issues != 1)
      fail($sformatf("target issued %0d times", target_issues));
    $display("case %s positions %3d interior %3d target %3d empty slots %0d cycles %5d errors %0d",
             name, issue_count, pop_count, target, (target >= 0) ? waited : 0, cycles, case_errors);
    run = 1'b0;
    case_number++;
  endtask

  initial begin
    int phases [4] = '{0, 7, 6, 5};
    int targets [2];
    string target_names [2] = '{"inside", "row_first"};

    errors      = 0;
    case_number = 0;
    case_width  = 8;
    case_height = 6;
    case_planes = 5;

    // Directed late heads
    targets[0] = position_index(3, 2, 2);
    targets[1] = position_index(2, 3, 2);
    for (int which = 0; which < 2; which++)
      foreach (phases[p])
        for (int slot = -1; slot <= 1; slot++)
          if (!(slot < 0 && phases[p] == 0))
            run_tile($sformatf("%s_phase%0d_%s", target_names[which], phases[p],
                               (slot < 0) ? "load" : $sformatf("held%0d", slot + 1)),
                     8, 6, 5, targets[which], phases[p], slot, 1'b0);

    // Random head arrival
    for (int seed = 0; seed < 4; seed++)
      run_tile($sformatf("random_%0d", seed), 10 + 2 * seed, 7, 6, -1, 0, 0, 1'b1);

    if (errors == 0)
      $display("PASS %0d cases, 0 errors", case_number);
    else
      $fatal(1, "FAIL %0d cases, %0d errors", case_number, errors);
    $finish;
  end

endmodule
