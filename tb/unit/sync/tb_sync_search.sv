// ==========================================================================
// tb_sync_search.sv  Peak search against the four-symbol reference sums
// ==========================================================================

module tb_sync_search;

  localparam int LANES        = 8;
  localparam int BLOCK_WORDS  = 132;
  localparam int SEARCH_WORDS = 4 * BLOCK_WORDS;
  localparam int POSITIONS    = BLOCK_WORDS * LANES;
  localparam int DONE_WORDS   = 16;
  localparam int MISMATCH_MAX = 3121200;
  localparam int PART_MAX     = MISMATCH_MAX / 128;
  localparam int COLUMN_MAX   = 4 * PART_MAX;
  localparam int TOTAL_MAX    = 2 * COLUMN_MAX;

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic [2:0]              en = '0;
  logic        [7:0][22:0] mis = '0;
  logic [15:0]             index = '0;
  logic                    arm = 1'b0;
  logic [15:0]             start_word = '0;
  logic                    done;
  logic [18:0]             peak;

  sync_search dut (
    .clk        (clk),
    .rst        (rst),
    .en         (en),
    .mis        (mis),
    .index      (index),
    .arm        (arm),
    .start_word (start_word),
    .done       (done),
    .peak       (peak)
  );

  always #5 clk = !clk;

  integer seed = 1;

  function automatic int pick(input int low, input int high);
    int span;
    span = high - low + 1;
    pick = low + int'({$random(seed)} % span);
  endfunction

  // --------------------------------------------------------------------------
  // Reference search
  // --------------------------------------------------------------------------
  // Every word from the start word on adds, in each lane, floor(mis / 128)
  // of itself and of the word presented before it to its position of the
  // symbol. The peak is the first smallest total of the fourth symbol, as
  // word index and lane.
  int          sums [POSITIONS];
  logic [7:0][22:0] presented = '0;
  bit          presented_in_reset = 1'b0;
  logic [15:0] final_index [BLOCK_WORDS];
  int          taken = 0;
  bit          searching = 1'b0;
  bit          armed = 1'b0;
  logic [15:0] armed_word;

  bit          waiting = 1'b0;
  int          waiting_words = 0;
  logic [18:0] expected;

  int passed = 0;
  int failed = 0;
  int started = 0;
  int finished = 0;
  int cut = 0;
  int unknown = 0;
  bit reset_seen = 1'b0;

  // properties of the finished searches
  int ties_next = 0;
  int ties_same = 0;
  int ties_other = 0;
  int fall_twice = 0;
  int in_flight_higher = 0;
  int peak_last = 0;
  int peak_first = 0;
  int gaps_final = 0;
  int gaps_tail = 0;
  int back_to_back = 0;
  int values_largest = 0;
  int values_floor_zero = 0;
  int first_after_reset = 0;
  int first_after_other = 0;

  // The last two read the search's own registers, only to show that the
  // random resets and gaps reach the cycles between a take and its write.
  int resets_in_take = 0;
  int gaps_in_take = 0;

  always @(posedge clk) begin
    if (rst && (dut.take_even || dut.take_odd)) resets_in_take++;
    if (!rst && !en[2] && (dut.take_even || dut.take_odd)) gaps_in_take++;
  end

  task automatic report(input string text);
    if (failed < 10) $display("error: %0s at %0t", text, $time);
    failed++;
  endtask

  task automatic finish_search();
    int best_position, winner, earlier;
    bit same, other;
    int word_min [BLOCK_WORDS];

    best_position = 0;
    for (int p = 1; p < POSITIONS; p++)
      if (sums[p] < sums[best_position]) best_position = p;
    winner   = best_position / LANES;
    expected = {final_index[winner], 3'(best_position % LANES)};

    // winner against the other words
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      word_min[w] = sums[w * LANES];
      for (int l = 1; l < LANES; l++)
        if (sums[w * LANES + l] < word_min[w]) word_min[w] = sums[w * LANES + l];
    end
    earlier = 1 << 30;
    for (int w = 0; w < winner - 1; w++)
      if (word_min[w] < earlier) earlier = word_min[w];
    same  = 1'b0;
    other = 1'b0;
    for (int w = winner + 1; w < BLOCK_WORDS; w++)
      if (word_min[w] == word_min[winner]) begin
        if (final_index[w][0] == final_index[winner][0]) same = 1'b1;
        else                                             other = 1'b1;
      end
    ties_same  += same;
    ties_other += other;
    if (winner < BLOCK_WORDS - 1 && word_min[winner + 1] == word_min[winner]) ties_next++;
    if (winner < BLOCK_WORDS - 1 && word_min[winner + 1] > word_min[winner]
        && winner > 0 && word_min[winner + 1] < earlier && word_min[winner + 1] < word_min[winner - 1])
      in_flight_higher++;
    if (winner > 0 && word_min[winner - 1] < earlier) fall_twice++;
    if (winner == BLOCK_WORDS - 1) peak_last++;
    if (best_position == 0) peak_first++;

    searching     = 1'b0;
    waiting       = 1'b1;
    waiting_words = 0;
    finished++;
  endtask

  always @(posedge clk) begin
    if (done === 1'b1) begin
      if (!waiting) begin
        report("done with no finished search");
      end else if (peak !== expected) begin
        report($sformatf("peak %0d:%0d, expected %0d:%0d", peak[18:3], peak[2:0],
                         expected[18:3], expected[2:0]));
      end else begin
        passed++;
      end
      waiting = 1'b0;
    end else if (done !== 1'b0 && reset_seen) begin
      unknown++;
    end

    if (rst) begin
      if (searching || waiting) cut++;
      searching  = 1'b0;
      waiting    = 1'b0;
      armed      = 1'b0;
      reset_seen = 1'b1;
    end else begin
      if (en[0]) begin
        if (waiting) begin
          waiting_words++;
          if (waiting_words > DONE_WORDS) begin
            report($sformatf("no done within %0d words of the search end", DONE_WORDS));
            waiting = 1'b0;
          end
        end
        if (!searching && armed && index == armed_word) begin
          searching = 1'b1;
          armed     = 1'b0;
          taken     = 0;
          started++;
          if (presented_in_reset) first_after_reset++;
          else                    first_after_other++;
          for (int p = 0; p < POSITIONS; p++) sums[p] = 0;
        end
        if (searching) begin
          for (int l = 0; l < LANES; l++) begin
            int value;
            value = mis[l];
            if (value > MISMATCH_MAX) report($sformatf("stimulus value %0d above the largest mismatch", value));
            if (value == MISMATCH_MAX) values_largest++;
            if (value < 128) values_floor_zero++;
            sums[(taken % BLOCK_WORDS) * LANES + l] += (value >> 7) + int'(presented[l] >> 7);
          end
          if (taken >= 3 * BLOCK_WORDS) final_index[taken - 3 * BLOCK_WORDS] = index;
          taken++;
          if (taken == SEARCH_WORDS) finish_search();
        end
      end
      if (arm) begin
        armed      = 1'b1;
        armed_word = start_word;
      end
    end

    // Words taken in reset count too, because the positions are
    // consecutive samples in time.
    if (en[0] === 1'b1) begin
      presented          = mis;
      presented_in_reset = rst;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  localparam int SPREAD = 900;

  int          parts [4][POSITIONS];
  logic [15:0] next_index = 16'd1000;
  int          preceding [LANES];

  // Target totals of the fourth symbol
  int totals [POSITIONS];

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // Each part lies near an even share of what is left and within what one
  // window can carry, so a column near COLUMN_MAX gives parts at PART_MAX.
  task automatic split(input int value, input int count, input int position);
    int rest, share, low, high;
    rest = value;
    for (int b = 0; b < count - 1; b++) begin
      share = rest / (count - b);
      low   = rest - (count - 1 - b) * PART_MAX;
      high  = rest < PART_MAX ? rest : PART_MAX;
      if (low < share - SPREAD) low = share - SPREAD;
      if (low < 0) low = 0;
      if (high > share + SPREAD) high = share + SPREAD;
      parts[b][position] = pick(low, high);
      rest -= parts[b][position];
    end
    parts[count - 1][position] = rest;
  endtask

  // The total of word w is C(w) + C(w - 1), where the column C(w) sums the
  // parts of word w over the four symbols. Before word 0 the column holds
  // the word presented ahead of the search and word 131 of the first three
  // symbols. C(0) fixes every later column, so it is drawn where all of
  // them fit and the first column holds at least that earlier word. Targets
  // that the pair rule cannot meet, near zero, near TOTAL_MAX or at random,
  // are followed as closely as the clamps allow.
  task automatic plan();
    int chain [BLOCK_WORDS];
    int low, high, fit_low, fit_high, column, carried, last;

    for (int l = 0; l < LANES; l++) begin
      // column w is chain[w] + C(0) for even w and chain[w] - C(0) for odd w
      chain[0] = 0;
      low      = 0;
      high     = COLUMN_MAX;
      for (int w = 1; w < BLOCK_WORDS; w++) begin
        chain[w] = totals[w * LANES + l] - chain[w - 1];
        if (w % 2 == 0) begin
          if (low < -chain[w]) low = -chain[w];
          if (high > COLUMN_MAX - chain[w]) high = COLUMN_MAX - chain[w];
        end else begin
          if (low < chain[w] - COLUMN_MAX) low = chain[w] - COLUMN_MAX;
          if (high > chain[w]) high = chain[w];
        end
      end
      fit_low  = totals[l] - preceding[l] - 3 * PART_MAX;
      fit_high = totals[l] - preceding[l];
      if (fit_low < low) fit_low = low;
      if (fit_high > high) fit_high = high;
      column  = fit_low <= fit_high ? pick(fit_low, fit_high) : clamp((low + high) / 2, 0, COLUMN_MAX);
      carried = clamp(totals[l] - column, preceding[l], preceding[l] + 3 * PART_MAX) - preceding[l];

      // word 131 of the fourth symbol is all that remains of the last column
      split(column, 4, l);
      for (int w = 1; w < BLOCK_WORDS - 1; w++) begin
        column = clamp(totals[w * LANES + l] - column, 0, COLUMN_MAX);
        split(column, 4, w * LANES + l);
      end
      last = (BLOCK_WORDS - 1) * LANES + l;
      column = clamp(totals[last] - column, carried, carried + PART_MAX);
      split(carried, 3, last);
      parts[3][last] = column - carried;
    end
  endtask

  task automatic set_word(input int word, input int lane, input int value);
    totals[word * LANES + lane] = value;
  endtask

  task automatic fill(input int low, input int high);
    for (int p = 0; p < POSITIONS; p++) totals[p] = pick(low, high);
  endtask

  // Patterns 0 to 8 shape the totals, pattern 9 drives random words.
  bit full_random;

  task automatic make_pattern(input int pattern);
    int base, word, low;

    // The first column holds the word presented ahead of the search, so a
    // base above PART_MAX still meets word 0, and one below 7 PART_MAX
    // leaves the first three symbols room for it.
    full_random = 1'b0;
    base = pick(PART_MAX + 2000, 7 * PART_MAX - 2000);
    case (pattern)
      0: begin
        low = pick(0, 1) ? base : 0;
        fill(low, low + 3);
      end
      1: begin
        low = pick(0, 1) ? base : 0;
        fill(low, low);
      end
      2: begin
        for (int w = 0; w < BLOCK_WORDS; w++)
          for (int l = 0; l < LANES; l++) set_word(w, l, base - w + pick(0, 1) * l);
      end
      3: begin
        // winner, then a tie, a larger total below the rest, or a fall
        fill(base, base + 50);
        word = pick(1, BLOCK_WORDS - 3);
        low  = base - 10;
        set_word(word - 1, pick(0, 7), base - pick(1, 5));
        set_word(word, pick(0, 7), low);
        case (pick(0, 2))
          0: set_word(word + 1, pick(0, 7), low);
          1: set_word(word + 1, pick(0, 7), low + pick(1, 4));
          2: set_word(word + 1, pick(0, 7), low - 1);
        endcase
        if (pick(0, 1)) set_word(word + 2, pick(0, 7), low - pick(0, 1));
      end
      4: begin
        fill(base, base + 50);
        set_word(BLOCK_WORDS - 1, pick(0, 7), base - 7);
        case (pick(0, 2))
          0: set_word(BLOCK_WORDS - 2, pick(0, 7), base - 6);
          1: set_word(BLOCK_WORDS - 2, pick(0, 7), base - 7);
          2: ;
        endcase
      end
      5: fill(TOTAL_MAX - 5, TOTAL_MAX);
      6: begin
        fill(base, base);
        set_word(0, pick(0, 7), base - 1);
      end
      7: begin
        // a new smallest total in every word of a run, then a plateau
        fill(base + 50, base + 100);
        word = pick(0, BLOCK_WORDS - 20);
        for (int w = word; w < word + 10; w++) set_word(w, pick(0, 7), base - (w - word));
        for (int w = word + 10; w < word + 14; w++) set_word(w, pick(0, 7), base - 9);
      end
      8: fill(0, TOTAL_MAX);
      default: full_random = 1'b1;
    endcase
    plan();
  endtask

  // A part of PART_MAX leaves only 48 for the low bits, and half of those
  // values take exactly the largest mismatch.
  function automatic logic [7:0][22:0] word_values(input int block, input int word);
    logic [7:0][22:0] values;
    int part, room, low;
    for (int l = 0; l < LANES; l++) begin
      if (full_random) begin
        values[l] = 23'(pick(0, MISMATCH_MAX));
      end else begin
        part = parts[block][word * LANES + l];
        room = MISMATCH_MAX - part * 128;
        if (room > 127) room = 127;
        low = (room < 127 && pick(0, 1)) ? room : pick(0, room);
        values[l] = 23'(part * 128 + low);
      end
    end
    return values;
  endfunction

  // One cycle of input, set just after the falling edge. A cycle without a
  // word carries garbage. arm is cleared, and a caller that arms sets it
  // after the call.
  task automatic drive(input bit valid, input logic [7:0][22:0] values);
    rst = 1'b0;
    arm = 1'b0;
    en  = {3{valid}};
    if (valid) begin
      mis        = values;
      index      = next_index;
      next_index = next_index + 16'd1;
      for (int l = 0; l < LANES; l++) preceding[l] = int'(values[l] >> 7);
    end else begin
      for (int l = 0; l < LANES; l++) mis[l] = 23'($random(seed));
      index = 16'($random(seed));
    end
  endtask

  task automatic cycle(input bit valid, input logic [7:0][22:0] values);
    @(negedge clk);
    drive(valid, values);
  endtask

  function automatic logic [7:0][22:0] noise();
    logic [7:0][22:0] values;
    for (int l = 0; l < LANES; l++) values[l] = 23'(pick(0, MISMATCH_MAX));
    return values;
  endfunction

  task automatic filler();
    cycle(1'b1, noise());
  endtask

  int gap_percent;
  int gap_longest;

  task automatic maybe_gap(output bit gapped);
    gapped = 1'b0;
    if (pick(0, 99) < gap_percent) begin
      repeat (pick(1, gap_longest)) cycle(1'b0, '0);
      gapped = 1'b1;
    end
  endtask

  // Reset of 1 to 4 cycles, with random word flags as in a running lane,
  // and an arm in the first cycle after it.
  task automatic reset_and_arm(input int lead);
    repeat (pick(1, 4)) begin
      @(negedge clk);
      drive(pick(0, 1) == 1, noise());
      rst = 1'b1;
    end
    cycle(1'b0, '0);
    arm        = 1'b1;
    start_word = next_index + 16'(lead);
    repeat (lead) filler();
  endtask

  // --------------------------------------------------------------------------
  // Searches
  // --------------------------------------------------------------------------
  // end_mode 0: words until done, then an arm in the done cycle
  // end_mode 1: next search armed during this one, from its earliest word
  // end_mode 2: reset 0 to 11 words after the last word, in turn
  // end_mode 3: reset in the middle of the search
  int reset_delay = 0;

  task automatic run_search(input int pattern, input int end_mode, input bit arm_next);
    int  cut_word, waited;
    bit  gapped, seen;
    logic [15:0] first;

    make_pattern(pattern);
    first    = next_index;
    cut_word = pick(1, SEARCH_WORDS - 1);

    for (int k = 0; k < SEARCH_WORDS; k++) begin
      if (end_mode == 3 && k == cut_word) begin
        reset_and_arm(pick(0, 3));
        return;
      end
      if (k > 0) begin
        maybe_gap(gapped);
        if (gapped && k >= 3 * BLOCK_WORDS) gaps_final++;
      end
      cycle(1'b1, word_values(k / BLOCK_WORDS, k % BLOCK_WORDS));

      // A start word is taken only from the second word after a search
      // ends, because the search clears its active flag on the first.
      if (end_mode == 1 && k == SEARCH_WORDS - 20) begin
        arm        = 1'b1;
        start_word = first + 16'(SEARCH_WORDS + 1);
      end
    end

    case (end_mode)
      1: begin
        filler();
        back_to_back++;
      end
      2: begin
        repeat (reset_delay) filler();
        reset_delay = (reset_delay + 1) % 12;
        reset_and_arm(pick(0, 3));
      end
      default: begin
        waited = 0;
        seen   = 1'b0;
        while (!seen && waited < 40) begin
          @(negedge clk);
          seen = done === 1'b1;
          if (pick(0, 99) < gap_percent) begin
            drive(1'b0, '0);
            if (!seen) gaps_tail++;
          end else begin
            drive(1'b1, noise());
          end
          waited++;
        end
        arm        = arm_next;
        start_word = next_index;
      end
    endcase
  endtask

  initial begin
    int searches, end_mode;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("searches=%d", searches)) searches = 250;

    repeat (3) @(negedge clk);
    cycle(1'b0, '0);
    arm        = 1'b1;
    start_word = next_index + 16'd2;
    filler();
    filler();

    for (int s = 0; s < searches; s++) begin
      case (pick(0, 3))
        0: begin gap_percent = 0;  gap_longest = 1; end
        1: begin gap_percent = 5;  gap_longest = 3; end
        2: begin gap_percent = 30; gap_longest = 2; end
        3: begin gap_percent = 60; gap_longest = 6; end
      endcase
      case (pick(0, 9))
        0, 1, 2, 3, 4: end_mode = 0;
        5, 6:          end_mode = 1;
        7, 8:          end_mode = 2;
        default:       end_mode = 3;
      endcase
      if (s == searches - 1) end_mode = 0;
      run_search(s % 10, end_mode, s < searches - 1);
    end
    repeat (40) filler();

    if (waiting || searching) report("search left unfinished");
    if (unknown > 0) report($sformatf("done unknown in %0d cycles", unknown));
    $display("searches %0d started, %0d finished, %0d cut by a reset, %0d back to back",
             started, finished, cut, back_to_back);
    $display("winners  %0d tied with the next word, %0d tied by a later word of their parity, %0d of the other,",
             ties_next, ties_same, ties_other);
    $display("         %0d after a new smallest word, %0d followed by a larger new second,",
             fall_twice, in_flight_higher);
    $display("         %0d in the last word, %0d at the first position", peak_last, peak_first);
    $display("values   %0d at the largest mismatch, %0d below 128", values_largest, values_floor_zero);
    $display("previous %0d first words after a word taken in reset, %0d after one taken outside",
             first_after_reset, first_after_other);
    $display("gaps     %0d in fourth symbols, %0d after the last word", gaps_final, gaps_tail);
    $display("take     %0d reset cycles before a write, %0d cycles without a word before a write",
             resets_in_take, gaps_in_take);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
