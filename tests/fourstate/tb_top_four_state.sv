// -----------------------------------------------------------------------------
// tb_top_four_state.sv
// Four-state check of the top level after reset
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_top_four_state;

  logic        osc_clk = 1'b0;
  logic        bridge_clk = 1'b0;
  logic        user_reset_n = 1'b1;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  logic        cable_present = 1'b1;
  logic        flash_miso = 1'b1;
  logic [3:0]  led;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_rd_n;
  logic        usb_oe_n;
  logic        usb_wr_n;
  logic        usb_siwu_n;
  logic        usb_reset_n;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_wp_n;
  logic        flash_hold_n;
  wire         programn_n;

  // Checked time after the last domain leaves reset
  localparam int CHECK_CORE_CYCLES = 2000;

  always #20 osc_clk = ~osc_clk;
  always #5  bridge_clk = ~bridge_clk;

  chepstow_top u_top (.*);

  // Board pulls. An undriven data bus then reads a known level, so an X or Z
  // on it can only come from the device.
  pullup   (programn_n);
  pulldown g_dq_pull [31:0] (sdram_dq);
  pullup   g_data_pull [31:0] (usb_data);
  pullup   g_be_pull [3:0] (usb_be);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int unknown = 0;
  int checks = 0;

  task automatic check(input string name, input logic unknown_bits);
    checks++;
    if (unknown_bits) begin
      unknown++;
      if (unknown <= 20) $display("%t: %s is unknown", $realtime, name);
    end
  endtask

  `define CHECK(signal) check(`"signal`", $isunknown(signal));

  task automatic check_pins();
    `CHECK(led)
    `CHECK(sdram_clk)
    `CHECK(sdram_cke)
    `CHECK(sdram_cs_n)
    `CHECK(sdram_ras_n)
    `CHECK(sdram_cas_n)
    `CHECK(sdram_we_n)
    `CHECK(sdram_ba)
    `CHECK(sdram_a)
    `CHECK(sdram_dqm)
    `CHECK(sdram_dq)
    `CHECK(usb_data)
    `CHECK(usb_be)
    `CHECK(usb_rd_n)
    `CHECK(usb_oe_n)
    `CHECK(usb_wr_n)
    `CHECK(usb_siwu_n)
    `CHECK(usb_reset_n)
    `CHECK(flash_cs_n)
    `CHECK(flash_mosi)
    `CHECK(flash_wp_n)
    `CHECK(flash_hold_n)
    `CHECK(programn_n)
  endtask

  // Sources of every register that the host can read: the local words, the
  // parameters behind them, and the trace and flash registers
  task automatic check_registers();
    `CHECK(u_top.u_host.u_regs.word_table[0])
    `CHECK(u_top.u_host.u_regs.word_table[1])
    `CHECK(u_top.u_host.u_regs.word_table[3])
    `CHECK(u_top.u_host.u_regs.word_table[13])
    `CHECK(u_top.u_host.u_regs.word_table[14])
    `CHECK(u_top.u_host.u_regs.word_table[15])
    `CHECK(u_top.u_host.u_regs.word_table[16])
    `CHECK(u_top.u_host.u_regs.word_table[17])
    `CHECK(u_top.u_host.u_regs.word_table[18])
    `CHECK(u_top.u_host.u_regs.word_table[19])
    `CHECK(u_top.u_host.u_regs.word_table[20])
    `CHECK(u_top.u_host.u_regs.word_table[21])
    `CHECK(u_top.u_host.u_regs.word_table[22])
    `CHECK(u_top.u_host.u_regs.bus_read_data)
    `CHECK(u_top.u_host.u_retain.reg_nx)
    `CHECK(u_top.u_host.u_retain.reg_ny)
    `CHECK(u_top.u_host.u_retain.reg_nz)
    `CHECK(u_top.u_host.u_retain.reg_buf_sel)
    `CHECK(u_top.u_host.u_retain.reg_rk_a)
    `CHECK(u_top.u_host.u_retain.reg_rk_b)
    `CHECK(u_top.u_host.u_retain.reg_rk_c)
    `CHECK(u_top.u_host.u_retain.reg_sweep_seq)
    `CHECK(u_top.u_host.u_retain.reg_resume_tile)
    `CHECK(u_top.u_trace.source_mask)
    `CHECK(u_top.u_trace.trigger_enable)
    `CHECK(u_top.u_trace.trigger_event_mask)
    `CHECK(u_top.u_trace.trigger_event)
    `CHECK(u_top.u_trace.trigger_source)
    `CHECK(u_top.u_trace.post_count)
    `CHECK(u_top.u_trace.dropped)
    `CHECK(u_top.u_trace.write_pointer)
    `CHECK(u_top.u_trace.done)
    `CHECK(u_top.u_trace.wrapped)
    `CHECK(u_top.u_trace.triggered)
    `CHECK(u_top.u_trace.armed)
    `CHECK(u_top.u_flash.bytes_minus_one)
    `CHECK(u_top.u_flash.selected)
    `CHECK(u_top.u_flash.received)
    `CHECK(u_top.u_flash.pulsed_seen)
    `CHECK(u_top.u_flash.confirmed_seen)
    `CHECK(u_top.u_flash.watchdog_seen)
    `CHECK(u_top.u_flash.busy)
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Power-up holds every domain in reset. The bridge domain is the last out,
  // after its clock has run for 1 ms.
  time released;

  initial begin
    $timeformat(-6, 2, " us", 0);
    wait (u_top.osc_rst_n === 1'b1 && u_top.sdram_rst_n === 1'b1 && u_top.core_rst_n === 1'b1
          && u_top.bridge_rst_n === 1'b1);
    released = $time;
    $display("%t: every domain out of reset", released);

    repeat (CHECK_CORE_CYCLES) begin
      @(negedge u_top.core_clk);
      check_pins();
      check_registers();
    end

    $display("top four-state: %0d unknown values in %0d checks over %0d core cycles after reset",
             unknown, checks, CHECK_CORE_CYCLES);
    if (unknown == 0 && checks > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    forever begin
      #100us;
      $display("%t: resets osc %b sdram %b core %b bridge %b", $realtime, u_top.osc_rst_n, u_top.sdram_rst_n,
               u_top.core_rst_n, u_top.bridge_rst_n);
      $fflush;
    end
  end

  initial begin
    #4ms;
    $display("FAIL reset not released by %t", $realtime);
    $finish;
  end

endmodule
