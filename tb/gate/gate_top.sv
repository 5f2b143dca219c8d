// ==========================================================================
// gate_top.sv  Netlist of the lane with the testbench probes
// ==========================================================================

`timescale 1ps / 1ps

// The top-level testbench reaches into the RTL hierarchy for its log. The
// synthesized netlist is flat, so this module stands in for dmt_rx_top and
// rebuilds each probed name from the kept net of the same name.
//
// Every probe except the clocks is delayed by 1 ps. The netlist flip-flops
// change in the same time step as the clock edge, and the testbench, which
// samples on that edge, would otherwise read some probes before and some
// after the edge.

module dmt_rx_top
  import dmt_pkg::*;
(
  input  logic        adc_dco,
  input  logic        adc_fco,
  input  logic [15:0] adc_data,
  output logic        link_clk_out,
  output logic        link_frame,
  output logic [7:0]  link_data,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        adc_spi_sclk,
  output logic        adc_spi_cs_n,
  inout  wire         adc_spi_mosi,
  input  logic        adc_spi_miso,
  output logic        adc_reset,
  input  logic        osc_25m,
  input  logic        rst_n,
  output logic        irq,
  output logic [3:0]  status
);

  dmt_rx_top_gate gate (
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
    .adc_spi_miso (adc_spi_miso),
    .adc_reset    (adc_reset),
    .osc_25m      (osc_25m),
    .rst_n        (rst_n),
    .irq          (irq),
    .status       (status)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  wire sample_clk = gate.sample_clk;
  wire tone_clk   = gate.tone_clk;
  wire link_clk   = gate.link_clk;
  wire host_clk   = gate.host_clk;

  // --------------------------------------------------------------------------
  // Resets and live flags
  // --------------------------------------------------------------------------
  wire sample_rst, tone_rst, link_rst, host_rst, sample_down, tone_down, link_down;
  wire sym_lock, adc_clock_good;

  assign #1 sample_rst     = gate.sample_rst;
  assign #1 tone_rst       = gate.tone_rst;
  assign #1 link_rst       = gate.link_rst;
  assign #1 host_rst       = gate.host_rst;
  assign #1 sample_down    = gate.sample_down;
  assign #1 tone_down      = gate.tone_down;
  assign #1 link_down      = gate.link_down;
  assign #1 sym_lock       = gate.sym_lock;
  assign #1 adc_clock_good = gate.adc_clock_good;

  // --------------------------------------------------------------------------
  // Sample and tone domain
  // --------------------------------------------------------------------------
  wire             word_valid, freeze;
  wire [63:0]      word;
  wire [1:0]       table_ready;
  wire [3:0]       mu_shift;
  wire [TAG_W-1:0] est_tag;

  assign #1 word_valid  = gate.word_valid;
  assign #1 word        = gate.word;
  assign #1 table_ready = gate.table_ready;
  assign #1 mu_shift    = gate.mu_shift;
  assign #1 freeze      = gate.freeze;
  assign #1 est_tag     = gate.est_tag;

  // --------------------------------------------------------------------------
  // Host requests to the tone domain
  // --------------------------------------------------------------------------
  wire        hreq_valid, hreq_ready, hreq_write, hrsp_valid;
  wire [15:0] hreq_addr;
  wire [47:0] hreq_wdata, hrsp_rdata;
  wire [31:0] hrsp_symbol;

  assign #1 hreq_valid  = gate.hreq_valid;
  assign #1 hreq_ready  = gate.hreq_ready;
  assign #1 hreq_write  = gate.hreq_write;
  assign #1 hreq_addr   = gate.hreq_addr;
  assign #1 hreq_wdata  = gate.hreq_wdata;
  assign #1 hrsp_valid  = gate.hrsp_valid;
  assign #1 hrsp_rdata  = gate.hrsp_rdata;
  assign #1 hrsp_symbol = gate.hrsp_symbol;

  // --------------------------------------------------------------------------
  // Unit probes
  // --------------------------------------------------------------------------
  wire             start_data, start_idle, last_col, b_issuing, count_rst_s, bus_valid;
  wire             push, accept, done, done_refused, train;
  wire             active, pass_sym, withdraw, fifo_push;
  wire [6:0]       col;
  wire [TAG_W-1:0] start_tag, symbol_tag;
  wire [$bits(phase_est_t)-1:0] estimate;
  wire [2:0]       data_held;
  wire [8:0]       rd_count;
  wire [11:0]      sample_chain, tone_chain, link_chain;

  assign #1 start_data   = gate.\eq.start_data ;
  assign #1 start_idle   = gate.\eq.start_idle ;
  assign #1 start_tag    = gate.\eq.start_tag ;
  assign #1 estimate     = gate.\eq.est ;
  assign #1 last_col     = gate.\eq.last_col ;
  assign #1 b_issuing    = gate.\eq.b_issuing ;
  assign #1 active       = gate.\eq.active ;
  assign #1 col          = gate.\eq.col ;
  assign #1 pass_sym     = gate.\eq.pass_sym ;
  assign #1 withdraw     = gate.\eq.withdraw ;
  assign #1 fifo_push    = gate.\pilot.fifo_push ;
  assign #1 symbol_tag   = gate.\pilot.symbol_tag ;
  assign #1 count_rst_s  = gate.\split.count_rst_s ;
  assign #1 data_held    = gate.\split.data_held ;
  assign #1 rd_count     = gate.\link.frame_fifo.rd_count ;
  assign #1 sample_chain = gate.\sample_reset.sync.chain ;
  assign #1 tone_chain   = gate.\tone_reset.sync.chain ;
  assign #1 link_chain   = gate.\link_reset.sync.chain ;
  assign #1 bus_valid    = gate.\host.qspi.bus_valid ;
  assign #1 push         = gate.\host.push ;
  assign #1 accept       = gate.\host.bridge.accept ;
  assign #1 done         = gate.\host.bridge.done ;
  assign #1 done_refused = gate.\host.bridge.done_refused ;
  assign #1 train        = gate.\sync.train ;

  gate_eq_probe eq (
    .start_data (start_data),
    .start_idle (start_idle),
    .start_tag  (start_tag),
    .est        (estimate),
    .last_col   (last_col),
    .b_issuing  (b_issuing),
    .active     (active),
    .col        (col),
    .pass_sym   (pass_sym),
    .withdraw   (withdraw)
  );

  gate_pilot_probe pilot (
    .fifo_push  (fifo_push),
    .symbol_tag (symbol_tag)
  );

  gate_split_probe split (
    .count_rst_s (count_rst_s),
    .data_held   (data_held)
  );

  gate_link_probe link (.rd_count (rd_count));

  gate_sync_probe sync (.train (train));

  gate_reset_probe sample_reset (.chain (sample_chain));
  gate_reset_probe tone_reset   (.chain (tone_chain));
  gate_reset_probe link_reset   (.chain (link_chain));

  gate_host_probe host (
    .bus_valid    (bus_valid),
    .push         (push),
    .accept       (accept),
    .done         (done),
    .done_refused (done_refused)
  );

endmodule

// ==========================================================================
// Probe holders, one per probed RTL instance
// ==========================================================================
module gate_eq_probe
  import dmt_pkg::*;
(
  input logic       start_data,
  input logic       start_idle,
  input tag_t       start_tag,
  input phase_est_t est,
  input logic       last_col,
  input logic       b_issuing,
  input logic       active,
  input logic [6:0] col,
  input logic       pass_sym,
  input logic       withdraw
);
endmodule

module gate_pilot_probe
  import dmt_pkg::*;
(
  input logic fifo_push,
  input tag_t symbol_tag
);
endmodule

module gate_sync_probe (
  input logic train
);
endmodule

module gate_split_probe (
  input logic       count_rst_s,
  input logic [2:0] data_held
);
endmodule

module gate_fifo_probe (
  input logic [8:0] rd_count
);
endmodule

module gate_link_probe (
  input logic [8:0] rd_count
);
  gate_fifo_probe frame_fifo (.rd_count (rd_count));
endmodule

module gate_chain_probe (
  input logic [11:0] chain
);
endmodule

module gate_reset_probe (
  input logic [11:0] chain
);
  gate_chain_probe sync (.chain (chain));
endmodule

module gate_qspi_probe (
  input logic bus_valid
);
endmodule

module gate_bridge_probe (
  input logic accept,
  input logic done,
  input logic done_refused
);
endmodule

module gate_host_probe (
  input logic bus_valid,
  input logic push,
  input logic accept,
  input logic done,
  input logic done_refused
);
  gate_qspi_probe qspi (.bus_valid (bus_valid));
  gate_bridge_probe bridge (.accept (accept), .done (done), .done_refused (done_refused));
endmodule
