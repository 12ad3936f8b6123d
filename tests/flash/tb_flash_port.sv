// -----------------------------------------------------------------------------
// tb_flash_port.sv
// Self-checking testbench of the flash port and watchdog
// -----------------------------------------------------------------------------
module tb_flash_port;
  import flash_pkg::*;

  localparam int      WATCHDOG_CYCLES = 2000;
  localparam int      PULSE_CYCLES    = 50;
  localparam realtime OSC_PERIOD      = 39.7ns;
  localparam realtime CORE_PERIOD     = 20ns;
  localparam realtime MINIMUM_PULSE   = 1us;

  // ===========================================================================
  // Clocks, resets and the two images
  // ===========================================================================
  logic core_clk = 1'b0;
  logic osc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic osc_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #7ns;
    forever #(OSC_PERIOD / 2) osc_clk = ~osc_clk;
  end

  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [2:0]  reg_index = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ready;
  logic [31:0] reg_read_data;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso;
  wire         programn_n;
  logic        programn_low;

  flash_port #(
    .PRIMARY         (1'b1),
    .WATCHDOG_CYCLES (WATCHDOG_CYCLES),
    .PULSE_CYCLES    (PULSE_CYCLES)
  ) u_dut (.*);

  // The golden image sees the same osc domain and no register traffic
  logic [31:0] golden_read_data;
  logic        golden_ready;
  logic        golden_cs_n;
  logic        golden_mosi;
  wire         golden_programn_n;
  logic        golden_programn_low;

  flash_port #(
    .PRIMARY         (1'b0),
    .WATCHDOG_CYCLES (WATCHDOG_CYCLES),
    .PULSE_CYCLES    (PULSE_CYCLES)
  ) u_golden (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .osc_clk        (osc_clk),
    .osc_rst_n      (osc_rst_n),
    .reg_valid      (1'b0),
    .reg_write      (1'b0),
    .reg_index      (FLASH_STATUS),
    .reg_write_data (32'd0),
    .reg_ready      (golden_ready),
    .reg_read_data  (golden_read_data),
    .flash_cs_n     (golden_cs_n),
    .flash_mosi     (golden_mosi),
    .flash_miso     (1'b1),
    .programn_low   (golden_programn_low)
  );

  assign golden_programn_n = golden_programn_low ? 1'b0 : 1'bz;

  // Open-drain pins with their board pull-ups
  assign programn_n = programn_low ? 1'b0 : 1'bz;
  pullup (programn_n);
  pullup (golden_programn_n);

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
  // Flash model, SPI mode 0
  // ===========================================================================
  logic [7:0]  flash_memory [int];
  logic [7:0]  frame [$];
  logic [7:0]  shift_in;
  logic [7:0]  shift_out;
  int          bit_count;
  int          address;
  bit          write_enabled;
  realtime     mosi_changed;
  int          timing_errors = 0;
  wire         cclk = u_dut.u_mclk.cclk;

  function automatic logic [7:0] memory_byte(input int location);
    return flash_memory.exists(location) ? flash_memory[location] : 8'(location ^ (location >> 8) ^ 8'h5A);
  endfunction

  // Next byte out, given the bytes of the frame so far
  function automatic logic [7:0] response();
    if (frame.size() == 0) return 8'h00;
    case (frame[0])
      8'h9F: return frame.size() <= 3 ? 8'({8'hEF, 8'h40, 8'h18} >> (8 * (3 - frame.size()))) : 8'h00;
      8'h05: return {7'd0, 1'b0};
      8'h03: return frame.size() >= 4 ? memory_byte(address + frame.size() - 4) : 8'h00;
      default: return 8'h00;
    endcase
  endfunction

  always @(negedge flash_cs_n) begin
    frame.delete();
    bit_count = 0;
    shift_out = 8'h00;
    flash_miso = 1'b0;
    if (cclk) timing_errors++;
  end

  always @(posedge flash_cs_n) begin
    if (cclk) timing_errors++;
    if (frame.size() >= 1 && frame[0] == 8'h06) write_enabled = 1;
    if (frame.size() >= 5 && frame[0] == 8'h02 && write_enabled) begin
      for (int index = 4; index < frame.size(); index++)
        flash_memory[address + index - 4] = memory_byte(address + index - 4) & frame[index];
      write_enabled = 0;
    end
  end

  always @(flash_mosi) mosi_changed = $realtime;

  always @(posedge cclk) begin
    if (!flash_cs_n) begin
      if ($realtime - mosi_changed < CORE_PERIOD) timing_errors++;
      shift_in = {shift_in[6:0], flash_mosi};
      bit_count++;
      if (bit_count % 8 == 0) begin
        frame.push_back(shift_in);
        if (frame.size() == 4) address = {frame[1], frame[2], frame[3]};
      end
    end
  end

  always @(negedge cclk) begin
    if (!flash_cs_n) begin
      if (bit_count % 8 == 0) shift_out = response();
      flash_miso = shift_out[7 - bit_count % 8];
    end
  end

  // ===========================================================================
  // Register bus
  // ===========================================================================
  int stalls = 0;

  // Held from one falling edge until the rising edge on which ready is seen
  task automatic access(input bit write, input logic [2:0] index, input logic [31:0] value,
                        output logic [31:0] data);
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_index = index;
    reg_write_data = value;
    #1;
    while (!reg_ready) begin
      stalls++;
      @(negedge core_clk);
      #1;
    end
    data = reg_read_data;
    @(negedge core_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic write_register(input logic [2:0] index, input logic [31:0] value);
    logic [31:0] unused;
    access(1, index, value, unused);
  endtask

  task automatic read_register(input logic [2:0] index, output logic [31:0] value);
    access(0, index, 32'd0, value);
  endtask

  task automatic select(input bit on, input int bytes);
    write_register(FLASH_CMD, (32'(bytes - 1) << CMD_BYTES) | 32'(on));
  endtask

  task automatic transfer(input logic [31:0] send, output logic [31:0] received);
    write_register(FLASH_DATA, send);
    read_register(FLASH_DATA, received);
  endtask

  // ===========================================================================
  // PROGRAMN monitor
  // ===========================================================================
  realtime osc_release;
  realtime pulse_start [$];
  realtime pulse_width [$];
  realtime all_widths [$];
  int      golden_pulses = 0;
  int      unknown_levels = 0;

  always @(programn_n) begin
    if (programn_n === 1'b0) begin
      pulse_start.push_back($realtime);
    end else if (programn_n === 1'b1) begin
      if (pulse_start.size() > pulse_width.size()) begin
        pulse_width.push_back($realtime - pulse_start[$]);
        all_widths.push_back($realtime - pulse_start[$]);
      end
    end else begin
      unknown_levels++;
    end
  end

  always @(negedge golden_programn_n) golden_pulses++;

  task automatic power_up();
    @(negedge osc_clk);
    osc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    pulse_start.delete();
    pulse_width.delete();
    golden_pulses = 0;
    repeat (3) @(negedge osc_clk);
    osc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    osc_release = $realtime;
  endtask

  task automatic wait_osc(input int cycles);
    repeat (cycles) @(posedge osc_clk);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================
  task automatic case_spi();
    logic [31:0] data;
    logic [31:0] status;

    // JEDEC ID
    select(1, 4);
    transfer(32'h9F00_0000, data);
    check(data[23:0] == 24'hEF4018, $sformatf("JEDEC ID read %06x", data[23:0]));
    select(0, 4);

    // Read from 0x012345, then one byte and two bytes
    select(1, 4);
    transfer(32'h0301_2345, data);
    transfer(32'h0, data);
    check(data == {memory_byte('h12345), memory_byte('h12346), memory_byte('h12347), memory_byte('h12348)},
          $sformatf("read data %08x", data));
    select(1, 1);
    transfer(32'h0, data);
    check(data == 32'(memory_byte('h12349)), $sformatf("single byte read %08x", data));
    select(1, 2);
    transfer(32'h0, data);
    check(data == 32'({memory_byte('h1234A), memory_byte('h1234B)}), $sformatf("two byte read %08x", data));
    select(0, 1);

    // Write enable and a page program of eight bytes, sent back to back
    select(1, 1);
    write_register(FLASH_DATA, 32'h06);
    select(0, 4);
    select(1, 4);
    write_register(FLASH_DATA, 32'h0200_1000);
    stalls = 0;
    write_register(FLASH_DATA, 32'hDEAD_BEEF);
    write_register(FLASH_DATA, 32'h0123_4567);
    check(stalls > 0, "a FLASH_DATA write during a transfer was not held off");
    select(0, 4);
    repeat (2) @(negedge core_clk);
    check(flash_memory.exists('h1000) && flash_memory['h1000] == (memory_byte('h1000) & 8'hDE)
          && flash_memory['h1007] == (memory_byte('h1007) & 8'h67), "page program not seen by the flash");

    // Read back the programmed bytes
    select(1, 4);
    transfer(32'h0300_1000, data);
    transfer(32'h0, data);
    check(data == {memory_byte('h1000), memory_byte('h1001), memory_byte('h1002), memory_byte('h1003)},
          $sformatf("programmed data read back as %08x", data));
    select(0, 4);

    read_register(FLASH_STATUS, status);
    check(status[STATUS_BUSY] == 0 && status[STATUS_SELECTED] == 0 && status[STATUS_PRIMARY] == 1,
          $sformatf("FLASH_STATUS %08x after the transfers", status));
    check(timing_errors == 0, $sformatf("%0d SPI timing errors", timing_errors));
  endtask

  task automatic case_watchdog_expiry();
    realtime expected;
    power_up();
    wait_osc(WATCHDOG_CYCLES + 200);
    expected = osc_release + WATCHDOG_CYCLES * OSC_PERIOD;
    check(pulse_start.size() == 1, $sformatf("%0d PROGRAMN pulses after expiry, expected 1", pulse_start.size()));
    if (pulse_start.size() >= 1)
      check(pulse_start[0] >= expected - 3 * OSC_PERIOD && pulse_start[0] <= expected + 3 * OSC_PERIOD,
            $sformatf("watchdog pulse at %0t, expected about %0t", pulse_start[0], expected));
    wait_osc(2 * WATCHDOG_CYCLES);
    check(pulse_start.size() == 1, "the watchdog pulsed PROGRAMN more than once");
    check(golden_pulses == 0, "the golden image pulsed PROGRAMN without a command");
  endtask

  task automatic case_confirm();
    logic [31:0] status;
    power_up();
    wait_osc(WATCHDOG_CYCLES / 2);
    read_register(FLASH_STATUS, status);
    check(status[STATUS_WATCHDOG] && !status[STATUS_CONFIRMED], $sformatf("FLASH_STATUS %08x while counting", status));
    write_register(CONFIRM, 32'd1);
    wait_osc(3 * WATCHDOG_CYCLES);
    check(pulse_start.size() == 0, "PROGRAMN pulsed after CONFIRM");
    read_register(FLASH_STATUS, status);
    check(!status[STATUS_WATCHDOG] && status[STATUS_CONFIRMED] && !status[STATUS_PULSED],
          $sformatf("FLASH_STATUS %08x after CONFIRM", status));
  endtask

  task automatic case_reload();
    write_register(RELOAD, 32'h1234_5678);
    wait_osc(20);
    check(pulse_start.size() == 0, "a RELOAD write without the key pulsed PROGRAMN");
    write_register(RELOAD, RELOAD_KEY);
    wait_osc(20 + PULSE_CYCLES);
    check(pulse_start.size() == 1, "RELOAD did not pulse PROGRAMN");
    write_register(RELOAD, RELOAD_KEY);
    wait_osc(20 + PULSE_CYCLES);
    check(pulse_start.size() == 2, "a second RELOAD did not pulse PROGRAMN");
  endtask

  // A core reset in mid-transfer leaves the watchdog counting, and the first
  // cycle after it accepts an access
  task automatic case_core_reset();
    logic [31:0] status;
    realtime     expected;
    power_up();
    select(1, 4);
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_index = FLASH_DATA;
    reg_write_data = 32'h0300_0000;
    @(negedge core_clk);
    reg_valid = 1'b0;
    repeat (20) @(negedge core_clk);
    check(u_dut.busy, "no transfer in progress before the core reset");
    core_rst_n = 1'b0;
    #1;
    check(flash_cs_n && !cclk, "chip select or clock not released by the core reset");
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_index = FLASH_STATUS;
    #1;
    check(reg_ready && reg_read_data[STATUS_BUSY] == 0, "first access after the core reset not served");
    @(negedge core_clk);
    reg_valid = 1'b0;

    // A RELOAD cut by a core reset may be lost, but no reset makes a pulse
    write_register(RELOAD, RELOAD_KEY);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) begin
      wait_osc(30);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (3) @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    wait_osc(WATCHDOG_CYCLES);
    expected = osc_release + WATCHDOG_CYCLES * OSC_PERIOD;
    check(pulse_start.size() >= 1 && pulse_start.size() <= 2,
          $sformatf("%0d pulses with a cut RELOAD and core resets", pulse_start.size()));
    check(pulse_start.size() >= 1 && pulse_start[$] >= expected - 3 * OSC_PERIOD
          && pulse_start[$] <= expected + 3 * OSC_PERIOD, "watchdog expiry moved by the core resets");
    read_register(FLASH_STATUS, status);
    check(status[STATUS_PULSED] && !status[STATUS_WATCHDOG], $sformatf("FLASH_STATUS %08x after expiry", status));
  endtask

  initial begin
    power_up();
    case_spi();
    case_watchdog_expiry();
    case_confirm();
    case_reload();
    case_core_reset();

    check(all_widths.size() >= 4, $sformatf("only %0d PROGRAMN pulses measured", all_widths.size()));
    foreach (all_widths[index])
      check(all_widths[index] >= MINIMUM_PULSE
            && all_widths[index] >= PULSE_CYCLES * OSC_PERIOD - 1ns
            && all_widths[index] <= PULSE_CYCLES * OSC_PERIOD + 1ns,
            $sformatf("PROGRAMN low for %0t", all_widths[index]));
    check(unknown_levels == 0, "PROGRAMN took a level other than low or released");
    check(golden_pulses == 0, "the golden image pulsed PROGRAMN");
    foreach (all_widths[index]) $display("PROGRAMN pulse %0d: low for %0t", index, all_widths[index]);
    $display("flash: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
