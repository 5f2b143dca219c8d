// ==========================================================================
// dp16kd.v  Behavioural DP16KD, 18 Kb block RAM
// ==========================================================================

`timescale 1ps / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter WID                 = 0,
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output     DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output     DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output     DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output     DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // --------------------------------------------------------------------------
  // Array and initial contents
  // --------------------------------------------------------------------------
  // The array is 1,024 rows of 18 bits, each two 9-bit bytes, with bits 8
  // and 17 as the ninth bit of each byte. A port of 9 or 18 bits sees whole
  // bytes. Ports of 1, 2 and 4 bits see only the 16 other bits of a row, in
  // order from bit 0, which is the layout that yosys packs into INITVAL.
  localparam [64*320-1:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] mem [0:1023];

  integer row;

  initial
    for (row = 0; row < 1024; row = row + 1)
      mem[row] = INIT_ALL[(row / 16) * 320 + (row % 16) * 20 +: 18];

  // --------------------------------------------------------------------------
  // Configuration check
  // --------------------------------------------------------------------------
  // Width 36 exists only in the pseudo dual-port form, with port A writing
  // and port B reading.
  localparam PSEUDO = DATA_WIDTH_A == 36;

  function legal_width(input integer width, input wide);
    legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 ||
                  (wide && width == 36);
  endfunction

  function legal_csdecode(input [39:0] value);
    legal_csdecode = value[39:24] == "0b" &&
                     (value[23:16] == "0" || value[23:16] == "1") &&
                     (value[15:8]  == "0" || value[15:8]  == "1") &&
                     (value[7:0]   == "0" || value[7:0]   == "1");
  endfunction

  initial begin
    if (!legal_width(DATA_WIDTH_A, 1) || !legal_width(DATA_WIDTH_B, PSEUDO))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not a DP16KD configuration", DATA_WIDTH_A, DATA_WIDTH_B);
    if (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE")
      $fatal(1, "DP16KD %m: WRITEMODE_A %0s is not modelled", WRITEMODE_A);
    if (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")
      $fatal(1, "DP16KD %m: WRITEMODE_B %0s is not modelled", WRITEMODE_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE %0s and %0s are not modelled", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: RESETMODE %0s is not modelled", RESETMODE);
    if (!legal_csdecode(CSDECODE_A) || !legal_csdecode(CSDECODE_B))
      $fatal(1, "DP16KD %m: CSDECODE %0s and %0s are not modelled", CSDECODE_A, CSDECODE_B);
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD %m: clock muxes %0s and %0s are not modelled", CLKAMUX, CLKBMUX);
  end

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  wire [2:0] decode_a = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire [2:0] decode_b = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  wire       select_a = {CSA2, CSA1, CSA0} == decode_a;
  wire       select_b = {CSB2, CSB1, CSB0} == decode_b;

  // --------------------------------------------------------------------------
  // Word placement in a row
  // --------------------------------------------------------------------------
  // Every width keeps its row in address bits 13:4. Below them, widths 1, 2
  // and 4 pick their place among the 16 data bits (one past bit 8 in the
  // upper byte), width 9 picks a byte, and bits 1:0 at width 18 are the
  // write enables of the two bytes.
  function [4:0] word_shift(input integer width, input [13:0] addr);
    case (width)
      1:       word_shift = {1'b0, addr[3:0]} + {4'd0, addr[3]};
      2:       word_shift = {1'b0, addr[3:1], 1'b0} + {4'd0, addr[3]};
      4:       word_shift = {1'b0, addr[3:2], 2'b00} + {4'd0, addr[3]};
      9:       word_shift = addr[3] ? 5'd9 : 5'd0;
      default: word_shift = 5'd0;
    endcase
  endfunction

  function [17:0] word_mask(input integer width);
    word_mask = width >= 18 ? 18'h3ffff : (18'h1 << width) - 18'h1;
  endfunction

  function [17:0] write_mask(input integer width, input [13:0] addr);
    if (width >= 18) write_mask = {{9{addr[1]}}, {9{addr[0]}}};
    else             write_mask = word_mask(width) << word_shift(width, addr);
  endfunction

  function [17:0] merge(input integer width, input [13:0] addr, input [17:0] old, input [17:0] data);
    reg [17:0] mask;
    begin
      mask  = write_mask(width, addr);
      merge = (old & ~mask) | ((data << word_shift(width, addr)) & mask);
    end
  endfunction

  function [17:0] extract(input integer width, input [13:0] addr, input [17:0] value);
    extract = (value >> word_shift(width, addr)) & word_mask(width);
  endfunction

  wire [9:0] row_a = PSEUDO ? {addr_a[13:5], 1'b0} : addr_a[13:4];
  wire [9:0] row_b = DATA_WIDTH_B == 36 ? {addr_b[13:5], 1'b0} : addr_b[13:4];

  // --------------------------------------------------------------------------
  // Port A
  // --------------------------------------------------------------------------
  reg  [17:0] latch_a, register_a;
  wire [17:0] new_a = merge(DATA_WIDTH_A, addr_a, mem[row_a], data_a);
  wire        reset_now_a = RESETMODE == "ASYNC" && RSTA;

  initial begin
    latch_a    = 18'd0;
    register_a = 18'd0;
  end

  always @(posedge clock_a or posedge reset_now_a) begin
    if (reset_now_a) begin
      latch_a    <= 18'd0;
      register_a <= 18'd0;
    end else begin
      if (REGMODE_A == "OUTREG")
        register_a <= RSTA ? 18'd0 : OCEA ? latch_a : register_a;

      if (PSEUDO) begin
        if (CEA && select_a && WEA) begin
          mem[row_a]         <= merge(18, addr_a, mem[row_a], data_a);
          mem[row_a | 10'd1] <= merge(18, {12'd0, addr_a[3:2]}, mem[row_a | 10'd1], data_b);
        end
      end else begin
        if (CEA && select_a && WEA && RSTA)
          $fatal(1, "DP16KD %m: reset and write on port A in one cycle are not modelled");
        if (CEA && select_a && WEA)
          mem[row_a] <= new_a;
        if (RSTA)
          latch_a <= 18'd0;
        else if (CEA && select_a && !WEA)
          latch_a <= extract(DATA_WIDTH_A, addr_a, mem[row_a]);
        else if (CEA && select_a && WRITEMODE_A == "WRITETHROUGH")
          latch_a <= extract(DATA_WIDTH_A, addr_a, new_a);
        else if (CEA && select_a && WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= extract(DATA_WIDTH_A, addr_a, mem[row_a]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port B
  // --------------------------------------------------------------------------
  reg  [17:0] latch_b, register_b, latch_wide, register_wide;
  wire [17:0] new_b = merge(DATA_WIDTH_B, addr_b, mem[row_b], data_b);
  wire        reset_now_b = RESETMODE == "ASYNC" && RSTB;

  initial begin
    latch_b       = 18'd0;
    register_b    = 18'd0;
    latch_wide    = 18'd0;
    register_wide = 18'd0;
  end

  always @(posedge clock_b or posedge reset_now_b) begin
    if (reset_now_b) begin
      latch_b       <= 18'd0;
      register_b    <= 18'd0;
      latch_wide    <= 18'd0;
      register_wide <= 18'd0;
    end else begin
      if (REGMODE_B == "OUTREG") begin
        register_b    <= RSTB ? 18'd0 : OCEB ? latch_b : register_b;
        register_wide <= RSTB ? 18'd0 : OCEB ? latch_wide : register_wide;
      end

      if (PSEUDO) begin
        if (CEB && select_b && WEB)
          $fatal(1, "DP16KD %m: write on the read port of the pseudo dual-port form");
        if (RSTB) begin
          latch_b    <= 18'd0;
          latch_wide <= 18'd0;
        end else if (CEB && select_b && DATA_WIDTH_B == 36) begin
          latch_wide <= mem[row_b];
          latch_b    <= mem[row_b | 10'd1];
        end else if (CEB && select_b) begin
          latch_b    <= extract(DATA_WIDTH_B, addr_b, mem[row_b]);
        end
      end else begin
        if (CEB && select_b && WEB && RSTB)
          $fatal(1, "DP16KD %m: reset and write on port B in one cycle are not modelled");
        if (CEB && select_b && WEB)
          mem[row_b] <= new_b;
        if (RSTB)
          latch_b <= 18'd0;
        else if (CEB && select_b && !WEB)
          latch_b <= extract(DATA_WIDTH_B, addr_b, mem[row_b]);
        else if (CEB && select_b && WRITEMODE_B == "WRITETHROUGH")
          latch_b <= extract(DATA_WIDTH_B, addr_b, new_b);
        else if (CEB && select_b && WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= extract(DATA_WIDTH_B, addr_b, mem[row_b]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // A 36-bit read puts the low row on the A pins and the high row on the B
  // pins, both timed by port B.
  wire [17:0] out_a = DATA_WIDTH_B == 36 ? (REGMODE_B == "OUTREG" ? register_wide : latch_wide)
                                         : (REGMODE_A == "OUTREG" ? register_a : latch_a);
  wire [17:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
