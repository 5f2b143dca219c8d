// ==========================================================================
// tb_top_status.svh  Timing jump, status and register cases
// ==========================================================================

  // ==========================================================================
  // Converter clock skips
  // ==========================================================================
  // A line "word W skip N" stops the converter clock for N sample times
  // before word W. The case file leaves those samples out, and the stop is
  // short enough for the clock monitor to pass, so no reset follows and
  // no invalid mark is due for the stop itself. The skips are kept in
  // tb_top.sv, whose word loop reads them.
  //
  // A line "word W scramble S" gives the first word of transmitted symbol
  // S, whose pilots carry random phases.
  longint scramble_word [8];
  int     scramble_count = 0;

  task automatic read_status_events();
    int     file;
    string  line, kind;
    longint word, value;
    file = $fopen(events_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", events_path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "word %d %s %d", word, kind, value) == 3) begin
        if (kind == "skip") begin
          if (skip_count == 8) $fatal(1, "more than 8 clock skips in %s", events_path);
          skip_word[skip_count]   = word;
          skip_length[skip_count] = value;
          skip_count++;
        end else if (kind == "scramble") begin
          if (scramble_count == 8) $fatal(1, "more than 8 scrambled symbols in %s", events_path);
          scramble_word[scramble_count] = word;
          scramble_count++;
        end
      end
    end
    $fclose(file);
  endtask

  task automatic adc_skip(input longint samples);
    $fdisplay(log_file, "skip %0d %0d", now_ps(), samples);
    adc_next += real'(samples) * SAMPLE_PS;
    #(adc_next - $realtime);
  endtask

  // ==========================================================================
  // Timing jump cases
  // ==========================================================================
  function automatic bit jump_case();
    return case_name == "jump_early" || case_name == "jump_late" || case_name == "clock_skip"
        || case_name == "deskew_move" || case_name == "jump_repeat";
  endfunction

  // The taps train at mu_shift 3 and settle at 4 from pass 50 on.
  task automatic jump_case_setup();
    wait_pass(50);
    reg_write(A_CONTROL, 32'd4);
  endtask

  // RESET.sample is set and cleared in two frames back to back, some 0.4 us
  // apart, so that the jump of the case falls between the first search after
  // the reset and its probe.
  task automatic sample_pulse();
    wait_word(int'(reset_word[0]));
    $fdisplay(log_file, "reset %0d sample", now_ps());
    reg_write(A_RESET, 32'd1);
    reg_write(A_RESET, 32'd0);
  endtask

  task automatic probe_jump_setup();
    jump_case_setup();
    sample_pulse();
  endtask

  // Every data tone carries six bits, so table 1 goes in whole in place of
  // the bring-up's tones 96 to 143. The burst takes about 82 us, and the
  // step is set to 4 once it is in.
  task automatic probe_jump_early_setup();
    if (!case_table_given[1]) $fatal(1, "the case writes no table 1");
    wait_pass(2);
    table_entries.delete();
    for (int k = 0; k < 512; k++) table_entries.push_back(case_table[1][k]);
    load_table(1, 0);
    reg_write(A_CONTROL, 32'd4);
    sample_pulse();
  endtask

  // ==========================================================================
  // Status words at the link receiver
  // ==========================================================================
  // Flags of the status word, bits 23:16
  localparam int FLAG_TAG_LOCK    = 22;
  localparam int FLAG_SYM_LOCK    = 21;
  localparam int FLAG_TABLE_READY = 19;

  real sample_rst_rise = 0.0;
  bit  reset_watch = 1'b0;
  int  reset_frames = 0;
  int  reset_locked = 0;
  bit  fit_watch = 1'b0;
  int  fit_frames = 0;

  always @(posedge dut.sample_rst) sample_rst_rise = $realtime;

  // The live flags are taken when the status word is formed, some 0.1 us
  // before it leaves the pins, and the reset view crosses in a few cycles,
  // so the first 0.5 us of the reset are left out.
  task automatic status_word_seen(input logic [31:0] word);
    if (reset_watch && dut.sample_rst && $realtime - sample_rst_rise > 500_000.0) begin
      reset_frames++;
      if (word[FLAG_SYM_LOCK]) reset_locked++;
    end
    if (fit_watch && word[FLAG_TAG_LOCK] && !word[FLAG_TABLE_READY]) fit_frames++;
  endtask

  // ==========================================================================
  // Status while the ADC clock is stopped
  // ==========================================================================
  bit stop_reset_seen = 1'b0;
  int pin_samples = 0;
  int pin_locked = 0;

  always @(posedge dut.sample_rst) if (reset_watch) stop_reset_seen = 1'b1;

  initial forever begin
    #100_000;
    if (reset_watch && dut.sample_rst && $realtime - sample_rst_rise > 500_000.0) begin
      pin_samples++;
      if (status[2:1] !== 2'b00) pin_locked++;
    end
  end

  task automatic stop_status_case();
    logic [31:0] value;

    wait_word(int'(stop_word[0]) - 400);
    reg_write(A_ERROR, 32'hFFFF_FFFF);
    reg_read(A_STATUS, value);
    check("locked and aligned in traffic before the clock stop", value[2] && value[1] && !value[4]);
    reg_read(A_ERROR, value);
    check("no lock loss in traffic before the clock stop", !value[2]);

    reset_watch = 1'b1;
    wait (stop_reset_seen);
    #1_000_000;
    reg_read(A_STATUS, value);
    $fdisplay(log_file, "status %0d stop %08x", now_ps(), value);
    check("sample domain shown in reset during the clock stop", value[4]);
    check("STATUS.sym_lock low while the sample domain is in reset", !value[2]);
    check("STATUS.aligned low while the sample domain is in reset", !value[1]);
    reg_read(A_ERROR, value);
    check("ERROR.lock_lost set once the clock stop has ended the lock", value[2]);

    wait (!dut.sample_rst);
    reset_watch = 1'b0;
    $fdisplay(log_file, "status %0d frames %0d %0d pins %0d %0d", now_ps(), reset_frames,
              reset_locked, pin_samples, pin_locked);
    check("frames sent while the sample domain is in reset", reset_frames > 0);
    check("frames sent in the sample reset carry sym_lock low", reset_locked == 0);
    check("status pins sym_lock and aligned low in the sample reset", pin_samples > 0 && pin_locked == 0);
  endtask

  // ==========================================================================
  // Pilot fits refused in traffic
  // ==========================================================================
  // A frame whose fit was refused is sent with its tag's lock and without
  // table_ready. Its pass starts about 11 symbols after the symbol, so the
  // error register is read 16 symbols after the last scrambled one.
  localparam int SYMBOL_WORDS = 132;

  task automatic fit_refused_case();
    logic [31:0] value;

    if (scramble_count == 0) $fatal(1, "no scrambled symbol in %s", events_path);
    wait_word(int'(scramble_word[0]) - 4 * SYMBOL_WORDS);
    reg_write(A_ERROR, 32'hFFFF_FFFF);
    reg_read(A_ERROR, value);
    check("no table_not_ready in traffic before the refused fits", !value[5]);
    fit_watch = 1'b1;
    wait_word(int'(scramble_word[scramble_count - 1]) + 16 * SYMBOL_WORDS);
    fit_watch = 1'b0;
    reg_read(A_ERROR, value);
    $fdisplay(log_file, "status %0d fit %08x %0d", now_ps(), value, fit_frames);
    check("frames of the scrambled symbols sent without table_ready", fit_frames >= scramble_count);
    check("ERROR.table_not_ready clear after refused pilot fits", !value[5]);
    reg_read(A_TONE + 16'd1, value);
    check("TONE_COUNT1 zero after refused pilot fits", value == 32'd0);
  endtask

  // ==========================================================================
  // Host registers through a board reset
  // ==========================================================================
  // The last word read before the reset is SCRATCH, and SPI_RDATA holds
  // the ones that the pull-up on adc_spi_miso gave a 24-bit write frame.
  localparam logic [31:0] SCRATCH_WORD = 32'h5A32_7442;

  task automatic reset_registers_case();
    logic [31:0] value;
    real         seen_end;
    int          polls;

    wait_pass(12);
    reg_write(A_SPI_WDATA, 32'h1234_5678);
    reg_write(A_SPI_CONTROL, 32'h0100_1701);
    polls = 0;
    do begin
      reg_read(A_SPI_CONTROL, value);
      polls++;
    end while (value[0] && polls < 200);
    reg_read(A_SPI_RDATA, value);
    check("SPI_RDATA holds the sampled ones before the board reset", value[23:0] == 24'hFF_FFFF);
    reg_write(A_SCRATCH, SCRATCH_WORD);
    reg_read(A_SCRATCH, value);
    check("SCRATCH read back before the board reset", value == SCRATCH_WORD);

    // placed as in the board reset case, so no pass is cut
    wait_word(int'(reset_word[0]));
    seen_end = pair_end;
    while (pair_end == seen_end) @(posedge dut.tone_clk);
    #(pair_end + 20.0 * tone_period - $realtime);
    $fdisplay(log_file, "reset %0d host", now_ps());
    rst_n = 1'b0;
    #300_000;
    reg_read(A_ID, value);
    $fdisplay(log_file, "status %0d in_reset %08x", now_ps(), value);
    check("read while rst_n is low returns zero", value == 32'd0);
    #500_000;
    @(posedge dut.host_clk);
    #1000 rst_n = 1'b1;
    #1_000_000;
    reg_read(A_SPI_RDATA, value);
    $fdisplay(log_file, "status %0d spi_rdata %08x", now_ps(), value);
    check("SPI_RDATA at its reset value after the board reset", value == 32'd0);
    reg_read(A_SCRATCH, value);
    check("SCRATCH at its reset value after the board reset", value == 32'd0);

    // bring-up again, as after power-up
    reg_write(A_CONTROL, 32'd3);
    pass_seen = 1'b0;
    wait_pass(2);
    load_sparse(1);
  endtask
