// ==========================================================================
// fft1024.sv  Packed complex 1,024-point FFT of a symbol pair
// ==========================================================================

module fft1024
  import dmt_pkg::ADC_W, dmt_pkg::BIN_W, dmt_pkg::tag_t;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic [3:0][ADC_W-1:0]   in_re,
  input  logic [3:0][ADC_W-1:0]   in_im,
  input  tag_t                    in_tag_a,
  input  tag_t                    in_tag_b,

  output logic                    out_valid,
  output logic                    out_first,
  output logic [7:0]              out_k1,
  output logic [3:0][BIN_W-1:0]   out_re,
  output logic [3:0][BIN_W-1:0]   out_im,
  output tag_t                    out_tag_a,
  output tag_t                    out_tag_b
);

  // --------------------------------------------------------------------------
  // Frame position at each point of the pipeline
  // --------------------------------------------------------------------------
  // Point 0 is the input register, points 1 to 8 follow the radix-2 stages,
  // and points 9 to 11 follow the twiddle multipliers of stage pairs 1 to 3.
  localparam int MULT_DELAY = 8;

  logic [11:0]      tag_first, tag_valid, tag_valid_next;
  logic [11:0][7:0] tag_pos, tag_pos_next;

  fft_tag #(.DELAY(1)) tag_input (
    .clk (clk), .rst (rst), .first_in (in_valid && in_first),
    .first (tag_first[0]), .valid (tag_valid[0]), .pos (tag_pos[0]),
    .valid_next (tag_valid_next[0]), .pos_next (tag_pos_next[0])
  );

  // delay line and output register of stage s
  function automatic int stage_delay(int stage);
    return (1 << (8 - stage)) + 1;
  endfunction

  // source point of each stage input, stages 3, 5 and 7 follow a multiplier
  function automatic int stage_source(int stage);
    if (stage % 2 == 1 && stage > 1) return 8 + stage / 2;
    return stage - 1;
  endfunction

  for (genvar s = 1; s <= 8; s++) begin : stage_tag
    fft_tag #(.DELAY(stage_delay(s))) tag (
      .clk (clk), .rst (rst), .first_in (tag_first[stage_source(s)]),
      .first (tag_first[s]), .valid (tag_valid[s]), .pos (tag_pos[s]),
      .valid_next (tag_valid_next[s]), .pos_next (tag_pos_next[s])
    );
  end

  for (genvar m = 1; m <= 3; m++) begin : mult_tag
    fft_tag #(.DELAY(MULT_DELAY)) tag (
      .clk (clk), .rst (rst), .first_in (tag_first[2 * m]),
      .first (tag_first[8 + m]), .valid (tag_valid[8 + m]), .pos (tag_pos[8 + m]),
      .valid_next (tag_valid_next[8 + m]), .pos_next (tag_pos_next[8 + m])
    );
  end

  // Only the next values of most points are used.
  logic unused_tags;
  assign unused_tags = ^{tag_valid, tag_pos};

  // --------------------------------------------------------------------------
  // Stage controls, shared by the four pipelines
  // --------------------------------------------------------------------------
  // Stage s adds in the second half of each block of 2^(9-s) samples, and the
  // second radix-2 stage of a pair takes the last quarter of the block times -j.
  // The controls are formed a cycle early and registered in each pipeline.
  logic [8:1] butterfly_next, rotate_next;

  for (genvar s = 1; s <= 8; s++) begin : control
    localparam int SOURCE = stage_source(s);

    assign butterfly_next[s] = tag_valid_next[SOURCE] && tag_pos_next[SOURCE][8 - s];

    if (s % 2 == 0) begin : second
      assign rotate_next[s] = butterfly_next[s] && tag_pos_next[SOURCE][9 - s];
    end else begin : first
      assign rotate_next[s] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle ROMs, shared by the four pipelines
  // --------------------------------------------------------------------------
  logic signed [17:0] stage_tw_re [1:3];
  logic signed [17:0] stage_tw_im [1:3];

  for (genvar m = 1; m <= 3; m++) begin : stage_rom
    fft_twiddle_rom #(.TABLE(m), .ADDR_W(10 - 2 * m)) rom (
      .clk   (clk),
      .addr  (tag_pos[2 * m][9 - 2 * m:0]),
      .tw_re (stage_tw_re[m]),
      .tw_im (stage_tw_im[m])
    );
  end

  logic signed [17:0] combine_tw_re [1:3];
  logic signed [17:0] combine_tw_im [1:3];

  for (genvar p = 1; p <= 3; p++) begin : combine_rom
    fft_twiddle_rom #(.TABLE(p + 3), .ADDR_W(8)) rom (
      .clk   (clk),
      .addr  (tag_pos[8]),
      .tw_re (combine_tw_re[p]),
      .tw_im (combine_tw_im[p])
    );
  end

  // --------------------------------------------------------------------------
  // Four 256-point pipelines
  // --------------------------------------------------------------------------
  logic signed [17:0] pipe_re [4];
  logic signed [17:0] pipe_im [4];

  for (genvar p = 0; p < 4; p++) begin : pipe

    // Each pipeline keeps its own copy of the controls, because one shared
    // copy drives the selects of all four pipelines and its route sets the
    // critical path.
    logic [8:1] butterfly, rotate;

    (* keep *)
    always_ff @(posedge clk) begin
      butterfly <= butterfly_next;
      rotate    <= rotate_next;
    end

    // The delay lines take their reset from a register of the pipeline's
    // own, a cycle after rst. Their addresses keep a fixed distance, so
    // the later release does not move the delay.
    logic pipe_rst;

    always_ff @(posedge clk) pipe_rst <= rst;

    logic signed [7:0]  x0_re, x0_im;
    logic signed [8:0]  x1_re, x1_im;
    logic signed [9:0]  x2_re, x2_im;
    logic signed [15:0] y2_re, y2_im;
    logic signed [16:0] x3_re, x3_im;
    logic signed [17:0] x4_re, x4_im;
    logic signed [15:0] y4_re, y4_im;
    logic signed [16:0] x5_re, x5_im;
    logic signed [17:0] x6_re, x6_im;
    logic signed [15:0] y6_re, y6_im;
    logic signed [16:0] x7_re, x7_im;
    logic signed [17:0] x8_re, x8_im;

    // Samples outside a frame enter as zero so that no unknown value
    // reaches the delay lines.
    always_ff @(posedge clk) begin
      x0_re <= in_valid ? in_re[p] : '0;
      x0_im <= in_valid ? in_im[p] : '0;
    end

    // stage pair 1
    fft_bf2 #(.WIDTH(8), .DEPTH(128)) stage1 (
      .clk (clk), .rst (pipe_rst), .butterfly (butterfly[1]), .rotate (rotate[1]),
      .in_re (x0_re), .in_im (x0_im), .out_re (x1_re), .out_im (x1_im)
    );
    fft_bf2 #(.WIDTH(9), .DEPTH(64)) stage2 (
      .clk (clk), .rst (pipe_rst), .butterfly (butterfly[2]), .rotate (rotate[2]),
      .in_re (x1_re), .in_im (x1_im), .out_re (x2_re), .out_im (x2_im)
    );
    fft_cmult #(.IN_W(10), .OUT_W(16), .SHIFT(11)) twiddle1 (
      .clk (clk), .in_re (x2_re), .in_im (x2_im),
      .tw_re (stage_tw_re[1]), .tw_im (stage_tw_im[1]),
      .out_re (y2_re), .out_im (y2_im)
    );

    // stage pair 2
    fft_bf2 #(.WIDTH(16), .DEPTH(32)) stage3 (
      .clk (clk), .rst (pipe_rst), .butterfly (butterfly[3]), .rotate (rotate[3]),
      .in_re (y2_re), .in_im (y2_im), .out_re (x3_re), .out_im (x3_im)
    );
    fft_bf2 #(.WIDTH(17), .DEPTH(16)) stage4 (
      .clk (clk), .rst (pipe_rst), .butterfly (butterfly[4]), .rotate (rotate[4]),
      .in_re (x3_re), .in_im (x3_im), .out_re (x4_re), .out_im (x4_im)
    );
    fft_cmult #(.IN_W(18), .OUT_W(16), .SHIFT(18)) twiddle2 (
      .clk (clk), .in_re (x4_re), .in_im (x4_im),
      .tw_re (stage_tw_re[2]), .tw_im (stage_tw_im[2]),
      .out_re (y4_re), .out_im (y4_im)
    );

    // stage pair 3
    fft_bf2 #(.WIDTH(16), .DEPTH(8)) stage5 (
      .clk (clk), .rst (pipe_rst), .butterfly (butterfly[5]), .rotate (rotate[5]),
      .in_re (y4_re), .in_im (y4_im), .out_re (x5_re), .out_im (x5_im)
    );
    fft_bf2 #(.WIDTH(17), .DEPTH(4)) stage6 (
      .clk (clk), .rst (pipe_rst), .butterfly (butterfly[6]), .rotate (rotate[6]),
      .in_re (x5_re), .in_im (x5_im), .out_re (x6_re), .out_im (x6_im)
    );
    fft_cmult #(.IN_W(18), .OUT_W(16), .SHIFT(18)) twiddle3 (
      .clk (clk), .in_re (x6_re), .in_im (x6_im),
      .tw_re (stage_tw_re[3]), .tw_im (stage_tw_im[3]),
      .out_re (y6_re), .out_im (y6_im)
    );

    // stage pair 4
    fft_bf2 #(.WIDTH(16), .DEPTH(2)) stage7 (
      .clk (clk), .rst (pipe_rst), .butterfly (butterfly[7]), .rotate (rotate[7]),
      .in_re (y6_re), .in_im (y6_im), .out_re (x7_re), .out_im (x7_im)
    );
    fft_bf2 #(.WIDTH(17), .DEPTH(1)) stage8 (
      .clk (clk), .rst (pipe_rst), .butterfly (butterfly[8]), .rotate (rotate[8]),
      .in_re (x7_re), .in_im (x7_im), .out_re (x8_re), .out_im (x8_im)
    );

    assign pipe_re[p] = x8_re;
    assign pipe_im[p] = x8_im;

  end

  // --------------------------------------------------------------------------
  // Combining twiddles
  // --------------------------------------------------------------------------
  logic signed [18:0] combine_re [4];
  logic signed [18:0] combine_im [4];

  // Pipeline 0 has no twiddle. It is matched to the multiplier latency and
  // moved from one to two fraction bits.
  logic signed [17:0] pipe0_re [MULT_DELAY];
  logic signed [17:0] pipe0_im [MULT_DELAY];

  always_ff @(posedge clk) begin
    pipe0_re[0] <= pipe_re[0];
    pipe0_im[0] <= pipe_im[0];
    for (int i = 1; i < MULT_DELAY; i++) begin
      pipe0_re[i] <= pipe0_re[i-1];
      pipe0_im[i] <= pipe0_im[i-1];
    end
  end

  assign combine_re[0] = {pipe0_re[MULT_DELAY-1], 1'b0};
  assign combine_im[0] = {pipe0_im[MULT_DELAY-1], 1'b0};

  for (genvar p = 1; p <= 3; p++) begin : combine_mult
    fft_cmult #(.IN_W(18), .OUT_W(19), .SHIFT(15)) twiddle (
      .clk (clk), .in_re (pipe_re[p]), .in_im (pipe_im[p]),
      .tw_re (combine_tw_re[p]), .tw_im (combine_tw_im[p]),
      .out_re (combine_re[p]), .out_im (combine_im[p])
    );
  end

  // --------------------------------------------------------------------------
  // Radix-4 butterfly, rounding and saturation
  // --------------------------------------------------------------------------
  localparam int OUT_SHIFT = 4;

  logic signed [19:0] a_re, a_im, b_re, b_im, c_re, c_im, d_re, d_im;
  logic signed [20:0] sum_re [4];
  logic signed [20:0] sum_im [4];
  logic signed [16:0] round_re [4];
  logic signed [16:0] round_im [4];

  always_ff @(posedge clk) begin
    a_re <= 20'(combine_re[0]) + 20'(combine_re[2]);
    a_im <= 20'(combine_im[0]) + 20'(combine_im[2]);
    b_re <= 20'(combine_re[0]) - 20'(combine_re[2]);
    b_im <= 20'(combine_im[0]) - 20'(combine_im[2]);
    c_re <= 20'(combine_re[1]) + 20'(combine_re[3]);
    c_im <= 20'(combine_im[1]) + 20'(combine_im[3]);
    d_re <= 20'(combine_re[1]) - 20'(combine_re[3]);
    d_im <= 20'(combine_im[1]) - 20'(combine_im[3]);
  end

  always_ff @(posedge clk) begin
    sum_re[0] <= 21'(a_re) + 21'(c_re);
    sum_im[0] <= 21'(a_im) + 21'(c_im);
    sum_re[1] <= 21'(b_re) + 21'(d_im);
    sum_im[1] <= 21'(b_im) - 21'(d_re);
    sum_re[2] <= 21'(a_re) - 21'(c_re);
    sum_im[2] <= 21'(a_im) - 21'(c_im);
    sum_re[3] <= 21'(b_re) - 21'(d_im);
    sum_im[3] <= 21'(b_im) + 21'(d_re);
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      round_re[q] <= 17'(sum_re[q] >>> OUT_SHIFT) + 17'(sum_re[q][OUT_SHIFT-1]);
      round_im[q] <= 17'(sum_im[q] >>> OUT_SHIFT) + 17'(sum_im[q][OUT_SHIFT-1]);
    end
  end

  function automatic logic [BIN_W-1:0] saturate(logic signed [16:0] value);
    if (value[16] != value[15])
      return value[16] ? {1'b1, {(BIN_W-1){1'b0}}} : {1'b0, {(BIN_W-1){1'b1}}};
    return value[BIN_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      out_re[q] <= saturate(round_re[q]);
      out_im[q] <= saturate(round_im[q]);
    end
  end

  // --------------------------------------------------------------------------
  // Output frame and tags
  // --------------------------------------------------------------------------
  // The combining multiplier, the two butterfly levels and the rounding take
  // the frame start to the cycle before the output register.
  logic       round_first, round_valid;
  logic [7:0] round_pos;
  logic       unused_valid_next;
  logic [7:0] unused_pos_next;

  fft_tag #(.DELAY(MULT_DELAY + 3)) tag_round (
    .clk (clk), .rst (rst), .first_in (tag_first[8]),
    .first (round_first), .valid (round_valid), .pos (round_pos),
    .valid_next (unused_valid_next), .pos_next (unused_pos_next)
  );

  // Two frames at most are between input and output, because the latency
  // is 300 cycles and frames start at least 256 cycles apart.
  tag_t       fifo_a [4];
  tag_t       fifo_b [4];
  logic [1:0] fifo_wr, fifo_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr <= '0;
    end else if (in_valid && in_first) begin
      fifo_a[fifo_wr] <= in_tag_a;
      fifo_b[fifo_wr] <= in_tag_b;
      fifo_wr         <= fifo_wr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_rd   <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= round_valid;
      out_first <= round_first;
      if (round_first)
        fifo_rd <= fifo_rd + 1'b1;
    end
  end

  // The bin index and the tags are read only with out_valid and out_first,
  // so they take no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      out_k1[i] <= round_pos[7 - i];
    if (round_first) begin
      out_tag_a <= fifo_a[fifo_rd];
      out_tag_b <= fifo_b[fifo_rd];
    end
  end

endmodule
