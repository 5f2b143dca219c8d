// ==========================================================================
// cdc_gray.sv  Counter carried across clocks in Gray code
// ==========================================================================

module cdc_gray #(
  parameter int WIDTH = 4
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;

  // source register
  always_ff @(posedge src_clk) begin
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);
  end

  cdc_bit #(.WIDTH(WIDTH)) sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (src_gray),
    .q   (dst_gray)
  );

  // Gray to binary
  always_comb begin
    dst_count[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      dst_count[i] = dst_count[i+1] ^ dst_gray[i];
  end

endmodule
