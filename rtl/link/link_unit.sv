// ==========================================================================
// link_unit.sv  Demapper, packer, frame FIFOs, framer and monitor
// ==========================================================================

module link_unit
  import dmt_pkg::*;
(
  // tone domain
  input  logic             tone_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             tone_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             dec_start,
  input  logic [TAG_W-1:0] dec_tag,
  input  logic             dec_table,
  input  logic             dec_table_ready,
  input  logic [6:0]       dec_col,
  input  logic [5:0]       dec_valid,
  input  logic [17:0]      dec_bits,
  input  logic [17:0]      dec_li,
  input  logic [17:0]      dec_lq,
  input  logic             dec_end,
  output logic             symbol_dropped,

  // sample domain
  input  logic             sample_clk,
  input  logic             sym_lock,

  // link domain
  input  logic             link_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             link_rst,
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_off SYNCASYNCNET */
  input  logic             monitor_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             monitor_pause,
  output logic             adc_clock_good,
  output logic             sample_reset_req,
  output logic [31:0]      frames_sent,
  output logic [31:0]      frames_invalid,
  output logic [31:0]      frames_truncated,
  output logic [31:0]      frames_empty,
  output logic [31:0]      link_word,
  output logic [3:0]       link_code
);

  // ------------------------------------------------------------------------
  // FIFO resets
  // ------------------------------------------------------------------------
  // Each domain's reset reaches the other side of the FIFOs through a
  // reset_sync, so both ends are cleared together and no pointer survives
  // into the other's reset. A domain's own reset acts at once, and its end
  // frees its own side in the very next cycle.
  logic link_rst_tone, tone_rst_link;
  logic path_rst_tone, path_rst_link;

  reset_sync link_to_tone (
    .clk  (tone_clk),
    .arst (link_rst),
    .rst  (link_rst_tone)
  );

  reset_sync tone_to_link (
    .clk  (link_clk),
    .arst (tone_rst),
    .rst  (tone_rst_link)
  );

  assign path_rst_tone = tone_rst | link_rst_tone;
  assign path_rst_link = link_rst | tone_rst_link;

  // ------------------------------------------------------------------------
  // Tone domain
  // ------------------------------------------------------------------------
  logic        entry_write;
  logic [63:0] entry_wdata;
  logic [8:0]  entry_free;
  logic        desc_write;
  logic [45:0] desc_wdata;
  logic [4:0]  desc_free;

  demap_pack packer (
    .clk             (tone_clk),
    .rst             (path_rst_tone),
    .dec_start       (dec_start),
    .dec_tag         (dec_tag),
    .dec_table       (dec_table),
    .dec_table_ready (dec_table_ready),
    .dec_col         (dec_col),
    .dec_valid       (dec_valid),
    .dec_bits        (dec_bits),
    .dec_li          (dec_li),
    .dec_lq          (dec_lq),
    .dec_end         (dec_end),
    .entry_free      (entry_free),
    .entry_write     (entry_write),
    .entry_data      (entry_wdata),
    .desc_free       (desc_free),
    .desc_write      (desc_write),
    .desc_data       (desc_wdata),
    .dropped         (symbol_dropped)
  );

  // ------------------------------------------------------------------------
  // Frame and descriptor FIFOs
  // ------------------------------------------------------------------------
  logic        entry_read;
  logic [63:0] entry_rdata;
  logic [8:0]  entry_count;
  logic        desc_pop;
  logic [45:0] desc_rdata;
  logic [4:0]  desc_count;

  link_fifo #(.WIDTH(64), .ADDR_W(8), .REGISTERED(1'b1)) frame_fifo (
    .wr_clk   (tone_clk),
    .wr_rst   (path_rst_tone),
    .wr_en    (entry_write),
    .wr_data  (entry_wdata),
    .wr_free  (entry_free),
    .rd_clk   (link_clk),
    .rd_rst   (path_rst_link),
    .rd_en    (entry_read),
    .rd_data  (entry_rdata),
    .rd_count (entry_count)
  );

  link_fifo #(.WIDTH(46), .ADDR_W(4), .REGISTERED(1'b0)) desc_fifo (
    .wr_clk   (tone_clk),
    .wr_rst   (path_rst_tone),
    .wr_en    (desc_write),
    .wr_data  (desc_wdata),
    .wr_free  (desc_free),
    .rd_clk   (link_clk),
    .rd_rst   (path_rst_link),
    .rd_en    (desc_pop),
    .rd_data  (desc_rdata),
    .rd_count (desc_count)
  );

  // ------------------------------------------------------------------------
  // Link domain
  // ------------------------------------------------------------------------
  logic sym_lock_live;

  cdc_bit lock_sync (
    .clk (link_clk),
    .rst (link_rst),
    .d   (sym_lock),
    .q   (sym_lock_live)
  );

  clock_monitor monitor (
    .sample_clk       (sample_clk),
    .link_clk         (link_clk),
    .link_rst         (monitor_rst),
    .pause            (monitor_pause),
    .adc_clock_good   (adc_clock_good),
    .sample_reset_req (sample_reset_req)
  );

  // The monitor sits by the ADC bank and the framer by the link bank, so
  // the verdict reaches the framer through two registers that the placer
  // can spread across the device.
  logic [1:0] clock_good_pipe;

  always_ff @(posedge link_clk or posedge monitor_rst)
    if (monitor_rst) clock_good_pipe <= '0;
    else             clock_good_pipe <= {clock_good_pipe[0], adc_clock_good};

  // Lock is taken only while the clock is judged good, because a stopped
  // ADC clock leaves sym_lock frozen in the sample domain. Once the clock
  // runs again, the sample reset clears it long before the monitor passes
  // the clock.
  //
  // The framer is flushed by the tone reset alone, because its own reset
  // already clears every register that the flush acts on. Taking link_rst
  // out of the flush keeps the reset net off the frame sequence logic.
  framer frame_out (
    .clk              (link_clk),
    .rst              (link_rst),
    .flush            (tone_rst_link),
    .desc_count       (desc_count),
    .desc_data        (desc_rdata),
    .desc_pop         (desc_pop),
    .entry_count      (entry_count),
    .entry_data       (entry_rdata),
    .entry_read       (entry_read),
    .sym_lock         (sym_lock_live && clock_good_pipe[1]),
    .adc_clock_good   (clock_good_pipe[1]),
    .link_word        (link_word),
    .link_code        (link_code),
    .frames_sent      (frames_sent),
    .frames_invalid   (frames_invalid),
    .frames_truncated (frames_truncated),
    .frames_empty     (frames_empty)
  );

endmodule
