// ==========================================================================
// fft_cmult.sv  Twiddle multiplier with round half up
// ==========================================================================

module fft_cmult #(
  parameter int IN_W  = 18,
  parameter int OUT_W = 16,
  parameter int SHIFT = 18
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  input  logic signed [17:0]      tw_re,
  input  logic signed [17:0]      tw_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int PROD_W = IN_W + 18;

  logic signed [IN_W-1:0]   data_re [4];
  logic signed [IN_W-1:0]   data_im [4];
  logic signed [17:0]       coef_re [2];
  logic signed [17:0]       coef_im [2];
  logic signed [PROD_W-1:0] prod_rr [2];
  logic signed [PROD_W-1:0] prod_ii [2];
  logic signed [PROD_W-1:0] prod_ri [2];
  logic signed [PROD_W-1:0] prod_ir [2];
  logic signed [PROD_W:0]   sum_re, sum_im;

  // The twiddle arrives two cycles after the data from the ROM registers.
  // Operands and products get a register of their own on each side of the
  // multiplier, so the routing into and out of the multiplier block is not
  // in series with its delay.
  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
    for (int i = 1; i < 4; i++) begin
      data_re[i] <= data_re[i-1];
      data_im[i] <= data_im[i-1];
    end
  end

  // The four pipelines share each stage twiddle, and synthesis would merge
  // their equal coefficient registers into one that drives eight multipliers
  // across the device. The keep attribute holds one copy in each pipeline.
  (* keep *)
  always_ff @(posedge clk) begin
    coef_re[0] <= tw_re;
    coef_im[0] <= tw_im;
    coef_re[1] <= coef_re[0];
    coef_im[1] <= coef_im[0];
  end

  // products
  always_ff @(posedge clk) begin
    prod_rr[0] <= data_re[3] * coef_re[1];
    prod_ii[0] <= data_im[3] * coef_im[1];
    prod_ri[0] <= data_re[3] * coef_im[1];
    prod_ir[0] <= data_im[3] * coef_re[1];
    prod_rr[1] <= prod_rr[0];
    prod_ii[1] <= prod_ii[0];
    prod_ri[1] <= prod_ri[0];
    prod_ir[1] <= prod_ir[0];
  end

  // sums
  always_ff @(posedge clk) begin
    sum_re <= (PROD_W+1)'(prod_rr[1]) - (PROD_W+1)'(prod_ii[1]);
    sum_im <= (PROD_W+1)'(prod_ri[1]) + (PROD_W+1)'(prod_ir[1]);
  end

  // round half up
  always_ff @(posedge clk) begin
    out_re <= OUT_W'(sum_re >>> SHIFT) + OUT_W'(sum_re[SHIFT-1]);
    out_im <= OUT_W'(sum_im >>> SHIFT) + OUT_W'(sum_im[SHIFT-1]);
  end

endmodule
