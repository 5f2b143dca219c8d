// ==========================================================================
// tb_top_train.svh  Deskew training cases of the top testbench
// ==========================================================================

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [15:0] A_TRAIN_CONTROL = 16'h0023;
  localparam logic [15:0] A_TRAIN_PATTERN = 16'h0024;
  localparam logic [15:0] A_TRAIN_STATUS  = 16'h0025;
  localparam logic [15:0] A_DESKEW        = 16'h0030;

  localparam int STATUS_TRAIN_DONE = 7;

  // ==========================================================================
  // Case settings
  // ==========================================================================
  // Pair skews in ps against the DCO. With the insertion delay below, pair 0
  // needs setting 66 and the others 3 to 123, in both directions from it.
  function automatic real case_skew(input int j);
    case (j)
      0:  return     0.0;
      1:  return -1577.0;
      2:  return  1433.0;
      3:  return -1362.0;
      4:  return  1219.0;
      5:  return -1041.0;
      6:  return   991.0;
      7:  return  -842.0;
      8:  return   858.0;
      9:  return  -613.0;
      10: return   647.0;
      11: return  -396.0;
      12: return   429.0;
      13: return  -204.0;
      14: return   213.0;
      default: return 37.0;
    endcase
  endfunction

  localparam real CASE_INSERTION_PS = 1650.0;
  localparam int  CASE_JITTER_PS    = 50;

  localparam int  STEP_PS        = 25;
  localparam int  SETTINGS       = 128;
  localparam int  UI_STEPS       = 100;
  localparam int  STUCK_PAIR     = 9;
  localparam int  OFFSET_PAIR    = 4;
  localparam int  OFFSET_STEPS   = 50;

  // Words counted per setting, as log2 of the count
  localparam int  TRAIN_LENGTH   = 6;
  localparam logic [7:0] TRAIN_WORD_A = 8'h35;
  localparam logic [7:0] TRAIN_WORD_B = 8'hCA;

  // The host waits before its first poll, so that it cannot see the done of
  // the setting before. A setting whose done has not come within the
  // time-out has lost word alignment and fails for every pair.
  localparam longint TRAIN_SETTLE_PS  = 1_000_000;
  localparam longint TRAIN_TIMEOUT_PS = 20_000_000;

  // Largest error of a trained centre, in steps
  localparam real    CENTRE_LIMIT     = 2.0;

  function automatic bit train_case();
    return case_name == "train" || case_name == "train_stuck" || case_name == "train_offset";
  endfunction

  // Called at time 0, before the converter drives a word
  task automatic converter_setup();
    if (!train_case()) return;
    converter_timed = 1'b1;
    insertion_ps    = CASE_INSERTION_PS;
    jitter_ps       = CASE_JITTER_PS;
    for (int j = 0; j < 16; j++) pair_skew_ps[j] = case_skew(j);
    if (case_name == "train_stuck") stuck_pair = STUCK_PAIR;
    data_held    = 1'b1;
    data_skipped = case_name == "train_stuck";
  endtask

  // Setting that centres pair j, in steps
  function automatic real true_centre(input int j);
    return (insertion_ps + pair_skew_ps[j]) / real'(STEP_PS);
  endfunction

  // ==========================================================================
  // Converter registers through the ADC setup SPI
  // ==========================================================================
  task automatic converter_write(input logic [7:0] address, input logic [7:0] data);
    adc_transfer(1'b0, 24, 1, 1'b0, 16'(address), data, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // One setting
  // ==========================================================================
  // Each write to the sync and deskew words clears the checker, which then
  // waits for the delay lines and the alignment before it counts.
  logic [15:0] sweep_error [SETTINGS];
  logic [15:0] sweep_toggled [SETTINGS];
  bit          sweep_done [SETTINGS];

  task automatic train_measure(input int group, input int setting);
    logic [31:0] value;
    longint      deadline;
    #(TRAIN_SETTLE_PS);
    deadline = now_ps() + TRAIN_TIMEOUT_PS;
    do reg_read(A_STATUS, value);
    while (!value[STATUS_TRAIN_DONE] && now_ps() < deadline);
    sweep_done[setting] = value[STATUS_TRAIN_DONE];
    if (sweep_done[setting]) begin
      reg_read(A_TRAIN_STATUS, value);
      sweep_error[setting]   = value[15:0];
      sweep_toggled[setting] = value[31:16];
    end else begin
      sweep_error[setting]   = '1;
      sweep_toggled[setting] = '0;
    end
    $fdisplay(log_file, "sweep %0d %0d %0d %0d %04x %04x", now_ps(), group, setting,
              sweep_done[setting], sweep_error[setting], sweep_toggled[setting]);
  endtask

  task automatic write_deskew(input int first, input int count, input int setting);
    burst_words.delete();
    for (int j = 0; j < count; j++) burst_words.push_back(32'(setting));
    burst_write(A_DESKEW + 16'(first));
  endtask

  // ==========================================================================
  // Runs and centres
  // ==========================================================================
  // Widest run of error-free settings of pair j, first run on a tie. first
  // is -1 when there is none.
  task automatic widest_run(input int j, output int first, output int last);
    int start;
    first = -1;
    last  = -2;
    start = -1;
    for (int s = 0; s <= SETTINGS; s++) begin
      if (s < SETTINGS && !sweep_error[s][j]) begin
        if (start < 0) start = s;
      end else if (start >= 0) begin
        if (s - start > last - first + 1) begin
          first = start;
          last  = s - 1;
        end
        start = -1;
      end
    end
  endtask

  // A run that reaches either end of the range is centred half an eye width
  // in from its inner edge.
  function automatic int run_centre(input int first, input int last, input int width);
    if (first == 0 && last < SETTINGS - 1) return last - width / 2;
    if (last == SETTINGS - 1 && first > 0) return first + width / 2;
    return (first + last) / 2;
  endfunction

  int found_centre [16];
  int run_first [16];
  int run_last [16];
  bit refused [16];

  // ==========================================================================
  // Training procedure
  // ==========================================================================
  task automatic train_lane();
    logic [31:0] value;
    logic [15:0] toggled_any;
    int          width;

    // pattern in the checker and the converter, sync held in search
    reg_write(A_TRAIN_PATTERN, {16'd0, TRAIN_WORD_B, TRAIN_WORD_A});
    reg_write(A_TRAIN_CONTROL, {19'd0, 5'(TRAIN_LENGTH), 7'd0, 1'b1});
    converter_write(8'h15, TRAIN_WORD_A);
    converter_write(8'h16, TRAIN_WORD_B);
    converter_write(8'h14, 8'h01);
    $fdisplay(log_file, "training %0d 1", now_ps());

    // pair 0 and the frame pair
    for (int s = 0; s < SETTINGS; s++) begin
      reg_write(A_DESKEW, 32'(s));
      train_measure(0, s);
    end
    widest_run(0, run_first[0], run_last[0]);
    refused[0] = run_first[0] < 0;
    width = run_last[0] - run_first[0] + 1;
    found_centre[0] = refused[0] ? 0 : run_centre(run_first[0], run_last[0], width);
    reg_write(A_DESKEW, 32'(found_centre[0]));

    // the other pairs together
    toggled_any = '0;
    for (int s = 0; s < SETTINGS; s++) begin
      write_deskew(1, 15, s);
      train_measure(1, s);
      if (sweep_done[s]) toggled_any |= sweep_toggled[s];
    end
    width = 0;
    for (int j = 1; j < 16; j++) begin
      widest_run(j, run_first[j], run_last[j]);
      if (run_first[j] >= 0 && run_last[j] - run_first[j] + 1 > width)
        width = run_last[j] - run_first[j] + 1;
    end
    for (int j = 1; j < 16; j++) begin
      refused[j] = !toggled_any[j] || run_first[j] < 0;
      found_centre[j] = refused[j] ? 0 : run_centre(run_first[j], run_last[j], width);
    end
    burst_words.delete();
    for (int j = 1; j < 16; j++) burst_words.push_back(32'(found_centre[j]));
    burst_write(A_DESKEW + 16'd1);

    // back to data
    converter_write(8'h14, 8'h00);
    reg_write(A_TRAIN_CONTROL, {19'd0, 5'(TRAIN_LENGTH), 8'd0});
    $fdisplay(log_file, "training %0d 0", now_ps());
    train_judge();
  endtask

  // Every centre against the one that the skews give. Pair 0 may sit one
  // unit interval away from it, where the frame pair follows, and the other
  // pairs are measured from pair 0.
  task automatic train_judge();
    real truth [16];
    real error;
    int  expected_refusal;
    truth[0] = true_centre(0);
    while (truth[0] - real'(found_centre[0]) > UI_STEPS / 2) truth[0] -= UI_STEPS;
    while (real'(found_centre[0]) - truth[0] > UI_STEPS / 2) truth[0] += UI_STEPS;
    expected_refusal = case_name == "train_stuck" ? STUCK_PAIR : -1;
    for (int j = 0; j < 16; j++) begin
      if (j > 0) truth[j] = truth[0] + (pair_skew_ps[j] - pair_skew_ps[0]) / real'(STEP_PS);
      error = real'(found_centre[j]) - truth[j];
      $fdisplay(log_file, "centre %0d %0d %0d %0d %0d %0d", j, refused[j], found_centre[j],
                $rtoi(truth[j] * 1000.0 + (truth[j] < 0.0 ? -0.5 : 0.5)), run_first[j], run_last[j]);
      if (j == expected_refusal) check($sformatf("pair %0d without transitions refused", j), refused[j]);
      else begin
        check($sformatf("pair %0d trained", j), !refused[j]);
        check($sformatf("pair %0d centre within %0.1f steps", j, CENTRE_LIMIT),
              !refused[j] && error <= CENTRE_LIMIT && error >= -CENTRE_LIMIT);
      end
    end
  endtask

  // ==========================================================================
  // Deskew without training
  // ==========================================================================
  // The settings that the skews give, with one pair moved half a unit
  // interval, so the data that follows must fail the comparison.
  // +offset_steps sets the move, 0 gives the centred lane.
  task automatic offset_lane();
    int setting [16];
    int offset;
    offset = OFFSET_STEPS;
    void'($value$plusargs("offset_steps=%d", offset));
    for (int j = 0; j < 16; j++) setting[j] = $rtoi(true_centre(j) + 0.5);
    setting[OFFSET_PAIR] += setting[OFFSET_PAIR] + offset < SETTINGS ? offset : -offset;
    burst_words.delete();
    for (int j = 0; j < 16; j++) begin
      burst_words.push_back(32'(setting[j]));
      $fdisplay(log_file, "centre %0d 0 %0d %0d -1 -1", j, setting[j],
                $rtoi(true_centre(j) * 1000.0 + 0.5));
    end
    burst_write(A_DESKEW);
  endtask

  // ==========================================================================
  // Case steps
  // ==========================================================================
  // Training runs before the converter sends the case's words, and the
  // data of train_stuck is never sent.
  task automatic train_setup();
    if (!train_case()) return;
    if (case_name == "train_offset") offset_lane();
    else train_lane();
    #2_000_000;
    data_held = 1'b0;
  endtask

  // Traffic after the deskew, with the PRBS counters read once it is over
  task automatic train_data_case();
    wait_quiet();
    prbs_copy(2'b01, 1'b0);
  endtask
