// ==========================================================================
// tb_top_monitor.svh  Monitor and ADC setup cases of the top testbench
// ==========================================================================

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [15:0] A_SPI_CONTROL  = 16'h0040;
  localparam logic [15:0] A_SPI_WDATA    = 16'h0041;
  localparam logic [15:0] A_SPI_RDATA    = 16'h0042;
  localparam logic [15:0] A_SNR_CONTROL  = 16'h0060;
  localparam logic [15:0] A_SNR_STATUS   = 16'h0061;
  localparam logic [15:0] A_PRBS_CONTROL = 16'h0070;
  localparam logic [15:0] A_PRBS_STATUS  = 16'h0071;
  localparam logic [15:0] A_PRBS_BITS_LO = 16'h0072;
  localparam logic [15:0] A_PRBS_BITS_HI = 16'h0073;
  localparam logic [15:0] A_PRBS_ERRORS  = 16'h0074;
  localparam logic [15:0] A_SNAP_CONTROL = 16'h0080;
  localparam logic [15:0] A_SNAP_STATUS  = 16'h0081;
  localparam logic [15:0] A_SNAP_RDATA   = 16'h0082;
  localparam logic [15:0] A_SNAP_WINDOW  = 16'h8000;

  localparam logic [15:0] TONE_SNR       = 16'h0800;

  // ==========================================================================
  // Case settings
  // ==========================================================================
  localparam int SNAP_PASS     = 6;
  localparam int SNAP_WORDS    = 4096;
  localparam int SNR_LOG2      = 2;
  localparam int SNR_TRAFFIC   = 32;
  localparam int PRBS_GAP      = 40;
  localparam int QUIET_SYMBOLS = 10;

  // The snapshot read-out alone takes about 3.7 ms of host frames.
  function automatic longint default_limit_us();
    string name;
    if ($value$plusargs("case=%s", name) && name == "monitor_snapshot") return 8000;
    return 2000;
  endfunction

  // Settings that must be in place before the first data pass
  task automatic case_setup();
    logic [31:0] data;
    if (case_name == "monitor_snr") begin
      reg_write(A_SNR_CONTROL, SNR_LOG2);
      reg_read(A_SNR_CONTROL, data);
      check("SNR period written", data == SNR_LOG2);
    end
  endtask

  // Traffic has ended and the lane has stopped passing symbols.
  task automatic wait_quiet();
    wait (adc_done);
    #(QUIET_SYMBOLS * 1_320_000);
  endtask

  // ==========================================================================
  // Snapshot
  // ==========================================================================
  // Each window read returns the result of the read before it, so every
  // value is logged against the address of the previous read.
  task automatic snapshot_read(input logic [15:0] item, inout int previous);
    logic [31:0] data;
    reg_read(A_SNAP_WINDOW + item, data);
    if (previous >= 0) $fdisplay(log_file, "snap %04x %08x", previous, data);
    previous = int'(item);
  endtask

  task automatic snapshot_case();
    logic [31:0] data, snap_status;
    int          polls, previous;

    wait_pass(SNAP_PASS);
    reg_write(A_SNAP_CONTROL, 32'd1);
    reg_read(A_SNAP_STATUS, snap_status);
    check("snapshot armed after the start", snap_status[0] && !snap_status[1]);

    // a window read while the capture runs
    reg_read(A_SNAP_WINDOW, data);
    reg_read(A_SNAP_STATUS, snap_status);
    check("window read refused during the capture", snap_status[3]);
    reg_read(A_SNAP_RDATA, data);
    check("refused window read returns zero", data == 0);

    polls = 0;
    do begin
      #2_000_000;
      reg_read(A_SNAP_STATUS, snap_status);
      polls++;
    end while (!snap_status[1] && polls < 40);
    check("snapshot complete", snap_status[1] && !snap_status[0]);
    $fdisplay(log_file, "snapdone %0d", now_ps());

    // words, window records, tag records, counts
    previous = -1;
    for (int i = 0; i < 2 * SNAP_WORDS; i++) snapshot_read(16'(i), previous);
    for (int i = 0; i < 64; i++) snapshot_read(16'h2000 + 16'(i), previous);
    for (int i = 0; i < 64; i++) snapshot_read(16'h2080 + 16'(i), previous);
    snapshot_read(16'h20C0, previous);
    reg_read(A_SNAP_RDATA, data);
    $fdisplay(log_file, "snap %04x %08x", previous, data);

    reg_read(A_SNAP_STATUS, snap_status);
    check("no window read refused in the read-out", !snap_status[3] && !snap_status[2]);
    check("snapshot still held after the read-out", snap_status[1]);
  endtask

  // ==========================================================================
  // SNR memory
  // ==========================================================================
  task automatic snr_read(input int tone);
    logic [31:0] mem_status, low, high;
    reg_write(A_MEM_ADDR, 32'(TONE_SNR + 16'(tone)));
    reg_write(A_MEM_CMD, 32'd1);
    mem_wait(mem_status);
    check("SNR read not refused", !mem_status[2]);
    reg_read(A_MEM_RLO, low);
    reg_read(A_MEM_RHI, high);
    $fdisplay(log_file, "snr %0d %0d %04x%08x", now_ps(), tone, high[15:0], low);
  endtask

  task automatic snr_case();
    logic [31:0] data, mem_status;

    // tones spread over the band while the banks swap
    wait_pass(SNR_TRAFFIC);
    for (int i = 0; i < 24; i++) snr_read((i * 83 + 5) % 512);

    // every tone of the last period, the zero range and a write without effect
    wait_quiet();
    reg_read(A_SNR_STATUS, data);
    $fdisplay(log_file, "snrperiods %0d %0d", now_ps(), data);
    for (int k = 0; k < 512; k++) snr_read(k);
    snr_read(16'h0200);
    snr_read(16'h03FF);
    reg_write(A_MEM_ADDR, 32'(TONE_SNR + 16'd7));
    reg_write(A_MEM_WLO, 32'h1234_5678);
    reg_write(A_MEM_WHI, 32'h0000_9ABC);
    reg_write(A_MEM_CMD, 32'd2);
    mem_wait(mem_status);
    snr_read(7);
  endtask

  // ==========================================================================
  // PRBS counters
  // ==========================================================================
  // A copy taken between pairs holds the counts of whole passes. The write
  // is held before its last nibble and released PRBS_GAP tone cycles after
  // the last column of a pair, when every entry of that pair has been
  // counted. The next pass may have started by then, but its first entry
  // is counted later, because the loaded tones start at column 16.
  task automatic prbs_copy(input logic [1:0] command, input bit in_gap);
    logic [31:0] prbs_status, low, high, errors;
    real         seen_end, toggle_at;
    int          last, polls;

    if (in_gap) begin
      frame_head(8'h02, A_PRBS_CONTROL);
      for (int i = 7; i >= 1; i--) sclk_cycle(4'h0);
      master_io = {2'b00, command};
      seen_end = pair_end;
      while (pair_end == seen_end) @(posedge dut.tone_clk);
      last = pass_last;
      toggle_at = pair_end + real'(PRBS_GAP) * tone_period - 2.5 * host_period;
      #(toggle_at - $realtime) qspi_sclk = 1'b1;
      #SCLK_HALF qspi_sclk = 1'b0;
      frame_end();
      $fdisplay(log_file, "hwrite %0d %04x %08x", now_ps(), A_PRBS_CONTROL, command);
    end else begin
      last = pass_last;
      toggle_at = $realtime;
      reg_write(A_PRBS_CONTROL, 32'(command));
    end

    polls = 0;
    do begin
      reg_read(A_PRBS_STATUS, prbs_status);
      polls++;
    end while (prbs_status[2] && polls < 20);
    check("PRBS copy returned", !prbs_status[2] && prbs_status[1]);
    reg_read(A_PRBS_BITS_LO, low);
    reg_read(A_PRBS_BITS_HI, high);
    reg_read(A_PRBS_ERRORS, errors);
    $fdisplay(log_file, "prbs %0d %0d %0d %0d %04x%08x %0d %0d %0d", now_ps(), command, last,
              longint'(toggle_at), high[15:0], low, errors, prbs_status[31:16], prbs_status[0]);
  endtask

  task automatic prbs_case();
    wait_pass(34);
    prbs_copy(2'b01, 1'b1);
    wait_pass(46);
    prbs_copy(2'b11, 1'b1);
    wait_quiet();
    prbs_copy(2'b01, 1'b0);
  endtask

