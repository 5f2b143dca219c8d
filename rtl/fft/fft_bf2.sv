// ==========================================================================
// fft_bf2.sv  Radix-2 single-path delay feedback butterfly
// ==========================================================================

module fft_bf2 #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 128
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    butterfly,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic signed [WIDTH:0] held_re, held_im;
  logic signed [WIDTH:0] sum_re, sum_im;
  logic signed [WIDTH:0] diff_re, diff_im;
  logic signed [WIDTH:0] store_re, store_im;

  // butterfly, with the input taken times -j when rotate is set
  always_comb begin
    if (rotate) begin
      sum_re  = held_re + in_im;
      sum_im  = held_im - in_re;
      diff_re = held_re - in_im;
      diff_im = held_im + in_re;
    end else begin
      sum_re  = held_re + in_re;
      sum_im  = held_im + in_im;
      diff_re = held_re - in_re;
      diff_im = held_im - in_im;
    end
    store_re = butterfly ? diff_re : (WIDTH+1)'(in_re);
    store_im = butterfly ? diff_im : (WIDTH+1)'(in_im);
  end

  fft_delay #(.WIDTH(2 * (WIDTH + 1)), .DEPTH(DEPTH)) delay (
    .clk (clk),
    .rst (rst),
    .d   ({store_re, store_im}),
    .q   ({held_re, held_im})
  );

  always_ff @(posedge clk) begin
    out_re <= butterfly ? sum_re : held_re;
    out_im <= butterfly ? sum_im : held_im;
  end

endmodule
