// ==========================================================================
// eq_lane.sv  One equalizer lane with its taps and tables
// ==========================================================================

module eq_lane
  import dmt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  // slot, in the cycle its column is read from the tone buffer
  input  logic                    slot_valid,
  input  logic                    slot_data,
  input  logic                    slot_first,
  input  logic                    slot_last,
  input  logic                    slot_parity,
  input  logic [6:0]              slot_col,
  input  logic                    slot_table,
  input  logic                    slot_hold,
  input  logic [3:0]              slot_mu,
  input  logic                    slot_host,
  input  logic [THETA_W-1:0]      pass_theta0,
  input  logic signed [SLOPE_W-1:0] pass_slope,

  // tone value, two cycles after its slot
  input  logic signed [BIN_W-1:0] x_re,
  input  logic signed [BIN_W-1:0] x_im,

  // host tap value
  input  logic                    host_write,
  input  logic [47:0]             host_wdata,

  // host table port
  input  logic                    table_en,
  input  logic                    table_we,
  input  logic [7:0]              table_addr,
  input  logic [15:0]             table_wdata,
  output logic [15:0]             table_rdata,

  // decision and error
  output logic                    out_valid,
  output logic                    out_data,
  output logic                    out_first,
  output logic                    out_last,
  output logic                    out_parity,
  output logic [6:0]              out_col,
  output logic                    dec_valid,
  output logic [2:0]              dec_bits,
  output logic [2:0]              dec_li,
  output logic [2:0]              dec_lq,
  output logic                    err_valid,
  output logic signed [SL_W-1:0]  err_re,
  output logic signed [SL_W-1:0]  err_im,

  // write-back
  output logic                    wb_host,
  output logic [47:0]             wb_value
);

  localparam int TAP_W    = 24;
  localparam int TAP_DROP = 6;
  localparam int MUL_W    = TAP_W - TAP_DROP;
  localparam int Y_SHIFT  = 10;
  localparam int ANGLE_W  = 24;

  // Offsets from the slot cycle. X' leaves the CORDIC at X_AT, and the tap
  // and table reads are placed so that their registered outputs meet it.
  localparam int STAGES   = 12;
  localparam int X_AT     = 2 + STAGES + 3;
  localparam int READ_AT  = X_AT - 2;
  localparam int TAP_AT   = X_AT - 3;
  localparam int OUT_AT   = X_AT + 7;
  localparam int WRITE_AT = X_AT + 13;

  // ------------------------------------------------------------------------
  // Tone constants of this lane
  // ------------------------------------------------------------------------
  function automatic logic [127:0] idle_mask();
    logic [127:0] mask;
    int k;
    for (int col = 0; col < 128; col++) begin
      k = LANE + LANES * col;
      mask[col] = (k == 0) || (k > 511) ||
                  (k >= PILOT_FIRST && (k - PILOT_FIRST) % PILOT_STEP == 0);
    end
    return mask;
  endfunction

  // PRBS-9 x^9 + x^5 + 1, bit p(2k) for the in-phase sign, p(2k+1) quadrature
  function automatic logic [127:0] ref_negative(input int part);
    logic [8:0]    state;
    logic [1023:0] bits;
    logic [127:0]  negative;
    int            k;
    state = '1;
    for (int n = 0; n < 1024; n++) begin
      bits[n] = state[8];
      state = {state[7:0], state[8] ^ state[4]};
    end
    negative = '0;
    for (int col = 0; col < 86; col++) begin
      k = LANE + LANES * col;
      if (k < 512) negative[col] = bits[2 * k + part];
    end
    return negative;
  endfunction

  localparam logic [127:0] IDLE   = idle_mask();
  localparam logic [127:0] REF_RE = ref_negative(0);
  localparam logic [127:0] REF_IM = ref_negative(1);

  // ------------------------------------------------------------------------
  // Slot pipeline
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       data;
    logic       first;
    logic       last;
    logic       parity;
    logic [6:0] col;
    logic       table_sel;
    logic       hold;
    logic [3:0] mu;
    logic       host;
  } slot_t;

  // Packed, because Icarus cannot select a member of an unpacked element.
  slot_t [WRITE_AT:0] slot;

  always_comb begin
    slot[0].valid     = slot_valid;
    slot[0].data      = slot_data;
    slot[0].first     = slot_first;
    slot[0].last      = slot_last;
    slot[0].parity    = slot_parity;
    slot[0].col       = slot_col;
    slot[0].table_sel = slot_table;
    slot[0].hold      = slot_hold;
    slot[0].mu        = slot_mu;
    slot[0].host      = slot_host;
  end

  // Only the valid bit is reset. Every other field is read under it, so
  // the reset net of a lane stays at one bit per stage.
  for (genvar s = 1; s <= WRITE_AT; s++) begin : slot_stage
    always_ff @(posedge clk) begin
      slot[s] <= slot[s-1];
      if (rst) slot[s].valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Rotation angle
  // ------------------------------------------------------------------------
  logic [ANGLE_W-1:0] angle_base, angle_step, angle;

  // shift-and-add product with a small constant, kept out of the multipliers
  function automatic logic [ANGLE_W-1:0] times(input logic [ANGLE_W-1:0] value, input int factor);
    logic [ANGLE_W-1:0] sum;
    sum = '0;
    for (int b = 0; b < 4; b++)
      if (factor[b]) sum += value << b;
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    if (slot[0].first) begin
      angle_base <= {pass_theta0, 8'd0} + times(ANGLE_W'(pass_slope), LANE);
      angle_step <= times(ANGLE_W'(pass_slope), LANES);
    end
    angle <= slot[1].first ? angle_base : angle + angle_step;
  end

  logic signed [XR_W-1:0] xr_re, xr_im, xr_next_re, xr_next_im;

  eq_cordic #(.IN_W(BIN_W), .OUT_W(XR_W), .ANGLE_W(ANGLE_W), .STAGES(STAGES)) cordic (
    .clk     (clk),
    .in_re   (x_re),
    .in_im   (x_im),
    .angle   (angle),
    .out_re  (xr_re),
    .out_im  (xr_im),
    .next_re (xr_next_re),
    .next_im (xr_next_im)
  );

  // ------------------------------------------------------------------------
  // Tap and table memories
  // ------------------------------------------------------------------------
  (* no_rw_check *) logic [2*TAP_W-1:0] tap_mem [COLUMNS];
  (* no_rw_check *) logic [15:0]        table_mem [256];

  logic [2*TAP_W-1:0] tap_q, tap_q2, tap_q3;
  logic [15:0]        entry_q, entry_q2, table_rq;
  logic [2*TAP_W-1:0] write_value;
  logic               tap_re_en, tap_we;
  logic [6:0]         tap_raddr, tap_waddr;

  initial begin
    for (int col = 0; col < COLUMNS; col++) tap_mem[col] = '0;
    for (int addr = 0; addr < 256; addr++) table_mem[addr] = addr < 128 ? 16'h0400 : 16'h0000;
  end

  assign tap_re_en = slot[TAP_AT].valid;
  assign tap_raddr = slot[TAP_AT].col;
  assign tap_we    = slot[WRITE_AT].valid;
  assign tap_waddr = slot[WRITE_AT].col;

  always_ff @(posedge clk) begin
    if (tap_we) tap_mem[tap_waddr] <= write_value;
  end

  always_ff @(posedge clk) begin
    tap_q  <= tap_mem[tap_raddr];
    tap_q2 <= tap_q;
    tap_q3 <= tap_q2;
  end

  always_ff @(posedge clk) begin
    entry_q  <= table_mem[{slot[READ_AT].table_sel, slot[READ_AT].col}];
    entry_q2 <= entry_q;
  end

  always_ff @(posedge clk) begin
    if (table_en && table_we) table_mem[table_addr] <= table_wdata;
    table_rq    <= table_mem[table_addr];
    table_rdata <= table_rq;
  end

  // ------------------------------------------------------------------------
  // Loop stages, s0 at X_AT
  // ------------------------------------------------------------------------
  localparam int S = X_AT;

  logic signed [TAP_W-1:0]   w_re  [15];
  logic signed [TAP_W-1:0]   w_im  [15];
  logic signed [XR_W-1:0]    xp_re [7];
  logic signed [XR_W-1:0]    xp_im [7];

  always_comb begin
    w_re[0]  = tap_q3[TAP_W-1:0];
    w_im[0]  = tap_q3[2*TAP_W-1:TAP_W];
    xp_re[0] = xr_re;
    xp_im[0] = xr_im;
  end

  for (genvar s = 1; s < 15; s++) begin : tap_delay
    always_ff @(posedge clk) begin
      w_re[s] <= w_re[s-1];
      w_im[s] <= w_im[s-1];
    end
  end

  for (genvar s = 1; s < 7; s++) begin : x_delay
    always_ff @(posedge clk) begin
      xp_re[s] <= xp_re[s-1];
      xp_im[s] <= xp_im[s-1];
    end
  end

  // s1: products and the loading entry
  // The multipliers take their operands a cycle early into their own input
  // registers, tap_q2 for W and the CORDIC's rounding for X', so the
  // products are registered at s1 as before. The tap is read a cycle ahead
  // of the table for this, because the EBR's clock-to-output and the route
  // to a multiplier did not fit in one cycle.
  logic signed [MUL_W-1:0]     mul_re, mul_im;
  logic signed [2*XR_W-1:0]    p_rr, p_ii, p_ri, p_ir;
  logic [2:0]                  bits1;
  logic [11:0]                 amp1;
  logic                        adapt1, decide1, ref_re1, ref_im1;

  assign mul_re = tap_q2[TAP_W-1:TAP_DROP];
  assign mul_im = tap_q2[2*TAP_W-1:TAP_W+TAP_DROP];

  dsp_mult #(.PIPELINE(1'b0)) product_rr (.clk(clk), .enable(1'b1), .a(mul_re), .b(xr_next_re), .product(p_rr));
  dsp_mult #(.PIPELINE(1'b0)) product_ii (.clk(clk), .enable(1'b1), .a(mul_im), .b(xr_next_im), .product(p_ii));
  dsp_mult #(.PIPELINE(1'b0)) product_ri (.clk(clk), .enable(1'b1), .a(mul_re), .b(xr_next_im), .product(p_ri));
  dsp_mult #(.PIPELINE(1'b0)) product_ir (.clk(clk), .enable(1'b1), .a(mul_im), .b(xr_next_re), .product(p_ir));

  // b = 7 reads as an unused tone
  logic [2:0]  entry_bits;
  logic [11:0] entry_amp;
  logic        idle;

  always_comb begin
    entry_bits = entry_q2[14:12];
    entry_amp  = entry_q2[11:0];
    if (entry_bits == 3'd7) begin
      entry_bits = '0;
      entry_amp  = '0;
    end
    idle = IDLE[slot[S].col];
  end

  always_ff @(posedge clk) begin
    bits1   <= entry_bits;
    amp1    <= entry_amp;
    decide1 <= slot[S].data && !idle && entry_bits != 0;
    adapt1  <= slot[S].data && !idle && !slot[S].hold && (entry_bits != 0 || entry_amp != 0);
    ref_re1 <= REF_RE[slot[S].col];
    ref_im1 <= REF_IM[slot[S].col];
  end

  // s2: sums and amplitude multiples
  logic signed [2*XR_W:0] y_sum_re, y_sum_im;
  logic [2:0]             bits2;
  logic [13:0]            a2_2;
  logic [12:0]            a1_2;
  logic                   adapt2, decide2, ref_re2, ref_im2;

  always_ff @(posedge clk) begin
    y_sum_re <= p_rr - p_ii;
    y_sum_im <= p_ri + p_ir;
    bits2    <= bits1;
    a1_2     <= {amp1, 1'b0};
    a2_2     <= {amp1, 2'b0};
    adapt2   <= adapt1;
    decide2  <= decide1;
    ref_re2  <= ref_re1;
    ref_im2  <= ref_im1;
  end

  // s3: Y, thresholds and odd multiples
  logic signed [SL_W-1:0] y_re3, y_im3;
  logic [2:0]             bits3;
  logic [SL_W-2:0]        t4_3, t8_3, t12_3;
  logic [17:0]            o1_3, o3_3, o5_3, o7_3;
  logic                   adapt3, decide3, ref_re3, ref_im3;

  // round half up by the carry in of bit Y_SHIFT - 1, saturate on the sign bits
  function automatic logic signed [SL_W-1:0] saturate_y(input logic signed [2*XR_W:0] sum);
    logic signed [2*XR_W-Y_SHIFT:0] rounded;
    rounded = sum[2*XR_W:Y_SHIFT] + (2*XR_W-Y_SHIFT+1)'(sum[Y_SHIFT-1]);
    if (rounded[2*XR_W-Y_SHIFT:SL_W-1] != {(2*XR_W-Y_SHIFT-SL_W+2){rounded[2*XR_W-Y_SHIFT]}})
      return {rounded[2*XR_W-Y_SHIFT], {(SL_W-1){!rounded[2*XR_W-Y_SHIFT]}}};
    return rounded[SL_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    y_re3   <= saturate_y(y_sum_re);
    y_im3   <= saturate_y(y_sum_im);
    bits3   <= bits2;
    t4_3    <= (SL_W-1)'(a2_2);
    t8_3    <= (SL_W-1)'(a2_2) << 1;
    t12_3   <= (SL_W-1)'(a2_2) + ((SL_W-1)'(a2_2) << 1);
    o1_3    <= 18'(a1_2);
    o3_3    <= 18'(a1_2) + 18'(a2_2);
    o5_3    <= 18'(a1_2) + (18'(a2_2) << 1);
    o7_3    <= (18'(a2_2) << 2) - 18'(a1_2);
    adapt3  <= adapt2;
    decide3 <= decide2;
    ref_re3 <= ref_re2;
    ref_im3 <= ref_im2;
  end

  // s4: threshold flags. A negative Y is folded to ~Y, so that Y >= -T
  // becomes ~Y < T and three comparisons serve both signs.
  logic [3:0]             flag_re4, flag_im4;
  logic signed [SL_W-1:0] y_re4, y_im4;
  logic [2:0]             bits4;
  logic signed [SL_W-1:0] pos_4 [4];
  logic signed [SL_W-1:0] neg_4 [4];
  logic                   adapt4, decide4, ref_re4, ref_im4;

  function automatic logic [3:0] thresholds(input logic signed [SL_W-1:0] y,
                                            input logic [SL_W-2:0] t4, t8, t12);
    logic [SL_W-2:0] folded;
    folded = y[SL_W-1] ? ~y[SL_W-2:0] : y[SL_W-2:0];
    return {folded >= t12, folded >= t8, folded >= t4, y[SL_W-1]};
  endfunction

  always_ff @(posedge clk) begin
    flag_re4 <= thresholds(y_re3, t4_3, t8_3, t12_3);
    flag_im4 <= thresholds(y_im3, t4_3, t8_3, t12_3);
    y_re4    <= y_re3;
    y_im4    <= y_im3;
    bits4    <= bits3;
    pos_4[0] <= o1_3;
    pos_4[1] <= o3_3;
    pos_4[2] <= o5_3;
    pos_4[3] <= o7_3;
    neg_4[0] <= -$signed(o1_3);
    neg_4[1] <= -$signed(o3_3);
    neg_4[2] <= -$signed(o5_3);
    neg_4[3] <= -$signed(o7_3);
    adapt4   <= adapt3;
    decide4  <= decide3;
    ref_re4  <= ref_re3;
    ref_im4  <= ref_im3;
  end

  // s5: level indices, M/2 + c above zero and M/2 - 1 - c below
  function automatic logic [2:0] level(input logic [3:0] flags, input logic [1:0] axis_bits);
    logic [1:0] count;
    logic [2:0] upper;
    case (axis_bits)
      2'd2:    count = 2'(flags[1]);
      2'd3:    count = 2'(flags[1]) + 2'(flags[2]) + 2'(flags[3]);
      default: count = '0;
    endcase
    upper = 3'((1 << axis_bits) >> 1) + 3'(count);
    if (axis_bits == 0) return '0;
    return flags[0] ? 3'((1 << axis_bits) - 1) - upper : upper;
  endfunction

  // The point is chosen by {zero, upper half, magnitude index}, where the
  // index counts odd multiples of 2a from the centre.
  function automatic logic [3:0] choice(input logic [2:0] index, input logic [1:0] axis_bits);
    case (axis_bits)
      2'd1:    return {1'b0, index[0], 2'b00};
      2'd2:    return {1'b0, index[1], 1'b0, index[1] ? index[0] : !index[0]};
      2'd3:    return {1'b0, index[2], index[2] ? index[1:0] : ~index[1:0]};
      default: return 4'b1000;
    endcase
  endfunction

  logic [2:0]             li5, lq5, bits5;
  logic [3:0]             choice_re5, choice_im5;
  logic signed [SL_W-1:0] y_re5, y_im5;
  logic signed [SL_W-1:0] pos_5 [4];
  logic signed [SL_W-1:0] neg_5 [4];
  logic                   adapt5, decide5, ref_re5, ref_im5;

  always_ff @(posedge clk) begin
    li5        <= level(flag_re4, 2'((bits4 + 3'd1) >> 1));
    lq5        <= level(flag_im4, 2'(bits4 >> 1));
    choice_re5 <= choice(level(flag_re4, 2'((bits4 + 3'd1) >> 1)), 2'((bits4 + 3'd1) >> 1));
    choice_im5 <= choice(level(flag_im4, 2'(bits4 >> 1)), 2'(bits4 >> 1));
    bits5      <= bits4;
    y_re5      <= y_re4;
    y_im5      <= y_im4;
    for (int i = 0; i < 4; i++) begin
      pos_5[i] <= pos_4[i];
      neg_5[i] <= neg_4[i];
    end
    adapt5     <= adapt4;
    decide5    <= decide4;
    ref_re5    <= ref_re4;
    ref_im5    <= ref_im4;
  end

  // s6: decision D = (2l - M + 1) 2a, or 2a R(k) for a training tone
  logic signed [SL_W-1:0] d_re6, d_im6, y_re6, y_im6;
  logic [2:0]             li6, lq6, bits6;
  logic                   adapt6, decide6;

  always_ff @(posedge clk) begin
    if (bits5 == 0) begin
      d_re6 <= ref_re5 ? neg_5[0] : pos_5[0];
      d_im6 <= ref_im5 ? neg_5[0] : pos_5[0];
    end else begin
      d_re6 <= choice_re5[3] ? '0 : choice_re5[2] ? pos_5[choice_re5[1:0]] : neg_5[choice_re5[1:0]];
      d_im6 <= choice_im5[3] ? '0 : choice_im5[2] ? pos_5[choice_im5[1:0]] : neg_5[choice_im5[1:0]];
    end
    y_re6   <= y_re5;
    y_im6   <= y_im5;
    li6     <= li5;
    lq6     <= lq5;
    bits6   <= bits5;
    adapt6  <= adapt5;
    decide6 <= decide5;
  end

  // s7: error e = D - Y
  function automatic logic signed [SL_W-1:0] saturate_e(input logic signed [SL_W-1:0] d, y);
    logic signed [SL_W:0] diff;
    diff = (SL_W+1)'(d) - (SL_W+1)'(y);
    if (diff[SL_W] != diff[SL_W-1]) return diff[SL_W] ? {1'b1, {(SL_W-1){1'b0}}} : {1'b0, {(SL_W-1){1'b1}}};
    return diff[SL_W-1:0];
  endfunction

  logic                   adapt7, decide7;
  logic signed [SL_W-1:0] err_next_re, err_next_im;

  assign err_next_re = saturate_e(d_re6, y_re6);
  assign err_next_im = saturate_e(d_im6, y_im6);

  always_ff @(posedge clk) begin
    err_re   <= err_next_re;
    err_im   <= err_next_im;
    dec_li   <= li6;
    dec_lq   <= lq6;
    dec_bits <= decide6 ? bits6 : 3'd0;
    decide7  <= decide6;
    adapt7   <= adapt6;
  end

  // The flags between the slot and here are not reset, so the outputs are
  // qualified by the slot, which is.
  assign dec_valid  = decide7 && slot[OUT_AT].valid;
  assign err_valid  = adapt7 && slot[OUT_AT].valid;
  assign out_valid  = slot[OUT_AT].valid;
  assign out_data   = slot[OUT_AT].data;
  assign out_first  = slot[OUT_AT].first;
  assign out_last   = slot[OUT_AT].last;
  assign out_parity = slot[OUT_AT].parity;
  assign out_col    = slot[OUT_AT].col;

  // ------------------------------------------------------------------------
  // Update W + mu e conj(X')
  // ------------------------------------------------------------------------
  localparam int P_W = 2 * XR_W + 2;

  logic signed [2*XR_W-1:0] q_rr, q_ii, q_ir, q_ri;
  logic signed [P_W-1:0]    grad_re, grad_im, shift_re, shift_im, fine_re, fine_im;
  logic signed [P_W+1:0]    sum_re, sum_im;

  // s8: products, operands taken a stage early as at s1
  dsp_mult #(.PIPELINE(1'b0)) product_err_rr (.clk(clk), .enable(1'b1), .a(err_next_re), .b(xp_re[6]), .product(q_rr));
  dsp_mult #(.PIPELINE(1'b0)) product_err_ii (.clk(clk), .enable(1'b1), .a(err_next_im), .b(xp_im[6]), .product(q_ii));
  dsp_mult #(.PIPELINE(1'b0)) product_err_ir (.clk(clk), .enable(1'b1), .a(err_next_im), .b(xp_re[6]), .product(q_ir));
  dsp_mult #(.PIPELINE(1'b0)) product_err_ri (.clk(clk), .enable(1'b1), .a(err_next_re), .b(xp_im[6]), .product(q_ri));

  // s9: gradient, doubled so that one rounding step covers every shift
  always_ff @(posedge clk) begin
    grad_re <= (P_W'(q_rr) + P_W'(q_ii)) <<< 1;
    grad_im <= (P_W'(q_ir) - P_W'(q_ri)) <<< 1;
  end

  // s10, s11: shift by mu_shift
  // The shift selects are copied per lane and per component and kept, so
  // that synthesis does not merge the six lanes' copies into one register
  // of about 600 loads.
  logic [1:0] coarse_re, coarse_im, fine_sel_re, fine_sel_im;

  (* keep *) always_ff @(posedge clk) coarse_re   <= slot[S+8].mu[3:2];
  (* keep *) always_ff @(posedge clk) coarse_im   <= slot[S+8].mu[3:2];
  (* keep *) always_ff @(posedge clk) fine_sel_re <= slot[S+9].mu[1:0];
  (* keep *) always_ff @(posedge clk) fine_sel_im <= slot[S+9].mu[1:0];

  always_ff @(posedge clk) begin
    shift_re <= grad_re >>> {coarse_re, 2'b00};
    shift_im <= grad_im >>> {coarse_im, 2'b00};
    fine_re  <= shift_re >>> fine_sel_re;
    fine_im  <= shift_im >>> fine_sel_im;
  end

  // s12: W + (fine + 1) / 2 as one carry chain on 2 W + 1 + fine
  always_ff @(posedge clk) begin
    sum_re <= (P_W+2)'($signed({w_re[11], 1'b1})) + (P_W+2)'(fine_re);
    sum_im <= (P_W+2)'($signed({w_im[11], 1'b1})) + (P_W+2)'(fine_im);
  end

  // adapt flag from s7 to s12
  logic adapt8, adapt9, adapt10, adapt11, adapt12;

  always_ff @(posedge clk) begin
    adapt8  <= adapt7;
    adapt9  <= adapt8;
    adapt10 <= adapt9;
    adapt11 <= adapt10;
    adapt12 <= adapt11;
  end

  // s13: write-back value
  function automatic logic signed [TAP_W-1:0] saturate_w(input logic signed [P_W+1:0] sum);
    if (sum[P_W+1:TAP_W] != {(P_W+2-TAP_W){sum[P_W+1]}})
      return {sum[P_W+1], {(TAP_W-1){!sum[P_W+1]}}};
    return sum[TAP_W:1];
  endfunction

  always_ff @(posedge clk) begin
    if (slot[S+12].host && host_write)
      write_value <= host_wdata;
    else if (adapt12)
      write_value <= {saturate_w(sum_im), saturate_w(sum_re)};
    else
      write_value <= {w_im[12], w_re[12]};
  end

  assign wb_host  = slot[WRITE_AT].host && slot[WRITE_AT].valid;
  assign wb_value = write_value;

endmodule
