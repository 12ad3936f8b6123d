# -----------------------------------------------------------------------------
# hold_probe.lpf
# Pins and clock of the hold probe design
# -----------------------------------------------------------------------------

# Clock
LOCATE COMP "osc_clk"    SITE "A4";
IOBUF  PORT "osc_clk"    IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk" 25 MHZ;

# Data
LOCATE COMP "din"     SITE "B5";
LOCATE COMP "dout[0]" SITE "C5";
LOCATE COMP "dout[1]" SITE "C4";
LOCATE COMP "dout[2]" SITE "B4";
LOCATE COMP "dout[3]" SITE "A3";
IOBUF  PORT "din"     IO_TYPE=LVCMOS33;
IOBUF  PORT "dout[0]" IO_TYPE=LVCMOS33;
IOBUF  PORT "dout[1]" IO_TYPE=LVCMOS33;
IOBUF  PORT "dout[2]" IO_TYPE=LVCMOS33;
IOBUF  PORT "dout[3]" IO_TYPE=LVCMOS33;
