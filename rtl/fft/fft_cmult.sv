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

  logic signed [IN_W-1:0]   data_re [2];
  logic signed [IN_W-1:0]   data_im [2];
  logic signed [17:0]       x_rr, x_ii, x_ri, x_ir;
  logic signed [17:0]       w_rr, w_ii, w_ri, w_ir;
  logic signed [35:0]       mult_rr, mult_ii, mult_ri, mult_ir;
  logic signed [PROD_W:0]   sum_re, sum_im;

  // data delay to meet the twiddle from the ROM registers
  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
    data_re[1] <= data_re[0];
    data_im[1] <= data_im[0];
  end

  // Every multiplier gets operand registers of its own, and synthesis must
  // not merge the equal copies (the four pipelines share each stage
  // twiddle). A shared register drives several multipliers across the
  // device, and its route sets the critical path.
  (* keep *)
  always_ff @(posedge clk) begin
    x_rr <= 18'(data_re[1]);
    x_ii <= 18'(data_im[1]);
    x_ri <= 18'(data_re[1]);
    x_ir <= 18'(data_im[1]);
    w_rr <= tw_re;
    w_ii <= tw_im;
    w_ri <= tw_im;
    w_ir <= tw_re;
  end

  // products, three register stages inside each multiplier
  dsp_mult multiply_rr (.clk (clk), .enable (1'b1), .a (x_rr), .b (w_rr), .product (mult_rr));
  dsp_mult multiply_ii (.clk (clk), .enable (1'b1), .a (x_ii), .b (w_ii), .product (mult_ii));
  dsp_mult multiply_ri (.clk (clk), .enable (1'b1), .a (x_ri), .b (w_ri), .product (mult_ri));
  dsp_mult multiply_ir (.clk (clk), .enable (1'b1), .a (x_ir), .b (w_ir), .product (mult_ir));

  // sums
  always_ff @(posedge clk) begin
    sum_re <= (PROD_W+1)'(mult_rr) - (PROD_W+1)'(mult_ii);
    sum_im <= (PROD_W+1)'(mult_ri) + (PROD_W+1)'(mult_ir);
  end

  // round half up
  always_ff @(posedge clk) begin
    out_re <= OUT_W'(sum_re >>> SHIFT) + OUT_W'(sum_re[SHIFT-1]);
    out_im <= OUT_W'(sum_im >>> SHIFT) + OUT_W'(sum_im[SHIFT-1]);
  end

endmodule
