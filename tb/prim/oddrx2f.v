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
  reg [1:0] hold_prev;
  reg [3:0] shift;

  // capture on SCLK
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      hold      <= 4'b0;
      hold_prev <= 2'b0;
    end else begin
      hold      <= {D0, D1, D2, D3};
      hold_prev <= hold[1:0];
    end
  end

  // Gearing phase. gear toggles on every ECLK rise, and the word is handed
  // over on the rise that takes it from 0 to 1. In step with CDIVX that
  // rise is the one on which SCLK falls, half a cycle after capture. RST
  // clears the gearing, and the first SCLK rise after RST falls restarts it
  // in step with SCLK.
  /* verilator lint_off PROCASSINIT */
  reg gear    = 1'b1;
  reg held    = 1'b0;
  reg skewed  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge SCLK or posedge RST)
    if (RST) held <= 1'b1;
    else     held <= 1'b0;

  // The phase is judged on ECLK falls, where SCLK and gear are both
  // settled, so it does not depend on the order of coincident edges.
  always @(negedge ECLK or posedge RST)
    if (RST)        skewed <= 1'b0;
    else if (!held) skewed <= !(SCLK ^ gear);

  // Out of step, the hand-over falls on the SCLK rise that loads hold,
  // which misses setup on the device. The model then sends the first two
  // bits of one word with the last two of the word before it.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      gear  <= 1'b0;
      shift <= 4'b0;
    end else if (!held) begin
      gear <= ~gear;
      if (!gear) shift <= skewed ? {hold[3:2], hold_prev} : hold;
    end
  end

  assign Q = gear ? (ECLK ? shift[3] : shift[2])
                  : (ECLK ? shift[1] : shift[0]);

endmodule
