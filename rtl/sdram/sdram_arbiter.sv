// -----------------------------------------------------------------------------
// sdram_arbiter.sv
// Round-robin port arbiter, row split and segment queue
// -----------------------------------------------------------------------------
module sdram_arbiter
  import sdram_pkg::*;
#(
  parameter int N_PORTS = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            open,

  input  logic [N_PORTS-1:0]              request_valid,
  input  logic [N_PORTS-1:0]              request_write,
  input  logic [N_PORTS-1:0][ADDR_W-1:0]  request_addr,
  input  logic [N_PORTS-1:0][LEN_W-1:0]   request_len,
  output logic [N_PORTS-1:0]              request_take,

  input  logic [N_PORTS-1:0][COL_W:0]     write_words,
  input  logic [N_PORTS-1:0][COL_W:0]     read_words_held,
  input  logic [N_PORTS-1:0]              write_word_take,
  input  logic [N_PORTS-1:0]              read_word_push,

  output logic                            head_valid,
  output segment_t                        head,
  input  logic                            head_take,
  output logic                            queue_empty
);

  localparam int QUEUE_LOG2 = 3;
  localparam int QUEUE      = 1 << QUEUE_LOG2;

  // ---------------------------------------------------------------------------
  // Request heads
  // ---------------------------------------------------------------------------
  // Each port keeps the rest of its current request here while it goes out
  // one segment at a time.
  logic [N_PORTS-1:0]              held_valid;
  logic [N_PORTS-1:0]              held_write;
  logic [N_PORTS-1:0][ADDR_W-1:0]  held_addr;
  logic [N_PORTS-1:0][LEN_W-1:0]   held_left;
  logic [N_PORTS-1:0][LEN_W-1:0]   held_to_row_end;
  logic [N_PORTS-1:0][LEN_W-1:0]   read_unreserved;
  logic [N_PORTS-1:0][LEN_W-1:0]   reserved_write;

  logic [N_PORTS-1:0][LEN_W-1:0]   segment_length;
  logic [N_PORTS-1:0]              segment_last;
  logic [N_PORTS-1:0]              segment_write;
  logic [N_PORTS-1:0]              segment_valid;
  logic [N_PORTS-1:0][COL_W+1:0]   read_space;
  logic [N_PORTS-1:0][COL_W+1:0]   write_ready_words;
  logic [N_PORTS-1:0]              ready;
  logic [N_PORTS-1:0]              pick;
  logic                            enable;

  logic                            queue_room;
  logic [N_PORTS-1:0]              grant;
  logic                            granted;
  logic [N_PORTS-1:0]              grant_q;
  logic                            granted_q;
  logic [N_PORTS-1:0]              cooling;
  logic [N_PORTS-1:0]              cooling_late;

  // ---------------------------------------------------------------------------
  // Eligibility, two cycles ahead of the grant
  // ---------------------------------------------------------------------------
  // The first stage takes a snapshot of each port's next segment, its FIFO
  // level and its reservations, and the second compares them. Every word
  // moved after the snapshot either leaves the comparison unchanged or
  // makes it conservative. A grant after the snapshot does not, so a port
  // sits out the three cycles after each grant or new request: one for the
  // registered grant and two for the snapshot and compare. The result is
  // registered with that wait and this cycle's grant already applied, so
  // the round robin starts from a single flag per port (ready).
  //
  // The distance to the row end and the unreserved read space are kept as
  // registers beside the request head, so each snapshot figure is one
  // compare or one subtraction of registered values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_length    <= '0;
      segment_last      <= '0;
      segment_write     <= '0;
      segment_valid     <= '0;
      read_space        <= '0;
      write_ready_words <= '0;
      ready             <= '0;
    end else begin
      for (int p = 0; p < N_PORTS; p++) begin
        logic fits_row;

        fits_row = held_left[p] <= held_to_row_end[p];

        segment_length[p]    <= fits_row ? held_left[p] : held_to_row_end[p];
        segment_last[p]      <= fits_row;
        segment_write[p]     <= held_write[p];
        segment_valid[p]     <= held_valid[p];
        read_space[p]        <= (COL_W+2)'(read_unreserved[p]) - (COL_W+2)'(read_words_held[p]);
        write_ready_words[p] <= (COL_W+2)'(write_words[p]) - (COL_W+2)'(reserved_write[p]);

        ready[p] <= segment_valid[p] && !grant_q[p]
                    && (segment_write[p]
                        ? $signed(write_ready_words[p]) >= $signed((COL_W+2)'(segment_length[p]))
                        : $signed(read_space[p])        >= $signed((COL_W+2)'(segment_length[p])))
                    && !grant[p] && !request_take[p] && !cooling[p] && !cooling_late[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------
  // Ports above the last grant come first, then the lowest ready port. The
  // choice is made among ready ports alone, and open and queue_room gate it
  // afterwards, since they are common to every port.
  logic [N_PORTS-1:0] above_last;
  logic [N_PORTS-1:0] masked;
  logic [N_PORTS-1:0] grant_below;

  // The lowest set bit is isolated with an OR of the bits below it rather
  // than x & -x, which mapped to carry chains on the sdram_clk critical path.
  function automatic logic [N_PORTS-1:0] any_below(input logic [N_PORTS-1:0] bits);
    for (int p = 0; p < N_PORTS; p++) any_below[p] = |(bits & N_PORTS'((1 << p) - 1));
  endfunction

  // The bits below the grant come from masked and ready directly,
  // beside the grant rather than after it. A bit lies below the lowest set
  // bit exactly when it lies below any set bit.
  logic masked_any;

  assign enable      = open && queue_room;
  assign masked      = ready & above_last;
  assign masked_any  = masked != '0;
  assign pick        = masked_any ? (masked & ~any_below(masked)) : (ready & ~any_below(ready));
  assign grant       = pick & {N_PORTS{enable}};
  assign granted     = enable && ready != '0;
  assign grant_below = masked_any ? any_below(masked) : any_below(ready);

  // ---------------------------------------------------------------------------
  // Head and reservation update
  // ---------------------------------------------------------------------------
  // The grant is registered and takes effect in the next cycle, which keeps
  // the round robin apart from the queue write and the counters.
  assign request_take = request_valid & ~held_valid & ~grant_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid      <= '0;
      held_write      <= '0;
      held_addr       <= '0;
      held_left       <= '0;
      held_to_row_end <= '0;
      read_unreserved <= {N_PORTS{LEN_W'(COLUMNS)}};
      reserved_write  <= '0;
      grant_q         <= '0;
      granted_q       <= 1'b0;
      cooling         <= '0;
      cooling_late    <= '0;
      above_last      <= '1;
    end else begin
      if (granted) above_last <= grant_below;
      grant_q      <= grant;
      granted_q    <= granted;
      cooling      <= grant | request_take;
      cooling_late <= cooling;

      for (int p = 0; p < N_PORTS; p++) begin
        logic [LEN_W-1:0] read_returned;
        logic [LEN_W-1:0] write_kept;

        read_returned = read_unreserved[p] + LEN_W'(read_word_push[p]);
        write_kept    = reserved_write[p]  - LEN_W'(write_word_take[p]);

        if (grant_q[p] && !held_write[p]) read_unreserved[p] <= read_returned - segment_length[p];
        else                            read_unreserved[p] <= read_returned;

        if (grant_q[p] && held_write[p])  reserved_write[p] <= write_kept + segment_length[p];
        else                            reserved_write[p] <= write_kept;

        // A segment other than the last ends on a row boundary, so the rest
        // of the request starts a whole row from the row end.
        if (request_take[p]) begin
          held_valid[p]      <= 1'b1;
          held_write[p]      <= request_write[p];
          held_addr[p]       <= request_addr[p];
          held_left[p]       <= LEN_W'(request_len[p]) + 1'b1;
          held_to_row_end[p] <= LEN_W'(COLUMNS) - LEN_W'(request_addr[p][COL_W-1:0]);
        end else if (grant_q[p]) begin
          held_valid[p]      <= !segment_last[p];
          held_addr[p]       <= held_addr[p] + ADDR_W'(segment_length[p]);
          held_left[p]       <= held_left[p] - segment_length[p];
          held_to_row_end[p] <= LEN_W'(COLUMNS);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment queue
  // ---------------------------------------------------------------------------
  segment_t               queue [QUEUE];
  logic [QUEUE_LOG2:0]    queue_write;
  logic [QUEUE_LOG2:0]    queue_read;
  logic [QUEUE_LOG2:0]    queue_count;
  logic [QUEUE_LOG2:0]    queue_count_next;
  segment_t               granted_segment;
  logic [ADDR_W-1:0]      granted_address;

  // The registered grant is one-hot and selects the port's fields with an
  // AND-OR, which keeps the port number off the round robin.
  logic              granted_write;
  logic              granted_last;
  logic [2:0]        granted_port;
  logic [LEN_W-1:0]  granted_length;

  always_comb begin
    granted_address = '0;
    granted_write   = 1'b0;
    granted_last    = 1'b0;
    granted_port    = '0;
    granted_length  = '0;
    for (int p = 0; p < N_PORTS; p++) begin
      granted_address = granted_address | (held_addr[p] & {ADDR_W{grant_q[p]}});
      granted_write   = granted_write   | (held_write[p] && grant_q[p]);
      granted_last    = granted_last    | (segment_last[p] && grant_q[p]);
      granted_port    = granted_port    | (3'(p) & {3{grant_q[p]}});
      granted_length  = granted_length  | (segment_length[p] & {LEN_W{grant_q[p]}});
    end

    granted_segment        = '0;
    granted_segment.port   = granted_port;
    granted_segment.write  = granted_write;
    granted_segment.last   = granted_last;
    granted_segment.bank   = granted_address[ADDR_W-1 -: BANK_W];
    granted_segment.row    = granted_address[COL_W +: ROW_W];
    granted_segment.column = granted_address[COL_W-1:0];
    granted_segment.length = granted_length;
  end

  // The engine reads its head from a register in front of the queue, and a
  // second register behind it holds the next segment. A take only moves
  // next into head. The next register refills from registered state alone,
  // so head_take never reaches the queue pointers, count or room.
  segment_t            head_register;
  segment_t            next_register;
  logic                head_full;
  logic                next_full;
  logic                head_move;
  logic                next_load;

  assign head_move        = next_full && (!head_full || head_take);
  assign next_load        = !next_full && queue_count != '0;
  assign queue_count_next = queue_count + (QUEUE_LOG2+1)'(granted_q) - (QUEUE_LOG2+1)'(next_load);
  assign queue_empty      = !head_full && !next_full && queue_count == '0;
  assign head_valid       = head_full;
  assign head             = head_register;

  // Room is registered from the next count and leaves two entries spare,
  // for the grant being made and the registered one being written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_room  <= 1'b0;
      head_full   <= 1'b0;
      next_full   <= 1'b0;
    end else begin
      if (granted_q) queue_write <= queue_write + 1'b1;
      if (next_load) queue_read  <= queue_read + 1'b1;
      queue_count <= queue_count_next;
      queue_room  <= queue_count_next <= (QUEUE_LOG2+1)'(granted ? QUEUE - 3 : QUEUE - 2);

      if (head_move)      head_full <= 1'b1;
      else if (head_take) head_full <= 1'b0;

      if (next_load)      next_full <= 1'b1;
      else if (head_move) next_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (granted_q) queue[queue_write[QUEUE_LOG2-1:0]] <= granted_segment;
    if (next_load) next_register <= queue[queue_read[QUEUE_LOG2-1:0]];
    if (head_move) head_register <= next_register;
  end

endmodule
