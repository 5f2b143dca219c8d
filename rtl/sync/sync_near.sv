// ==========================================================================
// sync_near.sv  Near window mismatch for the copy test
// ==========================================================================

module sync_near (
  input  logic             clk,
  input  logic             en,
  input  logic             load,
  input  logic [7:0][22:0] mis,
  input  logic [2:0]       tail_lane,
  input  logic [22:0]      lock_m,
  input  logic             near_on,
  output logic [23:0]      tested
);

  // The near window ends 2 samples before the tail, in the tail word or,
  // for tail lanes 0 and 1, in the word before it. Both words are held
  // until the measurement loads, which takes the smaller mismatch.
  logic [22:0] word_m, word_before_m, near_m;

  assign near_m = (tail_lane < 3'd2) ? word_before_m : word_m;

  always_ff @(posedge clk) begin
    if (en) begin
      word_m        <= mis[tail_lane - 3'd2];
      word_before_m <= word_m;
    end
    if (load) tested <= {1'b0, (near_on && lock_m > near_m) ? near_m : lock_m};
  end

endmodule
