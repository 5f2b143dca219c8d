# ==========================================================================
# dmt_rx.lpf  Pins, I/O standards and clocks, LFE5U-85F CABGA554
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
FREQUENCY PORT "osc_25m"   25 MHz;
FREQUENCY PORT "adc_dco"  200 MHz;
FREQUENCY PORT "qspi_sclk" 50 MHz;

FREQUENCY NET "adc_eclk"   200 MHz;
FREQUENCY NET "sample_clk" 100 MHz;
FREQUENCY NET "link_eclk"  200 MHz;
FREQUENCY NET "link_clk"   100 MHz;
FREQUENCY NET "tone_clk"    75 MHz;
FREQUENCY NET "host_clk"    50 MHz;

# --------------------------------------------------------------------------
# ADC capture, bank 6, 2.5 V
# --------------------------------------------------------------------------
# A differential pair is placed on its true pin, the complement follows.
LOCATE COMP "adc_dco"       SITE "H3";
LOCATE COMP "adc_fco"       SITE "H2";
LOCATE COMP "adc_data[0]"   SITE "K2";
LOCATE COMP "adc_data[1]"   SITE "K3";
LOCATE COMP "adc_data[2]"   SITE "L2";
LOCATE COMP "adc_data[3]"   SITE "K1";
LOCATE COMP "adc_data[4]"   SITE "N1";
LOCATE COMP "adc_data[5]"   SITE "N3";
LOCATE COMP "adc_data[6]"   SITE "P4";
LOCATE COMP "adc_data[7]"   SITE "P6";
LOCATE COMP "adc_data[8]"   SITE "R4";
LOCATE COMP "adc_data[9]"   SITE "R6";
LOCATE COMP "adc_data[10]"  SITE "V4";
LOCATE COMP "adc_data[11]"  SITE "U6";
LOCATE COMP "adc_data[12]"  SITE "W4";
LOCATE COMP "adc_data[13]"  SITE "W5";
LOCATE COMP "adc_data[14]"  SITE "T3";
LOCATE COMP "adc_data[15]"  SITE "R3";

IOBUF PORT "adc_dco"        IO_TYPE=LVDS;
IOBUF PORT "adc_fco"        IO_TYPE=LVDS;
IOBUF PORT "adc_data[0]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[1]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[2]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[3]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[4]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[5]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[6]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[7]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[8]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[9]"    IO_TYPE=LVDS;
IOBUF PORT "adc_data[10]"   IO_TYPE=LVDS;
IOBUF PORT "adc_data[11]"   IO_TYPE=LVDS;
IOBUF PORT "adc_data[12]"   IO_TYPE=LVDS;
IOBUF PORT "adc_data[13]"   IO_TYPE=LVDS;
IOBUF PORT "adc_data[14]"   IO_TYPE=LVDS;
IOBUF PORT "adc_data[15]"   IO_TYPE=LVDS;

# --------------------------------------------------------------------------
# Output link, bank 3, 2.5 V
# --------------------------------------------------------------------------
# True LVDS drivers exist on PIO A only, so every output pair uses an A pin.
LOCATE COMP "link_clk_out"  SITE "H24";
LOCATE COMP "link_frame"    SITE "K25";
LOCATE COMP "link_data[0]"  SITE "L25";
LOCATE COMP "link_data[1]"  SITE "N26";
LOCATE COMP "link_data[2]"  SITE "P23";
LOCATE COMP "link_data[3]"  SITE "R23";
LOCATE COMP "link_data[4]"  SITE "V23";
LOCATE COMP "link_data[5]"  SITE "W23";
LOCATE COMP "link_data[6]"  SITE "T24";
LOCATE COMP "link_data[7]"  SITE "P25";

IOBUF PORT "link_clk_out"   IO_TYPE=LVDS;
IOBUF PORT "link_frame"     IO_TYPE=LVDS;
IOBUF PORT "link_data[0]"   IO_TYPE=LVDS;
IOBUF PORT "link_data[1]"   IO_TYPE=LVDS;
IOBUF PORT "link_data[2]"   IO_TYPE=LVDS;
IOBUF PORT "link_data[3]"   IO_TYPE=LVDS;
IOBUF PORT "link_data[4]"   IO_TYPE=LVDS;
IOBUF PORT "link_data[5]"   IO_TYPE=LVDS;
IOBUF PORT "link_data[6]"   IO_TYPE=LVDS;
IOBUF PORT "link_data[7]"   IO_TYPE=LVDS;

# --------------------------------------------------------------------------
# Oscillator and quad-SPI host port, bank 1, 3.3 V
# --------------------------------------------------------------------------
LOCATE COMP "osc_25m"       SITE "D13";
LOCATE COMP "qspi_sclk"     SITE "E13";
LOCATE COMP "qspi_cs_n"     SITE "C13";
LOCATE COMP "qspi_io[0]"    SITE "B13";
LOCATE COMP "qspi_io[1]"    SITE "B14";
LOCATE COMP "qspi_io[2]"    SITE "A14";
LOCATE COMP "qspi_io[3]"    SITE "A15";

IOBUF PORT "osc_25m"        IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_sclk"      IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_cs_n"      IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[0]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "qspi_io[1]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "qspi_io[2]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "qspi_io[3]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# --------------------------------------------------------------------------
# ADC setup, reset, interrupt and status, bank 0, 3.3 V
# --------------------------------------------------------------------------
LOCATE COMP "adc_spi_sclk"  SITE "B4";
LOCATE COMP "adc_spi_cs_n"  SITE "A4";
LOCATE COMP "adc_spi_mosi"  SITE "D5";
LOCATE COMP "adc_spi_miso"  SITE "C5";
LOCATE COMP "adc_reset"     SITE "E6";
LOCATE COMP "rst_n"         SITE "D6";
LOCATE COMP "irq"           SITE "C6";
LOCATE COMP "status[0]"     SITE "B6";
LOCATE COMP "status[1]"     SITE "A5";
LOCATE COMP "status[2]"     SITE "A6";
LOCATE COMP "status[3]"     SITE "A8";

IOBUF PORT "adc_spi_sclk"   IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "adc_spi_cs_n"   IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "adc_spi_mosi"   IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "adc_spi_miso"   IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "adc_reset"      IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "rst_n"          IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "irq"            IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "status[0]"      IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "status[1]"      IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "status[2]"      IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "status[3]"      IO_TYPE=LVCMOS33 DRIVE=8;
