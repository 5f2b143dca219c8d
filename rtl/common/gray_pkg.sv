// ==========================================================================
// gray_pkg.sv  Gray bit fields of the tones and their merge
// ==========================================================================

package gray_pkg;

  // --------------------------------------------------------------------------
  // One tone, left aligned in 6 bits
  // --------------------------------------------------------------------------
  // b = 7 marks an unused tone and carries no bits
  function automatic logic [2:0] tone_length(input logic valid, input logic [2:0] b);
    return (!valid || b == 3'd7) ? 3'd0 : b;
  endfunction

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

  // --------------------------------------------------------------------------
  // Merge in stream order, lanes in pairs, then four, then six
  // --------------------------------------------------------------------------
  function automatic logic [11:0] merge_pair(input logic [5:0] head,
                                             input logic [2:0] head_length,
                                             input logic [5:0] tail);
    return {head, 6'b0} | ({tail, 6'b0} >> head_length);
  endfunction

  function automatic logic [23:0] merge_four(input logic [11:0] head,
                                             input logic [3:0]  head_length,
                                             input logic [11:0] tail);
    return {head, 12'b0} | ({tail, 12'b0} >> head_length);
  endfunction

  function automatic logic [35:0] merge_six(input logic [23:0] head,
                                            input logic [4:0]  head_length,
                                            input logic [11:0] tail);
    return {head, 12'b0} | ({tail, 24'b0} >> head_length);
  endfunction

  // Append a chunk of up to 36 bits behind the fill bits of a 64-bit entry
  function automatic logic [99:0] append_chunk(input logic [63:0] entry,
                                               input logic [5:0]  fill,
                                               input logic [35:0] chunk);
    return {entry, 36'b0} | ({chunk, 64'b0} >> fill);
  endfunction

endpackage
