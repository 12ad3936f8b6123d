// -----------------------------------------------------------------------------
// register_stencil.sv
// Stencil line registers and their window fetches
// -----------------------------------------------------------------------------
module register_stencil
  import stencil_core_pkg::*;
#(
  parameter int CLUSTERS = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             prime,
  input  logic [1:0]       plane,
  input  logic [ROW_W-1:0] row,
  input  logic [COL_W-1:0] col,
  output logic             busy,
  output logic             complete,
  output logic             completing,

  output logic             rd_valid [LANES],
  output logic [1:0]       rd_plane [LANES],
  output logic [ROW_W-1:0] rd_row   [LANES],
  output logic [COL_W-1:0] rd_col   [LANES],
  input  cell_t            rd_cell  [LANES],

  output cell_t            cells [CLUSTERS][CELLS]
);

  localparam int PRIME_STEPS = 7;
  localparam int COLUMN_STEPS = 4;

  // ---------------------------------------------------------------------------
  // Fetch schedule
  // ---------------------------------------------------------------------------
  // A priming fetch reads every cell of a line for the first position of a
  // row, oldest first, so that the shifts leave the line in order. A column
  // fetch reads the newest cell of each line.
  // Entry bits are valid (7), line (6:3) and dx (2:0)
  function automatic logic [7:0] schedule(input int lane, input int step, input bit full);
    int   count;
    int   length;
    logic found;
    logic [7:0] entry;
    count = 0;
    found = 1'b0;
    entry = '0;
    for (int line = 0; line < LINES; line++) begin
      if (line_lane(line) == lane) begin
        length = full ? line_last(line) - line_first(line) + 1 : 1;
        if (!found && step >= count && step < count + length) begin
          found = 1'b1;
          entry = {1'b1, 4'(line), full ? 3'(line_first(line) + step - count) : 3'(line_last(line))};
        end
        count += length;
      end
    end
    return entry;
  endfunction

  // ---------------------------------------------------------------------------
  // Step counter and position
  // ---------------------------------------------------------------------------
  logic [2:0]       step;
  logic             prime_q;
  logic [1:0]       plane_q;
  logic [ROW_W-1:0] row_q;
  logic [COL_W-1:0] col_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      step    <= '0;
      prime_q <= 1'b0;
      plane_q <= '0;
      row_q   <= '0;
      col_q   <= '0;
    end else if (start) begin
      busy    <= 1'b1;
      step    <= 3'd1;
      prime_q <= prime;
      plane_q <= plane;
      row_q   <= row;
      col_q   <= col;
    end else if (busy) begin
      step <= step + 1'b1;
      if (int'(step) == (prime_q ? PRIME_STEPS : COLUMN_STEPS) - 1)
        busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane requests
  // ---------------------------------------------------------------------------
  logic             use_prime;
  logic [2:0]       use_step;
  logic [1:0]       use_plane;
  logic [ROW_W-1:0] use_row;
  logic [COL_W-1:0] use_col;
  logic [7:0]       lane_step [LANES];

  assign use_prime = start ? prime : prime_q;
  assign use_step  = start ? 3'd0  : step;
  assign use_plane = start ? plane : plane_q;
  assign use_row   = start ? row   : row_q;
  assign use_col   = start ? col   : col_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_step[lane] = schedule(lane, int'(use_step), use_prime);
      rd_valid[lane]  = (start || busy) && lane_step[lane][7];
      rd_plane[lane]  = use_plane + 2'(line_dz(int'(lane_step[lane][6:3])));
      rd_row[lane]    = use_row + ROW_W'(line_dy(int'(lane_step[lane][6:3])));
      rd_col[lane]    = use_col + {{(COL_W - 3){lane_step[lane][2]}}, lane_step[lane][2:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Line shift registers
  // ---------------------------------------------------------------------------
  logic             land_last;
  logic [LINES-1:0] line_request;

  assign completing = land_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_last <= 1'b0;
      complete  <= 1'b0;
    end else begin
      land_last <= busy && int'(step) == (prime_q ? PRIME_STEPS : COLUMN_STEPS) - 1;
      if (start)
        complete <= 1'b0;
      else if (land_last)
        complete <= 1'b1;
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++)
      line_request[line] = rd_valid[line_lane(line)] && lane_step[line_lane(line)][6:3] == 4'(line);
  end

  // Every cluster shifts its own copy of the lines under its own enable
  // flip-flops, so that no register or enable reaches across the die. The
  // enables have no reset because rd_valid is low in reset, and a priming
  // fetch rewrites every cell before its first use. Cells that no unit of a
  // cluster reads are removed from that copy in synthesis.
  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_cluster
    logic [LINES-1:0] shift;

    tech_copy_reg #(.WIDTH(LINES)) u_shift (
      .clk (clk),
      .d   (line_request),
      .q   (shift)
    );

    for (genvar line = 0; line < LINES; line++) begin : g_line
      localparam int LANE = line_lane(line);
      localparam int BASE = line_base(line);
      localparam int LAST = BASE + line_last(line) - line_first(line);

      for (genvar position = BASE; position <= LAST; position++) begin : g_cell
        cell_t next;

        if (position == LAST) begin : g_newest
          assign next = rd_cell[LANE];
        end else begin : g_older
          assign next = cells[cluster][position + 1];
        end

        tech_copy_reg_en #(.WIDTH(CELL_W)) u_cell (
          .clk    (clk),
          .enable (shift[line]),
          .d      (next),
          .q      (cells[cluster][position])
        );
      end
    end
  end

endmodule
