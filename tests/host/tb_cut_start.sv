// -----------------------------------------------------------------------------
// tb_cut_start.sv
// Cut copy-out of the old sweep around a START
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_cut_start;
  import host_if_pkg::*;
  import host_link_pkg::*;

  localparam int LEAD          = 3;
  localparam int LAST_OFFSET   = 30;
  localparam int AFTER_PULSE   = 8;
  localparam int DECIDE_LIMIT  = 200;
  localparam int HOLD_LIMIT    = 200;
  localparam int SETTLE_LIMIT  = 400;
  localparam int SWEEP_CYCLES  = 40;
  localparam int TILES         = 4;
  localparam int NX            = 64;
  localparam int NY            = 32;
  localparam int NZ            = 8;

  localparam logic [1:0] PAUSED = 2'd2;
  localparam logic [1:0] DONE   = 2'd3;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic clk        = 1'b0;
  logic keep_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #10 clk = !clk;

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
  // Copy-out cut, driven as host_tx drives it
  // ===========================================================================
  logic              cut         = 1'b0;
  logic [TILE_W-1:0] cut_tile_in = '0;
  logic [SEQ_W-1:0]  cut_seq     = '0;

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
    .cut           (cut),
    .cut_tile_in   (cut_tile_in),
    .cut_seq       (cut_seq),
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
  // Engine model
  // ===========================================================================
  // A started sweep is busy for SWEEP_CYCLES and then ends DONE, or PAUSED
  // when a pause was requested, and keeps that flag until the next start.
  logic engine_busy   = 1'b0;
  logic engine_paused = 1'b0;
  logic engine_done   = 1'b0;
  int   engine_left   = 0;

  always_ff @(posedge clk) begin
    if (control.start || control.resume) begin
      engine_busy   <= 1'b1;
      engine_paused <= 1'b0;
      engine_done   <= 1'b0;
      engine_left   <= SWEEP_CYCLES;
    end else if (engine_busy) begin
      if (engine_left == 0) begin
        engine_busy   <= 1'b0;
        engine_paused <= control.pause;
        engine_done   <= !control.pause;
      end else begin
        engine_left <= engine_left - 1;
      end
    end
  end

  always_comb begin
    status             = '0;
    status.tiles_valid = 1'b1;
    status.tiles       = TILE_W'(TILES);
    status.busy        = engine_busy;
    status.paused      = engine_paused;
    status.done        = engine_done;
  end

  // ===========================================================================
  // Bus accesses
  // ===========================================================================
  logic        taken      = 1'b0;
  logic [31:0] taken_data = '0;

  always_ff @(posedge clk) begin
    taken      <= bus_valid && bus_ready;
    taken_data <= bus_read_data;
  end

  // Each task starts and ends at a falling edge, where the inputs are driven.
  task automatic wait_taken(input string label);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!taken && waited < HOLD_LIMIT);
    if (!taken) begin
      $display("FAIL %s not taken within %0d cycles", label, HOLD_LIMIT);
      $finish;
    end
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

  task automatic read_register(input logic [5:0] index, output logic [31:0] data);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_index = index;
    wait_taken($sformatf("read of register 0x%02h", index));
    data = taken_data;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // One cycle of cut, as host_tx gives for one discarded COPY packet
  task automatic cut_packet(input logic [SEQ_W-1:0] sweep_seq, input logic [TILE_W-1:0] tile);
    cut         = 1'b1;
    cut_seq     = sweep_seq;
    cut_tile_in = tile;
    @(negedge clk);
    cut = 1'b0;
  endtask

  // Parameter registers in map order, the sweep sequence last
  task automatic write_parameters(input logic [SEQ_W-1:0] sweep_seq);
    write_register(R_NX, 32'(NX));
    write_register(R_NY, 32'(NY));
    write_register(R_NZ, 32'(NZ));
    write_register(R_BUF_SEL, 32'h24);
    write_register(R_RK_A, 32'h0);
    write_register(R_RK_B, 32'h0);
    write_register(R_RK_C, 32'h0);
    write_register(R_SWEEP_SEQ, 32'(sweep_seq));
  endtask

  task automatic wait_state(input logic [1:0] state, input string label);
    int waited;
    waited = 0;
    while (sweep_state != state && waited < SETTLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (sweep_state != state) begin
      $display("FAIL %s: sweep state %0d, expected %0d", label, sweep_state, state);
      $finish;
    end
  endtask

  // ===========================================================================
  // START with a cut at an offset
  // ===========================================================================
  // Offsets count falling edges from the one at which the CTRL write is
  // presented. The pulse is the first offset at which control.start is seen,
  // so the START is decided at the rising edge before it, which samples the
  // inputs of offset pulse - 1. The status word of that cycle is kept.
  task automatic start_with_cut(input int offset, input bit with_cut, input logic [SEQ_W-1:0] sweep_seq,
                                input logic [TILE_W-1:0] tile, output int pulse,
                                output logic [31:0] decision_status, output logic [TILE_W-1:0] decision_tile);
    logic [31:0]       previous_status;
    logic [TILE_W-1:0] previous_tile;
    pulse           = -1;
    decision_status = '0;
    decision_tile   = '0;
    previous_status = status_value;
    previous_tile   = cut_tile;

    for (int step = -LEAD; step < DECIDE_LIMIT; step++) begin
      @(negedge clk);

      // Outputs of the last rising edge
      if (pulse < 0 && step > -LEAD && control.start) begin
        pulse           = step;
        decision_status = previous_status;
        decision_tile   = previous_tile;
      end
      previous_status = status_value;
      previous_tile   = cut_tile;

      // Inputs of the next rising edge
      cut = with_cut && step == offset;
      if (cut) begin
        cut_seq     = sweep_seq;
        cut_tile_in = tile;
      end
      if (step == 0) begin
        bus_valid      = 1'b1;
        bus_write      = 1'b1;
        bus_index      = R_CTRL;
        bus_write_data = 32'd1 << CTRL_START;
      end else if (step == 1) begin
        if (!taken) begin
          $display("FAIL CTRL write not taken in the cycle it was presented");
          $finish;
        end
        bus_valid = 1'b0;
        bus_write = 1'b0;
      end

      if (pulse >= 0 && step > offset && step > 1) break;
    end
    cut = 1'b0;

    if (pulse < 0) begin
      $display("FAIL START %s within %0d cycles", refused ? "refused" : "not decided", DECIDE_LIMIT);
      $finish;
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  int                last_offset;
  int                pulse;
  int                clear_pulse;
  int                trials;
  logic [SEQ_W-1:0]  old_seq;
  logic [SEQ_W-1:0]  new_seq;
  logic [SEQ_W-1:0]  clear_seq;
  logic [TILE_W-1:0] old_tile;
  logic [TILE_W-1:0] new_tile;
  logic [31:0]       decision_status;
  logic [TILE_W-1:0] decision_tile;
  logic [31:0]       start_status;
  logic [31:0]       start_tile;
  logic [31:0]       control_status;
  logic [31:0]       control_tile;
  logic [31:0]       clear_status;
  logic [31:0]       clear_tile;
  logic [TILE_W-1:0] unused_tile;
  logic [31:0]       unused_status;

  initial begin
    // Power-up and a first sweep, which also gives the decision offset
    wait_cycles(4);
    keep_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(2);
    old_seq = 8'd1;
    write_parameters(old_seq);
    start_with_cut(0, 1'b0, '0, '0, pulse, unused_status, unused_tile);
    wait_state(DONE, "first sweep");
    last_offset = pulse + AFTER_PULSE > LAST_OFFSET ? pulse + AFTER_PULSE : LAST_OFFSET;
    $display("first pulse %0d offsets %0d to %0d", pulse, -LEAD, last_offset);

    // A cut of the DONE sweep at every offset around the next START
    trials = 0;
    for (int offset = -LEAD; offset <= last_offset; offset++) begin
      new_seq        = old_seq + 8'd1;
      clear_seq      = old_seq + 8'd2;
      old_tile       = TILE_W'('h100 + offset + LEAD);
      new_tile       = TILE_W'('h200 + offset + LEAD);

      write_parameters(new_seq);
      wait_cycles(4);
      start_with_cut(offset, 1'b1, old_seq, old_tile, pulse, decision_status, decision_tile);
      read_register(R_STATUS, start_status);
      read_register(R_CUT_TILE, start_tile);

      // Positive control, a cut of the new sweep while it is busy
      cut_packet(new_seq, new_tile);
      read_register(R_STATUS, control_status);
      read_register(R_CUT_TILE, control_tile);
      wait_state(PAUSED, $sformatf("offset %0d sweep after its cut", offset));

      // A START with no cut clears the control's CUT before the next trial
      write_register(R_SWEEP_SEQ, 32'(clear_seq));
      start_with_cut(0, 1'b0, '0, '0, clear_pulse, unused_status, unused_tile);
      read_register(R_STATUS, clear_status);
      read_register(R_CUT_TILE, clear_tile);
      wait_state(DONE, $sformatf("offset %0d sweep after the clearing START", offset));

      $write("trial offset %0d old %0d new %0d clear %0d pulse %0d clear_pulse %0d", offset, old_seq, new_seq,
             clear_seq, pulse, clear_pulse);
      $write(" cut_tile 0x%04h control_tile 0x%04h", old_tile, new_tile);
      $write(" decision_status 0x%08h decision_cut_tile 0x%04h", decision_status, decision_tile);
      $write(" status 0x%08h cut_tile_read 0x%04h", start_status, start_tile[TILE_W-1:0]);
      $write(" control_status 0x%08h control_cut_tile 0x%04h", control_status, control_tile[TILE_W-1:0]);
      $display(" clear_status 0x%08h clear_cut_tile 0x%04h", clear_status, clear_tile[TILE_W-1:0]);
      trials++;
      old_seq = clear_seq;
    end

    $display("DONE %0d trials", trials);
    $finish;
  end

endmodule
