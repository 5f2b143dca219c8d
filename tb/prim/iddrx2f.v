// ==========================================================================
// iddrx2f.v  Behavioural IDDRX2F, 1:4 input gearbox
// ==========================================================================

`timescale 1ps / 1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  // Bits are taken on both ECLK edges, oldest in bit 0 of the transfer.
  reg [3:0] shift;
  reg [3:0] latched;
  reg [1:0] latched_prev;

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) shift <= 4'b0;
    else     shift <= {D, shift[3:1]};

  // Gearing phase. gear toggles on every ECLK rise, and the four bits are
  // latched on the rise that takes it from 0 to 1. In step with CDIVX that
  // rise is the one on which SCLK falls, so SCLK takes a latch that has
  // been stable for half its period. RST clears the gearing, and the first
  // SCLK rise after RST falls restarts it in step with SCLK.
  /* verilator lint_off PROCASSINIT */
  reg gear   = 1'b1;
  reg held   = 1'b0;
  reg skewed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      gear         <= 1'b0;
      latched      <= 4'b0;
      latched_prev <= 2'b0;
    end else if (!held) begin
      gear <= ~gear;
      if (!gear) begin
        latched      <= shift;
        latched_prev <= latched[1:0];
      end
    end
  end

  always @(posedge SCLK or posedge RST)
    if (RST) held <= 1'b1;
    else     held <= 1'b0;

  // The phase is judged on ECLK falls, where SCLK and gear are both
  // settled, so it does not depend on the order of coincident edges.
  always @(negedge ECLK or posedge RST)
    if (RST)        skewed <= 1'b0;
    else if (!held) skewed <= !(SCLK ^ gear);

  // Out of step, the latch and the SCLK transfer fall on the same ECLK
  // rise, which misses setup on the device. The model then delivers the
  // two newest bits of the new latch with the two oldest of the one before.
  always @(posedge SCLK or posedge RST)
    if (RST)          {Q3, Q2, Q1, Q0} <= 4'b0;
    else if (!skewed) {Q3, Q2, Q1, Q0} <= latched;
    else              {Q3, Q2, Q1, Q0} <= {latched[3:2], latched_prev};

  always @(posedge ALIGNWD)
    $display("IDDRX2F %m: ALIGNWD is not modelled");

endmodule
