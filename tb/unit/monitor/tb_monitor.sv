// ==========================================================================
// tb_monitor.sv  Monitor unit testbench against the model
// ==========================================================================

`timescale 1ns / 1ps

module tb_monitor;
  import dmt_pkg::*;

  localparam int TONE_W      = 347;
  localparam int SAMPLE_W    = 213;
  localparam int MAX_TONE    = 16384;
  localparam int MAX_SAMPLE  = 16384;
  localparam int MAX_PERIODS = 64;
  localparam int MAX_SNAP    = 8400;
  localparam int TIMEOUT_NS  = 20_000_000;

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

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic host_clk = 1'b0;
  logic tone_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic por = 1'b1;
  logic hold_tone = 1'b0;
  logic hold_sample = 1'b0;
  logic host_rst, tone_rst, sample_rst, tone_down, sample_down;

  always #10    host_clk   = !host_clk;
  always #6.667 tone_clk   = !tone_clk;
  always #5     sample_clk = !sample_clk;

  reset_sync host_reset (.clk(host_clk), .arst(por), .rst(host_rst));

  domain_reset tone_reset (
    .clk (tone_clk), .arst (por), .hold (hold_tone),
    .host_clk (host_clk), .host_rst (host_rst), .rst (tone_rst), .down (tone_down)
  );

  domain_reset sample_reset (
    .clk (sample_clk), .arst (por), .hold (hold_sample),
    .host_clk (host_clk), .host_rst (host_rst), .rst (sample_rst), .down (sample_down)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                  bus_valid = 1'b0;
  logic                  bus_write = 1'b0;
  logic [15:0]           bus_addr = '0;
  logic [31:0]           bus_wdata = '0;
  logic                  bus_hit, bus_refused;
  logic [31:0]           bus_rdata;

  logic                  dec_start, dec_table_ready, dec_end;
  logic [TAG_W-1:0]      dec_tag;
  logic [6:0]            dec_col;
  logic [LANES-1:0]      dec_valid, err_valid;
  logic [LANES*3-1:0]    dec_bits, dec_li, dec_lq;
  logic [LANES*SL_W-1:0] err_re, err_im;
  logic                  snr_req_valid = 1'b0;
  logic                  snr_req_ready;
  logic                  snr_req_write = 1'b0;
  logic [15:0]           snr_req_addr = '0;
  logic                  snr_rsp_valid;
  logic [47:0]           snr_rsp_rdata;

  logic [63:0]           word;
  logic                  word_valid, win_start, win_second, pair_first;
  logic [2:0]            win_lane;
  logic [31:0]           win_number;
  tag_t                  pair_tag_a, pair_tag_b;

  monitor dut (.*);

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input int errors);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", name, errors);
    end
  endtask

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [TONE_W-1:0]   tone_mem [MAX_TONE];
  logic [SAMPLE_W-1:0] sample_mem [MAX_SAMPLE];
  logic [35:0]         snr_mem [MAX_PERIODS * 512];
  logic [15:0]         snap_addr [MAX_SNAP];
  logic [31:0]         snap_expect [MAX_SNAP];
  int tone_lines, gap_line, periods, sample_lines, start_line, snap_count;
  longint prbs_bits;
  int prbs_errors, prbs_syncs, prbs_locked;
  string dir;

  task automatic load();
    int fd, a, d, lo, hi;
    if (!$value$plusargs("vectors=%s", dir)) dir = ".";
    $readmemh({dir, "/tone.hex"}, tone_mem);
    $readmemh({dir, "/sample.hex"}, sample_mem);
    $readmemh({dir, "/snr.hex"}, snr_mem);
    fd = $fopen({dir, "/settings.txt"}, "r");
    if (fd == 0) $fatal(1, "no settings in %s", dir);
    void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d", tone_lines, gap_line, periods,
                  sample_lines, start_line, snap_count, lo, hi, prbs_errors, prbs_syncs,
                  prbs_locked));
    prbs_bits = {32'(hi), 32'(lo)};
    $fclose(fd);
    fd = $fopen({dir, "/snap.txt"}, "r");
    for (int i = 0; i < snap_count; i++) begin
      void'($fscanf(fd, "%h %h", a, d));
      snap_addr[i]   = 16'(a);
      snap_expect[i] = 32'(d);
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Tone stream
  // --------------------------------------------------------------------------
  logic tone_run = 1'b0;
  int   tone_index = 0;
  logic [TONE_W-1:0] tone_now;

  assign tone_now = (tone_run && tone_index < tone_lines) ? tone_mem[tone_index] : '0;
  assign {dec_start, dec_tag, dec_table_ready, dec_col, dec_valid, dec_bits, dec_li, dec_lq,
          dec_end, err_valid, err_re, err_im} = tone_now;

  always @(posedge tone_clk) if (tone_run && tone_index < tone_lines) tone_index <= tone_index + 1;

  // --------------------------------------------------------------------------
  // Sample stream, repeated once it ends
  // --------------------------------------------------------------------------
  logic sample_run = 1'b0;
  int   sample_index = 0;
  int   sample_pass = 0;
  logic [SAMPLE_W-1:0] sample_now;

  assign sample_now = sample_run ? sample_mem[sample_index] : '0;
  assign {word_valid, word, win_start, win_lane, win_second, win_number, pair_first,
          pair_tag_a, pair_tag_b} = sample_now;

  always @(posedge sample_clk) begin
    if (sample_run) begin
      if (sample_index == sample_lines - 1) begin
        sample_index <= 0;
        sample_pass  <= sample_pass + 1;
      end else
        sample_index <= sample_index + 1;
    end
  end

  // --------------------------------------------------------------------------
  // SNR reads through the tone request port, all through the run
  // --------------------------------------------------------------------------
  logic snr_reading = 1'b0;
  logic snr_waiting = 1'b0;
  int   snr_reads = 0;
  int   snr_errors = 0;
  int   snr_last_tag = 0;
  int   snr_tone;

  always @(posedge tone_clk) begin
    if (tone_rst) begin
      snr_req_valid <= 1'b0;
      snr_waiting   <= 1'b0;
    end else if (snr_req_valid) begin
      if (snr_req_ready) begin
        snr_req_valid <= 1'b0;
        snr_waiting   <= 1'b1;
      end
    end else if (snr_waiting) begin
      if (snr_rsp_valid) snr_waiting <= 1'b0;
    end else if (snr_reading && $urandom_range(0, 3) == 0) begin
      snr_tone      = $urandom_range(0, 600);
      snr_req_valid <= 1'b1;
      snr_req_write <= $urandom_range(0, 15) == 0;
      snr_req_addr  <= 16'h0800 + 16'(snr_tone);
    end
  end

  always @(posedge tone_clk) begin
    if (tone_rst) snr_last_tag = 0;
    if (!tone_rst && snr_rsp_valid) begin
      int tag;
      int tone;
      logic [35:0] want;
      tag  = int'(snr_rsp_rdata[47:36]);
      tone = int'(snr_req_addr) - 'h800;
      snr_reads++;
      if (snr_req_write || tone >= 512) want = '0;
      else if (tag == 0 || tag > periods) want = snr_rsp_rdata[35:0];
      else want = snr_mem[(tag - 1) * 512 + tone];
      if (!(snr_req_write || tone >= 512) && tag < snr_last_tag) begin
        snr_errors++;
        $display("snr: period %0d after %0d", tag, snr_last_tag);
      end
      if (!(snr_req_write || tone >= 512)) snr_last_tag = tag;
      if (snr_rsp_rdata[35:0] != want || ((snr_req_write || tone >= 512) && snr_rsp_rdata != 0)) begin
        snr_errors++;
        if (snr_errors < 10)
          $display("snr: tone %0d period %0d read %h want %h", tone, tag, snr_rsp_rdata, want);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host bus
  // --------------------------------------------------------------------------
  // Two threads use the bus, so each access holds it whole, in the order
  // of asking.
  int bus_ticket = 0;
  int bus_serving = 0;

  task automatic bus_take();
    int mine;
    mine = bus_ticket;
    bus_ticket++;
    wait (bus_serving == mine);
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data);
    bus_take();
    @(posedge host_clk);
    bus_valid <= 1'b1;
    bus_write <= 1'b1;
    bus_addr  <= addr;
    bus_wdata <= data;
    @(posedge host_clk);
    bus_valid <= 1'b0;
    bus_write <= 1'b0;
    repeat (3) @(posedge host_clk);
    bus_serving++;
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] data,
                           output logic refused);
    // The unit registers its word and hits from the address, so the
    // address leads the strobe by at least half a cycle, or stands already.
    bus_take();
    if (bus_addr !== addr) begin
      bus_addr <= addr;
      @(negedge host_clk);
    end
    @(posedge host_clk);
    bus_valid <= 1'b1;
    bus_write <= 1'b0;
    @(posedge host_clk);
    data    = bus_rdata;
    refused = bus_refused;
    bus_valid <= 1'b0;
    repeat (3) @(posedge host_clk);
    bus_serving++;
  endtask

  task automatic wait_status(input logic [15:0] addr, input int bit_index, input logic value,
                             input int limit, output int errors);
    logic [31:0] data;
    logic        refused;
    errors = 1;
    for (int i = 0; i < limit; i++) begin
      host_read(addr, data, refused);
      if (data[bit_index] == value) begin
        errors = 0;
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Snapshot readout
  // --------------------------------------------------------------------------
  task automatic snapshot_test();
    logic [31:0] data;
    logic        refused;
    int          errors, fd, mismatches;

    wait (sample_index >= start_line);
    host_write(A_SNAP_CONTROL, 32'd1);
    wait_status(A_SNAP_STATUS, 0, 1'b1, 20, errors);
    check("snapshot busy after start", errors);

    // a read during the capture is refused and leaves zero
    host_read(16'h8000, data, refused);
    repeat (40) @(posedge host_clk);
    host_read(A_SNAP_STATUS, data, refused);
    errors = int'(data[3] != 1'b1 || data[2] != 1'b0);
    host_read(A_SNAP_RDATA, data, refused);
    errors += int'(data != 0);
    check("snapshot read refused during capture", errors);

    wait_status(A_SNAP_STATUS, 1, 1'b1, 4000, errors);
    check("snapshot done", errors);

    fd = $fopen({dir, "/snap_read.txt"}, "w");
    mismatches = 0;
    for (int i = 0; i < snap_count; i++) begin
      host_read(snap_addr[i], data, refused);
      do host_read(A_SNAP_STATUS, data, refused); while (data[2]);
      mismatches += int'(data[3]);
      host_read(A_SNAP_RDATA, data, refused);
      $fdisplay(fd, "%04h %08h", snap_addr[i], data);
      if (data !== snap_expect[i]) begin
        mismatches++;
        if (mismatches < 10)
          $display("snapshot: %h read %h want %h", snap_addr[i], data, snap_expect[i]);
      end
    end
    $fclose(fd);
    check("snapshot words, windows and tags", mismatches);
  endtask

  // The edge reads probe the store's own registers, so the run on the
  // monitor's netlist leaves them out.
`ifndef GATE_NETLIST
  // --------------------------------------------------------------------------
  // Snapshot store reads at the edges of a capture, driven in sample cycles
  // --------------------------------------------------------------------------
  // A second snapshot is driven directly, so that a read can be placed in
  // the cycle that fixes the first word, in the first cycle of the held
  // state and in the first cycle after a reset.
  logic        edge_rst = 1'b1;
  logic        edge_start = 1'b0;
  logic        edge_win = 1'b0;
  logic        edge_read = 1'b0;
  logic [14:0] edge_addr = '0;
  logic [63:0] edge_word = '0;
  logic        edge_done, edge_refused, edge_busy, edge_held;
  logic [31:0] edge_data;
  logic [63:0] edge_shadow [4096];

  monitor_snapshot edge_snapshot (
    .clk          (sample_clk),
    .rst          (edge_rst),
    .word         (edge_word),
    .word_valid   (1'b1),
    .win_start    (edge_win),
    .win_lane     (3'd0),
    .win_second   (1'b0),
    .win_number   (32'd7),
    .pair_first   (1'b0),
    .pair_tag_a   ('0),
    .pair_tag_b   ('0),
    .start        (edge_start),
    .read_en      (edge_read),
    .read_addr    (edge_addr),
    .read_done    (edge_done),
    .read_refused (edge_refused),
    .read_data    (edge_data),
    .busy         (edge_busy),
    .done         (edge_held)
  );

  always @(posedge sample_clk) begin
    edge_word <= edge_word + 64'h0001_0000_0001;
    if (edge_snapshot.writing) edge_shadow[edge_snapshot.write_addr] = edge_snapshot.word_q;
  end

  // cycles in which a read met each edge
  int   edge_at_first = 0;
  int   edge_at_held = 0;
  int   edge_at_reset = 0;
  logic edge_was_held = 1'b0;
  logic edge_was_rst = 1'b0;

  always @(posedge sample_clk) begin
    if (edge_read && edge_snapshot.take_first) edge_at_first++;
    if (edge_read && edge_held && !edge_was_held) edge_at_held++;
    if (edge_read && !edge_rst && edge_was_rst) edge_at_reset++;
    edge_was_held <= edge_held;
    edge_was_rst  <= edge_rst;
  end

  // Inputs change on the falling edge, so each read sits in one known cycle.
  task automatic edge_read_at(input logic [14:0] address);
    edge_read = 1'b1;
    edge_addr = address;
    @(negedge sample_clk);
    edge_read = 1'b0;
  endtask

  task automatic edge_result(output logic refused, output logic [31:0] data);
    do @(negedge sample_clk); while (!edge_done);
    refused = edge_refused;
    data    = edge_data;
  endtask

  task automatic edge_test();
    logic        refused;
    logic [31:0] data, held_data;
    logic [63:0] expected;
    int          errors;
    errors = 0;

    repeat (4) @(negedge sample_clk);
    edge_rst = 1'b0;
    @(negedge sample_clk);
    edge_start = 1'b1;
    @(negedge sample_clk);
    edge_start = 1'b0;
    repeat (6) @(negedge sample_clk);

    // read in the cycle that fixes the first word
    edge_win = 1'b1;
    edge_read_at(15'h0002);
    edge_win = 1'b0;
    edge_result(refused, data);
    errors += int'(!refused || data != 0);

    // read in the first held cycle
    do @(negedge sample_clk); while (!edge_held);
    edge_read_at(15'h0003);
    edge_result(refused, held_data);
    expected = edge_shadow[edge_snapshot.first_addr + 12'd1];
    errors += int'(refused || held_data != expected[63:32]);
    repeat (20) @(negedge sample_clk);
    edge_read_at(15'h0003);
    edge_result(refused, data);
    errors += int'(refused || data != held_data);

    // read in the first cycle after a reset
    edge_rst = 1'b1;
    repeat (3) @(negedge sample_clk);
    edge_rst = 1'b0;
    edge_read_at(15'h20C0);
    edge_result(refused, data);
    errors += int'(refused || data != 0);

    errors += int'(edge_at_first != 1) + int'(edge_at_held != 1) + int'(edge_at_reset != 1);
    check("snapshot reads at the first word, the first held cycle and after a reset", errors);
  endtask
`endif

  // --------------------------------------------------------------------------
  // PRBS counters
  // --------------------------------------------------------------------------
  task automatic prbs_sample(input logic [1:0] command, output longint bits, output int errors,
                             output int syncs, output int locked, output int status_errors);
    logic [31:0] lo, hi, status;
    logic        refused;
    host_write(A_PRBS_CONTROL, {30'd0, command});
    wait_status(A_PRBS_STATUS, 1, 1'b1, 20, status_errors);
    host_read(A_PRBS_BITS_LO, lo, refused);
    host_read(A_PRBS_BITS_HI, hi, refused);
    host_read(A_PRBS_ERRORS, status, refused);
    errors = int'(status);
    host_read(A_PRBS_STATUS, status, refused);
    syncs  = int'(status[31:16]);
    locked = int'(status[0]);
    bits   = {hi, lo};
  endtask

  task automatic prbs_test();
    longint bits;
    int errors, syncs, locked, status_errors;

    prbs_sample(2'b01, bits, errors, syncs, locked, status_errors);
    $display("prbs: %0d bits %0d errors %0d syncs locked %0d", bits, errors, syncs, locked);
    check("prbs counters against the model",
          status_errors + int'(bits != prbs_bits) + int'(errors != prbs_errors) +
          int'(syncs != prbs_syncs) + int'(locked != prbs_locked));

    prbs_sample(2'b11, bits, errors, syncs, locked, status_errors);
    check("prbs sample and clear keeps the count",
          status_errors + int'(bits != prbs_bits) + int'(errors != prbs_errors));

    prbs_sample(2'b01, bits, errors, syncs, locked, status_errors);
    check("prbs counters cleared",
          status_errors + int'(bits != 0) + int'(errors != 0) + int'(syncs != 0));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic tone_reset_test();
    logic [31:0] data;
    logic        refused;
    longint      bits;
    int          errors, syncs, locked, status_errors;

    // restart the tone stream, then reset the tone domain in mid-pass
    snr_reading = 1'b1;
    @(posedge tone_clk);
    tone_index <= 0;
    tone_run   <= 1'b1;
    wait (tone_index > 2400 && dec_col == 7'd40);
    hold_tone = 1'b1;
    tone_run  = 1'b0;
    repeat (20) @(posedge host_clk);
    host_read(A_SNR_STATUS, data, refused);
    check("tone reset refuses SNR status", int'(!refused) + int'(data != 0));
    hold_tone = 1'b0;
    bus_addr  <= A_SNR_STATUS;
    wait (!tone_down);
    host_read(A_SNR_STATUS, data, refused);
    check("first access after tone reset", int'(refused) + int'(data != 0));
    prbs_sample(2'b01, bits, errors, syncs, locked, status_errors);
    check("tone reset clears the PRBS counters", status_errors + int'(bits != 0) + int'(syncs != 0));
  endtask

  task automatic sample_reset_test();
    logic [31:0] data;
    logic        refused;
    int          errors;

    host_write(A_SNAP_CONTROL, 32'd1);
    wait_status(A_SNAP_STATUS, 0, 1'b1, 20, errors);
    repeat (200) @(posedge host_clk);
    hold_sample = 1'b1;
    repeat (20) @(posedge host_clk);
    host_read(16'h8000, data, refused);
    errors += int'(!refused);
    hold_sample = 1'b0;
    bus_addr    <= A_SNAP_STATUS;
    wait (!sample_down);
    host_read(A_SNAP_STATUS, data, refused);
    errors += int'(refused) + int'(data[1:0] != 2'b00);
    host_read(16'hA0C0, data, refused);
    do host_read(A_SNAP_STATUS, data, refused); while (data[2]);
    errors += int'(data[3]);
    host_read(A_SNAP_RDATA, data, refused);
    errors += int'(data != 0);
    check("sample reset in mid-capture and first access after it", errors);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    logic        refused;

    load();
    repeat (10) @(posedge host_clk);
    por = 1'b0;
    wait (!tone_down && !sample_down);
    host_write(A_SNR_CONTROL, 32'd2);
    repeat (10) @(posedge host_clk);
    tone_run    = 1'b1;
    sample_run  = 1'b1;
    snr_reading = 1'b1;

    fork
`ifndef GATE_NETLIST
      edge_test();
`endif
      snapshot_test();
      begin
        wait (tone_index >= gap_line + 50);
        host_write(A_SNR_CONTROL, 32'd3);
      end
    join

    wait (tone_index >= tone_lines);
    repeat (20) @(posedge host_clk);
    snr_reading = 1'b0;
    repeat (40) @(posedge host_clk);
    host_read(A_SNR_STATUS, data, refused);
    check("SNR periods", int'(data != 32'(periods)));
    $display("snr: %0d reads", snr_reads);
    check("SNR reads against the model", snr_errors + int'(snr_reads < 200));

    prbs_test();
    tone_reset_test();
    sample_reset_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
