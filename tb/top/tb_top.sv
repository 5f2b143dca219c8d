// ==========================================================================
// tb_top.sv  Top-level testbench of the receive lane
// ==========================================================================

`timescale 1ps/1fs

module tb_top;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        osc_25m = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_dco = 1'b0;
  logic        adc_fco = 1'b0;
  logic [15:0] adc_data = '0;
  logic        qspi_sclk = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  master_io = 4'h0;
  logic        master_drive = 1'b0;
  wire  [3:0]  qspi_io = master_drive ? master_io : 4'bz;
  wire         adc_spi_mosi;
  wire         adc_spi_miso;

  logic        link_clk_out, link_frame, irq;
  logic [7:0]  link_data;
  logic        adc_spi_sclk, adc_spi_cs_n, adc_reset;
  logic [3:0]  status;

  pullup (adc_spi_mosi);
  pullup (adc_spi_miso);

  dmt_rx_top dut (
    .adc_dco      (adc_dco),
    .adc_fco      (adc_fco),
    .adc_data     (adc_data),
    .link_clk_out (link_clk_out),
    .link_frame   (link_frame),
    .link_data    (link_data),
    .qspi_sclk    (qspi_sclk),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .adc_spi_sclk (adc_spi_sclk),
    .adc_spi_cs_n (adc_spi_cs_n),
    .adc_spi_mosi (adc_spi_mosi),
    .adc_spi_miso (adc_spi_miso),
    .adc_reset    (adc_reset),
    .osc_25m      (osc_25m),
    .rst_n        (rst_n),
    .irq          (irq),
    .status       (status)
  );

  // ==========================================================================
  // Case, log and checks
  // ==========================================================================
  string case_name;
  string hex_path;
  string events_path;
  string log_path;
  int    log_file;
  int    tail_symbols = 24;
  string plant = "";
  int    adc_ppm = 0;
  int    stop_shift = 0;
  int    osc_ppm = 0;
  int    passed = 0;
  int    failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s: %s at %0t ps", case_name, name, $time);
    end
    $fdisplay(log_file, "check %0d %s %s", $time / 1000, ok ? "pass" : "fail", name);
  endtask

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // ==========================================================================
  // Drifting clocks
  // ==========================================================================
  // Both clocks follow slow sines of 100 ppm peak with different periods,
  // so each passes through its whole tolerance within a case. +adc_ppm and
  // +osc_ppm add fixed offsets for the long run.
  localparam real PI          = 3.14159265358979;
  localparam real DRIFT_PPM   = 100.0;
  localparam real OSC_HALF_PS = 20000.0;
  localparam real SAMPLE_PS   = 1250.0;

  real adc_phase = 0.0;
  real osc_phase = 1.9;
  real adc_drift_us = 173.0;
  real osc_drift_us = 241.0;

  function automatic real drift(input real period_us, input real phase);
    return 1.0e-6 * DRIFT_PPM * $sin(2.0 * PI * $realtime / (period_us * 1.0e6) + phase);
  endfunction

  initial begin
    real next;
    next = 0.0;
    forever begin
      next += OSC_HALF_PS * (1.0 - drift(osc_drift_us, osc_phase) - 1.0e-6 * osc_ppm);
      #(next - $realtime) osc_25m = ~osc_25m;
    end
  end

  // ==========================================================================
  // ADC pins
  // ==========================================================================
  // A word is four bit times. In bit time t pair j (j < 8) carries bit j of
  // sample 2t and pair 8 + j bit j of sample 2t + 1. FCO is high for the
  // first two bit times. Data changes halfway between DCO edges, so it is
  // centred on both IDDRX2F sampling edges with the DELAYF at 0.
  logic [63:0] case_words [$];
  int          word_count;
  longint      stop_word [8];
  longint      stop_length [8];
  int          stop_count = 0;
  longint      reset_word [16];
  int          reset_count = 0;
  longint      skip_word [8];
  longint      skip_length [8];
  int          skip_count = 0;
  real         adc_next = 0.0;
  bit          adc_started = 1'b0;
  bit          adc_done = 1'b0;
  int          word_now = -1;
  longint      mark_wait_ps = -1;
  bit          data_held = 1'b0;
  bit          data_skipped = 1'b0;

  // ==========================================================================
  // Converter timing and training pattern
  // ==========================================================================
  // With converter_timed set, every pin is driven through its own delay.
  // Pair j leads the DCO by pair_skew_ps[j] and the frame pair by the skew
  // of pair 0, each data and frame edge moves by a uniform +-jitter_ps, and
  // the DCO is delayed by insertion_ps, which stands for the edge clock
  // insertion delay of the device. The DELAYF setting that centres pair j
  // is then (insertion_ps + pair_skew_ps[j]) / 25 ps. PIN_LEAD_PS moves
  // every pin alike and keeps each delay positive.
  localparam real PIN_LEAD_PS = 2500.0;
  localparam int  DCO_PIN     = 17;

  bit          converter_timed = 1'b0;
  real         pair_skew_ps [16];
  real         insertion_ps = 0.0;
  int          jitter_ps = 0;
  int unsigned jitter_state = 32'h2545_F491;
  int          stuck_pair = -1;
  logic [16:0] pin_level = '0;
  logic        dco_level = 1'b0;

  // Register 0x14 of the converter holds 0x01 for the pattern, registers
  // 0x15 and 0x16 the words of port A and port B.
  bit          converter_pattern = 1'b0;
  logic [7:0]  pattern_word [2] = '{8'h00, 8'h00};

  function automatic int jitter();
    if (jitter_ps == 0) return 0;
    jitter_state ^= jitter_state << 13;
    jitter_state ^= jitter_state >> 17;
    jitter_state ^= jitter_state << 5;
    return int'(jitter_state % (2 * jitter_ps + 1)) - jitter_ps;
  endfunction

  task automatic pin_edge(input int pin, input logic level, input real delay);
    #(delay);
    if (pin < 16)            adc_data[pin] = level;
    else if (pin == DCO_PIN) adc_dco = level;
    else                     adc_fco = level;
  endtask

  // Each edge runs in a process of its own, because an edge can still be
  // on its way when the next bit starts.
  task automatic launch_edge(input int pin, input logic level, input real delay);
    fork pin_edge(pin, level, delay); join_none
  endtask

  task automatic converter_bit(input logic [15:0] bits, input logic frame);
    logic [16:0] level;
    level = {frame, bits};
    for (int j = 0; j < 17; j++) begin
      if (j != stuck_pair && level[j] != pin_level[j]) begin
        pin_level[j] = level[j];
        launch_edge(j, level[j], PIN_LEAD_PS - pair_skew_ps[j % 16] + real'(jitter()));
      end
    end
  endtask

  // Sample s of a pattern word carries the word of port s % 2, inverted in
  // bit times 1 and 3.
  function automatic logic [63:0] pattern_samples();
    logic [63:0] word;
    for (int s = 0; s < 8; s++)
      word[8 * s +: 8] = (s / 2) % 2 == 0 ? pattern_word[s % 2] : ~pattern_word[s % 2];
    return word;
  endfunction

  task automatic adc_bit(input logic [15:0] bits, input logic frame);
    real half_bit;
    half_bit = SAMPLE_PS * (1.0 - drift(adc_drift_us, adc_phase) - 1.0e-6 * adc_ppm);
    adc_next += half_bit;
    #(adc_next - $realtime) begin
      if (converter_timed) converter_bit(bits, frame);
      else begin
        adc_data = bits;
        adc_fco  = frame;
      end
    end
    adc_next += half_bit;
    #(adc_next - $realtime) begin
      if (converter_timed) begin
        dco_level = ~dco_level;
        launch_edge(DCO_PIN, dco_level, PIN_LEAD_PS + insertion_ps);
      end else adc_dco = ~adc_dco;
    end
  endtask

  task automatic adc_word(input logic [63:0] word);
    logic [15:0] bits;
    if (converter_pattern) word = pattern_samples();
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < 8; j++) begin
        bits[j]     = word[8 * (2 * t) + j];
        bits[8 + j] = word[8 * (2 * t + 1) + j];
      end
      adc_bit(bits, t < 2);
    end
  endtask

  // The DCO and every pair hold their levels while the clock is stopped.
  task automatic adc_stop(input longint samples);
    if (mark_wait_ps < 0) mark_wait_ps = now_ps() - (plant == "mark" ? 3_000_000 : 0);
    $fdisplay(log_file, "stop %0d %0d", now_ps(), samples);
    adc_next += real'(samples) * SAMPLE_PS;
    #(adc_next - $realtime);
    $fdisplay(log_file, "start %0d", now_ps());
  endtask

  // Sync control writes of the case, word 0 before the first search
  longint      write_word [$];
  logic [15:0] write_address [$];
  logic [31:0] write_value [$];

  // Tables that the case's own host events write, the last one of each
  logic [15:0] case_table [2][512];
  bit          case_table_given [2] = '{1'b0, 1'b0};

  // Entries follow the fifth item of the line, one hex word each.
  task automatic read_table(input string line, input int table_number);
    int          item, entry;
    logic [15:0] value;
    bit          in_item;
    item = 0;
    entry = 0;
    in_item = 1'b0;
    value = '0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\n" || line[i] == "\t") begin
        if (in_item && item >= 5 && entry < 512) begin
          case_table[table_number][entry] = value;
          entry++;
        end
        if (in_item) item++;
        in_item = 1'b0;
        value = '0;
      end else begin
        in_item = 1'b1;
        value = {value[11:0], hex_digit(line[i])};
      end
    end
    if (in_item && item >= 5 && entry < 512) begin
      case_table[table_number][entry] = value;
      entry++;
    end
    if (entry != 512) $fatal(1, "table %0d of %s has %0d entries", table_number, events_path, entry);
    case_table_given[table_number] = 1'b1;
  endtask

  function automatic logic [3:0] hex_digit(input byte c);
    if (c >= "0" && c <= "9") return 4'(c - "0");
    if (c >= "a" && c <= "f") return 4'(c - "a" + 10);
    return 4'(c - "A" + 10);
  endfunction

  task automatic read_case();
    int    file;
    string line;
    string kind;
    longint word, length, resume;
    int    count;
    logic [15:0] address;
    logic [31:0] data;

    file = $fopen(hex_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", hex_path);
    while (!$feof(file)) begin
      logic [63:0] word_value;
      line = "";
      void'($fgets(line, file));
      if (line.substr(0, 1) != "//" && $sscanf(line, "%h", word_value) == 1)
        case_words.push_back(word_value);
    end
    word_count = case_words.size();
    $fclose(file);
    if (word_count == 0) $fatal(1, "no ADC words in %s", hex_path);

    file = $fopen(events_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", events_path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      count = $sscanf(line, "word %d %s %d resume %d", word, kind, length, resume);
      if (count == 4 && kind == "clock_loss") begin
        stop_word[stop_count]   = word + stop_shift;
        stop_length[stop_count] = length;
        stop_count++;
      end else if (count == 4 && kind == "reset") begin
        if (reset_count == $size(reset_word))
          $fatal(1, "more than %0d resets in %s", reset_count, events_path);
        reset_word[reset_count] = word;
        reset_count++;
      end else if ($sscanf(line, "word %d write %h %h", word, address, data) == 3) begin
        write_word.push_back(word);
        write_address.push_back(address);
        write_value.push_back(data);
      end else if ($sscanf(line, "symbol %d %d %s %d", word, length, kind, resume) == 4
                   && kind == "table_write") begin
        read_table(line, int'(resume));
      end
    end
    $fclose(file);
  endtask

  initial begin
    logic [63:0] zero_word;
    zero_word = '0;
    #1000;

    // lead-in until capture delivers words, and through a training
    while (!adc_started || data_held) adc_word(zero_word);

    for (int i = 0; i < (data_skipped ? 0 : word_count); i++) begin
      for (int s = 0; s < stop_count; s++)
        if (stop_word[s] == i) adc_stop(stop_length[s]);
      for (int s = 0; s < skip_count; s++)
        if (skip_word[s] == i) adc_skip(skip_length[s]);
      word_now = i;
      $fdisplay(log_file, "drive %0d %0d", i, now_ps());
      adc_word(case_words[i]);
    end
    word_now = word_count;
    $fdisplay(log_file, "drive %0d %0d", word_count, now_ps());
    $fdisplay(log_file, "end %0d", now_ps());
    adc_done = 1'b1;
    forever adc_word(zero_word);
  end

  // ==========================================================================
  // Output link receiver
  // ==========================================================================
  // The forwarded clock changes at every bit boundary. Each pair is sampled
  // half a bit after every clock edge, as the receiver of the link does.
  logic [3:0]  rx_code_shift;
  logic [31:0] rx_word_shift;
  int          rx_bit = 0;
  bit          rx_aligned = 1'b0;
  int          rx_words = 0;
  int          rx_frames = 0;

  task automatic rx_sample();
    rx_code_shift = {rx_code_shift[2:0], link_frame};
    for (int j = 0; j < 8; j++) rx_word_shift[4 * j + 3 - rx_bit] = link_data[j];
    if (!rx_aligned) begin
      if (link_frame) begin
        rx_aligned = 1'b1;
        rx_bit = 1;
        for (int j = 0; j < 8; j++) rx_word_shift[4 * j + 3] = link_data[j];
      end
      return;
    end
    rx_bit++;
    if (rx_bit == 4) begin
      rx_bit = 0;
      rx_word(rx_code_shift, rx_word_shift);
    end
  endtask

  task automatic rx_word(input logic [3:0] code, input logic [31:0] word);
    rx_words++;
    if (code != 4'b0000 || word != 0)
      $fdisplay(log_file, "link %0d %x %08x", now_ps() + 1250, code, word);
    if (code == 4'b1001) begin
      mark_seen(word);
      status_word_seen(word);
      rx_frames++;
    end
  endtask

  always @(link_clk_out) begin
    #1250 rx_sample();
  end

  // ==========================================================================
  // Probes
  // ==========================================================================
  // Every word that the sync unit takes is logged, so the model is run on
  // exactly the words that the RTL saw, segment by segment. The sync's
  // train input is logged at the edge of the first word that takes each
  // level.
  logic train_seen = 1'b0;

  always @(posedge dut.sample_clk) begin
    if (dut.sync.train !== train_seen && (dut.sync.train === 1'b0 || dut.sync.train === 1'b1)) begin
      train_seen = dut.sync.train;
      $fdisplay(log_file, "train %0d %0d", now_ps(), train_seen);
    end
    if (dut.word_valid && !dut.sample_rst) $fdisplay(log_file, "seen %0d %016x", now_ps(), dut.word);
    if (dut.word_valid && !adc_started) adc_started = 1'b1;
  end

  always @(posedge dut.sample_rst) $fdisplay(log_file, "srst %0d 1", now_ps());
  always @(negedge dut.sample_rst) $fdisplay(log_file, "srst %0d 0", now_ps());
  always @(posedge dut.tone_rst)   $fdisplay(log_file, "trst %0d 1", now_ps());
  always @(negedge dut.tone_rst)   $fdisplay(log_file, "trst %0d 0", now_ps());
  always @(dut.sym_lock)           $fdisplay(log_file, "lock %0d %0d", now_ps(), dut.sym_lock);
  always @(dut.adc_clock_good)     $fdisplay(log_file, "clock %0d %0d", now_ps(), dut.adc_clock_good);

  real pair_end = 0.0;
  int  pass_last = -1;
  bit  pass_seen = 1'b0;

  always @(posedge dut.tone_clk) begin
    if (!dut.tone_rst && dut.eq.start_data) begin
      $fdisplay(log_file, "pass %0d %013x %0d %0d %0d %0d %013x", now_ps(), dut.eq.start_tag,
                dut.eq.est.table_sel, dut.table_ready, dut.mu_shift, dut.freeze, dut.est_tag);
      pass_last = int'(dut.eq.start_tag.number);
      pass_seen = 1'b1;
    end
    if (!dut.tone_rst && dut.eq.start_idle) $fdisplay(log_file, "idle %0d", now_ps());
    if (!dut.tone_rst && dut.pilot.fifo_push)
      $fdisplay(log_file, "est %0d %013x", now_ps(), dut.pilot.symbol_tag);
    if (!dut.tone_rst && dut.eq.withdraw)
      $fdisplay(log_file, "withdraw %0d %0d %0d %0d", now_ps(), dut.eq.active, dut.eq.pass_sym, dut.eq.col);
    if (!dut.tone_rst && dut.eq.last_col && dut.eq.b_issuing) pair_end = $realtime;
    if (dut.hreq_valid && dut.hreq_ready)
      $fdisplay(log_file, "hreq %0d %0d %04x %012x", now_ps(), dut.hreq_write, dut.hreq_addr,
                dut.hreq_wdata);
    if (dut.hrsp_valid)
      $fdisplay(log_file, "hrsp %0d %012x %0d", now_ps(), dut.hrsp_rdata, dut.hrsp_symbol);
  end

  // Buffer high-water marks
  int frame_fifo_high = 0;
  int pairs_held_high = 0;

  always @(posedge dut.link_clk)
    if (int'(dut.link.frame_fifo.rd_count) > frame_fifo_high)
      frame_fifo_high = int'(dut.link.frame_fifo.rd_count);

  // The slot count of the split is read only outside resets, where its two
  // halves clear at different times.
  always @(posedge dut.sample_clk)
    if (!dut.sample_rst && !dut.tone_rst && !dut.split.count_rst_s
        && int'(dut.split.data_held) > pairs_held_high)
      pairs_held_high = int'(dut.split.data_held);

  // ==========================================================================
  // Quad-SPI master, 50 MHz
  // ==========================================================================
  localparam longint SCLK_HALF = 10000;

  task automatic sclk_cycle(input logic [3:0] nibble);
    master_io = nibble;
    #SCLK_HALF qspi_sclk = 1'b1;
    #SCLK_HALF qspi_sclk = 1'b0;
  endtask

  task automatic frame_head(input logic [7:0] command, input logic [15:0] address,
                            input int nibbles = 4);
    master_drive = 1'b1;
    qspi_cs_n = 1'b0;
    #SCLK_HALF;
    sclk_cycle(command[7:4]);
    sclk_cycle(command[3:0]);
    for (int i = 3; i > 3 - nibbles; i--) sclk_cycle(address[4 * i +: 4]);
  endtask

  task automatic frame_end();
    #SCLK_HALF qspi_cs_n = 1'b1;
    master_drive = 1'b0;
    #(2 * SCLK_HALF);
  endtask

  task automatic write_data(input logic [31:0] data);
    for (int i = 7; i >= 0; i--) sclk_cycle(data[4 * i +: 4]);
  endtask

  task automatic read_data(output logic [31:0] data);
    // release io ahead of the sixth dummy rising edge, where the lane drives
    for (int i = 0; i < 6; i++) begin
      if (i == 5) master_drive = 1'b0;
      sclk_cycle(4'h0);
    end
    for (int i = 0; i < 8; i++) begin
      #SCLK_HALF data = {data[27:0], qspi_io};
      qspi_sclk = 1'b1;
      #SCLK_HALF qspi_sclk = 1'b0;
    end
  endtask

  // Writes are logged after their frame, by which time they have taken
  // effect in host_clk.
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    frame_head(8'h02, address);
    write_data(data);
    frame_end();
    $fdisplay(log_file, "hwrite %0d %04x %08x", now_ps(), address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    frame_head(8'h0B, address);
    read_data(data);
    frame_end();
  endtask

  // Icarus 13 cannot size a queue declared in an automatic task, so the
  // words of a burst and the entries of a table load are held here.
  logic [31:0] burst_words [$];
  logic [15:0] table_entries [$];

  task automatic burst_write(input logic [15:0] address);
    frame_head(8'h32, address);
    for (int i = 0; i < burst_words.size(); i++) begin
      write_data(burst_words[i]);
      $fdisplay(log_file, "hwrite %0d %04x %08x", now_ps(), address + 16'(i), burst_words[i]);
    end
    frame_end();
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CONTROL     = 16'h0001;
  localparam logic [15:0] A_TABLE_READY = 16'h0002;
  localparam logic [15:0] A_RESET       = 16'h0003;
  localparam logic [15:0] A_STATUS      = 16'h0004;
  localparam logic [15:0] A_ERROR       = 16'h0005;
  localparam logic [15:0] A_SAMPLE      = 16'h0010;
  localparam logic [15:0] A_TONE        = 16'h0014;
  localparam logic [15:0] A_LINK        = 16'h0018;
  localparam logic [15:0] A_MEM_ADDR    = 16'h0050;
  localparam logic [15:0] A_MEM_WLO     = 16'h0051;
  localparam logic [15:0] A_MEM_WHI     = 16'h0052;
  localparam logic [15:0] A_MEM_CMD     = 16'h0053;
  localparam logic [15:0] A_MEM_RLO     = 16'h0054;
  localparam logic [15:0] A_MEM_RHI     = 16'h0055;
  localparam logic [15:0] A_MEM_STATUS  = 16'h0056;
  localparam logic [15:0] A_MEM_SYMBOL  = 16'h0057;
  localparam logic [15:0] A_WINDOW      = 16'h1000;

  localparam logic [15:0] TONE_TABLE1   = 16'h0200;
  localparam logic [15:0] TONE_TAPS     = 16'h0400;

  // ==========================================================================
  // Host actions
  // ==========================================================================
  task automatic wait_pass(input int number);
    while (!pass_seen || pass_last < number) @(posedge dut.tone_clk);
  endtask

  task automatic wait_word(input int index);
    while (word_now < index) @(posedge dut.sample_clk or posedge adc_dco);
  endtask

  task automatic mem_wait(output logic [31:0] mem_status);
    int polls;
    polls = 0;
    do begin
      reg_read(A_MEM_STATUS, mem_status);
      polls++;
    end while (mem_status[0] && polls < 400);
    check("memory request completes", !mem_status[0]);
  endtask

  // Loads table_entries into a table from entry first by one burst through
  // MEM_WINDOW.
  task automatic load_table(input int table_number, input int first);
    logic [31:0] mem_status;
    logic [31:0] ready;
    reg_read(A_TABLE_READY, ready);
    reg_write(A_TABLE_READY, ready & ~(32'd1 << table_number));
    #2_000_000;
    reg_write(A_MEM_WHI, 32'd0);
    burst_words.delete();
    for (int i = 0; i < table_entries.size(); i++) burst_words.push_back({16'd0, table_entries[i]});
    burst_write(A_WINDOW + 16'(table_number * 512 + first));
    mem_wait(mem_status);
    check("table load not refused", !mem_status[2]);
    reg_write(A_TABLE_READY, ready | (32'd1 << table_number));
    $fdisplay(log_file, "table %0d %0d %0d", now_ps(), table_number, table_entries.size());
  endtask

  // Tones 96 to 143 of a table, 44 data tones, keep the burst short.
  localparam int SPARSE_FIRST = 96;
  localparam int SPARSE_COUNT = 48;

  task automatic load_sparse(input int table_number);
    if (!case_table_given[table_number]) $fatal(1, "the case writes no table %0d", table_number);
    table_entries.delete();
    for (int k = SPARSE_FIRST; k < SPARSE_FIRST + SPARSE_COUNT; k++)
      table_entries.push_back(case_table[table_number][k]);
    load_table(table_number, SPARSE_FIRST);
  endtask

  // Every entry of the case's table, for a case whose bits are checked
  // against the transmitter
  task automatic load_whole(input int table_number);
    if (!case_table_given[table_number]) $fatal(1, "the case writes no table %0d", table_number);
    table_entries.delete();
    for (int k = 0; k < 512; k++) table_entries.push_back(case_table[table_number][k]);
    load_table(table_number, 0);
  endtask

  // Tones of the tap sweep: columns 2 to 83, data tones among them
  function automatic int sweep_tone(input int i);
    case (i)
      0:       return 13;
      1:       return 503;
      2:       return 98;
      3:       return 137;
      4:       return 260;
      default: return 118;
    endcase
  endfunction

  task automatic tap_access(input bit write, input int k, input logic [47:0] value);
    logic [31:0] mem_status, low, high, symbol;
    reg_write(A_MEM_ADDR, 32'(TONE_TAPS + 16'(k)));
    if (write) begin
      reg_write(A_MEM_WLO, value[31:0]);
      reg_write(A_MEM_WHI, {16'd0, value[47:32]});
    end
    reg_write(A_MEM_CMD, write ? 32'd2 : 32'd1);
    mem_wait(mem_status);
    check("tap access not refused", !mem_status[2]);
    reg_read(A_MEM_RLO, low);
    reg_read(A_MEM_RHI, high);
    reg_read(A_MEM_SYMBOL, symbol);
    $fdisplay(log_file, "tap %0d %0d %0d %0d %06x %06x", now_ps(), write, k, symbol,
              low[23:0], {high[15:0], low[31:24]});
  endtask

  task automatic dump_registers();
    logic [31:0] value;
    $fdisplay(log_file, "dump %0d", now_ps());
    reg_read(A_STATUS, value);
    $fdisplay(log_file, "reg STATUS %08x", value);
    reg_read(A_ERROR, value);
    $fdisplay(log_file, "reg ERROR %08x", value);
    for (int i = 0; i < 4; i++) begin
      reg_read(A_SAMPLE + 16'(i), value);
      $fdisplay(log_file, "reg SAMPLE_COUNT%0d %08x", i, value);
    end
    for (int i = 0; i < 4; i++) begin
      reg_read(A_TONE + 16'(i), value);
      $fdisplay(log_file, "reg TONE_COUNT%0d %08x", i, value);
    end
    for (int i = 0; i < 4; i++) begin
      reg_read(A_LINK + 16'(i), value);
      $fdisplay(log_file, "reg LINK_COUNT%0d %08x %0d", i, value, now_ps());
    end
  endtask

  // ==========================================================================
  // Access in the first host_clk cycle after a domain reset
  // ==========================================================================
  // The frame is held before its last request nibble, and that rising SCLK
  // edge is placed half a host period before the host edge that must first
  // sample the request toggle. That edge is two host edges ahead of the one
  // at which the host view of the reset falls, which is found from the
  // domain's reset chain and the measured clock periods.
  real host_edge = 0.0, host_period = 20000.0;
  real sample_edge = 0.0, sample_period = 10000.0;
  real tone_edge = 0.0, tone_period = 13333.0;

  always @(posedge dut.host_clk) begin
    if (host_edge > 0.0) host_period = $realtime - host_edge;
    host_edge = $realtime;
  end

  always @(posedge dut.sample_clk) begin
    if (sample_edge > 0.0 && $realtime - sample_edge < 20000.0) sample_period = $realtime - sample_edge;
    sample_edge = $realtime;
  end

  always @(posedge dut.tone_clk) begin
    if (tone_edge > 0.0) tone_period = $realtime - tone_edge;
    tone_edge = $realtime;
  end

  // Returns the time of the host edge at which the host view first shows
  // the domain out of reset. left is the number of domain edges until rst
  // falls, counted from the domain edge at last_edge.
  function automatic real host_view_end(input int left, input real last_edge, input real period);
    real fall, first;
    fall  = last_edge + left * period;
    first = host_edge;
    while (first <= fall + 1.0) first += host_period;
    return first + host_period;
  endfunction

  bit    first_hit;
  string domain_name [2] = '{"sample", "tone"};
  real down_fall [2];

  always @(negedge dut.sample_down) down_fall[0] = $realtime;
  always @(negedge dut.tone_down)   down_fall[1] = $realtime;

  // Holds a read of the domain's first counter until the release edge of
  // the domain reset is known. domain 0 is sample, 1 is tone.
  task automatic first_cycle_access(input int domain);
    real   view_end, toggle_at;
    int    left;
    logic [31:0] data;
    logic [15:0] address;
    bit    done;
    bit    missed;

    address = domain == 0 ? A_SAMPLE : A_TONE;
    frame_head(8'h0B, address, 3);
    master_io = address[3:0];

    // wait for the reset chain to start clearing
    done = 1'b0;
    missed = 1'b0;
    while (!done && !missed) begin
      @(posedge dut.host_clk);
      if (domain == 0) left = chain_left(dut.sample_reset.sync.chain);
      else             left = chain_left(dut.tone_reset.sync.chain);
      missed = domain == 0 ? !dut.sample_rst : !dut.tone_rst;
      if (left > 0 && left < 10) begin
        if (domain == 0) view_end = host_view_end(left, sample_edge, sample_period);
        else             view_end = host_view_end(left, tone_edge, tone_period);
        toggle_at = view_end - (plant == "first" ? 1.5 : 2.5) * host_period;
        if (toggle_at > $realtime + 1000.0) done = 1'b1;
      end
    end
    if (missed) toggle_at = $realtime + 1000.0;
    #(toggle_at - $realtime) qspi_sclk = 1'b1;
    #SCLK_HALF qspi_sclk = 1'b0;

    // the strobe must rise at the host edge at which the view falls
    first_hit = 1'b0;
    fork
      begin
        real strobe_at;
        @(posedge dut.host.qspi.bus_valid);
        strobe_at = $realtime;
        #1000;
        first_hit = down_fall[domain] > strobe_at - 1000.0 && down_fall[domain] < strobe_at + 1000.0;
        $fdisplay(log_file, "strobe %0d view %0d", longint'(strobe_at), longint'(down_fall[domain]));
      end
    join_none

    read_data(data);
    frame_end();
    $fdisplay(log_file, "first %0d %0d %08x", now_ps(), domain, data);
    #100_000;
    check({"access in the first host cycle after the ", domain_name[domain], " reset"},
          first_hit && !missed);
    reg_read(A_ERROR, data);
    check("no access refused after the reset", !data[0]);
  endtask

  // Edges left until the reset output falls, 0 before the release starts
  function automatic int chain_left(input logic [11:0] chain);
    int zeros;
    zeros = 0;
    while (zeros < 12 && !chain[zeros]) zeros++;
    return (zeros == 0 || zeros == 12) ? 0 : 12 - zeros;
  endfunction

  // The tone reset is placed 20 tone cycles after the last column of a pair,
  // after its last write-back and before the next pair can start, so no
  // pass is cut and the model can follow it.
  task automatic domain_reset(input int domain);
    logic [31:0] data;
    real         seen_end, toggle_at;
    $fdisplay(log_file, "reset %0d %s", now_ps(), domain_name[domain]);
    if (domain == 0) reg_write(A_RESET, 32'd1);
    else begin
      frame_head(8'h02, A_RESET);
      for (int i = 7; i >= 1; i--) sclk_cycle(4'h0);
      master_io = 4'h2;
      seen_end = pair_end;
      while (pair_end == seen_end) @(posedge dut.tone_clk);
      toggle_at = pair_end + 20.0 * tone_period - 2.5 * host_period;
      #(toggle_at - $realtime) qspi_sclk = 1'b1;
      #SCLK_HALF qspi_sclk = 1'b0;
      frame_end();
    end
    reg_read(A_STATUS, data);
    check("domain shown in reset", data[4 + domain]);
    #1_000_000;
    reg_write(A_ERROR, 32'hFFFF_FFFF);

    // The last nibble of the clear rises just after a host edge, where the
    // write takes effect latest. The read frame head of the first access
    // then ends before the release is too close to place its edge, whatever
    // the phase of host_clk to the case.
    frame_head(8'h02, A_RESET);
    for (int i = 7; i >= 1; i--) sclk_cycle(4'h0);
    master_io = 4'h0;
    @(posedge dut.host_clk);
    #1000 qspi_sclk = 1'b1;
    #SCLK_HALF qspi_sclk = 1'b0;
    frame_end();
    first_cycle_access(domain);
    if (domain == 1) tap_access(1'b0, 7, '0);
  endtask

`include "tb/top/tb_top_monitor.svh"
`include "tb/top/tb_top_train.svh"

  // ==========================================================================
  // Case sequence
  // ==========================================================================
  logic [31:0] value;

  // Words ahead of a reset word at which the two counter reads start, about
  // 0.9 us of frames. The last reads come as far ahead of the end of the
  // case file, because the zero words after it end the lock.
  localparam int COUNT_LEAD = 120;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "normal";
    if (!$value$plusargs("hex=%s", hex_path)) $fatal(1, "no +hex");
    if (!$value$plusargs("events=%s", events_path)) $fatal(1, "no +events");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
    void'($value$plusargs("tail=%d", tail_symbols));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("adc_ppm=%d", adc_ppm));
    void'($value$plusargs("stop_shift=%d", stop_shift));
    void'($value$plusargs("osc_ppm=%d", osc_ppm));
    log_file = $fopen(log_path, "w");
    if (log_file == 0) $fatal(1, "cannot write %s", log_path);
    converter_setup();
    read_case();
    read_status_events();
    $fdisplay(log_file, "case %s words %0d", case_name, word_count);

    // power-up
    qspi_cs_n = 1'b0;
    #1 qspi_cs_n = 1'b1;
    #2_000_000 rst_n = 1'b1;
    wait (status[3] === 1'b1);
    #1_000_000;
    // A reduction XOR is unknown when any bit is, and Icarus 13 reports a
    // concatenation of known bits as unknown in $isunknown.
    check("no unknown on control outputs after reset",
          ^{irq, adc_reset, adc_spi_sclk, adc_spi_cs_n, link_frame, link_clk_out, link_data,
            status} !== 1'bx);
    reg_read(A_ID, value);
    check("ID through the pins", value == 32'h444D_5401);
    reg_write(A_CONTROL, 32'd3);
    reg_read(A_CONTROL, value);
    check("CONTROL written", value == 32'd3);
    case_setup();
    for (int i = 0; i < write_word.size(); i++)
      if (write_word[i] == 0) reg_write(write_address[i], write_value[i]);
    train_setup();

    // bring-up
    if (case_name != "not_ready" && case_name != "full_load" && case_name != "train_stuck"
        && case_name != "probe_jump_early") begin
      wait_pass(2);
      if (case_name == "lowpass_stretch") load_whole(1);
      else load_sparse(1);
    end

    // Icarus 13 takes the first item of a case on a string whatever its
    // value, so each item compares the name.
    case (1'b1)
      (case_name == "normal"): begin
        // tap accesses stepped across a pair, early and late columns
        wait_pass(14);
        for (int i = 0; i < 6; i++) begin
          real seen_end;
          seen_end = pair_end;
          while (pair_end == seen_end) @(posedge dut.tone_clk);
          #(real'(i) * 250_000.0);
          tap_access(i % 2 == 0, sweep_tone(i), 48'(i + 1) << 16);
        end

        wait_pass(36);
        tap_access(1'b0, 100, '0);
        tap_access(1'b1, 101, 48'd1 << 18);
        tap_access(1'b0, 101, '0);
      end
      (case_name == "swap"): begin
        wait_pass(30);
        load_sparse(0);
      end
      (case_name == "full_load"): begin
        if (!case_table_given[1]) $fatal(1, "the case writes no table 1");
        wait_pass(10);
        table_entries.delete();
        for (int k = 0; k < 512; k++) table_entries.push_back(case_table[1][k]);
        load_table(1, 0);
        wait_pass(300);
        reg_write(A_CONTROL, 32'd6);
      end
      (case_name == "not_ready"): begin
        wait_pass(36);
        load_sparse(1);
      end
      (case_name == "reset"): begin
        wait_word(int'(reset_word[0]));
        domain_reset(0);
        wait_word(int'(reset_word[0]) + 2600);
        domain_reset(1);
      end
      (case_name == "reset_link"): begin
        wait_pass(16);
        link_reset_alone();
      end
      (case_name == "reset_tone"): begin
        wait_pass(16);
        tone_reset_alone();
      end
      (case_name == "reset_host"): begin
        wait_pass(12);
        qspi_frame_resets();
        wait_word(int'(reset_word[0]));
        board_reset();
      end
      (case_name == "reset_lock"): begin
        wait_word(int'(reset_word[0]));
        sample_reset_alone();
        stale_estimate_reset();
      end
      (case_name == "lowpass_resets" || case_name == "lowpass_acquire"
       || case_name == "lowpass_early_window" || case_name == "lowpass_stretch"):
        for (int i = 0; i < reset_count; i++) begin
          wait_word(int'(reset_word[i]));
          domain_reset(0);
        end
      (case_name == "acquire_10db"):
        for (int i = 0; i < reset_count; i++) begin
          wait_word(int'(reset_word[i]));
          check("short reset from its case word", word_now <= int'(reset_word[i]) + 1);
          short_sample_reset();
        end
      (case_name == "lowpass_peaky_late" || case_name == "lowpass_peaky_early"): begin
        for (int i = 0; i < reset_count; i++) begin
          wait_word(int'(reset_word[i]) - COUNT_LEAD);
          read_sample_counts();
          wait_word(int'(reset_word[i]));
          check("short reset from its case word", word_now <= int'(reset_word[i]) + 1);
          short_sample_reset();
        end
        wait_word(word_count - COUNT_LEAD);
        read_sample_counts();
      end
      (case_name == "monitor_snapshot"): snapshot_case();
      (case_name == "monitor_snr"):      snr_case();
      (case_name == "monitor_prbs"):     prbs_case();
      (case_name == "adc_setup"):        adc_setup_case();
      (case_name == "adc_divider0"):     adc_divider0_case();
      (case_name == "train"):            train_data_case();
      (case_name == "train_offset"):     train_data_case();
      (jump_case()):                     jump_case_setup();
      (case_name == "probe_jump"):       probe_jump_setup();
      (case_name == "probe_jump_early"): probe_jump_early_setup();
      (case_name == "stop_status"):      stop_status_case();
      (case_name == "fit_refused"):      fit_refused_case();
      (case_name == "reset_registers"):  reset_registers_case();
      default: ;
    endcase

    // sync control writes in traffic, each once its word has been driven
    for (int i = 0; i < write_word.size(); i++)
      if (write_word[i] > 0) begin
        wait_word(int'(write_word[i]));
        reg_write(write_address[i], write_value[i]);
      end

    wait (adc_done);
    repeat (tail_symbols) #1_320_000;
    dump_registers();
    check("no unknown on control outputs",
          ^{irq, adc_reset, adc_spi_sclk, adc_spi_cs_n, link_frame, link_clk_out, status} !== 1'bx);
    check("a clock stop was followed by an invalid mark", mark_wait_ps < 0);
    $fdisplay(log_file, "high frame_fifo %0d pairs_held %0d", frame_fifo_high, pairs_held_high);
    $fdisplay(log_file, "done %0d %0d %0d", now_ps(), passed, failed);
    $fclose(log_file);
    $display("%s: testbench %0d passed, %0d failed, %0d link words, %0d frames", case_name,
             passed, failed, rx_words, rx_frames);
    if (failed != 0) $fatal(1, "testbench checks failed");
    $finish;
  end

  // ==========================================================================
  // Invalid mark after a clock stop
  // ==========================================================================
  // Checked here because the stop time is known only to the testbench.
  localparam longint MARK_LIMIT_PS = 2_640_000;

  task automatic mark_seen(input logic [31:0] status_word);
    if (mark_wait_ps >= 0 && !status_word[23]) begin
      $fdisplay(log_file, "mark %0d clock %0d", mark_wait_ps, now_ps() + 1250 - mark_wait_ps);
      check("invalid mark within two symbols of a clock stop",
            now_ps() + 1250 - mark_wait_ps <= MARK_LIMIT_PS);
      mark_wait_ps = -1;
    end
  endtask

  initial begin
    longint limit_us;
    limit_us = default_limit_us();
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1_000_000);
    $display("FAIL %s: time-out", case_name);
    $fatal(1, "time-out");
  end

`include "tb_top_resets.svh"
`include "tb_top_status.svh"

endmodule
