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
  logic signed [17:0]       shared_re, shared_im;
  logic signed [IN_W-1:0]   x_rr, x_ii, x_ri, x_ir;
  logic signed [17:0]       w_rr, w_ii, w_ri, w_ir;
  logic signed [PROD_W-1:0] mult_rr, mult_ii, mult_ri, mult_ir;
  logic signed [PROD_W-1:0] prod_rr, prod_ii, prod_ri, prod_ir;
  logic signed [PROD_W:0]   sum_re, sum_im;

  // data delay to meet the twiddle from the ROM registers
  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
    for (int i = 1; i < 3; i++) begin
      data_re[i] <= data_re[i-1];
      data_im[i] <= data_im[i-1];
    end
  end

  // Every multiplier gets operand registers of its own, and synthesis must
  // not merge the equal copies (the four pipelines share each stage
  // twiddle). A shared register drives several multipliers across the
  // device, and its route sets the critical path.
  (* keep *)
  always_ff @(posedge clk) begin
    shared_re <= tw_re;
    shared_im <= tw_im;
    x_rr      <= data_re[2];
    x_ii      <= data_im[2];
    x_ri      <= data_re[2];
    x_ir      <= data_im[2];
    w_rr      <= shared_re;
    w_ii      <= shared_im;
    w_ri      <= shared_im;
    w_ir      <= shared_re;
  end

  // Products are registered twice so that the route out of the multiplier
  // block is not in series with the adders.
  always_ff @(posedge clk) begin
    mult_rr <= x_rr * w_rr;
    mult_ii <= x_ii * w_ii;
    mult_ri <= x_ri * w_ri;
    mult_ir <= x_ir * w_ir;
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
