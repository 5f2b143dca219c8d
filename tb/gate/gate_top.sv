// ==========================================================================
// gate_top.sv  Netlist of the lane with the testbench probes
// ==========================================================================

// The top-level testbench reaches into the RTL hierarchy for its log. The
// synthesized netlist is flat, so this module stands in for dmt_rx_top and
// rebuilds each probed name from the nets that yosys kept. The nets that
// synthesis dissolved are formed again from the nets that drive them.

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
  // Clocks and resets
  // --------------------------------------------------------------------------
  wire sample_clk     = gate.sample_clk;
  wire tone_clk       = gate.tone_clk;
  wire link_clk       = gate.link_clk;
  wire host_clk       = gate.host_clk;
  wire sample_rst     = gate.sample_rst;
  wire tone_rst       = gate.tone_rst;
  wire sample_down    = gate.\sample_reset.hold  | gate.\sample_reset.rst_seen ;
  wire tone_down      = gate.\tone_reset.hold  | gate.\tone_reset.rst_seen ;

  // --------------------------------------------------------------------------
  // Sample and tone domain
  // --------------------------------------------------------------------------
  wire        word_valid     = gate.word_valid;
  wire [63:0] word           = gate.word;
  wire        sym_lock       = gate.sym_lock;
  wire        adc_clock_good = gate.adc_clock_good;
  wire [1:0]  table_ready    = gate.table_ready;
  wire [3:0]  mu_shift       = gate.mu_shift;
  wire        freeze         = gate.freeze;
  wire [TAG_W-1:0] est_tag   = gate.est_tag;
  wire        pilot_free     = gate.pilot_free;
  wire [TAG_W-1:0] pilot_tag_a = gate.pilot_tag_a;

  // --------------------------------------------------------------------------
  // Host requests to the tone domain
  // --------------------------------------------------------------------------
  wire        hreq_valid  = gate.hreq_valid;
  wire        hreq_ready  = !gate.\eq.rst  && !gate.\eq.req_held ;
  wire        hreq_write  = gate.hreq_write;
  wire [15:0] hreq_addr   = gate.hreq_addr;
  wire [47:0] hreq_wdata  = gate.hreq_wdata;
  wire        hrsp_valid  = gate.hrsp_valid;
  wire [47:0] hrsp_rdata  = gate.hrsp_rdata;
  wire [31:0] hrsp_symbol = gate.hrsp_symbol;

  // --------------------------------------------------------------------------
  // Unit probes
  // --------------------------------------------------------------------------
  gate_eq_probe eq (
    .start_data (gate.\eq.start_data ),
    .start_idle (gate.\eq.start_idle ),
    .start_tag  (gate.\eq.start_tag ),
    .est        (gate.\eq.est ),
    .last_col   (gate.\eq.last_col ),
    .b_issuing  (gate.\eq.b_issuing )
  );

  gate_split_probe split (
    .count_rst_s (gate.\split.count_rst_s ),
    .data_held   (gate.\split.data_held )
  );

  gate_link_probe link (
    .wr_ptr_seen (gate.\link.frame_fifo.wr_ptr_seen ),
    .rd_ptr      (gate.\link.frame_fifo.rd_ptr )
  );

  gate_reset_probe sample_reset (.chain (gate.\sample_reset.sync.chain ));
  gate_reset_probe tone_reset   (.chain (gate.\tone_reset.sync.chain ));

  gate_host_probe host (.bus_valid (gate.\host.qspi.bus_valid ));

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
  input logic       b_issuing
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
  input logic [8:0] wr_ptr_seen,
  input logic [8:0] rd_ptr
);
  gate_fifo_probe frame_fifo (.rd_count (wr_ptr_seen - rd_ptr));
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

module gate_host_probe (
  input logic bus_valid
);
  gate_qspi_probe qspi (.bus_valid (bus_valid));
endmodule
