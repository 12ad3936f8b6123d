// -----------------------------------------------------------------------------
// sdram_engine.sv
// SDRAM command scheduler, initialization and refresh
// -----------------------------------------------------------------------------
module sdram_engine
  import sdram_pkg::*;
#(
  parameter int N_PORTS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                accept,
  input  logic                head_valid,
  input  segment_t            head,
  output logic                head_take,

  output logic                slot_valid,
  output logic                slot_write,
  output logic [2:0]          slot_port,
  output logic                slot_last,
  output logic [N_PORTS-1:0]  slot_writes,
  output logic                write_done,
  output logic [2:0]          write_done_port,

  output logic                burst_active,
  output logic                init_done,

  output logic                pin_cke,
  output logic [3:0]          pin_command,
  output logic [BANK_W-1:0]   pin_bank,
  output logic [12:0]         pin_address,
  output logic [DQM_W-1:0]    pin_dqm
);

  // ---------------------------------------------------------------------------
  // Bank state and timers
  // ---------------------------------------------------------------------------
  // A timer holds the cycles left before its command is allowed, so zero
  // means the command may issue in this cycle.
  logic [BANKS-1:0] bank_open;
  logic [ROW_W-1:0] bank_row      [BANKS];
  logic [2:0]       bank_rcd_wait [BANKS];
  logic [2:0]       bank_ras_wait [BANKS];
  logic [3:0]       bank_rc_wait  [BANKS];
  logic [2:0]       bank_rp_wait  [BANKS];
  logic [2:0]       bank_wr_wait  [BANKS];
  logic [2:0]       rrd_wait;
  logic [3:0]       rfc_wait;
  logic [2:0]       write_turn_wait;

  // ---------------------------------------------------------------------------
  // Burst in progress
  // ---------------------------------------------------------------------------
  logic              burst_write;
  logic [BANK_W-1:0] burst_bank;
  logic [2:0]        burst_port;
  logic              burst_last;
  logic [LEN_W-1:0]  burst_left;

  // ---------------------------------------------------------------------------
  // Initialization and refresh
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, RUN
  } phase_t;

  phase_t      phase;
  logic [13:0] phase_count;
  logic        phase_done;
  logic [1:0]  init_refreshes;
  logic [9:0]  refresh_timer;
  logic [2:0]  refresh_due;

  // ---------------------------------------------------------------------------
  // Conditions, registered one cycle ahead
  // ---------------------------------------------------------------------------
  // Each flag is registered from the bank state and timers of this cycle, so
  // the decision reads flags instead of comparing rows and timers. A command
  // of this cycle changes that state only at the next edge, so the flags
  // leave it out and the decision masks them in the next cycle with the
  // command registered (bank_change_last and the others). The head flags
  // describe the head of the cycle before, so a new head is acted on only
  // from its second cycle (head_settled).
  logic head_seen;
  logic column_open;
  logic activate_allowed;
  logic precharge_allowed;
  logic timers_idle_last;
  logic timers_closed_last;
  logic head_differs;
  logic write_after_read;
  logic burst_final;

  logic issue_last;
  logic activate_last;
  logic refresh_last;
  logic bank_change_last;

  logic head_settled;
  logic column_ready;
  logic activate_ready;
  logic precharge_ready;
  logic all_idle;
  logic all_closed_ready;

  always_comb begin
    head_settled     = head_seen && !issue_last;
    column_ready     = column_open && !bank_change_last;
    activate_ready   = activate_allowed && !bank_change_last && !refresh_last;
    precharge_ready  = precharge_allowed && !bank_change_last;
    all_idle         = timers_idle_last && !activate_last;
    all_closed_ready = timers_closed_last && !bank_change_last;
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  sdram_cmd_t        command;
  logic [BANK_W-1:0] command_bank;
  logic [12:0]       command_address;
  logic              issue;
  logic              activate;
  logic              precharge;
  logic              precharge_all;
  logic              refresh;
  logic              mode_load;
  logic              end_slot;
  logic              write_recovery;
  logic              mid_burst;
  logic              head_ready;

  always_comb begin
    head_ready   = head_valid && head_settled;
    end_slot     = burst_active && burst_final;
    mid_burst    = burst_active && !burst_final;
  end

  always_comb begin
    command         = CMD_NOP;
    command_bank    = '0;
    command_address = '0;
    issue           = 1'b0;
    activate        = 1'b0;
    precharge       = 1'b0;
    precharge_all   = 1'b0;
    refresh         = 1'b0;
    mode_load       = 1'b0;

    case (phase)
      INIT_WAIT, INIT_SETTLE: command = CMD_NOP;

      INIT_PRECHARGE: begin
        if (phase_done) begin
          command       = CMD_PRECHARGE;
          precharge_all = 1'b1;
        end
      end

      INIT_REFRESH: begin
        if (phase_done && all_closed_ready && rfc_wait == '0) begin
          command = CMD_REFRESH;
          refresh = 1'b1;
        end
      end

      INIT_MODE: begin
        if (phase_done && rfc_wait == '0) begin
          command   = CMD_MODE;
          mode_load = 1'b1;
        end
      end

      RUN: begin
        // Burst end: chain the next burst or terminate. A read cannot chain
        // into a write, and refresh stops chaining.
        if (end_slot) begin
          if (accept && head_ready && refresh_due == '0 && column_ready && !write_after_read) begin
            issue = 1'b1;
          end else begin
            command = CMD_TERMINATE;
          end

        // Inside a burst: open the next row in another bank
        end else if (mid_burst) begin
          if (accept && head_ready && refresh_due == '0 && head_differs) begin
            if (precharge_ready)     precharge = 1'b1;
            else if (activate_ready) activate  = 1'b1;
          end

        // Refresh: close every bank, then refresh once per interval due
        end else if (refresh_due != '0) begin
          if (bank_open != '0) begin
            if (all_idle) begin
              command       = CMD_PRECHARGE;
              precharge_all = 1'b1;
            end
          end else if (all_closed_ready && rfc_wait == '0) begin
            command = CMD_REFRESH;
            refresh = 1'b1;
          end

        // Idle bus
        end else if (accept && head_ready) begin
          if (column_ready)         issue     = 1'b1;
          else if (precharge_ready) precharge = 1'b1;
          else if (activate_ready)  activate  = 1'b1;
        end
      end

      default: command = CMD_NOP;
    endcase

    if (issue) begin
      command         = sdram_cmd_t'(head.write ? CMD_WRITE : CMD_READ);
      command_bank    = head.bank;
      command_address = 13'(head.column);
    end else if (activate) begin
      command         = CMD_ACTIVATE;
      command_bank    = head.bank;
      command_address = head.row;
    end else if (precharge) begin
      command         = CMD_PRECHARGE;
      command_bank    = head.bank;
    end

    if (precharge_all) command_address[10] = 1'b1;
    if (phase == INIT_MODE) begin
      command_bank    = '0;
      command_address = MODE_REGISTER;
    end
  end

  assign head_take = issue;

  // ---------------------------------------------------------------------------
  // Data slots
  // ---------------------------------------------------------------------------
  // slot_writes names the port of a write slot, one bit a port. Each burst
  // keeps its own copy, so the write FIFO read strobes are one multiplexer
  // past the decision rather than a port compare after it.
  logic [N_PORTS-1:0] head_writes;
  logic [N_PORTS-1:0] burst_writes;

  assign head_writes = head.write ? N_PORTS'(1) << head.port : '0;

  assign slot_valid  = issue || mid_burst;
  assign slot_write  = issue ? head.write : burst_write;
  assign slot_port   = issue ? head.port  : burst_port;
  assign slot_writes = issue ? head_writes : mid_burst ? burst_writes : '0;
  assign slot_last   = issue ? (head.last && head.length == LEN_W'(1))
                             : (burst_last && burst_left == LEN_W'(1));

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase              <= INIT_WAIT;
      phase_count        <= 14'(POWER_UP_CYCLES);
      phase_done         <= 1'b0;
      init_refreshes     <= '0;
      init_done          <= 1'b0;
      refresh_timer      <= '0;
      refresh_due        <= '0;
    end else begin
      if (phase_count != '0) phase_count <= phase_count - 1'b1;

      // phase_done is phase_count == 0 one cycle ahead. Every load below
      // is of one or more, so the count reaches zero only by counting down.
      phase_done <= phase_count <= 14'd1 && phase != INIT_PRECHARGE && !mode_load;

      case (phase)
        INIT_WAIT: if (phase_done) phase <= INIT_PRECHARGE;

        INIT_PRECHARGE: begin
          phase       <= INIT_REFRESH;
          phase_count <= 14'(T_RP - 1);
        end

        INIT_REFRESH: begin
          if (refresh) begin
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 2'd1) phase <= INIT_MODE;
          end
        end

        INIT_MODE: begin
          if (mode_load) begin
            phase       <= INIT_SETTLE;
            phase_count <= 14'(T_MRD - 1);
          end
        end

        INIT_SETTLE: begin
          if (phase_done) begin
            phase     <= RUN;
            init_done <= 1'b1;
          end
        end

        default: ;
      endcase

      if (phase == RUN) begin
        if (refresh_timer == 10'(REFRESH_INTERVAL - 1)) refresh_timer <= '0;
        else                                            refresh_timer <= refresh_timer + 1'b1;
      end

      case ({phase == RUN && refresh_timer == 10'(REFRESH_INTERVAL - 1), phase == RUN && refresh})
        2'b10:   if (refresh_due != '1) refresh_due <= refresh_due + 1'b1;
        2'b01:   refresh_due <= refresh_due - 1'b1;
        default: ;
      endcase

    end
  end

`ifdef SIMULATION
  // The check starts one edge after the reset, whose first edge may come
  // before the registers hold their reset values.
  logic phase_checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) phase_checked <= 1'b0;
    else        phase_checked <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (phase_checked && phase_done != (phase_count == '0))
      $error("sdram_engine: phase_done differs from phase_count == 0");
  end
`endif

  // ---------------------------------------------------------------------------
  // Bank timers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open       <= '0;
      rrd_wait        <= '0;
      rfc_wait        <= '0;
      write_turn_wait <= '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_row[b]      <= '0;
        bank_rcd_wait[b] <= '0;
        bank_ras_wait[b] <= '0;
        bank_rc_wait[b]  <= '0;
        bank_rp_wait[b]  <= '0;
        bank_wr_wait[b]  <= '0;
      end
    end else begin
      if (rrd_wait != '0)        rrd_wait        <= rrd_wait - 1'b1;
      if (rfc_wait != '0)        rfc_wait        <= rfc_wait - 1'b1;
      if (write_turn_wait != '0) write_turn_wait <= write_turn_wait - 1'b1;

      for (int b = 0; b < BANKS; b++) begin
        if (bank_rcd_wait[b] != '0) bank_rcd_wait[b] <= bank_rcd_wait[b] - 1'b1;
        if (bank_ras_wait[b] != '0) bank_ras_wait[b] <= bank_ras_wait[b] - 1'b1;
        if (bank_rc_wait[b]  != '0) bank_rc_wait[b]  <= bank_rc_wait[b]  - 1'b1;
        if (bank_rp_wait[b]  != '0) bank_rp_wait[b]  <= bank_rp_wait[b]  - 1'b1;
        if (bank_wr_wait[b]  != '0) bank_wr_wait[b]  <= bank_wr_wait[b]  - 1'b1;
      end

      if (activate) begin
        bank_open[head.bank]     <= 1'b1;
        bank_row[head.bank]      <= head.row;
        bank_rcd_wait[head.bank] <= 3'(T_RCD - 1);
        bank_ras_wait[head.bank] <= 3'(T_RAS - 1);
        bank_rc_wait[head.bank]  <= 4'(T_RC - 1);
        rrd_wait                 <= 3'(T_RRD - 1);
      end

      if (precharge) begin
        bank_open[head.bank]    <= 1'b0;
        bank_rp_wait[head.bank] <= 3'(T_RP - 1);
      end

      if (precharge_all) begin
        bank_open <= '0;
        for (int b = 0; b < BANKS; b++) bank_rp_wait[b] <= 3'(T_RP - 1);
      end

      if (refresh) rfc_wait <= 4'(T_RFC - 1);

      // The last write word went out in the cycle before the end slot, so
      // tWR is counted from there.
      if (write_recovery)                      bank_wr_wait[burst_bank] <= 3'(T_WR - 2);
      if (end_slot && !burst_write)            write_turn_wait <= 3'(READ_TO_WRITE - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Condition flags
  // ---------------------------------------------------------------------------
  // A timer loaded by this cycle's command is not zero in the next cycle,
  // which holds only while every timer is loaded with at least one.
  if (T_RCD < 2 || T_RP < 2 || T_RAS < 2 || T_RC < 2 || T_RRD < 2 || T_RFC < 2 || READ_TO_WRITE < 2)
  begin : g_timing_check
    $error("sdram_engine: the condition flags need every timing parameter at two cycles or more");
  end

  logic head_open;
  logic head_row_open;
  logic timers_idle;
  logic timers_closed;
  logic bank_change;

  always_comb begin
    head_open      = bank_open[head.bank];
    head_row_open  = head_open && bank_row[head.bank] == head.row;
    write_recovery = end_slot && burst_write && T_WR > 2;
    bank_change    = activate || precharge || precharge_all;

    timers_idle   = 1'b1;
    timers_closed = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_ras_wait[b] > 3'd1 || bank_wr_wait[b] > 3'd1) timers_idle   = 1'b0;
      if (bank_rp_wait[b]  > 3'd1 || bank_rc_wait[b] > 4'd1) timers_closed = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_seen          <= 1'b0;
      column_open        <= 1'b0;
      activate_allowed   <= 1'b0;
      precharge_allowed  <= 1'b0;
      timers_idle_last   <= 1'b1;
      timers_closed_last <= 1'b1;
      head_differs       <= 1'b0;
      write_after_read   <= 1'b0;
      issue_last         <= 1'b0;
      activate_last      <= 1'b0;
      refresh_last       <= 1'b0;
      bank_change_last   <= 1'b0;
    end else begin
      head_seen <= head_valid;

      column_open <= head_row_open
                     && bank_rcd_wait[head.bank] <= 3'd1
                     && (!head.write || (!(end_slot && !burst_write) && write_turn_wait <= 3'd1));

      activate_allowed <= !head_open
                          && bank_rp_wait[head.bank] <= 3'd1 && bank_rc_wait[head.bank] <= 4'd1
                          && rrd_wait <= 3'd1 && rfc_wait <= 4'd1;

      precharge_allowed <= head_open && !head_row_open
                           && bank_ras_wait[head.bank] <= 3'd1 && bank_wr_wait[head.bank] <= 3'd1
                           && !(write_recovery && burst_bank == head.bank);

      timers_idle_last   <= !write_recovery && timers_idle;
      timers_closed_last <= timers_closed;

      // Read only with head_ready, when neither the head nor the burst has
      // changed since this edge
      head_differs     <= head.bank != burst_bank;
      write_after_read <= head.write && !burst_write;

      issue_last       <= issue;
      activate_last    <= activate;
      refresh_last     <= refresh;
      bank_change_last <= bank_change;
    end
  end

  // ---------------------------------------------------------------------------
  // Burst tracking
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active    <= 1'b0;
      burst_write     <= 1'b0;
      burst_bank      <= '0;
      burst_port      <= '0;
      burst_writes    <= '0;
      burst_last      <= 1'b0;
      burst_left      <= '0;
      burst_final     <= 1'b1;
      write_done      <= 1'b0;
      write_done_port <= '0;
    end else begin
      write_done <= end_slot && burst_write && burst_last;
      if (end_slot) write_done_port <= burst_port;

      if (issue) begin
        burst_active <= 1'b1;
        burst_write  <= head.write;
        burst_bank   <= head.bank;
        burst_port   <= head.port;
        burst_writes <= head_writes;
        burst_last   <= head.last;
        burst_left   <= head.length - 1'b1;
        burst_final  <= head.length == LEN_W'(1);
      end else if (end_slot) begin
        burst_active <= 1'b0;
      end else if (mid_burst) begin
        burst_left  <= burst_left - 1'b1;
        burst_final <= burst_left == LEN_W'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_cke     <= 1'b0;
      pin_command <= CMD_DESELECT;
      pin_bank    <= '0;
      pin_address <= '0;
      pin_dqm     <= '1;
    end else begin
      pin_cke     <= 1'b1;
      pin_command <= command;
      pin_bank    <= command_bank;
      pin_address <= command_address;
      pin_dqm     <= init_done ? '0 : '1;
    end
  end

endmodule
