// -----------------------------------------------------------------------------
// tech_copy_cell.sv
// One-bit register copy, an FD1S3AX in the FPGA image
// -----------------------------------------------------------------------------
// A plain register copy was not enough here. The frontend turns a constant
// case table into a ROM, the register behind it becomes the ROM's read
// register, and equal ROMs then merge with their registers whatever keep
// says. A primitive flip-flop is never absorbed or merged.
module tech_copy_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

`ifdef SIMULATION
  always_ff @(posedge clk) q <= d;
`else
  FD1S3AX #(.GSR("DISABLED")) u_reg (.CK(clk), .D(d), .Q(q));
`endif

endmodule
