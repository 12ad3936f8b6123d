// -----------------------------------------------------------------------------
// clk_reset.sv
// Per-domain reset sequencing and bridge-clock monitor
// -----------------------------------------------------------------------------
module clk_reset #(
  parameter int POWER_UP_CYCLES  = 256,
  parameter int LOCK_CYCLES      = 256,
  parameter int STOP_CYCLES      = 50,
  parameter int STEADY_CYCLES    = 25_000,
  parameter int BUTTON_CYCLES    = 65_536
) (
  input  logic osc_clk,
  input  logic pll_locked,
  input  logic sdram_clk,
  input  logic core_clk,
  input  logic bridge_clk,
  input  logic bridge_locked,
  input  logic cable_present,
  input  logic user_reset_n,

  output logic osc_rst_n,
  output logic sdram_arst_n,
  output logic sdram_rst_n,
  output logic keep_rst_n,
  output logic core_rst_n,
  output logic bridge_por_n,
  output logic bridge_rst_n,
  output logic bridge_running
);

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------
  // The counter has no reset input. Configuration clears every flip-flop, so
  // it starts at zero, and the simulation model starts it there too.
  logic [$clog2(POWER_UP_CYCLES+1)-1:0] power_count;
  logic                                 power_done;

`ifdef SIMULATION
  initial power_count = '0;
`endif

  always_ff @(posedge osc_clk) begin
    if (power_count != POWER_UP_CYCLES[$bits(power_count)-1:0]) power_count <= power_count + 1'b1;
  end

  assign power_done = power_count == POWER_UP_CYCLES[$bits(power_count)-1:0];

  reset_sync u_osc_reset (
    .clk    (osc_clk),
    .arst_n (power_done),
    .rst_n  (osc_rst_n)
  );

  // ---------------------------------------------------------------------------
  // PLL lock
  // ---------------------------------------------------------------------------
  // Loss of lock drops the PLL domains at once. Lock must then hold for
  // LOCK_CYCLES oscillator cycles before they are released again.
  logic                             locked_osc;
  logic [$clog2(LOCK_CYCLES+1)-1:0] lock_count;
  logic                             pll_good;

  sync_2ff u_lock_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (pll_locked),
    .q     (locked_osc)
  );

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      lock_count <= '0;
      pll_good   <= 1'b0;
    end else if (!locked_osc) begin
      lock_count <= '0;
      pll_good   <= 1'b0;
    end else if (lock_count != LOCK_CYCLES[$bits(lock_count)-1:0]) begin
      lock_count <= lock_count + 1'b1;
    end else begin
      pll_good <= 1'b1;
    end
  end

  assign sdram_arst_n = pll_good && pll_locked;

  reset_sync u_sdram_reset (
    .clk    (sdram_clk),
    .arst_n (sdram_arst_n),
    .rst_n  (sdram_rst_n)
  );

  reset_sync u_keep_reset (
    .clk    (core_clk),
    .arst_n (pll_good && pll_locked),
    .rst_n  (keep_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Core reset button
  // ---------------------------------------------------------------------------
  // Any low sample restarts the hold, which also debounces the contact.
  logic                               button_osc;
  logic [$clog2(BUTTON_CYCLES+1)-1:0] button_count;
  logic                               core_hold;

  sync_2ff u_button_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (user_reset_n),
    .q     (button_osc)
  );

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      button_count <= '0;
      core_hold    <= 1'b0;
    end else if (!button_osc) begin
      button_count <= '0;
      core_hold    <= 1'b1;
    end else if (button_count != BUTTON_CYCLES[$bits(button_count)-1:0]) begin
      button_count <= button_count + 1'b1;
    end else begin
      core_hold <= 1'b0;
    end
  end

  // The core also follows every SDRAM-domain reset, because its memory
  // requesters cannot recover transfers that the SDRAM side drops. Here both
  // come from the PLL lock, so this matters only where the SDRAM domain is
  // reset alone.
  reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (keep_rst_n && sdram_arst_n && !core_hold),
    .rst_n  (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Bridge clock monitor
  // ---------------------------------------------------------------------------
  // bridge_clk divided by 16 toggles every 80 ns, which the 40 ns oscillator
  // samples at least twice per level. No edge for STOP_CYCLES (2 us), a
  // pulled cable or a bridge PLL out of lock holds the bridge domain in reset
  // until edges have arrived without a gap, with the PLL in lock, for
  // STEADY_CYCLES (1 ms). bridge_clk here is the PLL's output, which may run
  // on without lock when its input stops, so the lock is watched as well as
  // the edges.
  logic [3:0]                          bridge_divider;
  logic                                divided_osc;
  logic                                divided_last;
  logic                                cable_osc;
  logic [$clog2(STOP_CYCLES+1)-1:0]    gap_count;
  logic [$clog2(STEADY_CYCLES+1)-1:0]  steady_count;
  logic                                bridge_hold;
  logic                                bridge_locked_osc;

  reset_sync u_bridge_por (
    .clk    (bridge_clk),
    .arst_n (osc_rst_n),
    .rst_n  (bridge_por_n)
  );

  always_ff @(posedge bridge_clk or negedge bridge_por_n) begin
    if (!bridge_por_n) bridge_divider <= '0;
    else               bridge_divider <= bridge_divider + 1'b1;
  end

  sync_2ff u_divided_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (bridge_divider[3]),
    .q     (divided_osc)
  );

  sync_2ff u_cable_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (cable_present),
    .q     (cable_osc)
  );

  sync_2ff u_bridge_lock_sync (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     (bridge_locked),
    .q     (bridge_locked_osc)
  );

  always_ff @(posedge osc_clk or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      divided_last   <= 1'b0;
      gap_count      <= '0;
      steady_count   <= '0;
      bridge_hold    <= 1'b1;
      bridge_running <= 1'b0;
    end else begin
      divided_last <= divided_osc;

      if (divided_osc != divided_last)                            gap_count <= '0;
      else if (gap_count != STOP_CYCLES[$bits(gap_count)-1:0])    gap_count <= gap_count + 1'b1;

      bridge_running <= gap_count != STOP_CYCLES[$bits(gap_count)-1:0] && bridge_locked_osc;

      if (!cable_osc || !bridge_locked_osc || gap_count == STOP_CYCLES[$bits(gap_count)-1:0]) begin
        steady_count <= '0;
        bridge_hold  <= 1'b1;
      end else if (steady_count != STEADY_CYCLES[$bits(steady_count)-1:0]) begin
        steady_count <= steady_count + 1'b1;
      end else begin
        bridge_hold <= 1'b0;
      end
    end
  end

  reset_sync u_bridge_reset (
    .clk    (bridge_clk),
    .arst_n (bridge_por_n && !bridge_hold),
    .rst_n  (bridge_rst_n)
  );

endmodule
