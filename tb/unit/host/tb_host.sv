// ==========================================================================
// tb_host.sv  Host port testbench with quad-SPI master model
// ==========================================================================

`timescale 1ns/1ps

module tb_host;

  // --------------------------------------------------------------------------
  // Clocks, asynchronous to each other
  // --------------------------------------------------------------------------
  logic host_clk = 1'b0;
  logic tone_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic link_clk = 1'b0;
  logic por = 1'b1;
  real  host_half = 10.0;

  always #(host_half) host_clk = ~host_clk;
  always #6.6667 tone_clk   = ~tone_clk;
  always #5.013  sample_clk = ~sample_clk;
  always #4.987  link_clk   = ~link_clk;

  logic host_rst;

  reset_sync host_reset (
    .clk  (host_clk),
    .arst (por),
    .rst  (host_rst)
  );

  // --------------------------------------------------------------------------
  // Device under test and domain resets
  // --------------------------------------------------------------------------
  logic        qspi_sclk = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  master_io = 4'h0;
  logic [3:0]  qspi_io_out;
  logic        qspi_io_oe;

  logic        adc_spi_sclk, adc_spi_cs_n, adc_spi_mosi_out, adc_spi_mosi_oe;
  logic        adc_spi_miso;
  logic        adc_reset, irq;
  logic        adc_sdio_drive = 1'b0;
  logic        adc_sdio_value = 1'b0;

  logic [3:0]  mu_shift;
  logic        freeze;
  logic [1:0]  table_ready;
  logic        reset_sample, reset_tone, reset_link;
  logic [8*32-1:0] sync_control;
  logic [16*7-1:0] delay_set;
  logic        tone_written, sample_written;

  logic        sample_rst, tone_rst, link_rst;
  logic        sample_down, tone_down, link_down;

  logic        adc_clock_good = 1'b1;
  logic        aligned = 1'b1;
  logic        sym_lock = 1'b1;
  logic        table_in_use = 1'b0;
  logic        train_done = 1'b0;
  logic [31:0] train_status = '0;
  logic        buffer_overflow;
  logic        table_not_ready;
  logic [31:0] host_counter = '0;
  logic [31:0] tone_counter;
  logic [31:0] link_counter;

  logic        hreq_valid, hreq_ready, hreq_write;
  logic [15:0] hreq_addr;
  logic [47:0] hreq_wdata;
  logic        hrsp_valid;
  logic [47:0] hrsp_rdata;
  logic [31:0] hrsp_symbol;

  wire adc_spi_mosi_in = adc_spi_mosi_oe ? adc_spi_mosi_out :
                         adc_sdio_drive  ? adc_sdio_value   : 1'b0;

  domain_reset sample_reset (.clk(sample_clk), .arst(por), .hold(reset_sample),
                             .host_clk(host_clk), .host_rst(host_rst),
                             .rst(sample_rst), .rst_copy(), .down(sample_down));
  logic tone_outage = 1'b0;

  domain_reset tone_reset   (.clk(tone_clk), .arst(por || tone_outage), .hold(reset_tone),
                             .host_clk(host_clk), .host_rst(host_rst),
                             .rst(tone_rst), .rst_copy(), .down(tone_down));
  domain_reset link_reset   (.clk(link_clk), .arst(por), .hold(reset_link),
                             .host_clk(host_clk), .host_rst(host_rst),
                             .rst(link_rst), .rst_copy(), .down(link_down));

  // --------------------------------------------------------------------------
  // Unit on the shared register bus
  // --------------------------------------------------------------------------
  // It stands in for the monitor at 0x0060 to 0x006F. Its hit and word are
  // registered from bus_addr, and it refuses while the tone domain is down.
  logic [15:0] bus_addr;
  logic        unit_hit;
  logic [31:0] unit_word;

  always_ff @(posedge host_clk) begin
    unit_hit  <= bus_addr[15:4] == 12'h006;
    unit_word <= bus_addr[15:4] == 12'h006 ? {16'hC0DE, bus_addr} : 32'd0;
  end

  wire unit_refused = unit_hit && tone_down;

  host_port dut (
    .host_clk                (host_clk),
    .host_rst                (host_rst),
    .qspi_sclk               (qspi_sclk),
    .qspi_cs_n               (qspi_cs_n),
    .qspi_io_in              (master_io),
    .qspi_io_out             (qspi_io_out),
    .qspi_io_oe              (qspi_io_oe),
    .adc_spi_sclk            (adc_spi_sclk),
    .adc_spi_cs_n            (adc_spi_cs_n),
    .adc_spi_mosi_out        (adc_spi_mosi_out),
    .adc_spi_mosi_oe         (adc_spi_mosi_oe),
    .adc_spi_mosi_in         (adc_spi_mosi_in),
    .adc_spi_miso            (adc_spi_miso),
    .adc_reset               (adc_reset),
    .irq                     (irq),
    .mu_shift                (mu_shift),
    .freeze                  (freeze),
    .table_ready             (table_ready),
    .reset_sample            (reset_sample),
    .reset_tone              (reset_tone),
    .reset_link              (reset_link),
    .sync_control            (sync_control),
    .delay_set               (delay_set),
    .tone_controls_written   (tone_written),
    .sample_controls_written (sample_written),
    .sample_down             (sample_down),
    .tone_down               (tone_down),
    .link_down               (link_down),
    .adc_clock_good          (adc_clock_good),
    .aligned                 (aligned),
    .sym_lock                (sym_lock),
    .table_in_use            (table_in_use),
    .train_done              (train_done),
    .train_status            (train_status),
    .buffer_overflow         (buffer_overflow),
    .table_not_ready         (table_not_ready),
    .bus_valid               (),
    .bus_write               (),
    .bus_addr                (bus_addr),
    .bus_wdata               (),
    .unit_hit                (unit_hit),
    .unit_refused            (unit_refused),
    .unit_rdata              (unit_refused ? 32'd0 : unit_word),
    .sample_counters         ({96'd0, host_counter}),
    .tone_counters           ({96'd0, tone_counter}),
    .link_counters           ({96'd0, link_counter}),
    .tone_clk                (tone_clk),
    .tone_rst                (tone_rst),
    .hreq_valid              (hreq_valid),
    .hreq_ready              (hreq_ready),
    .hreq_write              (hreq_write),
    .hreq_addr               (hreq_addr),
    .hreq_wdata              (hreq_wdata),
    .hrsp_valid              (hrsp_valid),
    .hrsp_rdata              (hrsp_rdata),
    .hrsp_symbol             (hrsp_symbol)
  );

  // --------------------------------------------------------------------------
  // Events of the other domains, carried as at the top level
  // --------------------------------------------------------------------------
  logic overflow_event  = 1'b0;
  logic not_ready_event = 1'b0;
  int   overflow_pulses  = 0;
  int   not_ready_pulses = 0;

  cdc_pulse overflow_pulse (
    .src_clk   (sample_clk),
    .src_pulse (overflow_event),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_pulse (buffer_overflow)
  );

  cdc_pulse not_ready_pulse (
    .src_clk   (tone_clk),
    .src_pulse (not_ready_event),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_pulse (table_not_ready)
  );

  int sample_loads = 0;

  always @(posedge host_clk) begin
    if (sample_written)  sample_loads++;
    if (buffer_overflow) overflow_pulses++;
    if (table_not_ready) not_ready_pulses++;
  end

  // --------------------------------------------------------------------------
  // Control words into their domains
  // --------------------------------------------------------------------------
  logic [6:0]           tone_word;
  logic [8*32+16*7-1:0] sample_word;

  cdc_word #(.WIDTH(7), .RESET_VALUE(7'b01_0_0110)) tone_controls (
    .src_clk  (host_clk),
    .src_rst  (host_rst),
    .src_load (tone_written),
    .src_data ({table_ready, freeze, mu_shift}),
    .dst_clk  (tone_clk),
    .dst_data (tone_word),
    .dst_load ()
  );

  cdc_word #(.WIDTH(8*32 + 16*7)) sample_controls (
    .src_clk  (host_clk),
    .src_rst  (host_rst),
    .src_load (sample_written),
    .src_data ({sync_control, delay_set}),
    .dst_clk  (sample_clk),
    .dst_data (sample_word),
    .dst_load ()
  );

  cdc_word_check #(.NAME("tone controls"), .WIDTH(7), .BOUND(18)) tone_word_check (
    .src_clk   (host_clk),
    .src_rst   (host_rst),
    .src_value ({table_ready, freeze, mu_shift}),
    .dst_clk   (tone_clk),
    .dst_value (tone_word)
  );

  cdc_word_check #(.NAME("sample controls"), .WIDTH(8*32 + 16*7), .BOUND(20)) sample_word_check (
    .src_clk   (host_clk),
    .src_rst   (host_rst),
    .src_value ({sync_control, delay_set}),
    .dst_clk   (sample_clk),
    .dst_value (sample_word)
  );

  // --------------------------------------------------------------------------
  // Counters of the other domains
  // --------------------------------------------------------------------------
  logic [31:0] tone_count_raw;
  logic [31:0] link_count_raw;

  always_ff @(posedge tone_clk) tone_count_raw <= tone_rst ? '0 : tone_count_raw + 1'b1;
  always_ff @(posedge link_clk) link_count_raw <= link_rst ? '0 : link_count_raw + 1'b1;

  cdc_gray #(.WIDTH(32)) tone_gray (.src_clk(tone_clk), .src_rst(tone_rst), .src_count(tone_count_raw),
                                    .dst_clk(host_clk), .dst_rst(host_rst), .dst_count(tone_counter));
  cdc_gray #(.WIDTH(32)) link_gray (.src_clk(link_clk), .src_rst(link_rst), .src_count(link_count_raw),
                                    .dst_clk(host_clk), .dst_rst(host_rst), .dst_count(link_counter));

  // --------------------------------------------------------------------------
  // Tone-domain memory model
  // --------------------------------------------------------------------------
  logic [47:0] tone_mem [0:4095];
  int          exec_count [0:4095];
  logic        accepted [0:4095];
  logic        after_release [0:4095];
  logic        outage_seen = 1'b0;
  int          service_delay = 4;
  int          executed = 0;
  logic [31:0] pass_number = 32'd100;
  int          wait_count;
  logic        pending;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [47:0] pending_data;

  assign hreq_ready = hreq_valid && !pending;

  always_ff @(posedge tone_clk) begin
    hrsp_valid <= 1'b0;
    if (tone_rst) begin
      pending    <= 1'b0;
      wait_count <= 0;
    end else begin
      pass_number <= pass_number + 1'b1;
      if (hreq_valid && hreq_ready) begin
        pending       <= 1'b1;
        pending_write <= hreq_write;
        pending_addr  <= hreq_addr;
        pending_data  <= hreq_wdata;
        wait_count    <= service_delay;
      end else if (pending) begin
        if (wait_count > 0) begin
          wait_count <= wait_count - 1;
        end else begin
          pending     <= 1'b0;
          hrsp_valid  <= 1'b1;
          hrsp_symbol <= pass_number;
          hrsp_rdata  <= tone_mem[pending_addr[11:0]];
          if (pending_write) tone_mem[pending_addr[11:0]] <= pending_data;
          exec_count[pending_addr[11:0]] <= exec_count[pending_addr[11:0]] + 1;
          executed    <= executed + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // ADC setup SPI slave model
  // --------------------------------------------------------------------------
  logic [31:0] adc_captured;
  logic [31:0] adc_reply = 32'hC35A_F00F;
  int          adc_bit;

  always @(negedge adc_spi_cs_n) begin
    adc_captured = '0;
    adc_bit = 0;
  end

  always @(negedge adc_spi_sclk) if (!adc_spi_cs_n) adc_bit = adc_bit + 1;

  always @(posedge adc_spi_sclk) if (!adc_spi_cs_n) begin
    adc_captured = {adc_captured[30:0], adc_spi_mosi_in};
  end

  assign adc_spi_miso = adc_reply[31 - (adc_bit % 32)];

  realtime sclk_rise = 0.0;
  realtime sclk_period = 0.0;

  always @(posedge adc_spi_sclk) begin
    sclk_period = $realtime - sclk_rise;
    sclk_rise   = $realtime;
  end

  always @(*) begin
    adc_sdio_drive = !adc_spi_cs_n && !adc_spi_mosi_oe;
    adc_sdio_value = adc_reply[31 - (adc_bit % 32)];
  end

  // --------------------------------------------------------------------------
  // Quad-SPI master model
  // --------------------------------------------------------------------------
  real sclk_half = 10.0;

  // Read nibbles must change just after the rising edge ahead of their own.
  logic [3:0] ahead;
  int         launch_errors = 0;

  task automatic sclk_cycle(input logic [3:0] nibble);
    master_io = nibble;
    #(sclk_half);
    qspi_sclk = 1'b1;
    #(sclk_half);
    qspi_sclk = 1'b0;
  endtask

  task automatic start_frame(input logic [7:0] command, input logic [15:0] address);
    #($urandom_range(0, 40));
    qspi_cs_n = 1'b0;
    sclk_cycle(command[7:4]);
    sclk_cycle(command[3:0]);
    for (int i = 3; i >= 0; i--) sclk_cycle(address[4*i +: 4]);
  endtask

  task automatic end_frame;
    #(sclk_half);
    qspi_cs_n = 1'b1;
    #(2 * sclk_half);
  endtask

  task automatic send_word(input logic [31:0] data);
    for (int i = 7; i >= 0; i--) sclk_cycle(data[4*i +: 4]);
  endtask

  task automatic qspi_write(input logic [15:0] address, input logic [31:0] data);
    start_frame(8'h02, address);
    send_word(data);
    end_frame();
  endtask

  logic [31:0] words [0:511];

  task automatic qspi_burst(input logic [15:0] address, input int count);
    start_frame(8'h32, address);
    for (int n = 0; n < count; n++) send_word(words[n]);
    end_frame();
  endtask

  task automatic qspi_read(input logic [15:0] address, output logic [31:0] data);
    start_frame(8'h0B, address);
    for (int i = 0; i < 6; i++) sclk_cycle(4'h0);
    data = '0;
    for (int i = 0; i < 8; i++) begin
      master_io = 4'h0;
      #(sclk_half);
      if (!qspi_io_oe) data = 32'hDEAD_BEEF;
      else             data = {data[27:0], qspi_io_out};
      if (i > 0 && qspi_io_out !== ahead) launch_errors++;
      qspi_sclk = 1'b1;
      #1 ahead = qspi_io_out;
      #(sclk_half - 1);
      qspi_sclk = 1'b0;
    end
    end_frame();
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0.1f ns", name, $realtime);
    end
  endtask

  task automatic expect_read(input string name, input logic [15:0] address,
                             input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    qspi_read(address, data);
    if ((data & mask) !== (value & mask))
      $display("     %s: read 0x%08x, expected 0x%08x under 0x%08x", name, data, value, mask);
    check(name, (data & mask) === (value & mask));
  endtask

  // --------------------------------------------------------------------------
  // Control word with its receiving clock stopped after the acknowledge
  // --------------------------------------------------------------------------
  // A second write waits in the source while the receiving clock stops for
  // stop_ns just after the edge that toggles the acknowledge. A load must
  // take the hold word only once it has stood for the held-bus bound of the
  // sample controls (20 ns), or some bits may be taken before the change.
  localparam real HOLD_BOUND_NS = 20.0;

  logic        stop_clk = 1'b0;
  real         stop_ns = 0.0;
  real         stop_length = 0.0;
  logic        stop_armed = 1'b0;
  logic        stop_load = 1'b0;
  logic [15:0] stop_value = 16'h0000;
  logic [15:0] stop_word;
  realtime     stop_hold_at = 0.0;
  int          stop_early = 0;

  cdc_word #(.WIDTH(16)) stopped_controls (
    .src_clk  (host_clk),
    .src_rst  (host_rst),
    .src_load (stop_load),
    .src_data (stop_value),
    .dst_clk  (stop_clk),
    .dst_data (stop_word),
    .dst_load ()
  );

  initial forever begin
    #5.0 stop_clk = 1'b1;
    #5.0 stop_clk = 1'b0;
    if (stop_ns > 0.0) begin
      #(stop_ns);
      stop_ns = 0.0;
    end
  end

  always @(stopped_controls.hold) stop_hold_at = $realtime;

  always @(posedge stop_clk) begin
    logic        acknowledge_before;
    logic [15:0] word_before;
    realtime     hold_age;
    acknowledge_before = stopped_controls.acknowledge;
    word_before        = stop_word;
    hold_age           = $realtime - stop_hold_at;
    #0.1;
    if (stop_word !== word_before && hold_age < HOLD_BOUND_NS) begin
      stop_early++;
      if (stop_early <= 4)
        $display("     word 0x%04x loaded %0.1f ns after the hold word changed",
                 stop_word, hold_age);
    end
    if (stop_armed && stopped_controls.acknowledge !== acknowledge_before) begin
      stop_armed = 1'b0;
      stop_ns    = stop_length;
    end
  end

  task automatic stop_write(input logic [15:0] value);
    @(posedge host_clk);
    stop_value <= value;
    stop_load  <= 1'b1;
    @(posedge host_clk);
    stop_load  <= 1'b0;
  endtask

  initial begin
    int wrong;
    wrong = 0;
    wait (!host_rst);
    #1000;
    for (int n = 0; n <= 100; n++) begin
      stop_length = real'(n);
      stop_armed  = 1'b1;
      stop_write(16'(2 * n + 1));
      repeat (2) @(posedge host_clk);
      stop_write(16'(2 * n + 2));
      #1000;
      wrong += int'(stop_word !== 16'(2 * n + 2));
    end
    check("stopped receiving clock: last control word taken", wrong == 0);
    check("stopped receiving clock: hold word stands 20 ns before each load", stop_early == 0);
    $display("stopped receiving clock: %0d of 101 stops gave a load less than 20 ns after the hold change",
             stop_early);
  end

  // --------------------------------------------------------------------------
  // Read at the earliest SCLK timing
  // --------------------------------------------------------------------------
  // The last address nibble is sampled phase ns after a host_clk edge and
  // the dummy cycles follow at 50 MHz. read_hold must hold the word four
  // host_clk periods after that SCLK edge, which leaves the crossing delays
  // their share of the six dummy cycles.
  int service_errors = 0;

  task automatic early_read(input string name, input logic [15:0] address, input real phase,
                            input logic [31:0] value);
    logic [31:0] data;

    qspi_cs_n = 1'b0;
    sclk_cycle(4'h0);
    sclk_cycle(4'hB);
    for (int i = 3; i >= 1; i--) sclk_cycle(address[4*i +: 4]);
    master_io = address[3:0];
    @(posedge host_clk);
    #(phase) qspi_sclk = 1'b1;

    fork
      begin
        #(8 * host_half);
        assert (dut.qspi.read_hold === value)
        else begin
          service_errors++;
          $display("     %s, phase %0.3f ns: read_hold 0x%08x at the bound, expected 0x%08x",
                   name, phase, dut.qspi.read_hold, value);
        end
      end
    join_none

    #(sclk_half) qspi_sclk = 1'b0;
    for (int i = 0; i < 6; i++) sclk_cycle(4'h0);
    data = '0;
    for (int i = 0; i < 8; i++) begin
      #(sclk_half);
      if (!qspi_io_oe) data = 32'hDEAD_BEEF;
      else             data = {data[27:0], qspi_io_out};
      qspi_sclk = 1'b1;
      #(sclk_half) qspi_sclk = 1'b0;
    end
    end_frame();
    if (data !== value)
      $display("     %s, phase %0.3f ns: read 0x%08x, expected 0x%08x", name, phase, data, value);
    check(name, data === value);
  endtask

  // Refusals counted at the error flag, one cycle each
  int refusals = 0;

  always @(posedge host_clk) if (!host_rst && dut.error_set[0]) refusals++;

  task automatic wait_mem_idle(output logic [31:0] status);
    do qspi_read(16'h0056, status); while (status[0]);
  endtask

  // No request may reach the tone model while its domain is in reset. The
  // first edge is exempt because the reset arrives between edges.
  logic tone_rst_seen = 1'b1;

  always @(posedge tone_clk) tone_rst_seen <= tone_rst;

  always @(posedge tone_clk) if (tone_rst && tone_rst_seen && hreq_valid) begin
    failed++;
    $display("FAIL request presented while tone domain in reset");
  end

  // A request may not be launched while the host holds the tone domain in
  // reset, and the pushes that land just after a reset ends are counted.
  logic tone_down_seen = 1'b1;
  int   first_cycle_pushes = 0;
  int   close_pushes = 0;
  int   cycles_since_release = 100;

  always @(posedge host_clk) begin
    if (dut.push && dut.window_push) begin
      accepted[dut.push_addr[11:0]]      <= !tone_down;
      after_release[dut.push_addr[11:0]] <= !tone_down && outage_seen;
    end
    if (tone_down) outage_seen <= 1'b1;
    if (dut.bridge.state == 2'd1 && reset_tone) begin
      failed++;
      $display("FAIL request launched while the host holds the tone domain in reset");
    end
    tone_down_seen <= tone_down;
    if (tone_down_seen && !tone_down) cycles_since_release = 0;
    else if (cycles_since_release < 100) cycles_since_release++;
    if (dut.push && !tone_down && cycles_since_release == 0) first_cycle_pushes++;
    if (dut.push && !tone_down && cycles_since_release < 8) close_pushes++;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  localparam logic [15:0] ID = 16'h0000, CONTROL = 16'h0001, TABLE_READY = 16'h0002,
                          RESET = 16'h0003, STATUS = 16'h0004, ERROR = 16'h0005,
                          IRQ_ENABLE = 16'h0006, SCRATCH = 16'h0007,
                          SPI_CONTROL = 16'h0040, SPI_WDATA = 16'h0041, SPI_RDATA = 16'h0042,
                          MEM_ADDR = 16'h0050, MEM_WLO = 16'h0051, MEM_WHI = 16'h0052,
                          MEM_CMD = 16'h0053, MEM_RLO = 16'h0054, MEM_RHI = 16'h0055,
                          MEM_STATUS = 16'h0056, MEM_SYMBOL = 16'h0057, WINDOW = 16'h1000;

  // An event in the host_clk cycle of a clearing write keeps its flag set
  // (interface section 4.5). sym_lock falls at a swept delay after the chip
  // select of a write of 1 to ERROR.lock_lost. The flag must read set after
  // the write when the fall reached the flag register in the write's cycle
  // or later, and clear when it came earlier. The cycles are taken from the
  // bus strobe and the event input of the flag register, and the sweep must
  // meet the write's own cycle and the cycles on both sides of it.
  int host_cycle = 0;
  int clear_cycle = -1;
  int lock_event_cycle = -1;

  always @(posedge host_clk) begin
    host_cycle <= host_cycle + 1;
    if (!host_rst && dut.write_strobe && dut.bus_addr == ERROR && dut.bus_wdata[2])
      clear_cycle <= host_cycle;
    if (!host_rst && dut.error_set[2]) lock_event_cycle <= host_cycle;
  end

  task automatic error_clear_against_event;
    logic [31:0] data;
    real         fall_delay, strobe_delay, start;
    int          n_early = 0, n_within = 0, n_late = 0, wrong = 0;
    // Where the write's strobe comes after the chip select
    fork
      qspi_write(ERROR, 32'h4);
      begin
        @(negedge qspi_cs_n) start = $realtime;
        do @(posedge host_clk); while (!(dut.write_strobe && dut.bus_addr == ERROR));
        strobe_delay = $realtime - start;
      end
    join
    for (fall_delay = strobe_delay - 70.5; fall_delay <= strobe_delay + 30.0; fall_delay += 3.0) begin
      lock_event_cycle = -1;
      fork
        qspi_write(ERROR, 32'h4);
        begin
          @(negedge qspi_cs_n);
          #(fall_delay) sym_lock = 1'b0;
        end
      join
      #100;
      sym_lock = 1'b1;
      qspi_read(ERROR, data);
      if (lock_event_cycle < 0) begin
        wrong++;
        $display("     lock_lost event not seen at the flag register");
      end else if (lock_event_cycle < clear_cycle) begin
        n_early++;
        if (data[2] !== 1'b0) wrong++;
      end else begin
        if (lock_event_cycle == clear_cycle) n_within++;
        else n_late++;
        if (data[2] !== 1'b1) begin
          wrong++;
          $display("     lock_lost clear at cycle %0d, event at cycle %0d: flag reads clear",
                   clear_cycle, lock_event_cycle);
        end
      end
      qspi_write(ERROR, 32'h4);
    end
    $display("error clear against lock_lost: %0d events before the write's cycle, %0d in it, %0d after",
             n_early, n_within, n_late);
    check("error clear against an event: flag set iff the event is not earlier than the write",
          wrong == 0);
    check("error clear against an event: sweep meets the write's cycle, and both sides of it",
          n_within > 0 && n_early > 0 && n_late > 0);
    expect_read("error clear against an event: flags clear after the sweep", ERROR, '1, 32'h0);
  endtask

  logic [31:0] data;
  logic [31:0] status;
  logic [47:0] expected [0:4095];
  int          start_count;
  int          mismatches;
  logic [31:0] value;
  logic [31:0] low;
  logic [31:0] high;
  real         phases [7] = '{0.001, 0.5, 5.0, 10.0, 15.0, 19.5, 20.001};

  initial begin
    for (int i = 0; i < 4096; i++) begin
      exec_count[i] = 0;
      tone_mem[i] = '0;
      expected[i] = '0;
    end
    // CS starts low for one step so the frame counters see their reset edge
    qspi_cs_n = 1'b0;
    #1 qspi_cs_n = 1'b1;
    #94 por = 1'b0;
    #400;

    // reset values
    expect_read("id",          ID,          '1, 32'h444D_5401);
    expect_read("control",     CONTROL,     '1, 32'h0000_0006);
    expect_read("table ready", TABLE_READY, '1, 32'h0000_0001);
    expect_read("reset",       RESET,       '1, 32'h0000_0000);
    expect_read("status",      STATUS,      32'hF0, 32'h00);
    expect_read("errors",      ERROR,       '1, 32'h0);

    // register writes and reads at both SCLK rates, random phase
    for (int n = 0; n < 24; n++) begin
      value = $urandom;
      sclk_half = (n % 2) ? 10.0 : 10.7;
      qspi_write(SCRATCH, value);
      expect_read("scratch", SCRATCH, '1, value);
    end
    sclk_half = 10.0;

    // burst into the sync controls and deskew delays, where TRAIN_CONTROL
    // and TRAIN_PATTERN keep their fields and TRAIN_STATUS is read only
    train_status = $urandom;
    for (int i = 0; i < 24; i++) words[i] = $urandom;
    qspi_burst(16'h0020, 8);
    for (int i = 0; i < 8; i++)
      expect_read("sync burst", 16'h0020 + i, '1, i == 3 ? words[i] & 32'h0000_1F01 :
                                                 i == 4 ? words[i] & 32'h0000_FFFF :
                                                 i == 5 ? train_status : words[i]);
    #200;
    check("sync port", sync_control[32*3 +: 32] === (words[3] & 32'h0000_1F01) &&
                       sync_control[32*5 +: 32] === 32'd0);
    qspi_burst(16'h0030, 16);
    for (int i = 0; i < 16; i++) expect_read("deskew burst", 16'h0030 + i, 32'h7F, words[i]);
    #200;
    check("deskew port", delay_set[7*15 +: 7] === words[15][6:0]);
    check("sample word crossed", sample_word === {sync_control, delay_set});

    qspi_write(CONTROL, 32'h0000_001B);
    #200;
    check("control port", mu_shift == 4'hB && freeze == 1'b1);
    qspi_write(TABLE_READY, 32'h3);
    #200;
    check("table ready port", table_ready == 2'b11);
    check("tone word crossed", tone_word === {table_ready, freeze, mu_shift});

    // table load by window burst at full SCLK rate, slow tone service
    service_delay = 20;
    for (int i = 0; i < 512; i++) begin
      words[i] = $urandom & 32'h0000_7FFF;
      expected[16'h200 + i] = {16'h0000, words[i]};
    end
    start_count = executed;
    qspi_write(MEM_WHI, 32'h0);
    qspi_burst(WINDOW + 16'h0200, 512);
    expect_read("no overrun", ERROR, 32'h2, 32'h0);
    wait_mem_idle(status);
    check("table load count", executed - start_count == 512);
    mismatches = 0;
    for (int i = 0; i < 512; i++) if (tone_mem[16'h200 + i] !== expected[16'h200 + i]) mismatches++;
    check("table load content", mismatches == 0);
    service_delay = 4;

    // posted write and read of a 48-bit entry
    qspi_write(MEM_ADDR, 32'h0000_0455);
    qspi_write(MEM_WLO,  32'h89AB_CDEF);
    qspi_write(MEM_WHI,  32'h0000_4567);
    qspi_write(MEM_CMD,  32'h2);
    wait_mem_idle(status);
    check("mem write done", status[1] && !status[2]);
    check("mem write content", tone_mem[12'h455] === 48'h4567_89AB_CDEF);
    tone_mem[12'h456] = 48'h1234_5678_9ABC;
    qspi_write(MEM_ADDR, 32'h0000_0456);
    qspi_write(MEM_CMD,  32'h1);
    wait_mem_idle(status);
    expect_read("mem read lo", MEM_RLO, '1, 32'h5678_9ABC);
    expect_read("mem read hi", MEM_RHI, '1, 32'h0000_1234);
    qspi_read(MEM_SYMBOL, data);
    check("mem symbol", data > 32'd100);

    // access to the tone domain while it is in reset
    qspi_write(RESET, 32'h2);
    expect_read("tone down", STATUS, 32'h20, 32'h20);
    start_count = executed;
    qspi_write(MEM_ADDR, 32'h0000_0010);
    qspi_write(MEM_CMD,  32'h2);
    wait_mem_idle(status);
    check("refused in reset", status[2] && executed == start_count);
    expect_read("refused flag", ERROR, 32'h1, 32'h1);
    expect_read("tone counter refused", 16'h0014, '1, 32'h0);
    qspi_write(ERROR, 32'h1);
    expect_read("refused cleared", ERROR, 32'h1, 32'h0);
    qspi_write(RESET, 32'h0);

    // tone reset in mid-traffic, then accesses swept across the release
    for (int offset = 0; offset < 12; offset++) begin
      service_delay = 30;
      for (int i = 0; i < 64; i++) words[i] = 32'h1000 + i;
      do qspi_read(STATUS, status); while (status[5]);
      start_count = executed;
      qspi_burst(WINDOW + 16'h0100, 64);
      qspi_write(RESET, 32'h2);
      wait_mem_idle(status);
      check("mid-traffic refusal reported", status[2]);
      data = executed;
      check("mid-traffic partial", executed - start_count < 64);
      qspi_write(RESET, 32'h0);
      #(7.0 * offset);
      service_delay = 2;
      qspi_write(MEM_ADDR, 32'h0000_0300 + offset);
      qspi_write(MEM_WLO,  32'hA000_0000 + offset);
      qspi_write(MEM_CMD,  32'h2);
      wait_mem_idle(status);
      if (status[2]) check("refused access not carried out", executed == data);
      else           check("first access carried out once", executed == data + 1 &&
                           tone_mem[12'h300 + offset][31:0] === 32'hA000_0000 + offset);
      #2000;
      check("no stale request after reset", executed == data + (status[2] ? 0 : 1));

      do qspi_read(STATUS, status); while (status[5]);
      qspi_write(MEM_ADDR, 32'h0000_0380 + offset);
      qspi_write(MEM_CMD,  32'h2);
      wait_mem_idle(status);
      check("access after reset ends", !status[2] && status[1]);
    end
    qspi_write(ERROR, 32'h3F);

    qspi_write(MEM_WHI, 32'h0);
    // a tone outage during a window burst, its end swept across the pushes
    service_delay = 1;
    for (int offset = 0; offset < 40; offset++) begin
      for (int i = 0; i < 48; i++) begin
        words[i] = 32'h5000 + 256 * offset + i;
        accepted[12'h100 + i] = 1'b0;
        exec_count[12'h100 + i] = 0;
      end
      outage_seen = 1'b0;
      fork
        qspi_burst(WINDOW + 16'h0100, 48);
        begin
          // long outages first, then single glitches swept in 7 ns steps
          if (offset < 16) begin
            #(1500 + 10 * offset);
            tone_outage = 1'b1;
            #(1000 + 3 * offset);
          end else begin
            #(1500 + 7 * (offset - 16));
            tone_outage = 1'b1;
            #1;
          end
          tone_outage = 1'b0;
        end
      join
      wait_mem_idle(status);
      mismatches = 0;
      for (int i = 0; i < 48; i++) begin
        if (exec_count[12'h100 + i] > 1) mismatches++;
        if (!accepted[12'h100 + i] && exec_count[12'h100 + i] != 0) mismatches++;
        if (after_release[12'h100 + i] && (exec_count[12'h100 + i] != 1 ||
            tone_mem[12'h100 + i] !== {16'h0, words[i]})) mismatches++;
      end
      check("outage: refused never done, later pushes done once", mismatches == 0);
    end
    qspi_write(ERROR, 32'h3F);

    // sample and link resets alone: tone traffic unaffected
    service_delay = 10;
    for (int i = 0; i < 32; i++) words[i] = 32'h2000 + i;
    start_count = executed;
    qspi_burst(WINDOW + 16'h0000, 32);
    qspi_write(RESET, 32'h1);
    expect_read("sample down", STATUS, 32'h70, 32'h10);
    expect_read("sample counter refused", 16'h0010, '1, 32'h0);
    expect_read("refused by sample", ERROR, 32'h1, 32'h1);
    qspi_write(RESET, 32'h4);
    expect_read("link down", STATUS, 32'h70, 32'h40);
    expect_read("link counter refused", 16'h0018, '1, 32'h0);
    qspi_write(RESET, 32'h0);
    wait_mem_idle(status);
    check("tone traffic through other resets", executed - start_count == 32);
    do qspi_read(STATUS, status); while (status[6:4] != 0);
    qspi_read(16'h0018, data);
    check("link counter after reset", data != 0);
    qspi_write(ERROR, 32'h3F);

    // counter read against its increment
    for (int n = 0; n < 8; n++) begin
      @(posedge host_clk) low = tone_counter;
      qspi_read(16'h0014, data);
      @(posedge host_clk) high = tone_counter;
      check("counter read bounded", data >= low && data <= high);
    end

    // error flags and interrupt
    qspi_write(IRQ_ENABLE, 32'h3C);
    sym_lock = 1'b0;
    #200;
    expect_read("lock lost", ERROR, 32'h4, 32'h4);
    check("irq raised", irq === 1'b1);
    adc_clock_good = 1'b0;
    expect_read("no event flags before the events", ERROR, 32'h30, 32'h0);
    check("no event pulses before the events", overflow_pulses == 0 && not_ready_pulses == 0);
    @(posedge sample_clk) overflow_event <= 1'b1;
    @(posedge sample_clk) overflow_event <= 1'b0;
    @(posedge tone_clk) not_ready_event <= 1'b1;
    @(posedge tone_clk) not_ready_event <= 1'b0;
    #200;
    check("one host pulse per event", overflow_pulses == 1 && not_ready_pulses == 1);
    expect_read("error set", ERROR, '1, 32'h3C);
    // ERROR is cleared by writing 1 (interface section 4.5): a bit written 0
    // keeps its flag.
    qspi_write(ERROR, 32'h0);
    expect_read("error write of 0 keeps every flag", ERROR, '1, 32'h3C);
    qspi_write(ERROR, 32'h4);
    expect_read("error write of 1 clears its flag only", ERROR, '1, 32'h38);
    check("irq held by the flags not cleared", irq === 1'b1);
    qspi_write(ERROR, 32'h38);
    #100;
    check("irq cleared", irq === 1'b0);
    sym_lock = 1'b1;
    adc_clock_good = 1'b1;
    error_clear_against_event();

    // ADC setup SPI, 4-wire then 3-wire with turnaround after 16 bits
    qspi_write(SPI_WDATA, 32'hA5C3_3C00);
    qspi_write(SPI_CONTROL, 32'h0100_1701);
    do qspi_read(SPI_CONTROL, data); while (data[0]);
    check("adc spi mosi", adc_captured[23:0] === 24'hA5C33C);
    expect_read("adc spi miso", SPI_RDATA, 32'hFF_FFFF, 32'hC35AF0);
    qspi_write(SPI_WDATA, 32'h8123_0000);
    qspi_write(SPI_CONTROL, 32'h0010_1707);
    do qspi_read(SPI_CONTROL, data); while (data[0]);
    check("adc reset pin", adc_reset === 1'b1);
    check("adc 3-wire address", adc_captured[23:8] === 16'h8123);
    expect_read("adc 3-wire read", SPI_RDATA, 32'hFF, 32'hF0);

    // divider 0 is stored as 1, the fastest legal rate
    qspi_write(SPI_WDATA, 32'h5A00_0000);
    qspi_write(SPI_CONTROL, 32'h0000_0701);
    expect_read("divider 0 stored as 1", SPI_CONTROL, 32'h0F00_0000, 32'h0100_0000);
    do qspi_read(SPI_CONTROL, data); while (data[0]);
    check("divider 1 frame", adc_captured[7:0] === 8'h5A);
    check("divider 1 sclk period", sclk_period == 80.0);
    qspi_write(SPI_CONTROL, 32'h0F00_0700);
    expect_read("divider 15 kept", SPI_CONTROL, 32'h0F00_0000, 32'h0F00_0000);

    // reads at the earliest SCLK timing with host_clk 100 ppm slow, the
    // last address edge swept over the host_clk period
    host_half = 10.001;
    sclk_half = 10.0;
    low  = $urandom;
    high = $urandom;
    qspi_write(SCRATCH, low);
    qspi_write(16'h0026, high);
    qspi_write(16'h0031, 32'h55);
    qspi_write(MEM_ADDR, 32'h0000_0ACE);
    qspi_write(SPI_WDATA, ~low);
    qspi_write(ERROR, 32'h3F);
    foreach (phases[n]) begin
      early_read("early id",       ID,        phases[n], 32'h444D_5401);
      early_read("early scratch",  SCRATCH,   phases[n], low);
      early_read("early sync",     16'h0026,  phases[n], high);
      early_read("early deskew",   16'h0031,  phases[n], 32'h55);
      early_read("early mem addr", MEM_ADDR,  phases[n], 32'h0000_0ACE);
      early_read("early spi",      SPI_WDATA, phases[n], ~low);
      early_read("early unit",     16'h0065,  phases[n], 32'hC0DE_0065);
    end
    expect_read("no refusal in early reads", ERROR, 32'h1, 32'h0);

    // refused reads at the same timing, one refusal each
    qspi_write(RESET, 32'h6);
    expect_read("tone and link down", STATUS, 32'h60, 32'h60);
    foreach (phases[n]) begin
      start_count = refusals;
      early_read("early refused counter", 16'h0019, phases[n], 32'h0);
      check("one refusal per refused counter read", refusals - start_count == 1);
      start_count = refusals;
      early_read("early refused unit", 16'h0065, phases[n], 32'h0);
      check("one refusal per refused unit read", refusals - start_count == 1);
    end
    qspi_write(RESET, 32'h0);
    do qspi_read(STATUS, status); while (status[6:5] != 0);
    qspi_write(ERROR, 32'h3F);
    host_half = 10.0;
    check("read word in read_hold within four host_clk periods", service_errors == 0);

    check("read nibbles launched on the rising edge", launch_errors == 0);

    // a write of TRAIN_STATUS changes nothing and loads no control word
    start_count = sample_loads;
    qspi_write(16'h0025, ~train_status);
    expect_read("train status kept", 16'h0025, '1, train_status);
    check("train status write loads nothing", sample_loads == start_count);
    train_done = 1'b1;
    expect_read("train done", STATUS, 32'h80, 32'h80);
    train_done = 1'b0;

    $display("pushes in the first cycle after a tone reset: %0d, within 8 cycles: %0d",
             first_cycle_pushes, close_pushes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host testbench failed");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
