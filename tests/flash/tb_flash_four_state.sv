// -----------------------------------------------------------------------------
// tb_flash_four_state.sv
// Four-state check of flash port outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_flash_four_state;
  import flash_pkg::*;

  logic        core_clk = 1'b0;
  logic        osc_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        osc_rst_n = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [2:0]  reg_index = FLASH_STATUS;
  logic [31:0] reg_write_data = 'x;
  logic        reg_ready;
  logic [31:0] reg_read_data;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso = 1'bx;
  wire         programn_n;
  logic        programn_low;
  int          unknown = 0;
  int          pulse_cycles = 0;

  always #10 core_clk = ~core_clk;
  always #20 osc_clk = ~osc_clk;

  flash_port #(
    .WATCHDOG_CYCLES (1000),
    .PULSE_CYCLES    (50)
  ) u_dut (.*);

  assign programn_n = programn_low ? 1'b0 : 1'bz;
  pullup (programn_n);

  // Outputs are checked from the second osc_clk cycle of reset on
  initial begin
    repeat (2) @(negedge osc_clk);
    if ($isunknown(reg_ready) || $isunknown(reg_read_data) || $isunknown(flash_cs_n)
        || $isunknown(flash_mosi) || $isunknown(programn_n) || $isunknown(u_dut.u_mclk.cclk))
      unknown++;
    @(negedge osc_clk);
    osc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3000) begin
      @(negedge core_clk);
      if (programn_n === 1'b0) pulse_cycles++;
      if ($isunknown(reg_ready) || $isunknown(reg_read_data) || $isunknown(flash_cs_n)
          || $isunknown(flash_mosi) || $isunknown(programn_n) || $isunknown(u_dut.u_mclk.cclk))
      begin
        unknown++;
        if (unknown <= 5) $display("%0t: ready %b data %h cs_n %b mosi %b programn %b cclk %b", $time, reg_ready,
                                   reg_read_data, flash_cs_n, flash_mosi, programn_n, u_dut.u_mclk.cclk);
      end
    end
    $display("flash four-state: %0d unknown control values, PROGRAMN low for %0d core cycles",
             unknown, pulse_cycles);
    if (unknown == 0 && pulse_cycles > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
