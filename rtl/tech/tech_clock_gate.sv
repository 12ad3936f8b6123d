// -----------------------------------------------------------------------------
// tech_clock_gate.sv
// Clock-gate wrapper, a registered clock enable here
// -----------------------------------------------------------------------------
module tech_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clock_enable,
  output logic gated_clock
);

  // The register is the enable flip-flop that the chip puts ahead of its
  // clock-gate cell, and the cell itself adds no cycle. Here gated_clock is
  // the free clock, and its loads hold under clock_enable instead. keep stops
  // a flattened synthesis from merging the copies into one register with a
  // fan-out of thousands.
  (* keep *)
  always_ff @(posedge clk) clock_enable <= enable;

  assign gated_clock = clk;

endmodule
