// ==========================================================================
// tb_read_timing.sv  Quad-SPI reads at the protocol's timing limits
// ==========================================================================

`timescale 1ps/1fs

module tb_read_timing;

  // --------------------------------------------------------------------------
  // Host timing, Table 3.2 minimums at 50 MHz
  // --------------------------------------------------------------------------
  localparam realtime SCLK_PERIOD  = 20_000.0;
  localparam realtime CS_SETUP     = 10_000.0;
  localparam realtime CS_HOLD      = 10_000.0;
  localparam realtime CS_GAP       = 20_000.0;
  localparam int      DUMMY_CYCLES = 6;
  localparam realtime READ_WINDOW  = DUMMY_CYCLES * SCLK_PERIOD;

  // The oscillator runs at the slow end of its tolerance, so host_clk is
  // 100 ppm slow as well and the service time is at its longest.
  localparam real     OSC_PPM      = -100.0;
  localparam realtime OSC_HALF     = 20_000.0 / (1.0 + 1.0e-6 * OSC_PPM);

  localparam realtime PHASE_STEP   = 250.0;
  localparam realtime SEARCH_STEP  = 100.0;
  localparam realtime MEASURE_STEP = 1_000.0;
  localparam real     COUNT_SPREAD = 2.0;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ID_ADDR          = 16'h0000;
  localparam logic [15:0] STATUS_ADDR      = 16'h0004;
  localparam logic [15:0] ERROR_ADDR       = 16'h0005;
  localparam logic [15:0] SCRATCH_ADDR     = 16'h0007;
  localparam logic [15:0] LINK_COUNT0_ADDR = 16'h0018;
  localparam logic [15:0] SYNC_TRACK_ADDR  = 16'h0022;
  localparam logic [15:0] DESKEW0_ADDR     = 16'h0030;
  localparam logic [15:0] SNR_CONTROL_ADDR = 16'h0060;

  localparam logic [31:0] ID_VALUE         = 32'h444D_5401;

  // --------------------------------------------------------------------------
  // Board
  // --------------------------------------------------------------------------
  logic        osc_25m = 1'b0;
  logic        adc_dco = 1'b0;
  logic        rst_n = 1'b0;
  logic        qspi_sclk = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  master_io = 4'h0;
  logic        master_drive = 1'b0;
  wire  [3:0]  qspi_io = master_drive ? master_io : 4'bz;
  wire         adc_spi_mosi;
  logic [15:0] adc_data = '0;
  logic        adc_fco = 1'b0;

  logic        link_clk_out, link_frame, irq;
  logic [7:0]  link_data;
  logic        adc_spi_sclk, adc_spi_cs_n, adc_reset;
  logic [3:0]  status;

  always #(OSC_HALF) osc_25m = ~osc_25m;
  always #2500       adc_dco = ~adc_dco;

  pullup (adc_spi_mosi);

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
    .adc_spi_miso (1'b1),
    .adc_reset    (adc_reset),
    .osc_25m      (osc_25m),
    .rst_n        (rst_n),
    .irq          (irq),
    .status       (status)
  );

  // --------------------------------------------------------------------------
  // host_clk edges
  // --------------------------------------------------------------------------
  // The bench reads the PLL output only to place its frames. Every check is
  // made at the pins.
  realtime host_edge   = 0.0;
  realtime host_period = 0.0;

  always @(posedge dut.host_clk) begin
    if (host_edge > 0.0) host_period = $realtime - host_edge;
    host_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Quad-SPI master
  // --------------------------------------------------------------------------
  // One frame at the minimum cs_n times. A read's dummy cycles are spread
  // evenly over window, the time from the edge that samples the last
  // address nibble to the edge that launches the first data nibble. At
  // READ_WINDOW the frame is exactly that of Table 3.2.
  realtime address_phase;

  task automatic frame(input  logic [7:0]  command,
                       input  logic [15:0] address,
                       input  logic [31:0] wdata,
                       input  realtime     window,
                       output logic [31:0] rdata);
    bit             is_read = command == 8'h0B;
    int             edges   = is_read ? 6 + DUMMY_CYCLES + 8 : 14;
    logic [3:0]     nibbles[14];
    realtime        spacing;

    nibbles[0] = command[7:4];
    nibbles[1] = command[3:0];
    for (int i = 0; i < 4; i++) nibbles[2 + i] = address[4*(3 - i) +: 4];
    for (int i = 0; i < 8; i++) nibbles[6 + i] = wdata[4*(7 - i) +: 4];
    rdata = 'x;

    master_io    = nibbles[0];
    master_drive = 1'b1;
    qspi_cs_n    = 1'b0;
    #(CS_SETUP);

    for (int k = 0; k < edges; k++) begin
      if (is_read && k >= 6 + DUMMY_CYCLES) rdata = {rdata[27:0], qspi_io};
      if (k == 5) begin
        address_phase = $realtime - host_edge;
        if (address_phase > host_period - 1.0) address_phase = 0.0;
      end
      qspi_sclk = 1'b1;

      if (k == edges - 1) begin
        #(CS_HOLD);
        qspi_sclk    = 1'b0;
        qspi_cs_n    = 1'b1;
        master_drive = 1'b0;
      end else begin
        spacing = (is_read && k >= 5 && k < 5 + DUMMY_CYCLES) ? window / DUMMY_CYCLES : SCLK_PERIOD;
        #(spacing / 2.0);
        qspi_sclk = 1'b0;
        if (is_read && k >= 5) master_drive = 1'b0;
        else master_io = nibbles[k + 1];
        #(spacing / 2.0);
      end
    end

    #(CS_GAP);
  endtask

  localparam realtime WRITE_FRAME   = CS_SETUP + 13 * SCLK_PERIOD + CS_HOLD + CS_GAP;
  localparam realtime READ_FRAME    = CS_SETUP + (13 + DUMMY_CYCLES) * SCLK_PERIOD + CS_HOLD + CS_GAP;
  localparam realtime ADDRESS_EDGE  = CS_SETUP + 5 * SCLK_PERIOD;

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    frame(8'h02, address, data, READ_WINDOW, unused);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data,
                           input realtime window = READ_WINDOW);
    frame(8'h0B, address, 32'h0, window, data);
  endtask

  // Wait until a frame started now would put the address edge of a frame
  // that begins lead later at phase after a host_clk edge.
  task automatic align(input realtime phase, input realtime lead);
    realtime delay;
    @(posedge dut.host_clk);
    delay = phase - lead;
    while (delay < 0.0) delay += host_period;
    #(delay);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok, input string detail = "");
    if (ok === 1'b1) passed++;
    else begin
      failed++;
      $display("FAIL %s at %.3f us %s", name, $realtime / 1.0e6, detail);
    end
  endtask

  task automatic check_read(input string name, input logic [31:0] data, input logic [31:0] expected);
    check(name, data === expected,
          $sformatf("phase %.3f ns, read %h, expected %h", address_phase / 1000.0, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Sweep sequence
  // --------------------------------------------------------------------------
  // Every frame follows the last at the minimum cs_n gap, and every read
  // word differs from the word of the read before it, so a stale word is
  // always seen. The sequence is run once for each of its reads at each
  // phase, with that read's address edge placed at the phase. The counter
  // reads are judged together after the sweep, because a counter has no
  // single expected value.
  localparam int READS = 8;
  localparam int WRITES_BEFORE[READS] = '{1, 1, 2, 3, 3, 4, 5, 5};

  int          read_index;
  int          aligned_read;
  realtime     aligned_phase;
  logic [31:0] counts[$];
  realtime     count_times[$];
  realtime     count_phases[$];

  function automatic realtime read_lead(input int read);
    return WRITES_BEFORE[read] * WRITE_FRAME + read * READ_FRAME + ADDRESS_EDGE;
  endfunction

  task automatic mark_phase();
    realtime error = address_phase - aligned_phase;
    if (read_index == aligned_read)
      check("aligned read at its phase",
            (error < 10.0 && error > -10.0) || error > host_period - 10.0 || error < 10.0 - host_period,
            $sformatf("read %0d at %.3f ns, placed at %.3f ns", read_index, address_phase / 1000.0,
                      aligned_phase / 1000.0));
    read_index++;
  endtask

  task automatic sweep_sequence(input int seed, input realtime phase, input int aligned);
    logic [31:0] data;
    logic [31:0] scratch_first  = {4'hA, 4'(seed), 24'h5A_C3E1 ^ 24'(seed * 24'h01_0203)};
    logic [31:0] scratch_second = ~scratch_first;
    logic [31:0] track          = {8'h00, 8'(8'h11 + seed), 16'(16'h1000 + seed * 16'h0101)};
    logic [3:0]  deskew_index   = 4'(seed);
    logic [31:0] deskew         = {25'h0, 7'(7'h40 | seed)};
    logic [31:0] period_log2    = {28'h0, 4'(seed % 15 + 1)};
    realtime     count_time;

    read_index    = 0;
    aligned_read  = aligned;
    aligned_phase = phase;
    align(phase, read_lead(aligned));

    write_word(SCRATCH_ADDR, scratch_first);
    read_word(ID_ADDR, data);
    mark_phase();
    check_read("ID", data, ID_VALUE);
    read_word(SCRATCH_ADDR, data);
    mark_phase();
    check_read("SCRATCH after a write", data, scratch_first);

    write_word(SYNC_TRACK_ADDR, track);
    read_word(SYNC_TRACK_ADDR, data);
    mark_phase();
    check_read("SYNC_TRACK after a write", data, track);

    write_word(DESKEW0_ADDR + 16'(deskew_index), deskew);
    read_word(DESKEW0_ADDR + 16'(deskew_index), data);
    mark_phase();
    check_read($sformatf("DESKEW%0d after a write", deskew_index), data, deskew);

    count_time = $realtime;
    read_word(LINK_COUNT0_ADDR, data);
    mark_phase();
    counts.push_back(data);
    count_times.push_back(count_time);
    count_phases.push_back(address_phase);

    write_word(SNR_CONTROL_ADDR, period_log2);
    read_word(SNR_CONTROL_ADDR, data);
    mark_phase();
    check_read("SNR_CONTROL after a write", data, period_log2);

    write_word(SCRATCH_ADDR, scratch_second);
    read_word(SCRATCH_ADDR, data);
    mark_phase();
    check_read("SCRATCH after a second write", data, scratch_second);

    read_word(ERROR_ADDR, data);
    mark_phase();
    check_read("ERROR clear", data, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Service time
  // --------------------------------------------------------------------------
  // The dummy window is shortened below the protocol's until the word
  // goes wrong. The shortest window that still returns ID is the time the
  // read takes through the crossing, found to SEARCH_STEP. SCRATCH is read
  // first, at the full window, so a stale word is never ID.
  task automatic probe(input realtime phase, input realtime window, output bit good);
    logic [31:0] data;
    logic [31:0] pattern = 32'hA5C3_0F96 ^ 32'(int'(window));
    write_word(SCRATCH_ADDR, pattern);
    align(phase, READ_FRAME + ADDRESS_EDGE);
    read_word(SCRATCH_ADDR, data);
    check_read("SCRATCH ahead of a probe", data, pattern);
    read_word(ID_ADDR, data, window);
    good = data === ID_VALUE;
  endtask

  task automatic service_time(input realtime phase, output bit served, output realtime shortest);
    realtime low  = 0.0;
    realtime high = READ_WINDOW;
    bit      good;
    probe(phase, high, good);
    served   = good;
    shortest = high;
    if (!good) return;
    while (high - low > SEARCH_STEP) begin
      realtime middle = low + $floor((high - low) / 2.0 / SEARCH_STEP) * SEARCH_STEP;
      if (middle <= low) middle = low + SEARCH_STEP;
      probe(phase, middle, good);
      if (good) high = middle;
      else low = middle;
    end
    shortest = high;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] data;
  realtime     longest_service;
  realtime     worst_phase;

  initial begin
    int          steps;
    int          wait_steps;
    logic [31:0] identity;
    realtime     shortest;
    bit          served;
    bit          all_served;
    real         rate;
    real         trend;

    // CS starts low for one step so the frame counters see their reset edge
    qspi_cs_n = 1'b0;
    #1 qspi_cs_n = 1'b1;
    #2_000_000 rst_n = 1'b1;

    wait_steps = 0;
    do begin
      #1_000_000;
      wait_steps++;
      read_word(ID_ADDR, identity);
      read_word(STATUS_ADDR, data);
    end while (!(identity === ID_VALUE && data[6:4] === 3'b000) && wait_steps < 50);
    check("port answers and every domain is out of reset", identity === ID_VALUE && data[6:4] === 3'b000,
          $sformatf("ID %h, STATUS %h", identity, data));
    check("host_clk at the slow end of its tolerance",
          host_period > 20_001.0 && host_period < 20_003.0,
          $sformatf("period %.3f ps", host_period));

    // Reads at the protocol's limit
    steps = int'($ceil(host_period / PHASE_STEP));
    for (int step = 0; step < steps; step++)
      for (int read = 0; read < READS; read++)
        sweep_sequence(step * READS + read, step * PHASE_STEP, read);

    // Counter reads against their own trend
    rate = real'(counts[$] - counts[0]) / (count_times[$] - count_times[0]);
    check("LINK_COUNT0 steps forward", counts[$] > counts[0],
          $sformatf("first %h, last %h", counts[0], counts[$]));
    for (int i = 0; i < counts.size(); i++) begin
      trend = real'(counts[0]) + rate * (count_times[i] - count_times[0]);
      check("LINK_COUNT0 on its trend",
            (i == 0 || counts[i] >= counts[i - 1]) && real'(counts[i]) <= trend + COUNT_SPREAD
            && real'(counts[i]) >= trend - COUNT_SPREAD,
            $sformatf("phase %.3f ns, read %h, trend %.1f", count_phases[i] / 1000.0, counts[i], trend));
    end

    // Service time against phase
    longest_service = 0.0;
    worst_phase     = 0.0;
    all_served      = 1'b1;
    $display("phase (ns)  service (ns)  slack (ns)  slack (host_clk cycles)");
    for (realtime phase = 0.0; phase < host_period; phase += MEASURE_STEP) begin
      service_time(phase, served, shortest);
      if (!served) begin
        all_served = 1'b0;
        $display("%10.3f  not served within the protocol's window", address_phase / 1000.0);
        check("ID served within the protocol's window", 1'b0,
              $sformatf("phase %.3f ns", address_phase / 1000.0));
        continue;
      end
      $display("%10.3f  %12.1f  %10.1f  %23.2f", address_phase / 1000.0, shortest / 1000.0,
               (READ_WINDOW - shortest) / 1000.0, (READ_WINDOW - shortest) / host_period);
      if (shortest > longest_service) begin
        longest_service = shortest;
        worst_phase     = address_phase;
      end
    end
    if (all_served)
      $display("worst phase %.3f ns, service %.1f ns of %.1f ns, slack %.1f ns or %.2f host_clk cycles",
               worst_phase / 1000.0, longest_service / 1000.0, READ_WINDOW / 1000.0,
               (READ_WINDOW - longest_service) / 1000.0, (READ_WINDOW - longest_service) / host_period);

    // The read data is stable at most four host_clk periods after the
    // address edge. The search overstates the service time by up to one step.
    check("service time within four host_clk periods",
          all_served && longest_service <= 4.0 * host_period + SEARCH_STEP,
          all_served ? $sformatf("%.3f ns", longest_service / 1000.0) : "not served at every phase");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "read timing testbench failed");
    $finish;
  end

  initial begin
    #10_000_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
