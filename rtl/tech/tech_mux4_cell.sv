// -----------------------------------------------------------------------------
// tech_mux4_cell.sv
// Four-input one-bit multiplexer cell, two LUT4 and a PFUMX in the FPGA image
// -----------------------------------------------------------------------------
// A 4:1 cell is two LUT4 and the slice's PFUMX, and an 8:1 cell is four LUT4,
// two PFUMX and an L6MUX21, so an N:1 multiplexer takes about N/2 LUT4
// instead of the N - 1 that a LUT4-only mapping needs. The cells carry no
// parameters, because synthesis reads them apart from the rest of the RTL.
// The ASIC library's multiplexer cells take their place there.

// Four inputs, select s: z = d[s]
module tech_mux4_cell (
  input  logic [3:0] d,
  input  logic [1:0] s,
  output logic       z
);

`ifdef SIMULATION
  assign z = d[s];
`else
  logic low, high;

  LUT4 #(.INIT(16'hCACA)) u_low  (.A(d[0]), .B(d[1]), .C(s[0]), .D(1'b0), .Z(low));
  LUT4 #(.INIT(16'hCACA)) u_high (.A(d[2]), .B(d[3]), .C(s[0]), .D(1'b0), .Z(high));
  // PFUMX takes ALUT when C0 is high
  PFUMX u_mux (.ALUT(high), .BLUT(low), .C0(s[1]), .Z(z));
`endif

endmodule
