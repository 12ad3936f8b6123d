// -----------------------------------------------------------------------------
// host_parser.sv
// Host request parser, register bus master and SDRAM access
// -----------------------------------------------------------------------------
module host_parser
  import host_link_pkg::*;
#(
  parameter int ANSWER_FREE_W  = 10,
  parameter bit TRACE_PRESENT  = 1'b0,
  parameter bit MEMORY_PRESENT = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     link_down,

  // Receive stream
  input  logic                     rx_valid,
  output logic                     rx_ready,
  input  logic [31:0]              rx_data,

  // Register bus
  output logic                     bus_valid,
  output logic                     bus_write,
  output logic [5:0]               bus_index,
  output logic [31:0]              bus_write_data,
  input  logic                     bus_ready,
  input  logic [31:0]              bus_read_data,
  input  logic                     control_busy,

  // Retained block
  output logic [23:0]              query_first,
  output logic [23:0]              query_last,
  input  logic                     query_refused,
  output logic                     write_open,
  output logic                     write_close,
  output logic                     write_good,

  // Core memory port
  output logic                     mem_cmd_valid,
  input  logic                     mem_cmd_ready,
  output logic                     mem_cmd_write,
  output logic [23:0]              mem_cmd_addr,
  output logic [9:0]               mem_cmd_len,
  output logic                     mem_wr_valid,
  input  logic                     mem_wr_ready,
  output logic [31:0]              mem_wr_data,
  input  logic                     mem_rd_valid,
  input  logic [31:0]              mem_rd_data,
  input  logic                     mem_wr_done,

  // Trace buffer words
  output logic                     trace_read_valid,
  output logic [14:0]              trace_read_index,
  input  logic                     trace_read_data_valid,
  input  logic [31:0]              trace_read_data,

  // Answers to the transmit side
  output logic                     answer_valid,
  input  logic                     answer_ready,
  output logic [7:0]               answer_type,
  output logic [7:0]               answer_tag,
  output logic [10:0]              answer_length,
  output logic [31:0]              answer_info,
  output logic                     answer_data_valid,
  output logic [31:0]              answer_data,
  input  logic [ANSWER_FREE_W-1:0] answer_free,

  output logic                     header_error,
  output logic                     payload_error
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    HUNT, HEADER, INFO, HEADER_CRC,
    REG_PAYLOAD, REG_CHECK, REG_APPLY, REG_SETTLE, REG_READ,
    MEM_PAYLOAD, MEM_CHECK, MEM_FINISH, MEM_READ, TRACE_READ,
    SKIP, ANSWER
  } state_t;

  state_t      state;
  state_t      after_answer;
  logic [31:0] header_word;
  logic [31:0] address;
  logic [10:0] count;
  logic [31:0] crc;
  logic        good;
  logic        aborted;
  logic        described;

  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [10:0] length;
  logic        word_taken;
  logic [31:0] crc_next;
  logic        header_range_ok;
  logic        last_word;

  assign opcode     = header_word[31:24];
  assign tag        = header_word[23:16];
  assign length     = header_word[10:0];
  assign word_taken = rx_valid && rx_ready;
  assign crc_next   = crc32_word(crc, rx_data);
  assign last_word  = count == length - 1'b1;

  assign query_first = address[23:0];
  assign query_last  = address[23:0] + 24'(length) - 1'b1;

  // ---------------------------------------------------------------------------
  // Header range check
  // ---------------------------------------------------------------------------
  logic [32:0] end_address;

  assign end_address = {1'b0, address} + 33'(length);

  always_comb begin
    header_range_ok = header_word[15:11] == '0 && length != '0 && length <= 11'(MAX_LENGTH);
    case (opcode)
      OP_REG_WR:   header_range_ok = header_range_ok && length <= 11'(REG_WR_MAX)
                                     && end_address <= 33'(REGISTERS);
      OP_REG_RD:   header_range_ok = header_range_ok && end_address <= 33'(REGISTERS);
      OP_MEM_WR,
      OP_MEM_RD:   header_range_ok = header_range_ok && end_address <= 33'(SDRAM_WORDS);
      OP_TRACE_RD: header_range_ok = header_range_ok && end_address <= 33'(TRACE_WORDS);
      default:     header_range_ok = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register write buffer
  // ---------------------------------------------------------------------------
  // Register writes wait here until the payload CRC has passed.
  logic [31:0] register_buffer [REG_WR_MAX];

  always_ff @(posedge clk) begin
    if (state == REG_PAYLOAD && word_taken) register_buffer[count[3:0]] <= rx_data;
  end

  // ---------------------------------------------------------------------------
  // SDRAM write chunks
  // ---------------------------------------------------------------------------
  // Payload words collect in the chunk FIFO, and a write command goes out only
  // when its whole chunk is there, so the SDRAM port never waits on the host.
  logic        chunk_in_valid;
  logic        chunk_in_ready;
  logic        chunk_out_valid;
  logic        chunk_out_ready;
  logic [31:0] chunk_out_data;
  logic        chunk_flush;
  logic        flushed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  chunk_free;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] write_remaining;
  logic [23:0] write_address;
  logic [10:0] unassigned;
  logic [8:0]  stream_left;
  logic        streaming;
  logic [2:0]  writes_in_flight;
  logic [10:0] write_chunk;
  logic        write_command;
  logic        writer_idle;
  logic        mem_cmd_read_phase;

  host_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (9)
  ) u_chunk_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (chunk_flush),
    .in_valid  (chunk_in_valid),
    .in_ready  (chunk_in_ready),
    .in_data   (rx_data),
    .out_valid (chunk_out_valid),
    .out_ready (chunk_out_ready),
    .out_data  (chunk_out_data),
    .free      (chunk_free)
  );

  assign chunk_in_valid  = state == MEM_PAYLOAD && rx_valid && !link_down;
  assign write_chunk     = write_remaining > 11'(CHUNK) ? 11'(CHUNK) : write_remaining;
  assign write_command   = !streaming && write_remaining != '0 && unassigned >= write_chunk;
  assign chunk_out_ready = streaming && mem_wr_ready;
  assign writer_idle     = !streaming && write_remaining == '0 && writes_in_flight == '0;
  assign chunk_flush     = state == MEM_FINISH && aborted && !streaming && !flushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_remaining  <= '0;
      write_address    <= '0;
      unassigned       <= '0;
      stream_left      <= '0;
      streaming        <= 1'b0;
      writes_in_flight <= '0;
    end else begin
      if (state == HEADER_CRC && word_taken && rx_data == ~crc && header_range_ok
          && opcode == OP_MEM_WR && !query_refused) begin
        write_remaining <= length;
        write_address   <= address[23:0];
        unassigned      <= '0;
      end else if (chunk_flush) begin
        write_remaining <= '0;
        unassigned      <= '0;
      end else begin
        if (write_command && mem_cmd_ready && !mem_cmd_read_phase) begin
          write_remaining <= write_remaining - write_chunk;
          write_address   <= write_address + 24'(write_chunk);
          unassigned      <= unassigned - write_chunk + 11'(chunk_in_valid && chunk_in_ready);
          stream_left     <= 9'(write_chunk - 1'b1);
          streaming       <= 1'b1;
        end else if (chunk_in_valid && chunk_in_ready) begin
          unassigned <= unassigned + 1'b1;
        end
      end

      if (streaming && chunk_out_valid && mem_wr_ready) begin
        stream_left <= stream_left - 1'b1;
        if (stream_left == '0) streaming <= 1'b0;
      end

      writes_in_flight <= writes_in_flight
                          + 3'(write_command && mem_cmd_ready && !mem_cmd_read_phase)
                          - 3'(mem_wr_done && writes_in_flight != '0);
    end
  end

  assign mem_wr_valid = streaming && chunk_out_valid;
  assign mem_wr_data  = chunk_out_data;

  // ---------------------------------------------------------------------------
  // SDRAM and trace reads
  // ---------------------------------------------------------------------------
  // A read is requested only when the answer FIFO has room for it and for
  // every word still on its way, since read data cannot be held back. SDRAM
  // reads go by chunks and trace reads by single words.
  logic [10:0] read_remaining;
  logic [10:0] read_expected;
  logic [10:0] read_in_flight;
  logic [23:0] read_address;
  logic [10:0] read_chunk;
  logic        read_command;
  logic        read_issued;
  logic [10:0] read_issued_words;
  logic        trace_phase;
  logic        word_returned;

  assign mem_cmd_read_phase = state == MEM_READ;
  assign trace_phase        = state == TRACE_READ;
  assign read_chunk   = trace_phase ? 11'd1
                      : read_remaining > 11'(CHUNK) ? 11'(CHUNK) : read_remaining;
  assign read_command = (mem_cmd_read_phase || trace_phase) && described && read_remaining != '0
                        && 12'(answer_free) >= 12'(read_in_flight) + 12'(read_chunk);
  assign read_issued  = read_command && (trace_phase || mem_cmd_ready);
  assign read_issued_words = read_issued ? read_chunk : 11'd0;
  assign word_returned = trace_phase ? trace_read_data_valid : mem_rd_valid;

  assign trace_read_valid = trace_phase && read_command;
  assign trace_read_index = read_address[14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_remaining <= '0;
      read_expected  <= '0;
      read_in_flight <= '0;
      read_address   <= '0;
    end else begin
      if (state == HEADER_CRC && word_taken && rx_data == ~crc && header_range_ok
          && (opcode == OP_MEM_RD || opcode == OP_TRACE_RD)) begin
        read_remaining <= length;
        read_expected  <= length;
        read_address   <= address[23:0];
      end else if (read_issued) begin
        read_remaining <= read_remaining - read_chunk;
        read_address   <= read_address + 24'(read_chunk);
      end
      if (word_returned && read_expected != '0) read_expected <= read_expected - 1'b1;
      read_in_flight <= read_in_flight + read_issued_words
                        - 11'(word_returned && read_in_flight != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Memory port command
  // ---------------------------------------------------------------------------
  assign mem_cmd_valid = mem_cmd_read_phase ? read_command : write_command;
  assign mem_cmd_write = !mem_cmd_read_phase;
  assign mem_cmd_addr  = mem_cmd_read_phase ? read_address : write_address;
  assign mem_cmd_len   = mem_cmd_read_phase ? 10'(read_chunk - 1'b1) : 10'(write_chunk - 1'b1);

  // ---------------------------------------------------------------------------
  // Answers
  // ---------------------------------------------------------------------------
  logic [7:0]  pending_type;
  logic [31:0] pending_info;

  always_comb begin
    answer_valid  = 1'b0;
    answer_type   = pending_type;
    answer_tag    = tag;
    answer_length = '0;
    answer_info   = pending_info;
    case (state)
      ANSWER: answer_valid = 1'b1;
      REG_READ: begin
        answer_valid  = !described && 12'(answer_free) >= 12'(length);
        answer_type   = TY_REG_DATA;
        answer_length = length;
        answer_info   = address;
      end
      MEM_READ, TRACE_READ: begin
        answer_valid  = !described;
        answer_type   = trace_phase ? TY_TRACE_DATA : TY_MEM_DATA;
        answer_length = length;
        answer_info   = address;
      end
      default: ;
    endcase
  end

  always_comb begin
    case (state)
      REG_READ: begin
        answer_data_valid = described && bus_valid && bus_ready;
        answer_data       = bus_read_data;
      end
      TRACE_READ: begin
        answer_data_valid = trace_read_data_valid && read_expected != '0;
        answer_data       = trace_read_data;
      end
      default: begin
        answer_data_valid = mem_rd_valid && read_expected != '0;
        answer_data       = mem_rd_data;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------
  assign bus_valid      = (state == REG_APPLY) || (state == REG_READ && described);
  assign bus_write      = state == REG_APPLY;
  assign bus_index      = address[5:0] + count[5:0];
  assign bus_write_data = register_buffer[count[3:0]];

  // ---------------------------------------------------------------------------
  // Receive handshake
  // ---------------------------------------------------------------------------
  always_comb begin
    case (state)
      HUNT, HEADER, INFO, HEADER_CRC,
      REG_PAYLOAD, REG_CHECK, MEM_CHECK, SKIP: rx_ready = 1'b1;
      MEM_PAYLOAD:                             rx_ready = chunk_in_ready;
      default:                                 rx_ready = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= HUNT;
      after_answer  <= HUNT;
      header_word   <= '0;
      address       <= '0;
      count         <= '0;
      crc           <= CRC_INIT;
      good          <= 1'b0;
      aborted       <= 1'b0;
      flushed       <= 1'b0;
      described     <= 1'b0;
      pending_type  <= '0;
      pending_info  <= '0;
      write_open    <= 1'b0;
      write_close   <= 1'b0;
      write_good    <= 1'b0;
      header_error  <= 1'b0;
      payload_error <= 1'b0;
    end else begin
      write_open    <= 1'b0;
      write_close   <= 1'b0;
      header_error  <= 1'b0;
      payload_error <= 1'b0;

      case (state)
        HUNT: begin
          crc <= CRC_INIT;
          if (word_taken && rx_data == SYNC_WORD) state <= HEADER;
        end

        HEADER: begin
          if (word_taken) begin
            header_word <= rx_data;
            crc         <= crc_next;
            state       <= INFO;
          end
        end

        INFO: begin
          if (word_taken) begin
            address <= rx_data;
            crc     <= crc_next;
            state   <= HEADER_CRC;
          end
        end

        // Nothing is acted on before the header CRC and the range have passed.
        HEADER_CRC: begin
          if (word_taken) begin
            count     <= '0;
            crc       <= CRC_INIT;
            described <= 1'b0;
            aborted   <= 1'b0;
            flushed   <= 1'b0;
            if (rx_data != ~crc || !header_range_ok) begin
              header_error <= 1'b1;
              state        <= HUNT;
            end else begin
              case (opcode)
                OP_REG_WR: state <= REG_PAYLOAD;
                OP_REG_RD: state <= REG_READ;
                OP_MEM_RD: begin
                  if (MEMORY_PRESENT) begin
                    state <= MEM_READ;
                  end else begin
                    pending_type <= TY_WR_NACK;
                    pending_info <= NACK_ABSENT;
                    after_answer <= HUNT;
                    state        <= ANSWER;
                  end
                end
                OP_TRACE_RD: begin
                  if (TRACE_PRESENT) begin
                    state <= TRACE_READ;
                  end else begin
                    pending_type <= TY_WR_NACK;
                    pending_info <= NACK_ABSENT;
                    after_answer <= HUNT;
                    state        <= ANSWER;
                  end
                end
                OP_MEM_WR: begin
                  if (!MEMORY_PRESENT) begin
                    pending_type <= TY_WR_NACK;
                    pending_info <= NACK_ABSENT;
                    after_answer <= SKIP;
                    state        <= ANSWER;
                  end else if (query_refused) begin
                    pending_type <= TY_WR_NACK;
                    pending_info <= NACK_REFUSED;
                    after_answer <= SKIP;
                    state        <= ANSWER;
                  end else begin
                    write_open <= 1'b1;
                    state      <= MEM_PAYLOAD;
                  end
                end
                default: state <= HUNT;
              endcase
            end
          end
        end

        REG_PAYLOAD: begin
          if (word_taken) begin
            crc   <= crc_next;
            count <= count + 1'b1;
            if (last_word) state <= REG_CHECK;
          end
        end

        REG_CHECK: begin
          if (word_taken) begin
            count        <= '0;
            after_answer <= HUNT;
            if (rx_data == ~crc) begin
              state <= REG_APPLY;
            end else begin
              payload_error <= 1'b1;
              pending_type  <= TY_WR_NACK;
              pending_info  <= NACK_PAYLOAD_CRC;
              state         <= ANSWER;
            end
          end
        end

        REG_APPLY: begin
          if (bus_ready) begin
            count <= count + 1'b1;
            if (last_word) state <= REG_SETTLE;
          end
        end

        // START and RESUME are decided a few cycles after the CTRL write,
        // and the acknowledge waits for the decision.
        REG_SETTLE: begin
          if (!control_busy) begin
            pending_type <= TY_WR_ACK;
            pending_info <= address;
            after_answer <= HUNT;
            state        <= ANSWER;
          end
        end

        REG_READ: begin
          if (!described) begin
            if (answer_valid && answer_ready) described <= 1'b1;
          end else if (bus_ready) begin
            count <= count + 1'b1;
            if (last_word) state <= HUNT;
          end
        end

        MEM_PAYLOAD: begin
          if (word_taken) begin
            crc   <= crc_next;
            count <= count + 1'b1;
            if (last_word) state <= MEM_CHECK;
          end
        end

        MEM_CHECK: begin
          if (word_taken) begin
            good  <= rx_data == ~crc;
            state <= MEM_FINISH;
            if (rx_data != ~crc) payload_error <= 1'b1;
          end
        end

        // A write is answered only when every chunk is in SDRAM.
        MEM_FINISH: begin
          if (chunk_flush) flushed <= 1'b1;
          if (writer_idle && (!aborted || flushed)) begin
            write_close  <= 1'b1;
            write_good   <= good && !aborted;
            pending_info <= good ? address : NACK_PAYLOAD_CRC;
            pending_type <= good ? TY_WR_ACK : TY_WR_NACK;
            after_answer <= HUNT;
            if (aborted) state <= HUNT;
            else         state <= ANSWER;
          end
        end

        MEM_READ, TRACE_READ: begin
          if (!described) begin
            if (answer_valid && answer_ready) described <= 1'b1;
          end else if (read_remaining == '0 && read_expected == '0) begin
            state <= HUNT;
          end
        end

        SKIP: begin
          if (word_taken) begin
            count <= count + 1'b1;
            if (count == length) state <= HUNT;
          end
        end

        ANSWER: begin
          if (answer_ready) state <= after_answer;
        end

        default: state <= HUNT;
      endcase

      // A loss of the host side ends the packet being received. A write that
      // has started is closed as incomplete once its issued chunks are done.
      if (link_down) begin
        case (state)
          HEADER, INFO, HEADER_CRC, REG_PAYLOAD, REG_CHECK, SKIP: state <= HUNT;
          MEM_PAYLOAD, MEM_CHECK: begin
            aborted <= 1'b1;
            good    <= 1'b0;
            state   <= MEM_FINISH;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
