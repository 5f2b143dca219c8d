// ==========================================================================
// sync_correlator.sv  Sliding prefix mismatch and energy, 8 lanes
// ==========================================================================

module sync_correlator (
  input  logic                    clk,
  input  logic [7:0]              en_early,
  input  logic [7:0]              en_late,
  input  logic [7:0][7:0]         word,
  input  logic [7:0][7:0]         delayed,
  input  logic [15:0]             index_in,
  output logic        [7:0][22:0] m24,
  output logic        [7:0][22:0] e24,
  output logic [15:0]             index_out
);

  // Every copy of the word enable carries the same value. Lane l takes its
  // squares, per-sample sums and prefix sums on en_early[l] and its window
  // sums on en_late[l], so that no copy loads more than about 300
  // flip-flops. The index pipeline and the word totals ride on the early
  // copies.

  // --------------------------------------------------------------------------
  // Sum and difference with the sample one FFT length earlier, squared
  // --------------------------------------------------------------------------
  logic signed [7:0][8:0] sum, dif;
  logic [7:0][16:0]       sq_sum, sq_dif;
  logic [15:0]            index1, index2, index3, index4, index5, index6, index7;

  for (genvar l = 0; l < 8; l++) begin : lane
    assign sum[l] = $signed(word[l]) + $signed(delayed[l]);
    assign dif[l] = $signed(word[l]) - $signed(delayed[l]);

    sync_square square_sum (.clk(clk), .en(en_early[l]), .value(sum[l]), .square(sq_sum[l]));
    sync_square square_dif (.clk(clk), .en(en_early[l]), .value(dif[l]), .square(sq_dif[l]));
  end

  always_ff @(posedge clk) begin
    if (en_early[1]) index1 <= index_in;
    if (en_early[2]) index2 <= index1;
  end

  // --------------------------------------------------------------------------
  // Mismatch and energy per sample
  // --------------------------------------------------------------------------
  // The mismatch of a sample is twice its squared difference, so that a
  // window sums to 2 P-, and its energy is the sum of both squares. All
  // later sums are kept in 23 bits, which holds every window value, so the
  // wrap of the prefix and window arithmetic never shows.
  logic [7:0][22:0] mismatch, energy;

  for (genvar l = 0; l < 8; l++) begin : stage_mismatch
    always_ff @(posedge clk) begin
      if (en_early[l]) begin
        mismatch[l] <= {5'b0, sq_dif[l], 1'b0};
        energy[l]   <= 23'(sq_sum[l]) + 23'(sq_dif[l]);
      end
    end
  end

  always_ff @(posedge clk) if (en_early[3]) index3 <= index2;

  // --------------------------------------------------------------------------
  // Prefix sums across the word
  // --------------------------------------------------------------------------
  logic [7:0][22:0] p1_mis, p1_pow, p2_mis, p2_pow, pre_mis, pre_pow;

  for (genvar l = 0; l < 8; l++) begin : stage_prefix
    always_ff @(posedge clk) begin
      if (en_early[l]) begin
        p1_mis[l] <= (l % 2 == 1) ? mismatch[l] + mismatch[(l+7)%8] : mismatch[l];
        p1_pow[l] <= (l % 2 == 1) ? energy[l] + energy[(l+7)%8] : energy[l];

        p2_mis[l] <= (l % 4 >= 2) ? p1_mis[l] + p1_mis[((l & ~1) + 7) % 8] : p1_mis[l];
        p2_pow[l] <= (l % 4 >= 2) ? p1_pow[l] + p1_pow[((l & ~1) + 7) % 8] : p1_pow[l];

        pre_mis[l] <= (l >= 4) ? p2_mis[l] + p2_mis[3] : p2_mis[l];
        pre_pow[l] <= (l >= 4) ? p2_pow[l] + p2_pow[3] : p2_pow[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en_early[4]) index4 <= index3;
    if (en_early[5]) index5 <= index4;
    if (en_early[6]) index6 <= index5;
  end

  // --------------------------------------------------------------------------
  // Window sums from the word totals and the prefix sums
  // --------------------------------------------------------------------------
  // The prefix sums of earlier words are kept in distributed RAM, one per
  // lane. Each is written at write_slot and read two words back into a
  // register, which then holds the sums of three words back. The slots
  // advance with every word and are never reset, so the RAM behaves as the
  // shift register it replaces, also across a reset.
  logic [7:0][22:0] mis3, pow3;
  logic [2:1][22:0] mis_last, pow_last;
  logic [7:0][22:0] d24_mis, d24_pow;
  logic [22:0]      base24_mis, base24_pow;

  for (genvar l = 0; l < 8; l++) begin : stage_window
    logic [45:0] history [16];
    /* verilator lint_off PROCASSINIT */
    logic [3:0]  write_slot = 4'd0;
    logic [3:0]  read_slot  = 4'd14;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk) if (en_late[l]) write_slot <= write_slot + 4'd1;
    (* keep *) always_ff @(posedge clk) if (en_late[l]) read_slot  <= read_slot + 4'd1;

    always_ff @(posedge clk) begin
      if (en_late[l]) begin
        history[write_slot]  <= {pre_pow[l], pre_mis[l]};
        {pow3[l], mis3[l]}   <= history[read_slot];
        d24_mis[l] <= pre_mis[l] - mis3[l];
        d24_pow[l] <= pre_pow[l] - pow3[l];
      end
    end
  end

  // word totals of the last three words
  always_ff @(posedge clk) begin
    if (en_early[6]) begin
      mis_last <= {mis_last[1], pre_mis[7]};
      pow_last <= {pow_last[1], pre_pow[7]};
    end
    if (en_early[0]) base24_mis <= mis_last[1] + mis_last[2] + mis3[7];
    if (en_early[1]) base24_pow <= pow_last[1] + pow_last[2] + pow3[7];
    if (en_early[7]) index7 <= index6;
  end

  // --------------------------------------------------------------------------
  // Mismatch and energy
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < 8; l++) begin : stage_output
    always_ff @(posedge clk) begin
      if (en_late[l]) begin
        m24[l] <= base24_mis + d24_mis[l];
        e24[l] <= base24_pow + d24_pow[l];
      end
    end
  end

  always_ff @(posedge clk) if (en_early[0]) index_out <= index7;

endmodule
