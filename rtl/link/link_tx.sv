// ==========================================================================
// link_tx.sv  Output link serializers, 4:1 per pair
// ==========================================================================

module link_tx (
  input  logic        link_clk,
  input  logic        link_eclk,
  input  logic        link_rst,
  input  logic        gear_rst,
  input  logic [31:0] link_word,
  input  logic [3:0]  link_code,
  output logic [7:0]  link_data_out,
  output logic        link_frame_out,
  output logic        link_clock_out
);

  logic serializer_rst;

  assign serializer_rst = link_rst || gear_rst;

  // data pairs, bit 4j+3 first in time
  for (genvar j = 0; j < 8; j++) begin : g_data
    ODDRX2F serializer (
      .SCLK (link_clk),
      .ECLK (link_eclk),
      .RST  (serializer_rst),
      .D0   (link_word[4*j+3]),
      .D1   (link_word[4*j+2]),
      .D2   (link_word[4*j+1]),
      .D3   (link_word[4*j]),
      .Q    (link_data_out[j])
    );
  end

  // frame pair
  ODDRX2F frame_serializer (
    .SCLK (link_clk),
    .ECLK (link_eclk),
    .RST  (serializer_rst),
    .D0   (link_code[3]),
    .D1   (link_code[2]),
    .D2   (link_code[1]),
    .D3   (link_code[0]),
    .Q    (link_frame_out)
  );

  // Forwarded clock 1010 gives a 200 MHz clock edge-aligned with the data.
  ODDRX2F clock_serializer (
    .SCLK (link_clk),
    .ECLK (link_eclk),
    .RST  (serializer_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (link_clock_out)
  );

endmodule
