// ==========================================================================
// ehxplll.v  Behavioural EHXPLLL with CLKOP feedback
// ==========================================================================

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP  = 1'b0,
  output reg CLKOS  = 1'b0,
  output reg CLKOS2 = 1'b0,
  output reg CLKOS3 = 1'b0,
  output reg LOCK   = 1'b0,
  output     INTLOCK,
  output     REFCLK,
  output     CLKINTFB
);

  // Every output is divided from one VCO, so all edges line up as on the
  // device with zero phase settings. Lock follows 16 steady input periods.
  real    input_period = 0.0;
  real    last_edge    = -1.0;
  integer steady       = 0;

  // Standby is honoured whatever STDBY_ENABLE says, so a design that holds
  // STDBY high never gets its clocks here. Lock is taken again afterwards.
  always @(posedge CLKI) begin
    if (STDBY) begin
      steady = 0;
    end else if (last_edge >= 0.0) begin
      if (input_period > 0.0 && ($realtime - last_edge > 1.01 * input_period ||
                                 $realtime - last_edge < 0.99 * input_period))
        steady = 0;
      else
        steady = steady + 1;
      input_period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST || STDBY)     LOCK <= 1'b0;
    else if (steady > 16) LOCK <= 1'b1;
  end

  // A stopped reference is not detected, as on the device.
  real    vco_half;
  integer count_op  = 0;
  integer count_os  = 0;
  integer count_os2 = 0;
  integer count_os3 = 0;

  initial begin
    forever begin
      if (!LOCK) begin
        CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
        count_op = 0; count_os = 0; count_os2 = 0; count_os3 = 0;
        @(posedge LOCK);
      end else begin
        vco_half = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV) / 2.0;
        #(vco_half);
        count_op  = count_op + 1;
        count_os  = count_os + 1;
        count_os2 = count_os2 + 1;
        count_os3 = count_os3 + 1;
        if (count_op == CLKOP_DIV) begin
          count_op = 0;
          CLKOP = ~CLKOP;
        end
        if (count_os == CLKOS_DIV) begin
          count_os = 0;
          CLKOS = (CLKOS_ENABLE == "ENABLED") ? ~CLKOS : 1'b0;
        end
        if (count_os2 == CLKOS2_DIV) begin
          count_os2 = 0;
          CLKOS2 = (CLKOS2_ENABLE == "ENABLED") ? ~CLKOS2 : 1'b0;
        end
        if (count_os3 == CLKOS3_DIV) begin
          count_os3 = 0;
          CLKOS3 = (CLKOS3_ENABLE == "ENABLED") ? ~CLKOS3 : 1'b0;
        end
      end
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
