// -----------------------------------------------------------------------------
// async_fifo_level.sv
// Gray-pointer asynchronous FIFO with fill levels
// -----------------------------------------------------------------------------
module async_fifo_level #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wclk,
  input  logic                  wrst_n,
  input  logic                  wvalid,
  output logic                  wready,
  input  logic [WIDTH-1:0]      wdata,
  output logic [DEPTH_LOG2:0]   wlevel,

  input  logic                  rclk,
  input  logic                  rrst_n,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [WIDTH-1:0]      rdata,
  output logic [DEPTH_LOG2:0]   rlevel
);

  localparam int PW    = DEPTH_LOG2 + 1;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each binary bit is the parity of the gray bits at and above it, taken as
  // a reduction of its own. Written as a running XOR from the top bit, the
  // decode of a 10-bit pointer mapped to a chain of nine LUTs, which was
  // among the worst sdram_clk paths of the image.
  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
    logic [PW-1:0] binary;
    for (int i = 0; i < PW; i++) binary[i] = ^(value >> i);
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Written on wclk and read through a register on rclk, which maps to DP16KD
  // when deep and to distributed RAM with an output register when shallow.
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_word;
  logic             write_enable;
  logic             read_enable;
  logic [PW-1:0]    wptr_bin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PW-1:0]    rptr_bin;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge wclk) begin
    if (write_enable) memory[wptr_bin[DEPTH_LOG2-1:0]] <= wdata;
  end

  always_ff @(posedge rclk) begin
    if (read_enable) read_word <= memory[rptr_bin[DEPTH_LOG2-1:0]];
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  // wptr_next holds wptr_bin + 1, so that no increment sits between a pointer
  // register and the full flag or the level.
  logic [PW-1:0] wptr_next;
  logic [PW-1:0] wptr_gray;
  logic [PW-1:0] wptr_gray_next;
  logic [PW-1:0] rptr_gray;
  logic [PW-1:0] rptr_gray_wclk;
  logic [PW-1:0] rptr_bin_wclk;
  logic [PW-1:0] full_gray;
  logic          full;

  // The decoded far pointer is registered, which adds a cycle to the
  // crossing and keeps the gray decode out of the full and level paths.

  sync_2ff #(.WIDTH(PW)) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rptr_gray),
    .q     (rptr_gray_wclk)
  );

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) rptr_bin_wclk <= '0;
    else         rptr_bin_wclk <= from_gray(rptr_gray_wclk);
  end

  // full compares the next write pointer with the synchronized gray pointer,
  // which is the value that rptr_bin_wclk takes at the same edge, so wready
  // is the same in every cycle as a full test of the pointer difference.
  assign wptr_gray_next = to_gray(wptr_next);
  assign full_gray      = rptr_gray_wclk ^ (PW'(2'b11) << (PW - 2));
  assign wready         = wrst_n && !full;
  assign write_enable   = wvalid && wready;

  // wlevel takes rptr_bin_wclk before its update at the same edge, so a read
  // is counted one cycle late. It can only overstate the words held,
  // which is the safe side for a writer.
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr_bin  <= '0;
      wptr_next <= PW'(1);
      wptr_gray <= '0;
      full      <= 1'b0;
      wlevel    <= '0;
    end else begin
      if (write_enable) begin
        wptr_bin  <= wptr_next;
        wptr_next <= wptr_next + 1'b1;
        wptr_gray <= wptr_gray_next;
      end
      full   <= write_enable ? (wptr_gray_next == full_gray) : (wptr_gray == full_gray);
      wlevel <= write_enable ? wptr_next - rptr_bin_wclk : wptr_bin - rptr_bin_wclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  // taken counts the words handed to the reader, which is rptr_bin less the
  // word held in the output register.
  logic [PW-1:0] rptr_next;
  logic [PW-1:0] rptr_gray_next;
  logic [PW-1:0] wptr_gray_rclk;
  logic [PW-1:0] wptr_bin_rclk;
  logic [PW-1:0] taken;
  logic [PW-1:0] taken_next;
  logic          take;
  logic          filled;

  sync_2ff #(.WIDTH(PW)) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wptr_gray),
    .q     (wptr_gray_rclk)
  );

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) wptr_bin_rclk <= '0;
    else         wptr_bin_rclk <= from_gray(wptr_gray_rclk);
  end

  // filled says that the memory holds a word not yet fetched. It compares the
  // next read pointer with the synchronized gray pointer, which is the value
  // that wptr_bin_rclk takes at the same edge, so reads start in the same
  // cycles as a test of the pointer difference would start them.
  assign rptr_gray_next = to_gray(rptr_next);
  assign read_enable    = filled && (!rvalid || rready);
  assign take           = rvalid && rready;
  assign rdata          = read_word;

  // rlevel takes wptr_bin_rclk before its update at the same edge, so a
  // write is counted one cycle late. It can only understate the words that
  // the reader may take.
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr_bin   <= '0;
      rptr_next  <= PW'(1);
      rptr_gray  <= '0;
      rvalid     <= 1'b0;
      filled     <= 1'b0;
      taken      <= '0;
      taken_next <= PW'(1);
      rlevel     <= '0;
    end else begin
      if (read_enable) begin
        rptr_bin  <= rptr_next;
        rptr_next <= rptr_next + 1'b1;
        rptr_gray <= rptr_gray_next;
        rvalid    <= 1'b1;
      end else if (rready) begin
        rvalid    <= 1'b0;
      end
      if (take) begin
        taken      <= taken_next;
        taken_next <= taken_next + 1'b1;
      end
      filled <= read_enable ? (rptr_gray_next != wptr_gray_rclk) : (rptr_gray != wptr_gray_rclk);
      rlevel <= take ? wptr_bin_rclk - taken_next : wptr_bin_rclk - taken;
    end
  end

endmodule
