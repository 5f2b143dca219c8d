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
    if (name == "train" || name == "train_stuck") return 6000;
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

  // ==========================================================================
  // ADC register port model
  // ==========================================================================
  // The ADC takes a read flag, an address and 8 data bits, most significant
  // bit first. It drives the data of a read on adc_spi_miso in 4-wire mode
  // and on adc_spi_mosi in 3-wire mode, changing it on the falling SCLK
  // edge. The testbench sets the frame length and wiring it expects.
  logic [7:0]  adc_registers [256];
  int          adc_frame_bits = 24;
  bit          adc_three_wire = 1'b0;
  logic        adc_miso_drive = 1'b0, adc_miso_level = 1'b1;
  logic        adc_sdio_drive = 1'b0, adc_sdio_level = 1'b1;

  assign adc_spi_miso = adc_miso_drive ? adc_miso_level : 1'bz;
  assign adc_spi_mosi = adc_sdio_drive ? adc_sdio_level : 1'bz;

  // Frame record, judged by the host task after the frame
  int          adc_frames = 0;
  int          adc_edges = 0;
  logic [31:0] adc_received = '0;
  logic [31:0] adc_sampled = '0;
  real         adc_rise = 0.0, adc_fall = 0.0, adc_mosi_change = 0.0;
  real         adc_phase_min, adc_phase_max, adc_setup_min;
  bit          adc_mode_fault = 1'b0, adc_release_fault = 1'b0;
  bit          adc_read_frame = 1'b0;
  logic [7:0]  adc_read_value;

  initial begin
    for (int i = 0; i < 256; i++) adc_registers[i] = 8'(i * 37 + 11);
    adc_registers[8'h14] = 8'h00;
    converter_registers();
  end

  // The converter sends its pattern while register 0x14 holds 0x01.
  task automatic converter_registers();
    if (converter_pattern != (adc_registers[8'h14] == 8'h01))
      $fdisplay(log_file, "converter %0d %0d", now_ps(), adc_registers[8'h14] == 8'h01);
    converter_pattern = adc_registers[8'h14] == 8'h01;
    pattern_word[0]   = adc_registers[8'h15];
    pattern_word[1]   = adc_registers[8'h16];
  endtask

  task automatic adc_clock_phase(input real length);
    if (length < adc_phase_min) adc_phase_min = length;
    if (length > adc_phase_max) adc_phase_max = length;
  endtask

  function automatic int adc_register(input logic [31:0] address_bits);
    return int'(address_bits & ((32'd1 << (adc_frame_bits - 9)) - 1)) % 256;
  endfunction

  always @(negedge adc_spi_cs_n) begin
    adc_edges         = 0;
    adc_received      = '0;
    adc_fall          = $realtime;
    adc_phase_min     = 1.0e12;
    adc_phase_max     = 0.0;
    adc_setup_min     = 1.0e12;
    adc_mode_fault    = adc_spi_sclk !== 1'b0;
    adc_release_fault = 1'b0;
    adc_read_frame    = 1'b0;
  end

  always @(adc_spi_mosi) begin
    adc_mosi_change = $realtime;
    if (!adc_spi_cs_n && adc_spi_sclk) adc_mode_fault = 1'b1;
  end

  always @(posedge adc_spi_sclk) if (!adc_spi_cs_n) begin
    adc_clock_phase($realtime - adc_fall);
    adc_rise = $realtime;
    if (!adc_sdio_drive && $realtime - adc_mosi_change < adc_setup_min)
      adc_setup_min = $realtime - adc_mosi_change;
    adc_received = {adc_received[30:0], adc_spi_mosi === 1'b1};
    adc_sampled  = {adc_sampled[30:0], (adc_three_wire ? adc_spi_mosi : adc_spi_miso) === 1'b1};
    adc_edges++;
  end

  // A read drives its data from the falling edge after the last address
  // bit. In 3-wire mode the master must have let the line go at that edge,
  // so the pull-up shows for a moment before the ADC drives. The data
  // field of a read frame is zero, so a master still driving shows a 0.
  always @(negedge adc_spi_sclk) if (!adc_spi_cs_n) begin
    adc_clock_phase($realtime - adc_rise);
    adc_fall = $realtime;
    if (adc_edges == adc_frame_bits - 8) begin
      adc_read_frame = adc_received[adc_frame_bits - 9];
      adc_read_value = adc_registers[adc_register(adc_received)];
      if (adc_read_frame && adc_three_wire) begin
        #1000;
        if (adc_spi_mosi !== 1'b1) adc_release_fault = 1'b1;
      end
    end
    if (adc_read_frame && adc_edges >= adc_frame_bits - 8 && adc_edges < adc_frame_bits) begin
      if (adc_three_wire) begin
        adc_sdio_level = adc_read_value[adc_frame_bits - 1 - adc_edges];
        adc_sdio_drive = 1'b1;
      end else begin
        adc_miso_level = adc_read_value[adc_frame_bits - 1 - adc_edges];
        adc_miso_drive = 1'b1;
      end
    end
  end

  always @(posedge adc_spi_cs_n) begin
    adc_sdio_drive = 1'b0;
    adc_miso_drive = 1'b0;
    if (adc_edges > 0) begin
      adc_clock_phase($realtime - adc_fall);
      if (adc_spi_sclk !== 1'b0) adc_mode_fault = 1'b1;
      if (adc_edges == adc_frame_bits && !adc_received[adc_frame_bits - 1]) begin
        adc_registers[adc_register(adc_received >> 8)] = adc_received[7:0];
        converter_registers();
      end
    end
    adc_frames++;
  end

  // ==========================================================================
  // ADC setup through the host port
  // ==========================================================================
  // One frame of the given form, judged at the pins. divider 0 is written
  // as it stands, and its frame, if any, must not run faster than
  // divider 1.
  task automatic adc_transfer(input bit three_wire, input int bits, input int divider,
                              input bit read, input int address, input logic [7:0] data,
                              input bit reset_level, input bit restart);
    logic [31:0] frame, control, value, rdata;
    int          frames_before, polls;
    bit          busy_seen;
    real         half;

    frame = (32'(read) << (bits - 1)) | (32'(address) << 8) | (read ? 32'd0 : 32'(data));
    frame = frame << (32 - bits);
    control = {4'd0, 4'(divider), 3'd0, 5'(three_wire && read ? bits - 8 : 0), 3'd0, 5'(bits - 1),
               5'd0, reset_level, three_wire, 1'b1};
    adc_frame_bits = bits;
    adc_three_wire = three_wire;
    frames_before  = adc_frames;

    reg_write(A_SPI_WDATA, frame);
    reg_write(A_SPI_CONTROL, control);
    if (restart) reg_write(A_SPI_CONTROL, control);
    polls = 0;
    busy_seen = 1'b0;
    do begin
      reg_read(A_SPI_CONTROL, value);
      busy_seen |= value[0];
      polls++;
    end while (value[0] && polls < 200);
    reg_read(A_SPI_RDATA, rdata);
    $fdisplay(log_file, "spi %0d %0d %0d %0d %0d %02x %02x %08x %08x %0d %0d %0d", now_ps(),
              three_wire, bits, divider, read, address, data, frame, rdata, adc_frames - frames_before,
              longint'(adc_phase_min), longint'(adc_phase_max));

    half = real'(divider + 1) * host_period;
    if (divider == 0) begin
      check("ADC setup SCLK no faster than divider 1",
            adc_frames == frames_before || adc_phase_min > 2.0 * host_period * 0.99);
      return;
    end
    check("ADC setup frame started and finished", busy_seen && !value[0]);
    check("ADC setup one frame per start", adc_frames == frames_before + 1);
    check("ADC setup frame length", adc_edges == bits);
    check("ADC setup bits sent most significant first",
          three_wire && read ? adc_received >> 8 == frame >> (40 - bits)
                             : adc_received == frame >> (32 - bits));
    check("ADC setup mode 0 edges", !adc_mode_fault && adc_setup_min > half - 1000.0);
    check("ADC setup SCLK half period at the divider",
          adc_phase_min > 0.995 * half && adc_phase_max < 1.005 * half);
    check("ADC setup adc_reset level", adc_reset === reset_level);
    check("ADC setup sampled bits in SPI_RDATA", ((rdata ^ adc_sampled) & ((32'd1 << bits) - 1)) == 0);
    if (three_wire && read) check("ADC setup 3-wire line turned round", !adc_release_fault);
    if (read) check("ADC setup register read back", rdata[7:0] == adc_registers[address % 256]);
  endtask

  task automatic adc_reset_level(input bit level);
    logic [31:0] value;
    reg_write(A_SPI_CONTROL, 32'h0400_1700 | (32'(level) << 2));
    #100_000;
    reg_read(A_SPI_CONTROL, value);
    check("adc_reset follows SPI_CONTROL", adc_reset === level && value[2] == level);
  endtask

  task automatic adc_setup_case();
    logic [31:0] value;

    reg_read(A_SPI_CONTROL, value);
    check("SPI_CONTROL reset value", value == 32'h0400_1700);
    reg_read(A_SPI_RDATA, value);
    check("SPI_RDATA reset value", value == 32'h0000_0000);
    check("adc_reset low after reset", adc_reset === 1'b0);
    adc_reset_level(1'b1);
    adc_reset_level(1'b0);

    // 4-wire and 3-wire writes and read-backs at several dividers
    adc_transfer(1'b0, 24, 4,  1'b0, 16'h0014, 8'h5A, 1'b0, 1'b0);
    adc_transfer(1'b0, 24, 4,  1'b1, 16'h0014, 8'h00, 1'b0, 1'b0);
    adc_transfer(1'b1, 24, 1,  1'b0, 16'h0021, 8'hC3, 1'b0, 1'b0);
    adc_transfer(1'b1, 24, 1,  1'b1, 16'h0021, 8'h00, 1'b0, 1'b0);
    adc_transfer(1'b1, 24, 15, 1'b1, 16'h0014, 8'h00, 1'b0, 1'b0);

    // other frame lengths, adc_reset held high through a frame
    adc_transfer(1'b0, 16, 2,  1'b0, 16'h0005, 8'h81, 1'b1, 1'b0);
    adc_transfer(1'b0, 16, 2,  1'b1, 16'h0005, 8'h00, 1'b1, 1'b0);
    adc_transfer(1'b1, 32, 3,  1'b1, 16'h0021, 8'h00, 1'b0, 1'b0);

    // a second start while the frame runs is ignored
    adc_transfer(1'b0, 24, 6,  1'b0, 16'h0030, 8'h66, 1'b0, 1'b1);
    adc_transfer(1'b0, 24, 6,  1'b1, 16'h0030, 8'h00, 1'b0, 1'b0);
  endtask

  // The interface document asks for a divider of at least 1 and states no
  // outcome for 0, so only the SCLK rate is judged.
  task automatic adc_divider0_case();
    adc_transfer(1'b0, 24, 0, 1'b0, 16'h0040, 8'h99, 1'b0, 1'b0);
    adc_transfer(1'b0, 24, 4, 1'b1, 16'h0014, 8'h00, 1'b0, 1'b0);
  endtask
