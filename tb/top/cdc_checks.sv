// ==========================================================================
// cdc_checks.sv  Whole-word checks on the quasi-static control crossings
// ==========================================================================

`timescale 1ps/1fs

// A word at its receiving end may only ever hold a value that the source
// held among its last HISTORY values, and must reach the source value within
// BOUND receiving cycles once the source stops changing.
module cdc_word_check #(
  parameter string NAME    = "",
  parameter int    WIDTH   = 8,
  parameter int    BOUND   = 16,
  parameter int    HISTORY = 8,
  parameter bit    SOURCE_STOPS = 1'b0
) (
  input logic             src_clk,
  input logic             src_rst,
  input logic [WIDTH-1:0] src_value,
  input logic             dst_clk,
  input logic [WIDTH-1:0] dst_value
);

  logic [WIDTH-1:0] history [$];
  logic [WIDTH-1:0] dst_last;
  logic             dst_started = 1'b0;
  int               waits = 0;
  int               src_edges = 0;
  int               src_edges_seen = 0;

  // host values, newest last
  always @(posedge src_clk) begin
    src_edges++;
    if (history.size() == 0 || src_value !== history[history.size() - 1]) begin
      history.push_back(src_value);
      if (history.size() > HISTORY) void'(history.pop_front());
      waits = 0;
    end
  end

  // whole-word changes
  always @(posedge dst_clk) begin
    if (dst_started && dst_value !== dst_last) begin
      bit known;
      known = 1'b0;
      foreach (history[i]) if (history[i] === dst_value) known = 1'b1;
      if (!known)
        $fatal(1, "FAIL cdc %s: %0d-bit word changed to a value the source never held at %0t fs",
               NAME, WIDTH, $time);
    end
    dst_started = 1'b1;
    dst_last    = dst_value;

    // Only receiving cycles outside the host reset are counted, so a
    // stopped clock is not taken for a slow crossing.
    // With SOURCE_STOPS, a receiving cycle without a source edge since the
    // one before is not counted either, since a stopped source cannot finish
    // the handshake.
    if (dst_value === src_value || src_rst)              waits = 0;
    else if (SOURCE_STOPS && src_edges == src_edges_seen) waits = 0;
    else                                                 waits++;
    src_edges_seen = src_edges;
    if (waits > BOUND)
      $fatal(1, "FAIL cdc %s: source value not taken within %0d receiving cycles at %0t fs",
             NAME, BOUND, $time);
  end

endmodule

module cdc_checks (
  input logic                 host_clk,
  input logic                 host_rst,
  input logic                 tone_clk,
  input logic                 sample_clk,
  input logic [6:0]           tone_host,
  input logic [6:0]           tone_word,
  input logic [3:0]           snr_host,
  input logic [3:0]           snr_word,
  input logic [8*32+16*7-1:0] sample_host,
  input logic [8*32+16*7-1:0] sample_word,
  input logic                 sample_rst,
  input logic [32:0]          train_sample,
  input logic [32:0]          train_host
);

  cdc_word_check #(.NAME("tone controls"), .WIDTH(7), .BOUND(18)) tone_controls (
    .src_clk   (host_clk),
    .src_rst   (host_rst),
    .src_value (tone_host),
    .dst_clk   (tone_clk),
    .dst_value (tone_word)
  );

  cdc_word_check #(.NAME("SNR period"), .WIDTH(4), .BOUND(18)) snr_period (
    .src_clk   (host_clk),
    .src_rst   (host_rst),
    .src_value (snr_host),
    .dst_clk   (tone_clk),
    .dst_value (snr_word)
  );

  cdc_word_check #(.NAME("sample controls"), .WIDTH(8*32 + 16*7), .BOUND(20)) sample_controls (
    .src_clk   (host_clk),
    .src_rst   (host_rst),
    .src_value (sample_host),
    .dst_clk   (sample_clk),
    .dst_value (sample_word)
  );

  // The checker's sticky bits and done can each change once between two
  // clears, so the history covers a whole measurement.
  cdc_word_check #(.NAME("training result"), .WIDTH(33), .BOUND(16), .HISTORY(40),
                   .SOURCE_STOPS(1'b1)) train_result (
    .src_clk   (sample_clk),
    .src_rst   (sample_rst),
    .src_value (train_sample),
    .dst_clk   (host_clk),
    .dst_value (train_host)
  );

endmodule

// Icarus 13 has no bind, so the four-state run goes without these checks.
`ifndef __ICARUS__
bind dmt_rx_top cdc_checks cdc_check (
  .host_clk     (host_clk),
  .host_rst     (host_rst),
  .tone_clk     (tone_clk),
  .sample_clk   (sample_clk),
  .tone_host    ({table_ready_host, freeze_host, mu_shift_host}),
  .tone_word    ({table_ready, freeze, mu_shift}),
  .snr_host     (observe.snr_log2_host),
  .snr_word     (observe.snr_log2),
  .sample_host  ({sync_control_host, delay_set_host}),
  .sample_word  ({sync_control, delay_set}),
  .sample_rst   (sample_rsts[0]),
  .train_sample ({train_done, train_toggled, train_error}),
  .train_host   (train_host)
);
`endif
