// ==========================================================================
// tb_adc_capture.sv  Bit-level LVDS bench for adc_capture
// ==========================================================================

`timescale 1ps / 1ps

module tb_adc_capture;

  localparam int BIT_PS  = 2500;
  localparam int STEP_PS = 25;
  localparam int BITS    = 36000;
  localparam int RUN_HALF_PS = 4870;

  logic             adc_dco = 1'b0;
  logic             adc_eclk, sample_clk;
  logic             run_clk = 1'b0;
  logic             bench_rst = 1'b1;
  logic             clock_good = 1'b0;
  logic             rst = 1'b1;
  logic [15:0]      adc_data = '0;
  logic             adc_fco = 1'b0;
  logic [15:0][6:0] delay_set;
  logic [63:0]      word;
  logic             word_valid, aligned;
  logic             eclk_stop, divider_rst, gear_rst, gear_busy, gear_ready;

  // --------------------------------------------------------------------------
  // Clocks and start-up sequence
  // --------------------------------------------------------------------------
  // run_clk stands in for link_clk. Its period is not a multiple of the DCO
  // period, so the sequence steps fall at every phase of the edge clock.
  always #(BIT_PS) adc_dco = !adc_dco;
  always #(RUN_HALF_PS) run_clk = !run_clk;

  gear_start #(.HOLD_DIVIDER(1'b0)) start (
    .clk         (run_clk),
    .rst         (bench_rst),
    .start       (clock_good),
    .eclk_stop   (eclk_stop),
    .divider_rst (divider_rst),
    .gear_rst    (gear_rst),
    .busy        (gear_busy),
    .ready       (gear_ready)
  );

  ECLKSYNCB eclk_sync (
    .ECLKI (adc_dco),
    .STOP  (eclk_stop),
    .ECLKO (adc_eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (adc_eclk),
    .RST     (divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sample_clk)
  );

  // sample domain reset as at the top level, released on sample_clk
  logic host_reset = 1'b0;

  always @(posedge sample_clk or negedge gear_ready or posedge host_reset)
    if (!gear_ready || host_reset) rst <= 1'b1;
    else                           rst <= 1'b0;

  adc_capture dut (
    .adc_eclk   (adc_eclk),
    .sample_clk (sample_clk),
    .rst        (rst),
    .gear_rst   (gear_rst),
    .adc_data   (adc_data),
    .adc_fco    (adc_fco),
    .delay_set  (delay_set),
    .word       (word),
    .word_valid (word_valid),
    .aligned    (aligned)
  );

  // --------------------------------------------------------------------------
  // ADC output, each pair early by its own delay setting
  // --------------------------------------------------------------------------
  function automatic logic [6:0] setting_of(int j);
    return 7'(20 + 5 * (j % 16));
  endfunction

  logic [7:0] port_a [BITS];
  logic [7:0] port_b [BITS];

  initial begin
    for (int j = 0; j < 16; j++) delay_set[j] = setting_of(j);
    for (int n = 0; n < BITS; n++) begin
      port_a[n] = 8'($urandom);
      port_b[n] = 8'($urandom);
    end
  end

  for (genvar j = 0; j < 17; j++) begin : lane
    initial begin
      int skew;
      skew = setting_of(j) * STEP_PS;
      #(BIT_PS / 2 + 2 * BIT_PS * 4 - skew);
      for (int n = 0; n < BITS; n++) begin
        if (j == 16)     adc_fco     = (n % 4) < 2;
        else if (j < 8)  adc_data[j] = port_a[n][j];
        else             adc_data[j] = port_b[n][j - 8];
        #(BIT_PS);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int passed = 0, failed = 0;

  function automatic logic [63:0] sent_word(int k);
    logic [63:0] value;
    for (int i = 0; i < 4; i++)
      value[16*i +: 16] = {port_b[4*k + i], port_a[4*k + i]};
    return value;
  endfunction

  int line_setting [17];

  for (genvar j = 0; j < 17; j++) begin : probe
    always @* line_setting[j] = dut.pair[j].delay.setting;
  end

  task automatic check_delays(string when);
    int wrong = 0;
    for (int j = 0; j < 16; j++)
      if (line_setting[j] != delay_set[j]) wrong++;
    if (line_setting[16] != delay_set[0]) wrong++;
    if (wrong == 0) passed++;
    else begin
      failed++;
      $display("delays %s: %0d of 17 lines off their setting", when, wrong);
    end
  endtask

  task automatic check_words(string when, int count);
    int k, errors;
    k = -1;
    errors = 0;
    for (int wait_cycles = 0; !(aligned && word_valid); wait_cycles++) begin
      if (wait_cycles == 20000) begin
        failed++;
        $display("words %s: no aligned word within %0d cycles", when, wait_cycles);
        return;
      end
      @(posedge sample_clk);
    end
    check_delays({"at the first valid word ", when});
    @(posedge sample_clk);
    for (int c = 0; c < BITS / 4; c++)
      if (sent_word(c) == word) k = c;
    if (k < 0) begin
      failed++;
      $display("words %s: first aligned word %h at %0t was never sent", when, word, $time);
      return;
    end
    for (int c = 0; c < count; c++) begin
      if (!word_valid || word != sent_word(k + c)) errors++;
      @(posedge sample_clk);
    end
    if (errors == 0) passed++;
    else begin
      failed++;
      $display("words %s: %0d of %0d words wrong", when, errors, count);
    end
  endtask

  // Sequence order, checked at every step: the divider leaves reset only
  // with the edge clock stopped, and the gearboxes only once it runs again.
  gear_order order (
    .enable      (!bench_rst),
    .edge_clock  (adc_eclk),
    .eclk_stop   (eclk_stop),
    .divider_rst (divider_rst),
    .gear_rst    (gear_rst)
  );

  task automatic check_order(string when);
    if (order.clean(when, divider.early_release)) passed++;
    else                                           failed++;
  endtask

  task automatic first_cycle(string when);
    @(negedge rst);
    @(posedge sample_clk);
    #1;
    if (aligned || word_valid) begin
      failed++;
      $display("valid asserted in the first cycle after %s", when);
    end else passed++;
  endtask

  initial begin
    #20000 bench_rst = 1'b0;
    #40000 clock_good = 1'b1;
    first_cycle("the start-up sequence");
    check_words("after the start-up sequence", 1000);
    check_order("at power-up");

    // reset in traffic, first cycle after it ends is a normal cycle
    host_reset = 1'b1;
    repeat (3) @(posedge sample_clk);
    host_reset = 1'b0;
    first_cycle("a reset in traffic");
    check_words("after the reset in traffic", 1000);

    // clock judged bad and good again, the sequence runs in traffic
    clock_good = 1'b0;
    #3000000 clock_good = 1'b1;
    first_cycle("the clock returned");
    check_words("after the clock returned", 1000);
    check_order("after the clock returned");

    // host change in both directions, the data skews no longer match
    for (int j = 0; j < 16; j++) delay_set[j] = (j % 2) ? setting_of(j) - 7'd17 : setting_of(j) + 7'd9;
    repeat (200) @(posedge sample_clk);
    check_delays("after a host change");

    $display("divider phase %0d", divider.phase);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
