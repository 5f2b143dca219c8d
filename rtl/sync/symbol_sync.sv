// ==========================================================================
// symbol_sync.sv  Symbol timing, prefix strip and pairing
// ==========================================================================

module symbol_sync
  import dmt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [63:0]      word,
  input  logic             word_valid,
  input  logic             train,

  input  logic [3:0]       lock_frac,
  input  logic [15:0]      min_energy,
  input  logic [4:0]       backoff,
  input  logic [15:0]      track_kp,
  input  logic [7:0]       track_ki,
  input  logic [3:0]       flywheel,

  output logic             fft_valid,
  output logic             fft_first,
  output logic [3:0][7:0]  fft_re,
  output logic [3:0][7:0]  fft_im,
  output tag_t             fft_tag_a,
  output tag_t             fft_tag_b,
  output logic             sym_lock,

  output logic             win_start,
  output logic [2:0]       win_lane,
  output logic             win_second,
  output logic [31:0]      win_number,

  output logic [15:0]      slips_late,
  output logic [15:0]      slips_early,
  output logic [15:0]      lock_losses,
  output logic [15:0]      acquisitions
);

  localparam int FILL_WORDS    = 132;
  localparam int RESTART_WORDS = 16;
  localparam logic [18:0] PROBE_AHEAD = 19'(3 * N_SYM);
  localparam logic [18:0] PROBE_MOVE  = 19'd2;
  localparam logic signed [19:0] PHASE_ONE = 20'sd65536;
  localparam logic signed [16:0] FREQ_LIMIT = 17'sd32767;

  typedef enum logic [2:0] {IDLE, SEARCH, PROBE, LOCK, FLYWHEEL, HOLD} state_t;

  typedef struct packed {
    logic [18:0] tail;
    logic        captured;
    logic        bank;
    tag_t        tag;
  } symbol_t;

  state_t     state;
  logic [3:0] misses;

  // --------------------------------------------------------------------------
  // Input register and trigger
  // --------------------------------------------------------------------------
  logic [7:0][7:0] word_q, previous;
  logic            valid_q, train_q, triggered, en, en_next;
  logic [15:0]     next_index, index_ahead, index;

  // Nothing advances before the first word with a nonzero sample, so a
  // leading run of zeros leaves the unit exactly as reset left it.
  assign index   = triggered ? next_index : 16'd0;
  assign en_next = !rst && word_valid && (triggered || en || |word);

  always_ff @(posedge clk) begin
    word_q  <= word;
    valid_q <= !rst && word_valid;
    train_q <= train;
  end

  // The word enable reaches about 4,000 clock enables. It is registered
  // once per group of at most about 300 loads, and each copy is its own
  // kept process, because yosys merges equal registers otherwise.
  logic [7:0] en_early, en_late;
  logic       en_delay, en_align;

  for (genvar c = 0; c < 8; c++) begin : enable_copy
    (* keep *) always_ff @(posedge clk) en_early[c] <= en_next;
    (* keep *) always_ff @(posedge clk) en_late[c]  <= en_next;
  end

  (* keep *) always_ff @(posedge clk) en       <= en_next;
  (* keep *) always_ff @(posedge clk) en_delay <= en_next;
  (* keep *) always_ff @(posedge clk) en_align <= en_next;

  // word index and the index of the next word
  always_ff @(posedge clk) begin
    if (rst) begin
      triggered   <= 1'b0;
      next_index  <= '0;
      index_ahead <= 16'd1;
    end else if (en) begin
      triggered   <= 1'b1;
      next_index  <= index + 16'd1;
      index_ahead <= index + 16'd2;
    end
  end

  always_ff @(posedge clk) if (en_delay) previous <= word_q;

  // Lock is not shown once words have stopped for 16 cycles, because the
  // decisions wait for words and would hold the last state.
  logic [4:0] idle_cycles;
  logic       starved;

  always_ff @(posedge clk) begin
    if (rst)          idle_cycles <= '0;
    else if (valid_q) idle_cycles <= '0;
    else if (!starved) idle_cycles <= idle_cycles + 5'd1;
  end

  assign starved = idle_cycles[4];

  // --------------------------------------------------------------------------
  // Training hold
  // --------------------------------------------------------------------------
  // train is taken with each word. The first word with train high stops
  // new measurements and capture starts at once, and the hold itself waits
  // for a decision already under way. The first word with train low again
  // sets the start of the next search, 132 words on.
  logic        hold_word, resume, holding, in_hold;
  logic [15:0] resume_start;

  always_ff @(posedge clk) begin
    if (en && train_q) begin
      hold_word <= 1'b1;
      resume    <= 1'b0;
    end else if (en && hold_word) begin
      hold_word    <= 1'b0;
      resume       <= 1'b1;
      resume_start <= index + 16'(FILL_WORDS);
    end else if (resume && in_hold) begin
      resume <= 1'b0;
    end

    if (rst) begin
      hold_word <= 1'b0;
      resume    <= 1'b0;
    end
  end

  assign holding = hold_word || resume;

  // --------------------------------------------------------------------------
  // One FFT length of delay
  // --------------------------------------------------------------------------
  // The read runs two words ahead and its output is registered again, so
  // the delayed word lines up with the word 1,024 samples later.
  logic [63:0] delay_read, delayed;

  sync_ram #(.WIDTH(64), .DEPTH(128)) delay_line (
    .clk   (clk),
    .we    (en_delay),
    .waddr (index[6:0]),
    .wdata (word_q),
    .re    (en_delay),
    .raddr (index[6:0] + 7'd2),
    .rdata (delay_read)
  );

  always_ff @(posedge clk) if (en_delay) delayed <= delay_read;

  // --------------------------------------------------------------------------
  // Correlator and search
  // --------------------------------------------------------------------------
  logic        [7:0][22:0] m24;
  logic        [7:0][22:0] e24;
  logic [15:0]             cor_index;
  logic                    cor_new;

  sync_correlator correlator (
    .clk       (clk),
    .en_early  (en_early),
    .en_late   (en_late),
    .word      (word_q),
    .delayed   (delayed),
    .index_in  (index),
    .m24       (m24),
    .e24       (e24),
    .index_out (cor_index)
  );

  // The correlator's word flag is copied in the same way, one copy for
  // each stage group of the search and one for the measurement. The
  // measurement copy is not gated by the reset, so that a word taken in
  // the cycle before a reset still loads its operands for the epoch.
  logic [2:0] cor_copy;
  logic       cor_measure;

  always_ff @(posedge clk) cor_new <= !rst && en;

  for (genvar c = 0; c < 3; c++) begin : word_flag_copy
    (* keep *) always_ff @(posedge clk) cor_copy[c] <= !rst && en;
  end

  (* keep *) always_ff @(posedge clk) cor_measure <= en;

  logic        search_arm, search_done;
  logic [15:0] search_start;
  logic [18:0] search_peak;
  logic [17:0] search_least, least;

  sync_search search (
    .clk        (clk),
    .rst        (rst || in_hold),
    .en         (cor_copy),
    .mis        (m24),
    .index      (cor_index),
    .arm        (search_arm),
    .start_word (search_start),
    .done       (search_done),
    .peak       (search_peak),
    .least      (search_least)
  );

  // --------------------------------------------------------------------------
  // Measurement at a tail position
  // --------------------------------------------------------------------------
  symbol_t           current, following;
  logic [18:0]       probe_tail, probe_move, target;
  logic [15:0]       measure_word;
  logic [2:0]        measure_lane;
  logic              measuring, hit_next, measure_hit, load_next, measure_load;

  assign target = (state == PROBE) ? probe_tail : current.tail;

  // The tail word is matched one correlator word ahead, and the next word
  // carries the samples just after the tail.
  always_ff @(posedge clk) begin
    measure_word <= target[18:3];
    measure_lane <= target[2:0];
    if (rst)          hit_next <= 1'b0;
    else if (cor_new) hit_next <= measuring && cor_index == measure_word;
    if (cor_measure)  load_next <= cor_index == measure_word;
  end

  assign measure_hit  = hit_next && cor_new;
  assign measure_load = load_next && cor_measure;

  // The lock window ends guard samples before the tail, in the tail word or
  // the word before it. The guard follows the backoff, so that the window
  // sits toward the edge of the prefix copy that the FFT window can least
  // afford to lose. A probe takes the guard of the control's backoff.
  logic [4:0]  guard_backoff, acquired_backoff;
  logic [2:0]  guard, lock_lane;
  logic [18:0] lock_end;
  logic [15:0] lock_word_before;
  logic        lock_hit;

  assign guard_backoff = (state == PROBE || state == SEARCH) ? backoff : acquired_backoff;

  always_ff @(posedge clk) begin
    if (guard_backoff == 5'd31)      guard <= 3'd7;
    else if (guard_backoff >= 5'd26) guard <= 3'd6;
    else if (guard_backoff == 5'd25) guard <= 3'd5;
    else if (guard_backoff >= 5'd8)  guard <= 3'd4;
    else if (guard_backoff == 5'd7)  guard <= 3'd3;
    else if (guard_backoff >= 5'd2)  guard <= 3'd2;
    else                             guard <= 3'(guard_backoff);

    lock_end         <= target - 19'(guard);
    lock_lane        <= lock_end[2:0];
    lock_word_before <= lock_end[18:3] - 16'd1;
  end

  // The values that the measurement needs from the tail word and the word
  // before it are picked as those words pass, using lanes that are set
  // symbols ahead and hold until the measurement. The edge windows end at
  // the tail and one word earlier in the same lane. The lock window ends in
  // the tail word or the word before it, and its values are held from that
  // word to the measurement. The word is matched one word ahead, so that a
  // flip-flop drives the enables of the held values.
  logic        [22:0] late_m_word, early_m_word, lock_m_word, lock_e_word;

  always_ff @(posedge clk) begin
    if (cor_measure) begin
      lock_hit <= cor_index == lock_word_before;

      late_m_word  <= m24[measure_lane];
      early_m_word <= late_m_word;
      if (lock_hit) begin
        lock_m_word <= m24[lock_lane];
        lock_e_word <= e24[lock_lane];
      end
    end
  end

  logic               step1, step2, step3, step4, step5, step6, step7;
  logic [22:0]        early_m, late_m, lock_m, lock_e;
  logic [23:0]        early_mismatch, late_mismatch;
  logic signed [24:0] edges_late, edges_early;
  logic [22:0]        fast_bound;
  logic signed [1:0]  early_late;
  logic               fast;
  logic signed [26:0] lock_lhs, lock_lhs_q;
  logic [26:0]        lock_rhs, lock_rhs_high, lock_rhs_q;
  logic               energy_ok, energy_ok_q, passed;
  logic [23:0]        mismatch, noise;
  logic               quiet;
  logic signed [23:0] reference_change;
  logic signed [24:0] noise_change;
  logic [17:0]        noise_bound;
  logic [20:0]        noise_limit;
  logic [21:0]        reference_limit;
  logic [22:0]        probe_limit;
  logic               copy_ok, strict_ok, probe_ok, probing, strict, confirm, correlated;
  logic               slipped;

  assign correlated = energy_ok_q && lock_lhs_q >= $signed(lock_rhs_q);
  logic               faint_energy, faint, faint_lock;
  logic [4:0]         faint_run;   // never above 16, so bit 4 marks the limit
  logic [22:0]        reference;

  // The copy test takes the window that ends 2 samples before the tail in
  // place of the lock window when its mismatch is smaller, at backoffs 7 to
  // 22. Over a channel with a long memory the first samples of the lock
  // window carry the tail of the symbol before, and a peaky symbol drove
  // them past the limit where the FFT window still held the symbol. The
  // pick sits beside the correlator, outside the unit's control.
  logic [23:0]        tested;
  logic               near_tested;

  sync_near near (
    .clk       (clk),
    .en        (cor_measure),
    .load      (measure_load),
    .mis       (m24),
    .tail_lane (measure_lane),
    .lock_m    (lock_m_word),
    .near_on   (near_tested),
    .tested    (tested)
  );

  // A probe whose edge windows differ widely moves the symbols after it
  assign probe_move = !fast ? 19'd0 : (early_late == 2'sd1) ? PROBE_MOVE : -PROBE_MOVE;

  // Each measurement walks through seven steps to its decision.
  always_ff @(posedge clk) begin
    if (rst) {step7, step6, step5, step4, step3, step2, step1} <= '0;
    else     {step7, step6, step5, step4, step3, step2, step1}
               <= {step6, step5, step4, step3, step2, step1, measure_hit};
  end

  // The decision step is split by state as it is registered, which keeps
  // the state decode out of the wide enable logic of the schedule. The
  // state moves only at a decision, at search_done, at the trigger and at
  // the training hold, which waits for the steps to drain, and no
  // measurement runs in IDLE, SEARCH or HOLD, so the state seen here is the
  // state of the decision cycle. The unit testbench checks this in every
  // cycle.
  logic probe_step, track_step;

  always_ff @(posedge clk) begin
    probe_step <= !rst && step7 && state == PROBE;
    track_step <= !rst && step7 && (state == LOCK || state == FLYWHEEL);
  end

  // The least sum reaches the copy limit from the probe's pass to the next
  // search, so the probe is judged on its own energy alone.
  always_ff @(posedge clk) begin
    if (rst || (state == SEARCH && search_done)) least <= '0;
    else if (probe_step && passed)             least <= search_least;
  end

  always_ff @(posedge clk) begin
    if (measure_load) begin
      early_m <= early_m_word;
      late_m  <= late_m_word;
      lock_m  <= lock_m_word;
      lock_e  <= lock_e_word;
    end

    // lock test operands, 8 (4C) with 4C = 2E - mismatch
    lock_lhs      <= (27'(lock_e) - 27'(lock_m)) <<< 3;
    lock_rhs      <= (lock_frac[0] ? 27'(lock_e)      : 27'd0)
                   + (lock_frac[1] ? 27'(lock_e) << 1 : 27'd0);
    lock_rhs_high <= (lock_frac[2] ? 27'(lock_e) << 2 : 27'd0)
                   + (lock_frac[3] ? 27'(lock_e) << 3 : 27'd0);
    energy_ok     <= lock_e >= {2'b0, min_energy, 5'b0};
    faint_energy  <= {lock_e, 3'b0} < {3'b0, reference};

    // edge windows, the move toward the smaller mismatch and whether the
    // edges differ by more than 1/64 of the probe's energy plus 32 times
    // the search's least sum, or in lock by more than 1/8 of the
    // reference. In lock a symbol whose window does not yet hold the slip
    // decided one symbol before takes no whole-sample move.
    early_mismatch <= {1'b0, early_m};
    late_mismatch  <= {1'b0, late_m};
    edges_early    <= $signed({1'b0, late_mismatch}) - $signed({1'b0, early_mismatch});
    edges_late     <= $signed({1'b0, early_mismatch}) - $signed({1'b0, late_mismatch});
    // A bound of all ones holds back the move, since a mismatch is below
    // 2^23.
    fast_bound     <= probing ? {6'b0, lock_e[22:6]} + {search_least, 5'b0}
                    : slipped ? '1 : {3'b0, reference[22:3]};
    early_late     <= edges_late[24] ? -2'sd1 : (edges_late == '0) ? 2'sd0 : 2'sd1;
    fast           <= edges_late > $signed({2'b0, fast_bound}) || edges_early > $signed({2'b0, fast_bound});

    // copy test limit over 16, floor(ref / 16) plus 8 times the mismatch
    // reference held to ref / 32, which moves only at decisions
    noise_bound     <= reference[22:5];
    noise_limit     <= {(noise[23:18] == '0 && noise[17:0] < noise_bound) ? noise[17:0] : noise_bound, 3'b0};
    reference_limit <= 22'(reference[22:4]) + 22'(noise_limit);
    // probe and confirmation limit over 16, floor(2E / 16), plus 16 times
    // the least sum for the confirmation
    probe_limit     <= 23'(lock_e[22:4]) + {1'b0, least, 4'b0};
    mismatch        <= {1'b0, lock_m};

    near_tested     <= guard_backoff >= 5'd7 && guard_backoff <= 5'd22;
    probing         <= state == PROBE;

    // Both references move only at decisions, so their differences are
    // formed ahead of the decision step and keep the carry chains out of it.
    reference_change <= $signed({1'b0, lock_e}) - $signed({1'b0, reference});
    noise_change     <= $signed({1'b0, mismatch}) - $signed({1'b0, noise});

    // lock test, the sum and the compare in separate cycles
    lock_lhs_q  <= lock_lhs;
    lock_rhs_q  <= lock_rhs + lock_rhs_high;
    energy_ok_q <= energy_ok;
    copy_ok     <= tested[23:22] == '0 && tested[21:0] <= reference_limit;
    strict_ok   <= tested[23:20] == '0 && tested[19:0] <= reference_limit[21:2];
    probe_ok    <= !tested[23] && tested[22:0] <= probe_limit;
    passed      <= correlated && (probing || confirm ? probe_ok : strict ? strict_ok : copy_ok);
    quiet       <= passed && strict_ok;
    faint       <= energy_ok && faint_energy;
  end

  // --------------------------------------------------------------------------
  // Timing loop
  // --------------------------------------------------------------------------
  logic signed [16:0] freq, freq_next;
  logic signed [17:0] freq_sum;
  logic signed [19:0] phase, phase_kp, phase_next, phase_adjusted;
  logic signed [1:0]  step;
  logic [1:0]         slip_q;
  logic               held_q, keep_q;

  assign step       = passed ? early_late : 2'sd0;
  assign faint_lock = faint && state == LOCK;
  assign freq_next  = (freq_sum > 18'(FREQ_LIMIT))  ? FREQ_LIMIT
                    : (freq_sum < -18'(FREQ_LIMIT)) ? -FREQ_LIMIT : 17'(freq_sum);

  // The update is spread over four cycles, which the next symbol leaves
  // plenty of room for.
  always_ff @(posedge clk) begin
    if (rst) freq <= '0;
    else if (step5 && (state == LOCK || state == FLYWHEEL)) freq <= freq_next;

    if (step4) begin
      freq_sum <= 18'(freq) + ((step == 2'sd1)  ? 18'(track_ki)
                            : (step == -2'sd1) ? -18'(track_ki) : 18'sd0);
      phase_kp <= phase + ((step == 2'sd1)  ? 20'({fast, track_kp})
                         : (step == -2'sd1) ? -20'({fast, track_kp}) : 20'sd0);
    end

    if (step6) phase_next <= phase_kp + 20'(freq);

    if (step7) begin
      held_q <= passed || (faint_lock && !faint_run[4] && !confirm);
      keep_q <= passed || (!confirm && (faint_lock ? !faint_run[4] : misses + 4'd1 < flywheel));
      if (phase_next >= PHASE_ONE) begin
        slip_q         <= 2'b01;
        phase_adjusted <= phase_next - PHASE_ONE;
      end else if (phase_next <= -PHASE_ONE) begin
        slip_q         <= 2'b11;
        phase_adjusted <= phase_next + PHASE_ONE;
      end else begin
        slip_q         <= 2'b00;
        phase_adjusted <= phase_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acquisition epoch
  // --------------------------------------------------------------------------
  // The epoch is cleared at configuration only and survives a sample reset,
  // so the tags made after a reset do not repeat the number, epoch and
  // second flag of an estimate still queued from before it. A probe is
  // counted once the eighth word after its tail word has been taken, which
  // is the word that brings the tail through the correlator. Neither that
  // count nor the lock test behind it is cut short by a reset, so the count
  // depends on the words taken and not on the cycle of the reset.
  logic [15:0] probe_last;
  /* verilator lint_off PROCASSINIT */
  logic [8:0]  probe_steps = '0;
  logic [3:0]  epoch = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    probe_last  <= measure_word + 16'd8;
    probe_steps <= {probe_steps[7:0], en && state == PROBE && measuring && index == probe_last
                                      && !train_q && !holding};
    if (probe_steps[8] && passed) epoch <= epoch + 4'd1;
  end

  // --------------------------------------------------------------------------
  // Capture queue
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] start;
    logic [2:0]  lane;
    logic        bank;
    logic        second;
    logic [31:0] number;
  } capture_t;

  capture_t   queue [2];
  capture_t   head;
  logic [1:0] queued;
  logic       read_slot, write_slot;
  logic       push, flush, pop;
  capture_t   pushed;

  // --------------------------------------------------------------------------
  // Symbol schedule and lock state
  // --------------------------------------------------------------------------
  logic [31:0] number;
  logic [9:0]  window;
  logic        second, bank;
  logic        pending_a, pair_push;
  logic        pair_bank;
  tag_t        tag_a, pair_tag_a, pair_tag_b;

  // The capture starts with the word after the first sample of the window,
  // so the offset is eight samples short of the prefix and backoff.
  logic [18:0] capture_offset;
  logic        push_pending, push_bank, push_second;
  logic [18:0] capture_start;

  assign capture_start = following.tail - capture_offset;

  always_ff @(posedge clk) begin
    push <= push_pending;
    if (push_pending) begin
      pushed.start  <= capture_start[18:3];
      pushed.lane   <= capture_start[2:0];
      pushed.bank   <= push_bank;
      pushed.second <= push_second;
      pushed.number <= following.tag.number;
    end

    if (rst) begin
      push <= 1'b0;
    end
  end

  logic chain_idle;

  assign chain_idle = !(step1 || step2 || step3 || step4 || step5 || step6 || step7
                        || probe_step || track_step);

  always_ff @(posedge clk) begin
    search_arm   <= 1'b0;
    pair_push    <= 1'b0;
    push_pending <= 1'b0;
    flush        <= 1'b0;
    sym_lock     <= (state == LOCK) && faint_run == 5'd0 && !starved && !confirm;

    if (measure_hit) measuring <= 1'b0;

    // decisions, otherwise the state's own transitions
    if (probe_step) begin
      if (passed) begin
        state          <= LOCK;
        acquisitions   <= acquisitions + 16'd1;
        phase          <= '0;
        window         <= '0;
        misses         <= '0;
        faint_run      <= '0;
        pending_a      <= 1'b0;
        capture_offset <= 19'(N_FFT - 1 - 8) + 19'(backoff);
        acquired_backoff <= backoff;
        reference      <= lock_e;
        noise          <= mismatch;
        strict         <= 1'b0;
        confirm        <= 1'b1;
        slipped        <= 1'b0;
        measuring      <= 1'b1;

        current.tail     <= probe_tail + 19'(N_SYM) + probe_move;
        current.captured <= 1'b0;

        following.tail     <= probe_tail + 19'(2 * N_SYM) + probe_move;
        following.captured <= 1'b1;
        following.bank     <= bank;
        following.tag.backoff <= backoff;
        following.tag.number <= number;
        following.tag.window <= 10'd0;
        following.tag.epoch  <= epoch + 4'd1;
        following.tag.slip   <= 2'b00;
        following.tag.second <= 1'b0;
        following.tag.lock   <= 1'b0;

        number       <= number + 32'd1;
        second       <= 1'b1;
        push_pending <= 1'b1;
        push_bank    <= bank;
        push_second  <= 1'b0;
      end else begin
        state        <= SEARCH;
        search_arm   <= 1'b1;
        search_start <= probe_tail[18:3] + 16'(RESTART_WORDS);
      end
    end else if (track_step) begin : decide
      logic [1:0]  slip;
      logic [18:0] tail;
      logic [9:0]  window_next;
      logic        held;

      // A faint window in lock proves nothing either way and keeps the lock
      // state, for 16 symbols in a row at most. Its tag and sym_lock show no
      // lock, since the window may hold a new timing that the pilots cannot
      // tell from the old one.
      held   = held_q;
      // The confirmation takes the larger of its own and the probe's energy,
      // since either window of a peaky symbol can be quiet, and the smaller
      // mismatch. Later the mismatch reference follows only symbols within
      // the strict limit, so a window that has moved seldom raises it.
      if (confirm) begin
        if (!reference_change[23]) reference <= lock_e;
        if (noise_change < 0)     noise     <= mismatch;
      end else begin
        if (passed) reference <= reference + 23'(reference_change >>> 4);
        if (quiet) noise <= noise + 24'(noise_change >>> 4);
      end
      faint_run <= (held && !passed) ? faint_run + 5'd1 : 5'd0;
      strict    <= !passed;
      confirm   <= 1'b0;

      // pairing
      if (current.captured) begin
        if (!current.tag.second) begin
          pending_a  <= 1'b1;
          tag_a      <= current.tag;
          tag_a.lock <= passed;
        end else if (pending_a) begin
          pending_a       <= 1'b0;
          pair_push       <= 1'b1;
          pair_bank       <= current.bank;
          pair_tag_a      <= tag_a;
          pair_tag_b      <= current.tag;
          pair_tag_b.lock <= passed;
        end
      end

      // loop
      slip    = slip_q;
      phase   <= phase_adjusted;
      slipped <= slip != 2'b00;
      if (slip == 2'b01) slips_late  <= slips_late + 16'd1;
      if (slip == 2'b11) slips_early <= slips_early + 16'd1;

      // lock state and schedule
      if (keep_q) begin
        if (held) begin
          state  <= LOCK;
          misses <= '0;
        end else begin
          state  <= FLYWHEEL;
          misses <= misses + 4'd1;
          if (state == LOCK) lock_losses <= lock_losses + 16'd1;
        end

        tail        = following.tail + 19'(N_SYM) + {{17{slip[1]}}, slip};
        window_next = window + {{8{slip[1]}}, slip};
        window      <= window_next;
        current     <= following;
        measuring   <= 1'b1;

        following.tail     <= tail;
        following.captured <= 1'b1;
        following.bank     <= bank;
        following.tag.backoff <= acquired_backoff;
        following.tag.number <= number;
        following.tag.window <= window_next;
        following.tag.epoch  <= epoch;
        following.tag.slip   <= slip;
        following.tag.second <= second;
        following.tag.lock   <= 1'b0;
        number       <= number + 32'd1;
        second       <= !second;
        push_pending <= 1'b1;
        if (second) bank <= !bank;
        push_bank    <= bank;
        push_second  <= second;
      end else begin
        if (state == LOCK && !confirm) lock_losses <= lock_losses + 16'd1;
        state        <= SEARCH;
        pending_a    <= 1'b0;
        flush        <= 1'b1;
        search_arm   <= 1'b1;
        search_start <= current.tail[18:3] + 16'(RESTART_WORDS);
      end
    end else begin
      case (state)
        IDLE: if (en) begin
          state        <= SEARCH;
          search_arm   <= 1'b1;
          search_start <= 16'(FILL_WORDS);
        end

        SEARCH: if (search_done) begin
          state      <= PROBE;
          probe_tail <= search_peak + PROBE_AHEAD;
          measuring  <= 1'b1;
        end

        PROBE, LOCK, FLYWHEEL, HOLD: ;

        default: state <= IDLE;
      endcase
    end

    // training hold, once no decision is under way
    if (holding && !in_hold && chain_idle) begin
      if (state == LOCK) lock_losses <= lock_losses + 16'd1;
      state      <= HOLD;
      in_hold    <= 1'b1;
      measuring  <= 1'b0;
      pending_a  <= 1'b0;
      flush      <= 1'b1;
    end else if (resume && in_hold) begin
      state        <= SEARCH;
      in_hold      <= 1'b0;
      search_arm   <= 1'b1;
      search_start <= resume_start;
    end

    if (rst) begin
      state        <= IDLE;
      search_arm   <= 1'b0;
      measuring    <= 1'b0;
      phase        <= '0;
      number       <= '0;
      window       <= '0;
      second       <= 1'b0;
      bank         <= 1'b0;
      misses       <= '0;
      faint_run    <= '0;
      strict       <= 1'b0;
      confirm      <= 1'b0;
      slipped      <= 1'b0;
      in_hold      <= 1'b0;
      pending_a    <= 1'b0;
      pair_push    <= 1'b0;
      push_pending <= 1'b0;
      flush        <= 1'b0;
      slips_late   <= '0;
      slips_early  <= '0;
      lock_losses  <= '0;
      acquisitions <= '0;
      sym_lock     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Capture into the pairing buffer
  // --------------------------------------------------------------------------
  logic       capturing, cap_second, cap_bank;
  logic [2:0] cap_lane;
  logic [7:0] cap_count;
  logic       starting, due;

  // The start word is matched one word ahead, and the queue moves pointers
  // rather than entries, to keep the start off the critical path.
  assign head     = queue[read_slot];
  assign starting = en && due && !capturing;
  assign pop      = starting;

  always_ff @(posedge clk) begin
    if (flush) begin
      queued     <= '0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      due        <= 1'b0;
    end else begin
      if (push) begin
        queue[write_slot] <= pushed;
        write_slot        <= !write_slot;
      end
      if (pop) read_slot <= !read_slot;
      queued <= queued + {1'b0, push} - {1'b0, pop};
      if (en) due <= queued != 2'd0 && !pop && head.start == index_ahead && !train_q && !holding;
    end

    if (starting) begin
      capturing  <= 1'b1;
      cap_lane   <= head.lane;
      cap_bank   <= head.bank;
      cap_second <= head.second;
      cap_count  <= 8'd1;
    end else if (en && capturing) begin
      cap_count <= cap_count + 8'd1;
      if (cap_count == 8'd127) capturing <= 1'b0;
    end

    if (rst) begin
      queued     <= '0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      due        <= 1'b0;
      capturing  <= 1'b0;
    end
  end

  // window start for the snapshot
  always_ff @(posedge clk) begin
    if (rst) win_start <= 1'b0;
    else     win_start <= starting;

    if (starting) begin
      win_lane   <= head.lane;
      win_second <= head.second;
      win_number <= head.number;
    end
  end

  logic [7:0][7:0] aligned;
  logic [9:0]      align_tag;
  logic [9:0]      align_in;

  assign align_in = starting  ? {1'b1, head.second, head.bank, 7'd0}
                  : capturing ? {1'b1, cap_second, cap_bank, cap_count[6:0]}
                  : 10'd0;

  // Every output word passes the three shifter stages, which are the
  // timing-critical path of this unit at the sample clock.
  sync_align align (
    .clk      (clk),
    .en       (en_align),
    .current  (word_q),
    .previous (previous),
    .lane     (starting ? head.lane : cap_lane),
    .tag_in   (align_in),
    .aligned  (aligned),
    .tag_out  (align_tag)
  );

  logic write_a, write_b;
  assign write_a = en && align_tag[9] && !align_tag[8];
  assign write_b = en && align_tag[9] &&  align_tag[8];

  // --------------------------------------------------------------------------
  // Pairing buffer and frame output
  // --------------------------------------------------------------------------
  logic [63:0] read_a, read_b, read_a_q, read_b_q;
  logic        reading, read_issued, read_half, read_first;
  logic        read_valid, read_half_q, read_first_q;
  logic [7:0]  read_count;
  logic        read_bank;
  logic        waiting;
  logic        waiting_bank;
  tag_t        waiting_a, waiting_b;

  sync_ram #(.WIDTH(64), .DEPTH(256)) buffer_a (
    .clk   (clk),
    .we    (write_a),
    .waddr ({align_tag[7], align_tag[6:0]}),
    .wdata (aligned),
    .re    (reading),
    .raddr ({read_bank, read_count[7:1]}),
    .rdata (read_a)
  );

  sync_ram #(.WIDTH(64), .DEPTH(256)) buffer_b (
    .clk   (clk),
    .we    (write_b),
    .waddr ({align_tag[7], align_tag[6:0]}),
    .wdata (aligned),
    .re    (reading),
    .raddr ({read_bank, read_count[7:1]}),
    .rdata (read_b)
  );

  always_ff @(posedge clk) begin
    if (pair_push) begin
      waiting      <= 1'b1;
      waiting_bank <= pair_bank;
      waiting_a    <= pair_tag_a;
      waiting_b    <= pair_tag_b;
    end

    if (!reading && waiting && !pair_push) begin
      reading    <= 1'b1;
      waiting    <= 1'b0;
      read_bank  <= waiting_bank;
      read_count <= 8'd0;
      fft_tag_a  <= waiting_a;
      fft_tag_b  <= waiting_b;
    end else if (reading) begin
      read_count <= read_count + 8'd1;
      if (read_count == 8'd255) reading <= 1'b0;
    end

    read_issued <= reading;
    read_half   <= read_count[0];
    read_first  <= reading && read_count == 8'd0;

    read_valid   <= read_issued;
    read_half_q  <= read_half;
    read_first_q <= read_first;
    read_a_q     <= read_a;
    read_b_q     <= read_b;

    fft_valid <= read_valid;
    fft_first <= read_first_q;
    for (int p = 0; p < 4; p++) begin
      fft_re[p] <= read_half_q ? read_a_q[8*(p+4) +: 8] : read_a_q[8*p +: 8];
      fft_im[p] <= read_half_q ? read_b_q[8*(p+4) +: 8] : read_b_q[8*p +: 8];
    end

    if (rst) begin
      waiting      <= 1'b0;
      reading      <= 1'b0;
      read_issued  <= 1'b0;
      read_first   <= 1'b0;
      read_valid   <= 1'b0;
      read_first_q <= 1'b0;
      fft_valid    <= 1'b0;
      fft_first    <= 1'b0;
    end
  end

endmodule
