// ==========================================================================
// oddrx2f.v  Behavioural ODDRX2F, 4:1 DDR output serializer
// ==========================================================================

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  output Q
);

  reg [3:0] hold;
  reg [3:0] shift;

  // capture on SCLK
  always @(posedge SCLK or posedge RST) begin
    if (RST) hold <= 4'b0;
    else     hold <= {D0, D1, D2, D3};
  end

  // Hand over at the falling SCLK edge, half a cycle after capture. SCLK is
  // ECLK divided by two and rising together with it, so the four ECLK half
  // periods of one SCLK period can be told apart by the two levels alone.
  always @(negedge SCLK or posedge RST) begin
    if (RST) shift <= 4'b0;
    else     shift <= hold;
  end

  assign Q = SCLK ? (ECLK ? shift[1] : shift[0])
                  : (ECLK ? shift[3] : shift[2]);

endmodule
