// -----------------------------------------------------------------------------
// tech_mux.sv
// N:1 word multiplexer wrapper, built from the one-bit multiplexer cells
// -----------------------------------------------------------------------------
// out = in[sel] for sel < N and in[N - 1] for any larger select, which is the
// default branch of the case statement that this wrapper stands for. Input k
// is in[k*WIDTH +: WIDTH]. N is at most 16.
module tech_mux #(
  parameter int N     = 4,
  parameter int WIDTH = 26,
  parameter int SW    = (N > 1) ? $clog2(N) : 1
) (
  input  logic [SW-1:0]      sel,
  input  logic [N*WIDTH-1:0] in,
  output logic [WIDTH-1:0]   out
);

  // Inputs padded to a power of two with the last input
  localparam int P = (N <= 1) ? 1 : (1 << SW);

  initial begin
    assert (N >= 1 && N <= 16) else $fatal(1, "tech_mux supports 1 to 16 inputs");
  end

  logic [WIDTH-1:0] padded [P];

  always_comb begin
    for (int k = 0; k < P; k++)
      padded[k] = in[(k < N ? k : N - 1)*WIDTH +: WIDTH];
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [P-1:0] column;

    for (genvar k = 0; k < P; k++) begin : g_column
      assign column[k] = padded[k][bit_index];
    end

    if (P == 1) begin : g_wire
      assign out[bit_index] = column[0];
    end else if (P == 2) begin : g_two
      tech_mux2_cell u_cell (.a(column[0]), .b(column[1]), .s(sel[0]), .z(out[bit_index]));
    end else if (P == 4) begin : g_four
      tech_mux4_cell u_cell (.d(column), .s(sel[1:0]), .z(out[bit_index]));
    end else if (P == 8) begin : g_eight
      tech_mux8_cell u_cell (.d(column), .s(sel[2:0]), .z(out[bit_index]));
    end else begin : g_sixteen
      logic low, high;
      tech_mux8_cell u_low  (.d(column[7:0]),  .s(sel[2:0]), .z(low));
      tech_mux8_cell u_high (.d(column[15:8]), .s(sel[2:0]), .z(high));
      tech_mux2_cell u_top  (.a(low), .b(high), .s(sel[3]), .z(out[bit_index]));
    end
  end

  // A one-input multiplexer has no select
  if (N == 1) begin : g_unused
    logic unused;
    assign unused = ^sel;
  end

endmodule
