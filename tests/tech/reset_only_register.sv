// -----------------------------------------------------------------------------
// reset_only_register.sv
// Pin enables loaded only by reset, as the host port had
// -----------------------------------------------------------------------------
module reset_only_register (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       oe,
  input  logic [3:0] d,
  output logic [3:0] q,
  inout  wire  [3:0] pins
);

  logic [3:0] enables;

`ifdef CONSTANT_ENABLES
  assign enables = 4'hF;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
`ifndef CONSTANT_ENABLES
      enables <= 4'hF;
`endif
      q <= '0;
    end else begin
      q <= d;
    end
  end

  assign pins = oe ? enables : 'z;
endmodule
