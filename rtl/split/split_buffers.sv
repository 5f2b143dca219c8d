// ==========================================================================
// split_buffers.sv  Two-real split, tone buffer and pilot buffer
// ==========================================================================

module split_buffers
  import dmt_pkg::*;
(
  input  logic                         sample_clk,
  // Each reset also reaches the far side of the buffer through an
  // asynchronous assertion.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         sample_rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                         bin_valid,
  input  logic                         bin_first,
  input  logic [7:0]                   bin_k1,
  input  logic [3:0][BIN_W-1:0]        bin_re,
  input  logic [3:0][BIN_W-1:0]        bin_im,
  input  tag_t                         bin_tag_a,
  input  tag_t                         bin_tag_b,

  output logic [15:0]                  pair_drops,
  output logic                         overflow,
  output logic                         pair_dropped,

  input  logic                         tone_clk,
  input  logic                         tone_rst,

  output logic                         pair_ready,
  output tag_t                         pair_tag_a,
  output tag_t                         pair_tag_b,
  input  logic                         rd_en,
  input  logic                         rd_sym,
  input  logic [6:0]                   rd_col,
  output logic [LANES-1:0][BIN_W-1:0]  rd_re,
  output logic [LANES-1:0][BIN_W-1:0]  rd_im,
  input  logic                         pair_free,

  output logic                         pilot_ready,
  output tag_t                         pilot_tag_a,
  output tag_t                         pilot_tag_b,
  input  logic                         pilot_rd_en,
  input  logic                         pilot_rd_sym,
  input  logic [3:0]                   pilot_rd_idx,
  output logic [BIN_W-1:0]             pilot_re,
  output logic [BIN_W-1:0]             pilot_im,
  input  logic                         pilot_free
);

  localparam int SLOTS   = 3;
  localparam int COUNT_W = 3;
  localparam int CBIN_W  = 2 * BIN_W;

  typedef logic [CBIN_W-1:0] cbin_t;

  typedef struct packed {
    logic [LANES-1:0] lane_low;
    logic [6:0]       col_low;
    logic [LANES-1:0] lane_high;
    logic [6:0]       col_high;
  } place_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic       pilot;
    logic [2:0] pilot_index;
    logic [1:0] slot;
  } step_t;

  // ==========================================================================
  // Buffer reset
  // ==========================================================================
  logic buffer_rst_s;
  logic buffer_rst_t;
  logic count_rst_s;
  logic count_rst_t;
  logic busy_s;
  logic busy_t;
  logic clear_s;
  logic clear_t;
  logic zero_s;
  logic zero_t;

  split_reset sample_side (
    .clk         (sample_clk),
    .own_rst     (sample_rst),
    .far_rst     (tone_rst),
    .far_busy    (busy_t),
    .far_clear   (clear_t),
    .counts_zero (zero_s),
    .busy        (busy_s),
    .clear       (clear_s),
    .logic_rst   (buffer_rst_s),
    .count_rst   (count_rst_s)
  );

  split_reset tone_side (
    .clk         (tone_clk),
    .own_rst     (tone_rst),
    .far_rst     (sample_rst),
    .far_busy    (busy_s),
    .far_clear   (clear_s),
    .counts_zero (zero_t),
    .busy        (busy_t),
    .clear       (clear_t),
    .logic_rst   (buffer_rst_t),
    .count_rst   (count_rst_t)
  );

  // ==========================================================================
  // Frame capture
  // ==========================================================================
  logic            in_valid;
  logic            in_first;
  logic [7:0]      in_k1;
  cbin_t [3:0]     in_bin;
  logic            in_take;
  logic [7:0]      in_position;
  logic            frame_active;
  logic [7:0]      frame_words;
  logic            frame_done;
  logic            write_half;
  tag_t            frame_tag_a;
  tag_t            frame_tag_b;

  always_ff @(posedge sample_clk) begin
    in_valid <= bin_valid;
    in_first <= bin_first;
    in_k1    <= bin_k1;
    for (int q = 0; q < 4; q++)
      in_bin[q] <= {bin_im[q], bin_re[q]};

    if (bin_valid && bin_first) begin
      frame_tag_a <= bin_tag_a;
      frame_tag_b <= bin_tag_b;
    end
  end

  assign in_take     = in_valid && (in_first || frame_active) && !buffer_rst_s;
  assign in_position = in_first ? 8'd0 : frame_words;

  // A gap inside a frame abandons it, and the next first word restarts the
  // same half.
  always_ff @(posedge sample_clk) begin
    frame_done <= 1'b0;
    if (buffer_rst_s) begin
      frame_active <= 1'b0;
      frame_words  <= '0;
      write_half   <= 1'b0;
    end else if (in_take) begin
      frame_words  <= in_position + 8'd1;
      frame_active <= in_position != 8'd255;
      if (in_position == 8'd255) begin
        frame_done <= 1'b1;
        write_half <= ~write_half;
      end
    end else begin
      frame_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================
  logic [COUNT_W-1:0] alloc_count;
  logic [1:0]         alloc_slot;
  logic [COUNT_W-1:0] data_freed_s;
  logic [COUNT_W-1:0] pilot_freed_s;
  logic [COUNT_W-1:0] data_held;
  logic [COUNT_W-1:0] pilot_held;
  logic               room;
  logic               split_start;
  logic               split_drop;
  logic               drop_seen;
  tag_t [SLOTS-1:0]   slot_tag_a;
  tag_t [SLOTS-1:0]   slot_tag_b;

  assign data_held   = alloc_count - data_freed_s;
  assign pilot_held  = alloc_count - pilot_freed_s;
  assign split_start = frame_done && room && !buffer_rst_s;
  assign split_drop  = frame_done && !room && !buffer_rst_s;

  // Room is registered a cycle ahead of frame_done, so the freed counts
  // reach it one cycle later than before, which can only delay a slot's
  // reuse. alloc_count moves only on a split start, and frame_done never
  // follows another frame_done or a count reset in the next cycle, so at
  // frame_done room matches the present alloc_count. The unit testbench
  // checks this at every frame_done.
  always_ff @(posedge sample_clk) begin
    room <= data_held < COUNT_W'(SLOTS) && pilot_held < COUNT_W'(SLOTS);
  end

  always_ff @(posedge sample_clk) begin
    if (count_rst_s) begin
      alloc_count <= '0;
      alloc_slot  <= '0;
    end else if (split_start) begin
      alloc_count <= alloc_count + 1'b1;
      alloc_slot  <= alloc_slot == 2'(SLOTS - 1) ? 2'd0 : alloc_slot + 2'd1;
    end
  end

  // Slot tags stay in flip-flops. As distributed RAM their path into the
  // tone domain would start at the write clock, which the timing report does
  // not cover.
  always_ff @(posedge sample_clk) begin
    if (split_start) begin
      slot_tag_a[alloc_slot] <= frame_tag_a;
      slot_tag_b[alloc_slot] <= frame_tag_b;
    end
  end

  // Drop status. The count takes the registered drop, to keep the reset copy
  // and the drop decision off its carry chain. overflow takes the drop at
  // once, so a reset in the next cycle cannot hide it, and pair_dropped
  // carries each drop to the host as an event.
  always_ff @(posedge sample_clk) begin
    drop_seen <= split_drop;

    if (sample_rst) begin
      pair_drops <= '0;
      overflow   <= 1'b0;
    end else begin
      if (split_drop) overflow <= 1'b1;
      if (drop_seen && pair_drops != '1) pair_drops <= pair_drops + 16'd1;
    end
  end

  assign pair_dropped = drop_seen;

  // ==========================================================================
  // Split schedule
  // ==========================================================================
  // Step n handles tones u and 256 + u. The bit order puts the pilot steps
  // (u = 16 + 32 j) at n = 4 j, so the pilot buffer takes one value a cycle.
  // The division by 6 is a multiplication by 171 / 1024, exact for u < 256.
  // Shifts and adds keep it out of the multipliers, and a table would be
  // mapped to a block RAM.
  function automatic logic [6:0] column_of(input logic [7:0] tone);
    logic [17:0] wide;
    logic [17:0] scaled;
    wide   = 18'(tone);
    scaled = (wide << 7) + (wide << 5) + (wide << 3) + (wide << 1) + wide;
    return 7'(scaled >> 10);
  endfunction

  function automatic logic [2:0] lane_of(input logic [7:0] tone, input logic [6:0] column);
    logic [7:0] wide;
    wide = 8'(column);
    return 3'(tone - (wide << 2) - (wide << 1));
  endfunction

  function automatic place_t place_of(input logic [2:0] lane, input logic [6:0] column);
    logic   carry;
    place_t place;
    carry           = lane >= 3'd2;
    place.lane_low  = LANES'(1) << lane;
    place.col_low   = column;
    place.lane_high = LANES'(1) << (carry ? lane - 3'd2 : lane + 3'd4);
    place.col_high  = column + (carry ? 7'd43 : 7'd42);
    return place;
  endfunction

  logic        split_active;
  logic [7:0]  split_step;
  logic        read_half;
  logic [1:0]  split_slot;
  logic [7:0]  tone_low;
  logic [7:0]  mirror_low;
  step_t       step0;
  step_t       step1;
  step_t       step2;
  step_t       step3;
  logic        zero1;
  logic        zero2;
  logic [7:0]  tone1;
  logic [6:0]  column1;
  logic [6:0]  column2;
  logic [2:0]  lane2;
  place_t      place3;

  always_ff @(posedge sample_clk) begin
    if (buffer_rst_s) begin
      split_active <= 1'b0;
      split_step   <= '0;
    end else if (split_start) begin
      split_active <= 1'b1;
      split_step   <= '0;
      read_half    <= ~write_half;
      split_slot   <= alloc_slot;
    end else if (split_active) begin
      split_step   <= split_step + 8'd1;
      split_active <= split_step != 8'd255;
    end
  end

  assign tone_low   = {split_step[4:2], {split_step[7:5], split_step[1:0]} ^ 5'b10000};
  assign mirror_low = 8'd0 - tone_low;

  always_comb begin
    step0.valid       = split_active;
    step0.last        = split_step == 8'd255;
    step0.pilot       = split_step[7:5] == 3'd0 && split_step[1:0] == 2'd0;
    step0.pilot_index = split_step[4:2];
    step0.slot        = split_slot;
  end

  always_ff @(posedge sample_clk) begin
    if (buffer_rst_s) begin
      step1.valid <= 1'b0;
      step2.valid <= 1'b0;
      step3.valid <= 1'b0;
    end else begin
      step1 <= step0;
      step2 <= step1;
      step3 <= step2;
    end
    zero1   <= tone_low == 8'd0;
    zero2   <= zero1;
    tone1   <= tone_low;
    column1 <= column_of(tone_low);
    column2 <= column1;
    lane2   <= lane_of(tone1, column1);
    place3  <= place_of(lane2, column2);
  end

  // ==========================================================================
  // Frame buffer
  // ==========================================================================
  // Bank q holds element q of both halves. Banks 0 and 1 are read at u and
  // banks 2 and 3 at -u, which gives Z(u), Z(256 + u), Z(768 - u) and
  // Z(1024 - u) in one cycle.
  wire [4*CBIN_W-1:0] frame_out;
  cbin_t [3:0] frame_bin;

  for (genvar bank = 0; bank < 4; bank++) begin : frame_bank
    wire [7:0]        address = bank < 2 ? tone_low : mirror_low;
    wire [CBIN_W-1:0] data;

    split_ram #(.DEPTH(512), .WIDTH(CBIN_W)) ram (
      .wr_clk  (sample_clk),
      .wr_en   (in_take),
      .wr_addr ({write_half, in_k1}),
      .wr_data (in_bin[bank]),
      .rd_clk  (sample_clk),
      .rd_en   (split_active),
      .rd_addr ({read_half, address}),
      .rd_data (data)
    );
    assign frame_out[bank*CBIN_W +: CBIN_W] = data;
  end

  always_ff @(posedge sample_clk) begin
    frame_bin <= frame_out;
  end

  // ==========================================================================
  // Split arithmetic
  // ==========================================================================
  // Round half up. A sum of two 16-bit values always fits after the halving,
  // but the difference 32,767 - (-32,768) would give +32,768, which is
  // clamped.
  function automatic logic [BIN_W-1:0] half_sum(input logic [BIN_W-1:0] a,
                                                input logic [BIN_W-1:0] b);
    logic [BIN_W:0] total;
    total = (BIN_W+1)'(signed'(a)) + (BIN_W+1)'(signed'(b)) + 1'b1;
    return BIN_W'(total >> 1);
  endfunction

  function automatic logic [BIN_W-1:0] half_diff(input logic [BIN_W-1:0] a,
                                                 input logic [BIN_W-1:0] b);
    logic [BIN_W+1:0] total;
    total = (BIN_W+2)'(signed'(a)) - (BIN_W+2)'(signed'(b)) + 1'b1;
    if (!total[BIN_W+1] && total[BIN_W])
      return {1'b0, {(BIN_W-1){1'b1}}};
    return BIN_W'(total >> 1);
  endfunction

  function automatic cbin_t split_a(input cbin_t p, input cbin_t q);
    return {half_diff(p[CBIN_W-1:BIN_W], q[CBIN_W-1:BIN_W]),
            half_sum (p[BIN_W-1:0],      q[BIN_W-1:0])};
  endfunction

  function automatic cbin_t split_b(input cbin_t p, input cbin_t q);
    return {half_diff(q[BIN_W-1:0],      p[BIN_W-1:0]),
            half_sum (p[CBIN_W-1:BIN_W], q[CBIN_W-1:BIN_W])};
  endfunction

  cbin_t mirror_of_low;
  cbin_t mirror_of_high;
  cbin_t xa_low;
  cbin_t xb_low;
  cbin_t xa_high;
  cbin_t xb_high;

  // At u = 0 the mirrors of bins 0 and 256 sit in banks 0 and 3.
  assign mirror_of_low  = zero2 ? frame_bin[0] : frame_bin[3];
  assign mirror_of_high = zero2 ? frame_bin[3] : frame_bin[2];

  always_ff @(posedge sample_clk) begin
    xa_low  <= split_a(frame_bin[0], mirror_of_low);
    xb_low  <= split_b(frame_bin[0], mirror_of_low);
    xa_high <= split_a(frame_bin[1], mirror_of_high);
    xb_high <= split_b(frame_bin[1], mirror_of_high);
  end

  // ==========================================================================
  // Tone buffer write
  // ==========================================================================
  logic [LANES-1:0]       bank_we;
  logic [LANES-1:0][8:0]  bank_addr;
  cbin_t [LANES-1:0]      bank_a;
  cbin_t [LANES-1:0]      bank_b;
  logic                   tone_done;
  logic [LANES-1:0]       low_lanes;
  logic [LANES-1:0]       high_lanes;

  assign low_lanes  = place3.lane_low;
  assign high_lanes = place3.lane_high;

  always_ff @(posedge sample_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_we[lane] <= step3.valid && !buffer_rst_s && (low_lanes[lane] || high_lanes[lane]);
      if (high_lanes[lane]) begin
        bank_addr[lane] <= {step3.slot, place3.col_high};
        bank_a[lane]    <= xa_high;
        bank_b[lane]    <= xb_high;
      end else begin
        bank_addr[lane] <= {step3.slot, place3.col_low};
        bank_a[lane]    <= xa_low;
        bank_b[lane]    <= xb_low;
      end
    end
    tone_done <= step3.valid && step3.last && !buffer_rst_s;
  end

  // ==========================================================================
  // Pilot buffer write
  // ==========================================================================
  // Each pilot step yields pilots j and j + 8 of both symbols. They leave
  // through a four-entry shift register, one a cycle, before the next step.
  cbin_t [3:0] pilot_data;
  logic        pilot_busy;
  logic [1:0]  pilot_phase;
  logic [2:0]  pilot_index;
  logic [1:0]  pilot_slot_s;
  logic        pilot_done;

  always_ff @(posedge sample_clk) begin
    if (buffer_rst_s) begin
      pilot_busy  <= 1'b0;
      pilot_phase <= '0;
    end else if (step3.valid && step3.pilot) begin
      pilot_busy   <= 1'b1;
      pilot_phase  <= '0;
      pilot_index  <= step3.pilot_index;
      pilot_slot_s <= step3.slot;
      pilot_data   <= {xb_high, xa_high, xb_low, xa_low};
    end else if (pilot_busy) begin
      pilot_busy  <= pilot_phase != 2'd3;
      pilot_phase <= pilot_phase + 2'd1;
      pilot_data  <= {cbin_t'(0), pilot_data[3:1]};
    end
  end

  assign pilot_done = pilot_busy && pilot_phase == 2'd3 && pilot_index == 3'd7;

  // ==========================================================================
  // Written counts
  // ==========================================================================
  // Each count steps on the clock edge that writes the last word of its part,
  // and its Gray register one edge later. A count holds while its side waits
  // in reset and is cleared only in the CLEAR state of the handshake.
  logic [COUNT_W-1:0] tone_written;
  logic [COUNT_W-1:0] pilot_written;

  always_ff @(posedge sample_clk) begin
    if (count_rst_s) begin
      tone_written  <= '0;
      pilot_written <= '0;
    end else if (!buffer_rst_s) begin
      if (tone_done)  tone_written  <= tone_written + 1'b1;
      if (pilot_done) pilot_written <= pilot_written + 1'b1;
    end
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic [COUNT_W-1:0] tone_written_t;
  logic [COUNT_W-1:0] pilot_written_t;
  logic [COUNT_W-1:0] data_count;
  logic [COUNT_W-1:0] pilot_count;

  assign zero_s = tone_written == '0 && pilot_written == '0;
  assign zero_t = data_count == '0 && pilot_count == '0;

  cdc_gray #(.WIDTH(COUNT_W)) tone_written_cross (
    .src_clk   (sample_clk),
    .src_rst   (count_rst_s),
    .src_count (tone_written),
    .dst_clk   (tone_clk),
    .dst_rst   (buffer_rst_t),
    .dst_count (tone_written_t)
  );

  cdc_gray #(.WIDTH(COUNT_W)) pilot_written_cross (
    .src_clk   (sample_clk),
    .src_rst   (count_rst_s),
    .src_count (pilot_written),
    .dst_clk   (tone_clk),
    .dst_rst   (buffer_rst_t),
    .dst_count (pilot_written_t)
  );

  cdc_gray #(.WIDTH(COUNT_W)) data_freed_cross (
    .src_clk   (tone_clk),
    .src_rst   (count_rst_t),
    .src_count (data_count),
    .dst_clk   (sample_clk),
    .dst_rst   (buffer_rst_s),
    .dst_count (data_freed_s)
  );

  cdc_gray #(.WIDTH(COUNT_W)) pilot_freed_cross (
    .src_clk   (tone_clk),
    .src_rst   (count_rst_t),
    .src_count (pilot_count),
    .dst_clk   (sample_clk),
    .dst_rst   (buffer_rst_s),
    .dst_count (pilot_freed_s)
  );

  // ==========================================================================
  // Tone buffer
  // ==========================================================================
  logic [1:0]            data_slot;
  wire [LANES*CBIN_W-1:0] tone_out_a;
  wire [LANES*CBIN_W-1:0] tone_out_b;
  logic                  read_valid;
  logic                  read_sym;

  for (genvar lane = 0; lane < LANES; lane++) begin : tone_bank
    split_ram #(.DEPTH(512), .WIDTH(CBIN_W)) ram_a (
      .wr_clk  (sample_clk),
      .wr_en   (bank_we[lane]),
      .wr_addr (bank_addr[lane]),
      .wr_data (bank_a[lane]),
      .rd_clk  (tone_clk),
      .rd_en   (rd_en),
      .rd_addr ({data_slot, rd_col}),
      .rd_data (tone_out_a[lane*CBIN_W +: CBIN_W])
    );

    split_ram #(.DEPTH(512), .WIDTH(CBIN_W)) ram_b (
      .wr_clk  (sample_clk),
      .wr_en   (bank_we[lane]),
      .wr_addr (bank_addr[lane]),
      .wr_data (bank_b[lane]),
      .rd_clk  (tone_clk),
      .rd_en   (rd_en),
      .rd_addr ({data_slot, rd_col}),
      .rd_data (tone_out_b[lane*CBIN_W +: CBIN_W])
    );
  end

  always_ff @(posedge tone_clk) begin
    read_valid <= rd_en;
    if (rd_en) read_sym <= rd_sym;
    if (read_valid) begin
      for (int lane = 0; lane < LANES; lane++)
        {rd_im[lane], rd_re[lane]} <= read_sym ? tone_out_b[lane*CBIN_W +: CBIN_W]
                                               : tone_out_a[lane*CBIN_W +: CBIN_W];
    end
  end

  // data side handshake
  always_ff @(posedge tone_clk) begin
    if (count_rst_t) begin
      data_count <= '0;
      data_slot  <= '0;
    end
    if (buffer_rst_t) begin
      pair_ready <= 1'b0;
    end else if (pair_ready) begin
      if (pair_free) begin
        pair_ready <= 1'b0;
        data_count <= data_count + 1'b1;
        data_slot  <= data_slot == 2'(SLOTS - 1) ? 2'd0 : data_slot + 2'd1;
      end
    end else if (tone_written_t != data_count) begin
      pair_ready <= 1'b1;
    end
  end

  // The tags of a slot settle long before its count is seen, and they are
  // sampled only on the edge that raises the ready flag.
  always_ff @(posedge tone_clk) begin
    if (!buffer_rst_t && !pair_ready && tone_written_t != data_count) begin
      pair_tag_a <= slot_tag_a[data_slot];
      pair_tag_b <= slot_tag_b[data_slot];
    end
  end

  // ==========================================================================
  // Pilot buffer
  // ==========================================================================
  logic [1:0] pilot_slot_t;
  cbin_t      pilot_out;
  logic       pilot_valid;

  split_ram #(.DEPTH(128), .WIDTH(CBIN_W)) pilot_ram (
    .wr_clk  (sample_clk),
    .wr_en   (pilot_busy),
    .wr_addr ({pilot_slot_s, pilot_phase[0], pilot_phase[1], pilot_index}),
    .wr_data (pilot_data[0]),
    .rd_clk  (tone_clk),
    .rd_en   (pilot_rd_en),
    .rd_addr ({pilot_slot_t, pilot_rd_sym, pilot_rd_idx}),
    .rd_data (pilot_out)
  );

  always_ff @(posedge tone_clk) begin
    pilot_valid <= pilot_rd_en;
    if (pilot_valid) {pilot_im, pilot_re} <= pilot_out;
  end

  // pilot side handshake
  always_ff @(posedge tone_clk) begin
    if (count_rst_t) begin
      pilot_count  <= '0;
      pilot_slot_t <= '0;
    end
    if (buffer_rst_t) begin
      pilot_ready <= 1'b0;
    end else if (pilot_ready) begin
      if (pilot_free) begin
        pilot_ready  <= 1'b0;
        pilot_count  <= pilot_count + 1'b1;
        pilot_slot_t <= pilot_slot_t == 2'(SLOTS - 1) ? 2'd0 : pilot_slot_t + 2'd1;
      end
    end else if (pilot_written_t != pilot_count) begin
      pilot_ready <= 1'b1;
    end
  end

  always_ff @(posedge tone_clk) begin
    if (!buffer_rst_t && !pilot_ready && pilot_written_t != pilot_count) begin
      pilot_tag_a <= slot_tag_a[pilot_slot_t];
      pilot_tag_b <= slot_tag_b[pilot_slot_t];
    end
  end

endmodule
