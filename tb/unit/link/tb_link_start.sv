// ==========================================================================
// tb_link_start.sv  Link edge clock start-up and serializer bench
// ==========================================================================

`timescale 1ps / 1ps

module tb_link_start;

  localparam int WORDS = 600;

  // --------------------------------------------------------------------------
  // Clocks and start-up sequence
  // --------------------------------------------------------------------------
  // pll_clkop and host_clk share the PLL, so host_clk keeps an edge offset
  // against the edge clock that no edge of the sequence can hide.
  logic pll_clkop = 1'b0;
  logic host_clk  = 1'b0;
  logic host_rst  = 1'b1;
  logic link_eclk, link_clk;
  logic link_rst = 1'b1;
  logic host_reset = 1'b0;
  logic eclk_stop, divider_rst, gear_rst, gear_ready;

  initial forever #2500 pll_clkop = !pll_clkop;
  initial begin
    #1300;
    forever #10000 host_clk = !host_clk;
  end

  gear_start #(.HOLD_DIVIDER(1'b1)) start (
    .clk         (host_clk),
    .rst         (host_rst),
    .start       (1'b1),
    .eclk_stop   (eclk_stop),
    .divider_rst (divider_rst),
    .gear_rst    (gear_rst),
    .busy        (),
    .ready       (gear_ready)
  );

  ECLKSYNCB eclk_sync (
    .ECLKI (pll_clkop),
    .STOP  (eclk_stop),
    .ECLKO (link_eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (link_eclk),
    .RST     (divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clk)
  );

  // link domain reset as at the top level, released on link_clk
  always @(posedge link_clk or negedge gear_ready or posedge host_reset)
    if (!gear_ready || host_reset) link_rst <= 1'b1;
    else                           link_rst <= 1'b0;

  // --------------------------------------------------------------------------
  // Serializer, a new random word every cycle and a header code on each
  // --------------------------------------------------------------------------
  logic [31:0] link_word = '0;
  logic [7:0]  link_data;
  logic        link_frame, link_clock_out;
  logic [31:0] sent [$];

  always @(posedge link_clk)
    if (link_rst) link_word <= '0;
    else begin
      link_word <= $urandom;
      sent.push_back(link_word);
    end

  link_tx dut (
    .link_clk       (link_clk),
    .link_eclk      (link_eclk),
    .link_rst       (link_rst),
    .gear_rst       (gear_rst),
    .link_word      (link_word),
    .link_code      (link_rst ? 4'b0000 : 4'b1000),
    .link_data_out  (link_data),
    .link_frame_out (link_frame),
    .link_clock_out (link_clock_out)
  );

  // --------------------------------------------------------------------------
  // Receiver, forwarded clock delayed by a quarter period
  // --------------------------------------------------------------------------
  logic        rx_clock = 1'b0;
  logic [3:0]  rx_data [8];
  logic [3:0]  rx_frame;
  int          rx_phase = -1;
  logic [31:0] received [$];
  int          bad_codes = 0;

  always @(link_clock_out) rx_clock <= #1250 link_clock_out;

  always @(posedge link_rst) rx_phase = -1;

  always @(rx_clock) begin
    for (int j = 0; j < 8; j++) rx_data[j] = {rx_data[j][2:0], link_data[j]};
    rx_frame = {rx_frame[2:0], link_frame};
    if (rx_phase < 0 && link_frame && !link_rst) rx_phase = 0;
    if (rx_phase >= 0) begin
      if (rx_phase == 3) begin
        logic [31:0] value;
        for (int j = 0; j < 8; j++) value[4*j +: 4] = rx_data[j];
        received.push_back(value);
        if (rx_frame != 4'b1000) bad_codes++;
      end
      rx_phase = (rx_phase + 1) % 4;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int passed = 0, failed = 0;
  gear_order order (
    .enable      (!host_rst),
    .edge_clock  (link_eclk),
    .eclk_stop   (eclk_stop),
    .divider_rst (divider_rst),
    .gear_rst    (gear_rst)
  );

  task automatic check_order(string when);
    if (order.clean(when, divider.early_release)) passed++;
    else                                           failed++;
  endtask

  // The first word received after the reset is looked up among the last
  // words sent, and every later one must follow it in order.
  task automatic check_words(string when);
    int first, errors;
    sent.delete();
    received.delete();
    bad_codes = 0;
    @(negedge link_rst);
    repeat (WORDS + 8) @(posedge link_clk);
    first = -1;
    for (int k = 0; k < 8 && received.size() > 0; k++)
      if (sent[k] == received[0]) first = k;
    if (first < 0) begin
      failed++;
      $display("words %s: first word %h received was never sent", when,
               received.size() > 0 ? received[0] : 32'hx);
      return;
    end
    errors = 0;
    for (int k = 0; k < WORDS; k++)
      if (received[k] !== sent[first + k]) errors++;
    if (errors == 0 && bad_codes == 0) passed++;
    else begin
      failed++;
      $display("words %s: %0d of %0d words wrong, %0d codes wrong", when, errors, WORDS, bad_codes);
    end
  endtask

  initial begin
    #40000 host_rst = 1'b0;
    check_words("after PLL lock");
    check_order("after PLL lock");

    // link reset in traffic
    host_reset = 1'b1;
    repeat (12) @(posedge link_clk);
    host_reset = 1'b0;
    check_words("after a link reset in traffic");

    // lock lost and regained, the sequence runs in traffic
    @(posedge host_clk) host_rst = 1'b1;
    repeat (20) @(posedge host_clk);
    host_rst = 1'b0;
    check_words("after the lock returned");
    check_order("after the lock returned");

    $display("divider phase %0d", divider.phase);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
