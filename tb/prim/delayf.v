// ==========================================================================
// delayf.v  Behavioural DELAYF, 128 steps of about 25 ps
// ==========================================================================

`timescale 1ps / 1ps

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output reg CFLAG
);

  localparam STEP_PS = 25;

  integer setting;

  initial begin
    setting = DEL_VALUE;
    CFLAG   = 1'b0;
    Z       = 1'b0;
  end

  // LOADN returns the line to DEL_VALUE, and each falling MOVE steps it once
  // in the direction sampled on that edge. DIRECTION high shortens the delay.
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN) begin
      setting <= DEL_VALUE;
      CFLAG   <= 1'b0;
    end else if (DIRECTION) begin
      CFLAG <= (setting == 0);
      if (setting > 0) setting <= setting - 1;
    end else begin
      CFLAG <= (setting == 127);
      if (setting < 127) setting <= setting + 1;
    end
  end

  // Transport delay. Verilator 5.046 holds the process of an intra-assignment
  // delay until the assignment is made, so an edge that arrives while an
  // older one is in the line would be lost. Each edge therefore runs in a
  // process of its own.
  task automatic carry(input reg level, input integer length);
    #(length) Z <= level;
  endtask

  always @(A)
    if (setting == 0) Z <= A;
    else fork carry(A, setting * STEP_PS); join_none

endmodule
