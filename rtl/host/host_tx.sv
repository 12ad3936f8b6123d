// -----------------------------------------------------------------------------
// host_tx.sv
// Answer and copy-out queues, packet framing, transmit arbiter
// -----------------------------------------------------------------------------
module host_tx
  import host_if_pkg::*;
  import host_link_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                link_down,

  // Answers from the parser
  input  logic                answer_valid,
  output logic                answer_ready,
  input  logic [7:0]          answer_type,
  input  logic [7:0]          answer_tag,
  input  logic [10:0]         answer_length,
  input  logic [31:0]         answer_info,
  input  logic                answer_data_valid,
  input  logic [31:0]         answer_data,
  output logic [9:0]          answer_free,

  // Copy-out from the stencil engine
  input  copy_word_t          copy,
  output logic                copy_ready,
  input  logic [SEQ_W-1:0]    latched_seq,

  // Status event owed by the retained block
  input  logic                event_owed,
  output logic                event_take,
  input  logic [31:0]         event_info,

  // Words to the speed bridge
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic [31:0]         tx_data,

  // Copy-out discarded
  output logic                cut,
  output logic [TILE_W-1:0]   cut_tile,
  output logic [SEQ_W-1:0]    cut_seq
);

  // ---------------------------------------------------------------------------
  // Answer queue
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]  packet_type;
    logic [7:0]  tag;
    logic [10:0] length;
    logic [31:0] info;
  } descriptor_t;

  descriptor_t answer_slot;
  logic        answer_held;
  logic        answer_take;
  logic        answer_out_valid;
  logic        answer_out_ready;
  logic [31:0] answer_out_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        answer_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  assign answer_ready = !answer_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_held <= 1'b0;
      answer_slot <= '0;
    end else if (answer_valid && answer_ready) begin
      answer_held <= 1'b1;
      answer_slot <= '{answer_type, answer_tag, answer_length, answer_info};
    end else if (answer_take) begin
      answer_held <= 1'b0;
    end
  end

  host_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (9)
  ) u_answer_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (answer_data_valid),
    .in_ready  (answer_in_ready),
    .in_data   (answer_data),
    .out_valid (answer_out_valid),
    .out_ready (answer_out_ready),
    .out_data  (answer_out_data),
    .free      (answer_free)
  );

  // ---------------------------------------------------------------------------
  // Copy-out queue
  // ---------------------------------------------------------------------------
  // Whether a packet is queued or dropped is decided at its first word, and
  // the decision holds to its last word even if the link returns meanwhile.
  descriptor_t copy_slot [2];
  logic        copy_head;
  logic        copy_tail;
  logic [1:0]  copy_held;
  logic        copy_take;
  logic        copy_in_ready;
  logic        copy_out_valid;
  logic        copy_out_ready;
  logic [31:0] copy_out_data;
  logic        copy_in_packet;
  logic        copy_dropping;
  logic        copy_drop_now;
  logic        copy_accept;
  logic        input_cut;
  descriptor_t copy_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  copy_free;
  /* verilator lint_on UNUSEDSIGNAL */

  assign copy_drop_now = copy_in_packet ? copy_dropping : link_down;
  assign copy_ready    = copy_drop_now
                      || (copy_in_ready && (!copy.first || copy_held != 2'd2));
  assign copy_accept   = copy.valid && copy_ready && !copy_drop_now;
  assign input_cut     = copy.valid && copy.first && copy_ready && copy_drop_now && !copy_in_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_in_packet <= 1'b0;
      copy_dropping  <= 1'b0;
      copy_tail      <= 1'b0;
      copy_head      <= 1'b0;
      copy_held      <= '0;
    end else begin
      if (copy.valid && copy_ready) begin
        if (copy.first && !copy_in_packet) copy_dropping <= link_down;
        copy_in_packet <= !copy.last;
      end
      if (copy_accept && copy.first) copy_tail <= !copy_tail;
      if (copy_take) copy_head <= !copy_head;
      copy_held <= copy_held + 2'(copy_accept && copy.first) - 2'(copy_take);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_accept && copy.first) begin
      copy_slot[copy_tail] <= '{TY_COPY, 8'd0, copy.length, {latched_seq, 8'd0, copy.tile}};
    end
  end

  assign copy_next = copy_slot[copy_head];

  host_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (9)
  ) u_copy_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (copy_accept),
    .in_ready  (copy_in_ready),
    .in_data   (copy.data),
    .out_valid (copy_out_valid),
    .out_ready (copy_out_ready),
    .out_data  (copy_out_data),
    .free      (copy_free)
  );

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE, SYNC, HEADER, INFO, HEADER_CRC, PAYLOAD, PAYLOAD_CRC, FLUSH
  } state_t;

  typedef enum logic [1:0] {FROM_ANSWER, FROM_COPY, FROM_EVENT} source_t;

  state_t      state;
  source_t     source;
  descriptor_t packet;
  logic [10:0] left;
  logic [31:0] crc;
  logic        discard;
  logic        copy_last;
  logic        step;
  logic        source_valid;
  logic [31:0] source_data;
  logic [31:0] header_word;
  logic        packet_cut;
  logic        in_packet;
  logic        run_due;
  logic        run_hold;
  logic [10:0] run_left;

  assign in_packet   = state != IDLE && state != FLUSH;
  assign header_word = {packet.packet_type, packet.tag, 5'd0, packet.length};
  assign source_valid = source == FROM_COPY ? copy_out_valid : answer_out_valid;
  assign source_data  = source == FROM_COPY ? copy_out_data  : answer_out_data;

  always_comb begin
    case (state)
      FLUSH:       tx_data = FILLER_WORD;
      SYNC:        tx_data = SYNC_WORD;
      HEADER:      tx_data = header_word;
      INFO:        tx_data = packet.info;
      HEADER_CRC:  tx_data = ~crc;
      PAYLOAD:     tx_data = source_data;
      PAYLOAD_CRC: tx_data = ~crc;
      default:     tx_data = '0;
    endcase
  end

  // A word moves on when the bridge takes it, or at once while the packet is
  // being discarded.
  assign tx_valid = state != IDLE && !discard && !link_down && (state != PAYLOAD || source_valid);
  assign step     = in_packet && (state != PAYLOAD || source_valid) && (tx_ready || discard || link_down);

  assign answer_out_ready = state == PAYLOAD && source == FROM_ANSWER && step;
  assign copy_out_ready   = state == PAYLOAD && source == FROM_COPY && step;

  // While the link is down the queues are still taken, to discard them. With
  // the link open no packet starts until the run is complete. The EVENT is
  // taken only with the link open, since one framed while it is down would be
  // discarded and never sent again.
  assign run_hold    = run_due && !link_down;
  assign event_take  = state == IDLE && event_owed && !link_down && !run_due;
  assign answer_take = state == IDLE && !run_hold && !event_take && answer_held
                       && !(copy_held != '0 && !copy_last);
  assign copy_take   = state == IDLE && !run_hold && !event_take && copy_held != '0 && !answer_take;

  // A queued copy packet is cut when the link is lost while it is sent or
  // before it starts. It is older than any word at the input, so it takes
  // precedence when both are cut in one cycle.
  logic        start_cut;
  logic        running_cut;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] cut_info;
  /* verilator lint_on UNUSEDSIGNAL */

  assign start_cut   = copy_take && link_down;
  assign running_cut = source == FROM_COPY && in_packet && !discard && link_down;
  assign packet_cut  = start_cut || running_cut;
  assign cut_info    = start_cut ? copy_next.info : packet.info;
  assign cut         = input_cut || packet_cut;
  assign cut_tile    = packet_cut ? cut_info[TILE_W-1:0] : copy.tile;
  assign cut_seq     = packet_cut ? cut_info[31:24] : latched_seq;

  // ---------------------------------------------------------------------------
  // Flush run
  // ---------------------------------------------------------------------------
  // Only words that the bridge takes with the link open count, because
  // tx_ready includes core_open. Any close, and the core reset that leaves
  // the framer in FLUSH, restarts the run from zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_due  <= 1'b1;
      run_left <= 11'(FLUSH_WORDS);
    end else if (link_down) begin
      run_due  <= 1'b1;
      run_left <= 11'(FLUSH_WORDS);
    end else if (state == FLUSH && tx_ready) begin
      run_left <= run_left - 1'b1;
      if (run_left == 11'd1) run_due <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet framing
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= FLUSH;
      source        <= FROM_ANSWER;
      packet        <= '0;
      left          <= '0;
      crc           <= CRC_INIT;
      discard       <= 1'b0;
      copy_last     <= 1'b0;
    end else begin
      if (in_packet && link_down) discard <= 1'b1;

      case (state)
        // The queues are discarded in IDLE while the link is down, and the run
        // waits for it to open.
        FLUSH: if (link_down || (tx_ready && run_left == 11'd1)) state <= IDLE;

        IDLE: begin
          crc     <= CRC_INIT;
          discard <= link_down;
          if (run_hold) begin
            state <= FLUSH;
          end else if (event_take) begin
            source <= FROM_EVENT;
            packet <= '{TY_EVENT, 8'd0, 11'd0, event_info};
            state  <= SYNC;
          end else if (answer_take) begin
            source    <= FROM_ANSWER;
            packet    <= answer_slot;
            copy_last <= 1'b0;
            state     <= SYNC;
          end else if (copy_take) begin
            source    <= FROM_COPY;
            packet    <= copy_next;
            copy_last <= 1'b1;
            state     <= SYNC;
          end
        end

        SYNC: if (step) state <= HEADER;

        HEADER, INFO: begin
          if (step) begin
            crc <= crc32_word(crc, tx_data);
            if (state == HEADER) state <= INFO;
            else                 state <= HEADER_CRC;
          end
        end

        HEADER_CRC: begin
          if (step) begin
            crc   <= CRC_INIT;
            left  <= packet.length;
            if (packet.length == '0) state <= IDLE;
            else                     state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (step) begin
            crc  <= crc32_word(crc, tx_data);
            left <= left - 1'b1;
            if (left == 11'd1) state <= PAYLOAD_CRC;
          end
        end

        PAYLOAD_CRC: if (step) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

endmodule
