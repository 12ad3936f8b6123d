// -----------------------------------------------------------------------------
// trace_capture.sv
// Triggered event trace, 6,144 entries in 24 EBR
// -----------------------------------------------------------------------------
module trace_capture
  import trace_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Event sources
  input  logic [SOURCES-1:0]            event_valid,
  input  logic [SOURCES-1:0][3:0]       event_code,
  input  logic [SOURCES-1:0][31:0]      event_payload,

  // Registers
  input  logic                          reg_write,
  input  logic [1:0]                    reg_index,
  input  logic [31:0]                   reg_write_data,
  output logic [31:0]                   reg_read_data,

  // TRACE_RD words
  input  logic                          read_valid,
  input  logic [WORD_INDEX_W-1:0]       read_index,
  output logic                          read_data_valid,
  output logic [31:0]                   read_data
);

  localparam int BANK_AW = $clog2(BANK_DEPTH);

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic [SOURCES-1:0]   source_mask;
  logic [3:0]           trigger_source;
  logic [3:0]           trigger_event;
  logic [3:0]           trigger_event_mask;
  logic                 trigger_enable;
  logic [POINTER_W-1:0] post_count;

  logic                 armed;
  logic                 triggered;
  logic                 wrapped;
  logic                 done;
  logic [POINTER_W-1:0] write_pointer;
  logic [DROPPED_W-1:0] dropped;

  logic                 arm_request;
  logic                 stop_request;
  logic                 force_request;

  assign arm_request   = reg_write && reg_index == TRACE_CTRL && reg_write_data[CTRL_ARM];
  assign stop_request  = reg_write && reg_index == TRACE_CTRL && reg_write_data[CTRL_STOP];
  assign force_request = reg_write && reg_index == TRACE_CTRL && reg_write_data[CTRL_FORCE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_mask        <= '0;
      trigger_source     <= '0;
      trigger_event      <= '0;
      trigger_event_mask <= '0;
      trigger_enable     <= 1'b0;
      post_count         <= '0;
    end else if (reg_write) begin
      case (reg_index)
        TRACE_CTRL: source_mask <= reg_write_data[CTRL_MASK +: SOURCES];
        TRACE_TRIG: begin
          trigger_source     <= reg_write_data[TRIG_SOURCE +: 4];
          trigger_event      <= reg_write_data[TRIG_EVENT +: 4];
          trigger_event_mask <= reg_write_data[TRIG_EVENT_MASK +: 4];
          trigger_enable     <= reg_write_data[TRIG_ENABLE];
        end
        // A count above 6,143 would overwrite the trigger entry, so it is clamped.
        TRACE_POST: post_count <= reg_write_data[31:POINTER_W] != '0
                                  || reg_write_data[POINTER_W-1:0] > POINTER_W'(ENTRIES - 1)
                                  ? POINTER_W'(ENTRIES - 1) : reg_write_data[POINTER_W-1:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (reg_index)
      TRACE_CTRL:   reg_read_data = 32'(source_mask) << CTRL_MASK;
      TRACE_TRIG:   reg_read_data = (32'(trigger_enable)     << TRIG_ENABLE)
                                  | (32'(trigger_event_mask) << TRIG_EVENT_MASK)
                                  | (32'(trigger_event)      << TRIG_EVENT)
                                  | (32'(trigger_source)     << TRIG_SOURCE);
      TRACE_POST:   reg_read_data = 32'(post_count);
      default:      reg_read_data = {dropped, write_pointer, done, wrapped, triggered, armed};
    endcase
  end

  // ===========================================================================
  // Capture
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Input register and cycle stamp
  // ---------------------------------------------------------------------------
  logic [31:0]                 cycle_count;
  logic [31:0]                 stamp;
  logic [SOURCES-1:0]          pending;
  logic [SOURCES-1:0][3:0]     pending_code;
  logic [SOURCES-1:0][31:0]    pending_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count     <= '0;
      stamp           <= '0;
      pending         <= '0;
      pending_code    <= '0;
      pending_payload <= '0;
    end else begin
      cycle_count     <= cycle_count + 1'b1;
      stamp           <= cycle_count;
      pending         <= event_valid;
      pending_code    <= event_code;
      pending_payload <= event_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Priority select, lowest source first
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0]  enabled;
  logic [3:0]          winner;
  logic [3:0]          contenders;
  logic [ENTRY_W-1:0]  entry;
  logic                capture;
  logic                trigger_match;

  assign enabled = pending & source_mask;

  always_comb begin
    winner     = '0;
    contenders = '0;
    for (int source = SOURCES - 1; source >= 0; source--)
      if (enabled[source]) winner = 4'(source);
    for (int source = 0; source < SOURCES; source++)
      contenders = contenders + 4'(enabled[source]);
  end

  assign entry   = {stamp, winner, pending_code[winner[2:0]], pending_payload[winner[2:0]]};
  assign capture = armed && enabled != '0;

  assign trigger_match = trigger_enable && !triggered && winner == trigger_source
                      && ((pending_code[winner[2:0]] ^ trigger_event) & trigger_event_mask) == '0;

  // ---------------------------------------------------------------------------
  // Pointer, trigger and post count
  // ---------------------------------------------------------------------------
  logic [POINTER_W-1:0] post_remaining;
  logic                 write_enable;
  logic [POINTER_W-1:0] write_address;
  logic [ENTRY_W-1:0]   write_entry;
  logic [DROPPED_W:0]   dropped_sum;
  logic                 trigger_now;

  assign dropped_sum = {1'b0, dropped} + (DROPPED_W + 1)'(contenders - 1'b1);
  assign trigger_now = armed && !triggered && ((capture && trigger_match) || force_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      triggered      <= 1'b0;
      wrapped        <= 1'b0;
      done           <= 1'b0;
      write_pointer  <= '0;
      dropped        <= '0;
      post_remaining <= '0;
      write_enable   <= 1'b0;
      write_address  <= '0;
      write_entry    <= '0;
    end else begin
      write_enable <= capture;
      if (capture) begin
        write_address <= write_pointer;
        write_entry   <= entry;
      end

      if (arm_request) begin
        armed         <= 1'b1;
        triggered     <= 1'b0;
        wrapped       <= 1'b0;
        done          <= 1'b0;
        write_pointer <= '0;
        dropped       <= '0;
      end else begin
        if (capture) begin
          if (write_pointer == POINTER_W'(ENTRIES - 1)) begin
            write_pointer <= '0;
            wrapped       <= 1'b1;
          end else begin
            write_pointer <= write_pointer + 1'b1;
          end
          dropped <= dropped_sum[DROPPED_W] ? '1 : dropped_sum[DROPPED_W-1:0];
        end

        if (trigger_now) begin
          triggered      <= 1'b1;
          post_remaining <= post_count;
          if (post_count == '0) begin
            armed <= 1'b0;
            done  <= 1'b1;
          end
        end else if (capture && triggered) begin
          post_remaining <= post_remaining - 1'b1;
          if (post_remaining == POINTER_W'(1)) begin
            armed <= 1'b0;
            done  <= 1'b1;
          end
        end

        if (stop_request) armed <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Buffer, six banks of 1,024 entries
  // ===========================================================================
  logic [BANKS-1:0]               bank_read;
  logic [BANK_AW-1:0]             read_row;
  logic [BANKS-1:0][ENTRY_W-1:0]  bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tech_sram_1r1w #(
      .WIDTH (ENTRY_W),
      .DEPTH (BANK_DEPTH)
    ) u_sram (
      .clk   (clk),
      .we    (write_enable && write_address[POINTER_W-1:BANK_AW] == 3'(bank)),
      .waddr (write_address[BANK_AW-1:0]),
      .wdata (write_entry),
      .re    (bank_read[bank]),
      .raddr (read_row),
      .rdata (bank_data[bank])
    );
  end

  // ===========================================================================
  // Word reads
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Entry and word of the index
  // ---------------------------------------------------------------------------
  // The entry is index * 0x5556 >> 16, which equals index / 3 for every index
  // below 32,768. The product is built from shifts in two partial sums, so the
  // divide takes no multiplier.
  logic [30:0]             product_low;
  logic [30:0]             product_high;
  logic [1:0]              index_low_1;
  logic                    valid_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
      index_low_1  <= '0;
      valid_1      <= 1'b0;
    end else begin
      valid_1 <= read_valid;
      if (read_valid) begin
        index_low_1  <= read_index[1:0];
        product_low  <= (31'(read_index) << 1)  + (31'(read_index) << 2)
                      + (31'(read_index) << 4)  + (31'(read_index) << 6);
        product_high <= (31'(read_index) << 8)  + (31'(read_index) << 10)
                      + (31'(read_index) << 12) + (31'(read_index) << 14);
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0]          product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POINTER_W-1:0] entry_1;
  logic [1:0]           word_1;
  logic [POINTER_W-1:0] entry_2;
  logic [1:0]           word_2;
  logic                 valid_2;

  assign product = product_low + product_high;
  assign entry_1 = product[16 +: POINTER_W];
  assign word_1  = index_low_1 - 2'(3 * entry_1[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_2 <= '0;
      word_2  <= '0;
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      if (valid_1) begin
        entry_2 <= entry_1;
        word_2  <= word_1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read
  // ---------------------------------------------------------------------------
  logic [POINTER_W-1:0] entry_3;
  logic [1:0]           word_3;
  logic                 valid_3;
  logic                 collision;
  logic                 bypass_3;
  logic [ENTRY_W-1:0]   bypass_entry_3;

  assign read_row = entry_2[BANK_AW-1:0];

  always_comb
    for (int bank = 0; bank < BANKS; bank++)
      bank_read[bank] = valid_2 && entry_2[POINTER_W-1:BANK_AW] == 3'(bank);

  // The SRAM returns undefined data for a read of the entry that it writes in
  // the same cycle, so that read takes the written entry instead.
  assign collision = valid_2 && write_enable && write_address == entry_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_3        <= '0;
      word_3         <= '0;
      valid_3        <= 1'b0;
      bypass_3       <= 1'b0;
      bypass_entry_3 <= '0;
    end else begin
      valid_3  <= valid_2;
      bypass_3 <= collision;
      if (valid_2) begin
        entry_3 <= entry_2;
        word_3  <= word_2;
      end
      if (collision) bypass_entry_3 <= write_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Word select
  // ---------------------------------------------------------------------------
  // Words 1 and 2 read straight after word 0 of the same entry come from a copy
  // taken with word 0, so an entry read in order is never torn by a capture
  // that overwrites it between the three reads.
  logic [ENTRY_W-1:0]   fresh_entry;
  logic [ENTRY_W-1:0]   held_entry;
  logic [POINTER_W-1:0] held_index;
  logic [1:0]           held_next_word;
  logic                 held_valid;
  logic                 use_held;
  logic [ENTRY_W-1:0]   chosen_entry;

  always_comb begin
    fresh_entry = '0;
    for (int bank = 0; bank < BANKS; bank++)
      if (entry_3[POINTER_W-1:BANK_AW] == 3'(bank)) fresh_entry = bank_data[bank];
    if (bypass_3) fresh_entry = bypass_entry_3;
  end

  assign use_held     = held_valid && held_index == entry_3 && held_next_word == word_3;
  assign chosen_entry = use_held ? held_entry : fresh_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_entry      <= '0;
      held_index      <= '0;
      held_next_word  <= '0;
      held_valid      <= 1'b0;
      read_data       <= '0;
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= valid_3;
      if (valid_3) begin
        case (word_3)
          2'd0:    read_data <= chosen_entry[31:0];
          2'd1:    read_data <= chosen_entry[63:32];
          default: read_data <= {24'd0, chosen_entry[71:64]};
        endcase

        if (word_3 == 2'd0) begin
          held_entry     <= fresh_entry;
          held_index     <= entry_3;
          held_next_word <= 2'd1;
          held_valid     <= 1'b1;
        end else if (use_held && word_3 == 2'd1) begin
          held_next_word <= 2'd2;
        end else begin
          held_valid <= 1'b0;
        end
      end
    end
  end

endmodule
