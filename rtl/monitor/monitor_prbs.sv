// ==========================================================================
// monitor_prbs.sv  PRBS-31 payload checker and error counters
// ==========================================================================

module monitor_prbs
  import dmt_pkg::*;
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

  localparam int LOCK_RUN = 64;

  // --------------------------------------------------------------------------
  // Pass admission
  // --------------------------------------------------------------------------
  // A pass is checked only when its tag shows lock, its table was ready and
  // its number follows the previous pass. Any other pass breaks the bit
  // stream, so the checker drops it and searches again.
  tag_t        tag;
  logic        active, pass_ok, seen;
  logic [31:0] last_number;
  logic        start_ok;

  assign tag      = dec_tag;
  assign start_ok = tag.lock && dec_table_ready && (!seen || tag.number == last_number + 32'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      seen   <= 1'b0;
    end else if (dec_start) begin
      active      <= 1'b1;
      pass_ok     <= start_ok;
      seen        <= 1'b1;
      last_number <= tag.number;
    end else if (dec_end) begin
      active <= 1'b0;
    end
  end

  wire checking = dec_start ? start_ok : (active && pass_ok);

  // --------------------------------------------------------------------------
  // Gray bits of each tone, left aligned in 6 bits
  // --------------------------------------------------------------------------
  function automatic logic [5:0] tone_field(input logic [2:0] b,
                                            input logic [2:0] li,
                                            input logic [2:0] lq);
    logic [2:0] gi, gq;
    gi = li ^ (li >> 1);
    gq = lq ^ (lq >> 1);
    case (b)
      3'd1:    return {gi[0], 5'b0};
      3'd2:    return {gi[0], gq[0], 4'b0};
      3'd3:    return {gi[1:0], gq[0], 3'b0};
      3'd4:    return {gi[1:0], gq[1:0], 2'b0};
      3'd5:    return {gi[2:0], gq[1:0], 1'b0};
      3'd6:    return {gi[2:0], gq[2:0]};
      default: return 6'b0;
    endcase
  endfunction

  logic [5:0] field1 [LANES];
  logic [2:0] length1 [LANES];
  logic       start1, end1, restart1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] b;
      b = dec_bits[3*i +: 3];
      if (!dec_valid[i] || b == 3'd7 || !checking) b = 3'd0;
      field1[i]  <= tone_field(b, dec_li[3*i +: 3], dec_lq[3*i +: 3]);
      length1[i] <= b;
    end
    start1   <= dec_start && start_ok;
    end1     <= dec_end && checking;
    restart1 <= dec_start && !start_ok;
    if (rst) begin
      start1   <= 1'b0;
      end1     <= 1'b0;
      restart1 <= 1'b0;
    end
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
  logic [5:0]  length4;
  logic        start2, end2, restart2;
  logic        start3, end3, restart3;
  logic        start4, end4, restart4;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      field2[p]  <= {field1[2*p], 6'b0} | ({field1[2*p+1], 6'b0} >> length1[2*p]);
      length2[p] <= length1[2*p] + length1[2*p+1];
    end

    field3       <= {field2[0], 12'b0} | ({field2[1], 12'b0} >> length2[0]);
    length3      <= length2[0] + length2[1];
    field3_tail  <= field2[2];
    length3_tail <= length2[2];

    field4  <= {field3, 12'b0} | ({field3_tail, 24'b0} >> length3);
    length4 <= length3 + 5'(length3_tail);

    {start2, end2, restart2} <= {start1, end1, restart1};
    {start3, end3, restart3} <= {start2, end2, restart2};
    {start4, end4, restart4} <= {start3, end3, restart3};
    if (rst) begin
      {start2, end2, restart2} <= '0;
      {start3, end3, restart3} <= '0;
      {start4, end4, restart4} <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  // history holds the last 31 bits, oldest in bit 30. While searching it
  // takes the received bits, and once locked the local generator's.
  logic [30:0] history;
  logic [5:0]  fill;
  logic [6:0]  run;
  logic [11:0] pass_bits, pass_errors;

  // Ones in 36 bits, six full-adder groups and a short sum
  function automatic logic [5:0] count_ones(input logic [35:0] v);
    logic [5:0] total;
    total = '0;
    for (int g = 0; g < 6; g++) begin
      logic [5:0] x;
      logic       s1, c1, s2, c2;
      x  = v[6*g +: 6];
      s1 = x[0] ^ x[1] ^ x[2];
      c1 = (x[0] & x[1]) | (x[2] & (x[0] ^ x[1]));
      s2 = x[3] ^ x[4] ^ x[5];
      c2 = (x[3] & x[4]) | (x[5] & (x[3] ^ x[4]));
      total = total + {3'd0, (c1 & c2) | ((c1 ^ c2) & s1 & s2), c1 ^ c2 ^ (s1 & s2), s1 ^ s2};
    end
    return total;
  endfunction

  logic [66:0] received, generated;
  logic [35:0] in_chunk, self_check, own_error, next_bits;
  logic [5:0]  self_count, error_total, unchecked;
  logic        self_fail;
  logic [66:0] shifted;
  logic [12:0] total_bits, total_errors;

  always_comb begin
    received  = {history, field4};
    generated = {history, 36'b0};
    for (int j = 0; j < 36; j++)
      generated[35-j] = generated[66-j] ^ generated[63-j];

    // Bit j of the chunk is checked once 31 received bits precede it.
    unchecked = 6'd31 - fill;
    for (int j = 0; j < 36; j++) begin
      in_chunk[35-j]   = 6'(j) < length4;
      self_check[35-j] = in_chunk[35-j] && 6'(j) >= unchecked;
      own_error[35-j]  = in_chunk[35-j] && (field4[35-j] ^ generated[35-j]);
    end
    self_count  = (length4 > unchecked) ? length4 - unchecked : 6'd0;
    error_total = count_ones(own_error);
    self_fail = |(self_check & (received[35:0] ^ received[66:31] ^ received[63:28]));

    next_bits = locked ? generated[35:0] : field4;
    shifted   = {history, next_bits} >> (6'd36 - length4);

    total_bits   = 13'(pass_bits) + 13'(length4);
    total_errors = 13'(pass_errors) + 13'(error_total);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked      <= 1'b0;
      history     <= '0;
      fill        <= '0;
      run         <= '0;
      pass_bits   <= '0;
      pass_errors <= '0;
      bit_count   <= '0;
      error_count <= '0;
      sync_count  <= '0;
    end else begin
      history <= shifted[30:0];

      if (locked) begin
        bit_count   <= bit_count + 48'(length4);
        error_count <= error_count + 32'(error_total);
        pass_bits   <= start4 ? 12'(length4) : total_bits[11:0];
        pass_errors <= start4 ? 12'(error_total) : total_errors[11:0];

        // A pass with more than one error in eight bits means the stream
        // has moved under the generator.
        if (end4 && 16'(total_errors) * 16'd8 > 16'(total_bits)) begin
          locked <= 1'b0;
          fill   <= '0;
          run    <= '0;
        end
      end else begin
        fill <= (7'(fill) + 7'(length4) > 7'd31) ? 6'd31 : fill + length4;
        if (self_fail)
          run <= '0;
        else if (run + 7'(self_count) >= 7'(LOCK_RUN)) begin
          run         <= '0;
          locked      <= 1'b1;
          pass_bits   <= '0;
          pass_errors <= '0;
          sync_count  <= sync_count + 16'd1;
        end else
          run <= run + 7'(self_count);
      end

      if (restart4) begin
        locked <= 1'b0;
        fill   <= '0;
        run    <= '0;
      end

      if (clear) begin
        bit_count   <= '0;
        error_count <= '0;
        sync_count  <= '0;
      end
    end
  end

endmodule
