// -----------------------------------------------------------------------------
// hold_probe.sv
// Small design for the place-and-route hold checks
// -----------------------------------------------------------------------------
module hold_probe (
  input  logic       osc_clk,
  input  logic       din,
  output logic [3:0] dout
);

  // Counter and shift register
  logic [15:0] count;
  logic [15:0] shift;
  logic        fall;

  always_ff @(posedge osc_clk) begin
    count <= count + 16'd1;
    shift <= {shift[14:0], din ^ count[15]};
  end

  // Same clock, opposite edges
  always_ff @(negedge osc_clk) fall <= shift[15];

`ifdef DELAYED_CLOCK
  // Clock delayed through eight LUTs, which the packer keeps as buffers
  logic [8:0] delayed;

  assign delayed[0] = osc_clk;

  for (genvar stage = 0; stage < 8; stage++) begin : g_delay
    LUT4 #(.INIT(16'hAAAA)) u_buffer (
      .A (delayed[stage]),
      .B (1'b0),
      .C (1'b0),
      .D (1'b0),
      .Z (delayed[stage + 1])
    );
  end

  // Early launch into a late capture, and late launch into an early capture
  logic early_launch, late_capture, late_launch, early_capture;

  always_ff @(posedge osc_clk)    early_launch  <= din;
  always_ff @(posedge delayed[8]) late_capture  <= early_launch;
  always_ff @(posedge delayed[8]) late_launch   <= din;
  always_ff @(posedge osc_clk)    early_capture <= late_launch;

  assign dout = {late_capture, early_capture, fall, count[0]};
`else
  assign dout = {2'b00, fall, count[0]};
`endif

endmodule
