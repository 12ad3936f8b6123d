// -----------------------------------------------------------------------------
// tech_copy_reg.sv
// Register copy that synthesis keeps
// -----------------------------------------------------------------------------
module tech_copy_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Registers with equal inputs would merge into one with a die-wide fan-out.
  // keep holds each instance as its own copy beside its loads.
  (* keep *)
  always_ff @(posedge clk) q <= d;

endmodule
