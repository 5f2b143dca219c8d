# ==========================================================================
# hold_skew.lpf  Pins and clock of the hold cases
# ==========================================================================

FREQUENCY PORT "clk" 25 MHz;

LOCATE COMP "clk" SITE "D13";
LOCATE COMP "d"   SITE "B6";
LOCATE COMP "q"   SITE "A5";

IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d"   IO_TYPE=LVCMOS33;
IOBUF PORT "q"   IO_TYPE=LVCMOS33;
