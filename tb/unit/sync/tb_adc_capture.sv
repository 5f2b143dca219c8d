// ==========================================================================
// tb_adc_capture.sv  Bit-level LVDS bench for adc_capture
// ==========================================================================

`timescale 1ps / 1ps

module tb_adc_capture;

  localparam int BIT_PS  = 2500;
  localparam int STEP_PS = 25;
  localparam int BITS    = 24000;

  logic             adc_eclk = 1'b0;
  logic             sample_clk = 1'b0;
  logic             rst = 1'b1;
  logic [15:0]      adc_data = '0;
  logic             adc_fco = 1'b0;
  logic [15:0][6:0] delay_set;
  logic [63:0]      word;
  logic             word_valid, aligned;

  adc_capture dut (
    .adc_eclk   (adc_eclk),
    .sample_clk (sample_clk),
    .rst        (rst),
    .adc_data   (adc_data),
    .adc_fco    (adc_fco),
    .delay_set  (delay_set),
    .word       (word),
    .word_valid (word_valid),
    .aligned    (aligned)
  );

  // --------------------------------------------------------------------------
  // Clocks, the sample clock rising with every second edge clock rise
  // --------------------------------------------------------------------------
  always #(BIT_PS) adc_eclk = !adc_eclk;
  always @(posedge adc_eclk) sample_clk <= !sample_clk;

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

  initial begin
    repeat (4) @(posedge sample_clk);
    rst = 1'b0;
    check_words("after the first reset", 1000);

    // reset in traffic, first cycle after it ends is a normal cycle
    rst = 1'b1;
    repeat (3) @(posedge sample_clk);
    rst = 1'b0;
    if (aligned || word_valid) begin
      failed++;
      $display("valid asserted in the first cycle after reset");
    end else passed++;
    check_words("after the reset in traffic", 1000);

    // host change in both directions, the data skews no longer match
    for (int j = 0; j < 16; j++) delay_set[j] = (j % 2) ? setting_of(j) - 7'd17 : setting_of(j) + 7'd9;
    repeat (200) @(posedge sample_clk);
    check_delays("after a host change");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
