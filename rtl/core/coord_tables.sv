// -----------------------------------------------------------------------------
// coord_tables.sv
// Level and column coordinate tables with their loader
// -----------------------------------------------------------------------------
module coord_tables
  import stencil_core_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Loads
  input  logic                        level_load,
  input  logic [PLANE_W-1:0]          nz,
  input  logic                        column_load,
  input  logic [ADDR_W-1:0]           column_base,
  input  logic [ADDR_W-1:0]           column_stride,
  input  logic [ROW_W-1:0]            column_rows,
  input  logic [COL_W-1:0]            column_records,
  output logic                        loaded,

  // Level terms of one plane
  input  logic                        level_fetch,
  input  logic [7:0]                  level_plane,
  output logic                        level_ready,
  output logic [VAR_W*LEVEL_TERMS-1:0] level_terms,

  // Column terms of one position
  input  logic                        column_re,
  input  logic [ROW_W-1:0]            column_row,
  input  logic [COL_W-1:0]            column_col,
  output logic [VAR_W*COLUMN_TERMS-1:0] column_terms,

  // Memory port
  output logic                        cmd_valid,
  input  logic                        cmd_ready,
  output logic                        cmd_write,
  output logic [ADDR_W-1:0]           cmd_addr,
  output logic [CMD_LEN_W-1:0]        cmd_len,
  output logic                        wr_valid,
  input  logic                        wr_ready,
  output logic [31:0]                 wr_data,
  input  logic                        rd_valid,
  input  logic [31:0]                 rd_data,
  input  logic                        rd_last,
  input  logic                        wr_done
);

  assign cmd_write = 1'b0;
  assign wr_valid  = 1'b0;
  assign wr_data   = '0;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {IDLE, LEVELS, COLUMNS} mode_t;

  mode_t               mode;
  logic [12:0]         level_words_left;
  logic [ADDR_W-1:0]   request_addr;
  logic [ROW_W-1:0]    request_rows_left;
  // A row of column records is up to 472 words, and 16 requests in the
  // port's command FIFO, one in the arbiter and 512 reserved words can be
  // outstanding at once, 8,536 words, so the count needs 14 bits.
  logic [13:0]         outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode                 <= IDLE;
      cmd_valid            <= 1'b0;
      cmd_addr             <= '0;
      cmd_len              <= '0;
      level_words_left     <= '0;
      request_addr         <= '0;
      request_rows_left    <= '0;
    end else begin
      if (cmd_valid && cmd_ready)
        cmd_valid <= 1'b0;

      if (level_load) begin
        mode             <= LEVELS;
        level_words_left <= 13'(nz) << $clog2(LEVEL_WORDS);
        request_addr     <= LEVEL_BASE;
      end else if (column_load) begin
        mode              <= COLUMNS;
        request_addr      <= column_base;
        request_rows_left <= column_rows;
      end else if (!cmd_valid || cmd_ready) begin
        case (mode)
          LEVELS: begin
            if (level_words_left != '0) begin
              cmd_valid        <= 1'b1;
              cmd_addr         <= request_addr;
              cmd_len          <= (level_words_left > 13'd256) ? CMD_LEN_W'(255) : CMD_LEN_W'(level_words_left - 1'b1);
              request_addr     <= request_addr + 24'd256;
              level_words_left <= (level_words_left > 13'd256) ? level_words_left - 13'd256 : '0;
            end else
              mode <= IDLE;
          end
          // One request a row of records
          COLUMNS: begin
            if (request_rows_left != '0) begin
              cmd_valid         <= 1'b1;
              cmd_addr          <= request_addr;
              cmd_len           <= {1'b0, column_records, 3'b000} - 1'b1;
              request_rows_left <= request_rows_left - 1'b1;
              request_addr      <= request_addr + column_stride;
            end else
              mode <= IDLE;
          end
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Returned words
  // ---------------------------------------------------------------------------
  logic [11:0]                      level_index;
  logic [2:0]                       record_word;
  logic [ROW_W-1:0]                 record_row;
  logic [COL_W-1:0]                 record_col;
  logic [VAR_W*COLUMN_TERMS-1:0]    record;
  logic                             column_we;
  logic                             returning_columns;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + ((cmd_valid && cmd_ready) ? 14'(cmd_len) + 14'd1 : 14'd0)
                                 - 14'(rd_valid);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_index       <= '0;
      record_word       <= '0;
      record_row        <= '0;
      record_col        <= '0;
      column_we         <= 1'b0;
      returning_columns <= 1'b0;
    end else begin
      column_we <= 1'b0;
      if (level_load) begin
        level_index       <= '0;
        returning_columns <= 1'b0;
      end else if (column_load) begin
        record_word       <= '0;
        record_row        <= ROW_W'(1);
        record_col        <= COL_W'(1);
        returning_columns <= 1'b1;
      end else if (rd_valid) begin
        if (!returning_columns)
          level_index <= level_index + 1'b1;
        else begin
          record_word <= record_word + 1'b1;
          if (record_word == 3'd7) begin
            column_we <= 1'b1;
          end
        end
      end
      if (column_we) begin
        if (record_col == column_records) begin
          record_col <= COL_W'(1);
          record_row <= record_row + 1'b1;
        end else
          record_col <= record_col + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < COLUMN_TERMS; term++)
      if (rd_valid && returning_columns && record_word == 3'(term))
        record[VAR_W*term +: VAR_W] <= rd_data[VAR_W-1:0];
  end

  assign loaded = mode == IDLE && !cmd_valid && outstanding == '0 && !column_we;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  logic             level_re;
  logic [11:0]      level_raddr;
  logic [VAR_W-1:0] level_rdata;

  tech_sram_1r1w #(
    .WIDTH (VAR_W),
    .DEPTH (4096)
  ) u_levels (
    .clk   (clk),
    .we    (rd_valid && !returning_columns),
    .waddr (level_index),
    .wdata (rd_data[VAR_W-1:0]),
    .re    (level_re),
    .raddr (level_raddr),
    .rdata (level_rdata)
  );

  tech_sram_1r1w #(
    .WIDTH (VAR_W * COLUMN_TERMS),
    .DEPTH (1 << (ROW_W + COL_W))
  ) u_columns (
    .clk   (clk),
    .we    (column_we),
    .waddr ({record_row, record_col}),
    .wdata (record),
    .re    (column_re),
    .raddr ({column_row, column_col}),
    .rdata (column_terms)
  );

  // ---------------------------------------------------------------------------
  // Level prefetch
  // ---------------------------------------------------------------------------
  logic [3:0] fetch_field;
  logic [7:0] fetch_plane;
  logic       fetch_busy;
  logic       fetch_land;

  assign level_re    = fetch_busy;
  assign level_raddr = {fetch_plane, fetch_field};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_field <= '0;
      fetch_plane <= '0;
      fetch_busy  <= 1'b0;
      fetch_land  <= 1'b0;
      level_ready <= 1'b0;
    end else begin
      fetch_land <= fetch_busy;
      if (level_fetch) begin
        fetch_busy  <= 1'b1;
        fetch_field <= '0;
        fetch_plane <= level_plane;
        level_ready <= 1'b0;
      end else if (fetch_busy) begin
        fetch_field <= fetch_field + 1'b1;
        if (fetch_field == 4'(LEVEL_TERMS - 1))
          fetch_busy <= 1'b0;
      end else if (fetch_land)
        level_ready <= 1'b1;
    end
  end

  // Fields arrive in record order and shift down from the top
  always_ff @(posedge clk) begin
    if (fetch_land)
      level_terms <= {level_rdata, level_terms[VAR_W*LEVEL_TERMS-1:VAR_W]};
  end

  logic unused;
  assign unused = ^{wr_ready, rd_last, wr_done, rd_data[31:VAR_W]};

endmodule
