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
