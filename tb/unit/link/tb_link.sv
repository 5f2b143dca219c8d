// ==========================================================================
// tb_link.sv  Link unit testbench, drifting clocks and serial pins
// ==========================================================================

module tb_link;

  import dmt_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  // Each clock drifts slowly around its nominal period, so the phases of the
  // tone, link and sample clocks sweep through every alignment. The link and
  // sample clocks stay within 0.1 % of each other, well inside the monitor's
  // window limits.
  logic tone_clk   = 1'b0;
  logic link_eclk  = 1'b0;
  logic link_clk   = 1'b0;
  logic sample_clk = 1'b0;

  real    tone_drift   = 0.0;
  real    link_drift   = 0.0;
  real    sample_drift = 0.0;
  integer sample_half  = 5000;
  logic   sample_stop  = 1'b0;

  initial forever begin
    #(6667 + $rtoi(20.0 * tone_drift)) tone_clk = ~tone_clk;
  end

  initial forever begin
    #(2500 + $rtoi(2.0 * link_drift)) begin
      link_eclk = ~link_eclk;
      if (link_eclk) link_clk = ~link_clk;
    end
  end

  initial forever begin
    #(sample_half + $rtoi(4.0 * sample_drift));
    if (!sample_stop) sample_clk = ~sample_clk;
  end

  initial forever begin
    #370000;
    tone_drift   = $sin($realtime / 9.1e6);
    link_drift   = $sin($realtime / 13.7e6 + 1.0);
    sample_drift = $sin($realtime / 5.3e6 + 2.0);
  end

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  logic tone_rst = 1'b1;
  logic link_rst = 1'b1;
  logic monitor_rst;

  // The unit bench resets the clock monitor with the link domain.
  assign monitor_rst = link_rst;

  initial begin
    #200000;
    @(posedge tone_clk) tone_rst <= 1'b0;
    @(posedge link_clk) link_rst <= 1'b0;
  end

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic             dec_start = 1'b0, dec_end = 1'b0;
  logic [TAG_W-1:0] dec_tag = '0;
  logic             dec_table = 1'b0, dec_table_ready = 1'b0;
  logic [6:0]       dec_col = '0;
  logic [5:0]       dec_valid = '0;
  logic [17:0]      dec_bits = '0, dec_li = '0, dec_lq = '0;
  logic             sym_lock = 1'b1;
  logic             symbol_dropped;
  logic             adc_clock_good, sample_reset_req;
  logic             monitor_pause = 1'b0;
  logic [31:0]      frames_sent, frames_invalid, frames_truncated, frames_empty;
  logic [31:0]      link_word;
  logic [3:0]       link_code;
  logic [7:0]       link_data_out;
  logic             link_frame_out, link_clock_out;

  link_unit dut (.*);

  link_tx serializer (
    .link_clk       (link_clk),
    .link_eclk      (link_eclk),
    .link_rst       (link_rst),
    .gear_rst       (1'b0),
    .link_word      (link_word),
    .link_code      (link_code),
    .link_data_out  (link_data_out),
    .link_frame_out (link_frame_out),
    .link_clock_out (link_clock_out)
  );

  // ------------------------------------------------------------------------
  // Checks and reporting
  // ------------------------------------------------------------------------
  integer errors = 0;
  integer capture;
  integer events;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
  endtask

  task automatic note(input string text);
    $fdisplay(events, "%0d %s", $time / 1000, text);
  endtask

  // ------------------------------------------------------------------------
  // Receiver: forwarded clock delayed by a quarter period samples the pins
  // ------------------------------------------------------------------------
  logic       rx_clock = 1'b0;
  logic [3:0] rx_data [8];
  logic [3:0] rx_frame;
  integer     rx_phase = -1;
  integer     rx_words = 0;
  logic [31:0] rx_word;

  always @(link_clock_out) rx_clock <= #1250 link_clock_out;

  // link state seen at the pins
  logic   mark_wait = 1'b0;
  time    mark_from;
  integer mark_bound_ns = 0;
  string  mark_what;

  always @(posedge link_rst) begin
    if (rx_phase >= 0) $fdisplay(capture, "%0d R", $time / 1000);
    rx_phase = -1;
  end

  always @(rx_clock) begin
    if (!link_rst) begin
      for (int j = 0; j < 8; j++) rx_data[j] = {rx_data[j][2:0], link_data_out[j]};
      rx_frame = {rx_frame[2:0], link_frame_out};
      if (rx_phase < 0 && link_frame_out) rx_phase = 0;
      if (rx_phase >= 0) begin
        if (rx_phase == 3) begin
          for (int j = 0; j < 8; j++) rx_word[4*j +: 4] = rx_data[j];
          $fdisplay(capture, "%0d %h %h", $time / 1000, rx_frame, rx_word);
          rx_words++;
          // Only a status word that shows a live flag low is a mark of the
          // fall, since tag lock or table readiness can clear valid too.
          if (rx_frame == CODE_STATUS && !(rx_word[21] && rx_word[20])) begin
            if (mark_wait) begin
              mark_wait = 1'b0;
              note($sformatf("mark_%s %0d", mark_what, ($time - mark_from) / 1000));
              if ((($time - mark_from) / 1000) > 64'(mark_bound_ns))
                fail($sformatf("%s: invalid mark %0d ns after the flag, bound %0d ns",
                               mark_what, ($time - mark_from) / 1000, mark_bound_ns));
            end
          end
        end
        rx_phase = (rx_phase + 1) % 4;
      end
    end
  end

  task automatic expect_mark(input string what, input integer bound_ns);
    mark_wait     = 1'b1;
    mark_from     = $time;
    mark_what     = what;
    mark_bound_ns = bound_ns;
  endtask

  // live flags at the framer input
  logic live_seen = 1'b0;

  always @(posedge link_clk) begin
    logic live;
    live = dut.sym_lock_live && dut.clock_good_pipe[1];
    if (live_seen && !live && !mark_wait && !link_rst)
      expect_mark("flag", 90);
    live_seen <= live || link_rst;
  end

  always @(posedge link_clk) begin
    if (!link_rst && !dut.path_rst_link) begin
      if ($isunknown({link_word, link_code, adc_clock_good, sample_reset_req,
                      frames_sent, frames_invalid, frames_truncated, frames_empty,
                      link_data_out, link_frame_out, link_clock_out, symbol_dropped}))
        fail("unknown value on an output after reset");
      if (symbol_dropped)
        fail("frame FIFO refused a symbol");
      if (sample_reset_req != !adc_clock_good)
        fail("sample reset request does not follow the clock flag");
    end
  end

  // FIFO levels
  integer entry_high = 0;

  always @(posedge tone_clk) begin
    integer level;
    level = 256 - 32'(dut.entry_free);
    if (level > entry_high) entry_high = level;
  end

  // ------------------------------------------------------------------------
  // Decision source
  // ------------------------------------------------------------------------
  integer stim;
  integer passes = 0;
  time    pass_end;
  logic   pass_open = 1'b0;

  // The packer must close each pass a fixed few cycles after dec_end, so a
  // full pass of 2,970 bits still takes 86 cycles.
  always @(posedge tone_clk) begin
    if (dec_end) begin
      pass_end  = $time;
      pass_open = 1'b1;
      note($sformatf("pass_end %0d", passes));
    end
    if (dut.desc_write && pass_open) begin
      pass_open = 1'b0;
      if ($time - pass_end > 8 * 13400)
        fail($sformatf("pass closed %0d ns after dec_end", ($time - pass_end) / 1000));
    end
  end

  task automatic run_passes();
    string       kind;
    integer      gap;
    logic [63:0] tag;
    integer      table_sel, ready;
    logic [59:0] column;
    logic        after_reset;
    after_reset = 1'b0;
    while ($fscanf(stim, "%s", kind) == 1 && kind == "P") begin
      void'($fscanf(stim, "%d %h %d %d", gap, tag, table_sel, ready));
      if (after_reset) gap = 0;
      after_reset = 1'b0;
      repeat (gap) @(posedge tone_clk);
      for (int c = 0; c < COLUMNS; c++) begin
        void'($fscanf(stim, "%h", column));
        if (tone_rst) continue;
        dec_start       <= c == 0;
        dec_end         <= c == COLUMNS - 1;
        dec_tag         <= c == 0 ? tag[TAG_W-1:0] : {TAG_W{1'b1}};
        dec_table       <= c == 0 ? table_sel[0] : 1'b1;
        dec_table_ready <= c == 0 ? ready[0] : 1'b1;
        dec_col         <= 7'(c);
        for (int i = 0; i < 6; i++) begin
          dec_valid[i]        <= column[10*i + 9];
          dec_bits[3*i +: 3]  <= column[10*i + 6 +: 3];
          dec_li[3*i +: 3]    <= column[10*i + 3 +: 3];
          dec_lq[3*i +: 3]    <= column[10*i +: 3];
        end
        @(posedge tone_clk);
      end
      dec_start <= 1'b0;
      dec_end   <= 1'b0;
      dec_valid <= '0;
      passes++;
      // The pass after a tone reset starts in the first cycle after it.
      if (tone_rst) begin
        @(negedge tone_rst);
        note("tone_reset_end");
        after_reset = 1'b1;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------------
  string scenario;

  task automatic wait_link(input logic [3:0] code, input integer count);
    integer seen;
    seen = 0;
    while (seen < count) begin
      @(posedge link_clk);
      if (link_code == code) seen++;
    end
  endtask

  always @(negedge adc_clock_good)
    if (scenario == "pause") fail("adc_clock_good fell around a start-up pause");

  task automatic clock_loss(input integer half_ps, input integer length_ns);
    time start;
    start = $time;
    note($sformatf("clock %0d", half_ps));
    if (half_ps == 0) sample_stop = 1'b1;
    else              sample_half = half_ps;
    fork
      begin
        wait (!adc_clock_good);
        note($sformatf("clock_lost %0d", ($time - start) / 1000));
        if (($time - start) / 1000 > 2640)
          fail("monitor missed the clock loss within 2.64 us");
      end
      begin
        #(64'(length_ns) * 1000);
        if (adc_clock_good) fail("clock loss not caught");
      end
    join
    sample_stop = 1'b0;
    sample_half = 5000;
    start = $time;
    note("clock_back");
    wait (adc_clock_good);
    note($sformatf("clock_good %0d", ($time - start) / 1000));

    // release 23 to 24 windows after a stopped clock returns
    if (half_ps == 0 && (($time - start) / 1000 < 7360 || ($time - start) / 1000 > 7700))
      fail("sample domain released outside 7.36 to 7.70 us after the clock returned");
  endtask

  initial begin
    string stim_name, capture_name, event_name;
    if (!$value$plusargs("stim=%s", stim_name)) stim_name = "stim.txt";
    if (!$value$plusargs("capture=%s", capture_name)) capture_name = "capture.txt";
    if (!$value$plusargs("events=%s", event_name)) event_name = "events.txt";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "plain";
    stim = $fopen(stim_name, "r");
    capture = $fopen(capture_name, "w");
    events = $fopen(event_name, "w");
    if (stim == 0) begin
      $display("ERROR cannot open %s", stim_name);
      $fatal(1);
    end

    // monitor up before traffic
    wait (!link_rst);
    wait (adc_clock_good);
    note("adc_clock_good");
    repeat (20) @(posedge tone_clk);

    fork
      run_passes();
      begin
        if (scenario == "lock_frame") begin
          wait (passes >= 5);
          wait_link(CODE_HEADER, 1);
          repeat (30) @(posedge link_clk);
          note("lock_drop");
          sym_lock = 1'b0;
          #3000000 sym_lock = 1'b1;
          note("lock_back");
        end else if (scenario == "lock_gap") begin
          wait (passes >= 5);
          wait_link(CODE_CRC, 1);
          repeat (3) @(posedge link_clk);
          note("lock_drop");
          sym_lock = 1'b0;
          #3000000 sym_lock = 1'b1;
          note("lock_back");
        end else if (scenario == "clock_stop") begin
          wait (passes >= 6);
          clock_loss(0, 6000);
        end else if (scenario == "clock_slow") begin
          wait (passes >= 6);
          clock_loss(6000, 8000);
        end else if (scenario == "clock_near") begin
          wait (passes >= 6);
          clock_loss(5150, 8000);
        end else if (scenario == "pause") begin
          // The ADC start-up sequence stops sample_clk for about 120 ns
          // with the verdict held, and adc_clock_good must stay high.
          for (int k = 0; k < 3; k++) begin
            wait (passes >= 4 + 4 * k);
            note("pause");
            @(posedge link_clk) monitor_pause <= 1'b1;
            sample_stop = 1'b1;
            #120000 sample_stop = 1'b0;
            #200000 @(posedge link_clk) monitor_pause <= 1'b0;
          end
        end else if (scenario == "lock_sweep") begin
          // Falls stepped across a full-load frame, in steps of one cycle
          // around its status word, where a fall just after a valid status
          // is the slowest case to mark.
          for (int step = 0; step < 16; step++) begin
            wait (passes >= 3 + step);
            do @(posedge link_clk); while (!dut.frame_out.start_data);
            repeat (step < 8 ? 12 * step : 80 + step) @(posedge link_clk);
            note($sformatf("lock_drop %0d", step));
            sym_lock = 1'b0;
            #400000 sym_lock = 1'b1;
          end
        end else if (scenario == "tone_reset") begin
          wait (passes >= 6);
          @(posedge dec_start);
          wait_link(CODE_HEADER, 1);
          repeat (40) @(posedge tone_clk);
          note($sformatf("tone_reset %0d", passes));
          tone_rst <= 1'b1;
          repeat (30) @(posedge tone_clk);
          tone_rst <= 1'b0;
        end else if (scenario == "link_reset") begin
          wait (passes >= 6);
          wait_link(CODE_HEADER, 1);
          repeat (20) @(posedge link_clk);
          note($sformatf("link_reset %0d", passes));
          link_rst <= 1'b1;
          repeat (30) @(posedge link_clk);
          link_rst <= 1'b0;
          wait (adc_clock_good);
          note("adc_clock_good");

          // second reset from the end of a first pass, so the second
          // pass of the pair starts while the packer is held
          wait (passes % 2 == 0);
          do @(posedge tone_clk); while (!dec_end);
          note($sformatf("link_reset %0d", passes + 1));
          link_rst <= 1'b1;
          repeat (30) @(posedge link_clk);
          link_rst <= 1'b0;
        end
      end
    join

    repeat (600) @(posedge link_clk);
    $display("passes %0d, link words %0d, frame FIFO high-water %0d entries",
             passes, rx_words, entry_high);
    $display("frames sent %0d, invalid %0d, truncated %0d, empty %0d",
             frames_sent, frames_invalid, frames_truncated, frames_empty);
    if (mark_wait) fail($sformatf("%s: no invalid mark reached the pins", mark_what));
    $fclose(capture);
    $fclose(events);
    if (errors != 0) begin
      $display("FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20000000000;
    $display("ERROR time-out");
    $fatal(1);
  end

endmodule
