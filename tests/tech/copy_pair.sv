// -----------------------------------------------------------------------------
// copy_pair.sv
// Two select registers with equal tables, as in the datapath
// -----------------------------------------------------------------------------
module copy_pair (
  input  logic            clk,
  input  logic [2:0]      phase,
  input  logic [7:0][3:0] a,
  input  logic [7:0][3:0] b,
  output logic [3:0]      y_a,
  output logic [3:0]      y_b
);

  logic [2:0] select_a_d;
  logic [2:0] select_b_d;
  logic [2:0] select_a;
  logic [2:0] select_b;

  always_comb begin
    unique case (phase)
      3'd0: select_a_d = 3'd3;  3'd1: select_a_d = 3'd1;
      3'd2: select_a_d = 3'd4;  3'd3: select_a_d = 3'd1;
      3'd4: select_a_d = 3'd5;  3'd5: select_a_d = 3'd0;
      3'd6: select_a_d = 3'd2;  3'd7: select_a_d = 3'd6;
    endcase
  end

  always_comb begin
    unique case (phase)
      3'd0: select_b_d = 3'd3;  3'd1: select_b_d = 3'd1;
      3'd2: select_b_d = 3'd4;  3'd3: select_b_d = 3'd1;
      3'd4: select_b_d = 3'd5;  3'd5: select_b_d = 3'd0;
      3'd6: select_b_d = 3'd2;  3'd7: select_b_d = 3'd6;
    endcase
  end

`ifdef PLAIN_REGISTER
  always_ff @(posedge clk) begin
    select_a <= select_a_d;
    select_b <= select_b_d;
  end
`else
  tech_copy_reg #(.WIDTH(3)) u_copy_a (.clk(clk), .d(select_a_d), .q(select_a));
  tech_copy_reg #(.WIDTH(3)) u_copy_b (.clk(clk), .d(select_b_d), .q(select_b));
`endif

  assign y_a = a[select_a];
  assign y_b = b[select_b];

endmodule
