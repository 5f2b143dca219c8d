// ==========================================================================
// gear_start.sv  Edge clock and gearing start-up sequence
// ==========================================================================

module gear_start #(
  parameter int   STEP_CYCLES  = 4,
  parameter int   GUARD_CYCLES = 16,
  parameter logic HOLD_DIVIDER = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic start,

  output logic eclk_stop,
  output logic divider_rst,
  output logic gear_rst,
  output logic busy,
  output logic ready
);

  typedef enum logic [2:0] {
    HOLD, RESET, STOP, RELEASE, RESTART, SETTLE, READY
  } state_t;

  localparam int COUNT_W = $clog2(GUARD_CYCLES > STEP_CYCLES ? GUARD_CYCLES : STEP_CYCLES) + 1;

  state_t             state;
  logic [COUNT_W-1:0] count;

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  // clk must keep running while the edge clock is stopped, so it never
  // comes from the divider that this sequence resets.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= HOLD;
      count <= '0;
    end else if (!start) begin
      state <= HOLD;
      count <= '0;
    end else if (state == HOLD || (count == '0 && state != READY)) begin
      state <= state_t'(state + 1'b1);
      count <= COUNT_W'((state == RESTART ? GUARD_CYCLES : STEP_CYCLES) - 1);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Registered, so no output glitches into a primitive's asynchronous input.
  // The divider leaves reset in RELEASE, while the edge clock is stopped,
  // so its first edge is the first edge clock rise after the restart.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eclk_stop   <= 1'b0;
      divider_rst <= HOLD_DIVIDER;
      gear_rst    <= 1'b1;
      busy        <= 1'b0;
      ready       <= 1'b0;
    end else begin
      eclk_stop   <= state == STOP || state == RELEASE;
      divider_rst <= state == RESET || state == STOP || (state == HOLD && HOLD_DIVIDER);
      gear_rst    <= state != SETTLE && state != READY;
      busy        <= state != HOLD && state != READY;
      ready       <= state == READY;
    end
  end

endmodule
