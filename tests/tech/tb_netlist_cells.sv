// -----------------------------------------------------------------------------
// tb_netlist_cells.sv
// Synthesized block against its RTL under random stimulus
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_netlist_cells;
  localparam int CYCLES = 100_000;

  logic         clk      = 1'b0;
  logic         clk_read = 1'b0;
  logic [127:0] stimulus = '0;

  // The read clock never meets an edge of clk, so the crossing RAM has one
  // outcome in either copy.
  always #5000 clk = ~clk;
  initial begin
    #3000;
    forever #7000 clk_read = ~clk_read;
  end

  // ---------------------------------------------------------------------------
  // RTL and netlist
  // ---------------------------------------------------------------------------
  logic [143:0] window_rtl, window_net;
  logic [25:0]  narrow_rtl, narrow_net;
  logic [3:0]   nibble_rtl, nibble_net;
  logic [17:0]  byte_rtl, byte_net;
  logic [35:0]  rom_rtl, rom_net, crossing_rtl, crossing_net, product_a_rtl, product_a_net;
  logic [33:0]  product_b_rtl, product_b_net;

  netlist_cells_block u_rtl (
    .clk, .clk_read, .stimulus,
    .window_word (window_rtl), .narrow_word (narrow_rtl), .nibble (nibble_rtl), .byte_word (byte_rtl),
    .rom_word (rom_rtl), .crossing_word (crossing_rtl), .product_a (product_a_rtl), .product_b (product_b_rtl)
  );

  netlist_cells_block_netlist u_netlist (
    .clk, .clk_read, .stimulus,
    .window_word (window_net), .narrow_word (narrow_net), .nibble (nibble_net), .byte_word (byte_net),
    .rom_word (rom_net), .crossing_word (crossing_net), .product_a (product_a_net), .product_b (product_b_net)
  );

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  int cycles     = 0;
  int mismatches = 0;

  task automatic check(string name, logic [143:0] rtl, logic [143:0] netlist);
    if (rtl !== netlist) begin
      mismatches++;
      if (mismatches <= 10) $display("cycle %0d %s: RTL %h, netlist %h", cycles, name, rtl, netlist);
    end
  endtask

  always @(negedge clk) begin
    cycles++;
    if (cycles > 3) begin
      check("window", window_rtl, window_net);
      check("narrow", 144'(narrow_rtl), 144'(narrow_net));
      check("nibble", 144'(nibble_rtl), 144'(nibble_net));
      check("bytes", 144'(byte_rtl), 144'(byte_net));
      check("rom", 144'(rom_rtl), 144'(rom_net));
      check("crossing", 144'(crossing_rtl), 144'(crossing_net));
      check("product_a", 144'(product_a_rtl), 144'(product_a_net));
      check("product_b", 144'(product_b_rtl), 144'(product_b_net));
    end

    // Every third cycle the byte RAM works on eight words, so reads meet writes
    stimulus <= {$urandom, $urandom, $urandom, $urandom};
    if (cycles % 3 == 0) stimulus[109:100] <= 10'($urandom_range(0, 7));

    if (cycles == CYCLES) begin
      $display("%0d cycles, %0d mismatches", cycles, mismatches);
      $finish;
    end
  end
endmodule
