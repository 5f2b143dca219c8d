// ==========================================================================
// sync_square.sv  Registered square of a 9-bit sample sum
// ==========================================================================

module sync_square (
  input  logic              clk,
  input  logic              en,
  input  logic signed [8:0] value,
  output logic [16:0]       square
);

  logic [17:0] operand;
  logic [35:0] product;

  assign operand = 18'(value);
  assign square  = product[16:0];

  // input and output registers, no pipeline register
  dsp_mult #(.PIPELINE(1'b0)) multiplier (
    .clk     (clk),
    .enable  (en),
    .a       (operand),
    .b       (operand),
    .product (product)
  );

endmodule
