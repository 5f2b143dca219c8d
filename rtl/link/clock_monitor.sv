// ==========================================================================
// clock_monitor.sv  ADC clock rate check in the link domain
// ==========================================================================

module clock_monitor #(
  parameter int WIDTH        = 10,
  parameter int WINDOW       = 32,
  parameter int SHORT_MIN    = 30,
  parameter int SHORT_MAX    = 34,
  parameter int LONG_WINDOWS = 8,
  parameter int LONG_MIN     = 254,
  parameter int LONG_MAX     = 258,
  parameter int GOOD_WINDOWS = 16
) (
  input  logic sample_clk,

  input  logic link_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic link_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic pause,
  output logic adc_clock_good,
  output logic sample_reset_req
);

  // ------------------------------------------------------------------------
  // Sample-side count
  // ------------------------------------------------------------------------
  // No reset: a counter held in reset with the sample domain would look
  // exactly like a stopped clock and never let the domain out again.
  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0] sample_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sample_clk)
    sample_count <= sample_count + 1'b1;

  logic [WIDTH-1:0] seen;

  cdc_gray #(.WIDTH(WIDTH)) count_sync (
    .src_clk   (sample_clk),
    .src_rst   (1'b0),
    .src_count (sample_count),
    .dst_clk   (link_clk),
    .dst_rst   (link_rst),
    .dst_count (seen)
  );

  // ------------------------------------------------------------------------
  // Window samples
  // ------------------------------------------------------------------------
  logic [$clog2(WINDOW)-1:0] timer;
  logic                      tick, judge;
  logic [WIDTH-1:0]          history [LONG_WINDOWS+1];
  logic [4:0]                filled;

  assign tick = timer == '1;

  always_ff @(posedge link_clk) begin
    timer <= timer + 1'b1;
    judge <= tick;
    if (tick) begin
      history[0] <= seen;
      for (int i = 1; i <= LONG_WINDOWS; i++)
        history[i] <= history[i-1];
    end
    if (link_rst) begin
      timer <= '0;
      judge <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Range checks
  // ------------------------------------------------------------------------
  logic [WIDTH-1:0] short_step, long_step;
  logic             window_ok, short_bad;
  logic [4:0]       streak;

  assign short_step = history[0] - history[1];
  assign long_step  = history[0] - history[LONG_WINDOWS];
  assign window_ok  = short_step >= WIDTH'(SHORT_MIN) && short_step <= WIDTH'(SHORT_MAX)
                   && long_step  >= WIDTH'(LONG_MIN)  && long_step  <= WIDTH'(LONG_MAX)
                   && filled > 5'(LONG_WINDOWS);
  assign short_bad  = filled >= 5'd2
                   && (short_step < WIDTH'(SHORT_MIN) || short_step > WIDTH'(SHORT_MAX));

  // The checks are registered in the judge cycle and applied a cycle later,
  // so the subtractions do not reach the verdict's enable in one cycle.
  // filled moves only on an applied judgement, so the registered checks see
  // the same count as the verdict.
  logic window_ok_q, short_bad_q, judge_q;

  always_ff @(posedge link_clk) begin
    window_ok_q <= window_ok;
    short_bad_q <= short_bad;
    judge_q     <= judge && !link_rst;
  end

  // The edge clock start-up sequence stops sample_clk for a few cycles on
  // purpose. pause holds the verdict and empties the history, and until the
  // history is full again only the short check can drop the clock. The
  // verdict is cleared asynchronously, because the host domain reads it
  // before link_clk has started.
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      filled         <= '0;
      streak         <= '0;
      adc_clock_good <= 1'b0;
    end else if (judge_q && pause) begin
      filled <= '0;
    end else if (judge_q) begin
      if (filled <= 5'(LONG_WINDOWS))
        filled <= filled + 1'b1;
      if (!window_ok_q && (filled > 5'(LONG_WINDOWS) || short_bad_q)) begin
        streak         <= '0;
        adc_clock_good <= 1'b0;
      end else if (!window_ok_q) begin
        streak <= '0;
      end else if (streak == 5'(GOOD_WINDOWS - 1)) begin
        adc_clock_good <= 1'b1;
      end else begin
        streak <= streak + 1'b1;
      end
    end
  end

  assign sample_reset_req = !adc_clock_good;

endmodule
