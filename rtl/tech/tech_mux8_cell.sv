// -----------------------------------------------------------------------------
// tech_mux8_cell.sv
// Eight-input one-bit multiplexer cell, four LUT4, two PFUMX and an L6MUX21 in the FPGA image
// -----------------------------------------------------------------------------
// A 4:1 cell is two LUT4 and the slice's PFUMX, and an 8:1 cell is four LUT4,
// two PFUMX and an L6MUX21, so an N:1 multiplexer takes about N/2 LUT4
// instead of the N - 1 that a LUT4-only mapping needs. The cells carry no
// parameters, because synthesis reads them apart from the rest of the RTL.
// The ASIC library's multiplexer cells take their place there.

// Eight inputs, select s: z = d[s]
module tech_mux8_cell (
  input  logic [7:0] d,
  input  logic [2:0] s,
  output logic       z
);

`ifdef SIMULATION
  assign z = d[s];
`else
  logic [3:0] pair;
  logic [1:0] quad;

  LUT4 #(.INIT(16'hCACA)) u_lut0 (.A(d[0]), .B(d[1]), .C(s[0]), .D(1'b0), .Z(pair[0]));
  LUT4 #(.INIT(16'hCACA)) u_lut1 (.A(d[2]), .B(d[3]), .C(s[0]), .D(1'b0), .Z(pair[1]));
  LUT4 #(.INIT(16'hCACA)) u_lut2 (.A(d[4]), .B(d[5]), .C(s[0]), .D(1'b0), .Z(pair[2]));
  LUT4 #(.INIT(16'hCACA)) u_lut3 (.A(d[6]), .B(d[7]), .C(s[0]), .D(1'b0), .Z(pair[3]));
  PFUMX u_mux0 (.ALUT(pair[1]), .BLUT(pair[0]), .C0(s[1]), .Z(quad[0]));
  PFUMX u_mux1 (.ALUT(pair[3]), .BLUT(pair[2]), .C0(s[1]), .Z(quad[1]));
  L6MUX21 u_mux2 (.D0(quad[0]), .D1(quad[1]), .SD(s[2]), .Z(z));
`endif

endmodule
