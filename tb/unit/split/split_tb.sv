// ==========================================================================
// split_tb.sv  Split and buffer testbench with drifting clocks
// ==========================================================================

`timescale 1ns / 1fs

module split_tb;
  import dmt_pkg::*;

  localparam int FRAMES      = 16;
  localparam int MAX_FRAMES  = 1024;
  localparam int HOST_SLOT   = 1;
  localparam int TIMEOUT_US  = 4000;

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %0t  %s", $time, what);
    end
  endfunction

  // Monitors count every violation but print only the first few.
  int monitor_errors = 0;

  function automatic void violation(string what);
    monitor_errors++;
    if (monitor_errors <= 20) $display("FAIL  %0t  %s", $time, what);
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [31:0] z_mem  [FRAMES * 1024];
  logic [31:0] xa_mem [FRAMES * 512];
  logic [31:0] xb_mem [FRAMES * 512];
  bit          loaded = 0;

  function automatic int line_count(string path);
    int    handle;
    int    lines = 0;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    while ($fgets(text, handle) > 0) lines++;
    $fclose(handle);
    return lines;
  endfunction

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) dir = "build/split/vectors";
    if (line_count({dir, "/z.hex"}) != FRAMES * 1024 || line_count({dir, "/xa.hex"}) != FRAMES * 512
        || line_count({dir, "/xb.hex"}) != FRAMES * 512) begin
      $display("FAIL  vectors missing or short in %s", dir);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    $readmemh({dir, "/z.hex"}, z_mem);
    $readmemh({dir, "/xa.hex"}, xa_mem);
    $readmemh({dir, "/xb.hex"}, xb_mem);
    loaded = 1;
  end

  function automatic tag_t make_tag(int frame, bit second);
    tag_t tag;
    tag.number = 32'(2 * frame + int'(second));
    tag.window = 10'(frame * 37 + (second ? 5 : 0));
    tag.epoch  = 4'(frame);
    tag.slip   = frame % 3 == 0 ? 2'b00 : frame % 3 == 1 ? 2'b01 : 2'b11;
    tag.second = second;
    tag.lock   = frame % 5 != 0;
    return tag;
  endfunction

  function automatic logic [31:0] expected(int frame, bit sym, int tone);
    int index;
    index = (frame % FRAMES) * 512 + tone;
    return sym ? xb_mem[index] : xa_mem[index];
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks sweep a triangle of +-150 ppm at their own rates unless a
  // phase pins them.
  logic sample_clk = 1'b0;
  logic tone_clk   = 1'b0;
  bit   drift      = 1;
  real  sample_ppm = 0.0;
  real  tone_ppm   = 0.0;
  real  sample_step = 0.031;
  real  tone_step   = -0.017;

  bit sample_stop = 0;

  initial begin
    forever begin
      if (sample_stop) wait (!sample_stop);
      #(5.0 * (1.0 - sample_ppm * 1.0e-6)) sample_clk = 1'b1;
      #(5.0 * (1.0 - sample_ppm * 1.0e-6)) sample_clk = 1'b0;
      if (drift) begin
        sample_ppm += sample_step;
        if (sample_ppm > 150.0 || sample_ppm < -150.0) sample_step = -sample_step;
      end
    end
  end

  initial begin
    #2.345;
    forever begin
      #(20.0 / 3.0 * (1.0 - tone_ppm * 1.0e-6)) tone_clk = 1'b1;
      #(20.0 / 3.0 * (1.0 - tone_ppm * 1.0e-6)) tone_clk = 1'b0;
      if (drift) begin
        tone_ppm += tone_step;
        if (tone_ppm > 150.0 || tone_ppm < -150.0) tone_step = -tone_step;
      end
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                        sample_rst = 1'b1;
  logic                        tone_rst   = 1'b1;
  logic                        bin_valid  = 1'b0;
  logic                        bin_first  = 1'b0;
  logic [7:0]                  bin_k1     = '0;
  logic [3:0][BIN_W-1:0]       bin_re     = '0;
  logic [3:0][BIN_W-1:0]       bin_im     = '0;
  tag_t                        bin_tag_a  = '0;
  tag_t                        bin_tag_b  = '0;
  logic [15:0]                 pair_drops;
  logic                        overflow;
  logic                        pair_dropped;
  logic                        pair_ready;
  tag_t                        pair_tag_a;
  tag_t                        pair_tag_b;
  logic                        rd_en      = 1'b0;
  logic                        rd_sym     = 1'b0;
  logic [6:0]                  rd_col     = '0;
  logic [LANES-1:0][BIN_W-1:0] rd_re;
  logic [LANES-1:0][BIN_W-1:0] rd_im;
  logic                        pair_free  = 1'b0;
  logic                        pilot_ready;
  tag_t                        pilot_tag_a;
  tag_t                        pilot_tag_b;
  logic                        pilot_rd_en  = 1'b0;
  logic                        pilot_rd_sym = 1'b0;
  logic [3:0]                  pilot_rd_idx = '0;
  logic [BIN_W-1:0]            pilot_re;
  logic [BIN_W-1:0]            pilot_im;
  logic                        pilot_free = 1'b0;

  split_buffers dut (.*);

  // ==========================================================================
  // Frame bookkeeping
  // ==========================================================================
  longint sample_cycle = 0;
  bit     presented [MAX_FRAMES];
  bit     pilot_presented [MAX_FRAMES];
  bit     killed [MAX_FRAMES];
  realtime last_word_time [MAX_FRAMES];
  realtime first_time [MAX_FRAMES];
  realtime reset_rises [$];

  always @(posedge dut.buffer_rst_s) reset_rises.push_back($realtime);
  always @(posedge dut.buffer_rst_t) reset_rises.push_back($realtime);

  // A pair is stale if a reset began after its first word and before its
  // ready flag rose.
  function automatic bit stale(int frame, realtime rise);
    foreach (reset_rises[i])
      if (reset_rises[i] > first_time[frame] && reset_rises[i] < rise) return 1;
    return 0;
  endfunction
  int     frames_started = 0;
  int     oldest_open = 0;

  // ==========================================================================
  // FFT side
  // ==========================================================================
  int     gap_queue[$];
  int     word = -1;
  int     frame_now = 0;
  longint start_at = -1;
  longint last_end = 0;
  int     sample_reset_cycles = 0;
  bit     sample_releasing = 0;
  int     cut_at = -1;
  int     cut_frame = -1;
  bit     start_on_release = 0;
  bit     start_on_buffer_release = 0;
  int     released_frame = -1;
  bit     pause = 0;

  function automatic int bit_reverse(int value);
    int result = 0;
    for (int i = 0; i < 8; i++) result |= ((value >> i) & 1) << (7 - i);
    return result;
  endfunction

  task automatic drive_word();
    int k1;
    k1 = bit_reverse(word);
    bin_valid <= 1'b1;
    bin_first <= word == 0;
    bin_k1    <= 8'(k1);
    for (int q = 0; q < 4; q++) begin
      bin_re[q] <= z_mem[(frame_now % FRAMES) * 1024 + k1 + 256 * q][15:0];
      bin_im[q] <= z_mem[(frame_now % FRAMES) * 1024 + k1 + 256 * q][31:16];
    end
    // The tags are valid with bin_first only, so every later word carries
    // inverted tags to show that the split takes them at the first word.
    if (word == 0) begin
      bin_tag_a <= make_tag(frame_now, 1'b0);
      bin_tag_b <= make_tag(frame_now, 1'b1);
    end else begin
      bin_tag_a <= ~make_tag(frame_now, 1'b0);
      bin_tag_b <= ~make_tag(frame_now, 1'b1);
    end
  endtask

  task automatic begin_frame();
    frame_now = frames_started;
    frames_started++;
    first_time[frame_now]  = $realtime;
    word = 0;
    start_at = -1;
  endtask

  always @(posedge sample_clk) begin
    bin_valid <= 1'b0;
    bin_first <= 1'b0;

    // buffer resets seen on this side
    if (dut.buffer_rst_s) begin
      for (int f = oldest_open; f < frames_started; f++)
        if (!presented[f]) killed[f] = 1;
    end

    // own reset, with a frame started in the first cycle after it
    if (sample_reset_cycles > 0) begin
      sample_rst <= 1'b1;
      word = -1;
      sample_reset_cycles--;
      sample_releasing = 1;
    end else if (sample_releasing) begin
      sample_releasing = 0;
      sample_rst <= 1'b0;
      if (start_on_release) begin
        start_on_release = 0;
        begin_frame();
        released_frame = frame_now;
      end
    end

    // a frame in the first cycle after a far reset lets go of this side
    if (start_on_buffer_release && word < 0 && dut.sample_side.state == 2'b10
        && !dut.sample_side.request
        && (dut.sample_side.far_clear_seen || !dut.sample_side.far_busy_seen)) begin
      start_on_buffer_release = 0;
      begin_frame();
      released_frame = frame_now;
    end

    if (word < 0 && start_at < 0 && gap_queue.size() > 0 && sample_reset_cycles == 0
        && !sample_releasing && !pause) begin
      start_at = last_end + 1 + gap_queue.pop_front();
      if (start_at <= sample_cycle) start_at = sample_cycle + 1;
    end
    if (word < 0 && start_at >= 0 && sample_cycle + 1 >= start_at) begin_frame();

    // a frame cut short by a gap, which the unit must drop
    if (word >= 0 && word == cut_at) begin
      cut_at = -1;
      cut_frame = frame_now;
      killed[frame_now] = 1;
      word = -1;
      last_end = sample_cycle + 1;
    end

    if (word >= 0) begin
      drive_word();
      if (word == 255) begin
        last_word_time[frame_now] = $realtime;
        word = -1;
        last_end = sample_cycle + 1;
      end else begin
        word++;
      end
    end

    sample_cycle++;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  always @(posedge sample_clk) begin
    if (dut.in_take && dut.split_active && dut.read_half == dut.write_half)
      violation("frame buffer half overwritten while it is split");
    if (dut.frame_done && dut.split_active)
      violation("frame complete before the previous split ended");
    if (!dut.buffer_rst_s && (dut.data_held > 3 || dut.pilot_held > 3))
      violation("more than three pairs held");
    for (int lane = 0; lane < LANES; lane++)
      if (dut.bank_we[lane] && dut.pair_ready && dut.bank_addr[lane][8:7] == dut.data_slot)
        violation($sformatf("tone bank %0d written in the slot the lanes hold", lane));
    if (dut.pilot_busy && dut.pilot_ready && dut.pilot_slot_s == dut.pilot_slot_t)
      violation("pilot buffer written in the slot the estimate holds");
  end

  // The registered room must equal the room of the present alloc_count and
  // of the freed counts one cycle old whenever a frame completes.
  logic [2:0] data_freed_before;
  logic [2:0] data_freed_earlier;
  logic [2:0] pilot_freed_before;
  int         room_checks = 0;
  int         frees_at_end [2] = '{0, 0};

  always @(posedge sample_clk) begin
    if (dut.frame_done) begin
      room_checks++;
      if (dut.room !== (3'(dut.alloc_count - data_freed_before) < 3'd3
                        && 3'(dut.alloc_count - pilot_freed_before) < 3'd3))
        violation($sformatf("registered room %b differs from the room of the counts at frame_done",
                            dut.room));
      if (3'(dut.alloc_count - data_freed_earlier) == 3'd3) begin
        if (dut.data_freed_s != data_freed_before)       frees_at_end[0]++;
        if (data_freed_before != data_freed_earlier)     frees_at_end[1]++;
      end
    end
    data_freed_before  <= dut.data_freed_s;
    data_freed_earlier <= data_freed_before;
    pilot_freed_before <= dut.pilot_freed_s;
  end

  // Every drop decision must show on overflow within two cycles, also
  // when sample_rst rises in the cycle after it. The reset is started from
  // the falling edge, so that it rises on the next rising edge.
  int drop_wait        = 0;
  int drop_decisions   = 0;
  int drops_unflagged  = 0;
  int drops_at_reset   = 0;
  bit reset_after_drop = 0;

  always @(posedge sample_clk) begin
    if (drop_wait > 0) begin
      if (overflow) drop_wait = 0;
      else begin
        drop_wait--;
        if (drop_wait == 0) drops_unflagged++;
      end
    end
    if (dut.split_drop) begin
      drop_decisions++;
      drop_wait = 2;
    end
  end

  always @(negedge sample_clk) begin
    if (reset_after_drop && dut.split_drop) begin
      reset_after_drop    = 0;
      sample_reset_cycles = 3;
      drops_at_reset++;
    end
  end

  logic rst_t_before = 1'b1;
  bit   watch_ready  = 0;
  bit   ready_seen   = 0;

  always @(posedge tone_clk) begin
    if (watch_ready && (pair_ready || pilot_ready)) ready_seen = 1;
    if (rst_t_before && (pair_ready || pilot_ready))
      violation("ready asserted in the cycle after a buffer reset");
    rst_t_before <= dut.buffer_rst_t;
  end

  // ==========================================================================
  // Latency from the last FFT word of a frame to its ready flags
  // ==========================================================================
  realtime pair_rise;
  realtime pilot_rise;
  bit      measure = 0;
  real     pair_min   = 1.0e9;
  real     pair_max   = 0.0;
  real     pilot_min  = 1.0e9;
  real     pilot_max  = 0.0;

  always @(posedge pair_ready)  pair_rise  = $realtime;
  always @(posedge pilot_ready) pilot_rise = $realtime;

  function automatic void note_latency(bit pilot, int frame);
    real latency;
    if (!measure) return;
    if (pilot) begin
      latency   = pilot_rise - last_word_time[frame];
      pilot_min = latency < pilot_min ? latency : pilot_min;
      pilot_max = latency > pilot_max ? latency : pilot_max;
    end else begin
      latency  = pair_rise - last_word_time[frame];
      pair_min = latency < pair_min ? latency : pair_min;
      pair_max = latency > pair_max ? latency : pair_max;
    end
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================
  typedef struct {
    bit valid;
    int frame;
    bit sym;
    int col;
  } request_t;

  typedef enum {IDLE, PASS, HOST, FREE, SETTLE} reader_t;

  reader_t  lane_state = IDLE;
  request_t lane_pipe [3];
  int       lane_frame;
  bit       lane_sym;
  int       lane_col;
  int       lane_host;
  bit       lane_bad;
  bit       stall = 0;
  bit       release_one = 0;
  int       tone_reset_request = 0;
  int       tone_reset_left = 0;
  bit       probe_on_release = 0;
  bit       pilot_probe_on_release = 0;
  bit       probe_on_tone_end = 0;
  bit       pilot_probe_on_tone_end = 0;
  int       probes = 0;
  int       pilot_probes = 0;
  int       aborts = 0;
  int       pairs_read = 0;
  int       last_frame = -1;

  // The tone reset counts down with nonblocking updates, so every block
  // sees the same count on an edge.
  always @(posedge tone_clk) begin
    if (tone_reset_left > 0) begin
      tone_rst        <= tone_reset_left > 1;
      tone_reset_left <= tone_reset_left - 1;
    end else if (tone_reset_request > 0) begin
      tone_rst           <= 1'b1;
      tone_reset_left    <= tone_reset_request;
      tone_reset_request = 0;
    end
  end

  function automatic bit tone_resetting();
    return tone_rst || tone_reset_left > 1;
  endfunction

  // True on the edge that ends the reset of the buffer's tone side, so that
  // an access driven now falls in the first cycle after it.
  function automatic bit release_now();
    return dut.tone_side.state == 2'b10 && !dut.tone_side.request
           && (dut.tone_side.far_clear_seen || !dut.tone_side.far_busy_seen);
  endfunction

  task automatic start_pair(int frame);
    lane_frame = frame;
    lane_sym   = 0;
    lane_col   = 0;
    lane_bad   = 0;
    lane_state = PASS;
  endtask

  always @(posedge tone_clk) begin
    rd_en     <= 1'b0;
    pair_free <= 1'b0;

    // compare two cycles after the request
    if (lane_pipe[2].valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int tone;
        tone = 6 * lane_pipe[2].col + lane;
        if (tone < 512 && {rd_im[lane], rd_re[lane]} !== expected(lane_pipe[2].frame, lane_pipe[2].sym, tone)) begin
          if (!lane_bad)
            $display("FAIL  %0t  frame %0d sym %0d tone %0d: got %08x, want %08x", $time,
                     lane_pipe[2].frame, lane_pipe[2].sym, tone, {rd_im[lane], rd_re[lane]},
                     expected(lane_pipe[2].frame, lane_pipe[2].sym, tone));
          lane_bad = 1;
        end
      end
    end
    lane_pipe[2] = lane_pipe[1];
    lane_pipe[1] = lane_pipe[0];
    lane_pipe[0].valid = 0;

    // accesses in the first cycle after the buffer leaves reset
    if (probe_on_release && release_now() || probe_on_tone_end && tone_reset_left == 1) begin
      if (tone_reset_left == 1) probe_on_tone_end = 0;
      else                      probe_on_release  = 0;
      probes++;
      lane_state = IDLE;
      rd_en     <= 1'b1;
      pair_free <= 1'b1;
    end else if (tone_resetting()) begin
      lane_state = IDLE;
      lane_pipe[1].valid = 0;
      lane_pipe[2].valid = 0;
    end else begin
      case (lane_state)
        IDLE: begin
          if (pair_ready && (!stall || release_one)) begin
            int frame;
            release_one = 0;
            frame = int'(pair_tag_a.number) / 2;
            if (frame < 0 || frame >= frames_started) begin
              violation($sformatf("pair with unknown tag %0d", pair_tag_a.number));
            end else begin
              if (pair_tag_a !== make_tag(frame, 1'b0) || pair_tag_b !== make_tag(frame, 1'b1))
                violation($sformatf("frame %0d tags wrong", frame));
              if (stale(frame, pair_rise))
                violation($sformatf("frame %0d presented after a reset that followed it", frame));
              if (frame <= last_frame)
                violation($sformatf("frame %0d presented after frame %0d", frame, last_frame));
              last_frame = frame;
              presented[frame] = 1;
              note_latency(0, frame);
              start_pair(frame);
            end
          end
        end
        PASS: begin
          // A withdrawn pair is dropped with the reads still in flight.
          if (!pair_ready) begin
            aborts++;
            lane_state = IDLE;
            lane_pipe[1].valid = 0;
            lane_pipe[2].valid = 0;
          end else begin
            rd_en  <= 1'b1;
            rd_sym <= lane_sym;
            rd_col <= 7'(lane_col);
            lane_pipe[0] = '{1, lane_frame, lane_sym, lane_col};
            lane_col++;
            if (lane_col == COLUMNS) begin
              lane_col = 0;
              if (lane_sym) begin
                lane_state = HOST;
                lane_host  = HOST_SLOT;
              end
              lane_sym = 1;
            end
          end
        end
        HOST: begin
          lane_host--;
          if (lane_host <= 0) lane_state = FREE;
        end
        FREE: begin
          pair_free <= 1'b1;
          pairs_read++;
          lane_state = SETTLE;
        end
        SETTLE: begin
          check(!lane_bad, $sformatf("frame %0d data, 2 x 516 tones", lane_frame));
          lane_state = IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Pilot estimate
  // ==========================================================================
  reader_t  pilot_state = IDLE;
  request_t pilot_pipe [3];
  int       pilot_frame;
  int       pilot_step;
  bit       pilot_bad;
  int       pilot_last = -1;
  bit       pilot_stall = 0;

  always @(posedge tone_clk) begin
    pilot_rd_en <= 1'b0;
    pilot_free  <= 1'b0;

    if (pilot_pipe[2].valid) begin
      logic [31:0] want;
      want = expected(pilot_pipe[2].frame, pilot_pipe[2].sym, 16 + 32 * pilot_pipe[2].col);
      if ({pilot_im, pilot_re} !== want) begin
        if (!pilot_bad)
          $display("FAIL  %0t  frame %0d sym %0d pilot %0d: got %08x, want %08x", $time,
                   pilot_pipe[2].frame, pilot_pipe[2].sym, pilot_pipe[2].col,
                   {pilot_im, pilot_re}, want);
        pilot_bad = 1;
      end
    end
    pilot_pipe[2] = pilot_pipe[1];
    pilot_pipe[1] = pilot_pipe[0];
    pilot_pipe[0].valid = 0;

    if (pilot_probe_on_release && release_now() || pilot_probe_on_tone_end && tone_reset_left == 1) begin
      if (tone_reset_left == 1) pilot_probe_on_tone_end = 0;
      else                      pilot_probe_on_release  = 0;
      pilot_probes++;
      pilot_state = IDLE;
      pilot_rd_en <= 1'b1;
      pilot_free  <= 1'b1;
    end else if (tone_resetting()) begin
      pilot_state = IDLE;
      pilot_pipe[1].valid = 0;
      pilot_pipe[2].valid = 0;
    end else begin
      case (pilot_state)
        IDLE: begin
          if (pilot_ready && !pilot_stall) begin
            int frame;
            frame = int'(pilot_tag_a.number) / 2;
            if (frame < 0 || frame >= frames_started) begin
              violation($sformatf("pilot pair with unknown tag %0d", pilot_tag_a.number));
            end else begin
              if (pilot_tag_a !== make_tag(frame, 1'b0) || pilot_tag_b !== make_tag(frame, 1'b1))
                violation($sformatf("frame %0d pilot tags wrong", frame));
              if (stale(frame, pilot_rise))
                violation($sformatf("frame %0d pilots presented after a reset that followed it", frame));
              if (frame <= pilot_last)
                violation($sformatf("frame %0d pilots after frame %0d", frame, pilot_last));
              pilot_last = frame;
              pilot_presented[frame] = 1;
              note_latency(1, frame);
              pilot_frame = frame;
              pilot_step  = 0;
              pilot_bad   = 0;
              pilot_state = PASS;
            end
          end
        end
        PASS: begin
          if (!pilot_ready) begin
            pilot_state = IDLE;
            pilot_pipe[1].valid = 0;
            pilot_pipe[2].valid = 0;
          end else begin
            pilot_rd_en  <= 1'b1;
            pilot_rd_sym <= pilot_step >= 16;
            pilot_rd_idx <= 4'(pilot_step);
            pilot_pipe[0] = '{1, pilot_frame, pilot_step >= 16, pilot_step % 16};
            pilot_step++;
            if (pilot_step == 32) pilot_state = HOST;
          end
        end
        HOST: pilot_state = FREE;
        FREE: begin
          pilot_free  <= 1'b1;
          pilot_state = SETTLE;
        end
        SETTLE: begin
          check(!pilot_bad, $sformatf("frame %0d pilots, 2 x 16", pilot_frame));
          pilot_state = IDLE;
        end
        default: pilot_state = IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_sample(int cycles);
    repeat (cycles) @(posedge sample_clk);
  endtask

  task automatic wait_tone(int cycles);
    repeat (cycles) @(posedge tone_clk);
  endtask

  // Waits until every queued frame is sent and every surviving pair has
  // been read and freed.
  task automatic drain(string phase, bit held = 0);
    int waited = 0;
    int quiet = 0;
    forever begin
      bit busy;
      wait_sample(1);
      waited++;
      busy = gap_queue.size() > 0 || word >= 0 || start_at >= 0 || dut.split_active
             || dut.tone_done || dut.pilot_busy;
      if (!held)
        busy |= pair_ready || pilot_ready || lane_state != IDLE || pilot_state != IDLE
                || dut.data_held != 0;
      quiet = busy ? 0 : quiet + 1;
      if (quiet > 400) break;
      if (waited > 400000) begin
        check(0, {phase, ": buffer did not drain"});
        break;
      end
    end
    while (oldest_open < frames_started && (presented[oldest_open] || killed[oldest_open]))
      oldest_open++;
  endtask

  function automatic void queue_frames(int count, int gap);
    repeat (count) gap_queue.push_back(gap);
  endfunction

  int drops_before;

  initial begin
    wait (loaded);
    sample_reset_cycles = 20;
    tone_reset_request  = 15;
    wait_sample(40);

    // normal spacing
    measure = 1;
    queue_frames(24, 8);
    drain("normal");

    // bursts at the shortest spacing and long gaps
    for (int i = 0; i < 30; i++) begin
      int pick;
      pick = $urandom_range(0, 9);
      gap_queue.push_back(pick < 5 ? 7 : pick < 7 ? 8 : pick < 9 ? 12 : 3000 + $urandom_range(0, 2000));
    end
    drain("bursts");
    measure = 0;
    $display("split_tb: latency to pair_ready %.1f to %.1f ns, to pilot_ready %.1f to %.1f ns",
             pair_min, pair_max, pilot_min, pilot_max);
    check(pair_min > 264 * 10.0 + 2 * 40.0 / 3.0 - 1.0 && pair_max < 264 * 10.0 + 3 * 40.0 / 3.0 + 1.0,
          "latency to pair_ready within 264 T_s + 2 to 3 T_t");
    check(pilot_min > 40 * 10.0 + 2 * 40.0 / 3.0 - 1.0 && pilot_max < 40 * 10.0 + 3 * 40.0 / 3.0 + 1.0,
          "latency to pilot_ready within 40 T_s + 2 to 3 T_t");

    // fast ADC clock, slow tone clock, shortest spacing
    drift      = 0;
    sample_ppm = 100.0;
    tone_ppm   = -100.0;
    queue_frames(60, 7);
    drain("budget");
    check(pair_drops == 0 && !overflow, "no pair dropped at +100 / -100 ppm and 263-cycle spacing");
    drift = 1;

    // sample domain reset in mid-traffic
    queue_frames(10, 8);
    wait (frames_started >= oldest_open + 4 && lane_state == PASS && lane_col > 40);
    probe_on_release = 1;
    pilot_probe_on_release = 1;
    start_on_release = 1;
    sample_reset_cycles = 23;
    wait (probes == 1 && pilot_probes == 1);
    @(posedge tone_clk);
    @(posedge tone_clk);
    check(dut.data_count == 0 && dut.pilot_count == 0 && !pair_ready && !pilot_ready,
          "sample reset: free pulses in the first cycle after it are ignored");
    queue_frames(6, 8);
    drain("sample reset");
    check(released_frame >= 0 && presented[released_frame] && pilot_presented[released_frame],
          "sample reset: frame started in the first cycle after it is delivered");
    check(aborts == 1, $sformatf("sample reset: lanes saw the held pair withdrawn (%0d)", aborts));
    check(pair_drops == 0 && !overflow, "sample reset: counters clear, no drop");

    // tone domain reset in mid-traffic
    queue_frames(10, 8);
    wait (frames_started >= oldest_open + 4 && lane_state == PASS && lane_col > 20);
    pause = 1;
    wait (word < 0);
    released_frame = -1;
    probe_on_release = 1;
    pilot_probe_on_release = 1;
    probe_on_tone_end = 1;
    pilot_probe_on_tone_end = 1;
    start_on_buffer_release = 1;
    tone_reset_request = 17;
    wait (probes == 3 && pilot_probes == 3 && released_frame >= 0);
    pause = 0;
    @(posedge tone_clk);
    @(posedge tone_clk);
    check(dut.data_count == 0 && dut.pilot_count == 0 && !pair_ready && !pilot_ready,
          "tone reset: accesses in the first cycle after it are ignored");
    queue_frames(6, 8);
    drain("tone reset");
    check(released_frame >= 0 && presented[released_frame],
          $sformatf("tone reset: frame %0d started as the sample side leaves reset is delivered",
                    released_frame));

    // tone reset while the sample clock is stopped
    queue_frames(10, 8);
    wait (frames_started >= oldest_open + 4 && lane_state == PASS);
    sample_stop = 1;
    wait_tone(5);
    tone_reset_request = 3;
    wait_tone(10);
    watch_ready = 1;
    wait_tone(300);
    check(dut.buffer_rst_t && !pair_ready && !pilot_ready && !ready_seen,
          "tone reset with the sample clock stopped: the tone side waits in reset, no pair shown");
    watch_ready = 0;
    sample_stop = 0;
    drain("stopped clock");
    check(presented[frames_started - 1], "stopped clock: traffic resumes when the clock returns");

    // the same with the tone counts at zero, so that the tone side may clear
    // at once but must still wait for the sample side
    stall       = 1;
    pilot_stall = 1;
    sample_reset_cycles = 3;
    wait_sample(80);
    queue_frames(1, 8);
    wait (pair_ready && pilot_ready);
    sample_stop = 1;
    wait_tone(5);
    tone_reset_request = 3;
    wait_tone(10);
    ready_seen  = 0;
    watch_ready = 1;
    wait_tone(300);
    check(dut.buffer_rst_t && !ready_seen,
          "tone reset with the sample clock stopped and no pair freed: no pair shown");
    watch_ready = 0;
    sample_stop = 0;
    stall       = 0;
    pilot_stall = 0;
    queue_frames(3, 8);
    drain("stopped clock, counts at zero");
    check(presented[frames_started - 1], "stopped clock, counts at zero: traffic resumes");

    // short resets back to back, the second as the tone side leaves the first
    queue_frames(8, 8);
    wait (frames_started >= oldest_open + 3 && lane_state == PASS);
    sample_reset_cycles = 2;
    wait (release_now());
    tone_reset_request = 1;
    queue_frames(4, 8);
    drain("back-to-back resets");
    check(presented[frames_started - 1] && pilot_presented[frames_started - 1],
          "back-to-back resets: traffic resumes");

    // short resets of either or both domains at random points
    for (int i = 0; i < 40; i++) begin
      int kind;
      queue_frames(2, $urandom_range(7, 12));
      wait_sample($urandom_range(0, 700));
      kind = $urandom_range(0, 2);
      if (kind != 1) sample_reset_cycles = $urandom_range(1, 6);
      if (kind == 2) wait_sample($urandom_range(0, 12));
      if (kind != 0) tone_reset_request = $urandom_range(1, 6);
      if ($urandom_range(0, 1) == 1) begin
        wait_sample($urandom_range(1, 40));
        if ($urandom_range(0, 1) == 1) sample_reset_cycles = $urandom_range(1, 3);
        else                           tone_reset_request  = $urandom_range(1, 3);
      end
    end
    queue_frames(6, 8);
    drain("reset stress");
    check(presented[frames_started - 1] && pilot_presented[frames_started - 1],
          "random resets: no deadlock, traffic resumes");

    // lanes stall, the buffer fills and pairs are dropped
    check(pair_drops == 0 && !overflow, "no drop before the stall");
    drops_before = frames_started;
    stall = 1;
    queue_frames(8, 8);
    drain("stall", 1);
    check(overflow && pair_drops == 5,
          $sformatf("stall: 8 pairs sent, 3 held, %0d dropped and flagged", pair_drops));
    stall = 0;
    drain("stall release");
    begin
      int held = 0;
      for (int f = drops_before; f < frames_started; f++) held += presented[f];
      check(held == 3, $sformatf("stall: the %0d held pairs are read after the stall", held));
    end

    // pilot estimate stalls, the lanes free their pairs but the slots stay held
    drops_before = frames_started;
    pilot_stall = 1;
    queue_frames(8, 8);
    drain("pilot stall", 1);
    check(pair_drops == 10, $sformatf("pilot stall: 5 more pairs dropped (%0d)", pair_drops));
    pilot_stall = 0;
    drain("pilot stall release");
    begin
      int held = 0;
      for (int f = drops_before; f < frames_started; f++) held += pilot_presented[f];
      check(held == 3, $sformatf("pilot stall: the %0d held pilot pairs are read after it", held));
    end

    // recovery after overflow
    queue_frames(6, 8);
    drain("recovery");

    // With three pairs held, one pair is freed so that its count reaches
    // the sample side close to the end of the next frame, one sample cycle
    // later in each round.
    stall = 1;
    for (int delay = 8; delay <= 32; delay++) begin
      int started;
      while (3'(dut.alloc_count - dut.data_freed_s) < 3'd3) begin
        queue_frames(1, 8);
        drain("free at a frame end, fill", 1);
      end
      started = frames_started;
      queue_frames(1, 8);
      wait (frames_started > started);
      wait_sample(delay);
      release_one = 1;
      wait (!release_one);
      wait (lane_state == IDLE);
      drain("free at a frame end", 1);
    end
    stall = 0;
    drain("free at a frame end, release");
    check(frees_at_end[0] > 0 && frees_at_end[1] > 0,
          $sformatf("a free reached the sample side in the cycle of a full frame end (%0d) and the cycle before (%0d)",
                    frees_at_end[0], frees_at_end[1]));
    $display("split_tb: frees at a full frame end %0d, a cycle before %0d", frees_at_end[0], frees_at_end[1]);

    // a frame broken off after 100 words is dropped, the next is not
    cut_at = 100;
    queue_frames(3, 8);
    drain("broken frame");
    check(cut_frame >= 0 && !presented[cut_frame] && !pilot_presented[cut_frame]
          && presented[cut_frame + 1] && presented[cut_frame + 2],
          "a frame with a gap is dropped and the frames after it are read");

    // accounting
    begin
      int lost = 0;
      int missing_pilots = 0;
      for (int f = 0; f < frames_started; f++) begin
        if (!presented[f] && !killed[f]) lost++;
        if (presented[f] && !pilot_presented[f]) missing_pilots++;
      end
      check(lost == int'(pair_drops),
            $sformatf("every pair is read, killed by a reset or counted as dropped (%0d, %0d)",
                      lost, pair_drops));
      check(missing_pilots == 0, "every pair read by the lanes had its pilots read first");
    end
    // a drop decision followed by sample_rst in the next cycle
    sample_reset_cycles = 3;
    drain("reset before a drop at a reset");
    stall = 1;
    while (3'(dut.alloc_count - dut.data_freed_s) < 3'd3) begin
      queue_frames(1, 8);
      drain("drop at a reset, fill", 1);
    end
    check(!overflow && pair_drops == 0, "drop at a reset: no drop flagged before it");
    reset_after_drop = 1;
    queue_frames(1, 8);
    wait (!reset_after_drop);
    wait_sample(40);
    stall = 0;
    drain("drop at a reset");
    check(drops_at_reset == 1 && drops_unflagged == 0,
          $sformatf("every drop decision sets overflow, also with sample_rst in the next cycle (%0d of %0d unflagged, %0d at a reset)",
                    drops_unflagged, drop_decisions, drops_at_reset));

    check(room_checks > 0, $sformatf("registered room compared at %0d frame ends", room_checks));
    check(monitor_errors == 0, $sformatf("monitors (%0d violations)", monitor_errors));

    $display("split_tb: %0d frames, %0d pairs read, %0d withdrawn, drops %0d, room checked at %0d frame ends",
             frames_started, pairs_read, aborts, pair_drops, room_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish(0);
  end

  initial begin
    #(TIMEOUT_US * 1000.0);
    $display("FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
