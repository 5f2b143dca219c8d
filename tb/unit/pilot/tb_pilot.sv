// ==========================================================================
// tb_pilot.sv  Pilot estimate against the model
// ==========================================================================

module tb_pilot;
  import dmt_pkg::*;

  localparam int MAX_PAIRS    = 1024;
  localparam int MAX_EST      = 2 * MAX_PAIRS;
  localparam int FLAG_RESET   = 1;
  localparam int FLAG_RATE    = 2;
  localparam int PAIR_BUDGET  = 150;
  localparam int STALE_CYCLES = 2;
  localparam int STALL_CYCLES = 700;
  localparam int TIMEOUT      = 400000;
  localparam int EST_W        = $bits(phase_est_t);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  logic               pilot_ready;
  tag_t               pilot_tag_a, pilot_tag_b;
  logic               pilot_rd_en, pilot_rd_sym;
  logic [3:0]         pilot_rd_idx;
  logic signed [15:0] pilot_re, pilot_im;
  logic               pilot_free;
  logic               est_valid;
  phase_est_t         est;
  tag_t               est_tag;
  logic               est_ready;

  pilot_estimate dut (.*);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  int               pair_count;
  int               est_count;
  int               pair_flags [MAX_PAIRS];
  int               pair_gap [MAX_PAIRS];
  int               pair_ready_percent [MAX_PAIRS];
  int               pair_before [MAX_PAIRS];
  logic [TAG_W-1:0] pair_tag [MAX_PAIRS][2];
  logic [15:0]      pair_re [MAX_PAIRS][2][16];
  logic [15:0]      pair_im [MAX_PAIRS][2][16];
  logic [EST_W-1:0] expect_est [MAX_EST];
  logic [TAG_W-1:0] expect_tag [MAX_EST];
  logic [21:0]      expect_ref [16];

  int passed = 0;
  int failed = 0;

  task automatic load(string dir);
    int               fd, n;
    logic [TAG_W-1:0] tag_a, tag_b;
    logic [15:0]      value;
    logic [EST_W-1:0] est_value;
    logic [21:0]      ref_value;
    int               flags, gap, percent, prior;

    fd = $fopen({dir, "/pairs.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/pairs.txt", dir);
    n = $fscanf(fd, "%d", pair_count);
    if (n != 1 || pair_count > MAX_PAIRS) $fatal(1, "bad pairs.txt header");
    for (int p = 0; p < pair_count; p++) begin
      n = $fscanf(fd, "%h %h %h %h %h %h", flags, gap, percent, prior, tag_a, tag_b);
      if (n != 6) $fatal(1, "bad pair line %0d", p);
      pair_flags[p]     = flags;
      pair_gap[p]       = gap;
      pair_ready_percent[p] = percent;
      pair_before[p]    = prior;
      pair_tag[p][0]    = tag_a;
      pair_tag[p][1]    = tag_b;
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 16; i++) begin
          if ($fscanf(fd, "%h", value) != 1) $fatal(1, "short pair line %0d", p);
          pair_re[p][s][i] = value;
        end
        for (int i = 0; i < 16; i++) begin
          if ($fscanf(fd, "%h", value) != 1) $fatal(1, "short pair line %0d", p);
          pair_im[p][s][i] = value;
        end
      end
    end
    $fclose(fd);

    fd = $fopen({dir, "/expect.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/expect.txt", dir);
    n = $fscanf(fd, "%d", est_count);
    if (n != 1 || est_count > MAX_EST) $fatal(1, "bad expect.txt header");
    for (int e = 0; e < est_count; e++) begin
      if ($fscanf(fd, "%h %h", est_value, tag_a) != 2) $fatal(1, "bad expect line %0d", e);
      expect_est[e] = est_value;
      expect_tag[e] = tag_a;
    end
    for (int i = 0; i < 16; i++) begin
      if ($fscanf(fd, "%h", ref_value) != 1) $fatal(1, "bad reference line %0d", i);
      expect_ref[i] = ref_value;
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Behavioural pilot buffer and tone-domain reset
  // --------------------------------------------------------------------------
  int          cycle = 0;
  int          current = 0;
  int          available_at = 0;
  int          stale = 0;
  int          received = 0;
  int          reset_at = -1;
  int          reset_left = 4;
  logic        started = 1'b0;
  logic        holding;
  logic [15:0] read_re, read_im;
  logic        loaded = 1'b0;

  // A pair that is cut by a reset is presented only when every earlier estimate
  // has been taken, and the pair after it only once the reset has been applied.
  int          reset_pair = -1;

  assign holding     = loaded && current < pair_count && cycle >= available_at
                       && ((pair_flags[current] & FLAG_RESET) == 0 || received == pair_before[current])
                       && (reset_pair < 0 || current == reset_pair);
  assign pilot_ready = !rst && (holding || stale > 0);
  assign pilot_tag_a = holding ? tag_t'(pair_tag[current][0]) : '0;
  assign pilot_tag_b = holding ? tag_t'(pair_tag[current][1]) : '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stale > 0)
      stale <= stale - 1;

    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1)
        rst <= 1'b0;
    end

    if (rst) begin
      read_re  <= '0;
      read_im  <= '0;
      pilot_re <= '0;
      pilot_im <= '0;
      stale    <= 0;
    end else if (reset_at >= 0 && cycle >= reset_at) begin
      // The tone-domain reset empties the buffer, so a pair still held is lost.
      rst          <= 1'b1;
      reset_left   <= 3;
      reset_at     <= -1;
      reset_pair   <= -1;
      if (current == reset_pair)
        current <= current + 1;
      started      <= 1'b0;
      available_at <= 0;
    end else begin
      if (pilot_rd_en) begin
        read_re <= pair_re[current][pilot_rd_sym][pilot_rd_idx];
        read_im <= pair_im[current][pilot_rd_sym][pilot_rd_idx];
        if (!holding || stale > 0) begin
          $display("FAIL cycle %0d: pilot read with no pair held", cycle);
          failed++;
        end
        if (!started && (pair_flags[current] & FLAG_RESET) != 0) begin
          reset_at   <= cycle + pair_gap[current];
          reset_pair <= current;
        end
        started <= 1'b1;
      end
      pilot_re <= signed'(read_re);
      pilot_im <= signed'(read_im);

      if (pilot_free) begin
        if (!holding) begin
          $display("FAIL cycle %0d: pilot_free with no pair held", cycle);
          failed++;
        end
        current      <= current + 1;
        started      <= 1'b0;
        stale        <= STALE_CYCLES;
        available_at <= cycle + 1 + (current + 1 < pair_count ? pair_gap[current + 1] : 0);
      end
    end
  end

  logic rst_before = 1'b1;

  // Four-state runs also catch unknown control outputs after reset.
  always @(posedge clk) begin
    rst_before <= rst;
    if (!rst && !rst_before
        && ($isunknown(pilot_rd_en) || $isunknown(pilot_free) || $isunknown(est_valid))) begin
      $display("FAIL cycle %0d: unknown control output", cycle);
      failed++;
    end
    if (rst && rst_before && (pilot_rd_en || pilot_free || est_valid)) begin
      $display("FAIL cycle %0d: transfer asserted during reset", cycle);
      failed++;
    end
  end

  // --------------------------------------------------------------------------
  // Estimate consumer and checker
  // --------------------------------------------------------------------------
  logic [15:0] lfsr = 16'hACE1;
  logic        held_valid = 1'b0;
  logic [EST_W+TAG_W-1:0] held_value;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // A ready figure of 0 holds est_ready low for STALL_CYCLES once the pair is
  // presented, long enough to fill the FIFO and both slots.
  int stall_left = 0;
  int stall_pair = -1;

  always @(posedge clk) begin
    if (current < pair_count && pair_ready_percent[current] == 0 && stall_pair != current) begin
      stall_pair <= current;
      stall_left <= STALL_CYCLES;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
    end
  end

  always_comb begin
    int percent;
    percent = current < pair_count ? pair_ready_percent[current] : 100;
    est_ready = !rst && stall_left == 0 && (percent == 0 || (int'(lfsr[6:0]) % 100) < percent);
  end

  always @(posedge clk) begin
    if (!rst && held_valid && (!est_valid || {est, est_tag} != held_value)) begin
      $display("FAIL cycle %0d: estimate changed while stalled", cycle);
      failed++;
    end
    held_valid <= !rst && est_valid && !est_ready;
    held_value <= {est, est_tag};

    if (!rst && est_valid && est_ready) begin
      if (received >= est_count) begin
        $display("FAIL cycle %0d: estimate beyond the expected %0d", cycle, est_count);
        failed++;
      end else if (est == expect_est[received] && est_tag == expect_tag[received]) begin
        passed++;
      end else begin
        $display("FAIL estimate %0d: got %h tag %h, expected %h tag %h", received,
                 est, est_tag, expect_est[received], expect_tag[received]);
        failed++;
      end
      received <= received + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Pair rate
  // --------------------------------------------------------------------------
  int last_free = -1;
  int worst_interval = 0;

  always @(posedge clk) begin
    if (!rst && pilot_free) begin
      if (current > 0 && (pair_flags[current] & FLAG_RATE) != 0
          && (pair_flags[current - 1] & FLAG_RATE) != 0 && cycle - last_free > worst_interval)
        worst_interval <= cycle - last_free;
      last_free <= cycle;
    end
  end

  int first_read = -1;
  int first_pushes = 0;

  always @(posedge clk) begin
    if (pilot_rd_en && first_read < 0)
      first_read <= cycle;
    if (dut.fifo_push && first_pushes < 2) begin
      $display("first pair: estimate %0d pushed %0d cycles after the first read", first_pushes,
               cycle - first_read);
      first_pushes <= first_pushes + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir))
      dir = "build/pilot/tb";
    load(dir);
    loaded = 1'b1;

    while (received < est_count && cycle < TIMEOUT)
      @(posedge clk);
    repeat (200) @(posedge clk);

    if (received < est_count) begin
      $display("FAIL timeout with %0d of %0d estimates", received, est_count);
      failed++;
    end
    if (est_valid) begin
      $display("FAIL extra estimate after the last pair");
      failed++;
    end

    for (int i = 0; i < 16; i++) begin
      if (dut.ref_phase[i] == expect_ref[i])
        passed++;
      else begin
        $display("FAIL reference %0d: got %h, expected %h", i, dut.ref_phase[i], expect_ref[i]);
        failed++;
      end
    end

    if (worst_interval == 0 || worst_interval > PAIR_BUDGET) begin
      $display("FAIL back-to-back pair interval %0d cycles, budget %0d", worst_interval, PAIR_BUDGET);
      failed++;
    end else begin
      $display("back-to-back pair interval %0d cycles", worst_interval);
      passed++;
    end

`ifdef VERILATOR
    $finish;
  end

  // The C++ harness prints the closing line and sets the exit code.
  export "DPI-C" function tb_passed;
  export "DPI-C" function tb_failed;

  function int tb_passed();
    return passed;
  endfunction

  function int tb_failed();
    return failed;
  endfunction
`else
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end
`endif

endmodule
