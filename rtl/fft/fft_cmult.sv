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

  logic signed [IN_W-1:0]   data_re [3];
  logic signed [IN_W-1:0]   data_im [3];
  logic signed [IN_W-1:0]   operand_re, operand_im;
  logic signed [17:0]       shared_re, shared_im;
  logic signed [17:0]       coef_re, coef_im;
  logic signed [PROD_W-1:0] mult_rr, mult_ii, mult_ri, mult_ir;
  logic signed [PROD_W-1:0] prod_rr, prod_ii, prod_ri, prod_ir;
  logic signed [PROD_W:0]   sum_re, sum_im;

  // The twiddle arrives two cycles after the data from the ROM registers.
  // Operands and products get a register of their own on each side of the
  // multiplier, so the routing into and out of the multiplier block is not
  // in series with its delay.
  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
    for (int i = 1; i < 3; i++) begin
      data_re[i] <= data_re[i-1];
      data_im[i] <= data_im[i-1];
    end
    operand_re <= data_re[2];
    operand_im <= data_im[2];
  end

  // The four pipelines share each stage twiddle, and synthesis would merge
  // their equal coefficient registers into one that drives eight multipliers
  // across the device. The keep attribute holds one copy in each pipeline.
  (* keep *)
  always_ff @(posedge clk) begin
    shared_re <= tw_re;
    shared_im <= tw_im;
    coef_re   <= shared_re;
    coef_im   <= shared_im;
  end

  // products
  always_ff @(posedge clk) begin
    mult_rr <= operand_re * coef_re;
    mult_ii <= operand_im * coef_im;
    mult_ri <= operand_re * coef_im;
    mult_ir <= operand_im * coef_re;
    prod_rr <= mult_rr;
    prod_ii <= mult_ii;
    prod_ri <= mult_ri;
    prod_ir <= mult_ir;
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
