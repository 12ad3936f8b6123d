// -----------------------------------------------------------------------------
// host_link_pkg.sv
// Host link framing, opcodes and register indices
// -----------------------------------------------------------------------------
package host_link_pkg;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  localparam logic [31:0] SYNC_WORD  = 32'hC3A5_5A3C;
  localparam int          MAX_LENGTH = 1024;
  localparam int          REG_WR_MAX = 16;
  localparam int          CHUNK      = 256;

  // Flush run after every reopen, one word longer than the longest device
  // packet (sync, header, info, header CRC, payload and payload CRC)
  localparam logic [31:0] FILLER_WORD = 32'h0000_0000;
  localparam int          FLUSH_WORDS = 4 + MAX_LENGTH + 1 + 1;

  // Host requests
  localparam logic [7:0] OP_REG_WR   = 8'h01;
  localparam logic [7:0] OP_REG_RD   = 8'h02;
  localparam logic [7:0] OP_MEM_WR   = 8'h03;
  localparam logic [7:0] OP_MEM_RD   = 8'h04;
  localparam logic [7:0] OP_TRACE_RD = 8'h05;

  // Device packets
  localparam logic [7:0] TY_REG_DATA   = 8'h81;
  localparam logic [7:0] TY_WR_ACK     = 8'h82;
  localparam logic [7:0] TY_WR_NACK    = 8'h83;
  localparam logic [7:0] TY_MEM_DATA   = 8'h84;
  localparam logic [7:0] TY_TRACE_DATA = 8'h85;
  localparam logic [7:0] TY_COPY       = 8'h90;
  localparam logic [7:0] TY_EVENT      = 8'hA0;

  // WR_NACK codes
  localparam logic [31:0] NACK_PAYLOAD_CRC = 32'd1;
  localparam logic [31:0] NACK_REFUSED     = 32'd2;
  localparam logic [31:0] NACK_ABSENT      = 32'd3;

  // ---------------------------------------------------------------------------
  // Address space
  // ---------------------------------------------------------------------------
  localparam logic [24:0] SDRAM_WORDS    = 25'h100_0000;
  localparam logic [23:0] BUFFER_WORDS   = 24'h36_0000;
  localparam logic [23:0] COORD_BASE     = 24'hA2_0000;
  localparam logic [23:0] COORD_LAST     = 24'hB5_4FFF;
  localparam int          REGISTERS      = 64;
  localparam int          TRACE_WORDS    = 18432;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  localparam logic [5:0] R_ID           = 6'h00;
  localparam logic [5:0] R_VERSION      = 6'h01;
  localparam logic [5:0] R_CTRL         = 6'h02;
  localparam logic [5:0] R_STATUS       = 6'h03;
  localparam logic [5:0] R_NX           = 6'h04;
  localparam logic [5:0] R_NY           = 6'h05;
  localparam logic [5:0] R_NZ           = 6'h06;
  localparam logic [5:0] R_BUF_SEL      = 6'h07;
  localparam logic [5:0] R_RK_A         = 6'h08;
  localparam logic [5:0] R_RK_B         = 6'h09;
  localparam logic [5:0] R_RK_C         = 6'h0A;
  localparam logic [5:0] R_SWEEP_SEQ    = 6'h0B;
  localparam logic [5:0] R_RESUME_TILE  = 6'h0C;
  localparam logic [5:0] R_DONE_TILES   = 6'h0D;
  localparam logic [5:0] R_CUT_TILE     = 6'h0E;
  localparam logic [5:0] R_FP_FLAGS     = 6'h0F;
  localparam logic [5:0] R_WINC_LO      = 6'h10;
  localparam logic [5:0] R_WINC_HI      = 6'h11;
  localparam logic [5:0] R_LINK_ERR     = 6'h12;
  localparam logic [5:0] R_SWEEP_CYCLES = 6'h13;
  localparam logic [5:0] R_DP_BUSY      = 6'h14;
  localparam logic [5:0] R_SDRAM_BUSY   = 6'h15;
  localparam logic [5:0] R_TILES        = 6'h16;

  localparam logic [31:0] ID_VALUE      = 32'h4555_4C52;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;

  // CTRL bits
  localparam int CTRL_START       = 0;
  localparam int CTRL_RESUME      = 1;
  localparam int CTRL_CLEAR_FLAGS = 3;
  localparam int CTRL_CLEAR_WINC  = 4;

  // ---------------------------------------------------------------------------
  // CRC-32, reflected, bytes least significant first
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[0] ^ word[bit_index]) value = (value >> 1) ^ 32'hEDB8_8320;
      else                            value = value >> 1;
    end
    return value;
  endfunction

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

endpackage
