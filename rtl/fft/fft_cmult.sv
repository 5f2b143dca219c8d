// ==========================================================================
// fft_cmult.sv  Twiddle multiplier with round half up
// ==========================================================================

// Kept apart in synthesis because the four pipelines share each twiddle. A
// flat netlist merges their coefficient registers into one that drives eight
// multipliers across the device, which set the critical path.
(* keep_hierarchy *)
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

  logic signed [IN_W-1:0]   data_re [3];
  logic signed [IN_W-1:0]   data_im [3];
  logic signed [17:0]       coef_re, coef_im;
  logic signed [PROD_W-1:0] prod_rr, prod_ii, prod_ri, prod_ir;
  logic signed [PROD_W:0]   sum_re, sum_im;

  // The twiddle arrives two cycles after the data from the ROM registers,
  // and both are registered once more so that the multiplier inputs come
  // straight from flip-flops next to the multiplier.
  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
    for (int i = 1; i < 3; i++) begin
      data_re[i] <= data_re[i-1];
      data_im[i] <= data_im[i-1];
    end
    coef_re <= tw_re;
    coef_im <= tw_im;
  end

  // products
  always_ff @(posedge clk) begin
    prod_rr <= data_re[2] * coef_re;
    prod_ii <= data_im[2] * coef_im;
    prod_ri <= data_re[2] * coef_im;
    prod_ir <= data_im[2] * coef_re;
  end

  // sums
  always_ff @(posedge clk) begin
    sum_re <= (PROD_W+1)'(prod_rr) - (PROD_W+1)'(prod_ii);
    sum_im <= (PROD_W+1)'(prod_ri) + (PROD_W+1)'(prod_ir);
  end

  // round half up
  always_ff @(posedge clk) begin
    out_re <= OUT_W'(sum_re >>> SHIFT) + OUT_W'(sum_re[SHIFT-1]);
    out_im <= OUT_W'(sum_im >>> SHIFT) + OUT_W'(sum_im[SHIFT-1]);
  end

endmodule
