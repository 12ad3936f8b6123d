// -----------------------------------------------------------------------------
// tech_copy_cell_en.sv
// One-bit register copy with enable, an FD1P3AX
// -----------------------------------------------------------------------------
// Register copies that load equal data under one enable would merge into one
// flip-flop with a die-wide fan-out. A primitive flip-flop is never merged,
// and synthesis still removes one whose output nothing reads.
module tech_copy_cell_en (
  input  logic clk,
  input  logic enable,
  input  logic d,
  output logic q
);

`ifdef SIMULATION
  always_ff @(posedge clk) if (enable) q <= d;
`else
  FD1P3AX #(.GSR("DISABLED")) u_reg (.CK(clk), .SP(enable), .D(d), .Q(q));
`endif

endmodule
