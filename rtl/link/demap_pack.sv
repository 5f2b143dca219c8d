// ==========================================================================
// demap_pack.sv  Gray demapper and two-word payload packer
// ==========================================================================

module demap_pack
  import dmt_pkg::*;
  import gray_pkg::*;
#(
  parameter int FREE_MIN = 49
) (
  input  logic             clk,
  input  logic             rst,

  // decisions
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

  // frame FIFO, one 64-bit entry holds two payload words
  input  logic [8:0]       entry_free,
  output logic             entry_write,
  output logic [63:0]      entry_data,

  // descriptor FIFO
  input  logic [4:0]       desc_free,
  output logic             desc_write,
  output logic [45:0]      desc_data,

  output logic             dropped
);

  // ------------------------------------------------------------------------
  // Tone fields
  // ------------------------------------------------------------------------
  logic [5:0] field1 [6];
  logic [2:0] len1   [6];
  logic       start1, end1, active;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      logic [2:0] b;
      b = tone_length(dec_valid[i], dec_bits[3*i +: 3]);
      field1[i] <= tone_field(b, dec_li[3*i +: 3], dec_lq[3*i +: 3]);
      len1[i]   <= b;
      if (rst || !(active || dec_start)) len1[i] <= 3'd0;
    end
    start1 <= dec_start && !rst;
    end1   <= dec_end && active && !rst;
    if (rst || dec_end)
      active <= 1'b0;
    else if (dec_start)
      active <= 1'b1;
  end

  // pass fields kept for the descriptor
  logic [45:0] info_start, info_end;

  always_ff @(posedge clk) begin
    if (dec_start)
      info_start <= {dec_tag[TAG_W-6 -: 32], dec_tag[7:4], dec_table,
                     dec_table_ready, dec_tag[0], 7'd0};
    if (dec_end)
      info_end <= info_start;
  end

  // ------------------------------------------------------------------------
  // Merge lanes in pairs, then quads, then all six
  // ------------------------------------------------------------------------
  logic [11:0] field2 [3];
  logic [3:0]  len2   [3];
  logic        start2, end2;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      field2[p] <= merge_pair(field1[2*p], len1[2*p], field1[2*p+1]);
      len2[p]   <= len1[2*p] + len1[2*p+1];
    end
    start2 <= start1 && !rst;
    end2   <= end1 && !rst;
  end

  logic [23:0] field3;
  logic [11:0] field3_tail;
  logic [4:0]  len3;
  logic [3:0]  len3_tail;
  logic        start3, end3;

  always_ff @(posedge clk) begin
    field3      <= merge_four(field2[0], len2[0], field2[1]);
    len3        <= len2[0] + len2[1];
    field3_tail <= field2[2];
    len3_tail   <= len2[2];
    start3      <= start2 && !rst;
    end3        <= end2 && !rst;
  end

  logic [35:0] field4;
  logic [5:0]  len4;
  logic        start4, end4;

  always_ff @(posedge clk) begin
    field4 <= merge_six(field3, len3, field3_tail);
    len4   <= len3 + 5'(len3_tail);
    start4 <= start3 && !rst;
    end4   <= end3 && !rst;
  end

  // ------------------------------------------------------------------------
  // Accumulate into 64-bit entries
  // ------------------------------------------------------------------------
  logic [63:0] acc;
  logic [5:0]  fill;
  logic [11:0] total;
  logic        admit;
  logic [63:0] tail;
  logic        tail_due;
  logic [99:0] wide;
  logic [6:0]  sum;
  logic [11:0] total_next;
  logic        keep;

  assign wide       = append_chunk(acc, fill, field4);
  assign sum        = fill + len4;
  assign total_next = (start4 ? 12'd0 : total) + 12'(len4);

  // A pass is admitted whole or dropped whole. Free space only grows while
  // the pass is written, so one check at its start is enough. The room flag
  // is a cycle old and misses the tail write, so FREE_MIN is two entries
  // above the 47 of a full pass.
  logic room;

  always_ff @(posedge clk)
    room <= entry_free >= 9'(FREE_MIN) && desc_free >= 5'd2;

  assign keep = start4 ? room : admit;

  always_ff @(posedge clk) begin
    entry_write <= 1'b0;
    desc_write  <= 1'b0;
    dropped     <= 1'b0;

    // tail of the previous pass
    if (tail_due) begin
      entry_write <= 1'b1;
      entry_data  <= tail;
      tail_due    <= 1'b0;
    end

    if (start4) begin
      admit   <= keep;
      dropped <= !keep;
    end

    if (start4 || admit) begin
      total <= total_next;
      if (sum[6]) begin
        entry_write <= keep;
        entry_data  <= wide[99:36];
        acc         <= {wide[35:0], 28'b0};
        fill        <= sum[5:0];
      end else begin
        acc         <= wide[99:36];
        fill        <= sum[5:0];
      end
    end

    // close the pass
    if (end4 && keep) begin
      tail       <= sum[6] ? {wide[35:0], 28'b0} : wide[99:36];
      tail_due   <= sum[5:0] != 0;
      desc_write <= 1'b1;
      desc_data  <= {info_end[45:7], 7'((total_next + 12'd31) >> 5)};
    end
    if (end4) begin
      admit <= 1'b0;
      acc   <= '0;
      fill  <= '0;
    end

    if (rst) begin
      admit       <= 1'b0;
      acc         <= '0;
      fill        <= '0;
      tail_due    <= 1'b0;
      entry_write <= 1'b0;
      desc_write  <= 1'b0;
      dropped     <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^{dec_col, dec_tag[TAG_W-1 -: 5], dec_tag[17:8], dec_tag[3:1], info_end[6:0]};

endmodule
