// ==========================================================================
// clkdivf.v  Behavioural CLKDIVF, divide by two only
// ==========================================================================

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

  always @(posedge CLKI or posedge RST) begin
    if (RST) CDIVX <= 1'b0;
    else     CDIVX <= ~CDIVX;
  end

endmodule
