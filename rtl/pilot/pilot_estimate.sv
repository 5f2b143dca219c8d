// ==========================================================================
// pilot_estimate.sv  Common phase, slope and table from the pilots
// ==========================================================================

module pilot_estimate
  import dmt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 pilot_ready,
  input  tag_t                 pilot_tag_a,
  input  tag_t                 pilot_tag_b,
  output logic                 pilot_rd_en,
  output logic                 pilot_rd_sym,
  output logic [3:0]           pilot_rd_idx,
  input  logic signed [15:0]   pilot_re,
  input  logic signed [15:0]   pilot_im,
  output logic                 pilot_free,

  output logic                 est_valid,
  output phase_est_t           est,
  output tag_t                 est_tag,
  input  logic                 est_ready
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int REF_W       = 22;
  localparam int UNWRAP_W    = 20;
  localparam int SUM0_W      = 24;
  localparam int SUM1_W      = 28;
  localparam int FIT_W       = 29;
  localparam int PRODUCT_W   = 45;
  localparam int SLOPE_FIT_W = 20;
  localparam int LINE_W      = 30;
  localparam int RSS_W       = 20;
  localparam int PREDICT_W   = 17;
  localparam int FOLLOW_W    = 15;
  localparam int ROUNDED_W   = 16;

  localparam logic [RSS_W-1:0] FIT_MAX = 20'd8192;
  localparam logic [RSS_W-1:0] GAP_MIN = 20'd16384;

  localparam logic [2:0]                  CLEAR_LIMIT = 3'd4;
  localparam logic signed [ROUNDED_W-1:0] BOUND_HIGH  = 16'sd8192;
  localparam logic signed [ROUNDED_W-1:0] BOUND_LOW   = -16'sd8192;

  localparam int SUM_LEN    = 20;
  localparam int FIT_LEN    = 5;
  localparam int ERROR_LEN  = 25;
  localparam int UPDATE_LEN = 21;

  // Signs of R(k) at the pilots from the PRBS-9 of the reference sequence
  function automatic logic [2*PILOTS-1:0] pilot_signs();
    logic [8:0]            state;
    logic [2*N_FFT/2-1:0]  bits;
    logic [2*PILOTS-1:0]   signs;
    state = '1;
    for (int n = 0; n < N_FFT; n++) begin
      bits[n] = state[8];
      state   = {state[7:0], state[8] ^ state[4]};
    end
    for (int i = 0; i < PILOTS; i++) begin
      signs[i]          = bits[2 * (PILOT_FIRST + PILOT_STEP * i)];
      signs[PILOTS + i] = bits[2 * (PILOT_FIRST + PILOT_STEP * i) + 1];
    end
    return signs;
  endfunction

  localparam logic [2*PILOTS-1:0] SIGNS    = pilot_signs();
  localparam logic [PILOTS-1:0]   NEG_RE   = SIGNS[PILOTS-1:0];
  localparam logic [PILOTS-1:0]   NEG_IM   = SIGNS[2*PILOTS-1:PILOTS];

  // --------------------------------------------------------------------------
  // Pilot reader
  // --------------------------------------------------------------------------
  logic        issuing;
  logic [4:0]  read_count;
  logic        read_slot;
  logic [1:0]  holdoff;
  logic [1:0]  slot_filling;
  logic [1:0]  slot_full;
  tag_t        slot_tag [2][2];
  logic [1:0]  request_valid;
  logic [5:0]  request_info [2];
  logic        start_read;

  assign pilot_rd_en  = issuing;
  assign pilot_rd_sym = read_count[4];
  assign pilot_rd_idx = read_count[3:0];

  assign start_read = !issuing && request_valid == '0 && !pilot_free && holdoff == '0
                      && pilot_ready && !slot_filling[read_slot] && !slot_full[read_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing       <= 1'b0;
      read_count    <= '0;
      read_slot     <= 1'b0;
      holdoff       <= '0;
      pilot_free    <= 1'b0;
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[0], issuing};
      pilot_free    <= request_valid[1] && request_info[1][4:0] == 5'd31;

      // The buffer may take two cycles to drop pilot_ready after the free.
      if (pilot_free)
        holdoff <= 2'd2;
      else if (holdoff != '0)
        holdoff <= holdoff - 2'd1;

      if (issuing) begin
        read_count <= read_count + 5'd1;
        if (read_count == 5'd31) begin
          issuing   <= 1'b0;
          read_slot <= !read_slot;
        end
      end else if (start_read) begin
        issuing    <= 1'b1;
        read_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_info[0] <= {read_slot, read_count};
    request_info[1] <= request_info[0];
    if (start_read) begin
      slot_tag[read_slot][0] <= pilot_tag_a;
      slot_tag[read_slot][1] <= pilot_tag_b;
    end
  end

  // --------------------------------------------------------------------------
  // Remove the pilot value and measure the phase
  // --------------------------------------------------------------------------
  logic [3:0]         arrive_idx;
  logic signed [17:0] rotated_x, rotated_y;
  logic               phase_valid;
  logic [15:0]        phase_value;
  logic [5:0]         phase_addr;

  assign arrive_idx = request_info[1][3:0];

  // X conj(R) = sign(R_re) (X_re + s X_im + j (X_im - s X_re)) with s = R_re R_im.
  // The sign of R_re enters the CORDIC as half a turn.
  logic               same_sign;
  logic               rotated_valid;
  logic signed [17:0] rotated_x_q, rotated_y_q;
  logic               rotated_flip;
  logic [5:0]         rotated_info;

  assign same_sign = NEG_RE[arrive_idx] == NEG_IM[arrive_idx];
  assign rotated_x = 18'(pilot_re) + (18'(pilot_im) ^ {18{!same_sign}}) + 18'(!same_sign);
  assign rotated_y = 18'(pilot_im) + (18'(pilot_re) ^ {18{same_sign}}) + 18'(same_sign);

  always_ff @(posedge clk) begin
    if (rst) rotated_valid <= 1'b0;
    else     rotated_valid <= request_valid[1];
    rotated_x_q  <= rotated_x;
    rotated_y_q  <= rotated_y;
    rotated_flip <= NEG_RE[arrive_idx];
    rotated_info <= request_info[1];
  end

  pilot_cordic #(.IN_W(18), .TAG_W(6)) cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rotated_valid),
    .in_x      (rotated_x_q),
    .in_y      (rotated_y_q),
    .in_flip   (rotated_flip),
    .in_tag    (rotated_info),
    .out_valid (phase_valid),
    .out_phase (phase_value),
    .out_tag   (phase_addr)
  );

  logic [15:0] phase_mem [64];

  always_ff @(posedge clk) begin
    if (phase_valid)
      phase_mem[phase_addr] <= phase_value;
  end

  // --------------------------------------------------------------------------
  // Pass sequencer
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    P_IDLE, P_SUM, P_FIT, P_ERROR, P_DECIDE, P_UPDATE
  } pass_state_t;

  pass_state_t state;
  logic        pass_slot;
  logic        pass_sym;
  logic [4:0]  pass_count;
  logic        pass_done;
  tag_t        symbol_tag;
  logic        issue_valid;
  logic [3:0]  issue_idx;
  logic        fifo_full;
  logic        fifo_push;
  logic        decision_update;
  logic        chosen_table;

  assign symbol_tag     = slot_tag[pass_slot][pass_sym];
  assign issue_valid = (state == P_SUM || state == P_ERROR || state == P_UPDATE) && pass_count < 5'd16;
  assign issue_idx   = pass_count[3:0];
  assign fifo_push   = state == P_DECIDE && pass_count != '0 && !fifo_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= P_IDLE;
      pass_slot  <= 1'b0;
      pass_sym   <= 1'b0;
      pass_count <= '0;
      pass_done  <= 1'b0;
    end else begin
      pass_done  <= 1'b0;
      pass_count <= pass_count + 5'd1;
      case (state)
        P_IDLE: begin
          pass_count <= '0;
          if (slot_full[pass_slot]) begin
            state    <= P_SUM;
            pass_sym <= 1'b0;
          end
        end
        P_SUM:
          if (pass_count == 5'(SUM_LEN - 1)) begin
            state      <= P_FIT;
            pass_count <= '0;
          end
        P_FIT:
          if (pass_count == 5'(FIT_LEN - 1)) begin
            state      <= P_ERROR;
            pass_count <= '0;
          end
        P_ERROR:
          if (pass_count == 5'(ERROR_LEN - 1)) begin
            state      <= P_DECIDE;
            pass_count <= '0;
          end
        P_DECIDE: begin
          pass_count <= 5'd1;
          if (fifo_push) begin
            pass_count <= '0;
            if (decision_update)
              state <= P_UPDATE;
            else if (!pass_sym) begin
              state    <= P_SUM;
              pass_sym <= 1'b1;
            end else begin
              state     <= P_IDLE;
              pass_done <= 1'b1;
              pass_slot <= !pass_slot;
            end
          end
        end
        P_UPDATE:
          if (pass_count == 5'(UPDATE_LEN - 1)) begin
            pass_count <= '0;
            if (!pass_sym) begin
              state    <= P_SUM;
              pass_sym <= 1'b1;
            end else begin
              state     <= P_IDLE;
              pass_done <= 1'b1;
              pass_slot <= !pass_slot;
            end
          end
        default:
          state <= P_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Slot ownership
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_filling <= '0;
      slot_full    <= '0;
    end else begin
      if (start_read)
        slot_filling[read_slot] <= 1'b1;
      if (phase_valid && phase_addr[4:0] == 5'd31) begin
        slot_filling[phase_addr[5]] <= 1'b0;
        slot_full[phase_addr[5]]    <= 1'b1;
      end
      if (pass_done)
        slot_full[!pass_slot] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Prediction
  // --------------------------------------------------------------------------
  // The followed slope is held as its offset from the backoff slope
  // -1,024 backoff, so the bound of 8 samples is a compare with constants.
  logic                        sum_start;
  logic                        restart;
  logic                        restart_valid;
  logic signed [FOLLOW_W-1:0]  followed;
  logic signed [FOLLOW_W-1:0]  follow_chosen;
  logic [2:0]                  clear_run;
  logic [3:0]                  last_epoch;
  logic [4:0]                  last_backoff;
  logic signed [FOLLOW_W-1:0]  pass_offset;
  logic signed [PREDICT_W-1:0] prediction;
  phase_est_t                  decision;

  assign sum_start = state == P_SUM && pass_count == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_valid <= 1'b0;
      clear_run     <= CLEAR_LIMIT;
    end else begin
      restart_valid <= sum_start;
      if (restart_valid && restart)
        clear_run <= '0;
      if (fifo_push && decision.fit_ok && symbol_tag.lock)
        clear_run <= '0;
      else if (fifo_push && !decision.fit_ok)
        clear_run <= clear_run + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [FOLLOW_W-1:0] offset;
    if (sum_start) begin
      restart      <= clear_run == CLEAR_LIMIT || !symbol_tag.lock
                      || symbol_tag.epoch != last_epoch || symbol_tag.backoff != last_backoff;
      last_epoch   <= symbol_tag.epoch;
      last_backoff <= symbol_tag.backoff;
    end

    offset = restart ? '0 : followed;
    if (restart_valid) begin
      followed    <= offset;
      pass_offset <= offset;
      prediction  <= PREDICT_W'(offset) - PREDICT_W'({symbol_tag.backoff, 10'd0});
    end
    if (fifo_push && decision.fit_ok && symbol_tag.lock)
      followed <= follow_chosen;
  end

  // --------------------------------------------------------------------------
  // Residual phase and unwrap, both tables
  // --------------------------------------------------------------------------
  logic [REF_W-1:0]           ref_phase [PILOTS];
  logic [9:1]                 stage_valid;
  logic [3:0]                 stage_idx [9:1];

  logic [15:0]                s1_phase;
  logic [15:0]                s1_ref;
  logic                       s1_mark;
  logic [15:0]                s2_residual [2];
  logic [15:0]                s3_expected [2];
  logic signed [UNWRAP_W-1:0] s3_unwrap [2];

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[8:1], issue_valid};
    stage_idx[1] <= issue_idx;
    for (int s = 2; s <= 9; s++)
      stage_idx[s] <= stage_idx[s-1];
  end

  always_ff @(posedge clk) begin
    s1_phase <= phase_mem[{pass_slot, pass_sym, issue_idx}];
    s1_ref   <= ref_phase[issue_idx][REF_W-1 -: 16];
    s1_mark  <= TABLE_MARK[issue_idx];
  end

  always_ff @(posedge clk) begin
    logic [15:0] residual;
    residual       = s1_phase - s1_ref;
    s2_residual[0] <= residual;
    s2_residual[1] <= residual ^ {s1_mark, 15'b0};
  end

  // The predicted line is P at pilot 0 and grows by 2 P a pilot, so each
  // residual is compared with the last one moved on by 2 P.
  always_ff @(posedge clk) begin
    logic [15:0] first;
    logic [15:0] step;
    for (int h = 0; h < 2; h++) begin
      first = s2_residual[h] - prediction[15:0];
      step  = s2_residual[h] - s3_expected[h];
      if (stage_valid[2]) begin
        if (stage_idx[2] == '0)
          s3_unwrap[h] <= UNWRAP_W'(signed'(first));
        else
          s3_unwrap[h] <= s3_unwrap[h] + UNWRAP_W'(signed'(step));
        s3_expected[h] <= s2_residual[h] + {prediction[14:0], 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Least-squares sums
  // --------------------------------------------------------------------------
  logic signed [SUM0_W-1:0]   sum0 [2];
  logic signed [SUM1_W-1:0]   sum1 [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (state == P_SUM && stage_valid[3])
        sum0[h] <= (stage_idx[3] == '0 ? '0 : sum0[h]) + SUM0_W'(s3_unwrap[h]);
      if (state == P_SUM && stage_valid[4])
        sum1[h] <= (stage_idx[4] == '0 ? '0 : sum1[h]) + SUM1_W'(sum0[h]);
    end
  end

  // --------------------------------------------------------------------------
  // Line fit
  // --------------------------------------------------------------------------
  // The slope is (17 sum0 - 2 sum1) / 85 per tone. 1/85 is taken as
  // 3 (2^16 + 2^8 + 1) / 2^24, within 7e-8, so no multiplier is used.
  logic signed [FIT_W-1:0]       weighted [2];
  logic signed [FIT_W-1:0]       tripled [2];
  logic signed [PRODUCT_W-1:0]   partial [2];
  logic signed [SLOPE_FIT_W-1:0] fit_slope [2];
  logic [THETA_W-1:0]            fit_theta [2];
  logic signed [LINE_W-1:0]      line_start [2];
  logic signed [LINE_W-1:0]      line_step [2];
  logic signed [SLOPE_W-1:0]     est_slope [2];
  logic signed [ROUNDED_W-1:0]   rounded [2];
  logic signed [ROUNDED_W-1:0]   candidate [2];
  logic signed [FOLLOW_W-1:0]    limited [2];

  always_ff @(posedge clk) begin
    if (state == P_FIT) begin
      for (int h = 0; h < 2; h++) begin
        logic signed [PRODUCT_W-1:0] product;
        weighted[h]   <= (FIT_W'(sum0[h]) <<< 4) + FIT_W'(sum0[h]) - (FIT_W'(sum1[h]) <<< 1);
        tripled[h]    <= weighted[h] + (weighted[h] <<< 1);
        partial[h]    <= (PRODUCT_W'(tripled[h]) <<< 16) + (PRODUCT_W'(tripled[h]) <<< 8);
        product        = partial[h] + PRODUCT_W'(tripled[h]) + (PRODUCT_W'(1) <<< 23);
        fit_slope[h]  <= SLOPE_FIT_W'(product >>> 24);
        fit_theta[h]  <= THETA_W'((sum0[h] + SUM0_W'(8)) >>> 4) - THETA_W'(fit_slope[h]);
        line_start[h] <= (LINE_W'(sum0[h]) <<< 4) - (LINE_W'(fit_slope[h]) <<< 8)
                         + (LINE_W'(fit_slope[h]) <<< 4);
        line_step[h]  <= LINE_W'(fit_slope[h]) <<< 5;
        est_slope[h]  <= SLOPE_W'(fit_slope[h]) + (SLOPE_W'(prediction) <<< 4);
        rounded[h]    <= ROUNDED_W'((fit_slope[h] + SLOPE_FIT_W'(8)) >>> 4);
      end
    end
  end

  // Next followed slope of each table, settled long before the decision
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      candidate[h] <= rounded[h] + ROUNDED_W'(pass_offset);
      if (candidate[h] > BOUND_HIGH)
        limited[h] <= FOLLOW_W'(BOUND_HIGH);
      else if (candidate[h] < BOUND_LOW)
        limited[h] <= FOLLOW_W'(BOUND_LOW);
      else
        limited[h] <= FOLLOW_W'(candidate[h]);
    end
  end

  // --------------------------------------------------------------------------
  // Fit residuals and their squares
  // --------------------------------------------------------------------------
  logic signed [LINE_W-1:0]   line [2];
  logic signed [LINE_W-1:0]   fit_error [2];
  logic signed [13:0]         coarse [2];
  logic [7:0]                 magnitude [2];
  logic [15:0]                square_quarter [2][4];
  logic [15:0]                square_half [2][2];
  logic [15:0]                square [2];
  logic [RSS_W-1:0]           rss [2];
  logic [15:0]                ref_step;

  // Two rows of an 8-bit square. The rows are added as a tree over three
  // stages to keep the square out of the multiplier blocks and off the
  // critical path.
  function automatic logic [15:0] square_rows(logic [7:0] value, int row);
    logic [15:0] low, high;
    low  = value[row]     ? 16'(value) << row       : '0;
    high = value[row + 1] ? 16'(value) << (row + 1) : '0;
    return low + high;
  endfunction

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic signed [LINE_W-1:0] line_now;
      line_now = stage_idx[3] == '0 ? line_start[h] : line[h];
      if (state != P_SUM && stage_valid[3]) begin
        fit_error[h] <= (LINE_W'(s3_unwrap[h]) <<< 8) - line_now;
        line[h]      <= line_now + line_step[h];
      end

      coarse[h] <= 14'((fit_error[h] + (LINE_W'(1) <<< 15)) >>> 16);

      if (coarse[h] > 14'sd255 || coarse[h] < -14'sd255)
        magnitude[h] <= 8'd255;
      else if (coarse[h] < 0)
        magnitude[h] <= 8'(-coarse[h]);
      else
        magnitude[h] <= 8'(coarse[h]);

      for (int q = 0; q < 4; q++)
        square_quarter[h][q] <= square_rows(magnitude[h], 2 * q);
      square_half[h][0] <= square_quarter[h][0] + square_quarter[h][1];
      square_half[h][1] <= square_quarter[h][2] + square_quarter[h][3];
      square[h]         <= square_half[h][0] + square_half[h][1];

      if (state == P_ERROR && stage_valid[9])
        rss[h] <= (stage_idx[9] == '0 ? '0 : rss[h]) + RSS_W'(square[h]);
    end
  end

  // --------------------------------------------------------------------------
  // Table decision
  // --------------------------------------------------------------------------
  logic [RSS_W-1:0]          rss_chosen;
  logic [RSS_W-1:0]          rss_gap;
  logic signed [SLOPE_W-1:0] slope_chosen;
  logic [THETA_W-1:0]        theta_chosen;

  always_ff @(posedge clk) begin
    if (state == P_DECIDE && pass_count == '0) begin
      chosen_table  <= rss[1] < rss[0];
      rss_chosen    <= rss[1] < rss[0] ? rss[1] : rss[0];
      rss_gap       <= rss[1] < rss[0] ? rss[0] - rss[1] : rss[1] - rss[0];
      theta_chosen  <= rss[1] < rss[0] ? fit_theta[1] : fit_theta[0];
      slope_chosen  <= rss[1] < rss[0] ? est_slope[1] : est_slope[0];
      follow_chosen <= rss[1] < rss[0] ? limited[1] : limited[0];
    end
  end

  always_comb begin
    decision.theta0    = theta_chosen;
    decision.slope     = slope_chosen;
    decision.table_sel = chosen_table;
    decision.fit_ok    = rss_chosen <= FIT_MAX && rss_gap >= GAP_MIN;
  end

  assign decision_update = decision.fit_ok && symbol_tag.lock;

  // --------------------------------------------------------------------------
  // Reference update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    ref_step <= 16'((fit_error[chosen_table] + LINE_W'(128)) >>> 8);

  // Each reference has its own adder and a write enable decoded a stage
  // early, because a shared adder behind a 16-way read mux, and later the
  // state and index decode in front of the enables, were the longest
  // tone_clk paths of the full lane. The state cannot leave or enter
  // P_UPDATE between the two stages while an update is in flight.
  logic [PILOTS-1:0] update_en;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PILOTS; i++)
      update_en[i] <= !rst && state == P_UPDATE && stage_valid[4] && stage_idx[4] == 4'(i);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PILOTS; i++) begin
      if (rst)
        ref_phase[i] <= '0;
      else if (update_en[i])
        ref_phase[i] <= ref_phase[i] + REF_W'(signed'(ref_step));
    end
  end

  // --------------------------------------------------------------------------
  // Estimate FIFO
  // --------------------------------------------------------------------------
  phase_est_t  fifo_est [4];
  tag_t        fifo_tag [4];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  fifo_count;
  logic        fifo_pop;

  assign fifo_full = fifo_count == 3'd4;
  assign est_valid = fifo_count != '0;
  assign fifo_pop  = est_valid && est_ready;
  assign est       = fifo_est[read_ptr];
  assign est_tag   = fifo_tag[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        write_ptr <= write_ptr + 2'd1;
      if (fifo_pop)
        read_ptr <= read_ptr + 2'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_est[write_ptr] <= decision;
      fifo_tag[write_ptr] <= symbol_tag;
    end
  end

endmodule
