// ==========================================================================
// cdc_pulse.sv  Single-cycle event carried across clocks by toggle
// ==========================================================================

module cdc_pulse (
  input  logic src_clk,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // The toggle is set only at configuration. A reset of the source domain
  // must not move it, or the destination would see an event that never was.
  logic toggle = 1'b0;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge src_clk) begin
    if (src_pulse) toggle <= ~toggle;
  end

  cdc_bit sync (
    .clk (dst_clk),
    .rst (1'b0),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // The destination reset only masks the output, so an event that was
  // already in flight is not replayed after the reset ends. Pulses closer
  // than three destination cycles may merge into one.
  always_ff @(posedge dst_clk) toggle_seen <= toggle_sync;

  assign dst_pulse = !dst_rst && (toggle_sync ^ toggle_seen);

endmodule
