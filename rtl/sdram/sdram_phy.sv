// -----------------------------------------------------------------------------
// sdram_phy.sv
// SDRAM pins, I/O registers and read capture
// -----------------------------------------------------------------------------
module sdram_phy
  import sdram_pkg::*;
(
  input  logic                sdram_clk,
  input  logic                forward_clk,
  input  logic                rst_n,

  input  logic                cke,
  input  logic [3:0]          command,
  input  logic [BANK_W-1:0]   bank,
  input  logic [12:0]         address,
  input  logic [DQM_W-1:0]    dqm,
  input  logic                write_drive,
  input  logic [DATA_W-1:0]   write_data,
  output logic [DATA_W-1:0]   read_data,

  output logic                sdram_clk_pad,
  output logic                sdram_cke,
  output logic                sdram_cs_n,
  output logic                sdram_ras_n,
  output logic                sdram_cas_n,
  output logic                sdram_we_n,
  output logic [BANK_W-1:0]   sdram_ba,
  output logic [12:0]         sdram_a,
  output logic [DQM_W-1:0]    sdram_dqm,
  inout  wire  [DATA_W-1:0]   sdram_dq
);

  logic reset;

  assign reset = !rst_n;

  // ---------------------------------------------------------------------------
  // Reset copies
  // ---------------------------------------------------------------------------
  // Each pin group takes its preset from a copy of its own, which is placed
  // near its pins, so the domain reset reaches only a few flip-flops across
  // the die. A copy asserts with the reset and releases one cycle after it,
  // while the engine still sends NOP.
  logic             command_reset;
  logic             address_reset;
  logic [DQM_W-1:0] lane_reset;

  sdram_reset_copy u_command_reset (
    .clk   (sdram_clk),
    .reset (reset),
    .q     (command_reset)
  );

  sdram_reset_copy u_address_reset (
    .clk   (sdram_clk),
    .reset (reset),
    .q     (address_reset)
  );

  for (genvar lane = 0; lane < DQM_W; lane++) begin : g_lane_reset
    sdram_reset_copy u_reset (
      .clk   (sdram_clk),
      .reset (reset),
      .q     (lane_reset[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Forwarded clock
  // ---------------------------------------------------------------------------
  // The pin carries forward_clk, 3.25 ns behind sdram_clk. The data pins
  // capture on sdram_clk because an I/O logic block has one clock for its
  // input and output registers, so the phase moves to the forwarded clock.
  sdram_clock_out u_clock (
    .clk (forward_clk),
    .pad (sdram_clk_pad)
  );

  // ---------------------------------------------------------------------------
  // Command and address
  // ---------------------------------------------------------------------------
  localparam int COMMAND_W = 1 + 4 + BANK_W;

  logic [COMMAND_W-1:0] command_staged;
  logic [COMMAND_W-1:0] command_pins;
  logic [12:0]          address_staged;

  // A fabric stage in front of every output register lets the logic sit
  // anywhere on the die and still leaves a whole cycle for the route.
  always_ff @(posedge sdram_clk or posedge command_reset) begin
    if (command_reset) command_staged <= '1;
    else               command_staged <= {cke, command, bank};
  end

  always_ff @(posedge sdram_clk or posedge address_reset) begin
    if (address_reset) address_staged <= '1;
    else               address_staged <= address;
  end

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba} = command_pins;

  for (genvar i = 0; i < COMMAND_W; i++) begin : g_command
    sdram_out_bit u_reg (
      .clk    (sdram_clk),
      .preset (command_reset),
      .d      (command_staged[i]),
      .q      (command_pins[i])
    );
  end

  for (genvar i = 0; i < 13; i++) begin : g_address
    sdram_out_bit u_reg (
      .clk    (sdram_clk),
      .preset (address_reset),
      .d      (address_staged[i]),
      .q      (sdram_a[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Byte lanes
  // ---------------------------------------------------------------------------
  // Each data pin has its own output, tristate and input register, so all
  // three pack into its I/O logic on sdram_clk. The mask bit of a lane
  // shares the lane's reset copy.
  logic [DATA_W-1:0] data_captured;

  for (genvar lane = 0; lane < DQM_W; lane++) begin : g_lane
    logic       mask_staged;
    logic [7:0] data_staged;
    logic [7:0] data_release;
    logic [7:0] data_out;
    logic [7:0] data_tristate;
    logic [7:0] data_in;

    always_ff @(posedge sdram_clk or posedge lane_reset[lane]) begin
      if (lane_reset[lane]) begin
        mask_staged  <= 1'b1;
        data_staged  <= '0;
        data_release <= '1;
      end else begin
        mask_staged  <= dqm[lane];
        data_staged  <= write_data[lane*8 +: 8];
        data_release <= {8{!write_drive}};
      end
    end

    sdram_out_bit u_mask (
      .clk    (sdram_clk),
      .preset (lane_reset[lane]),
      .d      (mask_staged),
      .q      (sdram_dqm[lane])
    );

    for (genvar i = 0; i < 8; i++) begin : g_data
      sdram_out_bit u_out (
        .clk    (sdram_clk),
        .preset (lane_reset[lane]),
        .d      (data_staged[i]),
        .q      (data_out[i])
      );

      sdram_out_bit u_tristate (
        .clk    (sdram_clk),
        .preset (lane_reset[lane]),
        .d      (data_release[i]),
        .q      (data_tristate[i])
      );

      sdram_pad_bit u_pad (
        .out      (data_out[i]),
        .tristate (data_tristate[i]),
        .in       (data_in[i]),
        .pad      (sdram_dq[lane*8 + i])
      );

      // The input register shares its set line with the output registers of
      // the same I/O logic block, so it takes the same preset.
      sdram_in_bit u_in (
        .clk    (sdram_clk),
        .preset (lane_reset[lane]),
        .d      (data_in[i]),
        .q      (data_captured[lane*8 + i])
      );
    end
  end

  logic [DATA_W-1:0] read_staged;

  always_ff @(posedge sdram_clk) begin
    read_staged <= data_captured;
    read_data   <= read_staged;
  end

endmodule
