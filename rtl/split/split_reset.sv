// ==========================================================================
// split_reset.sv  Buffer reset handshake for one side
// ==========================================================================

module split_reset (
  input  logic clk,
  input  logic own_rst,
  input  logic far_rst,
  input  logic far_busy,
  input  logic far_clear,
  input  logic counts_zero,
  output logic busy,
  output logic clear,
  output logic logic_rst,
  output logic count_rst
);

  typedef enum logic [1:0] {
    RUN   = 2'b00,
    HOLD  = 2'b01,
    CLEAR = 2'b10
  } state_t;

  state_t     state;
  logic [2:0] busy_run;
  logic [2:0] dwell;
  logic       far_was_busy;
  logic       far_rst_seen;
  logic       far_busy_seen;
  logic       far_clear_seen;
  logic       request;

  // Power-up values, so that a four-state simulation leaves reset cleanly
  initial begin
    state        = RUN;
    busy         = 1'b0;
    clear        = 1'b0;
    busy_run     = 3'd0;
    dwell        = 3'd0;
    far_was_busy = 1'b0;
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
    .d   ({far_clear, far_busy}),
    .q   ({far_clear_seen, far_busy_seen})
  );

  assign request   = own_rst | far_rst_seen;
  assign logic_rst = request | (state != RUN);
  assign count_rst = state == CLEAR;

  // HOLD keeps the crossing counts and holds this side's synchronizers. The
  // counts are cleared in CLEAR, which is entered once the far side has been
  // seen busy for eight cycles in a row, or at once if the counts are zero
  // already. A busy flag left over from an earlier reset lasts one far cycle
  // and two of these at most.
  //
  // CLEAR lasts eight cycles at least, so the far side cannot miss it. It is
  // left when the far side is clearing too, or has been busy and is back in
  // RUN.
  always_ff @(posedge clk) begin
    case (state)
      RUN:
        if (request) state <= HOLD;
      HOLD:
        if (counts_zero || far_busy_seen && &busy_run) state <= CLEAR;
      CLEAR:
        if (!request && &dwell && (far_clear_seen || far_was_busy && !far_busy_seen))
          state <= RUN;
      default:
        state <= HOLD;
    endcase

    if (state != HOLD || !far_busy_seen) busy_run <= 3'd0;
    else if (!(&busy_run))               busy_run <= busy_run + 3'd1;

    if (state != CLEAR)   dwell <= 3'd0;
    else if (!(&dwell))   dwell <= dwell + 3'd1;

    far_was_busy <= state != RUN && (far_was_busy || far_busy_seen);
    busy         <= state != RUN;
    clear        <= state == CLEAR;
  end

endmodule
