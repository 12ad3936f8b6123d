// -----------------------------------------------------------------------------
// flash_port.sv
// Configuration flash registers, SPI pins, reload and watchdog
// -----------------------------------------------------------------------------
module flash_port
  import flash_pkg::*;
#(
  parameter bit PRIMARY         = 1'b1,
  parameter int HALF_PERIOD     = 2,
  parameter int WATCHDOG_CYCLES = 250_000_000,
  parameter int PULSE_CYCLES    = 50
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        osc_clk,
  input  logic        osc_rst_n,

  // Registers
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [2:0]  reg_index,
  input  logic [31:0] reg_write_data,
  output logic        reg_ready,
  output logic [31:0] reg_read_data,

  // Configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // PROGRAMN pulse, released when low
  output logic        programn_low
);

  // ===========================================================================
  // Registers, core_clk
  // ===========================================================================
  logic        busy;
  logic        selected;
  logic [1:0]  bytes_minus_one;
  logic [31:0] received;
  logic        accepted;
  logic        start;
  logic        confirm_level;
  logic        reload_request;
  logic        reload_acknowledge;
  logic        reload_seen;
  logic        watchdog_running;
  logic        watchdog_seen;
  logic        confirmed;
  logic        confirmed_seen;
  logic        pulsed;
  logic        pulsed_seen;

  // Chip select and the shifter change only between transfers
  assign reg_ready = !(busy && (reg_index == FLASH_CMD || reg_index == FLASH_DATA));
  assign accepted  = reg_valid && reg_ready && reg_write;
  assign start     = accepted && reg_index == FLASH_DATA;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      selected        <= 1'b0;
      bytes_minus_one <= '0;
      confirm_level   <= 1'b0;
      reload_request  <= 1'b0;
    end else begin
      if (accepted && reg_index == FLASH_CMD) begin
        selected        <= reg_write_data[CMD_SELECT];
        bytes_minus_one <= reg_write_data[CMD_BYTES +: 2];
      end

      if (accepted && reg_index == CONFIRM) confirm_level <= 1'b1;

      if (accepted && reg_index == RELOAD && reg_write_data == RELOAD_KEY
          && !reload_request && !reload_seen)
        reload_request <= 1'b1;
      else if (reload_seen)
        reload_request <= 1'b0;
    end
  end

  always_comb begin
    case (reg_index)
      FLASH_CMD:    reg_read_data = (32'(bytes_minus_one) << CMD_BYTES) | 32'(selected);
      FLASH_DATA:   reg_read_data = received;
      FLASH_STATUS: reg_read_data = (32'(pulsed_seen)      << STATUS_PULSED)
                                  | (32'(confirmed_seen)   << STATUS_CONFIRMED)
                                  | (32'(watchdog_seen)    << STATUS_WATCHDOG)
                                  | (32'(PRIMARY)          << STATUS_PRIMARY)
                                  | (32'(selected)         << STATUS_SELECTED)
                                  | (32'(busy)             << STATUS_BUSY);
      default:      reg_read_data = '0;
    endcase
  end

  // ===========================================================================
  // SPI pins
  // ===========================================================================
  logic sck;

  flash_spi #(
    .HALF_PERIOD (HALF_PERIOD)
  ) u_spi (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start           (start),
    .bytes_minus_one (bytes_minus_one),
    .send            (reg_write_data),
    .busy            (busy),
    .received        (received),
    .sck             (sck),
    .mosi            (flash_mosi),
    .miso            (flash_miso)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) flash_cs_n <= 1'b1;
    else             flash_cs_n <= !selected;
  end

  flash_mclk u_mclk (
    .sck (sck)
  );

  // ===========================================================================
  // Crossings
  // ===========================================================================
  // Requests cross as levels, never as toggles, so a core reset can lose a
  // request in flight but cannot create one.
  logic confirm_osc;
  logic reload_osc;

  sync_2ff #(.WIDTH(2)) u_to_osc (
    .clk   (osc_clk),
    .rst_n (osc_rst_n),
    .d     ({confirm_level, reload_request}),
    .q     ({confirm_osc, reload_osc})
  );

  sync_2ff #(.WIDTH(4)) u_to_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({reload_acknowledge, watchdog_running, confirmed, pulsed}),
    .q     ({reload_seen, watchdog_seen, confirmed_seen, pulsed_seen})
  );

  // ===========================================================================
  // Watchdog and PROGRAMN, osc_clk
  // ===========================================================================
  config_reload #(
    .PRIMARY         (PRIMARY),
    .WATCHDOG_CYCLES (WATCHDOG_CYCLES),
    .PULSE_CYCLES    (PULSE_CYCLES)
  ) u_reload (
    .clk                (osc_clk),
    .rst_n              (osc_rst_n),
    .confirm            (confirm_osc),
    .reload_request     (reload_osc),
    .reload_acknowledge (reload_acknowledge),
    .watchdog_running   (watchdog_running),
    .confirmed          (confirmed),
    .pulsed             (pulsed),
    .programn_low       (programn_low)
  );

endmodule
