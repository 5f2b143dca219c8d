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
  // Prefix sums across the word
  // --------------------------------------------------------------------------
  logic [7:0][19:0] p1_sum, p1_dif, p2_sum, p2_dif, pre_sum, pre_dif;

  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        p1_sum[l] <= (l % 2 == 1) ? 20'(sq_sum[l]) + 20'(sq_sum[(l+7)%8]) : 20'(sq_sum[l]);
        p1_dif[l] <= (l % 2 == 1) ? 20'(sq_dif[l]) + 20'(sq_dif[(l+7)%8]) : 20'(sq_dif[l]);
      end
      index3 <= index2;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        p2_sum[l] <= (l % 4 >= 2) ? p1_sum[l] + p1_sum[((l & ~1) + 7) % 8] : p1_sum[l];
        p2_dif[l] <= (l % 4 >= 2) ? p1_dif[l] + p1_dif[((l & ~1) + 7) % 8] : p1_dif[l];
      end
      index4 <= index3;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        pre_sum[l] <= (l >= 4) ? p2_sum[l] + p2_sum[3] : p2_sum[l];
        pre_dif[l] <= (l >= 4) ? p2_dif[l] + p2_dif[3] : p2_dif[l];
      end
      index5 <= index4;
    end
  end

  // --------------------------------------------------------------------------
  // Window sums from the word totals and the prefix sums
  // --------------------------------------------------------------------------
  logic [4:1][7:0][19:0] hist_sum, hist_dif;
  logic signed [7:0][21:0] d32_sum, d32_dif, d24_sum, d24_dif;
  logic [21:0] base32_sum, base32_dif, base24_sum, base24_dif;

  always_ff @(posedge clk) begin
    if (en) begin
      hist_sum <= {hist_sum[3:1], pre_sum};
      hist_dif <= {hist_dif[3:1], pre_dif};
      for (int l = 0; l < 8; l++) begin
        d32_sum[l] <= $signed({2'b0, pre_sum[l]}) - $signed({2'b0, hist_sum[4][l]});
        d32_dif[l] <= $signed({2'b0, pre_dif[l]}) - $signed({2'b0, hist_dif[4][l]});
        d24_sum[l] <= $signed({2'b0, pre_sum[l]}) - $signed({2'b0, hist_sum[3][l]});
        d24_dif[l] <= $signed({2'b0, pre_dif[l]}) - $signed({2'b0, hist_dif[3][l]});
      end
      base24_sum <= 22'(hist_sum[1][7]) + 22'(hist_sum[2][7]) + 22'(hist_sum[3][7]);
      base24_dif <= 22'(hist_dif[1][7]) + 22'(hist_dif[2][7]) + 22'(hist_dif[3][7]);
      base32_sum <= 22'(hist_sum[1][7]) + 22'(hist_sum[2][7]) + 22'(hist_sum[3][7])
                    + 22'(hist_sum[4][7]);
      base32_dif <= 22'(hist_dif[1][7]) + 22'(hist_dif[2][7]) + 22'(hist_dif[3][7])
                    + 22'(hist_dif[4][7]);
      index6 <= index5;
    end
  end

  logic [7:0][21:0] w32_sum, w32_dif, w24_sum, w24_dif;

  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        w32_sum[l] <= base32_sum + d32_sum[l];
        w32_dif[l] <= base32_dif + d32_dif[l];
        w24_sum[l] <= base24_sum + d24_sum[l];
        w24_dif[l] <= base24_dif + d24_dif[l];
      end
      index7 <= index6;
    end
  end

  // --------------------------------------------------------------------------
  // Correlation and energy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (en) begin
      for (int l = 0; l < 8; l++) begin
        c32[l] <= $signed({1'b0, w32_sum[l]}) - $signed({1'b0, w32_dif[l]});
        c24[l] <= $signed({1'b0, w24_sum[l]}) - $signed({1'b0, w24_dif[l]});
        e24[l] <= w24_sum[l] + w24_dif[l];
      end
      index_out <= index7;
    end
  end

endmodule
