// ==========================================================================
// eq_engine.sv  Lane controller, six equalizer lanes and host port
// ==========================================================================

module eq_engine
  import dmt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // tone buffer
  input  logic                       pair_ready,
  input  logic [TAG_W-1:0]           pair_tag_a,
  input  logic [TAG_W-1:0]           pair_tag_b,
  output logic                       rd_en,
  output logic                       rd_sym,
  output logic [6:0]                 rd_col,
  input  logic [LANES*BIN_W-1:0]     rd_re,
  input  logic [LANES*BIN_W-1:0]     rd_im,
  output logic                       pair_free,

  // pilot estimate
  input  logic                       est_valid,
  input  phase_est_t                 est,
  input  logic [TAG_W-1:0]           est_tag,
  output logic                       est_ready,

  // controls, quasi-static
  input  logic [3:0]                 mu_shift,
  input  logic                       freeze,
  input  logic [1:0]                 table_ready,

  // decisions and errors
  output logic                       dec_start,
  output logic [TAG_W-1:0]           dec_tag,
  output logic                       dec_table,
  output logic                       dec_table_ready,
  output logic [6:0]                 dec_col,
  output logic [LANES-1:0]           dec_valid,
  output logic [LANES*3-1:0]         dec_bits,
  output logic [LANES*3-1:0]         dec_li,
  output logic [LANES*3-1:0]         dec_lq,
  output logic                       dec_end,
  output logic [LANES-1:0]           err_valid,
  output logic [LANES*SL_W-1:0]      err_re,
  output logic [LANES*SL_W-1:0]      err_im,

  // host requests
  input  logic                       hreq_valid,
  output logic                       hreq_ready,
  input  logic                       hreq_write,
  input  logic [15:0]                hreq_addr,
  input  logic [47:0]                hreq_wdata,
  output logic                       hrsp_valid,
  output logic [47:0]                hrsp_rdata,
  output logic [31:0]                hrsp_symbol,

  // status
  output logic [31:0]                stat_symbols,
  output logic [15:0]                stat_not_ready,
  output logic [15:0]                stat_tap_access,
  output logic [15:0]                stat_idle_passes,
  output logic [15:0]                stat_tag_mismatch
);

  localparam int IDLE_WAIT = 200;
  localparam int PAIR_GAP  = 4;
  localparam int LAST_COL  = COLUMNS - 1;

  // ------------------------------------------------------------------------
  // Pass sequencing
  // ------------------------------------------------------------------------
  tag_t tag_a, tag_b, start_tag, est_tag_in;

  assign tag_a      = pair_tag_a;
  assign tag_b      = pair_tag_b;
  assign est_tag_in = est_tag;

  logic        active, last_col;
  logic [6:0]  col;
  logic        pass_data, pass_sym, pass_parity, next_sym, b_issuing;
  logic [2:0]  gap;
  logic        gap_idle, idle_due;
  logic        free, pair_ok, start_data, start_idle, start;
  logic        start_ready, start_hold;
  logic        holding, withdraw, pass_withdrawn, free_due;
  logic        tag_match, tag_known, discard;
  logic        tap_waiting;
  logic [7:0]  wait_count;
  logic [31:0] last_number;

  // The start decision sits between the estimate FIFO and a wide fan-out,
  // so every term of it comes straight from a register.
  assign start_tag   = next_sym ? tag_b : tag_a;
  assign free        = !active || last_col;
  assign pair_ok     = pair_ready && (next_sym || (gap_idle && !b_issuing));
  assign start_data  = !rst && free && pair_ok && est_valid && tag_known && tag_match;
  assign start_idle  = !rst && free && !start_data && idle_due;
  assign start       = start_data || start_idle;
  assign discard     = !rst && pair_ok && tag_known && !tag_match;
  assign est_ready   = start_data || discard;
  assign start_ready = table_ready[est.table_sel];
  assign start_hold  = !start_tag.lock || !est.fit_ok || freeze || !start_ready;

  // pair_ready falls without a free only when the buffer withdraws the pair
  assign withdraw    = holding && !pair_ready;

  // The tag comparison is registered to keep it off the start path. It is
  // used only when neither the FIFO head nor the pair tags can have moved
  // since, which costs a cycle per discarded estimate.
  always_ff @(posedge clk) begin
    tag_match <= {est_tag_in.number, est_tag_in.epoch, est_tag_in.second}
              == {start_tag.number,  start_tag.epoch,  start_tag.second};
    tag_known <= !rst && est_valid && !est_ready && pair_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b0;
      last_col       <= 1'b0;
      col            <= '0;
      pass_data      <= 1'b0;
      pass_sym       <= 1'b0;
      pass_parity    <= 1'b0;
      next_sym       <= 1'b0;
      b_issuing      <= 1'b0;
      gap            <= '0;
      gap_idle       <= 1'b1;
      free_due       <= 1'b0;
      holding        <= 1'b0;
      pass_withdrawn <= 1'b0;
      last_number    <= '0;
    end else begin
      if (start) begin
        active         <= 1'b1;
        last_col       <= 1'b0;
        col            <= '0;
        pass_data      <= start_data;
        pass_sym       <= next_sym;
        pass_parity    <= !pass_parity;
        pass_withdrawn <= 1'b0;
        b_issuing      <= start_data && next_sym;
        if (start_data) begin
          next_sym    <= !next_sym;
          last_number <= start_tag.number;
        end
      end else if (active) begin
        last_col <= col == 7'(LAST_COL - 1);
        if (last_col) begin
          active    <= 1'b0;
          b_issuing <= 1'b0;
        end else begin
          col <= col + 7'd1;
        end
      end

      // A withdrawn pair lets the pass in flight run to its end with every
      // later column held, drops pass b and is never freed.
      if (start_data && !next_sym) holding <= 1'b1;
      else if (withdraw || pair_free) holding <= 1'b0;
      if (withdraw) begin
        next_sym       <= 1'b0;
        b_issuing      <= 1'b0;
        pass_withdrawn <= 1'b1;
      end

      // pair_ready is not looked at for PAIR_GAP cycles after pair_free, so
      // the buffer has time to drop it or move to its next pair
      free_due <= last_col && b_issuing && !withdraw;
      if (last_col && b_issuing) begin
        gap      <= 3'(PAIR_GAP);
        gap_idle <= 1'b0;
      end else if (gap != 0) begin
        gap      <= gap - 3'd1;
        gap_idle <= gap == 3'd1;
      end
    end
  end

  // A free is gated by pair_ready, so a pair withdrawn in the cycle of its
  // free is not freed.
  assign pair_free = free_due && pair_ready;

  assign rd_en  = active && pass_data;
  assign rd_sym = pass_sym;
  assign rd_col = col;

  // ------------------------------------------------------------------------
  // Pass settings, sampled once per pass
  // ------------------------------------------------------------------------
  logic [THETA_W-1:0]        pass_theta0;
  logic signed [SLOPE_W-1:0] pass_slope;
  logic                      pass_table, pass_hold;
  logic [3:0]                pass_mu;
  tag_t                      bank_tag   [2];
  logic                      bank_table [2];
  logic                      bank_ready [2];

  always_ff @(posedge clk) begin
    if (start) begin
      pass_theta0 <= est.theta0;
      pass_slope  <= est.slope;
      pass_table  <= est.table_sel;
      pass_hold   <= start_idle || start_hold;
      pass_mu     <= mu_shift;
    end
    if (start_data) begin
      bank_tag[!pass_parity]   <= start_tag;
      bank_table[!pass_parity] <= est.table_sel;
      bank_ready[!pass_parity] <= start_ready && est.fit_ok;
    end
  end

  // ------------------------------------------------------------------------
  // Host requests
  // ------------------------------------------------------------------------
  logic        req_held, req_write, req_tap, req_table, req_bound, req_armed;
  logic [15:0] req_addr;
  logic [47:0] req_wdata;
  logic [6:0]  req_col;
  logic [2:0]  req_lane;
  logic [31:0] req_symbol;
  logic [2:0]  table_step;
  logic [LANES-1:0] table_en;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [15:0] table_wdata;
  logic [15:0] table_rdata [LANES];
  logic [LANES-1:0] wb_host;
  logic [47:0] wb_value [LANES];
  logic        accept, host_hit;
  logic [8:0]  tone;
  logic [19:0] tone_x683;

  assign hreq_ready  = !rst && !req_held;
  assign accept      = hreq_valid && hreq_ready;
  assign tone        = hreq_addr[8:0];

  // k / 6 as k * 683 / 4096, exact for k below 516
  assign tone_x683 = (20'(tone) << 9) + (20'(tone) << 7) + (20'(tone) << 5) + (20'(tone) << 3)
                   + (20'(tone) << 1) + 20'(tone);

  assign tap_waiting = req_held && req_tap && !req_bound;
  assign host_hit    = active && req_armed && col == req_col;

  // request control
  always_ff @(posedge clk) begin
    if (rst) begin
      req_held    <= 1'b0;
      req_bound   <= 1'b0;
      req_armed   <= 1'b0;
      idle_due    <= 1'b0;
      table_step  <= '0;
      table_en    <= '0;
      hrsp_valid  <= 1'b0;
      wait_count  <= '0;
    end else begin
      hrsp_valid <= 1'b0;
      table_en   <= '0;

      if (accept) begin
        req_held   <= 1'b1;
        table_step <= '0;
        wait_count <= '0;
      end else if (tap_waiting && wait_count != 8'hFF) begin
        wait_count <= wait_count + 8'd1;
      end
      idle_due <= tap_waiting && !start && wait_count >= 8'(IDLE_WAIT - 1);

      // tap request, served in its tone's slot of the next pass
      if (start && tap_waiting) begin
        req_bound <= 1'b1;
        req_armed <= 1'b1;
      end
      if (host_hit) req_armed <= 1'b0;
      if (|wb_host && req_bound) begin
        hrsp_valid <= 1'b1;
        req_held   <= 1'b0;
        req_bound  <= 1'b0;
      end

      // table request on the second port of the lane's table memory
      if (req_held && req_table) begin
        table_step <= table_step + 3'd1;
        if (table_step == 3'd1) table_en[req_lane] <= 1'b1;
        if (table_step == 3'd4) begin
          hrsp_valid <= 1'b1;
          req_held   <= 1'b0;
        end
      end

      // anything else reads as zero
      if (req_held && !req_tap && !req_table) begin
        hrsp_valid <= 1'b1;
        req_held   <= 1'b0;
      end
    end
  end

  // Request and response data carry no reset, so the reset net loads only
  // the control above. Each is read only under a flag that the reset clears.
  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= hreq_write;
      req_addr  <= hreq_addr;
      req_wdata <= hreq_wdata;
      req_tap   <= hreq_addr[15:9] == 7'b0000010;
      req_table <= hreq_addr[15:10] == 6'd0;
      req_col   <= 7'(tone_x683 >> 12);
    end
    req_lane <= 3'(req_addr[8:0] - {req_col, 2'b00} - {1'b0, req_col, 1'b0});

    if (start && tap_waiting)
      req_symbol <= start_data ? start_tag.number : last_number;

    if (|wb_host && req_bound) begin
      hrsp_rdata  <= wb_value[req_lane];
      hrsp_symbol <= req_symbol;
    end

    if (req_held && req_table && table_step == 3'd1) begin
      table_we    <= req_write;
      table_addr  <= {req_addr[9], req_col};
      table_wdata <= req_wdata[15:0];
    end
    if (req_held && req_table && table_step == 3'd4) begin
      hrsp_rdata  <= req_write ? '0 : {32'd0, table_rdata[req_lane]};
      hrsp_symbol <= '0;
    end

    if (req_held && !req_tap && !req_table) begin
      hrsp_rdata  <= '0;
      hrsp_symbol <= '0;
    end
  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------
  logic [LANES-1:0] out_valid, out_data, out_first, out_last, out_parity;
  logic [6:0]       out_col [LANES];

  for (genvar i = 0; i < LANES; i++) begin : lane
    eq_lane #(.LANE(i)) unit (
      .clk         (clk),
      .rst         (rst),
      .slot_valid  (active),
      .slot_data   (active && pass_data),
      .slot_first  (col == 7'd0),
      .slot_last   (last_col),
      .slot_parity (pass_parity),
      .slot_col    (col),
      .slot_table  (pass_table),
      .slot_hold   (pass_hold || pass_withdrawn || withdraw),
      .slot_mu     (pass_mu),
      .slot_host   (host_hit && req_lane == 3'(i)),
      .pass_theta0 (pass_theta0),
      .pass_slope  (pass_slope),
      .x_re        (rd_re[i*BIN_W +: BIN_W]),
      .x_im        (rd_im[i*BIN_W +: BIN_W]),
      .host_write  (req_write),
      .host_wdata  (req_wdata),
      .table_en    (table_en[i]),
      .table_we    (table_we),
      .table_addr  (table_addr),
      .table_wdata (table_wdata),
      .table_rdata (table_rdata[i]),
      .out_valid   (out_valid[i]),
      .out_data    (out_data[i]),
      .out_first   (out_first[i]),
      .out_last    (out_last[i]),
      .out_parity  (out_parity[i]),
      .out_col     (out_col[i]),
      .dec_valid   (dec_valid[i]),
      .dec_bits    (dec_bits[i*3 +: 3]),
      .dec_li      (dec_li[i*3 +: 3]),
      .dec_lq      (dec_lq[i*3 +: 3]),
      .err_valid   (err_valid[i]),
      .err_re      (err_re[i*SL_W +: SL_W]),
      .err_im      (err_im[i*SL_W +: SL_W]),
      .wb_host     (wb_host[i]),
      .wb_value    (wb_value[i])
    );
  end

  // ------------------------------------------------------------------------
  // Pass outputs
  // ------------------------------------------------------------------------
  assign dec_start       = out_valid[0] && out_data[0] && out_first[0];
  assign dec_end         = out_valid[0] && out_data[0] && out_last[0];
  assign dec_col         = out_col[0];
  assign dec_tag         = bank_tag[out_parity[0]];
  assign dec_table       = bank_table[out_parity[0]];
  assign dec_table_ready = bank_ready[out_parity[0]];

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_symbols      <= '0;
      stat_not_ready    <= '0;
      stat_tap_access   <= '0;
      stat_idle_passes  <= '0;
      stat_tag_mismatch <= '0;
    end else begin
      if (start_data)                                  stat_symbols      <= stat_symbols + 32'd1;
      if (start_data && !start_ready)                  stat_not_ready    <= stat_not_ready + 16'd1;
      if (start_idle)                                  stat_idle_passes  <= stat_idle_passes + 16'd1;
      if (discard)                                     stat_tag_mismatch <= stat_tag_mismatch + 16'd1;
      if (|wb_host && req_bound)                       stat_tap_access   <= stat_tap_access + 16'd1;
    end
  end

endmodule
