// -----------------------------------------------------------------------------
// clk_pll.sv
// EHXPLLL wrapper for the SDRAM, forwarding and core clocks
// -----------------------------------------------------------------------------
module clk_pll (
  input  logic osc_clk,
  output logic sdram_clk,
  output logic forward_clk,
  output logic core_clk,
  output logic locked
);

`ifdef SIMULATION
  // ---------------------------------------------------------------------------
  // Behavioural model
  // ---------------------------------------------------------------------------
  // Lock comes after 64 oscillator edges. All outputs then start together
  // from a VCO edge, and forward_clk follows sdram_clk by 3.25 ns.
  int osc_edges;

  initial begin
    osc_edges   = 0;
    locked      = 1'b0;
    sdram_clk   = 1'b0;
    forward_clk = 1'b0;
    core_clk    = 1'b0;
  end

  always @(posedge osc_clk) begin
    if (osc_edges < 64) osc_edges <= osc_edges + 1;
    else                locked    <= 1'b1;
  end

  initial begin
    @(posedge locked);
    forever begin
      sdram_clk = 1'b1; #4ns;
      sdram_clk = 1'b0; #4ns;
    end
  end

  initial begin
    @(posedge locked);
    #3250ps;
    forever begin
      forward_clk = 1'b1; #4ns;
      forward_clk = 1'b0; #4ns;
    end
  end

  initial begin
    @(posedge locked);
    forever begin
      core_clk = 1'b1; #10ns;
      core_clk = 1'b0; #10ns;
    end
  end
`else
  // ---------------------------------------------------------------------------
  // VCO 500 MHz: 25 MHz x 5 x 4 with CLKOP fed back
  // ---------------------------------------------------------------------------
  // CLKOS is CLKOP plus one VCO period (CPHASE 2 against 1) and five
  // eighths of one (FPHASE 5), 3.25 ns, the forwarding phase of the SDRAM
  // I/O budget.
  (* FREQUENCY_PIN_CLKI  = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .INT_LOCK_STICKY  ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (5),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (10),
    .CLKOS2_CPHASE    (1),
    .CLKOS2_FPHASE    (0)
  ) u_pll (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (osc_clk),
    .CLKOP        (sdram_clk),
    .CLKOS        (forward_clk),
    .CLKOS2       (core_clk),
    .CLKFB        (sdram_clk),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .LOCK         (locked)
  );
`endif

endmodule
