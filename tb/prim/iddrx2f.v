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

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) shift <= 4'b0;
    else     shift <= {D, shift[3:1]};

  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
    else     {Q3, Q2, Q1, Q0} <= shift;

  always @(posedge ALIGNWD)
    $display("IDDRX2F %m: ALIGNWD is not modelled");

endmodule
