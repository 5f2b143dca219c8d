// ==========================================================================
// split_reset.sv  Buffer reset handshake for one side
// ==========================================================================

module split_reset (
  input  logic clk,
  input  logic own_rst,
  input  logic far_rst,
  input  logic far_busy,
  input  logic far_epoch,
  output logic busy,
  output logic epoch,
  output logic logic_rst,
  output logic count_rst
);

  typedef enum logic [1:0] {
    RUN   = 2'b00,
    HOLD  = 2'b01,
    CLEAR = 2'b10
  } state_t;

  state_t state;
  logic   far_epoch_last;
  logic   far_cleared;
  logic   cleared;
  logic   cleared_last;
  logic   far_rst_seen;
  logic   far_busy_seen;
  logic   far_epoch_seen;
  logic   request;

  // Power-up values, so that a four-state simulation leaves reset cleanly
  initial begin
    state          = RUN;
    busy           = 1'b0;
    epoch          = 1'b0;
    far_epoch_last = 1'b0;
    far_cleared    = 1'b0;
    cleared        = 1'b0;
    cleared_last   = 1'b0;
  end

  reset_sync far_reset (
    .clk  (clk),
    .arst (far_rst),
    .rst  (far_rst_seen)
  );

  // These synchronizers must keep running through a reset, or the handshake
  // could never complete.
  cdc_bit #(.WIDTH(2)) far_state (
    .clk (clk),
    .rst (1'b0),
    .d   ({far_epoch, far_busy}),
    .q   ({far_epoch_seen, far_busy_seen})
  );

  assign request   = own_rst | far_rst_seen;
  assign logic_rst = request | (state != RUN);
  assign count_rst = state == CLEAR;

  // The counts that cross are held in HOLD and cleared only once the far
  // side is known to hold its synchronizers in reset. The side leaves CLEAR
  // only after the far epoch has turned, which means the far counts are zero.
  always_ff @(posedge clk) begin
    case (state)
      RUN:     if (request)                 state <= HOLD;
      HOLD:    if (far_busy_seen)           state <= CLEAR;
      CLEAR:   if (!request && far_cleared) state <= RUN;
      default:                              state <= HOLD;
    endcase

    busy         <= state != RUN;
    cleared      <= state == CLEAR;
    cleared_last <= cleared;
    if (cleared && !cleared_last) epoch <= ~epoch;

    far_epoch_last <= far_epoch_seen;
    far_cleared    <= state != RUN && (far_cleared || far_epoch_seen != far_epoch_last);
  end

endmodule
