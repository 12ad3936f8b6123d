// -----------------------------------------------------------------------------
// sdram_controller.sv
// SDR SDRAM controller with core memory ports
// -----------------------------------------------------------------------------
module sdram_controller
  import sdram_pkg::*;
#(
  parameter int                   N_PORTS   = 5,
  parameter logic [N_PORTS-1:0]   CAN_READ  = '1,
  parameter logic [N_PORTS-1:0]   CAN_WRITE = '1
) (
  input  logic                            core_clk,
  input  logic                            core_por_n,
  input  logic                            core_rst_n,
  input  logic                            sdram_clk,
  input  logic                            forward_clk,
  input  logic                            sdram_por_n,
  input  logic                            sdram_arst_n,
  input  logic                            sdram_rst_n,

  input  logic [N_PORTS-1:0]              cmd_valid,
  output logic [N_PORTS-1:0]              cmd_ready,
  input  logic [N_PORTS-1:0]              cmd_write,
  input  logic [N_PORTS-1:0][ADDR_W-1:0]  cmd_addr,
  input  logic [N_PORTS-1:0][LEN_W-1:0]   cmd_len,
  input  logic [N_PORTS-1:0]              wr_valid,
  output logic [N_PORTS-1:0]              wr_ready,
  input  logic [N_PORTS-1:0][DATA_W-1:0]  wr_data,
  output logic [N_PORTS-1:0]              rd_valid,
  output logic [N_PORTS-1:0][DATA_W-1:0]  rd_data,
  output logic [N_PORTS-1:0]              rd_last,
  output logic [N_PORTS-1:0]              wr_done,

  output logic                            core_open,
  output logic                            sdram_ready,

  output logic                            sdram_clk_pad,
  output logic                            sdram_cke,
  output logic                            sdram_cs_n,
  output logic                            sdram_ras_n,
  output logic                            sdram_cas_n,
  output logic                            sdram_we_n,
  output logic [BANK_W-1:0]               sdram_ba,
  output logic [12:0]                     sdram_a,
  output logic [DQM_W-1:0]                sdram_dqm,
  inout  wire  [DATA_W-1:0]               sdram_dq
);

  // ---------------------------------------------------------------------------
  // Speed bridge reset
  // ---------------------------------------------------------------------------
  // The simulation checks below sample the FIFO resets as data.
  /* verilator lint_off SYNCASYNCNET */
  logic core_fifo_rst_n;
  logic sdram_fifo_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic sdram_open;
  logic sdram_quiet;

  // The request of an SDRAM-domain reset (sdram_arst_n, from osc_clk) clears
  // the core side of the handshake at once, as a core reset does, so every
  // core port is closed before the first core edge of the reset. Waiting for
  // the kick to cross back from sdram_clk left the ports open for three core
  // edges. The request can only close the ports, and its release is taken
  // on core_clk by the synchronizer, long before the bridge reopens.
  logic core_request_n;
  logic core_side_rst_n;

  reset_sync u_request_sync (
    .clk    (core_clk),
    .arst_n (sdram_arst_n),
    .rst_n  (core_request_n)
  );

  assign core_side_rst_n = core_rst_n && core_request_n;

  // Only the power-up resets clear a FIFO half at once. A reset of either
  // domain alone goes through the two-sided handshake, because the far side
  // would otherwise see the pointers jump while its ports are still open.
  bridge_reset u_bridge_reset (
    .a_clk        (core_clk),
    .a_por_n      (core_por_n),
    .a_rst_n      (core_side_rst_n),
    .a_quiet      (1'b1),
    .a_fifo_rst_n (core_fifo_rst_n),
    .a_open       (core_open),
    .b_clk        (sdram_clk),
    .b_por_n      (sdram_por_n),
    .b_rst_n      (sdram_rst_n),
    .b_quiet      (sdram_quiet),
    .b_fifo_rst_n (sdram_fifo_rst_n),
    .b_open       (sdram_open)
  );

`ifdef SIMULATION
  // ---------------------------------------------------------------------------
  // Bridge reset order
  // ---------------------------------------------------------------------------
  // A FIFO half may enter reset only while the far side is closed. These
  // checks stop the simulation otherwise.
  logic core_fifo_rst_last;

  always_ff @(posedge core_clk) begin
    if (core_open && !sdram_fifo_rst_n)
      $error("SDRAM-side bridge FIFOs in reset while the core ports are open");
  end

  always_ff @(posedge sdram_clk) begin
    core_fifo_rst_last <= core_fifo_rst_n;
    if (sdram_open && core_fifo_rst_last && !core_fifo_rst_n)
      $error("core-side bridge FIFOs reset while the SDRAM side is open");
  end
`endif

  // ---------------------------------------------------------------------------
  // Port bridges
  // ---------------------------------------------------------------------------
  logic [N_PORTS-1:0]              request_valid;
  logic [N_PORTS-1:0]              request_write;
  logic [N_PORTS-1:0][ADDR_W-1:0]  request_addr;
  logic [N_PORTS-1:0][LEN_W-1:0]   request_len;
  logic [N_PORTS-1:0]              request_take;
  logic [N_PORTS-1:0]              write_word_valid;
  logic [N_PORTS-1:0][DATA_W-1:0]  write_word;
  logic [N_PORTS-1:0][COL_W:0]     write_words;
  logic [N_PORTS-1:0]              write_word_take;
  logic [N_PORTS-1:0]              read_word_push;
  logic [DATA_W:0]                 read_word;
  logic [N_PORTS-1:0][COL_W:0]     read_words_held;
  logic [N_PORTS-1:0]              done_push;

  for (genvar p = 0; p < N_PORTS; p++) begin : g_port
    sdram_port_bridge #(
      .CAN_READ  (CAN_READ[p]),
      .CAN_WRITE (CAN_WRITE[p])
    ) u_port (
      .core_clk         (core_clk),
      .core_fifo_rst_n  (core_fifo_rst_n),
      .core_open        (core_open),
      .cmd_valid        (cmd_valid[p]),
      .cmd_ready        (cmd_ready[p]),
      .cmd_write        (cmd_write[p]),
      .cmd_addr         (cmd_addr[p]),
      .cmd_len          (cmd_len[p]),
      .wr_valid         (wr_valid[p]),
      .wr_ready         (wr_ready[p]),
      .wr_data          (wr_data[p]),
      .rd_valid         (rd_valid[p]),
      .rd_data          (rd_data[p]),
      .rd_last          (rd_last[p]),
      .wr_done          (wr_done[p]),
      .sdram_clk        (sdram_clk),
      .sdram_fifo_rst_n (sdram_fifo_rst_n),
      .request_valid    (request_valid[p]),
      .request_write    (request_write[p]),
      .request_addr     (request_addr[p]),
      .request_len      (request_len[p]),
      .request_take     (request_take[p]),
      .write_word_valid (write_word_valid[p]),
      .write_word       (write_word[p]),
      .write_words      (write_words[p]),
      .write_word_take  (write_word_take[p]),
      .read_word_push   (read_word_push[p]),
      .read_word        (read_word),
      .read_words_held  (read_words_held[p]),
      .done_push        (done_push[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Arbiter and engine
  // ---------------------------------------------------------------------------
  logic       head_valid;
  segment_t   head;
  logic       head_take;
  logic       queue_empty;
  logic       slot_valid;
  logic       slot_write;
  logic [2:0] slot_port;
  logic       slot_last;
  logic [N_PORTS-1:0] slot_writes;
  logic       write_done;
  logic [2:0] write_done_port;
  logic       burst_active;
  logic       init_done;

  sdram_arbiter #(.N_PORTS(N_PORTS)) u_arbiter (
    .clk             (sdram_clk),
    .rst_n           (sdram_fifo_rst_n),
    .open            (sdram_open),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_len     (request_len),
    .request_take    (request_take),
    .write_words     (write_words),
    .read_words_held (read_words_held),
    .write_word_take (write_word_take),
    .read_word_push  (read_word_push),
    .head_valid      (head_valid),
    .head            (head),
    .head_take       (head_take),
    .queue_empty     (queue_empty)
  );

  logic                cke;
  logic [3:0]          command;
  logic [BANK_W-1:0]   bank;
  logic [12:0]         address;
  logic [DQM_W-1:0]    dqm;

  sdram_engine #(.N_PORTS(N_PORTS)) u_engine (
    .clk             (sdram_clk),
    .rst_n           (sdram_rst_n),
    .accept          (sdram_open),
    .head_valid      (head_valid),
    .head            (head),
    .head_take       (head_take),
    .slot_valid      (slot_valid),
    .slot_write      (slot_write),
    .slot_port       (slot_port),
    .slot_last       (slot_last),
    .slot_writes     (slot_writes),
    .write_done      (write_done),
    .write_done_port (write_done_port),
    .burst_active    (burst_active),
    .init_done       (init_done),
    .pin_cke         (cke),
    .pin_command     (command),
    .pin_bank        (bank),
    .pin_address     (address),
    .pin_dqm         (dqm)
  );

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  // Each word leaves its FIFO one cycle after its data slot and goes straight
  // into the output register, level with the command's second stage. The
  // FIFO read strobes are decoded before that register, so they reach the
  // FIFO pointers from a flip-flop.
  logic               pop_valid;
  logic [2:0]         pop_port;
  logic [N_PORTS-1:0] pop_take;
  logic [DATA_W-1:0]  write_data;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      pop_valid <= 1'b0;
      pop_port  <= '0;
      pop_take  <= '0;
    end else begin
      pop_valid <= slot_valid && slot_write;
      pop_port  <= slot_port;
      pop_take  <= slot_writes;
    end
  end

  assign write_word_take = pop_take;

  always_comb begin
    write_data = '0;
    for (int p = 0; p < N_PORTS; p++)
      if (pop_port == 3'(p)) write_data = write_word[p];
  end

  // ---------------------------------------------------------------------------
  // Read returns
  // ---------------------------------------------------------------------------
  // Every read slot carries the bridge epoch. A word whose epoch changed
  // while it was in flight belongs to a closed bridge and is dropped.
  localparam int LAST = READ_RETURN - 1;

  logic [1:0]                   epoch;
  logic [1:0]                   epoch_next;
  logic                         sdram_open_last;
  logic [READ_RETURN-1:0]       return_valid;
  logic [LAST-1:0][2:0]         return_port;
  logic [READ_RETURN-1:0]       return_last;
  logic [LAST-1:0][1:0]         return_epoch;
  logic [DATA_W-1:0]            read_data;
  logic [N_PORTS-1:0]           return_push;

  assign epoch_next = epoch + 2'(sdram_open_last && !sdram_open);

  // The push strobes are decoded one stage early against the epoch that the
  // last stage will see, so each read FIFO write enable starts from a
  // flip-flop and the return keeps its latency.
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      epoch           <= '0;
      sdram_open_last <= 1'b0;
      return_valid    <= '0;
      return_port     <= '0;
      return_last     <= '0;
      return_epoch    <= '0;
      return_push     <= '0;
    end else begin
      sdram_open_last <= sdram_open;
      epoch           <= epoch_next;

      return_valid <= {return_valid[READ_RETURN-2:0], slot_valid && !slot_write};
      return_port  <= {return_port[LAST-2:0], slot_port};
      return_last  <= {return_last[READ_RETURN-2:0], slot_last};
      return_epoch <= {return_epoch[LAST-2:0], epoch};

      for (int p = 0; p < N_PORTS; p++)
        return_push[p] <= return_valid[LAST-1] && return_epoch[LAST-1] == epoch_next
                          && return_port[LAST-1] == 3'(p);
    end
  end

  assign read_word      = {return_last[LAST], read_data};
  assign read_word_push = return_push;

  always_comb begin
    for (int p = 0; p < N_PORTS; p++)
      done_push[p] = write_done && write_done_port == 3'(p) && sdram_open;
  end

  // The bridge may close once no burst, read return or completion is left.
  assign sdram_quiet = !burst_active && return_valid == '0 && !pop_valid && !write_done;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  sdram_phy u_phy (
    .sdram_clk     (sdram_clk),
    .forward_clk   (forward_clk),
    .rst_n         (sdram_rst_n),
    .cke           (cke),
    .command       (command),
    .bank          (bank),
    .address       (address),
    .dqm           (dqm),
    .write_drive   (pop_valid),
    .write_data    (write_data),
    .read_data     (read_data),
    .sdram_clk_pad (sdram_clk_pad),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // ---------------------------------------------------------------------------
  // Status toward the core
  // ---------------------------------------------------------------------------
  logic unused_status;

  sync_2ff u_ready_sync (
    .clk   (core_clk),
    .rst_n (core_por_n),
    .d     (init_done),
    .q     (sdram_ready)
  );

  assign unused_status = &{1'b0, write_word_valid, queue_empty};

endmodule
