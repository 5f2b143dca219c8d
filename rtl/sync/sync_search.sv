// ==========================================================================
// sync_search.sv  Least edge window mismatch over four symbols
// ==========================================================================

module sync_search (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [2:0]              en,
  input  logic        [7:0][22:0] mis,
  input  logic [15:0]             index,
  input  logic                    arm,
  input  logic [15:0]             start_word,
  output logic                    done,
  output logic [18:0]             peak,
  output logic [17:0]             least
);

  localparam logic [1:0] LAST_BLOCK = 2'd3;
  localparam logic [7:0] BLOCK_WORDS = 8'd132;

  // The three enable inputs are copies of one flag: en[0] for the input
  // and the counters, en[1] for the accumulators and en[2] for the peak.

  // --------------------------------------------------------------------------
  // Input register and start match
  // --------------------------------------------------------------------------
  logic        [7:0][15:0] mis_q, edges_q;
  logic [15:0]             index_q;
  logic                    start_hit;
  logic                    armed, active;

  // Each position sums the mismatch of its late edge window and of the
  // early one, which ends 8 samples and so one word earlier in its lane.
  always_ff @(posedge clk) begin
    if (en[0]) begin
      for (int l = 0; l < 8; l++) begin
        mis_q[l]   <= 16'(mis[l] >> 7);
        edges_q[l] <= 16'(mis[l] >> 7) + mis_q[l];
      end
      index_q   <= index;
      start_hit <= armed && !active && !start_hit && index == start_word;
    end
    if (rst) start_hit <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Block sequencing
  // --------------------------------------------------------------------------
  logic [1:0] block;
  logic [7:0] word_in_block, read_address;
  logic       last_word;

  assign last_word = (word_in_block == BLOCK_WORDS - 8'd1);

  // The counters are preset while armed, so the first word of a search needs
  // no selection. Reads run two words ahead of the writes.
  always_ff @(posedge clk) begin
    if (arm) armed <= 1'b1;
    if (en[0]) begin
      if (armed && !active) begin
        block         <= '0;
        word_in_block <= '0;
        read_address  <= 8'd2;
        if (start_hit) begin
          active        <= 1'b1;
          armed         <= 1'b0;
          word_in_block <= 8'd1;
          read_address  <= 8'd3;
        end
      end else if (active) begin
        word_in_block <= last_word ? 8'd0 : word_in_block + 8'd1;
        read_address  <= (read_address == BLOCK_WORDS - 8'd1) ? 8'd0 : read_address + 8'd1;
        if (last_word) begin
          block <= block + 2'd1;
          if (block == LAST_BLOCK) active <= 1'b0;
        end
      end
    end

    if (rst) begin
      armed  <= 1'b0;
      active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators, one per position of a symbol
  // --------------------------------------------------------------------------
  // A window's mismatch is below 2^22, so four symbols of both edge
  // windows' mismatch / 128 stay below 2^18 and the sums never wrap.
  logic              accumulating;
  logic [7:0][17:0]  read_data, stored;
  logic [7:0][17:0]  total, total_q;
  logic              first_block, final_block;

  assign accumulating = start_hit || active;
  assign first_block  = block == 2'd0;
  assign final_block  = active && block == LAST_BLOCK;

  always_comb begin
    for (int l = 0; l < 8; l++)
      total[l] = (first_block ? 18'd0 : stored[l]) + 18'(edges_q[l]);
  end

  // The RAM output is registered once more, and both registers advance only
  // with a word.
  sync_ram #(.WIDTH(144), .DEPTH(256)) accumulators (
    .clk   (clk),
    .we    (en[1] && accumulating),
    .waddr (word_in_block),
    .wdata (total),
    .re    (en[1] && accumulating),
    .raddr (read_address),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (en[1]) begin
      stored  <= read_data;
      total_q <= total;
    end
  end

  // --------------------------------------------------------------------------
  // Smallest total of the final block, first one on a tie
  // --------------------------------------------------------------------------
  logic               valid0, valid1, valid2, valid3, last0, last1, last2, last3;
  logic [3:0][17:0]   least1;
  logic [3:0][2:0]    lane1;
  logic [1:0][17:0]   least2;
  logic [1:0][2:0]    lane2;
  logic [17:0]        least3, least4, best_even, best_odd;
  logic [2:0]         lane3, lane4;
  logic [15:0]        index0, index1, index2, index3, index4;
  logic [18:0]        peak_even, peak_odd;
  logic               have_even, have_odd, take_even, take_odd;
  logic               odd_less, equal, odd_earlier;
  logic               last4, last5, last6;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (en[2]) begin
      valid0  <= final_block;
      last0   <= final_block && last_word;
      index0  <= index_q;

      valid1 <= valid0;
      last1  <= last0;
      index1 <= index0;
      for (int i = 0; i < 4; i++) begin
        if (total_q[2*i] <= total_q[2*i+1]) begin
          least1[i] <= total_q[2*i];
          lane1[i]  <= 3'(2 * i);
        end else begin
          least1[i] <= total_q[2*i+1];
          lane1[i]  <= 3'(2 * i + 1);
        end
      end

      valid2 <= valid1;
      last2  <= last1;
      index2 <= index1;
      for (int i = 0; i < 2; i++) begin
        if (least1[2*i] <= least1[2*i+1]) begin
          least2[i] <= least1[2*i];
          lane2[i]  <= lane1[2*i];
        end else begin
          least2[i] <= least1[2*i+1];
          lane2[i]  <= lane1[2*i+1];
        end
      end

      valid3 <= valid2;
      last3  <= last2;
      index3 <= index2;
      if (least2[0] <= least2[1]) begin
        least3 <= least2[0];
        lane3  <= lane2[0];
      end else begin
        least3 <= least2[1];
        lane3  <= lane2[1];
      end

      // Even and odd words keep their own best. A best then changes at most
      // every second word, so each compare has a word's time to reach its
      // take flip-flop and no winner is ever in flight. The compare is
      // registered, and the best takes the winner one step later.
      least4 <= least3;
      lane4  <= lane3;
      index4 <= index3;
      take_even <= valid3 && !index3[0] && (!have_even || least3 < best_even);
      take_odd  <= valid3 &&  index3[0] && (!have_odd  || least3 < best_odd);
      have_even <= valid3 && !last3 && (have_even || !index3[0]);
      have_odd  <= valid3 && !last3 && (have_odd  ||  index3[0]);
      last4     <= valid3 && last3;

      if (take_even) begin
        best_even <= least4;
        peak_even <= {index4, lane4};
      end
      if (take_odd) begin
        best_odd <= least4;
        peak_odd <= {index4, lane4};
      end
      last5 <= last4;

      // the two bests, the earlier word on a tie
      odd_less    <= best_odd < best_even;
      equal       <= best_odd == best_even;
      odd_earlier <= $signed(peak_odd[18:3] - peak_even[18:3]) < 0;
      last6       <= last5;

      // the peak and its sum, which the probe and the confirmation take as
      // the mismatch that the span holds without a timing error
      if (last6) begin
        peak  <= (odd_less || (equal && odd_earlier)) ? peak_odd  : peak_even;
        least <= (odd_less || (equal && odd_earlier)) ? best_odd  : best_even;
      end
      done <= last6;
    end

    if (rst) begin
      valid0    <= 1'b0;
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      take_even <= 1'b0;
      take_odd  <= 1'b0;
      last4     <= 1'b0;
      last5     <= 1'b0;
      last6     <= 1'b0;
      done      <= 1'b0;
    end
  end

endmodule
