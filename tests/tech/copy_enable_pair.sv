// -----------------------------------------------------------------------------
// copy_enable_pair.sv
// Three enabled register copies, two of them read
// -----------------------------------------------------------------------------
module copy_enable_pair (
  input  logic       clk,
  input  logic       enable,
  input  logic [3:0] d,
  output logic [3:0] y_a,
  output logic [3:0] y_b,
  output logic [3:0] y_c
);

  logic [3:0] copy_a;
  logic [3:0] copy_b;
  logic [3:0] copy_c;

`ifdef PLAIN_REGISTER
  always_ff @(posedge clk) begin
    if (enable) begin
      copy_a <= d;
      copy_b <= d;
      copy_c <= d;
    end
  end
`else
  tech_copy_reg_en #(.WIDTH(4)) u_copy_a (.clk(clk), .enable(enable), .d(d), .q(copy_a));
  tech_copy_reg_en #(.WIDTH(4)) u_copy_b (.clk(clk), .enable(enable), .d(d), .q(copy_b));
  tech_copy_reg_en #(.WIDTH(4)) u_copy_c (.clk(clk), .enable(enable), .d(d), .q(copy_c));
`endif

  assign y_a = copy_a;
  assign y_b = copy_b;
`ifdef READ_THIRD
  assign y_c = copy_c;
`else
  assign y_c = '0;
`endif

endmodule
