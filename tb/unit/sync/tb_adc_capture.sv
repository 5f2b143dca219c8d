// ==========================================================================
// tb_adc_capture.sv  Bit-level LVDS bench for adc_capture
// ==========================================================================

`timescale 1ps / 1ps

module tb_adc_capture;

  localparam int BIT_PS  = 2500;
  localparam int STEP_PS = 25;
  localparam int BITS    = 36000;
  localparam int RUN_HALF_PS = 4870;

  logic             adc_dco = 1'b0;
  logic             adc_eclk, sample_clk;
  logic             run_clk = 1'b0;
  logic             bench_rst = 1'b1;
  logic             clock_good = 1'b0;
  logic             rst = 1'b1;
  logic [15:0]      adc_data = '0;
  logic             adc_fco = 1'b0;
  logic [15:0][6:0] delay_set;
  logic [63:0]      word;
  logic             word_valid, aligned;
  logic             control_load = 1'b0;
  logic             train_enable = 1'b0;
  logic [4:0]       train_length = 5'd16;
  logic [15:0]      train_pattern = '0;
  logic [15:0]      train_error, train_toggled;
  logic             train_done;
  logic             eclk_stop, divider_rst, gear_rst, gear_busy, gear_ready;

  // --------------------------------------------------------------------------
  // Clocks and start-up sequence
  // --------------------------------------------------------------------------
  // run_clk stands in for link_clk. Its period is not a multiple of the DCO
  // period, so the sequence steps fall at every phase of the edge clock.
  always #(BIT_PS) adc_dco = !adc_dco;
  always #(RUN_HALF_PS) run_clk = !run_clk;

  gear_start #(.HOLD_DIVIDER(1'b0)) start (
    .clk         (run_clk),
    .rst         (bench_rst),
    .start       (clock_good),
    .eclk_stop   (eclk_stop),
    .divider_rst (divider_rst),
    .gear_rst    (gear_rst),
    .busy        (gear_busy),
    .ready       (gear_ready)
  );

  ECLKSYNCB eclk_sync (
    .ECLKI (adc_dco),
    .STOP  (eclk_stop),
    .ECLKO (adc_eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (adc_eclk),
    .RST     (divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sample_clk)
  );

  // sample domain reset as at the top level, released on sample_clk
  logic host_reset = 1'b0;

  always @(posedge sample_clk or negedge gear_ready or posedge host_reset)
    if (!gear_ready || host_reset) rst <= 1'b1;
    else                           rst <= 1'b0;

  adc_capture dut (
    .adc_eclk      (adc_eclk),
    .sample_clk    (sample_clk),
    .rst           (rst),
    .gear_rst      (gear_rst),
    .adc_data      (adc_data),
    .adc_fco       (adc_fco),
    .delay_set     (delay_set),
    .control_load  (control_load),
    .train_enable  (train_enable),
    .train_length  (train_length),
    .train_pattern (train_pattern),
    .word          (word),
    .word_valid    (word_valid),
    .aligned       (aligned),
    .train_error   (train_error),
    .train_toggled (train_toggled),
    .train_done    (train_done)
  );

  // --------------------------------------------------------------------------
  // ADC output, each pair early by its own delay setting
  // --------------------------------------------------------------------------
  function automatic logic [6:0] setting_of(int j);
    return 7'(20 + 5 * (j % 16));
  endfunction

  logic [7:0] port_a [BITS];
  logic [7:0] port_b [BITS];

  initial begin
    for (int j = 0; j < 16; j++) delay_set[j] = setting_of(j);
    for (int n = 0; n < BITS; n++) begin
      port_a[n] = 8'($urandom);
      port_b[n] = 8'($urandom);
    end
  end

  // From bit pattern_from on, each port sends its pattern word on the first
  // and third sample of a frame and the complement on the other two. A
  // stuck pair sends zero, and fco_wrong sends a frame pair that matches
  // no rotation.
  int          pattern_from = 32'h7FFF_FFFF;
  int          bit_now = 0;
  logic [15:0] converter_pattern = '0;
  logic [15:0] stuck = '0;
  logic        fco_wrong = 1'b0;

  for (genvar j = 0; j < 17; j++) begin : lane
    initial begin
      int skew;
      skew = setting_of(j) * STEP_PS;
      #(BIT_PS / 2 + 2 * BIT_PS * 4 - skew);
      for (int n = 0; ; n++) begin
        if (j == 16) begin
          adc_fco = fco_wrong ? n % 2 == 0 : (n % 4) < 2;
          bit_now = n;
        end else if (stuck[j]) begin
          adc_data[j] = 1'b0;
        end else if (n >= pattern_from) begin
          adc_data[j] = converter_pattern[j] ^ n[0];
        end else if (n < BITS) begin
          adc_data[j] = j < 8 ? port_a[n][j] : port_b[n][j - 8];
        end
        #(BIT_PS);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int passed = 0, failed = 0;

  task automatic check(bit ok, string message);
    if (ok) passed++;
    else begin
      failed++;
      $display("%s", message);
    end
  endtask

  function automatic logic [63:0] sent_word(int k);
    logic [63:0] value;
    for (int i = 0; i < 4; i++)
      value[16*i +: 16] = {port_b[4*k + i], port_a[4*k + i]};
    return value;
  endfunction

  int line_setting [17];

  for (genvar j = 0; j < 17; j++) begin : probe
    always @* line_setting[j] = dut.pair[j].delay.setting;
  end

  task automatic check_delays(string when);
    int wrong = 0;
    for (int j = 0; j < 16; j++)
      if (line_setting[j] != delay_set[j]) wrong++;
    if (line_setting[16] != delay_set[0]) wrong++;
    check(wrong == 0, $sformatf("delays %s: %0d of 17 lines off their setting", when, wrong));
  endtask

  task automatic check_words(string when, int count);
    int k, errors;
    k = -1;
    errors = 0;
    for (int wait_cycles = 0; !(aligned && word_valid); wait_cycles++) begin
      if (wait_cycles == 20000) begin
        failed++;
        $display("words %s: no aligned word within %0d cycles", when, wait_cycles);
        return;
      end
      @(posedge sample_clk);
    end
    check_delays({"at the first valid word ", when});
    @(posedge sample_clk);
    for (int c = 0; c < BITS / 4; c++)
      if (sent_word(c) == word) k = c;
    if (k < 0) begin
      failed++;
      $display("words %s: first aligned word %h at %0t was never sent", when, word, $time);
      return;
    end
    for (int c = 0; c < count; c++) begin
      if (!word_valid || word != sent_word(k + c)) errors++;
      @(posedge sample_clk);
    end
    check(errors == 0, $sformatf("words %s: %0d of %0d words wrong", when, errors, count));
  endtask

  // Sequence order, checked at every step: the divider leaves reset only
  // with the edge clock stopped, and the gearboxes only once it runs again.
  gear_order order (
    .enable      (!bench_rst),
    .edge_clock  (adc_eclk),
    .eclk_stop   (eclk_stop),
    .divider_rst (divider_rst),
    .gear_rst    (gear_rst)
  );

  task automatic check_order(string when);
    if (order.clean(when, divider.early_release)) passed++;
    else                                           failed++;
  endtask

  // --------------------------------------------------------------------------
  // Alignment reference
  // --------------------------------------------------------------------------
  // The rotation is taken from the FCO gearbox output, and aligned must rise
  // in the ninth cycle that it holds and fall at once when it moves.
  logic [3:0] fco_q = '0, fco_prev = '0;
  logic [1:0] fco_rotation = '0;
  logic       fco_aligned = 1'b0;
  logic       fco_started = 1'b0;
  int         fco_held = 0, fco_misses = 0;

  always @(posedge sample_clk) begin
    logic [7:0] fco_history;
    logic       fco_found;
    logic [1:0] fco_candidate;
    if (fco_started && aligned !== fco_aligned) begin
      if (fco_misses < 5)
        $display("aligned at %0t: %b, reference %b", $time, aligned, fco_aligned);
      fco_misses++;
    end
    fco_history   = {fco_q, fco_prev};
    fco_found     = 1'b0;
    fco_candidate = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (fco_history[k +: 4] == 4'b0011) begin
        fco_found     = 1'b1;
        fco_candidate = 2'(k);
      end
    if (rst) begin
      fco_aligned  = 1'b0;
      fco_held     = 0;
      fco_rotation = '0;
    end else if (!fco_found || fco_candidate != fco_rotation) begin
      fco_aligned  = 1'b0;
      fco_held     = 0;
      fco_rotation = fco_candidate;
    end else if (fco_held < 8) begin
      fco_held++;
    end else begin
      fco_aligned = 1'b1;
    end
    fco_started = 1'b1;
    fco_prev    = fco_q;
    fco_q       = dut.bits[16];
  end

  // --------------------------------------------------------------------------
  // Pattern checker reference
  // --------------------------------------------------------------------------
  // The model takes each cycle's word once word_valid of the next cycle is
  // known, so its state after cycle t is compared in cycle t + 1.
  logic [63:0] model_word = '0;
  logic        model_valid = 1'b0;
  logic        model_clear = 1'b1;
  logic        model_started = 1'b0;
  logic [15:0] model_pattern = '0;
  logic [4:0]  model_length = '0;
  logic [15:0] model_error = '0, model_toggled = '0;
  logic        model_done = 1'b0;
  bit          model_counting = 1'b0;
  int          model_skipped = 0, model_taken = 0, model_misses = 0;

  function automatic logic [15:0] wrong_pairs(logic [63:0] value, logic [15:0] pattern);
    logic [15:0] wrong = '0;
    for (int j = 0; j < 16; j++)
      for (int i = 0; i < 4; i++)
        if (value[16*i + j] !== (pattern[j] ^ i[0])) wrong[j] = 1'b1;
    return wrong;
  endfunction

  function automatic logic [15:0] toggling_pairs(logic [63:0] value);
    logic [15:0] toggling = '0;
    for (int j = 0; j < 16; j++)
      for (int i = 1; i < 4; i++)
        if (value[16*i + j] !== value[j]) toggling[j] = 1'b1;
    return toggling;
  endfunction

  function automatic int words_of(logic [4:0] length);
    return 1 << (length == 0 || length > 16 ? 16 : int'(length));
  endfunction

  always @(posedge sample_clk) begin
    if (model_clear) begin
      model_error    = '0;
      model_toggled  = '0;
      model_done     = 1'b0;
      model_counting = 1'b0;
      model_skipped  = 0;
      model_taken    = 0;
    end else if (!model_valid || !word_valid) begin
      // the word before a fall of word_valid is never taken
      if (model_valid && model_counting && !model_done) model_error = '1;
      model_counting = 1'b0;
      model_skipped  = 0;
      model_taken    = 0;
    end else if (!model_counting) begin
      model_skipped++;
      model_counting = model_skipped == 7;
    end else if (!model_done) begin
      model_error   |= wrong_pairs(model_word, model_pattern);
      model_toggled |= toggling_pairs(model_word);
      model_taken++;
      model_done = model_taken == words_of(model_length);
    end
    if (model_started &&
        {train_done, train_toggled, train_error} !== {model_done, model_toggled, model_error}) begin
      if (model_misses < 5)
        $display("checker at %0t: done %b toggled %h error %h, model %b %h %h", $time,
                 train_done, train_toggled, train_error, model_done, model_toggled, model_error);
      model_misses++;
    end
    model_started = 1'b1;
    model_word    = word;
    model_valid   = word_valid;
    model_clear   = rst || control_load || !train_enable;
    model_pattern = train_pattern;
    model_length  = train_length;
  end

  // A new control word as the top level delivers it: the load flag in one
  // cycle and the new values from the next.
  logic [15:0][6:0] delay_next;

  task automatic load_controls(logic enable, logic [4:0] length, logic [15:0] pattern);
    @(posedge sample_clk) control_load <= 1'b1;
    @(posedge sample_clk);
    control_load  <= 1'b0;
    delay_set     <= delay_next;
    train_enable  <= enable;
    train_length  <= length;
    train_pattern <= pattern;
    @(posedge sample_clk);
  endtask

  task automatic measure(string name, int limit, logic [15:0] error, logic [15:0] toggled);
    int cycles;
    for (cycles = 0; !train_done && cycles < limit; cycles++) @(posedge sample_clk);
    check(train_done && train_error === error && train_toggled === toggled,
          $sformatf("training %s: done %b after %0d cycles, error %h toggled %h, expected %h %h",
                    name, train_done, cycles, train_error, train_toggled, error, toggled));
  endtask

  task automatic first_cycle(string when);
    @(negedge rst);
    @(posedge sample_clk);
    #1;
    if (aligned || word_valid) begin
      failed++;
      $display("valid asserted in the first cycle after %s", when);
    end else passed++;
  endtask

  initial begin
    #20000 bench_rst = 1'b0;
    #40000 clock_good = 1'b1;
    first_cycle("the start-up sequence");
    check_words("after the start-up sequence", 1000);
    check_order("at power-up");

    // reset in traffic, first cycle after it ends is a normal cycle
    host_reset = 1'b1;
    repeat (3) @(posedge sample_clk);
    host_reset = 1'b0;
    first_cycle("a reset in traffic");
    check_words("after the reset in traffic", 1000);

    // clock judged bad and good again, the sequence runs in traffic
    clock_good = 1'b0;
    #3000000 clock_good = 1'b1;
    first_cycle("the clock returned");
    check_words("after the clock returned", 1000);
    check_order("after the clock returned");

    // host change in both directions, the data skews no longer match
    for (int j = 0; j < 16; j++) delay_set[j] = (j % 2) ? setting_of(j) - 7'd17 : setting_of(j) + 7'd9;
    repeat (200) @(posedge sample_clk);
    check_delays("after a host change");

    // training at the true settings, with one pair a bit late, and with a
    // stuck pair
    for (int j = 0; j < 16; j++) delay_next[j] = setting_of(j);
    $display("training starts at bit %0d of %0d", bit_now, BITS);
    load_controls(1'b1, 5'd6, 16'h3CA5);
    measure("with the converter sending data", 3000, 16'hFFFF, 16'hFFFF);

    converter_pattern = 16'h3CA5;
    pattern_from = bit_now + 64;
    wait (bit_now > pattern_from + 8);
    load_controls(1'b1, 5'd10, 16'h3CA5);
    measure("at the true settings", 3000, 16'h0000, 16'hFFFF);
    check_delays("after training");

    delay_next[1] = setting_of(1) + 7'd100;
    load_controls(1'b1, 5'd10, 16'h3CA5);
    measure("pair 1 a bit late", 3000, 16'h0002, 16'hFFFF);

    delay_next[1] = setting_of(1);
    stuck[9] = 1'b1;
    load_controls(1'b1, 5'd10, 16'h3CA5);
    measure("pair 9 stuck", 3000, 16'h0200, 16'hFDFF);
    stuck[9] = 1'b0;

    // sweep of pair 9 over every setting, the others held
    begin
      bit eye [128];
      int first, last, best_first, best_last, centre;
      best_first = 0;
      best_last  = -1;
      for (int setting = 0; setting < 128; setting++) begin
        int cycles;
        delay_next[9] = 7'(setting);
        load_controls(1'b1, 5'd5, 16'h3CA5);
        for (cycles = 0; !train_done && cycles < 2000; cycles++) @(posedge sample_clk);
        eye[setting] = train_done && train_error == 16'h0000 && train_toggled == 16'hFFFF;
        if (!train_done || (train_error & 16'hFDFF) != 0) begin
          failed++;
          $display("sweep: setting %0d of pair 9 gave done %b, error %h", setting, train_done,
                   train_error);
        end
      end
      first = -1;
      for (int setting = 0; setting <= 128; setting++) begin
        if (setting < 128 && eye[setting]) begin
          if (first < 0) first = setting;
          last = setting;
        end else if (first >= 0) begin
          if (last - first > best_last - best_first) begin
            best_first = first;
            best_last  = last;
          end
          first = -1;
        end
      end
      $display("sweep of pair 9: no error from setting %0d to %0d, centre %0d, trained %0d",
               best_first, best_last, (best_first + best_last) / 2, setting_of(9));
      centre = (best_first + best_last) / 2;
      if (centre >= setting_of(9) - 2 && centre <= setting_of(9) + 2 &&
          best_last - best_first >= 94 && best_last - best_first <= 101) passed++;
      else failed++;
      delay_next[9] = setting_of(9);
    end

    // a load during a measurement starts it again
    load_controls(1'b1, 5'd12, 16'h3CA5);
    repeat (1000) @(posedge sample_clk);
    load_controls(1'b1, 5'd12, 16'h3CA5);
    begin
      int cycles;
      for (cycles = 0; !train_done && cycles < 6000; cycles++) @(posedge sample_clk);
      check(train_done && cycles >= 4096 + 7,
            $sformatf("training restarted by a load: done %b after %0d cycles", train_done, cycles));
    end

    // alignment lost in the middle of a measurement fails every pair
    load_controls(1'b1, 5'd12, 16'h3CA5);
    repeat (1000) @(posedge sample_clk);
    fco_wrong = 1'b1;
    #(16 * BIT_PS) fco_wrong = 1'b0;
    measure("alignment lost", 6000, 16'hFFFF, 16'hFFFF);

    // the host's pattern differs from the converter's
    load_controls(1'b1, 5'd4, 16'hC35A);
    measure("wrong pattern", 2000, 16'hFFFF, 16'hFFFF);

    // lengths 0 and 17 act as 16
    load_controls(1'b1, 5'd0, 16'h3CA5);
    repeat (1200) @(posedge sample_clk);
    load_controls(1'b1, 5'd17, 16'h3CA5);
    repeat (1200) @(posedge sample_clk);
    check(!train_done, "training length 0 or 17 ended within 1,200 words");

    // disabled, the checker reads zero
    load_controls(1'b0, 5'd4, 16'h3CA5);
    repeat (3) @(posedge sample_clk);
    check({train_done, train_toggled, train_error} === '0, "checker not clear while disabled");

    // a sample domain reset in a measurement: the lines return to their
    // settings and the measurement starts again
    load_controls(1'b1, 5'd10, 16'h3CA5);
    repeat (500) @(posedge sample_clk);
    host_reset = 1'b1;
    repeat (3) @(posedge sample_clk);
    host_reset = 1'b0;
    first_cycle("a reset in training");
    measure("after a reset in training", 3000, 16'h0000, 16'hFFFF);
    check_delays("after a reset in training");

    check(fco_misses == 0, $sformatf("alignment: %0d cycles differ from the reference", fco_misses));
    check(model_misses == 0, $sformatf("checker: %0d cycles differ from the reference", model_misses));

    $display("divider phase %0d", divider.phase);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
