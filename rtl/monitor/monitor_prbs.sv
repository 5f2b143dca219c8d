// ==========================================================================
// monitor_prbs.sv  PRBS-31 payload checker and error counters
// ==========================================================================

module monitor_prbs
  import dmt_pkg::*;
  import gray_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // decisions
  input  logic               dec_start,
  input  logic [TAG_W-1:0]   dec_tag,
  input  logic               dec_table_ready,
  input  logic [LANES-1:0]   dec_valid,
  input  logic [LANES*3-1:0] dec_bits,
  input  logic [LANES*3-1:0] dec_li,
  input  logic [LANES*3-1:0] dec_lq,
  input  logic               dec_end,

  input  logic               clear,

  output logic               locked,
  output logic [47:0]        bit_count,
  output logic [31:0]        error_count,
  output logic [15:0]        sync_count
);

  // --------------------------------------------------------------------------
  // Pass admission
  // --------------------------------------------------------------------------
  // A pass is checked only when its tag shows lock, its table was ready and
  // its number follows the previous pass. Any other pass breaks the bit
  // stream, so the checker drops it and searches again.
  tag_t        tag;
  logic        active, pass_ok, seen;
  logic [31:0] next_number;
  logic        start_ok;

  assign tag      = dec_tag;
  assign start_ok = tag.lock && dec_table_ready && (!seen || tag.number == next_number);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      seen   <= 1'b0;
    end else if (dec_start) begin
      active      <= 1'b1;
      pass_ok     <= start_ok;
      seen        <= 1'b1;
      next_number <= tag.number + 32'd1;
    end else if (dec_end) begin
      active <= 1'b0;
    end
  end

  wire checking = dec_start ? start_ok : (active && pass_ok);

  // --------------------------------------------------------------------------
  // Gray bits of each tone
  // --------------------------------------------------------------------------
  logic [5:0] field1 [LANES];
  logic [2:0] length1 [LANES];
  logic       check1, restart1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] b;
      b = tone_length(dec_valid[i], dec_bits[3*i +: 3]);
      field1[i]  <= tone_field(b, dec_li[3*i +: 3], dec_lq[3*i +: 3]);
      length1[i] <= b;
    end
    check1   <= checking;
    restart1 <= dec_start && !start_ok && !rst;
  end

  // --------------------------------------------------------------------------
  // Merge the six tones in stream order
  // --------------------------------------------------------------------------
  logic [11:0] field2 [3];
  logic [3:0]  length2 [3];
  logic [23:0] field3;
  logic [11:0] field3_tail;
  logic [4:0]  length3;
  logic [3:0]  length3_tail;
  logic [35:0] field4;
  logic        restart2, restart3, restart4;

  always_ff @(posedge clk) begin
    // A pass that is not checked is emptied here, a stage after its
    // admission, to keep the tag compare off the field path.
    for (int p = 0; p < 3; p++) begin
      field2[p]  <= check1 ? merge_pair(field1[2*p], length1[2*p], field1[2*p+1]) : '0;
      length2[p] <= check1 ? length1[2*p] + length1[2*p+1] : '0;
    end

    field3       <= merge_four(field2[0], length2[0], field2[1]);
    length3      <= length2[0] + length2[1];
    field3_tail  <= field2[2];
    length3_tail <= length2[2];

    field4  <= merge_six(field3, length3, field3_tail);

    restart2 <= restart1 && !rst;
    restart3 <= restart2 && !rst;
    restart4 <= restart3 && !rst;
  end

  // --------------------------------------------------------------------------
  // Gather chunks into 64-bit entries
  // --------------------------------------------------------------------------
  // The payload runs on across passes, so bits are carried from one pass to
  // the next. A skipped pass empties the gatherer. The fill after each chunk
  // is summed a stage ahead, so the entry decision comes from a register.
  logic [63:0] held;
  logic [5:0]  fill;
  logic [6:0]  sum4;
  logic [99:0] wide;
  logic [63:0] entry5;
  logic        entry_valid5, restart5;

  assign wide = append_chunk(held, fill, field4);

  always_ff @(posedge clk) begin
    sum4 <= 7'(restart4 ? 6'd0 : sum4[5:0]) + 7'(length3) + 7'(length3_tail);
    if (rst) sum4 <= '0;
  end

  always_ff @(posedge clk) begin
    entry_valid5 <= 1'b0;
    restart5     <= restart4;
    if (rst || restart4) begin
      held <= '0;
      fill <= '0;
    end else if (sum4[6]) begin
      entry5       <= wide[99:36];
      entry_valid5 <= 1'b1;
      held         <= {wide[35:0], 28'b0};
      fill         <= sum4[5:0];
    end else begin
      held <= wide[99:36];
      fill <= sum4[5:0];
    end
    if (rst) restart5 <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  // Ones in each six-bit group of 66 bits, as full adders
  function automatic logic [32:0] count_groups(input logic [65:0] v);
    logic [32:0] counts;
    for (int g = 0; g < 11; g++) begin
      logic [5:0] x;
      logic       s1, c1, s2, c2;
      x  = v[6*g +: 6];
      s1 = x[0] ^ x[1] ^ x[2];
      c1 = (x[0] & x[1]) | (x[2] & (x[0] ^ x[1]));
      s2 = x[3] ^ x[4] ^ x[5];
      c2 = (x[3] & x[4]) | (x[5] & (x[3] ^ x[4]));
      counts[3*g +: 3] = {(c1 & c2) | ((c1 ^ c2) & s1 & s2), c1 ^ c2 ^ (s1 & s2), s1 ^ s2};
    end
    return counts;
  endfunction

  // Sums of four group counts, the last of three
  function automatic logic [14:0] sum_quads(input logic [32:0] counts);
    logic [14:0] quads;
    for (int q = 0; q < 3; q++) begin
      logic [4:0] quad;
      quad = 5'(counts[12*q +: 3]) + 5'(counts[12*q+3 +: 3]) + 5'(counts[12*q+6 +: 3]);
      if (q < 2) quad = quad + 5'(counts[12*q+9 +: 3]);
      quads[5*q +: 5] = quad;
    end
    return quads;
  endfunction

  // history holds the last 31 bits, oldest in bit 30. While searching it
  // takes the received bits, and once locked the local generator's. It has
  // no reset, because primed is cleared and history is loaded before use.
  logic [30:0] history;
  logic        primed;
  logic [94:0] received, generated;
  logic        self_fail, locking, lock_taken;
  logic [32:0] groups6;
  logic        counted6, counted7, counted8;
  logic        parity6, parity7, parity8;
  logic [14:0] quads7;
  logic [6:0]  errors8;

  // Blocks of 16 entries (1,024 bits) alternate between two error sums. A
  // block's sum is tested when the fourth entry of the next block arrives,
  // because the count of an entry reaches its sum four cycles after it.
  logic [4:0]  block_entries;
  logic        block_parity, have_previous;
  logic [10:0] block_sum [2];
  logic        block_fail, block_test;

  always_comb begin
    received  = {history, entry5};
    generated = {history, 64'b0};
    for (int j = 0; j < 64; j++)
      generated[63-j] = generated[94-j] ^ generated[91-j];
    self_fail = |(entry5 ^ received[94:31] ^ received[91:28]);
    locking   = entry_valid5 && !restart5 && !locked && primed && !self_fail;

    block_test = locked && have_previous && block_entries == 5'd3;
    block_fail = block_test && block_sum[!block_parity] > 11'd128;
  end

  always_ff @(posedge clk) begin
    counted6  <= 1'b0;
    groups6   <= count_groups({2'b00, entry5 ^ generated[63:0]});
    counted7  <= counted6;
    parity7   <= parity6;
    quads7    <= sum_quads(groups6);
    counted8  <= counted7;
    parity8   <= parity7;
    errors8   <= 7'(quads7[4:0]) + 7'(quads7[9:5]) + 7'(quads7[14:10]);

    if (counted8) block_sum[parity8] <= block_sum[parity8] + 11'(errors8);

    if (restart5) begin
      locked <= 1'b0;
      primed <= 1'b0;
    end else if (entry_valid5) begin
      if (locked && !block_fail) begin
        history  <= generated[30:0];
        counted6 <= 1'b1;
        if (block_entries[4]) begin
          block_entries <= 5'd1;
          block_parity  <= !block_parity;
          have_previous <= 1'b1;
          parity6       <= !block_parity;
        end else begin
          block_entries <= block_entries + 5'd1;
          parity6       <= block_parity;
        end
        if (block_test) begin
          block_sum[!block_parity] <= '0;
          have_previous            <= 1'b0;
        end
      end else begin
        history <= entry5[30:0];
        primed  <= 1'b1;
        if (locked) locked <= 1'b0;
        if (locking) begin
          locked        <= 1'b1;
          block_entries <= '0;
          block_parity  <= 1'b0;
          have_previous <= 1'b0;
          block_sum[0]  <= '0;
          block_sum[1]  <= '0;
        end
      end
    end

    // The count of a clearing cycle keeps its own increment, so a sample
    // and clear in traffic loses nothing.
    bit_count   <= (clear ? 48'd0 : bit_count) + (counted8 ? 48'd64 : 48'd0);
    error_count <= (clear ? 32'd0 : error_count) + (counted8 ? 32'(errors8) : 32'd0);
    lock_taken  <= locking;
    sync_count  <= (clear ? 16'd0 : sync_count) + 16'(lock_taken);

    if (rst) begin
      locked      <= 1'b0;
      primed      <= 1'b0;
      counted6    <= 1'b0;
      counted7    <= 1'b0;
      counted8    <= 1'b0;
      lock_taken  <= 1'b0;
      bit_count   <= '0;
      error_count <= '0;
      sync_count  <= '0;
    end
  end

endmodule
