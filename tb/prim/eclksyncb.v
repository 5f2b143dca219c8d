// ==========================================================================
// eclksyncb.v  Behavioural ECLKSYNCB edge clock gate
// ==========================================================================

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken while the clock is low, so the output never slivers.
  reg stopped = 1'b0;

  always @(ECLKI or STOP) if (!ECLKI) stopped = STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule
