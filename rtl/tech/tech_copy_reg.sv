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

  // Registers with equal inputs would merge into one with a die-wide fan-out,
  // so every bit is a cell of its own.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    tech_copy_cell u_cell (
      .clk (clk),
      .d   (d[index]),
      .q   (q[index])
    );
  end

endmodule
