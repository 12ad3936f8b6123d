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

  localparam int PRIME_STEPS  = 10;
  localparam int COLUMN_STEPS = 4;

  // ---------------------------------------------------------------------------
  // Fetch schedule
  // ---------------------------------------------------------------------------
  // Entry bits are valid (7), line (6:3) and dx (2:0)
  function automatic logic [7:0] read_of(input logic [3:0] line, input logic [2:0] dx);
    return {1'b1, line, dx};
  endfunction

  localparam logic [7:0] IDLE = 8'h00;

  // The lanes of one step must address rows j + dy in different row groups
  // (dy mod 4), and a line's cells are read oldest first so that the shifts
  // leave the line in order. Every priming step reads one of the ten dy = 0
  // cells, so the priming fetch cannot be shorter than ten steps.
  localparam logic [7:0] PRIME_ORDER [PRIME_STEPS][LANES] = '{
    '{read_of(0, -1), read_of(3, 0),  read_of(7, 0)},
    '{read_of(0, 0),  read_of(3, 1),  read_of(8, 0)},
    '{read_of(0, 1),  read_of(4, 0),  IDLE},
    '{read_of(0, 2),  read_of(5, 0),  IDLE},
    '{read_of(1, -1), read_of(2, -1), IDLE},
    '{read_of(1, 0),  read_of(2, 0),  IDLE},
    '{read_of(1, 1),  read_of(2, 1),  IDLE},
    '{IDLE,           IDLE,           read_of(6, 0)},
    '{IDLE,           IDLE,           read_of(6, 1)},
    '{IDLE,           IDLE,           read_of(9, 0)}
  };

  localparam logic [7:0] COLUMN_ORDER [COLUMN_STEPS][LANES] = '{
    '{read_of(1, 1),  read_of(3, 1),  read_of(6, 1)},
    '{IDLE,           read_of(2, 1),  read_of(7, 0)},
    '{IDLE,           read_of(4, 0),  read_of(9, 0)},
    '{read_of(0, 2),  read_of(5, 0),  read_of(8, 0)}
  };

  function automatic logic [7:0] schedule(input logic [1:0] lane, input logic [3:0] step, input logic full);
    if (full)
      return (int'(step) < PRIME_STEPS) ? PRIME_ORDER[step][lane] : IDLE;
    else
      return (int'(step) < COLUMN_STEPS) ? COLUMN_ORDER[step[1:0]][lane] : IDLE;
  endfunction

  // Schedule check
`ifndef SYNTHESIS
  function automatic int order_faults(input logic [7:0] order [LANES], input bit full, inout int progress [LINES]);
    int faults;
    faults = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (order[lane][7]) begin
        int line;
        line = int'(order[lane][6:3]);
        if (line >= LINES || line_lane(line) != lane)
          faults++;
        else if (int'(signed'(order[lane][2:0])) != (full ? progress[line] : line_last(line)))
          faults++;
        else
          progress[line]++;

        for (int other = lane + 1; other < LANES; other++)
          if (order[other][7] && int'(order[other][6:3]) < LINES &&
              ((line_dy(line) - line_dy(int'(order[other][6:3]))) & 3) == 0)
            faults++;
      end
    end
    return faults;
  endfunction

  initial begin
    int next_dx [LINES];
    int reads   [LINES];
    int faults;

    faults = 0;
    for (int line = 0; line < LINES; line++)
      next_dx[line] = line_first(line);
    for (int step = 0; step < PRIME_STEPS; step++)
      faults += order_faults(PRIME_ORDER[step], 1'b1, next_dx);
    for (int line = 0; line < LINES; line++)
      if (next_dx[line] != line_last(line) + 1)
        faults++;

    for (int line = 0; line < LINES; line++)
      reads[line] = 0;
    for (int step = 0; step < COLUMN_STEPS; step++)
      faults += order_faults(COLUMN_ORDER[step], 1'b0, reads);
    for (int line = 0; line < LINES; line++)
      if (reads[line] != 1)
        faults++;

    assert (faults == 0)
      else $fatal(1, "register stencil fetch orders break %0d rules", faults);
  end
`endif

  // ---------------------------------------------------------------------------
  // Step counter and position
  // ---------------------------------------------------------------------------
  logic [3:0]       step;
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
      step    <= 4'd1;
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
  logic [3:0]       use_step;
  logic [1:0]       use_plane;
  logic [ROW_W-1:0] use_row;
  logic [COL_W-1:0] use_col;
  logic [7:0]       lane_step [LANES];

  assign use_prime = start ? prime : prime_q;
  assign use_step  = start ? 4'd0  : step;
  assign use_plane = start ? plane : plane_q;
  assign use_row   = start ? row   : row_q;
  assign use_col   = start ? col   : col_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_step[lane] = schedule(2'(lane), use_step, use_prime);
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
