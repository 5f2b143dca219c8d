// ==========================================================================
// sync_square.sv  Registered square of a 9-bit sample sum
// ==========================================================================

module sync_square (
  input  logic              clk,
  input  logic              en,
  input  logic signed [8:0] value,
  output logic [16:0]       square
);

`ifdef SYNTHESIS

  // The multiplier is instantiated by hand so that its own input and output
  // registers are used. Yosys leaves them in the fabric, and the routing of
  // the operands and the product then misses grade 7. The shift inputs stay
  // open, because a constant on them cannot be routed.
  logic [17:0] operand;
  logic [35:0] product;

  assign operand = 18'(value);
  assign square  = product[16:0];

  MULT18X18D #(
    .REG_INPUTA_CLK  ("CLK0"),
    .REG_INPUTA_CE   ("CE0"),
    .REG_INPUTA_RST  ("RST0"),
    .REG_INPUTB_CLK  ("CLK0"),
    .REG_INPUTB_CE   ("CE0"),
    .REG_INPUTB_RST  ("RST0"),
    .REG_OUTPUT_CLK  ("CLK0"),
    .REG_OUTPUT_CE   ("CE0"),
    .REG_OUTPUT_RST  ("RST0"),
    .GSR             ("DISABLED"),
    .RESETMODE       ("SYNC")
  ) multiplier (
    .A17     (operand[17]),
    .A16     (operand[16]),
    .A15     (operand[15]),
    .A14     (operand[14]),
    .A13     (operand[13]),
    .A12     (operand[12]),
    .A11     (operand[11]),
    .A10     (operand[10]),
    .A9      (operand[9]),
    .A8      (operand[8]),
    .A7      (operand[7]),
    .A6      (operand[6]),
    .A5      (operand[5]),
    .A4      (operand[4]),
    .A3      (operand[3]),
    .A2      (operand[2]),
    .A1      (operand[1]),
    .A0      (operand[0]),
    .B17     (operand[17]),
    .B16     (operand[16]),
    .B15     (operand[15]),
    .B14     (operand[14]),
    .B13     (operand[13]),
    .B12     (operand[12]),
    .B11     (operand[11]),
    .B10     (operand[10]),
    .B9      (operand[9]),
    .B8      (operand[8]),
    .B7      (operand[7]),
    .B6      (operand[6]),
    .B5      (operand[5]),
    .B4      (operand[4]),
    .B3      (operand[3]),
    .B2      (operand[2]),
    .B1      (operand[1]),
    .B0      (operand[0]),
    .C17     (1'b0),
    .C16     (1'b0),
    .C15     (1'b0),
    .C14     (1'b0),
    .C13     (1'b0),
    .C12     (1'b0),
    .C11     (1'b0),
    .C10     (1'b0),
    .C9      (1'b0),
    .C8      (1'b0),
    .C7      (1'b0),
    .C6      (1'b0),
    .C5      (1'b0),
    .C4      (1'b0),
    .C3      (1'b0),
    .C2      (1'b0),
    .C1      (1'b0),
    .C0      (1'b0),
    .SIGNEDA (1'b1),
    .SIGNEDB (1'b1),
    .SOURCEA (1'b0),
    .SOURCEB (1'b0),
    .CLK0    (clk),
    .CLK1    (1'b0),
    .CLK2    (1'b0),
    .CLK3    (1'b0),
    .CE0     (en),
    .CE1     (1'b0),
    .CE2     (1'b0),
    .CE3     (1'b0),
    .RST0    (1'b0),
    .RST1    (1'b0),
    .RST2    (1'b0),
    .RST3    (1'b0),
    .P35     (product[35]),
    .P34     (product[34]),
    .P33     (product[33]),
    .P32     (product[32]),
    .P31     (product[31]),
    .P30     (product[30]),
    .P29     (product[29]),
    .P28     (product[28]),
    .P27     (product[27]),
    .P26     (product[26]),
    .P25     (product[25]),
    .P24     (product[24]),
    .P23     (product[23]),
    .P22     (product[22]),
    .P21     (product[21]),
    .P20     (product[20]),
    .P19     (product[19]),
    .P18     (product[18]),
    .P17     (product[17]),
    .P16     (product[16]),
    .P15     (product[15]),
    .P14     (product[14]),
    .P13     (product[13]),
    .P12     (product[12]),
    .P11     (product[11]),
    .P10     (product[10]),
    .P9      (product[9]),
    .P8      (product[8]),
    .P7      (product[7]),
    .P6      (product[6]),
    .P5      (product[5]),
    .P4      (product[4]),
    .P3      (product[3]),
    .P2      (product[2]),
    .P1      (product[1]),
    .P0      (product[0])
  );

`else

  logic signed [8:0] value_q;

  always_ff @(posedge clk) begin
    if (en) begin
      value_q <= value;
      square  <= 17'(value_q * value_q);
    end
  end

`endif

endmodule
