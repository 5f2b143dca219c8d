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
      if (rst)
        pending <= 1'b0;
      else if (first_in)
        pending <= 1'b1;
      else if (pending)
        pending <= remaining != 0;
    end

    // The count is read only while pending is set, so it takes no reset.
    always_ff @(posedge clk) begin
      if (first_in)
        remaining <= 8'(DELAY - 2);
      else if (pending)
        remaining <= remaining - 1'b1;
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
    end else begin
      first <= first_next;
      valid <= valid_next;
    end
  end

  // The position counts only while valid is set and restarts at zero with
  // every frame, so it takes no reset. It is unknown until the first frame,
  // which leaves the stage controls low and only the idle twiddles unknown.
  always_ff @(posedge clk) begin
    pos <= pos_next;
  end

endmodule
