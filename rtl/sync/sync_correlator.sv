// ==========================================================================
// sync_correlator.sv  Sliding prefix correlation and energy, 8 lanes
// ==========================================================================

module sync_correlator (
  input  logic                    clk,
  input  logic                    en,
  input  logic [7:0][7:0]         word,
  input  logic [7:0][7:0]         delayed,
  input  logic [15:0]             index_in,
  output logic signed [7:0][22:0] c32,
  output logic signed [7:0][22:0] c24,
  output logic        [7:0][22:0] e24,
  output logic [15:0]             index_out
);

  // --------------------------------------------------------------------------
  // Sum and difference with the sample one FFT length earlier, squared
  // --------------------------------------------------------------------------
  logic signed [7:0][8:0] sum, dif;
  logic [7:0][16:0]       sq_sum, sq_dif;
  logic [15:0]            index1, index2, index3, index4, index5, index6, index7;

  for (genvar l = 0; l < 8; l++) begin : lane
    assign sum[l] = $signed(word[l]) + $signed(delayed[l]);
    assign dif[l] = $signed(word[l]) - $signed(delayed[l]);

    sync_square square_sum (.clk(clk), .en(en), .value(sum[l]), .square(sq_sum[l]));
    sync_square square_dif (.clk(clk), .en(en), .value(dif[l]), .square(sq_dif[l]));
  end

  always_ff @(posedge clk) begin
    if (en) begin
      index1 <= index_in;
      index2 <= index1;
    end
  end

  // --------------------------------------------------------------------------
  // Product and energy per sample
  // --------------------------------------------------------------------------
  // All later sums are kept in 23 bits, which holds every window value, so
  // the wrap of the two's complement arithmetic never shows.
  logic [7:0][22:0] product, energy;

  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        product[l] <= 23'(sq_sum[l]) - 23'(sq_dif[l]);
        energy[l]  <= 23'(sq_sum[l]) + 23'(sq_dif[l]);
      end
      index3 <= index2;
    end
  end

  // --------------------------------------------------------------------------
  // Prefix sums across the word
  // --------------------------------------------------------------------------
  logic [7:0][22:0] p1_cor, p1_pow, p2_cor, p2_pow, pre_cor, pre_pow;

  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        p1_cor[l] <= (l % 2 == 1) ? product[l] + product[(l+7)%8] : product[l];
        p1_pow[l] <= (l % 2 == 1) ? energy[l] + energy[(l+7)%8] : energy[l];
      end
      index4 <= index3;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        p2_cor[l] <= (l % 4 >= 2) ? p1_cor[l] + p1_cor[((l & ~1) + 7) % 8] : p1_cor[l];
        p2_pow[l] <= (l % 4 >= 2) ? p1_pow[l] + p1_pow[((l & ~1) + 7) % 8] : p1_pow[l];
      end
      index5 <= index4;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        pre_cor[l] <= (l >= 4) ? p2_cor[l] + p2_cor[3] : p2_cor[l];
        pre_pow[l] <= (l >= 4) ? p2_pow[l] + p2_pow[3] : p2_pow[l];
      end
      index6 <= index5;
    end
  end

  // --------------------------------------------------------------------------
  // Window sums from the word totals and the prefix sums
  // --------------------------------------------------------------------------
  logic [4:1][7:0][22:0] hist_cor;
  logic [3:1][7:0][22:0] hist_pow;
  logic [7:0][22:0]      d32_cor, d24_cor, d24_pow;
  logic [22:0]           base32_cor, base24_cor, base24_pow;

  always_ff @(posedge clk) begin
    if (en) begin
      hist_cor <= {hist_cor[3:1], pre_cor};
      hist_pow <= {hist_pow[2:1], pre_pow};
      for (int l = 0; l < 8; l++) begin
        d32_cor[l] <= pre_cor[l] - hist_cor[4][l];
        d24_cor[l] <= pre_cor[l] - hist_cor[3][l];
        d24_pow[l] <= pre_pow[l] - hist_pow[3][l];
      end
      base24_cor <= hist_cor[1][7] + hist_cor[2][7] + hist_cor[3][7];
      base24_pow <= hist_pow[1][7] + hist_pow[2][7] + hist_pow[3][7];
      base32_cor <= hist_cor[1][7] + hist_cor[2][7] + hist_cor[3][7] + hist_cor[4][7];
      index7 <= index6;
    end
  end

  // --------------------------------------------------------------------------
  // Correlation and energy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        c32[l] <= base32_cor + d32_cor[l];
        c24[l] <= base24_cor + d24_cor[l];
        e24[l] <= base24_pow + d24_pow[l];
      end
      index_out <= index7;
    end
  end

endmodule
