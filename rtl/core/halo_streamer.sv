// -----------------------------------------------------------------------------
// halo_streamer.sv
// Tile rows with halo from SDRAM into the window
// -----------------------------------------------------------------------------
module halo_streamer
  import stencil_core_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               tile_start,
  input  logic               stop,
  input  logic [ADDR_W-1:0]  tile_base,
  input  logic [ADDR_W-1:0]  row_stride,
  input  logic [ADDR_W-1:0]  plane_stride,
  input  logic [COL_W:0]     width,
  input  logic [ROW_W:0]     height,
  input  logic [PLANE_W-1:0] nz,
  input  logic [LIN_W-1:0]   row_limit,
  output logic [LIN_W-1:0]   rows_loaded_next,
  output logic               idle,

  // Window write
  output logic               win_valid,
  output logic [1:0]         win_plane,
  output logic [ROW_W-1:0]   win_row,
  output logic [COL_W-1:0]   win_col,
  output cell_t              win_cell,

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

  assign cmd_write = 1'b0;
  assign wr_valid  = 1'b0;
  assign wr_data   = '0;

  // ---------------------------------------------------------------------------
  // Row requests
  // ---------------------------------------------------------------------------
  logic               requesting;
  logic [PLANE_W-1:0] request_plane;
  logic [ROW_W:0]     request_row;
  logic [LIN_W-1:0]   request_lin;
  logic [ADDR_W-1:0]  row_addr;
  logic [ADDR_W-1:0]  plane_addr;
  logic [COL_W-1:0]   row_pairs;
  logic [12:0]        outstanding;

  assign row_pairs = width[COL_W:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting    <= 1'b0;
      cmd_valid     <= 1'b0;
      cmd_addr      <= '0;
      cmd_len       <= '0;
      request_plane <= '0;
      request_row   <= '0;
      request_lin   <= '0;
      row_addr      <= '0;
      plane_addr    <= '0;
    end else begin
      if (cmd_valid && cmd_ready)
        cmd_valid <= 1'b0;

      // One request a tile row
      if (tile_start) begin
        requesting    <= 1'b1;
        request_plane <= '0;
        request_row   <= '0;
        request_lin   <= '0;
        row_addr      <= tile_base;
        plane_addr    <= tile_base;
      end else if (stop) begin
        requesting <= 1'b0;
      end else if (requesting && (!cmd_valid || cmd_ready) && request_lin < row_limit) begin
        cmd_valid   <= 1'b1;
        cmd_addr    <= row_addr;
        cmd_len     <= pair_words(row_pairs);
        request_lin <= request_lin + 1'b1;
        if (request_row == height - 1'b1) begin
          request_row   <= '0;
          request_plane <= request_plane + 1'b1;
          plane_addr    <= plane_addr + plane_stride;
          row_addr      <= plane_addr + plane_stride;
          if (request_plane == nz - 1'b1)
            requesting <= 1'b0;
        end else begin
          request_row <= request_row + 1'b1;
          row_addr    <= row_addr + row_stride;
        end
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
  // Returned cells
  // ---------------------------------------------------------------------------
  logic             cell_valid;
  cell_t            unpacked;
  logic [LIN_W-1:0] rows_loaded;

  pair_unpack u_unpack (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (tile_start),
    .word_valid (rd_valid),
    .word       (rd_data),
    .cell_valid (cell_valid),
    .unpacked   (unpacked)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_plane   <= '0;
      win_row     <= '0;
      win_col     <= '0;
      rows_loaded <= '0;
    end else if (tile_start) begin
      win_plane   <= '0;
      win_row     <= '0;
      win_col     <= '0;
      rows_loaded <= '0;
    end else if (cell_valid) begin
      if (win_col == COL_W'(width - 1'b1)) begin
        win_col     <= '0;
        rows_loaded <= rows_loaded + 1'b1;
        if (win_row == ROW_W'(height - 1'b1)) begin
          win_row   <= '0;
          win_plane <= win_plane + 1'b1;
        end else
          win_row <= win_row + 1'b1;
      end else
        win_col <= win_col + 1'b1;
    end
  end

  assign rows_loaded_next = rows_loaded + LIN_W'(cell_valid && !tile_start &&
                                                 win_col == COL_W'(width - 1'b1));
  assign win_valid = cell_valid;
  assign win_cell  = unpacked;

  logic unused;
  assign unused = ^{wr_ready, rd_last, wr_done};

endmodule
