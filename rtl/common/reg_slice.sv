// -----------------------------------------------------------------------------
// reg_slice.sv
// Valid-ready register slice with registered ready
// -----------------------------------------------------------------------------
// Both directions leave a flip-flop, so neither side's handshake logic reaches
// the other. A word refused downstream waits in the skid register, which keeps
// full throughput. flush empties both registers.
module reg_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (!out_valid || out_ready)
      out_data <= skid_valid ? skid_data : in_data;
    if (out_valid && !out_ready && in_valid && !skid_valid)
      skid_data <= in_data;
  end

endmodule
