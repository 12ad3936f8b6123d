// -----------------------------------------------------------------------------
// tech_clock_gate.sv
// Chip clock gate for simulation, a real gated clock
// -----------------------------------------------------------------------------
module tech_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clock_enable,
  output logic gated_clock
);

  logic latched;

  // Enable flip-flop
  always_ff @(posedge clk) clock_enable <= enable;

  // Integrated clock-gating cell
  always_latch begin
    if (!clk) latched <= clock_enable;
  end

  assign gated_clock = clk & latched;

endmodule
