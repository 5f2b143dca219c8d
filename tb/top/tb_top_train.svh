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

  localparam int STATUS_SAMPLE_RESET = 4;
  localparam int STATUS_TRAIN_DONE   = 7;

  // ==========================================================================
  // Case settings
  // ==========================================================================
  // Lead of each pair over the DCO in ps. With the insertion delay below,
  // pair 0 needs setting 66 and the others 3 to 123, on both sides of it.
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

  localparam int  STEP_PS      = 25;
  localparam int  SETTINGS     = 128;
  localparam int  UI_STEPS     = 100;
  localparam int  STUCK_PAIR   = 9;
  localparam int  OFFSET_PAIR  = 4;
  localparam int  OFFSET_STEPS = 50;

  // Words counted per setting, as log2 of the count
  localparam int          TRAIN_LENGTH = 6;
  localparam logic [7:0]  TRAIN_WORD_A = 8'hA5;
  localparam logic [7:0]  TRAIN_WORD_B = 8'h3C;
  localparam logic [31:0] CONTROL_OFF  = 32'h0000_1000;

  // The host waits before its first poll, since the result of the setting
  // before can still be read until the write has applied and the result
  // has crossed back. The time-out runs from the end of the write.
  localparam longint TRAIN_SETTLE_PS   = 1_000_000;
  localparam longint TRAIN_TIMEOUT_PS  = 350_000_000 + (longint'(1) << TRAIN_LENGTH) * 10_000;

  // Largest error of a trained centre, in steps
  localparam real    CENTRE_LIMIT      = 2.0;

  function automatic bit train_case();
    return case_name == "train" || case_name == "train_stuck" || case_name == "train_offset";
  endfunction

  // Called at time 0, before the converter drives a word. +insertion_ps and
  // +stuck_pair change the converter but not the centres that the checks
  // expect, so a run with either shows the checks fail.
  task automatic converter_setup();
    if (!train_case()) return;
    converter_timed = 1'b1;
    insertion_ps    = CASE_INSERTION_PS;
    jitter_ps       = CASE_JITTER_PS;
    for (int j = 0; j < 16; j++) pair_skew_ps[j] = case_skew(j);
    if (case_name == "train_stuck") stuck_pair = STUCK_PAIR;
    void'($value$plusargs("insertion_ps=%f", insertion_ps));
    void'($value$plusargs("stuck_pair=%d", stuck_pair));
    data_held    = 1'b1;
    data_skipped = case_name == "train_stuck";
  endtask

  // Setting that centres pair j, in steps
  function automatic real true_centre(input int j);
    return (CASE_INSERTION_PS + case_skew(j)) / real'(STEP_PS);
  endfunction

  // ==========================================================================
  // Converter registers through the ADC setup SPI
  // ==========================================================================
  task automatic converter_write(input logic [7:0] address, input logic [7:0] data);
    adc_transfer(1'b0, 24, 4, 1'b0, 16'(address), data, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // One setting
  // ==========================================================================
  // A setting passes for a pair when done comes within the time-out and the
  // pair shows no error and a transition. Each write to the sync and deskew
  // words starts a new measurement.
  logic [15:0] setting_passed [2][SETTINGS];
  logic [15:0] setting_toggled [2][SETTINGS];
  int          timeouts = 0;

  // A measurement that meets a reset of the sample domain is not judged,
  // and the caller repeats the setting.
  task automatic train_measure(input int pass, input int setting, output bit repeated);
    logic [31:0] value, result;
    longint      deadline;
    bit          done;
    deadline = now_ps() + TRAIN_TIMEOUT_PS;
    repeated = 1'b0;
    #(TRAIN_SETTLE_PS);
    do begin
      reg_read(A_STATUS, value);
      repeated |= value[STATUS_SAMPLE_RESET];
    end while (!value[STATUS_TRAIN_DONE] && now_ps() < deadline);
    done   = value[STATUS_TRAIN_DONE];
    result = '0;
    if (done) reg_read(A_TRAIN_STATUS, result);
    $fdisplay(log_file, "sweep %0d %0d %0d %0d %04x %04x %0d", now_ps(), pass, setting, done,
              result[15:0], result[31:16], repeated);
    if (repeated) return;
    if (!done) timeouts++;
    setting_passed[pass][setting]  = done ? ~result[15:0] & result[31:16] : '0;
    setting_toggled[pass][setting] = done ? result[31:16] : '0;
  endtask

  // ==========================================================================
  // Runs and centres
  // ==========================================================================
  // Longest run of passing settings of pair j in one pass, the lower one on
  // a tie. first is -1 when there is none.
  task automatic longest_run(input int pass, input int j, output int first, output int last);
    int start;
    first = -1;
    last  = -2;
    start = -1;
    for (int s = 0; s <= SETTINGS; s++) begin
      if (s < SETTINGS && setting_passed[pass][s][j]) begin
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

  int  run_first [16];
  int  run_last [16];
  bit  run_known [16];
  bit  refused [16];
  int  found_centre [16];
  real eye_width;

  // Median length of the known runs that reach neither end, 100 steps
  // when there is none
  task automatic measure_width();
    int lengths [16];
    int count, length;
    count = 0;
    for (int j = 0; j < 16; j++) begin
      if (run_known[j] && run_first[j] > 0 && run_last[j] < SETTINGS - 1) begin
        length = run_last[j] - run_first[j] + 1;
        lengths[count] = length;
        for (int i = count; i > 0 && lengths[i - 1] > length; i--) begin
          lengths[i]     = lengths[i - 1];
          lengths[i - 1] = length;
        end
        count++;
      end
    end
    if (count == 0) eye_width = real'(UI_STEPS);
    else if (count % 2 == 1) eye_width = real'(lengths[count / 2]);
    else eye_width = 0.5 * real'(lengths[count / 2 - 1] + lengths[count / 2]);
  endtask

  // A run that reaches one end is placed half an eye width in from its
  // inner edge.
  function automatic int run_centre(input int first, input int last);
    int centre;
    if (first == 0 && last < SETTINGS - 1)      centre = $floor(real'(last) - eye_width / 2.0);
    else if (first > 0 && last == SETTINGS - 1) centre = $floor(real'(first) + eye_width / 2.0);
    else                                        centre = (first + last) / 2;
    return centre < 0 ? 0 : centre > SETTINGS - 1 ? SETTINGS - 1 : centre;
  endfunction

  // Pair j from the runs of one pass. A pair that never toggled, or never
  // passed, is refused and keeps its setting.
  task automatic pair_result(input int pass, input int j, input int kept);
    bit toggled;
    toggled = 1'b0;
    for (int s = 0; s < SETTINGS; s++) toggled |= setting_toggled[pass][s][j];
    longest_run(pass, j, run_first[j], run_last[j]);
    run_known[j] = run_first[j] >= 0;
    refused[j]   = !toggled || !run_known[j];
    found_centre[j] = kept;
    $fdisplay(log_file, "run %0d %0d %0d %0d", j, toggled, run_first[j], run_last[j]);
  endtask

  // ==========================================================================
  // Training procedure
  // ==========================================================================
  task automatic train_lane();
    logic [31:0] value;
    int          kept [16];
    bit          repeated;

    for (int j = 0; j < 16; j++) begin
      reg_read(A_DESKEW + 16'(j), value);
      kept[j] = int'(value[6:0]);
    end

    // converter and checker
    converter_write(8'h15, TRAIN_WORD_A);
    converter_write(8'h16, TRAIN_WORD_B);
    converter_write(8'h14, 8'h01);
    reg_write(A_TRAIN_PATTERN, {16'd0, TRAIN_WORD_B, TRAIN_WORD_A});
    reg_write(A_TRAIN_CONTROL, {19'd0, 5'(TRAIN_LENGTH), 7'd0, 1'b1});

    // first pass, pair 0 with the frame pair
    for (int s = 0; s < SETTINGS; s++) begin
      do begin
        reg_write(A_DESKEW, 32'(s));
        train_measure(0, s, repeated);
      end while (repeated);
    end
    pair_result(0, 0, kept[0]);
    measure_width();
    if (!refused[0]) found_centre[0] = run_centre(run_first[0], run_last[0]);
    reg_write(A_DESKEW, 32'(found_centre[0]));

    // second pass, pairs 1 to 15 together
    for (int s = 0; s < SETTINGS; s++) begin
      do begin
        burst_words.delete();
        for (int j = 1; j < 16; j++) burst_words.push_back(32'(s));
        burst_write(A_DESKEW + 16'd1);
        train_measure(1, s, repeated);
      end while (repeated);
    end
    for (int j = 1; j < 16; j++) pair_result(1, j, kept[j]);
    measure_width();
    for (int j = 1; j < 16; j++)
      if (!refused[j]) found_centre[j] = run_centre(run_first[j], run_last[j]);
    burst_words.delete();
    for (int j = 1; j < 16; j++) burst_words.push_back(32'(found_centre[j]));
    burst_write(A_DESKEW + 16'd1);

    // back to data
    converter_write(8'h14, 8'h00);
    reg_write(A_TRAIN_CONTROL, CONTROL_OFF);
    $fdisplay(log_file, "width %0d %0d", $rtoi(eye_width * 10.0), timeouts);
    train_judge();
  endtask

  // Every centre against the one that the skews give. Pair 0 may sit a
  // whole unit interval away from it, since the frame pair follows, and
  // the other pairs are measured from pair 0.
  task automatic train_judge();
    real truth [16];
    real error;
    int  stuck;
    truth[0] = true_centre(0);
    while (truth[0] - real'(found_centre[0]) > real'(UI_STEPS / 2)) truth[0] -= real'(UI_STEPS);
    while (real'(found_centre[0]) - truth[0] > real'(UI_STEPS / 2)) truth[0] += real'(UI_STEPS);
    stuck = case_name == "train_stuck" ? STUCK_PAIR : -1;
    for (int j = 0; j < 16; j++) begin
      if (j > 0) truth[j] = truth[0] + (case_skew(j) - case_skew(0)) / real'(STEP_PS);
      error = real'(found_centre[j]) - truth[j];
      $fdisplay(log_file, "centre %0d %0d %0d %0d", j, refused[j], found_centre[j],
                $rtoi(truth[j] * 1000.0 + 0.5));
      if (j == stuck) check($sformatf("pair %0d without transitions refused", j), refused[j]);
      else check($sformatf("pair %0d centre within %0.0f steps", j, CENTRE_LIMIT),
                 !refused[j] && error <= CENTRE_LIMIT && error >= -CENTRE_LIMIT);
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
      $fdisplay(log_file, "centre %0d 0 %0d %0d", j, setting[j], $rtoi(true_centre(j) * 1000.0 + 0.5));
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
