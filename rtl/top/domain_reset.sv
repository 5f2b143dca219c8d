// ==========================================================================
// domain_reset.sv  Reset of one clock domain and its host view
// ==========================================================================

module domain_reset #(
  parameter int STAGES = 12,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst,
  input  logic              hold,
  input  logic              host_clk,
  input  logic              host_rst,
  output logic              rst,
  output logic [COPIES-1:0] rst_copy,
  output logic              down
);

  logic rst_seen;

  // The reset lasts at least STAGES cycles of its own clock, longer than the
  // host view takes to see it, so the host never misses a short reset.
  reset_sync #(.STAGES(STAGES)) sync (
    .clk  (clk),
    .arst (arst || hold),
    .rst  (rst)
  );

  // One register per unit, so that the placer puts each near its unit and
  // no single reset net crosses the device. Each copy asserts with rst and
  // releases one cycle after it.
  logic [COPIES-1:0]   copies;
  logic [2*COPIES-1:0] doubled;

  assign doubled = {copies, copies};

  // Each copy takes its neighbour ANDed with rst as D. That is 0 whenever
  // the preset is released, so all copies release together, and the
  // distinct inputs stop synthesis from merging them into one register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) copies <= '1;
    else     copies <= doubled[COPIES:1] & {COPIES{rst}};
  end

  assign rst_copy = copies;

  cdc_bit #(.RESET_VALUE(1'b1)) view (
    .clk (host_clk),
    .rst (host_rst),
    .d   (rst),
    .q   (rst_seen)
  );

  // The host bit counts at once, so nothing new is sent while the reset
  // is on its way, and the synchronized state holds the view until the
  // domain has really left reset.
  assign down = hold || rst_seen;

endmodule
