// ==========================================================================
// clkdivf.v  Behavioural CLKDIVF, divide by two only
// ==========================================================================

`timescale 1ps / 1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX = 1'b0
);

  // ALIGNWD is not modelled. The output rises together with CLKI, which the
  // gearbox models rely on.
  initial if (DIV != "2.0") $display("CLKDIVF: only DIV \"2.0\" is modelled");

  // Power-up phase. The divider of the device starts on either CLKI rise.
  // +divider_phase=1 skips the first rise, so CDIVX comes up on the other
  // edge from the one the gearbox models come up on. An RST pulse always
  // restarts CDIVX on the first CLKI rise after its release.
  integer phase = 0;
  reg     skip  = 1'b0;

  initial begin
    if ($value$plusargs("divider_phase=%d", phase)) skip = phase[0];
  end

  // RST released within one CLKI period of a CLKI edge gives an undefined
  // phase on the device, so it is counted here and a bench can refuse it.
  time    last_edge    = 0;
  time    period       = 0;
  integer early_release = 0;

  always @(CLKI) begin
    if (CLKI) period = $time - last_edge;
    if (CLKI) last_edge = $time;
  end

  reg rst_was = 1'b0;

  always @(RST) begin
    if (RST === 1'b0 && rst_was === 1'b1 && period != 0 && $time - last_edge < period) begin
      early_release = early_release + 1;
      $display("CLKDIVF %m: RST released %0d ps after a CLKI rise, with CLKI running",
               $time - last_edge);
    end
    rst_was = RST;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 1'b0;
      skip  <= 1'b0;
    end else if (skip) begin
      skip  <= 1'b0;
    end else begin
      CDIVX <= ~CDIVX;
    end
  end

endmodule
