// ==========================================================================
// tb_eq.sv  Unit testbench of eq_engine
// ==========================================================================

`timescale 1ns / 1ps

module tb_eq;
  import dmt_pkg::*;

  localparam int MAX_PAIRS   = 160;
  localparam int MAX_SYMBOLS = 2 * MAX_PAIRS;
  localparam int MAX_REQ     = 2048;
  localparam int HELD_PAIRS  = 3;
  localparam int LOOP_LIMIT  = 85;
  localparam int IDLE_WAIT   = 200;
  localparam int RSP_LIMIT   = 450;
  localparam int TIMEOUT     = 400000;
  localparam int WITHDRAW_LOW = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("tb_eq: cycle %0d: %s", cycle, text);
  endtask

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic                   pair_ready, rd_en, rd_sym, pair_free;
  logic [TAG_W-1:0]       pair_tag_a, pair_tag_b;
  logic [6:0]             rd_col;
  logic [LANES*BIN_W-1:0] rd_re, rd_im;
  logic                   est_valid, est_ready;
  phase_est_t             est;
  logic [TAG_W-1:0]       est_tag;
  logic [3:0]             mu_shift;
  logic                   freeze;
  logic [1:0]             table_ready;
  logic                   dec_start, dec_table, dec_table_ready, dec_end;
  logic [TAG_W-1:0]       dec_tag;
  logic [6:0]             dec_col;
  logic [LANES-1:0]       dec_valid, err_valid;
  logic [LANES*3-1:0]     dec_bits, dec_li, dec_lq;
  logic [LANES*SL_W-1:0]  err_re, err_im;
  logic                   hreq_valid, hreq_ready, hreq_write, hrsp_valid;
  logic [15:0]            hreq_addr;
  logic [47:0]            hreq_wdata, hrsp_rdata;
  logic [31:0]            hrsp_symbol, stat_symbols;
  logic [15:0]            stat_not_ready, stat_tap_access, stat_idle_passes, stat_tag_mismatch;

  eq_engine dut (.*);

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  string       dir;
  int          n_pairs, n_symbols, n_req;
  int          pair_arrival [MAX_PAIRS];
  logic [TAG_W-1:0] tag_a_m [MAX_PAIRS];
  logic [TAG_W-1:0] tag_b_m [MAX_PAIRS];
  int          est_when [MAX_SYMBOLS];
  phase_est_t  est_m [MAX_SYMBOLS];
  logic [TAG_W-1:0] est_tag_m [MAX_SYMBOLS];
  logic [3:0]  mu_m [MAX_SYMBOLS];
  logic        freeze_m [MAX_SYMBOLS];
  logic [1:0]  ready_m [MAX_SYMBOLS];
  int          req_mode [MAX_REQ];
  int          req_when [MAX_REQ];
  int          req_gap [MAX_REQ];
  logic        req_write_m [MAX_REQ];
  logic [15:0] req_addr_m [MAX_REQ];
  logic [47:0] req_data_m [MAX_REQ];
  logic [15:0] x_mem [MAX_PAIRS * 2 * COLUMNS * LANES * 2];
  int          reset_at [16];
  int          n_resets;
  int          withdraw_mode [16];
  int          withdraw_pair [16];
  int          withdraw_offset [16];
  int          n_withdraws;
  int          fd_dec, fd_pass, fd_host, fd_end;

  initial begin
    int fd, code, when, fit, sel, frz, rdy, mu, mode, gap, wr;
    logic [15:0] theta;
    logic [SLOPE_W-1:0] slope;
    logic [TAG_W-1:0] ta, tb;
    logic [15:0] addr;
    logic [47:0] data;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "tb_eq: no +dir");

    fd = $fopen({dir, "/pairs.txt"}, "r");
    if (fd == 0) $fatal(1, "tb_eq: no pairs.txt");
    n_pairs = 0;
    while ($fscanf(fd, "%d %h %h\n", when, ta, tb) == 3) begin
      pair_arrival[n_pairs] = when;
      tag_a_m[n_pairs] = ta;
      tag_b_m[n_pairs] = tb;
      n_pairs++;
    end
    $fclose(fd);

    fd = $fopen({dir, "/symbols.txt"}, "r");
    if (fd == 0) $fatal(1, "tb_eq: no symbols.txt");
    n_symbols = 0;
    while ($fscanf(fd, "%d %h %h %d %d %h %d %d %d\n", when, theta, slope, sel, fit, ta, mu, frz, rdy) == 9) begin
      est_when[n_symbols]  = when;
      est_m[n_symbols]     = '{theta0: theta, slope: slope, table_sel: sel[0], fit_ok: fit[0]};
      est_tag_m[n_symbols] = ta;
      mu_m[n_symbols]      = 4'(mu);
      freeze_m[n_symbols]  = frz[0];
      ready_m[n_symbols]   = 2'(rdy);
      n_symbols++;
    end
    $fclose(fd);

    fd = $fopen({dir, "/host.txt"}, "r");
    if (fd == 0) $fatal(1, "tb_eq: no host.txt");
    n_req = 0;
    while ($fscanf(fd, "%d %d %d %d %h %h\n", mode, when, gap, wr, addr, data) == 6) begin
      req_mode[n_req]    = mode;
      req_when[n_req]    = when;
      req_gap[n_req]     = gap;
      req_write_m[n_req] = wr[0];
      req_addr_m[n_req]  = addr;
      req_data_m[n_req]  = data;
      n_req++;
    end
    $fclose(fd);

    fd = $fopen({dir, "/resets.txt"}, "r");
    if (fd == 0) $fatal(1, "tb_eq: no resets.txt");
    n_resets = 0;
    while (n_resets < 16 && $fscanf(fd, "%d\n", when) == 1) begin
      reset_at[n_resets] = when;
      n_resets++;
    end
    $fclose(fd);

    fd = $fopen({dir, "/withdraws.txt"}, "r");
    if (fd == 0) $fatal(1, "tb_eq: no withdraws.txt");
    n_withdraws = 0;
    while (n_withdraws < 16 && $fscanf(fd, "%d %d %d\n", mode, when, gap) == 3) begin
      withdraw_mode[n_withdraws]   = mode;
      withdraw_pair[n_withdraws]   = when;
      withdraw_offset[n_withdraws] = gap;
      n_withdraws++;
    end
    $fclose(fd);

    $readmemh({dir, "/x.hex"}, x_mem);
    if (n_pairs == 0 || n_symbols != 2 * n_pairs) $fatal(1, "tb_eq: stimulus incomplete");

    fd_dec  = $fopen({dir, "/rtl_dec.txt"}, "w");
    fd_pass = $fopen({dir, "/rtl_pass.txt"}, "w");
    fd_host = $fopen({dir, "/rtl_host.txt"}, "w");
    fd_end  = $fopen({dir, "/rtl_end.txt"}, "w");
  end

  // ------------------------------------------------------------------------
  // Resets in mid-traffic, three cycles each
  // ------------------------------------------------------------------------
  logic in_reset_test = 1'b0;
  logic rst_q = 1'b1;
  logic rst_begin;
  int   reset_idx = 0;
  int   reset_hold = 0;

  assign rst_begin = rst && !rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
    if (!in_reset_test && reset_idx < n_resets && cycle == reset_at[reset_idx]) begin
      rst        <= 1'b1;
      reset_hold <= 3;
      reset_idx  <= reset_idx + 1;
    end else if (reset_hold != 0) begin
      reset_hold <= reset_hold - 1;
      if (reset_hold == 1) rst <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Tone buffer
  // ------------------------------------------------------------------------
  int   head = 0, arrived = 0, blank = 0;
  int   withdraw_at = -1, withdraw_idx = 0;
  logic withdrawn_pass = 1'b0;
  logic [LANES*BIN_W-1:0] stage_re, stage_im;

  assign pair_ready = arrived > head && blank == 0;
  assign pair_tag_a = tag_a_m[head % MAX_PAIRS];
  assign pair_tag_b = tag_b_m[head % MAX_PAIRS];

  function automatic int x_index(int pair, int sym, int col, int lane, int part);
    return (((pair * 2 + sym) * COLUMNS + col) * LANES + lane) * 2 + part;
  endfunction

  // Withdrawals drop every pair held, as a sample-domain reset does. Mode 0
  // counts the offset from the start of pass a of the pair, mode 1 from its
  // arrival. Reads after a withdrawal return another pair's values.
  always @(posedge clk) begin
    if (withdraw_at < 0 && withdraw_idx < n_withdraws) begin
      if (withdraw_mode[withdraw_idx] == 1)
        withdraw_at <= pair_arrival[withdraw_pair[withdraw_idx]] + withdraw_offset[withdraw_idx];
      else if (dut.start_data && !dut.next_sym && head == withdraw_pair[withdraw_idx])
        withdraw_at <= cycle + withdraw_offset[withdraw_idx];
    end
  end

  always @(posedge clk) begin
    if (rst_begin) head <= arrived;
    if (rst || dut.start) withdrawn_pass <= 1'b0;
    if (!rst) begin
      if (arrived < n_pairs && pair_arrival[arrived] <= cycle) begin
        if (arrived - head < HELD_PAIRS) arrived <= arrived + 1;
        else if (pair_arrival[arrived] == cycle) fail("tone buffer full, the lanes fell behind");
      end
      if (blank != 0) blank <= blank - 1;
      if (pair_free) begin
        if (arrived <= head) fail("pair_free with no pair held");
        if (!pair_ready) fail("pair_free while pair_ready is low");
      end
      if (cycle == withdraw_at) begin
        $fwrite(fd_pass, "W %0d %0d %0d\n", cycle + 1, head, arrived);
        head           <= arrived;
        blank          <= WITHDRAW_LOW;
        withdrawn_pass <= dut.start ? dut.start_data : dut.active && dut.pass_data;
        withdraw_at    <= -1;
        withdraw_idx   <= withdraw_idx + 1;
      end else if (pair_free) begin
        head  <= head + 1;
        blank <= 2;
      end
      if (rd_en) begin
        if (!pair_ready && blank == 0 && !withdrawn_pass) fail("rd_en with no pair ready");
        if (rd_col >= 7'(COLUMNS)) fail("rd_col out of range");
      end
    end
    for (int i = 0; i < LANES; i++) begin
      stage_re[i*BIN_W +: BIN_W] <= x_mem[x_index(head, rd_sym, int'(rd_col), i, 0)];
      stage_im[i*BIN_W +: BIN_W] <= x_mem[x_index(head, rd_sym, int'(rd_col), i, 1)];
    end
    rd_re <= stage_re;
    rd_im <= stage_im;
  end

  // ------------------------------------------------------------------------
  // Estimates and controls
  // ------------------------------------------------------------------------
  // Controls of symbol n are driven from the estimate of symbol n - 1 being
  // taken, so that any use of them after the pass start is caught.
  int est_idx = 0;
  int ctl_idx;

  assign ctl_idx     = est_idx < n_symbols ? est_idx : n_symbols - 1;
  assign est_valid   = est_idx < n_symbols && est_when[est_idx % MAX_SYMBOLS] <= cycle;
  assign est         = est_m[est_idx % MAX_SYMBOLS];
  assign est_tag     = est_tag_m[est_idx % MAX_SYMBOLS];
  assign mu_shift    = mu_m[ctl_idx % MAX_SYMBOLS];
  assign freeze      = freeze_m[ctl_idx % MAX_SYMBOLS];
  assign table_ready = ready_m[ctl_idx % MAX_SYMBOLS];

  always @(posedge clk) begin
    if (rst_begin) est_idx <= 2 * arrived;
    if (est_ready) begin
      if (!est_valid) fail("est_ready with no estimate");
      est_idx <= est_idx + 1;
    end
  end

  // ------------------------------------------------------------------------
  // Passes and the binding of tap requests
  // ------------------------------------------------------------------------
  int          last_start = -1000;
  int          last_start_a = -1000;
  logic [31:0] last_number = '0;
  int          tap_accept = -1;
  logic        tap_bound = 1'b0;
  logic [31:0] tap_symbol;
  int          passes = 0;
  int          a_head = -1;
  tag_t        est_tag_t, start_tag_t;

  function automatic logic same_symbol(input tag_t x, input tag_t y);
    return x.number == y.number && x.epoch == y.epoch && x.second == y.second;
  endfunction

  assign est_tag_t   = est_tag;
  assign start_tag_t = dut.start_tag;

  always @(posedge clk) begin
    if (rst_begin && !in_reset_test) begin
      $fwrite(fd_pass, "R %0d\n", cycle);
      last_number <= '0;
      last_start  <= -1000;
    end

    // pass order and estimate binding
    if (dut.start_data) begin
      if (!same_symbol(est_tag_t, start_tag_t))
        fail($sformatf("pass of symbol %0d with the estimate of %0d", start_tag_t.number, est_tag_t.number));
      if (!pair_ready) fail("pass start with no pair ready");
      if (!dut.next_sym) begin
        if (start_tag_t != tag_t'(tag_a_m[head % MAX_PAIRS])) fail("pass a not of the pair presented");
        a_head <= head;
      end else begin
        if (a_head != head) fail("pass b of a pair whose pass a was not run on it");
        if (start_tag_t != tag_t'(tag_b_m[head % MAX_PAIRS])) fail("pass b not of the pair presented");
      end
    end
    if (rst || cycle == withdraw_at) a_head <= -1;
    if (est_ready && !dut.start_data) begin
      if (same_symbol(est_tag_t, start_tag_t)) fail("estimate of the next symbol discarded");
      $fwrite(fd_pass, "X %0d %h\n", cycle, est_tag);
    end

    if (dut.start) begin
      if (cycle - last_start < COLUMNS) fail("passes closer than one pass apart");
      if (dut.start_idle && !(tap_accept >= 0 && !tap_bound && cycle - tap_accept >= IDLE_WAIT))
        fail("idle pass without a tap request waiting");
      if (tap_accept >= 0 && !tap_bound && tap_accept < cycle) begin
        tap_bound  <= 1'b1;
        tap_symbol <= dut.start_data ? dut.start_tag.number : last_number;
      end
      if (dut.start_data) last_number <= dut.start_tag.number;
      $fwrite(fd_pass, "P %0d %0d %0d %h\n", cycle, dut.start_data, dut.start_data ? dut.start_tag.number : 0,
              dut.start_data ? dut.start_tag : '0);
      last_start <= cycle;
      if (dut.start_data && !dut.next_sym) last_start_a <= cycle;
      passes++;
    end
  end

  // ------------------------------------------------------------------------
  // Host requests
  // ------------------------------------------------------------------------
  int   req_idx = 0;
  int   last_done = 0;
  int   accepted_at = -1;
  int   aim = -1;
  logic waiting = 1'b0;

  function automatic logic is_tap(input logic [15:0] addr);
    return addr[15:9] == 7'b0000010;
  endfunction

  always @(posedge clk) begin
    if (!rst && !in_reset_test) begin
      if (hreq_valid && hreq_ready) begin
        hreq_valid  <= 1'b0;
        waiting     <= 1'b1;
        accepted_at <= cycle;
        if (is_tap(hreq_addr)) begin
          tap_accept <= cycle;
          tap_bound  <= 1'b0;
        end
      end else if (!hreq_valid && !waiting && req_idx < n_req) begin
        if (req_mode[req_idx] == 0) begin
          if (cycle >= req_when[req_idx] && cycle >= last_done + req_gap[req_idx]) begin
            hreq_valid <= 1'b1;
            hreq_write <= req_write_m[req_idx];
            hreq_addr  <= req_addr_m[req_idx];
            hreq_wdata <= req_data_m[req_idx];
          end
        end else if (aim < 0) begin
          if (last_start_a > last_done)      aim <= last_start_a + COLUMNS + req_when[req_idx] - 1;
          else if (cycle > last_done + 400)  aim <= cycle;
        end else if (cycle >= aim) begin
          hreq_valid <= 1'b1;
          hreq_write <= req_write_m[req_idx];
          hreq_addr  <= req_addr_m[req_idx];
          hreq_wdata <= req_data_m[req_idx];
          aim        <= -1;
        end
      end
      if (waiting && is_tap(hreq_addr) && cycle - accepted_at > RSP_LIMIT && !hrsp_valid)
        fail("tap request not served in time");
    end
    if (!in_reset_test) begin
      if (rst_begin && waiting && !hrsp_valid) begin
        $fwrite(fd_host, "D %0d %0d %0d\n", req_idx, accepted_at, cycle);
        if (is_tap(hreq_addr)) tap_accept <= -1;
        waiting   <= 1'b0;
        last_done <= cycle;
        req_idx   <= req_idx + 1;
      end
      if (hrsp_valid) begin
        if (!waiting) fail("response with no request");
        if (is_tap(hreq_addr)) begin
          if (!tap_bound) fail("tap response before any pass started");
          else if (hrsp_symbol != tap_symbol) fail($sformatf("tap response labelled %0d, expected %0d", hrsp_symbol, tap_symbol));
          tap_accept <= -1;
        end
        $fwrite(fd_host, "A %0d %0d %0d %0d %h %h %0d\n", req_idx, accepted_at, cycle, hreq_write,
                hreq_addr, hrsp_rdata, hrsp_symbol);
        waiting   <= 1'b0;
        last_done <= cycle;
        req_idx   <= req_idx + 1;
      end
    end
  end

  initial begin
    hreq_valid = 1'b0;
    hreq_write = 1'b0;
    hreq_addr  = '0;
    hreq_wdata = '0;
  end

  // ------------------------------------------------------------------------
  // Decisions and errors
  // ------------------------------------------------------------------------
  logic in_pass = 1'b0;
  int   next_col = 0;

  always @(posedge clk) begin
    if (dec_start) begin
      if (in_pass) fail("dec_start inside a pass");
      $fwrite(fd_dec, "S %0d %h %0d %0d\n", cycle, dec_tag, dec_table, dec_table_ready);
    end
    if (dec_start || in_pass) begin
      if (int'(dec_col) != (dec_start ? 0 : next_col)) fail("dec_col out of order");
      $fwrite(fd_dec, "C %0d", dec_col);
      for (int i = 0; i < LANES; i++)
        $fwrite(fd_dec, " %0d %0d %0d %0d %0d %0d %0d", dec_valid[i], dec_bits[i*3 +: 3], dec_li[i*3 +: 3],
                dec_lq[i*3 +: 3], err_valid[i], $signed(err_re[i*SL_W +: SL_W]), $signed(err_im[i*SL_W +: SL_W]));
      $fwrite(fd_dec, "\n");
      next_col <= int'(dec_col) + 1;
      in_pass  <= !dec_end && !rst;
    end else if (|dec_valid || |err_valid || dec_end) begin
      fail("decision outside a pass");
    end
  end

  // ------------------------------------------------------------------------
  // Tap loop depth, per lane
  // ------------------------------------------------------------------------
  int loop_max [LANES];

  for (genvar i = 0; i < LANES; i++) begin : loop_check
    int   read_at [COLUMNS];
    logic pending [COLUMNS];
    int   depth;

    initial for (int c = 0; c < COLUMNS; c++) pending[c] = 1'b0;
    initial loop_max[i] = 0;

    always @(posedge clk) begin
      if (dut.lane[i].unit.tap_re_en && pending[dut.lane[i].unit.tap_raddr])
        fail($sformatf("lane %0d reads tap %0d before its write-back", i, dut.lane[i].unit.tap_raddr));
      if (dut.lane[i].unit.tap_we) begin
        if (!pending[dut.lane[i].unit.tap_waddr]) fail("write-back with no read");
        depth = cycle - read_at[dut.lane[i].unit.tap_waddr];
        if (depth > LOOP_LIMIT) fail($sformatf("loop depth %0d above %0d", depth, LOOP_LIMIT));
        if (depth > loop_max[i]) loop_max[i] = depth;
        pending[dut.lane[i].unit.tap_waddr] = 1'b0;
      end
      if (dut.lane[i].unit.tap_re_en) begin
        pending[dut.lane[i].unit.tap_raddr] = 1'b1;
        read_at[dut.lane[i].unit.tap_raddr] = cycle;
      end
      if (rst) for (int c = 0; c < COLUMNS; c++) pending[c] = 1'b0;
      checks++;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence, reset test and dump
  // ------------------------------------------------------------------------
  event dump;

  for (genvar i = 0; i < LANES; i++) begin : dumper
    always @(dump) begin
      for (int c = 0; c < COLUMNS; c++)
        $fwrite(fd_end, "T %0d %0d %h\n", i, c, dut.lane[i].unit.tap_mem[c]);
      for (int a = 0; a < 256; a++)
        $fwrite(fd_end, "M %0d %0d %h\n", i, a, dut.lane[i].unit.table_mem[a]);
    end
  end

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    wait (cycle > TIMEOUT || (head == n_pairs && req_idx == n_req && !hreq_valid && !waiting));
    if (cycle > TIMEOUT) fail("time-out");
    repeat (300) @(posedge clk);

    $fwrite(fd_end, "S %0d %0d %0d %0d %0d %0d\n", stat_symbols, stat_not_ready, stat_tap_access,
            stat_idle_passes, stat_tag_mismatch, passes);

    // reset alone, then a table read in the first cycle after it ends
    in_reset_test = 1'b1;
    rst <= 1'b1;
    repeat (5) begin
      @(negedge clk);
      if (hreq_ready || est_ready || rd_en) fail("port open during reset");
    end
    @(negedge clk);
    rst        = 1'b0;
    hreq_valid = 1'b1;
    hreq_write = 1'b0;
    hreq_addr  = 16'h0201;
    #1;
    if (!hreq_ready) fail("request refused in the first cycle after reset");
    @(negedge clk);
    hreq_valid = 1'b0;
    if (!dut.req_held) fail("request not taken in the first cycle after reset");
    do @(negedge clk); while (!hrsp_valid && cycle < TIMEOUT + 1000);
    $fwrite(fd_end, "R %h\n", hrsp_rdata);

    ->dump;
    #1;
    $fwrite(fd_end, "L %0d %0d %0d %0d %0d %0d\n", loop_max[0], loop_max[1], loop_max[2],
            loop_max[3], loop_max[4], loop_max[5]);
    $fwrite(fd_end, "E %0d %0d\n", errors, checks);
    $fclose(fd_dec);
    $fclose(fd_pass);
    $fclose(fd_host);
    $fclose(fd_end);
    $display("tb_eq: %0d cycles, %0d passes, %0d testbench errors", cycle, passes, errors);
    $finish;
  end

endmodule
