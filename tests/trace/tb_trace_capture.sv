// -----------------------------------------------------------------------------
// tb_trace_capture.sv
// Self-checking testbench of the trace capture
// -----------------------------------------------------------------------------

module tb_trace_capture;
  import trace_pkg::*;

  // ===========================================================================
  // Clock, reset and DUT
  // ===========================================================================
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [SOURCES-1:0]       event_valid = '0;
  logic [SOURCES-1:0][3:0]  event_code = '0;
  logic [SOURCES-1:0][31:0] event_payload = '0;
  logic                     reg_write = 1'b0;
  logic [1:0]               reg_index = '0;
  logic [31:0]              reg_write_data = '0;
  logic [31:0]              reg_read_data;
  logic                     read_valid = 1'b0;
  logic [WORD_INDEX_W-1:0]  read_index = '0;
  logic                     read_data_valid;
  logic [31:0]              read_data;

  always #10 clk = ~clk;

  trace_capture u_dut (.*);

  int errors = 0;
  int checks = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================
  // Register writes of a cycle apply before that cycle's events, and the stamp
  // of an event is the number of clock edges from reset release to its cycle.
  logic [ENTRY_W-1:0]   model_buffer [ENTRIES];
  logic [ENTRY_W-1:0]   written_by_stamp [int];
  int                   slot_by_stamp [int];
  int                   cycle;
  bit                   model_armed;
  bit                   model_triggered;
  bit                   model_wrapped;
  bit                   model_done;
  int                   model_pointer;
  int                   model_dropped;
  int                   model_remaining;
  logic [SOURCES-1:0]   model_mask;
  logic [3:0]           model_trigger_source;
  logic [3:0]           model_trigger_event;
  logic [3:0]           model_trigger_event_mask;
  bit                   model_trigger_enable;
  int                   model_post;
  int                   model_trigger_stamp;

  function automatic void model_reset();
    model_armed = 0;
    model_triggered = 0;
    model_wrapped = 0;
    model_done = 0;
    model_pointer = 0;
    model_dropped = 0;
    model_remaining = 0;
    model_mask = '0;
    model_trigger_source = '0;
    model_trigger_event = '0;
    model_trigger_event_mask = '0;
    model_trigger_enable = 0;
    model_post = 0;
  endfunction

  function automatic void model_stop_after_trigger();
    model_triggered = 1;
    model_remaining = model_post;
    if (model_post == 0) begin
      model_armed = 0;
      model_done = 1;
    end
  endfunction

  function automatic void model_register(input logic [1:0] index, input logic [31:0] value);
    case (index)
      TRACE_CTRL: begin
        model_mask = value[CTRL_MASK +: SOURCES];
        if (value[CTRL_ARM]) begin
          model_armed = 1;
          model_triggered = 0;
          model_wrapped = 0;
          model_done = 0;
          model_pointer = 0;
          model_dropped = 0;
        end else begin
          if (value[CTRL_FORCE] && model_armed && !model_triggered) model_stop_after_trigger();
          if (value[CTRL_STOP]) model_armed = 0;
        end
      end
      TRACE_TRIG: begin
        model_trigger_source = value[3:0];
        model_trigger_event = value[7:4];
        model_trigger_event_mask = value[11:8];
        model_trigger_enable = value[16];
      end
      TRACE_POST: model_post = value > ENTRIES - 1 ? ENTRIES - 1 : int'(value);
      default: ;
    endcase
  endfunction

  function automatic void model_events(input logic [SOURCES-1:0] valid,
                                       input logic [SOURCES-1:0][3:0] code,
                                       input logic [SOURCES-1:0][31:0] payload);
    logic [SOURCES-1:0] enabled;
    int                 winner;
    int                 count;
    bit                 match;
    logic [ENTRY_W-1:0] entry;

    enabled = valid & model_mask;
    if (!model_armed || enabled == '0) return;

    winner = -1;
    count = 0;
    for (int source = 0; source < SOURCES; source++)
      if (enabled[source]) begin
        if (winner < 0) winner = source;
        count++;
      end

    entry = {32'(cycle), 4'(winner), code[winner], payload[winner]};
    model_buffer[model_pointer] = entry;
    written_by_stamp[cycle] = entry;
    slot_by_stamp[cycle] = model_pointer;
    model_pointer++;
    if (model_pointer == ENTRIES) begin
      model_pointer = 0;
      model_wrapped = 1;
    end
    model_dropped = model_dropped + count - 1 > 32767 ? 32767 : model_dropped + count - 1;

    match = model_trigger_enable && 4'(winner) == model_trigger_source
         && ((code[winner] ^ model_trigger_event) & model_trigger_event_mask) == 0;
    if (!model_triggered && match) begin
      model_trigger_stamp = cycle;
      model_stop_after_trigger();
    end else if (model_triggered) begin
      model_remaining--;
      if (model_remaining == 0) begin
        model_armed = 0;
        model_done = 1;
      end
    end
  endfunction

  function automatic logic [31:0] model_status();
    return {15'(model_dropped), 13'(model_pointer), model_done, model_wrapped, model_triggered, model_armed};
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  always @(posedge clk) if (rst_n) cycle <= cycle + 1;

  // The payload and code follow from the stamp and source, so an entry whose
  // three words come from different captures is seen as torn.
  function automatic logic [31:0] payload_of(input int stamp, input int source);
    return 32'(stamp) * 32'h9E37_79B1 ^ (32'(source) << 28);
  endfunction

  function automatic logic [3:0] code_of(input int stamp, input int source);
    return 4'(stamp ^ (stamp >> 4) ^ source);
  endfunction

  // One cycle with an optional register write and the given sources valid
  task automatic step(input logic [SOURCES-1:0] valid, input bit write = 0,
                      input logic [1:0] index = '0, input logic [31:0] value = '0);
    logic [SOURCES-1:0][3:0]  code;
    logic [SOURCES-1:0][31:0] payload;

    @(negedge clk);
    for (int source = 0; source < SOURCES; source++) begin
      code[source] = code_of(cycle, source);
      payload[source] = payload_of(cycle, source);
    end
    event_valid = valid;
    event_code = code;
    event_payload = payload;
    reg_write = write;
    reg_index = index;
    reg_write_data = value;
    if (write) model_register(index, value);
    model_events(valid, code, payload);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step('0);
  endtask

  task automatic write_register(input logic [1:0] index, input logic [31:0] value);
    step('0, 1, index, value);
  endtask

  task automatic check_status(input string label);
    idle(3);
    @(negedge clk);
    event_valid = '0;
    reg_write = 1'b0;
    reg_index = TRACE_STATUS;
    #1;
    check(reg_read_data == model_status(),
          $sformatf("%s: TRACE_STATUS %08x, expected %08x", label, reg_read_data, model_status()));
  endtask

  // ===========================================================================
  // Word reads and latency check
  // ===========================================================================
  int          issue_cycles [$];
  logic [31:0] returned [$];
  int          latency_errors = 0;

  always @(posedge clk) begin
    if (rst_n && read_valid) issue_cycles.push_back(cycle);
    if (read_data_valid) begin
      if (issue_cycles.size() == 0) begin
        latency_errors++;
      end else begin
        if (cycle - issue_cycles[0] != READ_LATENCY) latency_errors++;
        void'(issue_cycles.pop_front());
      end
      returned.push_back(read_data);
    end
  end

  // Reads the three words of each entry in order, one word a cycle, with
  // events on the given sources meanwhile
  int overwritten;

  task automatic read_entries(input int first, input int count, input logic [SOURCES-1:0] traffic,
                              output logic [ENTRY_W-1:0] entries [$]);
    logic [ENTRY_W-1:0] previous_entry;
    returned.delete();
    for (int entry = 0; entry < count; entry++) begin
      previous_entry = model_buffer[(first + entry) % ENTRIES];
      for (int word = 0; word < 3; word++) begin
        step(traffic);
        read_valid = 1'b1;
        read_index = WORD_INDEX_W'(3 * ((first + entry) % ENTRIES) + word);
      end
      if (model_buffer[(first + entry) % ENTRIES] != previous_entry) overwritten++;
    end
    step('0);
    read_valid = 1'b0;
    idle(READ_LATENCY + 1);
    check(returned.size() == 3 * count,
          $sformatf("read %0d words, %0d returned", 3 * count, returned.size()));
    entries.delete();
    for (int entry = 0; entry < count && 3 * entry + 2 < returned.size(); entry++) begin
      check(returned[3 * entry + 2][31:8] == 0, "third word upper bits not zero");
      entries.push_back({returned[3 * entry + 2][7:0], returned[3 * entry + 1], returned[3 * entry]});
    end
  endtask

  task automatic compare_with_model(input int first, input int count, input string label);
    logic [ENTRY_W-1:0] entries [$];
    read_entries(first, count, '0, entries);
    foreach (entries[entry]) begin
      int slot = (first + entry) % ENTRIES;
      check(entries[entry] == model_buffer[slot],
            $sformatf("%s: entry %0d is %018x, expected %018x", label, slot, entries[entry], model_buffer[slot]));
    end
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================
  int seed = 1;

  function automatic logic [SOURCES-1:0] random_sources(input int percent);
    logic [SOURCES-1:0] valid = '0;
    for (int source = 0; source < SOURCES; source++)
      valid[source] = ($urandom % 100) < percent;
    return valid;
  endfunction

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    event_valid = '0;
    reg_write = 1'b0;
    read_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    model_reset();
    issue_cycles.delete();
  endtask

  // Free capture, drops and mask
  task automatic case_free_capture();
    write_register(TRACE_POST, 32'd5);
    write_register(TRACE_TRIG, 32'd0);
    write_register(TRACE_CTRL, (32'hB7 << CTRL_MASK) | (1 << CTRL_ARM));
    for (int step_index = 0; step_index < 2000; step_index++) step(random_sources(20));
    write_register(TRACE_CTRL, (32'hB7 << CTRL_MASK) | (1 << CTRL_STOP));
    check_status("free capture");
    check(model_pointer > 1000 && model_dropped > 100 && !model_wrapped,
          $sformatf("free capture exercised too little (%0d entries, %0d dropped)", model_pointer, model_dropped));
    compare_with_model(0, model_pointer, "free capture");
  endtask

  // Trigger on a source and masked event, then a post count
  task automatic case_trigger();
    write_register(TRACE_POST, 32'd100);
    write_register(TRACE_TRIG, (1 << 16) | (4'b0110 << 8) | (4'b0100 << 4) | 5);
    write_register(TRACE_CTRL, (32'hFF << CTRL_MASK) | (1 << CTRL_ARM));
    for (int step_index = 0; step_index < 600; step_index++) step(random_sources(15) & 8'hDF);
    check_status("armed before trigger");
    check(model_armed && !model_triggered, "trigger fired before its event");
    while (!model_triggered) step(8'h20);
    for (int step_index = 0; step_index < 400; step_index++) step(random_sources(30));
    check_status("after post count");
    check(model_done && !model_armed, "capture did not stop after the post count");
    check((model_pointer - slot_by_stamp[model_trigger_stamp] + ENTRIES) % ENTRIES == 101,
          "trigger entry is not 101 entries before the write pointer");
    compare_with_model(0, model_pointer, "trigger");
  endtask

  // A written word above 6,143 reads back as 6,143
  task automatic check_post_clamped(input logic [31:0] value, input string written);
    write_register(TRACE_POST, value);
    @(negedge clk);
    reg_index = TRACE_POST;
    #1;
    check(reg_read_data == ENTRIES - 1,
          $sformatf("TRACE_POST read %0d after a write of %s", reg_read_data, written));
  endtask

  // Wrap, forced trigger and the post count clamp
  task automatic case_wrap();
    check_post_clamped(32'd10000, "10000");
    // Field bits 3,891 with bits set above the field: the written word is clamped, not truncated
    check_post_clamped(32'hD7004F33, "0xD7004F33");
    write_register(TRACE_POST, 32'd300);
    write_register(TRACE_TRIG, 32'd0);
    write_register(TRACE_CTRL, (32'h01 << CTRL_MASK) | (1 << CTRL_ARM));
    for (int step_index = 0; step_index < 7000; step_index++) step(8'h01);
    check_status("wrapped");
    check(model_wrapped && model_armed, "buffer did not wrap");
    step(8'h01, 1, TRACE_CTRL, (32'h01 << CTRL_MASK) | (1 << CTRL_FORCE));
    for (int step_index = 0; step_index < 400; step_index++) step(8'h01);
    check_status("forced trigger");
    check(model_done, "forced trigger did not stop the capture");
    compare_with_model(model_pointer, ENTRIES, "wrap");
  endtask

  // Reads while one entry a cycle is captured
  task automatic case_read_while_armed();
    logic [ENTRY_W-1:0] entries [$];
    write_register(TRACE_TRIG, 32'd0);
    write_register(TRACE_CTRL, (32'h0C << CTRL_MASK) | (1 << CTRL_ARM));
    idle(1);
    overwritten = 0;
    for (int pass = 0; pass < 3; pass++) begin
      // One more captured cycle before the last pass moves the point where
      // the capture overtakes the read from words 0 and 2 of an entry to
      // word 1, the only place where a torn entry shows.
      if (pass == 2) step(8'h0C);
      read_entries(0, ENTRIES, 8'h0C, entries);
      foreach (entries[entry]) begin
        int stamp = int'(entries[entry][71:40]);
        bit known = written_by_stamp.exists(stamp);
        check(known && written_by_stamp[stamp] == entries[entry] && slot_by_stamp[stamp] == entry,
              $sformatf("read while armed: entry %0d is %018x, torn or misplaced", entry, entries[entry]));
      end
    end
    write_register(TRACE_CTRL, (32'h0C << CTRL_MASK) | (1 << CTRL_STOP));
    check_status("read while armed");
    check(overwritten > 0, "no entry was overwritten during its own read");
    $display("read while armed: %0d entries captured during their own read", overwritten);
  endtask

  // Reset in mid-capture, then an access in the first cycle after it
  task automatic case_reset_mid_capture();
    write_register(TRACE_CTRL, (32'hFF << CTRL_MASK) | (1 << CTRL_ARM));
    for (int step_index = 0; step_index < 50; step_index++) step(random_sources(50));
    read_valid = 1'b1;
    read_index = 15'd7;
    @(negedge clk);
    rst_n = 1'b0;
    event_valid = '0;
    reg_write = 1'b0;
    read_valid = 1'b0;
    reg_index = TRACE_STATUS;
    #1;
    check(reg_read_data == 0, "TRACE_STATUS not cleared by reset");
    repeat (3) @(negedge clk);

    // Release with an arm write and an event in the first cycle
    rst_n = 1'b1;
    cycle = 0;
    model_reset();
    issue_cycles.delete();
    event_valid = 8'h01;
    event_code[0] = code_of(0, 0);
    event_payload[0] = payload_of(0, 0);
    reg_write = 1'b1;
    reg_index = TRACE_CTRL;
    reg_write_data = (32'h01 << CTRL_MASK) | (1 << CTRL_ARM);
    model_register(TRACE_CTRL, reg_write_data);
    model_events(event_valid, event_code, event_payload);
    for (int step_index = 0; step_index < 20; step_index++) step(8'h01);
    check_status("first cycle after reset");
    check(model_pointer == 21, "events after the reset not all captured");
    compare_with_model(0, model_pointer, "after reset");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    reset_dut();

    case_free_capture();
    case_trigger();
    case_wrap();
    case_read_while_armed();
    case_reset_mid_capture();

    check(latency_errors == 0, $sformatf("%0d words missed the read latency", latency_errors));
    $display("trace: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
