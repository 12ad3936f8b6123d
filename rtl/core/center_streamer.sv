// -----------------------------------------------------------------------------
// center_streamer.sv
// Start-of-step center cells into the q0 FIFO
// -----------------------------------------------------------------------------
module center_streamer
  import stencil_core_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               tile_start,
  input  logic               stop,
  input  logic [ADDR_W-1:0]  first_row,
  input  logic [ADDR_W-1:0]  row_stride,
  input  logic [ADDR_W-1:0]  plane_stride,
  input  logic [COL_W-1:0]   row_pairs,
  input  logic [ROW_W-1:0]   rows,
  input  logic [PLANE_W-1:0] planes,
  output logic               idle,

  input  logic               pop,
  output logic               head_valid,
  output cell_t              head,

  // Memory port
  output logic               cmd_valid,
  input  logic               cmd_ready,
  output logic               cmd_write,
  output logic [ADDR_W-1:0]  cmd_addr,
  output logic [CMD_LEN_W-1:0] cmd_len,
  output logic               wr_valid,
  input  logic               wr_ready,
  output logic [31:0]        wr_data,
  input  logic               rd_valid,
  input  logic [31:0]        rd_data,
  input  logic               rd_last,
  input  logic               wr_done
);

  localparam int DEPTH_LOG2 = 8;

  assign cmd_write = 1'b0;
  assign wr_valid  = 1'b0;
  assign wr_data   = '0;

  // ---------------------------------------------------------------------------
  // Segment requests
  // ---------------------------------------------------------------------------
  logic               requesting;
  logic [PLANE_W-1:0] request_plane;
  logic [ROW_W-1:0]   request_row;
  logic [ADDR_W-1:0]  row_addr;
  logic [ADDR_W-1:0]  plane_addr;
  logic [12:0]        outstanding;
  logic [9:0]         cells_owed;
  logic [DEPTH_LOG2+1:0] fifo_count;
  logic               room;
  logic               request;
  logic               push;
  cell_t              push_cell;

  // A segment is requested only when the FIFO has room for all of it
  assign room    = 10'(fifo_count) + cells_owed + {3'd0, row_pairs, 1'b0} <= 10'(1 << DEPTH_LOG2);
  assign request = requesting && !stop && (!cmd_valid || cmd_ready) && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting    <= 1'b0;
      cmd_valid     <= 1'b0;
      cmd_addr      <= '0;
      cmd_len       <= '0;
      request_plane <= '0;
      request_row   <= '0;
      row_addr      <= '0;
      plane_addr    <= '0;
      cells_owed    <= '0;
    end else begin
      if (cmd_valid && cmd_ready)
        cmd_valid <= 1'b0;

      if (tile_start) begin
        requesting    <= 1'b1;
        request_plane <= '0;
        request_row   <= '0;
        row_addr      <= first_row;
        plane_addr    <= first_row;
        cells_owed    <= '0;
      end else begin
        if (stop)
          requesting <= 1'b0;
        else if (request) begin
          cmd_valid <= 1'b1;
          cmd_addr  <= row_addr;
          cmd_len   <= pair_words(row_pairs);
          if (request_row == rows - 1'b1) begin
            request_row   <= '0;
            request_plane <= request_plane + 1'b1;
            plane_addr    <= plane_addr + plane_stride;
            row_addr      <= plane_addr + plane_stride;
            if (request_plane == planes - 1'b1)
              requesting <= 1'b0;
          end else begin
            request_row <= request_row + 1'b1;
            row_addr    <= row_addr + row_stride;
          end
        end
        cells_owed <= cells_owed + (request ? {3'd0, row_pairs, 1'b0} : 10'd0) - 10'(push);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + ((cmd_valid && cmd_ready) ? 13'(cmd_len) + 13'd1 : 13'd0)
                                 - 13'(rd_valid);
  end

  assign idle = !requesting && !cmd_valid && outstanding == '0;

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------
  pair_unpack u_unpack (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (tile_start),
    .word_valid (rd_valid),
    .word       (rd_data),
    .cell_valid (push),
    .unpacked   (push_cell)
  );

  cell_fifo #(
    .WIDTH      (CELL_W),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (tile_start),
    .push       (push),
    .push_data  (push_cell),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head),
    .count      (fifo_count)
  );

  logic unused;
  assign unused = ^{wr_ready, rd_last, wr_done};

endmodule
