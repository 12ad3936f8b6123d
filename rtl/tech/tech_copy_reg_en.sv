// -----------------------------------------------------------------------------
// tech_copy_reg_en.sv
// Register copy with enable that synthesis keeps
// -----------------------------------------------------------------------------
module tech_copy_reg_en #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    tech_copy_cell_en u_cell (
      .clk    (clk),
      .enable (enable),
      .d      (d[index]),
      .q      (q[index])
    );
  end

endmodule
