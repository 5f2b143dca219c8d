// ==========================================================================
// tb_fft1024.sv  Self-checking testbench of the packed FFT
// ==========================================================================

module tb_fft1024;

  import dmt_pkg::*;

  localparam longint LATENCY = 300;
  localparam int FRAMES_MAX = 64;
  localparam longint DRAIN  = LATENCY + 300;

  // --------------------------------------------------------------------------
  // Clock, reset and unit
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #3.75 clk = ~clk;

  logic                  in_valid = 1'b0;
  logic                  in_first = 1'b0;
  logic [3:0][ADC_W-1:0] in_re = '0;
  logic [3:0][ADC_W-1:0] in_im = '0;
  tag_t                  in_tag_a = '0;
  tag_t                  in_tag_b = '0;

  logic                  out_valid;
  logic                  out_first;
  logic [7:0]            out_k1;
  logic [3:0][BIN_W-1:0] out_re;
  logic [3:0][BIN_W-1:0] out_im;
  tag_t                  out_tag_a;
  tag_t                  out_tag_b;

  fft1024 dut (.*);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  int           frames;
  int           gap       [FRAMES_MAX];
  int           reset_at  [FRAMES_MAX];
  int           reset_len [FRAMES_MAX];
  tag_t         tag_a     [FRAMES_MAX];
  tag_t         tag_b     [FRAMES_MAX];
  logic [63:0]  samples   [FRAMES_MAX * 256];
  logic [127:0] wanted    [FRAMES_MAX * 256];

  task automatic load(string vector_path, string expected_path);
    int           fd;
    int           code;
    int           gap_in, reset_at_in, reset_len_in;
    tag_t         tag_a_in, tag_b_in;
    logic [63:0]  sample_in;
    logic [127:0] wanted_in;
    fd = $fopen(vector_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", vector_path);
    code = $fscanf(fd, "%d", frames);
    if (code != 1 || frames < 1 || frames > FRAMES_MAX) $fatal(1, "bad frame count in %s", vector_path);
    for (int f = 0; f < frames; f++) begin
      code = $fscanf(fd, "%d %d %d %h %h", gap_in, reset_at_in, reset_len_in, tag_a_in, tag_b_in);
      if (code != 5) $fatal(1, "bad header of frame %0d in %s", f, vector_path);
      gap[f]       = gap_in;
      reset_at[f]  = reset_at_in;
      reset_len[f] = reset_len_in;
      tag_a[f]     = tag_a_in;
      tag_b[f]     = tag_b_in;
      for (int m = 0; m < 256; m++) begin
        code = $fscanf(fd, "%h", sample_in);
        if (code != 1) $fatal(1, "short frame %0d in %s", f, vector_path);
        samples[256 * f + m] = sample_in;
      end
    end
    $fclose(fd);

    fd = $fopen(expected_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", expected_path);
    for (int i = 0; i < 256 * frames; i++) begin
      code = $fscanf(fd, "%h", wanted_in);
      if (code != 1) $fatal(1, "short expected file %s", expected_path);
      wanted[i] = wanted_in;
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Slot count
  // --------------------------------------------------------------------------
  // The driver changes inputs on the falling edge, and inputs and outputs
  // are both sampled on the rising edge, so their times count alike.
  longint cycle = 0;
  longint start [FRAMES_MAX];
  longint reset_begin [$];
  longint reset_end   [$];
  logic   rst_seen = 1'b0;
  int     driven = 0;
  logic   driving = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_first && !rst) start[driven] = cycle;
    if (rst && !rst_seen) reset_begin.push_back(cycle);
    if (!rst && rst_seen) reset_end.push_back(cycle);
    rst_seen <= rst;
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------
  initial begin
    string vector_path;
    string expected_path;
    logic  skip_gap;

    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no +vectors=");
    if (!$value$plusargs("expected=%s", expected_path)) $fatal(1, "no +expected=");
    load(vector_path, expected_path);
    for (int f = 0; f < FRAMES_MAX; f++) start[f] = -1;

    repeat (8) @(negedge clk);
    rst = 1'b0;
    skip_gap = 1'b0;

    for (int f = 0; f < frames; f++) begin
      if (!skip_gap) begin
        repeat (gap[f]) begin
          @(negedge clk);
          in_valid = 1'b0;
          in_first = 1'b0;
          in_re    = 'x;
          in_im    = 'x;
        end
      end

      for (int m = 0; m < 256; m++) begin
        if (m > 0 || !skip_gap) @(negedge clk);
        if (m == reset_at[f]) begin
          // reset in mid-frame, the next frame starts with the first cycle
          // out of reset
          in_valid = 1'b0;
          in_first = 1'b0;
          rst      = 1'b1;
          repeat (reset_len[f]) @(negedge clk);
          rst      = 1'b0;
          skip_gap = 1'b1;
          break;
        end
        skip_gap = 1'b0;
        if (m == 0) begin
          driven   = f;
          in_tag_a = tag_a[f];
          in_tag_b = tag_b[f];
        end
        in_valid = 1'b1;
        in_first = m == 0;
        in_re    = samples[256 * f + m][31:0];
        in_im    = samples[256 * f + m][63:32];
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (DRAIN) @(negedge clk);
    driving = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  int frame_errors [FRAMES_MAX];
  int frame_slots  [FRAMES_MAX];
  int stray_slots = 0;
  int reported    = 0;

  function automatic logic [7:0] reverse8(logic [7:0] value);
    for (int i = 0; i < 8; i++) reverse8[i] = value[7 - i];
  endfunction

  function automatic logic dropped(int f, longint slot);
    for (int r = 0; r < reset_begin.size(); r++)
      if (start[f] < reset_end[r] && slot > reset_begin[r]) return 1'b1;
    // a reset still in progress has no end yet
    if (reset_begin.size() > reset_end.size() && slot > reset_begin[reset_begin.size() - 1])
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic mismatch(int f, int c, string what);
    frame_errors[f]++;
    if (reported < 20) begin
      reported++;
      $display("frame %0d cycle %0d: %s", f, c, what);
    end
  endtask

  always @(posedge clk) begin
    longint slot;
    int     owner;
    int     position;
    slot     = cycle;
    owner    = -1;
    position = 0;

    for (int f = 0; f < frames; f++) begin
      if (start[f] >= 0 && slot >= start[f] + LATENCY && slot < start[f] + LATENCY + 256
          && !dropped(f, slot)) begin
        owner    = f;
        position = int'(slot - start[f] - LATENCY);
      end
    end

    if (owner < 0) begin
      // The outputs are unknown until the first clock edge has seen the reset.
      if (slot != 0 && (out_valid !== 1'b0 || out_first !== 1'b0)) begin
        stray_slots++;
        if (reported < 20) begin
          reported++;
          $display("slot %0d: output valid with no frame due", slot);
        end
      end
    end else begin
      logic [127:0] want;
      want = wanted[256 * owner + position];
      frame_slots[owner]++;
      if (out_valid !== 1'b1)
        mismatch(owner, position, "out_valid low");
      if (out_first !== (position == 0))
        mismatch(owner, position, "out_first wrong");
      if (out_k1 !== reverse8(8'(position)))
        mismatch(owner, position, $sformatf("out_k1 %0d", out_k1));
      if ({out_im, out_re} !== want)
        mismatch(owner, position, $sformatf("bins %h, expected %h", {out_im, out_re}, want));
      if (position == 0 && (out_tag_a !== tag_a[owner] || out_tag_b !== tag_b[owner]))
        mismatch(owner, position, "tags");
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------
  initial begin
    int passed;
    int failed;
    wait (!driving);
    passed = 0;
    failed = 0;
    for (int f = 0; f < frames; f++) begin
      // a frame cut by a reset must show exactly the slots before the reset
      if (frame_errors[f] == 0 && (frame_slots[f] == 256 || dropped(f, start[f] + LATENCY + 255)))
        passed++;
      else begin
        failed++;
        $display("frame %0d FAILED: %0d errors, %0d of 256 slots", f, frame_errors[f], frame_slots[f]);
      end
    end
    if (stray_slots != 0) begin
      failed++;
      $display("%0d output slots valid with no frame due", stray_slots);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "fft1024 testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "fft1024 testbench timed out");
  end

endmodule
