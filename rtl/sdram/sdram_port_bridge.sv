// -----------------------------------------------------------------------------
// sdram_port_bridge.sv
// One core memory port across to sdram_clk
// -----------------------------------------------------------------------------
module sdram_port_bridge
  import sdram_pkg::*;
#(
  parameter bit CAN_READ  = 1'b1,
  parameter bit CAN_WRITE = 1'b1
) (
  input  logic                core_clk,
  input  logic                core_fifo_rst_n,
  input  logic                core_open,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic                cmd_write,
  input  logic [ADDR_W-1:0]   cmd_addr,
  input  logic [LEN_W-1:0]    cmd_len,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [DATA_W-1:0]   wr_data,
  output logic                rd_valid,
  output logic [DATA_W-1:0]   rd_data,
  output logic                rd_last,
  output logic                wr_done,

  input  logic                sdram_clk,
  input  logic                sdram_fifo_rst_n,

  output logic                request_valid,
  output logic                request_write,
  output logic [ADDR_W-1:0]   request_addr,
  output logic [LEN_W-1:0]    request_len,
  input  logic                request_take,

  output logic                write_word_valid,
  output logic [DATA_W-1:0]   write_word,
  output logic [COL_W:0]      write_words,
  input  logic                write_word_take,

  input  logic                read_word_push,
  input  logic [DATA_W:0]     read_word,
  output logic [COL_W:0]      read_words_held,

  input  logic                done_push
);

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  logic cmd_fifo_ready;

  async_fifo #(.WIDTH(1 + ADDR_W + LEN_W), .DEPTH_LOG2(4)) u_command (
    .wclk   (core_clk),
    .wrst_n (core_fifo_rst_n),
    .wvalid (cmd_valid && core_open),
    .wready (cmd_fifo_ready),
    .wdata  ({cmd_write, cmd_addr, cmd_len}),
    .rclk   (sdram_clk),
    .rrst_n (sdram_fifo_rst_n),
    .rvalid (request_valid),
    .rready (request_take),
    .rdata  ({request_write, request_addr, request_len})
  );

  assign cmd_ready = cmd_fifo_ready && core_open;

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  if (CAN_WRITE) begin : g_write
    logic                  data_ready;
    logic [COL_W:0]        unused_level;

    async_fifo_level #(.WIDTH(DATA_W), .DEPTH_LOG2(COL_W)) u_data (
      .wclk   (core_clk),
      .wrst_n (core_fifo_rst_n),
      .wvalid (wr_valid && core_open),
      .wready (data_ready),
      .wdata  (wr_data),
      .wlevel (unused_level),
      .rclk   (sdram_clk),
      .rrst_n (sdram_fifo_rst_n),
      .rvalid (write_word_valid),
      .rready (write_word_take),
      .rdata  (write_word),
      .rlevel (write_words)
    );

    assign wr_ready = data_ready && core_open;
  end else begin : g_no_write
    logic unused;

    assign unused           = &{1'b0, wr_valid, wr_data, write_word_take};
    assign wr_ready         = 1'b0;
    assign write_word_valid = 1'b0;
    assign write_word       = '0;
    assign write_words      = '0;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // The arbiter reserves room for a whole burst before it issues a read, so
  // a push always finds space and the core side pops every word at once.
  if (CAN_READ) begin : g_read
    logic                  unused_push_ready;
    logic                  word_valid;
    logic [DATA_W:0]       word;
    logic [COL_W:0]        unused_level;

    async_fifo_level #(.WIDTH(DATA_W + 1), .DEPTH_LOG2(COL_W)) u_data (
      .wclk   (sdram_clk),
      .wrst_n (sdram_fifo_rst_n),
      .wvalid (read_word_push),
      .wready (unused_push_ready),
      .wdata  (read_word),
      .wlevel (read_words_held),
      .rclk   (core_clk),
      .rrst_n (core_fifo_rst_n),
      .rvalid (word_valid),
      .rready (1'b1),
      .rdata  (word),
      .rlevel (unused_level)
    );

    assign rd_valid = word_valid && core_open;
    assign rd_last  = word[DATA_W];
    assign rd_data  = word[DATA_W-1:0];
  end else begin : g_no_read
    logic unused;

    assign unused          = &{1'b0, read_word_push, read_word};
    assign rd_valid        = 1'b0;
    assign rd_last         = 1'b0;
    assign rd_data         = '0;
    assign read_words_held = '0;
  end

  // ---------------------------------------------------------------------------
  // Write completions
  // ---------------------------------------------------------------------------
  logic done_valid;
  logic unused_done_ready;
  logic unused_done_bits;

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) u_done (
    .wclk   (sdram_clk),
    .wrst_n (sdram_fifo_rst_n),
    .wvalid (done_push),
    .wready (unused_done_ready),
    .wdata  (1'b0),
    .rclk   (core_clk),
    .rrst_n (core_fifo_rst_n),
    .rvalid (done_valid),
    .rready (1'b1),
    .rdata  (unused_done_bits)
  );

  assign wr_done = done_valid && core_open;

endmodule
