// ==========================================================================
// tb_top_resets.svh  Reset and clock-rate cases of the top-level testbench
// ==========================================================================

  // ==========================================================================
  // Probes
  // ==========================================================================
  always @(posedge dut.link_rst) $fdisplay(log_file, "lrst %0d 1", now_ps());
  always @(negedge dut.link_rst) $fdisplay(log_file, "lrst %0d 0", now_ps());
  always @(posedge dut.host_rst) $fdisplay(log_file, "hrst %0d 1", now_ps());
  always @(negedge dut.host_rst) $fdisplay(log_file, "hrst %0d 0", now_ps());

  // Requests entering the memory queue, and completions at its host end
  always @(posedge dut.host_clk) begin
    if (!dut.host_rst && dut.host.push)
      $fdisplay(log_file, "hpush %0d %0d", now_ps(), dut.host.bridge.accept);
    if (!dut.host_rst && dut.host.bridge.done)
      $fdisplay(log_file, "hdone %0d %0d", now_ps(), dut.host.bridge.done_refused);
  end

  int passes_started = 0;

  always @(posedge dut.tone_clk)
    if (!dut.tone_rst && dut.eq.start_data) passes_started++;

  // ==========================================================================
  // Link receiver across a link reset
  // ==========================================================================
  // The forwarded clock stops while the link domain is in reset, and the
  // word in flight is lost. After two bit times without an edge the
  // receiver drops its alignment and waits for the next header code.
  real rx_edge = 0.0;

  always @(posedge link_clk_out or negedge link_clk_out) rx_edge = $realtime;

  initial forever begin
    #5000;
    if (rx_aligned && $realtime - rx_edge > 5000.0) begin
      rx_aligned = 1'b0;
      rx_bit = 0;
      $fdisplay(log_file, "rxlost %0d %0d", now_ps(), longint'(rx_edge));
    end
  end

  // ==========================================================================
  // ADC clock rate steps
  // ==========================================================================
  // A line "word W rate PPM" of the case's events sets the ADC clock offset
  // from word W on, matching the sampling offset of the stream.
  longint rate_word [8];
  int     rate_ppm [8];
  int     rate_count = 0;

  task automatic read_rates();
    int     file;
    string  line, kind;
    longint word;
    int     ppm;
    file = $fopen(events_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", events_path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "word %d %s %d", word, kind, ppm) == 3 && kind == "rate") begin
        if (rate_count == 8) $fatal(1, "more than 8 rate steps in %s", events_path);
        rate_word[rate_count] = word;
        rate_ppm[rate_count]  = ppm;
        rate_count++;
      end
    end
    $fclose(file);
  endtask

  initial begin
    wait (word_count > 0);
    read_rates();
    for (int i = 0; i < rate_count; i++) begin
      wait_word(int'(rate_word[i]));
      adc_ppm = rate_ppm[i];
      $fdisplay(log_file, "rate %0d %0d", now_ps(), rate_ppm[i]);
    end
  end

  // ==========================================================================
  // Other domains during a reset
  // ==========================================================================
  // Rises of every domain reset from the RESET write until the reset domain
  // itself leaves reset.
  bit watch_on = 1'b0;
  int watch_domain = 0;
  int watch_rises [3];

  always @(posedge dut.sample_rst) if (watch_on) watch_rises[0]++;
  always @(posedge dut.tone_rst)   if (watch_on) watch_rises[1]++;
  always @(posedge dut.link_rst)   if (watch_on) watch_rises[2]++;
  always @(negedge dut.sample_rst) if (watch_domain == 0) watch_on = 1'b0;
  always @(negedge dut.tone_rst)   if (watch_domain == 1) watch_on = 1'b0;
  always @(negedge dut.link_rst)   if (watch_domain == 2) watch_on = 1'b0;

  function automatic string domain_label(input int domain);
    case (domain)
      0:       return "sample";
      1:       return "tone";
      default: return "link";
    endcase
  endfunction

  task automatic watch_start(input int domain);
    for (int i = 0; i < 3; i++) watch_rises[i] = 0;
    watch_domain = domain;
    watch_on = 1'b1;
  endtask

  task automatic watch_end();
    wait (!watch_on);
    check({domain_label(watch_domain), " reset reached its domain"}, watch_rises[watch_domain] > 0);
    for (int i = 0; i < 3; i++)
      if (i != watch_domain)
        check({domain_label(i), " domain kept out of reset during the ",
               domain_label(watch_domain), " reset"}, watch_rises[i] == 0);
  endtask

  // ==========================================================================
  // Host accesses
  // ==========================================================================
  localparam logic [15:0] A_SCRATCH  = 16'h0007;
  localparam logic [15:0] A_SPARE    = 16'h0026;
  localparam logic [15:0] A_SNAPSHOT = 16'h8000;

  // Counters read zero while in reset anyway, so the flag is what shows the
  // refusal.
  task automatic refused_read(input logic [15:0] address, input string name);
    logic [31:0] data, error;
    reg_write(A_ERROR, 32'hFFFF_FFFF);
    reg_read(address, data);
    reg_read(A_ERROR, error);
    check({name, " refused in reset"}, data == 0 && error[0]);
    reg_write(A_ERROR, 32'hFFFF_FFFF);
  endtask

  // Frame start with the first rising SCLK edge 10 ns after cs_n falls,
  // the shortest that the interface allows.
  task automatic quick_head(input logic [7:0] command, input logic [15:0] address,
                            input int nibbles = 4);
    master_drive = 1'b1;
    master_io = command[7:4];
    qspi_cs_n = 1'b0;
    #SCLK_HALF qspi_sclk = 1'b1;
    #SCLK_HALF qspi_sclk = 1'b0;
    sclk_cycle(command[3:0]);
    for (int i = 3; i > 3 - nibbles; i--) sclk_cycle(address[4 * i +: 4]);
  endtask

  // The RESET write is held before its last nibble, which goes out at
  // toggle_at.
  task automatic reset_head(input logic [3:0] bits);
    frame_head(8'h02, A_RESET);
    for (int i = 7; i >= 1; i--) sclk_cycle(4'h0);
    master_io = bits;
  endtask

  task automatic reset_tail(input real toggle_at, input string name);
    if (toggle_at > $realtime) #(toggle_at - $realtime);
    $fdisplay(log_file, "reset %0d %s", now_ps(), name);
    qspi_sclk = 1'b1;
    #SCLK_HALF qspi_sclk = 1'b0;
    frame_end();
  endtask

  // ==========================================================================
  // Link reset
  // ==========================================================================
  real link_edge = 0.0, link_period = 10000.0;
  real link_view_fall = 0.0;

  always @(posedge dut.link_clk) begin
    if (link_edge > 0.0) link_period = $realtime - link_edge;
    link_edge = $realtime;
  end

  always @(negedge dut.link_down) link_view_fall = $realtime;

  function automatic bit domain_rst(input int domain);
    case (domain)
      0:       return dut.sample_rst;
      1:       return dut.tone_rst;
      default: return dut.link_rst;
    endcase
  endfunction

  function automatic real domain_view_end(input int domain, input int left);
    case (domain)
      0:       return host_view_end(left, sample_edge, sample_period);
      1:       return host_view_end(left, tone_edge, tone_period);
      default: return host_view_end(left, link_edge, link_period);
    endcase
  endfunction

  function automatic int domain_left(input int domain);
    case (domain)
      0:       return chain_left(dut.sample_reset.sync.chain);
      1:       return chain_left(dut.tone_reset.sync.chain);
      default: return chain_left(dut.link_reset.sync.chain);
    endcase
  endfunction

  // Clears RESET, then reads the domain's first counter so that the request
  // reaches the bus on the host edge at which STATUS first shows the domain
  // out of reset. The 12 stages of a 100 MHz domain end only about 200 ns
  // after the clearing write's last edge, close to the shortest time to the
  // read's last address edge. The clearing edge therefore comes 1 ns after
  // a host edge, which gives the write its longest way to the domain, and
  // the read frame starts with the shortest edges that the interface allows.
  task automatic release_first_cycle(input int domain);
    real         view_end, toggle_at, strobe_at, view_fall;
    logic [31:0] data;
    logic [15:0] address;
    bit          placed;
    int          left;

    reg_write(A_ERROR, 32'hFFFF_FFFF);
    reset_head(4'h0);
    @(posedge dut.host_clk);
    #1000 qspi_sclk = 1'b1;
    #SCLK_HALF qspi_sclk = 1'b0;
    frame_end();

    address = domain == 0 ? A_SAMPLE : (domain == 1 ? A_TONE : A_LINK);
    quick_head(8'h0B, address, 3);
    master_io = address[3:0];
    placed = 1'b0;
    while (!placed && domain_rst(domain)) begin
      @(posedge dut.host_clk);
      left = domain_left(domain);
      if (left > 0 && left < 10) begin
        view_end  = domain_view_end(domain, left);
        toggle_at = view_end - (plant == "first" ? 1.5 : 2.5) * host_period;
        placed    = toggle_at > $realtime + 1000.0;
      end
    end
    if (!placed) toggle_at = $realtime + 1000.0;
    #(toggle_at - $realtime) qspi_sclk = 1'b1;
    #SCLK_HALF qspi_sclk = 1'b0;

    strobe_at = 0.0;
    fork
      begin
        @(posedge dut.host.qspi.bus_valid);
        strobe_at = $realtime;
      end
    join_none
    read_data(data);
    frame_end();
    view_fall = domain == 2 ? link_view_fall : down_fall[domain];
    $fdisplay(log_file, "strobe %0d view %0d", longint'(strobe_at), longint'(view_fall));
    $fdisplay(log_file, "first %0d %0d %08x", now_ps(), domain, data);
    check({"access in the first host cycle after the ", domain_label(domain), " reset"},
          placed && strobe_at > view_fall - 1000.0 && strobe_at < view_fall + 1000.0);
    reg_read(A_ERROR, data);
    check({"no access refused after the ", domain_label(domain), " reset"}, !data[0]);
  endtask

  task automatic link_reset_alone();
    logic [31:0] data;
    bit          quiet;

    // cut a data frame with payload just after its header reaches the pins
    watch_start(2);
    reset_head(4'h4);
    do @(rx_words);
    while (!(rx_code_shift == 4'b1111 && rx_word_shift[23:22] == 2'b00 && rx_word_shift[15:0] != 16'd0));
    reset_tail($realtime + 1000.0, "link");
    reg_read(A_STATUS, data);
    check("link domain shown in reset", data[6]);
    refused_read(A_LINK, "link counter read");

    // the output pairs send zeros
    quiet = 1'b1;
    repeat (200) begin
      #5000;
      if (dut.link_rst && (link_data !== 8'd0 || link_frame !== 1'b0 || link_clk_out !== 1'b0))
        quiet = 1'b0;
    end
    check("output pairs send zeros in the link reset", quiet);

    release_first_cycle(2);
    watch_end();
  endtask

  // ==========================================================================
  // Tone reset with requests queued and in flight
  // ==========================================================================
  task automatic tone_reset_alone();
    logic [31:0] data, mem_status;
    real         seen_end;

    // Tap reads are served one a pass, so most of these still wait at the
    // reset.
    reg_write(A_MEM_ADDR, 32'(TONE_TAPS + 16'd13));
    for (int i = 0; i < 8; i++) reg_write(A_MEM_CMD, 32'd1);

    // placed as in the reset case, so no pass is cut
    watch_start(1);
    reset_head(4'h2);
    seen_end = pair_end;
    while (pair_end == seen_end) @(posedge dut.tone_clk);
    reset_tail(pair_end + 20.0 * tone_period - 2.5 * host_period, "tone");

    reg_read(A_STATUS, data);
    check("tone domain shown in reset", data[5]);
    mem_wait(mem_status);
    reg_read(A_ERROR, data);
    check("queued requests complete as refused", mem_status[2] && data[0]);
    refused_read(A_TONE, "tone counter read");

    reg_write(A_MEM_ADDR, 32'(TONE_TAPS + 16'd14));
    reg_write(A_MEM_CMD, 32'd1);
    reg_read(A_MEM_STATUS, mem_status);
    reg_read(A_ERROR, data);
    check("tap read refused in reset", mem_status[2] && !mem_status[0] && data[0]);

    // accepted in reset, taken by the first pass after it
    reg_write(A_CONTROL, 32'd4);
    reg_read(A_CONTROL, data);
    check("control written while the tone domain is in reset", data == 32'd4);

    release_first_cycle(1);
    watch_end();
    tap_access(1'b0, 7, '0);
  endtask

  // ==========================================================================
  // Sample resets
  // ==========================================================================
  task automatic sample_reset_alone();
    logic [31:0] data;

    watch_start(0);
    $fdisplay(log_file, "reset %0d sample", now_ps());
    reg_write(A_RESET, 32'd1);
    reg_read(A_STATUS, data);
    check("sample domain shown in reset", data[4]);
    refused_read(A_SAMPLE, "sample counter read");
    refused_read(A_SNAPSHOT, "snapshot window read");

    // the sync controls sit in host_clk and take writes in reset
    reg_write(A_SPARE, 32'h0000_00A5);
    reg_read(A_SPARE, data);
    check("sync control written while the sample domain is in reset", data == 32'h0000_00A5);
    reg_write(A_SPARE, 32'd0);

    release_first_cycle(0);
    watch_end();
  endtask

  // RESET.sample set and cleared by two writes back to back, a hold of
  // about 0.3 us, with no other access around it
  task automatic short_sample_reset();
    real set_at;

    $fdisplay(log_file, "reset %0d sample", now_ps());
    reg_write(A_RESET, 32'd1);
    set_at = $realtime;
    reg_write(A_RESET, 32'd0);
    check("RESET.sample held 100 to 600 ns",
          $realtime - set_at >= 100_000.0 && $realtime - set_at <= 600_000.0);
  endtask

  // Acquisitions and lock losses of the segment so far. The counters reset
  // with the sample domain, so a case reads them ahead of every reset.
  task automatic read_sample_counts();
    logic [31:0] acquisitions, losses;
    reg_read(A_SAMPLE, acquisitions);
    reg_read(A_SAMPLE + 16'd1, losses);
    $fdisplay(log_file, "counts %0d %08x %08x", now_ps(), acquisitions, losses);
  endtask

  // A sample reset that reaches the tone buffer after the pilot unit has
  // queued the estimate of the first symbol of a new lock, but before the
  // pass of that symbol. The estimate is stale once the reset ends, and its
  // tag equals that of the first symbol after the next lock.
  task automatic stale_estimate_reset();
    logic [31:0] data;
    int          passes;

    wait (!dut.sample_rst);
    watch_start(0);
    reset_head(4'h1);
    do @(posedge dut.tone_clk); while (!(dut.pilot.fifo_push && !dut.tone_rst));
    passes = passes_started;
    reset_tail($realtime + 1000.0, "sample");
    reg_read(A_STATUS, data);
    check("sample domain shown in reset", data[4]);
    #1_000_000;
    check("reset before the pass of the queued estimate", passes_started == passes);
    release_first_cycle(0);
    watch_end();
  endtask

  // ==========================================================================
  // Quad-SPI frames cut by chip select
  // ==========================================================================
  // cs_n high clears the frame counters of the slave. Each cut frame is
  // followed by a frame whose first edge comes as early as the interface
  // allows.
  task automatic qspi_frame_resets();
    logic [31:0] data;

    reg_write(A_SCRATCH, 32'h1234_5678);

    // write cut after five data nibbles
    frame_head(8'h02, A_SCRATCH);
    for (int i = 0; i < 5; i++) sclk_cycle(4'hF);
    frame_end();
    quick_head(8'h0B, A_SCRATCH);
    read_data(data);
    frame_end();
    check("write cut by cs_n not taken, read after it", data == 32'h1234_5678);

    // read cut in its dummy cycles
    frame_head(8'h0B, A_SCRATCH);
    for (int i = 0; i < 3; i++) sclk_cycle(4'h0);
    frame_end();
    quick_head(8'h02, A_SCRATCH);
    write_data(32'h0BAD_CAFE);
    frame_end();
    reg_read(A_SCRATCH, data);
    check("write after a read cut by cs_n", data == 32'h0BAD_CAFE);

    // burst with its second word cut short
    frame_head(8'h32, A_SPARE);
    write_data(32'h0000_005A);
    for (int i = 0; i < 3; i++) sclk_cycle(4'hF);
    frame_end();
    quick_head(8'h0B, A_SPARE);
    read_data(data);
    frame_end();
    check("first burst word taken", data == 32'h0000_005A);
    reg_read(A_SPARE + 16'd1, data);
    check("burst word cut by cs_n discarded", data == 32'd0);
    reg_write(A_SPARE, 32'd0);
  endtask

  // ==========================================================================
  // Board reset
  // ==========================================================================
  // rst_n resets every domain. It falls 20 tone cycles after the end of a
  // pair, like the tone reset, so no pass is cut. host_rst falls after the
  // third host edge that follows the rise of rst_n, and the read of ID is
  // toggled half a host period later, so the first edge out of reset
  // samples it.
  task automatic board_reset();
    logic [31:0] data;
    real         seen_end, release_edge, strobe_at;
    bit          in_reset;

    seen_end = pair_end;
    while (pair_end == seen_end) @(posedge dut.tone_clk);
    #(pair_end + 20.0 * tone_period - $realtime);
    $fdisplay(log_file, "reset %0d host", now_ps());
    rst_n = 1'b0;
    reg_write(A_SCRATCH, 32'h0000_5A5A);
    #1_000_000;
    check("every domain in reset with rst_n",
          dut.sample_rst && dut.tone_rst && dut.link_rst && dut.host_rst);

    frame_head(8'h0B, A_ID, 3);
    master_io = A_ID[3:0];
    @(posedge dut.host_clk);
    #1000 rst_n = 1'b1;
    repeat (plant == "first" ? 2 : 3) @(posedge dut.host_clk);
    release_edge = $realtime;
    #(0.5 * host_period);
    in_reset = dut.host_rst;
    qspi_sclk = 1'b1;
    #SCLK_HALF qspi_sclk = 1'b0;

    strobe_at = 0.0;
    fork
      begin
        @(posedge dut.host.qspi.bus_valid);
        strobe_at = $realtime;
      end
    join_none
    read_data(data);
    frame_end();
    $fdisplay(log_file, "strobe %0d view %0d", longint'(strobe_at), longint'(release_edge));
    $fdisplay(log_file, "first %0d 3 %08x", now_ps(), data);
    check("access in the first host cycle after the board reset",
          !in_reset && data == 32'h444D_5401 && strobe_at > release_edge + 2.5 * host_period
          && strobe_at < release_edge + 3.5 * host_period);

    reg_read(A_SCRATCH, data);
    check("write during the board reset not taken", data == 32'd0);
    reg_read(A_CONTROL, data);
    check("CONTROL at its reset value", data == 32'd6);
    reg_read(A_TABLE_READY, data);
    check("TABLE_READY at its reset value", data == 32'd1);
    reg_read(A_ERROR, data);
    check("no access refused after the board reset", !data[0]);

    // bring-up again, as after power-up
    reg_write(A_CONTROL, 32'd3);
    pass_seen = 1'b0;
    wait_pass(2);
    load_sparse(1);
  endtask
