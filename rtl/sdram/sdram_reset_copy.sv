// -----------------------------------------------------------------------------
// sdram_reset_copy.sv
// Local copy of the SDRAM domain reset
// -----------------------------------------------------------------------------
// A primitive flip-flop keeps each copy apart, since equal behavioural
// registers would merge back into one with a fan-out along the whole edge.
module sdram_reset_copy (
  input  logic clk,
  input  logic reset,
  output logic q
);

`ifdef SIMULATION
  always_ff @(posedge clk or posedge reset) begin
    if (reset) q <= 1'b1;
    else       q <= 1'b0;
  end
`else
  FD1S3BX u_reg (
    .CK (clk),
    .PD (reset),
    .D  (1'b0),
    .Q  (q)
  );
`endif

endmodule
