// -----------------------------------------------------------------------------
// netlist_cells_block.sv
// Block RAMs and multipliers for the netlist cell models
// -----------------------------------------------------------------------------
module netlist_cells_block (
  input  logic         clk,
  input  logic         clk_read,
  input  logic [127:0] stimulus,
  output logic [143:0] window_word,
  output logic [25:0]  narrow_word,
  output logic [3:0]   nibble,
  output logic [17:0]  byte_word,
  output logic [35:0]  rom_word,
  output logic [35:0]  crossing_word,
  output logic [35:0]  product_a,
  output logic [33:0]  product_b
);

  // ---------------------------------------------------------------------------
  // SRAM wrapper at the widths the image uses
  // ---------------------------------------------------------------------------
  tech_sram_1r1w #(.WIDTH(144), .DEPTH(512)) u_window (
    .clk   (clk),
    .we    (stimulus[0]),
    .waddr (stimulus[9:1]),
    .wdata ({4{stimulus[127:92]}}),
    .re    (stimulus[10]),
    .raddr (stimulus[19:11]),
    .rdata (window_word)
  );

  tech_sram_1r1w #(.WIDTH(26), .DEPTH(2048)) u_narrow (
    .clk   (clk),
    .we    (stimulus[20]),
    .waddr (stimulus[31:21]),
    .wdata (stimulus[57:32]),
    .re    (stimulus[58]),
    .raddr (stimulus[69:59]),
    .rdata (narrow_word)
  );

  tech_sram_1r1w #(.WIDTH(4), .DEPTH(4096)) u_nibble (
    .clk   (clk),
    .we    (stimulus[70]),
    .waddr (stimulus[82:71]),
    .wdata (stimulus[86:83]),
    .re    (1'b1),
    .raddr (stimulus[98:87]),
    .rdata (nibble)
  );

  // ---------------------------------------------------------------------------
  // Byte writes, read first on the same port
  // ---------------------------------------------------------------------------
  logic [17:0] bytes [1024];

  always_ff @(posedge clk) begin
    if (stimulus[99])  bytes[stimulus[109:100]][8:0]  <= stimulus[118:110];
    if (stimulus[119]) bytes[stimulus[109:100]][17:9] <= stimulus[127:119];
    byte_word <= bytes[stimulus[109:100]];
  end

  // ---------------------------------------------------------------------------
  // Table ROM
  // ---------------------------------------------------------------------------
  logic [35:0] rom [512];

  initial
    for (int entry = 0; entry < 512; entry++)
      rom[entry] = {9'(entry * 37), 27'(entry * 12345 + 7)};

  always_ff @(posedge clk) rom_word <= rom[stimulus[40:32]];

  // ---------------------------------------------------------------------------
  // Read on a second clock
  // ---------------------------------------------------------------------------
  logic [35:0] crossing [512];

  always_ff @(posedge clk) if (stimulus[1]) crossing[stimulus[10:2]] <= stimulus[63:28];
  always_ff @(posedge clk_read) crossing_word <= crossing[stimulus[27:19]];

  // ---------------------------------------------------------------------------
  // Multipliers, registered on both sides
  // ---------------------------------------------------------------------------
  logic [17:0] factor_a, factor_b;
  logic [16:0] factor_c, factor_d;

  always_ff @(posedge clk) begin
    factor_a  <= stimulus[17:0];
    factor_b  <= stimulus[35:18];
    factor_c  <= {1'b1, stimulus[51:36]};
    factor_d  <= {1'b1, stimulus[67:52]};
    product_a <= factor_a * factor_b;
    product_b <= factor_c * factor_d;
  end
endmodule
