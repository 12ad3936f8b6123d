// -----------------------------------------------------------------------------
// tech_mux2_cell.sv
// Two-input one-bit multiplexer cell, one LUT4 in the FPGA image
// -----------------------------------------------------------------------------
// A 4:1 cell is two LUT4 and the slice's PFUMX, and an 8:1 cell is four LUT4,
// two PFUMX and an L6MUX21, so an N:1 multiplexer takes about N/2 LUT4
// instead of the N - 1 that a LUT4-only mapping needs. The cells carry no
// parameters, because synthesis reads them apart from the rest of the RTL.
// The ASIC library's multiplexer cells take their place there.

// Two inputs, select s: z = s ? b : a
module tech_mux2_cell (
  input  logic a,
  input  logic b,
  input  logic s,
  output logic z
);

`ifdef SIMULATION
  assign z = s ? b : a;
`else
  // INIT 16'hCACA: Z = C ? B : A, whatever D is
  LUT4 #(.INIT(16'hCACA)) u_lut (.A(a), .B(b), .C(s), .D(1'b0), .Z(z));
`endif

endmodule
