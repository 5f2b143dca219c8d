// ==========================================================================
// mult18x18d.v  Behavioural MULT18X18D, 18x18 multiplier
// ==========================================================================

`timescale 1ps / 1ps

module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  // --------------------------------------------------------------------------
  // Register controls
  // --------------------------------------------------------------------------
  // Each register stage takes one of the four clock, enable and reset
  // lines by name. The shift and cascade paths (SOURCEA, SOURCEB, SRI*)
  // are not modelled, because the lane never drives them.
  function integer line(input [8*8-1:0] name);
    line = name == "NONE" ? 0 : name[7:0] - "0";
  endfunction

  localparam A_CLK = line(REG_INPUTA_CLK),   A_CE = line(REG_INPUTA_CE),   A_RST = line(REG_INPUTA_RST);
  localparam B_CLK = line(REG_INPUTB_CLK),   B_CE = line(REG_INPUTB_CE),   B_RST = line(REG_INPUTB_RST);
  localparam M_CLK = line(REG_PIPELINE_CLK), M_CE = line(REG_PIPELINE_CE), M_RST = line(REG_PIPELINE_RST);
  localparam O_CLK = line(REG_OUTPUT_CLK),   O_CE = line(REG_OUTPUT_CE),   O_RST = line(REG_OUTPUT_RST);

  localparam A_REG = REG_INPUTA_CLK != "NONE";
  localparam B_REG = REG_INPUTB_CLK != "NONE";
  localparam M_REG = REG_PIPELINE_CLK != "NONE";
  localparam O_REG = REG_OUTPUT_CLK != "NONE";

  wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets  = {RST3, RST2, RST1, RST0};

  initial begin
    if (RESETMODE != "SYNC") begin
      $display("MULT18X18D %m: RESETMODE %0s is not modelled", RESETMODE);
      $finish(1);
    end
    if (MULT_BYPASS != "DISABLED") begin
      $display("MULT18X18D %m: MULT_BYPASS is not modelled");
      $finish(1);
    end
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  reg  [17:0] a_reg = 18'd0;
  reg  [17:0] b_reg = 18'd0;
  reg         signed_a_reg = 1'b0;
  reg         signed_b_reg = 1'b0;

  always @(posedge clocks[A_CLK])
    if (resets[A_RST])        {signed_a_reg, a_reg} <= 19'd0;
    else if (enables[A_CE])   {signed_a_reg, a_reg} <= {SIGNEDA, a_in};

  always @(posedge clocks[B_CLK])
    if (resets[B_RST])        {signed_b_reg, b_reg} <= 19'd0;
    else if (enables[B_CE])   {signed_b_reg, b_reg} <= {SIGNEDB, b_in};

  wire [17:0] a        = A_REG ? a_reg : a_in;
  wire [17:0] b        = B_REG ? b_reg : b_in;
  wire        signed_a = A_REG ? signed_a_reg : SIGNEDA;
  wire        signed_b = B_REG ? signed_b_reg : SIGNEDB;

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------
  wire [35:0] a_wide  = {{18{signed_a & a[17]}}, a};
  wire [35:0] b_wide  = {{18{signed_b & b[17]}}, b};
  wire [35:0] product = a_wide * b_wide;
  wire        product_signed = signed_a | signed_b;

  // --------------------------------------------------------------------------
  // Pipeline and output registers
  // --------------------------------------------------------------------------
  reg  [36:0] pipeline_reg = 37'd0;
  reg  [36:0] output_reg   = 37'd0;

  always @(posedge clocks[M_CLK])
    if (resets[M_RST])      pipeline_reg <= 37'd0;
    else if (enables[M_CE]) pipeline_reg <= {product_signed, product};

  wire [36:0] pipeline = M_REG ? pipeline_reg : {product_signed, product};

  always @(posedge clocks[O_CLK])
    if (resets[O_RST])        output_reg <= 37'd0;
    else if (enables[O_CE])   output_reg <= pipeline;

  wire [36:0] result = O_REG ? output_reg : pipeline;

  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;

endmodule
