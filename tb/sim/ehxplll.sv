// -----------------------------------------------------------------------------
// ehxplll.sv
// Behavioural ECP5 PLL for the testbench
// -----------------------------------------------------------------------------
// The VCO period follows the measured CLKI period, so the outputs track the
// oscillator that the testbench drives. CPHASE = DIV - 1 is taken as zero
// phase and FPHASE counts eighths of a VCO period, so only the phases of
// outputs relative to each other are meaningful.
// tb_pll_hold() lets the testbench take lock away, as a PLL that loses its
// reference would. LOCK then falls unless INT_LOCK_STICKY is ENABLED.
`timescale 1ps / 1ps

module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  import "DPI-C" function int tb_pll_hold();

  // Reference edges before the outputs run and before LOCK
  localparam int RUN_EDGES  = 8;
  localparam int LOCK_EDGES = 32;

  localparam int FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV  :
                                FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

  longint reference_period;
  longint last_reference;
  longint anchor;
  int     reference_edges;
  logic   running;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    running = 1'b0;
    reference_edges = 0;
    reference_period = 0;
    last_reference = 0;
    anchor = 0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // ---------------------------------------------------------------------------
  // Reference and lock
  // ---------------------------------------------------------------------------
  always @(posedge CLKI) begin
    if (RST || tb_pll_hold() != 0) begin
      reference_edges = 0;
      running = 1'b0;
      // A sticky lock, the primitive's default, falls only with RST
      if (RST || INT_LOCK_STICKY != "ENABLED") LOCK = 1'b0;
    end else begin
      if (reference_edges > 0) reference_period = $time - last_reference;
      last_reference = $time;
      if (reference_edges == RUN_EDGES) begin
        anchor = $time;
        running = 1'b1;
      end
      if (reference_edges == LOCK_EDGES) LOCK = 1'b1;
      if (reference_edges <= LOCK_EDGES) reference_edges = reference_edges + 1;
    end
  end

  function automatic longint vco_period();
    return reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
  endfunction

  function automatic longint offset(int divide, int cphase, int fphase);
    return (longint'(cphase - (divide - 1)) * 8 + fphase) * vco_period() / 8;
  endfunction

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  task automatic drive(ref logic clock, input int divide, input int cphase, input int fphase, input string enable);
    longint period, start, wait_time, count;
    forever begin
      wait (running);
      if (enable != "ENABLED") begin
        clock = 1'b0;
        wait (!running);
      end else begin
        period = vco_period() * divide;
        start = anchor + offset(divide, cphase, fphase);
        while (start < $time) start = start + period;
        wait_time = start - $time;
        #(wait_time);
        while (running) begin
          clock = 1'b1;
          #(period / 2);
          clock = 1'b0;
          #(period - period / 2);
        end
      end
    end
  endtask

  // An output at the reference frequency follows each CLKI edge at its
  // phase, so it tracks a reference that wanders, as the bridge clock does.
  // A free-running output of the measured period would slip against it.
  task automatic follow(ref logic clock, input int divide, input int cphase, input int fphase, input string enable,
                        input bit level);
    longint delay;
    forever begin
      @(posedge CLKI);
      if (!running || enable != "ENABLED") begin
        clock = 1'b0;
      end else begin
        delay = offset(divide, cphase, fphase) + (level ? 0 : reference_period / 2);
        delay = ((delay % reference_period) + reference_period) % reference_period;
        #(delay);
        clock = level;
      end
    end
  endtask

  function automatic bit follows(int divide);
    return CLKI_DIV == 1 && CLKFB_DIV == 1 && divide == FEEDBACK_DIV;
  endfunction

  if (follows(CLKOP_DIV)) begin : g_follow_op
    initial follow(CLKOP, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_ENABLE, 1'b1);
    initial follow(CLKOP, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_ENABLE, 1'b0);
  end else begin : g_drive_op
    initial drive(CLKOP, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_ENABLE);
  end

  if (follows(CLKOS_DIV)) begin : g_follow_os
    initial follow(CLKOS, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_ENABLE, 1'b1);
    initial follow(CLKOS, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_ENABLE, 1'b0);
  end else begin : g_drive_os
    initial drive(CLKOS, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_ENABLE);
  end

  initial drive(CLKOS2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE);
  initial drive(CLKOS3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE);

endmodule
