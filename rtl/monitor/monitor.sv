// ==========================================================================
// monitor.sv  SNR, PRBS counters, snapshot and their host registers
// ==========================================================================

module monitor
  import dmt_pkg::*;
(
  // host registers
  input  logic                  host_clk,
  input  logic                  host_rst,
  input  logic                  sample_down,
  input  logic                  tone_down,
  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [15:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_hit,
  output logic                  bus_refused,
  output logic [31:0]           bus_rdata,

  // tone domain
  input  logic                  tone_clk,
  input  logic                  tone_rst,
  input  logic                  dec_start,
  input  logic [TAG_W-1:0]      dec_tag,
  input  logic                  dec_table_ready,
  input  logic [6:0]            dec_col,
  input  logic [LANES-1:0]      dec_valid,
  input  logic [LANES*3-1:0]    dec_bits,
  input  logic [LANES*3-1:0]    dec_li,
  input  logic [LANES*3-1:0]    dec_lq,
  input  logic                  dec_end,
  input  logic [LANES-1:0]      err_valid,
  input  logic [LANES*SL_W-1:0] err_re,
  input  logic [LANES*SL_W-1:0] err_im,
  input  logic                  snr_req_valid,
  output logic                  snr_req_ready,
  input  logic                  snr_req_write,
  input  logic [15:0]           snr_req_addr,
  output logic                  snr_rsp_valid,
  output logic [47:0]           snr_rsp_rdata,

  // sample domain
  input  logic                  sample_clk,
  input  logic                  sample_rst,
  input  logic [63:0]           word,
  input  logic                  word_valid,
  input  logic                  win_start,
  input  logic [2:0]            win_lane,
  input  logic                  win_second,
  input  logic [31:0]           win_number,
  input  logic                  pair_first,
  input  tag_t                  pair_tag_a,
  input  tag_t                  pair_tag_b
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [15:0] A_SNR_CONTROL  = 16'h0060;
  localparam logic [15:0] A_SNR_STATUS   = 16'h0061;
  localparam logic [15:0] A_PRBS_CONTROL = 16'h0070;
  localparam logic [15:0] A_PRBS_STATUS  = 16'h0071;
  localparam logic [15:0] A_PRBS_BITS_LO = 16'h0072;
  localparam logic [15:0] A_PRBS_BITS_HI = 16'h0073;
  localparam logic [15:0] A_PRBS_ERRORS  = 16'h0074;
  localparam logic [15:0] A_SNAP_CONTROL = 16'h0080;
  localparam logic [15:0] A_SNAP_STATUS  = 16'h0081;
  localparam logic [15:0] A_SNAP_RDATA   = 16'h0082;

  localparam logic [3:0]  SNR_LOG2_RESET = 4'd8;

  wire in_tone_regs   = bus_addr[15:5] == 11'h003;
  wire in_sample_regs = bus_addr[15:4] == 12'h008;
  wire in_window      = bus_addr[15];
  wire write_strobe   = bus_valid && bus_write;
  wire read_strobe    = bus_valid && !bus_write;

  // The hits are registered with the read word, one edge ahead of
  // bus_valid. The refusal is taken in the strobe cycle from the live
  // domain views, the same ones that hold the crossings in reset, so the
  // refusal and the unit's own handling of the access always agree.
  logic tone_hit, sample_hit, window_hit;
  logic [31:0] read_word;

  always_ff @(posedge host_clk) begin
    tone_hit   <= in_tone_regs;
    sample_hit <= in_sample_regs || in_window;
    window_hit <= in_window;
  end

  assign bus_hit     = tone_hit || sample_hit;
  assign bus_refused = (tone_hit && tone_down) || (sample_hit && sample_down);
  assign bus_rdata   = bus_refused ? 32'd0 : read_word;

  // Both ends of every crossing restart together with their domain.
  wire tone_path_rst   = host_rst || tone_down;
  wire sample_path_rst = host_rst || sample_down;

  logic tone_end_down, sample_end_down;

  cdc_bit #(.RESET_VALUE(1'b1)) tone_end_view (
    .clk (tone_clk),
    .rst (tone_rst),
    .d   (tone_path_rst),
    .q   (tone_end_down)
  );

  cdc_bit #(.RESET_VALUE(1'b1)) sample_end_view (
    .clk (sample_clk),
    .rst (sample_rst),
    .d   (sample_path_rst),
    .q   (sample_end_down)
  );

  wire tone_end_rst   = tone_rst || tone_end_down;
  wire sample_end_rst = sample_rst || sample_end_down;

  // ==========================================================================
  // Tone domain
  // ==========================================================================
  logic [3:0]  snr_log2_host, snr_log2;
  logic [15:0] periods, periods_host;

  cdc_word #(.WIDTH(4), .RESET_VALUE(SNR_LOG2_RESET)) snr_control_sync (
    .src_clk  (host_clk),
    .src_rst  (host_rst),
    .src_load (write_strobe && bus_addr == A_SNR_CONTROL),
    .src_data (snr_log2_host),
    .dst_clk  (tone_clk),
    .dst_data (snr_log2)
  );

  monitor_snr snr (
    .clk         (tone_clk),
    .rst         (tone_rst),
    .dec_start   (dec_start),
    .dec_end     (dec_end),
    .dec_col     (dec_col),
    .err_valid   (err_valid),
    .err_re      (err_re),
    .err_im      (err_im),
    .period_log2 (snr_log2),
    .req_valid   (snr_req_valid),
    .req_ready   (snr_req_ready),
    .req_write   (snr_req_write),
    .req_addr    (snr_req_addr[9:0]),
    .rsp_valid   (snr_rsp_valid),
    .rsp_rdata   (snr_rsp_rdata),
    .periods     (periods)
  );

  cdc_gray #(.WIDTH(16)) periods_sync (
    .src_clk   (tone_clk),
    .src_rst   (tone_rst),
    .src_count (periods),
    .dst_clk   (host_clk),
    .dst_rst   (host_rst),
    .dst_count (periods_host)
  );

  // --------------------------------------------------------------------------
  // PRBS checker and its copy handshake
  // --------------------------------------------------------------------------
  logic        prbs_locked, prbs_clear;
  logic [47:0] bit_count;
  logic [31:0] error_count;
  logic [15:0] sync_count;

  logic        prbs_toggle, prbs_toggle_sync, prbs_toggle_seen;
  logic        prbs_ack, prbs_ack_sync, prbs_ack_seen;
  logic [1:0]  prbs_command;
  logic        prbs_copy;
  logic [95:0] prbs_hold;

  monitor_prbs prbs (
    .clk             (tone_clk),
    .rst             (tone_rst),
    .dec_start       (dec_start),
    .dec_tag         (dec_tag),
    .dec_table_ready (dec_table_ready),
    .dec_valid       (dec_valid),
    .dec_bits        (dec_bits),
    .dec_li          (dec_li),
    .dec_lq          (dec_lq),
    .dec_end         (dec_end),
    .clear           (prbs_clear),
    .locked          (prbs_locked),
    .bit_count       (bit_count),
    .error_count     (error_count),
    .sync_count      (sync_count)
  );

  cdc_bit prbs_request_sync (
    .clk (tone_clk),
    .rst (tone_end_rst),
    .d   (prbs_toggle),
    .q   (prbs_toggle_sync)
  );

  // The counters are copied in the cycle the command arrives, before a
  // clear in the same command takes effect, so a sample and clear loses no
  // count. The acknowledge follows a cycle after the copy.
  assign prbs_clear = prbs_toggle_sync != prbs_toggle_seen && prbs_command[1];

  always_ff @(posedge tone_clk) begin
    if (tone_end_rst) begin
      prbs_toggle_seen <= 1'b0;
      prbs_copy        <= 1'b0;
      prbs_ack         <= 1'b0;
    end else begin
      prbs_toggle_seen <= prbs_toggle_sync;
      prbs_copy        <= prbs_toggle_sync != prbs_toggle_seen;
      if (prbs_copy) prbs_ack <= !prbs_ack;
    end
    if (prbs_toggle_sync != prbs_toggle_seen && prbs_command[0])
      prbs_hold <= {sync_count, error_count, bit_count};
  end

  // ==========================================================================
  // Sample domain
  // ==========================================================================
  logic        snap_start_toggle, snap_start_sync, snap_start_seen;
  logic        snap_start_ack;
  logic [2:0]  snap_start_delay;
  logic        snap_read_toggle, snap_read_sync, snap_read_seen;
  logic        snap_read_ack;
  logic [14:0] snap_read_addr;
  logic        snap_read_done, snap_read_refused;
  logic [31:0] snap_read_data;
  logic        snap_rsp_refused;
  logic [31:0] snap_rsp_data;
  logic        snap_busy, snap_done;

  cdc_bit #(.WIDTH(2)) snap_request_sync (
    .clk (sample_clk),
    .rst (sample_end_rst),
    .d   ({snap_start_toggle, snap_read_toggle}),
    .q   ({snap_start_sync, snap_read_sync})
  );

  monitor_snapshot snapshot (
    .clk          (sample_clk),
    .rst          (sample_rst),
    .word         (word),
    .word_valid   (word_valid),
    .win_start    (win_start),
    .win_lane     (win_lane),
    .win_second   (win_second),
    .win_number   (win_number),
    .pair_first   (pair_first),
    .pair_tag_a   (pair_tag_a),
    .pair_tag_b   (pair_tag_b),
    .start        (snap_start_sync != snap_start_seen),
    .read_en      (snap_read_sync != snap_read_seen),
    .read_addr    (snap_read_addr),
    .read_done    (snap_read_done),
    .read_refused (snap_read_refused),
    .read_data    (snap_read_data),
    .busy         (snap_busy),
    .done         (snap_done)
  );

  // The start acknowledge waits three sample cycles, so busy and done have
  // crossed no later than it and the host never sees an idle gap.
  always_ff @(posedge sample_clk) begin
    if (sample_end_rst) begin
      snap_start_seen  <= 1'b0;
      snap_start_delay <= '0;
      snap_start_ack   <= 1'b0;
      snap_read_seen   <= 1'b0;
      snap_read_ack    <= 1'b0;
    end else begin
      snap_start_seen  <= snap_start_sync;
      snap_start_delay <= {snap_start_delay[1:0], snap_start_sync != snap_start_seen};
      if (snap_start_delay[2]) snap_start_ack <= !snap_start_ack;
      snap_read_seen <= snap_read_sync;
      if (snap_read_done) begin
        snap_rsp_refused <= snap_read_refused;
        snap_rsp_data    <= snap_read_data;
        snap_read_ack    <= !snap_read_ack;
      end
    end
  end

  // ==========================================================================
  // Host registers
  // ==========================================================================
  logic        snap_start_ack_sync, snap_read_ack_sync;
  logic        snap_busy_host, snap_done_host, prbs_locked_host;
  logic        snap_start_ack_seen, snap_read_ack_seen;
  logic        snap_start_pending, snap_read_pending, snap_refused;
  logic [31:0] snap_rdata;
  logic [1:0]  prbs_command_host;
  logic        prbs_pending, prbs_sampled;
  logic [95:0] prbs_copy_host;

  cdc_bit #(.WIDTH(2)) snap_ack_sync (
    .clk (host_clk),
    .rst (sample_path_rst),
    .d   ({snap_start_ack, snap_read_ack}),
    .q   ({snap_start_ack_sync, snap_read_ack_sync})
  );

  cdc_bit #(.WIDTH(2)) snap_state_sync (
    .clk (host_clk),
    .rst (sample_path_rst),
    .d   ({snap_busy, snap_done}),
    .q   ({snap_busy_host, snap_done_host})
  );

  cdc_bit #(.WIDTH(2)) tone_state_sync (
    .clk (host_clk),
    .rst (tone_path_rst),
    .d   ({prbs_ack, prbs_locked}),
    .q   ({prbs_ack_sync, prbs_locked_host})
  );

  // --------------------------------------------------------------------------
  // Tone side requests
  // --------------------------------------------------------------------------
  always_ff @(posedge host_clk) begin
    if (host_rst)
      snr_log2_host <= SNR_LOG2_RESET;
    else if (write_strobe && bus_addr == A_SNR_CONTROL)
      snr_log2_host <= bus_wdata[3:0];
  end

  // A command written while the previous one is in flight is dropped.
  always_ff @(posedge host_clk) begin
    if (tone_path_rst) begin
      prbs_toggle   <= 1'b0;
      prbs_ack_seen <= 1'b0;
      prbs_pending  <= 1'b0;
    end else begin
      if (write_strobe && bus_addr == A_PRBS_CONTROL && |bus_wdata[1:0] && !prbs_pending) begin
        prbs_command_host <= bus_wdata[1:0];
        prbs_toggle       <= !prbs_toggle;
        prbs_pending      <= 1'b1;
      end
      if (prbs_ack_sync != prbs_ack_seen) begin
        prbs_ack_seen <= prbs_ack_sync;
        prbs_pending  <= 1'b0;
      end
    end
  end

  // The command bits stay stable from the toggle to the acknowledge.
  assign prbs_command = prbs_command_host;

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      prbs_sampled   <= 1'b0;
      prbs_copy_host <= '0;
    end else begin
      if (write_strobe && bus_addr == A_PRBS_CONTROL && bus_wdata[0] && !prbs_pending)
        prbs_sampled <= 1'b0;
      if (!tone_path_rst && prbs_ack_sync != prbs_ack_seen && prbs_command_host[0]) begin
        prbs_sampled   <= 1'b1;
        prbs_copy_host <= prbs_hold;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample side requests
  // --------------------------------------------------------------------------
  logic [14:0] snap_addr_host;

  assign snap_read_addr = snap_addr_host;

  always_ff @(posedge host_clk) begin
    if (sample_path_rst) begin
      snap_start_toggle   <= 1'b0;
      snap_start_ack_seen <= 1'b0;
      snap_start_pending  <= 1'b0;
      snap_read_toggle    <= 1'b0;
      snap_read_ack_seen  <= 1'b0;
      snap_read_pending   <= 1'b0;
    end else begin
      if (write_strobe && bus_addr == A_SNAP_CONTROL && bus_wdata[0] && !snap_start_pending) begin
        snap_start_toggle  <= !snap_start_toggle;
        snap_start_pending <= 1'b1;
      end
      if (snap_start_ack_sync != snap_start_ack_seen) begin
        snap_start_ack_seen <= snap_start_ack_sync;
        snap_start_pending  <= 1'b0;
      end

      if (read_strobe && window_hit && !snap_read_pending) begin
        snap_addr_host    <= bus_addr[14:0];
        snap_read_toggle  <= !snap_read_toggle;
        snap_read_pending <= 1'b1;
      end
      if (snap_read_ack_sync != snap_read_ack_seen) begin
        snap_read_ack_seen <= snap_read_ack_sync;
        snap_read_pending  <= 1'b0;
      end
    end
  end

  // A window read that meets a read in flight, a sample domain in reset or
  // a running capture is refused and leaves zero in SNAP_RDATA.
  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      snap_rdata   <= '0;
      snap_refused <= 1'b0;
    end else begin
      if (read_strobe && window_hit) begin
        snap_refused <= 1'b0;
        if (sample_down || snap_read_pending) begin
          snap_rdata   <= '0;
          snap_refused <= 1'b1;
        end
      end
      if (!sample_path_rst && snap_read_ack_sync != snap_read_ack_seen) begin
        snap_rdata   <= snap_rsp_refused ? 32'd0 : snap_rsp_data;
        snap_refused <= snap_rsp_refused;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read word
  // --------------------------------------------------------------------------
  // A window read returns the word registered before its strobe, so it
  // takes SNAP_RDATA as it was before the read posts its own request.
  always_ff @(posedge host_clk) begin
    case (bus_addr)
      A_SNR_CONTROL:  read_word <= {28'd0, snr_log2_host};
      A_SNR_STATUS:   read_word <= {16'd0, periods_host};
      A_PRBS_STATUS:  read_word <= {prbs_copy_host[95:80], 13'd0, prbs_pending, prbs_sampled,
                                    prbs_locked_host};
      A_PRBS_BITS_LO: read_word <= prbs_copy_host[31:0];
      A_PRBS_BITS_HI: read_word <= {16'd0, prbs_copy_host[47:32]};
      A_PRBS_ERRORS:  read_word <= prbs_copy_host[79:48];
      A_SNAP_STATUS:  read_word <= {28'd0, snap_refused, snap_read_pending,
                                    snap_done_host && !snap_start_pending,
                                    snap_busy_host || snap_start_pending};
      A_SNAP_RDATA:   read_word <= snap_rdata;
      default:        read_word <= in_window ? snap_rdata : 32'd0;
    endcase
  end

endmodule
