# -----------------------------------------------------------------------------
# chepstow.lpf
# Pins, I/O standards and clocks on the LFE5U-85F CABGA381
# -----------------------------------------------------------------------------

SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON MCCLK_FREQ=38.8 SLAVE_SPI_PORT=DISABLE MASTER_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The PLL outputs (sdram_clk 125 MHz, its forwarded copy 125 MHz, core_clk 50 MHz,
# and the deskewed bridge_clk 100 MHz) are derived by nextpnr from the PLL
# settings. Each input clock is on the dedicated input of the PLL that takes
# it: osc_clk on the upper-left PLL, bridge_clk on the upper-right one.
LOCATE COMP "osc_clk"    SITE "A4";
IOBUF  PORT "osc_clk"    IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk" 25 MHZ;

LOCATE COMP "bridge_clk" SITE "C18";
IOBUF  PORT "bridge_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "bridge_clk" 100 MHZ;

# -----------------------------------------------------------------------------
# SDRAM, banks 7 and 6
# -----------------------------------------------------------------------------
# Control and bank address, bank 7
LOCATE COMP "sdram_cke"   SITE "A5";
LOCATE COMP "sdram_cs_n"  SITE "B5";
LOCATE COMP "sdram_ras_n" SITE "C5";
LOCATE COMP "sdram_cas_n" SITE "C4";
LOCATE COMP "sdram_we_n"  SITE "B4";
LOCATE COMP "sdram_ba[0]" SITE "A3";
LOCATE COMP "sdram_ba[1]" SITE "B3";

# Low half of the data bus, bank 7
LOCATE COMP "sdram_dq[0]"  SITE "E4";
LOCATE COMP "sdram_dq[1]"  SITE "D5";
LOCATE COMP "sdram_dq[2]"  SITE "C3";
LOCATE COMP "sdram_dq[3]"  SITE "D3";
LOCATE COMP "sdram_dq[4]"  SITE "F4";
LOCATE COMP "sdram_dq[5]"  SITE "E3";
LOCATE COMP "sdram_dq[6]"  SITE "E5";
LOCATE COMP "sdram_dq[7]"  SITE "F5";
LOCATE COMP "sdram_dqm[0]" SITE "A2";
LOCATE COMP "sdram_dq[8]"  SITE "B1";
LOCATE COMP "sdram_dq[9]"  SITE "B2";
LOCATE COMP "sdram_dq[10]" SITE "C2";
LOCATE COMP "sdram_dq[11]" SITE "C1";
LOCATE COMP "sdram_dq[12]" SITE "D1";
LOCATE COMP "sdram_dq[13]" SITE "D2";
LOCATE COMP "sdram_dq[14]" SITE "E1";
LOCATE COMP "sdram_dq[15]" SITE "H4";
LOCATE COMP "sdram_dqm[1]" SITE "G5";

# Forwarded clock, between the two halves of the data bus
LOCATE COMP "sdram_clk"    SITE "G3";

# High half of the data bus, bank 6
LOCATE COMP "sdram_dq[16]" SITE "G2";
LOCATE COMP "sdram_dq[17]" SITE "F1";
LOCATE COMP "sdram_dq[18]" SITE "H2";
LOCATE COMP "sdram_dq[19]" SITE "G1";
LOCATE COMP "sdram_dq[20]" SITE "J4";
LOCATE COMP "sdram_dq[21]" SITE "J5";
LOCATE COMP "sdram_dq[22]" SITE "J3";
LOCATE COMP "sdram_dq[23]" SITE "K3";
LOCATE COMP "sdram_dqm[2]" SITE "K2";
LOCATE COMP "sdram_dq[24]" SITE "J1";
LOCATE COMP "sdram_dq[25]" SITE "H1";
LOCATE COMP "sdram_dq[26]" SITE "K1";
LOCATE COMP "sdram_dq[27]" SITE "K4";
LOCATE COMP "sdram_dq[28]" SITE "K5";
LOCATE COMP "sdram_dq[29]" SITE "L4";
LOCATE COMP "sdram_dq[30]" SITE "L5";
LOCATE COMP "sdram_dq[31]" SITE "M5";
LOCATE COMP "sdram_dqm[3]" SITE "M4";

# Row and column address, bank 6
LOCATE COMP "sdram_a[0]"  SITE "N5";
LOCATE COMP "sdram_a[1]"  SITE "N4";
LOCATE COMP "sdram_a[2]"  SITE "P5";
LOCATE COMP "sdram_a[3]"  SITE "N3";
LOCATE COMP "sdram_a[4]"  SITE "M3";
LOCATE COMP "sdram_a[5]"  SITE "L3";
LOCATE COMP "sdram_a[6]"  SITE "L2";
LOCATE COMP "sdram_a[7]"  SITE "N2";
LOCATE COMP "sdram_a[8]"  SITE "M1";
LOCATE COMP "sdram_a[9]"  SITE "L1";
LOCATE COMP "sdram_a[10]" SITE "N1";
LOCATE COMP "sdram_a[11]" SITE "P1";
LOCATE COMP "sdram_a[12]" SITE "P2";

# nextpnr ignores an IOBUF line that names a whole bus, so every bus bit
# has a line of its own.
IOBUF PORT "sdram_clk"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cke"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cs_n"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_we_n"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[2]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[3]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[4]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[5]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[6]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[7]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[8]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[9]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[2]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[3]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[4]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[5]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[6]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[7]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[8]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[9]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# -----------------------------------------------------------------------------
# USB FIFO bridge, banks 2 and 3
# -----------------------------------------------------------------------------
# Low half of the data bus and byte enables 1:0, bank 2
LOCATE COMP "usb_data[0]"  SITE "J20";
LOCATE COMP "usb_data[1]"  SITE "D17";
LOCATE COMP "usb_data[2]"  SITE "E16";
LOCATE COMP "usb_data[3]"  SITE "F16";
LOCATE COMP "usb_data[4]"  SITE "D18";
LOCATE COMP "usb_data[5]"  SITE "E17";
LOCATE COMP "usb_data[6]"  SITE "E18";
LOCATE COMP "usb_data[7]"  SITE "F18";
LOCATE COMP "usb_data[8]"  SITE "F17";
LOCATE COMP "usb_data[9]"  SITE "G18";
LOCATE COMP "usb_data[10]" SITE "G16";
LOCATE COMP "usb_data[11]" SITE "H16";
LOCATE COMP "usb_data[12]" SITE "H18";
LOCATE COMP "usb_data[13]" SITE "H17";
LOCATE COMP "usb_data[14]" SITE "J17";
LOCATE COMP "usb_data[15]" SITE "J16";
LOCATE COMP "usb_be[0]"    SITE "K16";
LOCATE COMP "usb_be[1]"    SITE "K17";

# Strobes and flags, bank 2
LOCATE COMP "usb_rxf_n"    SITE "C20";
LOCATE COMP "usb_txe_n"    SITE "D19";
LOCATE COMP "usb_rd_n"     SITE "D20";
LOCATE COMP "usb_wr_n"     SITE "E19";
LOCATE COMP "usb_oe_n"     SITE "E20";
LOCATE COMP "usb_siwu_n"   SITE "F19";
LOCATE COMP "usb_reset_n"  SITE "F20";

# High half of the data bus and byte enables 3:2, bank 3
LOCATE COMP "usb_data[16]" SITE "L20";
LOCATE COMP "usb_data[17]" SITE "M20";
LOCATE COMP "usb_data[18]" SITE "L19";
LOCATE COMP "usb_data[19]" SITE "M19";
LOCATE COMP "usb_data[20]" SITE "L16";
LOCATE COMP "usb_data[21]" SITE "L17";
LOCATE COMP "usb_data[22]" SITE "L18";
LOCATE COMP "usb_data[23]" SITE "M18";
LOCATE COMP "usb_data[24]" SITE "N16";
LOCATE COMP "usb_data[25]" SITE "M17";
LOCATE COMP "usb_data[26]" SITE "N18";
LOCATE COMP "usb_data[27]" SITE "P17";
LOCATE COMP "usb_data[28]" SITE "N17";
LOCATE COMP "usb_data[29]" SITE "P16";
LOCATE COMP "usb_data[30]" SITE "R16";
LOCATE COMP "usb_data[31]" SITE "R17";
LOCATE COMP "usb_be[2]"    SITE "T16";
LOCATE COMP "usb_be[3]"    SITE "N19";

IOBUF PORT "usb_data[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[2]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[3]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[4]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[5]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[6]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[7]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[8]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[9]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_rxf_n"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_txe_n"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rd_n"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_wr_n"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_oe_n"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "usb_siwu_n"  IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;

# -----------------------------------------------------------------------------
# Board status and control, bank 1
# -----------------------------------------------------------------------------
LOCATE COMP "led[0]"        SITE "A12";
LOCATE COMP "led[1]"        SITE "A13";
LOCATE COMP "led[2]"        SITE "B13";
LOCATE COMP "led[3]"        SITE "C13";
LOCATE COMP "cable_present" SITE "D13";
LOCATE COMP "user_reset_n"  SITE "E13";
LOCATE COMP "programn_n"    SITE "A14";

IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
IOBUF PORT "cable_present" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "user_reset_n"  IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "programn_n"    IO_TYPE=LVCMOS33 OPENDRAIN=ON SLEWRATE=SLOW DRIVE=8;

# -----------------------------------------------------------------------------
# Configuration flash, bank 8
# -----------------------------------------------------------------------------
# The serial clock leaves on the dedicated configuration clock pin through
# USRMCLK and has no port here.
LOCATE COMP "flash_cs_n"   SITE "T2";
LOCATE COMP "flash_mosi"   SITE "W2";
LOCATE COMP "flash_miso"   SITE "V2";
LOCATE COMP "flash_wp_n"   SITE "Y2";
LOCATE COMP "flash_hold_n" SITE "W1";

IOBUF PORT "flash_cs_n"   IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=8;
IOBUF PORT "flash_mosi"   IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=8;
IOBUF PORT "flash_miso"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "flash_wp_n"   IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
