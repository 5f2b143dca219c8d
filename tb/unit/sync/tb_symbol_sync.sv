// ==========================================================================
// tb_symbol_sync.sv  Stimulus player and frame recorder
// ==========================================================================

module tb_symbol_sync;
  import dmt_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] word = '0;
  logic        word_valid = 1'b0;
  logic        train = 1'b0;

  logic            fft_valid, fft_first, sym_lock;
  logic            win_start, win_second;
  logic [2:0]      win_lane;
  logic [31:0]     win_number;
  logic [3:0][7:0] fft_re, fft_im;
  tag_t            fft_tag_a, fft_tag_b;
  logic [15:0]     slips_late, slips_early, lock_losses, acquisitions;

  symbol_sync dut (
    .clk          (clk),
    .rst          (rst),
    .word         (word),
    .word_valid   (word_valid),
    .train        (train),
    .lock_frac    (4'd4),
    .min_energy   (16'd64),
    .backoff      (5'd8),
    .track_kp     (16'd8192),
    .track_ki     (8'd16),
    .flywheel     (4'd4),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_tag_a    (fft_tag_a),
    .fft_tag_b    (fft_tag_b),
    .sym_lock     (sym_lock),
    .win_start    (win_start),
    .win_lane     (win_lane),
    .win_second   (win_second),
    .win_number   (win_number),
    .slips_late   (slips_late),
    .slips_early  (slips_early),
    .lock_losses  (lock_losses),
    .acquisitions (acquisitions)
  );

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Frame recorder
  // --------------------------------------------------------------------------
  int out;
  int frame_cycles = 0;
  int lock_cycles = 0;
  int unknown_cycles = 0;

  // cycles from the first zero word of a dropout to the fall of sym_lock
  longint cycle = 0;
  longint dark_start = -1;
  logic   dark = 1'b0;
  logic   lock_before = 1'b0;

  always @(posedge clk) begin
    if (fft_valid) begin
      if (fft_first) begin
        if (frame_cycles % 256 != 0) $display("error: frame of %0d cycles", frame_cycles % 256);
        $fdisplay(out, "F %h %h", fft_tag_a, fft_tag_b);
      end
      $fdisplay(out, "%h %h", fft_re, fft_im);
      frame_cycles++;
    end
    if (sym_lock) lock_cycles++;
    cycle++;
    if (rst) begin
      dark       = 1'b0;
      dark_start = -1;
    end else if (word_valid) begin
      if (word == '0 && !dark) dark_start = cycle;
      dark = word == '0;
    end
    if (lock_before && !sym_lock && dark_start >= 0 && cycle - dark_start < 1000)
      $fdisplay(out, "D %0d", cycle - dark_start);
    lock_before = sym_lock;
    if (!rst && ((^{fft_valid, fft_first, sym_lock, slips_late, slips_early,
                    lock_losses, acquisitions, win_start} === 1'bx)
                 || (win_start && (^{win_lane, win_second, win_number} === 1'bx))
                 || (fft_valid && (^{fft_re, fft_im, fft_tag_a, fft_tag_b} === 1'bx))))
      unknown_cycles++;
    if (dut.search_done) $fdisplay(out, "P %0d", dut.search_peak);
    if (dut.search.en && dut.search.final_block)
      $fdisplay(out, "T %0d %0d %0d %0d %0d %0d %0d %0d",
                dut.search.total[0], dut.search.total[1],
                dut.search.total[2], dut.search.total[3],
                dut.search.total[4], dut.search.total[5],
                dut.search.total[6], dut.search.total[7]);
  end

  // --------------------------------------------------------------------------
  // Registered decision enables
  // --------------------------------------------------------------------------
  // Each enable must equal the decision cycle, a cycle after step7, with the
  // state of that cycle. PROBE, LOCK and FLYWHEEL are encoded 2, 3 and 4.
  int   decision_errors = 0;
  logic decision = 1'b0;

  always @(posedge clk) begin
    if (!rst && (dut.probe_step !== (decision && dut.state == 3'd2)
                 || dut.track_step !== (decision && (dut.state == 3'd3 || dut.state == 3'd4))))
      decision_errors++;
    decision <= !rst && dut.step7;
  end

  // --------------------------------------------------------------------------
  // Window starts
  // --------------------------------------------------------------------------
  // Each start is logged with the index, counted from the last reset, of the
  // word presented two cycles before it, or -1 when that cycle had no word.
  longint word_count = 0;
  longint presented [2] = '{-1, -1};
  int     resets = 0;
  logic   rst_before = 1'b1;
  logic   lock_seen = 1'b0;

  // A change of sym_lock is logged with the count of words taken up to the
  // edge that made it, so before the word of this edge is counted.
  always @(posedge clk) begin
    if (win_start === 1'b1)
      $fdisplay(out, "W %0d %0d %0d %0d %0d", resets, presented[1], win_lane, win_second,
                win_number);
    if (!rst && sym_lock !== lock_seen)
      $fdisplay(out, "K %0d %0d %0d", resets, word_count, sym_lock);
    lock_seen = sym_lock;
    presented[1] = presented[0];
    presented[0] = (word_valid && !rst) ? word_count : -1;
    if (rst) begin
      word_count = 0;
      if (!rst_before) resets++;
    end else if (word_valid) begin
      word_count++;
    end
    rst_before = rst;
  end

  // --------------------------------------------------------------------------
  // Stimulus player, one line per cycle: control bits and word. Bit 0 is
  // word_valid, bit 1 the reset, bit 2 a counter dump and bit 3 train.
  // --------------------------------------------------------------------------
  initial begin
    string stim_path, out_path;
    int    stim, code, control;
    logic [63:0] value;

    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", out_path)) $fatal(1, "no +out");
    stim = $fopen(stim_path, "r");
    out  = $fopen(out_path, "w");
    if (stim == 0 || out == 0) $fatal(1, "cannot open files");
    repeat (4) @(posedge clk);

    while (!$feof(stim)) begin
      code = $fscanf(stim, "%d %h\n", control, value);
      if (code != 2) break;
      @(negedge clk);
      rst        = control[1];
      word_valid = control[0];
      train      = control[3];
      word       = value;
      if (control[2]) $fdisplay(out, "S %0d %0d %0d %0d", slips_late, slips_early,
                                lock_losses, acquisitions);
    end

    @(negedge clk);
    word_valid = 1'b0;
    repeat (600) @(posedge clk);
    $fdisplay(out, "S %0d %0d %0d %0d", slips_late, slips_early, lock_losses, acquisitions);
    $fdisplay(out, "L %0d", lock_cycles);
    $fdisplay(out, "X %0d", unknown_cycles);
    $fdisplay(out, "E %0d", decision_errors);
    $fclose(out);
    $finish;
  end

endmodule
