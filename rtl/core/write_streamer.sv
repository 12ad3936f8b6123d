// -----------------------------------------------------------------------------
// write_streamer.sv
// New interior cells to SDRAM and to the copy-out
// -----------------------------------------------------------------------------
module write_streamer
  import stencil_core_pkg::*;
  import host_if_pkg::copy_word_t;
  import host_if_pkg::TILE_W;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               tile_start,
  input  logic [TILE_W-1:0]  tile_index,
  input  logic [ADDR_W-1:0]  first_row,
  input  logic [ADDR_W-1:0]  row_stride,
  input  logic [ADDR_W-1:0]  plane_stride,
  input  logic [COL_W-1:0]   row_pairs,
  input  logic [ROW_W-1:0]   rows,
  input  logic [PLANE_W-1:0] planes,
  input  logic [10:0]        first_i,
  input  logic [10:0]        first_j,
  output logic               finished,

  input  logic               result_valid,
  input  cell_t              result,
  output logic [9:0]         space,

  output copy_word_t         copy,
  input  logic               copy_ready,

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

  assign cmd_write = 1'b1;

  // ---------------------------------------------------------------------------
  // Result FIFO
  // ---------------------------------------------------------------------------
  logic                  pop;
  logic                  head_valid;
  cell_t                 head;
  logic [DEPTH_LOG2+1:0] fifo_count;

  cell_fifo #(
    .WIDTH      (CELL_W),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (tile_start),
    .push       (result_valid),
    .push_data  (result),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head),
    .count      (fifo_count)
  );

  assign space = 10'(1 << DEPTH_LOG2) - 10'(fifo_count);

  // ---------------------------------------------------------------------------
  // Segment position
  // ---------------------------------------------------------------------------
  logic               active;
  logic [PLANE_W-1:0] segment_plane;
  logic [ROW_W-1:0]   segment_row;
  logic [6:0]         segment_cells_left;
  logic               header_sent;
  logic [6:0]         segment_cells;
  logic [10:0]        segment_length;

  assign segment_cells  = {row_pairs, 1'b0};
  assign segment_length = 11'd1 + (11'(segment_cells) << 2) + 11'(segment_cells);

  // ---------------------------------------------------------------------------
  // Copy-out words
  // ---------------------------------------------------------------------------
  logic  copy_busy;
  logic [2:0] copy_var;
  cell_t copy_cell;
  logic  header_go;
  logic  pair_room;

  assign header_go = active && !header_sent && head_valid && !copy_busy;
  assign pop       = active && header_sent && head_valid && !copy_busy && pair_room;

  always_comb begin
    copy        = '0;
    copy.tile   = tile_index;
    copy.length = segment_length;
    if (header_go) begin
      copy.valid = 1'b1;
      copy.first = 1'b1;
      copy.data  = {2'b00, 8'(segment_plane) + 8'd2, first_j + 11'(segment_row), first_i};
    end else if (copy_busy) begin
      copy.valid = 1'b1;
      copy.last  = copy_var == 3'd4 && segment_cells_left == '0;
      copy.data  = {6'd0, copy_cell[VAR_W-1:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active             <= 1'b0;
      segment_plane      <= '0;
      segment_row        <= '0;
      segment_cells_left <= '0;
      header_sent        <= 1'b0;
      copy_busy          <= 1'b0;
      copy_var           <= '0;
    end else if (tile_start) begin
      active             <= 1'b1;
      segment_plane      <= '0;
      segment_row        <= '0;
      segment_cells_left <= segment_cells;
      header_sent        <= 1'b0;
      copy_busy          <= 1'b0;
    end else begin
      if (header_go && copy_ready)
        header_sent <= 1'b1;

      if (pop) begin
        copy_busy          <= 1'b1;
        copy_var           <= '0;
        segment_cells_left <= segment_cells_left - 1'b1;
      end else if (copy_busy && copy_ready) begin
        copy_var <= copy_var + 1'b1;
        if (copy_var == 3'd4) begin
          copy_busy <= 1'b0;
          if (segment_cells_left == '0) begin
            header_sent        <= 1'b0;
            segment_cells_left <= segment_cells;
            if (segment_row == rows - 1'b1) begin
              segment_row   <= '0;
              segment_plane <= segment_plane + 1'b1;
              if (segment_plane == planes - 1'b1)
                active <= 1'b0;
            end else
              segment_row <= segment_row + 1'b1;
          end
        end
      end
    end
  end

  // Variables leave from the low end, one per accepted word
  always_ff @(posedge clk) begin
    if (pop)
      copy_cell <= head;
    else if (copy_busy && copy_ready)
      copy_cell <= copy_cell >> VAR_W;
  end

  // ---------------------------------------------------------------------------
  // SDRAM pairs
  // ---------------------------------------------------------------------------
  logic        fill_half;
  cell_t       fill_first;
  logic        send_valid;
  logic [287:0] send_pair;
  logic [3:0]  send_word;
  logic        request_open;
  logic [COL_W-1:0] request_pairs_left;
  logic [ADDR_W-1:0] row_addr;
  logic [ADDR_W-1:0] plane_addr;
  logic [ROW_W-1:0]  request_row;
  logic [15:0] requests;
  logic [15:0] dones;
  logic        wr_accept;

  assign pair_room   = !(fill_half && send_valid);
  assign wr_valid    = send_valid && request_open;
  assign wr_data     = send_pair[32*int'(send_word) +: 32];
  assign wr_accept   = wr_valid && wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half          <= 1'b0;
      send_valid         <= 1'b0;
      send_word          <= '0;
      request_open       <= 1'b0;
      request_pairs_left <= '0;
      cmd_valid          <= 1'b0;
      cmd_addr           <= '0;
      cmd_len            <= '0;
      row_addr           <= '0;
      plane_addr         <= '0;
      request_row        <= '0;
      requests           <= '0;
      dones              <= '0;
    end else if (tile_start) begin
      fill_half          <= 1'b0;
      send_valid         <= 1'b0;
      send_word          <= '0;
      request_open       <= 1'b0;
      row_addr           <= first_row;
      plane_addr         <= first_row;
      request_row        <= '0;
      requests           <= '0;
      dones              <= '0;
    end else begin
      if (cmd_valid && cmd_ready)
        cmd_valid <= 1'b0;
      if (wr_done)
        dones <= dones + 1'b1;

      // Open a segment's request when its first pair is ready
      if (send_valid && !request_open && !cmd_valid) begin
        cmd_valid          <= 1'b1;
        cmd_addr           <= row_addr;
        cmd_len            <= pair_words(row_pairs);
        request_open       <= 1'b1;
        request_pairs_left <= row_pairs;
        requests           <= requests + 1'b1;
        if (request_row == rows - 1'b1) begin
          request_row <= '0;
          plane_addr  <= plane_addr + plane_stride;
          row_addr    <= plane_addr + plane_stride;
        end else begin
          request_row <= request_row + 1'b1;
          row_addr    <= row_addr + row_stride;
        end
      end

      if (wr_accept) begin
        send_word <= send_word + 1'b1;
        if (send_word == 4'd8) begin
          send_word  <= '0;
          send_valid <= 1'b0;
          if (request_pairs_left == COL_W'(1))
            request_open <= 1'b0;
          request_pairs_left <= request_pairs_left - 1'b1;
        end
      end

      if (pop) begin
        fill_half <= !fill_half;
        if (fill_half)
          send_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !fill_half)
      fill_first <= head;
    if (pop && fill_half)
      send_pair <= {14'd0, head, 14'd0, fill_first};
  end

  assign finished = !active && !fill_half && !send_valid && !cmd_valid && requests == dones;

  logic unused;
  assign unused = ^{rd_valid, rd_data, rd_last};

endmodule
