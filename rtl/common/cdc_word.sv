// ==========================================================================
// cdc_word.sv  Multi-bit value carried across clocks by handshake
// ==========================================================================

module cdc_word #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_load
);

  // The request and acknowledge toggles are set only at configuration. A
  // reset of either end must not move them, or a word in flight could be
  // lost. A reset of the source end sends its value again.
  logic             request = 1'b0;
  logic             acknowledge = 1'b0;
  logic             ack_sync;
  logic             request_sync;
  logic             busy;
  logic             pending;
  logic [WIDTH-1:0] hold;
  logic [WIDTH-1:0] word = RESET_VALUE;

  // --------------------------------------------------------------------------
  // Source end
  // --------------------------------------------------------------------------
  cdc_bit ack_synchronizer (
    .clk (src_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  assign busy = request != ack_sync;

  // hold changes only while no word is in flight, so the destination never
  // takes it half written. A load during a transfer waits for its end.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      pending <= 1'b1;
    end else if (!busy && pending) begin
      hold    <= src_data;
      request <= ~request;
      pending <= src_load;
    end else if (src_load) begin
      pending <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Destination end
  // --------------------------------------------------------------------------
  cdc_bit request_synchronizer (
    .clk (dst_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // Every bit of the word changes in one destination cycle. The word is
  // taken a cycle after the request is seen, so its enable comes from a
  // flip-flop and not from a LUT that must reach every bit. The acknowledge
  // toggles on the load edge itself, so hold cannot change before the load
  // even if the destination clock stops between the two edges.
  logic take = 1'b0;

  always_ff @(posedge dst_clk) begin
    take <= request_sync != acknowledge && !take;
    if (take) begin
      word        <= hold;
      acknowledge <= ~acknowledge;
    end
  end

  // dst_load is high in the cycle before a new word appears, once for
  // every word taken, even when the word is unchanged.
  assign dst_data = word;
  assign dst_load = take;

endmodule
