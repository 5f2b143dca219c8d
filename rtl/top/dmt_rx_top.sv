// ==========================================================================
// dmt_rx_top.sv  Receive lane top level, LFE5U-85F CABGA554
// ==========================================================================

module dmt_rx_top
  import dmt_pkg::*;
(
  // ADC, LVDS
  input  logic        adc_dco,
  input  logic        adc_fco,
  input  logic [15:0] adc_data,

  // output link, LVDS
  output logic        link_clk_out,
  output logic        link_frame,
  output logic [7:0]  link_data,

  // quad-SPI host port
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  // ADC setup
  output logic        adc_spi_sclk,
  output logic        adc_spi_cs_n,
  inout  wire         adc_spi_mosi,
  input  logic        adc_spi_miso,
  output logic        adc_reset,

  // board
  input  logic        osc_25m,
  input  logic        rst_n,
  output logic        irq,
  output logic [3:0]  status
);

  // --------------------------------------------------------------------------
  // Oscillator clocks
  // --------------------------------------------------------------------------
  // VCO 600 MHz: CLKOP 200 MHz for the link edge clock, CLKOS 75 MHz,
  // CLKOS2 50 MHz.
  logic pll_clkop;
  logic pll_lock;
  logic link_eclk;
  logic link_clk;
  logic tone_clk;
  logic host_clk;
  logic host_rst;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (8),
    .CLKOP_DIV     (3),
    .CLKOP_CPHASE  (2),
    .CLKOS_DIV     (8),
    .CLKOS_CPHASE  (7),
    .CLKOS2_DIV    (12),
    .CLKOS2_CPHASE (11),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .FEEDBK_PATH   ("CLKOP")
  ) pll (
    .CLKI         (osc_25m),
    .CLKFB        (pll_clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_clkop),
    .CLKOS        (tone_clk),
    .CLKOS2       (host_clk),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Link edge clock start-up after PLL lock. host_clk comes from the same
  // PLL but not through the divider, so it runs while link_eclk is stopped.
  logic link_eclk_stop, link_divider_rst, link_gear_rst, link_gear_ready;

  gear_start #(.HOLD_DIVIDER(1'b1)) link_start (
    .clk         (host_clk),
    .rst         (host_rst),
    .start       (1'b1),
    .eclk_stop   (link_eclk_stop),
    .divider_rst (link_divider_rst),
    .gear_rst    (link_gear_rst),
    .busy        (),
    .ready       (link_gear_ready)
  );

  ECLKSYNCB link_eclk_sync (
    .ECLKI (pll_clkop),
    .STOP  (link_eclk_stop),
    .ECLKO (link_eclk)
  );

  CLKDIVF #(.DIV("2.0")) link_divider (
    .CLKI    (link_eclk),
    .RST     (link_divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clk)
  );

  // --------------------------------------------------------------------------
  // ADC clocks
  // --------------------------------------------------------------------------
  // The DCO drives the edge clock with no PLL, so a stopped ADC clock stops
  // sample_clk and the clock monitor sees it. The start-up sequence runs on
  // link_clk each time the monitor judges the clock good. While it waits,
  // the divider runs, because the monitor counts sample_clk to see the
  // clock come back.
  logic adc_eclk;
  logic sample_clk;
  logic adc_eclk_stop, adc_divider_rst, adc_gear_rst, adc_gear_busy, adc_gear_ready;
  logic adc_clock_good;
  logic [2:0] link_rsts;
  logic       monitor_rst;

  gear_start #(.HOLD_DIVIDER(1'b0)) adc_start (
    .clk         (link_clk),
    .rst         (monitor_rst),
    .start       (adc_clock_good),
    .eclk_stop   (adc_eclk_stop),
    .divider_rst (adc_divider_rst),
    .gear_rst    (adc_gear_rst),
    .busy        (adc_gear_busy),
    .ready       (adc_gear_ready)
  );

  ECLKSYNCB adc_eclk_sync (
    .ECLKI (adc_dco),
    .STOP  (adc_eclk_stop),
    .ECLKO (adc_eclk)
  );

  CLKDIVF #(.DIV("2.0")) adc_divider (
    .CLKI    (adc_eclk),
    .RST     (adc_divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sample_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic por;
  logic sample_rst, tone_rst, link_rst;
  logic [5:0] sample_rsts, tone_rsts;
  logic sample_down, tone_down, link_down;
  logic reset_sample, reset_tone, reset_link;
  logic sample_reset_req;

  assign por = !rst_n || !pll_lock;

  reset_sync host_reset (
    .clk  (host_clk),
    .arst (por),
    .rst  (host_rst)
  );

  // Each unit gets its own copy of its domain reset (index in brackets):
  // sample: capture 0, sync 1, FFT 2, split 3, counters 4, monitor 5
  // tone:   split 0, pilot 1, equalizer 2, link 3, counters 4, monitor 5
  // link:   link unit 0, serializer 1, counters 2
  domain_reset #(.COPIES(6)) sample_reset (
    .clk      (sample_clk),
    .arst     (por || !adc_gear_ready),
    .hold     (reset_sample),
    .host_clk (host_clk),
    .host_rst (host_rst),
    .rst      (sample_rst),
    .rst_copy (sample_rsts),
    .down     (sample_down)
  );

  domain_reset #(.COPIES(6)) tone_reset (
    .clk      (tone_clk),
    .arst     (por),
    .hold     (reset_tone),
    .host_clk (host_clk),
    .host_rst (host_rst),
    .rst      (tone_rst),
    .rst_copy (tone_rsts),
    .down     (tone_down)
  );

  domain_reset #(.COPIES(3)) link_reset (
    .clk      (link_clk),
    .arst     (por || !link_gear_ready),
    .hold     (reset_link),
    .host_clk (host_clk),
    .host_rst (host_rst),
    .rst      (link_rst),
    .rst_copy (link_rsts),
    .down     (link_down)
  );

  // The clock monitor and the ADC start-up sequence leave reset with the
  // link clock but ignore RESET.link, so that a link reset alone leaves
  // the sample domain running. The ADC sequencer shares this synchronizer,
  // because a copy of its own would be merged into it by synthesis.
  reset_sync monitor_reset (
    .clk  (link_clk),
    .arst (por || !link_gear_ready),
    .rst  (monitor_rst)
  );

  // --------------------------------------------------------------------------
  // Host port
  // --------------------------------------------------------------------------
  localparam logic [8*32-1:0] SYNC_RESET = {128'd0, 32'h0000_1000, 32'h0010_2000, 32'h0000_0408,
                                            32'h0040_0004};

  logic [3:0]      qspi_io_out;
  logic            qspi_io_oe;
  logic            adc_spi_mosi_out;
  logic            adc_spi_mosi_oe;
  logic [3:0]      mu_shift_host;
  logic            freeze_host;
  logic [1:0]      table_ready_host;
  logic [8*32-1:0] sync_control_host;
  logic [16*7-1:0] delay_set_host;
  logic            tone_controls_written, sample_controls_written;
  logic            aligned_host, sym_lock_host, adc_clock_host, table_in_use_host;
  logic            overflow_host, dropped_host, not_ready_host;
  logic [32:0]     train_host;
  logic [4*32-1:0] sample_counters, tone_counters, link_counters;

  logic            hreq_valid, hreq_ready, hreq_write;
  logic [15:0]     hreq_addr;
  logic [47:0]     hreq_wdata;
  logic            hrsp_valid;
  logic [47:0]     hrsp_rdata;
  logic [31:0]     hrsp_symbol;
  logic            bus_valid, bus_write;
  logic [15:0]     bus_addr;
  logic [31:0]     bus_wdata;
  logic            monitor_hit, monitor_refused;
  logic [31:0]     monitor_rdata;

  assign qspi_io      = qspi_io_oe      ? qspi_io_out      : 4'bz;
  assign adc_spi_mosi = adc_spi_mosi_oe ? adc_spi_mosi_out : 1'bz;

  host_port #(
    .SYNC_RESET   (SYNC_RESET),
    .IO_REGISTERS (1'b1)
  ) host (
    .host_clk                (host_clk),
    .host_rst                (host_rst),
    .qspi_sclk               (qspi_sclk),
    .qspi_cs_n               (qspi_cs_n),
    .qspi_io_in              (qspi_io),
    .qspi_io_out             (qspi_io_out),
    .qspi_io_oe              (qspi_io_oe),
    .adc_spi_sclk            (adc_spi_sclk),
    .adc_spi_cs_n            (adc_spi_cs_n),
    .adc_spi_mosi_out        (adc_spi_mosi_out),
    .adc_spi_mosi_oe         (adc_spi_mosi_oe),
    .adc_spi_mosi_in         (adc_spi_mosi),
    .adc_spi_miso            (adc_spi_miso),
    .adc_reset               (adc_reset),
    .irq                     (irq),
    .mu_shift                (mu_shift_host),
    .freeze                  (freeze_host),
    .table_ready             (table_ready_host),
    .reset_sample            (reset_sample),
    .reset_tone              (reset_tone),
    .reset_link              (reset_link),
    .sync_control            (sync_control_host),
    .delay_set               (delay_set_host),
    .tone_controls_written   (tone_controls_written),
    .sample_controls_written (sample_controls_written),
    .sample_down             (sample_down),
    .tone_down               (tone_down),
    .link_down               (link_down),
    .adc_clock_good          (adc_clock_host),
    .aligned                 (aligned_host),
    .sym_lock                (sym_lock_host),
    .table_in_use            (table_in_use_host),
    .train_done              (train_host[32]),
    .train_status            (train_host[31:0]),
    .buffer_overflow         (overflow_host || dropped_host),
    .table_not_ready         (not_ready_host),
    .bus_valid               (bus_valid),
    .bus_write               (bus_write),
    .bus_addr                (bus_addr),
    .bus_wdata               (bus_wdata),
    .unit_hit                (monitor_hit),
    .unit_refused            (monitor_refused),
    .unit_rdata              (monitor_rdata),
    .sample_counters         (sample_counters),
    .tone_counters           (tone_counters),
    .link_counters           (link_counters),
    .tone_clk                (tone_clk),
    .tone_rst                (tone_rst),
    .hreq_valid              (hreq_valid),
    .hreq_ready              (hreq_ready),
    .hreq_write              (hreq_write),
    .hreq_addr               (hreq_addr),
    .hreq_wdata              (hreq_wdata),
    .hrsp_valid              (hrsp_valid),
    .hrsp_rdata              (hrsp_rdata),
    .hrsp_symbol             (hrsp_symbol)
  );

  // --------------------------------------------------------------------------
  // Quasi-static controls into their domains
  // --------------------------------------------------------------------------
  logic [3:0]      mu_shift;
  logic            freeze;
  logic [1:0]      table_ready;
  logic [8*32-1:0] sync_control;
  logic [16*7-1:0] delay_set;
  logic            sample_controls_load;

  // Each group is taken as one word, so no receiving unit sees a field half
  // changed. A reset of the receiving domain leaves the word in place.
  cdc_word #(.WIDTH(7), .RESET_VALUE(7'b01_0_0110)) tone_controls (
    .src_clk  (host_clk),
    .src_rst  (host_rst),
    .src_load (tone_controls_written),
    .src_data ({table_ready_host, freeze_host, mu_shift_host}),
    .dst_clk  (tone_clk),
    .dst_data ({table_ready, freeze, mu_shift}),
    .dst_load ()
  );

  cdc_word #(.WIDTH(8*32 + 16*7), .RESET_VALUE({SYNC_RESET, 112'd0})) sample_controls (
    .src_clk  (host_clk),
    .src_rst  (host_rst),
    .src_load (sample_controls_written),
    .src_data ({sync_control_host, delay_set_host}),
    .dst_clk  (sample_clk),
    .dst_data ({sync_control, delay_set}),
    .dst_load (sample_controls_load)
  );

  // --------------------------------------------------------------------------
  // Sample domain: capture, symbol sync, FFT
  // --------------------------------------------------------------------------
  logic [63:0]          word;
  logic                 word_valid;
  logic                 aligned;
  logic [15:0]          train_error, train_toggled;
  logic                 train_done;
  logic                 fft_valid, fft_first;
  logic [3:0][ADC_W-1:0] fft_re, fft_im;
  tag_t                 fft_tag_a, fft_tag_b;
  logic                 sym_lock;
  logic                 win_start, win_second;
  logic [2:0]           win_lane;
  logic [31:0]          win_number;
  logic [15:0]          slips_late, slips_early, lock_losses, acquisitions;
  logic                 bin_valid, bin_first;
  logic [7:0]           bin_k1;
  logic [3:0][BIN_W-1:0] bin_re, bin_im;
  tag_t                 bin_tag_a, bin_tag_b;

  adc_capture capture (
    .adc_eclk      (adc_eclk),
    .sample_clk    (sample_clk),
    .rst           (sample_rsts[0]),
    .gear_rst      (adc_gear_rst),
    .adc_data      (adc_data),
    .adc_fco       (adc_fco),
    .delay_set     (delay_set),
    .control_load  (sample_controls_load),
    .train_enable  (sync_control[96]),
    .train_length  (sync_control[108:104]),
    .train_pattern (sync_control[143:128]),
    .word          (word),
    .word_valid    (word_valid),
    .aligned       (aligned),
    .train_error   (train_error),
    .train_toggled (train_toggled),
    .train_done    (train_done)
  );

  symbol_sync sync (
    .clk          (sample_clk),
    .rst          (sample_rsts[1]),
    .word         (word),
    .word_valid   (word_valid),
    .train        (sync_control[96]),
    .lock_frac    (sync_control[3:0]),
    .min_energy   (sync_control[31:16]),
    .backoff      (sync_control[36:32]),
    .flywheel     (sync_control[43:40]),
    .track_kp     (sync_control[79:64]),
    .track_ki     (sync_control[87:80]),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_tag_a    (fft_tag_a),
    .fft_tag_b    (fft_tag_b),
    .sym_lock     (sym_lock),
    .win_start    (win_start),
    .win_lane     (win_lane),
    .win_second   (win_second),
    .win_number   (win_number),
    .slips_late   (slips_late),
    .slips_early  (slips_early),
    .lock_losses  (lock_losses),
    .acquisitions (acquisitions)
  );

  fft1024 fft (
    .clk       (sample_clk),
    .rst       (sample_rsts[2]),
    .in_valid  (fft_valid),
    .in_first  (fft_first),
    .in_re     (fft_re),
    .in_im     (fft_im),
    .in_tag_a  (fft_tag_a),
    .in_tag_b  (fft_tag_b),
    .out_valid (bin_valid),
    .out_first (bin_first),
    .out_k1    (bin_k1),
    .out_re    (bin_re),
    .out_im    (bin_im),
    .out_tag_a (bin_tag_a),
    .out_tag_b (bin_tag_b)
  );

  // --------------------------------------------------------------------------
  // Split and buffers, sample to tone
  // --------------------------------------------------------------------------
  logic [15:0]                 pair_drops;
  logic                        pair_dropped;
  logic                        pair_ready;
  tag_t                        pair_tag_a, pair_tag_b;
  logic                        rd_en, rd_sym;
  logic [6:0]                  rd_col;
  logic [LANES-1:0][BIN_W-1:0] rd_re, rd_im;
  logic                        pair_free;
  logic                        pilot_ready;
  tag_t                        pilot_tag_a, pilot_tag_b;
  logic                        pilot_rd_en, pilot_rd_sym;
  logic [3:0]                  pilot_rd_idx;
  logic [BIN_W-1:0]            pilot_re, pilot_im;
  logic                        pilot_free;

  split_buffers split (
    .sample_clk   (sample_clk),
    .sample_rst   (sample_rsts[3]),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .bin_k1       (bin_k1),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_tag_a    (bin_tag_a),
    .bin_tag_b    (bin_tag_b),
    .pair_drops   (pair_drops),
    .overflow     (),
    .pair_dropped (pair_dropped),
    .tone_clk     (tone_clk),
    .tone_rst     (tone_rsts[0]),
    .pair_ready   (pair_ready),
    .pair_tag_a   (pair_tag_a),
    .pair_tag_b   (pair_tag_b),
    .rd_en        (rd_en),
    .rd_sym       (rd_sym),
    .rd_col       (rd_col),
    .rd_re        (rd_re),
    .rd_im        (rd_im),
    .pair_free    (pair_free),
    .pilot_ready  (pilot_ready),
    .pilot_tag_a  (pilot_tag_a),
    .pilot_tag_b  (pilot_tag_b),
    .pilot_rd_en  (pilot_rd_en),
    .pilot_rd_sym (pilot_rd_sym),
    .pilot_rd_idx (pilot_rd_idx),
    .pilot_re     (pilot_re),
    .pilot_im     (pilot_im),
    .pilot_free   (pilot_free)
  );

  // --------------------------------------------------------------------------
  // Tone domain: pilot estimate and equalizer
  // --------------------------------------------------------------------------
  logic               est_valid, est_ready;
  phase_est_t         est;
  tag_t               est_tag;
  logic               dec_start, dec_table, dec_table_ready, dec_end;
  logic [TAG_W-1:0]   dec_tag;
  logic [6:0]         dec_col;
  logic [LANES-1:0]   dec_valid;
  logic [LANES*3-1:0] dec_bits, dec_li, dec_lq;
  logic [31:0]        stat_symbols;
  logic [15:0]        stat_not_ready, stat_tap_access, stat_idle_passes, stat_tag_mismatch;
  logic               symbol_dropped;
  logic               table_in_use;
  logic [LANES-1:0]   err_valid;
  logic [LANES*SL_W-1:0] err_re, err_im;

  // Tone addresses 0x0800 to 0x0BFF belong to the SNR memory of the
  // monitor, every other one to the equalizer.
  logic               to_snr;
  logic               eq_hreq_ready, eq_hrsp_valid;
  logic [47:0]        eq_hrsp_rdata;
  logic [31:0]        eq_hrsp_symbol;
  logic               snr_req_ready, snr_rsp_valid;
  logic [47:0]        snr_rsp_rdata;

  assign to_snr      = hreq_addr[15:10] == 6'b000010;
  assign hreq_ready  = to_snr ? snr_req_ready : eq_hreq_ready;
  assign hrsp_valid  = eq_hrsp_valid || snr_rsp_valid;
  assign hrsp_rdata  = snr_rsp_valid ? snr_rsp_rdata : eq_hrsp_rdata;
  assign hrsp_symbol = snr_rsp_valid ? 32'd0 : eq_hrsp_symbol;

  pilot_estimate pilot (
    .clk          (tone_clk),
    .rst          (tone_rsts[1]),
    .pilot_ready  (pilot_ready),
    .pilot_tag_a  (pilot_tag_a),
    .pilot_tag_b  (pilot_tag_b),
    .pilot_rd_en  (pilot_rd_en),
    .pilot_rd_sym (pilot_rd_sym),
    .pilot_rd_idx (pilot_rd_idx),
    .pilot_re     (pilot_re),
    .pilot_im     (pilot_im),
    .pilot_free   (pilot_free),
    .est_valid    (est_valid),
    .est          (est),
    .est_tag      (est_tag),
    .est_ready    (est_ready)
  );

  eq_engine eq (
    .clk               (tone_clk),
    .rst               (tone_rsts[2]),
    .pair_ready        (pair_ready),
    .pair_tag_a        (pair_tag_a),
    .pair_tag_b        (pair_tag_b),
    .rd_en             (rd_en),
    .rd_sym            (rd_sym),
    .rd_col            (rd_col),
    .rd_re             (rd_re),
    .rd_im             (rd_im),
    .pair_free         (pair_free),
    .est_valid         (est_valid),
    .est               (est),
    .est_tag           (est_tag),
    .est_ready         (est_ready),
    .mu_shift          (mu_shift),
    .freeze            (freeze),
    .table_ready       (table_ready),
    .dec_start         (dec_start),
    .dec_tag           (dec_tag),
    .dec_table         (dec_table),
    .dec_table_ready   (dec_table_ready),
    .dec_col           (dec_col),
    .dec_valid         (dec_valid),
    .dec_bits          (dec_bits),
    .dec_li            (dec_li),
    .dec_lq            (dec_lq),
    .dec_end           (dec_end),
    .err_valid         (err_valid),
    .err_re            (err_re),
    .err_im            (err_im),
    .hreq_valid        (hreq_valid && !to_snr),
    .hreq_ready        (eq_hreq_ready),
    .hreq_write        (hreq_write),
    .hreq_addr         (hreq_addr),
    .hreq_wdata        (hreq_wdata),
    .hrsp_valid        (eq_hrsp_valid),
    .hrsp_rdata        (eq_hrsp_rdata),
    .hrsp_symbol       (eq_hrsp_symbol),
    .stat_symbols      (stat_symbols),
    .stat_not_ready    (stat_not_ready),
    .stat_tap_access   (stat_tap_access),
    .stat_idle_passes  (stat_idle_passes),
    .stat_tag_mismatch (stat_tag_mismatch)
  );

  always_ff @(posedge tone_clk) begin
    if (tone_rsts[4])   table_in_use <= 1'b0;
    else if (dec_start) table_in_use <= dec_table;
  end

  // --------------------------------------------------------------------------
  // SNR, PRBS counters and snapshot
  // --------------------------------------------------------------------------
  monitor observe (
    .host_clk        (host_clk),
    .host_rst        (host_rst),
    .sample_down     (sample_down),
    .tone_down       (tone_down),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_hit         (monitor_hit),
    .bus_refused     (monitor_refused),
    .bus_rdata       (monitor_rdata),
    .tone_clk        (tone_clk),
    .tone_rst        (tone_rsts[5]),
    .dec_start       (dec_start),
    .dec_tag         (dec_tag),
    .dec_table_ready (dec_table_ready),
    .dec_col         (dec_col),
    .dec_valid       (dec_valid),
    .dec_bits        (dec_bits),
    .dec_li          (dec_li),
    .dec_lq          (dec_lq),
    .dec_end         (dec_end),
    .err_valid       (err_valid),
    .err_re          (err_re),
    .err_im          (err_im),
    .snr_req_valid   (hreq_valid && to_snr),
    .snr_req_ready   (snr_req_ready),
    .snr_req_write   (hreq_write),
    .snr_req_addr    (hreq_addr),
    .snr_rsp_valid   (snr_rsp_valid),
    .snr_rsp_rdata   (snr_rsp_rdata),
    .sample_clk      (sample_clk),
    .sample_rst      (sample_rsts[5]),
    .word            (word),
    .word_valid      (word_valid),
    .win_start       (win_start),
    .win_lane        (win_lane),
    .win_second      (win_second),
    .win_number      (win_number),
    .pair_first      (fft_first && fft_valid),
    .pair_tag_a      (fft_tag_a),
    .pair_tag_b      (fft_tag_b)
  );

  // --------------------------------------------------------------------------
  // Link domain: demapper, framer, clock monitor, serializer
  // --------------------------------------------------------------------------
  logic [31:0] frames_sent, frames_invalid, frames_truncated, frames_empty;
  logic [31:0] link_word;
  logic [3:0]  link_code;

  link_unit link (
    .tone_clk         (tone_clk),
    .tone_rst         (tone_rsts[3]),
    .dec_start        (dec_start),
    .dec_tag          (dec_tag),
    .dec_table        (dec_table),
    .dec_table_ready  (dec_table_ready),
    .dec_col          (dec_col),
    .dec_valid        (dec_valid),
    .dec_bits         (dec_bits),
    .dec_li           (dec_li),
    .dec_lq           (dec_lq),
    .dec_end          (dec_end),
    .symbol_dropped   (symbol_dropped),
    .sample_clk       (sample_clk),
    .sym_lock         (sym_lock),
    .link_clk         (link_clk),
    .link_rst         (link_rsts[0]),
    .monitor_rst      (monitor_rst),
    .monitor_pause    (adc_gear_busy),
    .adc_clock_good   (adc_clock_good),
    .sample_reset_req (sample_reset_req),
    .frames_sent      (frames_sent),
    .frames_invalid   (frames_invalid),
    .frames_truncated (frames_truncated),
    .frames_empty     (frames_empty),
    .link_word        (link_word),
    .link_code        (link_code)
  );

  link_tx serializer (
    .link_clk       (link_clk),
    .link_eclk      (link_eclk),
    .link_rst       (link_rsts[1]),
    .gear_rst       (link_gear_rst),
    .link_word      (link_word),
    .link_code      (link_code),
    .link_data_out  (link_data),
    .link_frame_out (link_frame),
    .link_clock_out (link_clk_out)
  );

  // --------------------------------------------------------------------------
  // Status and counters into host_clk
  // --------------------------------------------------------------------------
  logic sym_lock_sync, aligned_sync;

  cdc_bit #(.WIDTH(4)) status_sync (
    .clk (host_clk),
    .rst (host_rst),
    .d   ({table_in_use, sym_lock, aligned, adc_clock_good}),
    .q   ({table_in_use_host, sym_lock_sync, aligned_sync, adc_clock_host})
  );

  // A stopped ADC clock freezes lock and alignment in the sample domain,
  // whose reset acts on them only at a clock edge. Both are therefore
  // masked by the domain's reset view, here and at the pins.
  assign sym_lock_host = sym_lock_sync && !sample_down;
  assign aligned_host  = aligned_sync && !sample_down;

  // The checker's result crosses as one word, so done and the sticky bits
  // that it froze are read together. The word is sent again as soon as the
  // last one is taken.
  cdc_word #(.WIDTH(33)) train_sync (
    .src_clk  (sample_clk),
    .src_rst  (sample_rsts[0]),
    .src_load (1'b1),
    .src_data ({train_done, train_toggled, train_error}),
    .dst_clk  (host_clk),
    .dst_data (train_host),
    .dst_load ()
  );

  cdc_pulse overflow_event (
    .src_clk   (sample_clk),
    .src_pulse (pair_dropped),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_pulse (overflow_host)
  );

  cdc_pulse dropped_event (
    .src_clk   (tone_clk),
    .src_pulse (symbol_dropped),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_pulse (dropped_host)
  );

  // The table-not-ready event is a step of its counter, so a symbol held
  // for any other reason (a refused pilot fit) never raises it. The clear
  // of the counter comes while the equalizer's reset is high and is masked.
  logic not_ready_count_bit;

  always_ff @(posedge tone_clk) not_ready_count_bit <= stat_not_ready[0];

  cdc_pulse not_ready_event (
    .src_clk   (tone_clk),
    .src_pulse ((stat_not_ready[0] ^ not_ready_count_bit) && !tone_rsts[2]),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_pulse (not_ready_host)
  );

  // Each counter steps by at most one per source cycle, so its Gray code
  // can be sampled at any time. Two 16-bit counters may share a word.
  logic [5*16-1:0] sample_counts, sample_counts_host;
  logic [4*16-1:0] tone_counts, tone_counts_host;
  logic [31:0]     symbols_host;
  logic [4*32-1:0] link_counts;

  assign sample_counts = {pair_drops, slips_early, slips_late, lock_losses, acquisitions};
  assign tone_counts   = {stat_tag_mismatch, stat_idle_passes, stat_tap_access, stat_not_ready};
  assign link_counts   = {frames_empty, frames_truncated, frames_invalid, frames_sent};

  for (genvar i = 0; i < 5; i++) begin : sample_count_sync
    cdc_gray #(.WIDTH(16)) count (
      .src_clk   (sample_clk),
      .src_rst   (sample_rsts[4]),
      .src_count (sample_counts[16*i +: 16]),
      .dst_clk   (host_clk),
      .dst_rst   (host_rst),
      .dst_count (sample_counts_host[16*i +: 16])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : tone_count_sync
    cdc_gray #(.WIDTH(16)) count (
      .src_clk   (tone_clk),
      .src_rst   (tone_rsts[4]),
      .src_count (tone_counts[16*i +: 16]),
      .dst_clk   (host_clk),
      .dst_rst   (host_rst),
      .dst_count (tone_counts_host[16*i +: 16])
    );
  end

  cdc_gray #(.WIDTH(32)) symbol_count_sync (
    .src_clk   (tone_clk),
    .src_rst   (tone_rsts[4]),
    .src_count (stat_symbols),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_count (symbols_host)
  );

  for (genvar i = 0; i < 4; i++) begin : link_count_sync
    cdc_gray #(.WIDTH(32)) count (
      .src_clk   (link_clk),
      .src_rst   (link_rsts[2]),
      .src_count (link_counts[32*i +: 32]),
      .dst_clk   (host_clk),
      .dst_rst   (host_rst),
      .dst_count (link_counters[32*i +: 32])
    );
  end

  assign sample_counters = {16'd0, sample_counts_host[79:64], sample_counts_host[63:32],
                            16'd0, sample_counts_host[31:16], 16'd0, sample_counts_host[15:0]};
  assign tone_counters   = {tone_counts_host[63:32], 16'd0, tone_counts_host[31:16],
                            16'd0, tone_counts_host[15:0], symbols_host};

  assign status = {pll_lock, sym_lock && !sample_rst, aligned && !sample_rst, adc_clock_good};

endmodule
