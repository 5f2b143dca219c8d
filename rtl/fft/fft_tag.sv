// ==========================================================================
// fft_tag.sv  Frame position at one point of the pipeline
// ==========================================================================

module fft_tag #(
  parameter int DELAY = 1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       first_in,
  output logic       first,
  output logic       valid,
  output logic [7:0] pos,
  output logic       valid_next,
  output logic [7:0] pos_next
);

  logic first_next;

  // delayed frame start
  if (DELAY == 1) begin : direct

    assign first_next = first_in;

  end else begin : count

    // Frames start at least 256 cycles apart and DELAY stays below that,
    // so one counter holds the only start in flight.
    logic       pending;
    logic [7:0] remaining;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending   <= 1'b0;
        remaining <= '0;
      end else if (first_in) begin
        pending   <= 1'b1;
        remaining <= 8'(DELAY - 2);
      end else if (pending) begin
        pending   <= remaining != 0;
        remaining <= remaining - 1'b1;
      end
    end

    assign first_next = pending && remaining == 0;

  end

  // position within the frame
  always_comb begin
    valid_next = valid;
    pos_next   = pos;
    if (first_next) begin
      valid_next = 1'b1;
      pos_next   = '0;
    end else if (valid) begin
      valid_next = pos != 8'd255;
      pos_next   = pos + 1'b1;
    end
  end

  // The reset acts on the registers only. The next values drive the stage
  // controls of all four pipelines, and a reset term there put the reset
  // net in series with the longest control route. During reset the
  // controls may follow a stale frame, but out_valid is held low and every
  // frame refills the delay lines before it reads them.
  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      valid <= 1'b0;
      pos   <= '0;
    end else begin
      first <= first_next;
      valid <= valid_next;
      pos   <= pos_next;
    end
  end

endmodule
