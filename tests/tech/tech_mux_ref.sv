// -----------------------------------------------------------------------------
// tech_mux_ref.sv
// Behavioural reference for the tech_mux equivalence proof
// -----------------------------------------------------------------------------
module tech_mux_ref #(
  parameter int N     = 4,
  parameter int WIDTH = 26,
  parameter int SW    = (N > 1) ? $clog2(N) : 1
) (
  input  logic [SW-1:0]      sel,
  input  logic [N*WIDTH-1:0] in,
  output logic [WIDTH-1:0]   out
);

  // Selects past the last input return the last input
  always_comb begin
    out = in[(N - 1)*WIDTH +: WIDTH];
    for (int k = 0; k < N; k++)
      if (sel == k)
        out = in[k*WIDTH +: WIDTH];
  end

endmodule
