// ==========================================================================
// tb_dp16kd.sv  Random check of the DP16KD model
// ==========================================================================

`timescale 1ps / 1ps

// ==========================================================================
// One configuration against a flat reference
// ==========================================================================
module dp16kd_check #(
  parameter int    WIDTH_A     = 18,
  parameter int    WIDTH_B     = 18,
  parameter        WRITEMODE_A = "NORMAL",
  parameter        WRITEMODE_B = "NORMAL",
  parameter        REGMODE_A   = "NOREG",
  parameter        REGMODE_B   = "NOREG",
  parameter        CSDECODE_A  = "0b000",
  parameter        CSDECODE_B  = "0b000",
  parameter int    SEED        = 1
) (
  input  logic clk,
  input  logic run,
  output int   errors,
  output int   reads
);

  localparam bit PSEUDO = WIDTH_A == 36;
  localparam int ROWS   = 1024;

  // The first 16 rows start from a known pattern, so a read of a cell that
  // was never written still checks the layout of INITVAL.
  localparam logic [319:0] PATTERN_0 = 320'h3c5a1_0f0f0_12345_2aaaa_15555_3ffff_00001_20000_1e1e1_0ff00_33333_0c0c0_2dead_1beef_3cafe_00c35;

  // --------------------------------------------------------------------------
  // Model under test
  // --------------------------------------------------------------------------
  logic [17:0] di_a, di_b, do_a, do_b;
  logic [13:0] ad_a, ad_b;
  logic        ce_a, ce_b, oce_a, oce_b, we_a, we_b, rst_a, rst_b;
  logic [2:0]  cs_a, cs_b;

  DP16KD #(
    .DATA_WIDTH_A (WIDTH_A),
    .DATA_WIDTH_B (WIDTH_B),
    .WRITEMODE_A  (WRITEMODE_A),
    .WRITEMODE_B  (WRITEMODE_B),
    .REGMODE_A    (REGMODE_A),
    .REGMODE_B    (REGMODE_B),
    .CSDECODE_A   (CSDECODE_A),
    .CSDECODE_B   (CSDECODE_B),
    .INITVAL_00   (PATTERN_0)
  ) ram (
    .DIA17(di_a[17]), .DIA16(di_a[16]), .DIA15(di_a[15]), .DIA14(di_a[14]), .DIA13(di_a[13]), .DIA12(di_a[12]),
    .DIA11(di_a[11]), .DIA10(di_a[10]), .DIA9(di_a[9]),   .DIA8(di_a[8]),   .DIA7(di_a[7]),   .DIA6(di_a[6]),
    .DIA5(di_a[5]),   .DIA4(di_a[4]),   .DIA3(di_a[3]),   .DIA2(di_a[2]),   .DIA1(di_a[1]),   .DIA0(di_a[0]),
    .ADA13(ad_a[13]), .ADA12(ad_a[12]), .ADA11(ad_a[11]), .ADA10(ad_a[10]), .ADA9(ad_a[9]),   .ADA8(ad_a[8]),
    .ADA7(ad_a[7]),   .ADA6(ad_a[6]),   .ADA5(ad_a[5]),   .ADA4(ad_a[4]),   .ADA3(ad_a[3]),   .ADA2(ad_a[2]),
    .ADA1(ad_a[1]),   .ADA0(ad_a[0]),
    .CEA(ce_a), .OCEA(oce_a), .CLKA(clk), .WEA(we_a), .RSTA(rst_a),
    .CSA2(cs_a[2]), .CSA1(cs_a[1]), .CSA0(cs_a[0]),
    .DOA17(do_a[17]), .DOA16(do_a[16]), .DOA15(do_a[15]), .DOA14(do_a[14]), .DOA13(do_a[13]), .DOA12(do_a[12]),
    .DOA11(do_a[11]), .DOA10(do_a[10]), .DOA9(do_a[9]),   .DOA8(do_a[8]),   .DOA7(do_a[7]),   .DOA6(do_a[6]),
    .DOA5(do_a[5]),   .DOA4(do_a[4]),   .DOA3(do_a[3]),   .DOA2(do_a[2]),   .DOA1(do_a[1]),   .DOA0(do_a[0]),
    .DIB17(di_b[17]), .DIB16(di_b[16]), .DIB15(di_b[15]), .DIB14(di_b[14]), .DIB13(di_b[13]), .DIB12(di_b[12]),
    .DIB11(di_b[11]), .DIB10(di_b[10]), .DIB9(di_b[9]),   .DIB8(di_b[8]),   .DIB7(di_b[7]),   .DIB6(di_b[6]),
    .DIB5(di_b[5]),   .DIB4(di_b[4]),   .DIB3(di_b[3]),   .DIB2(di_b[2]),   .DIB1(di_b[1]),   .DIB0(di_b[0]),
    .ADB13(ad_b[13]), .ADB12(ad_b[12]), .ADB11(ad_b[11]), .ADB10(ad_b[10]), .ADB9(ad_b[9]),   .ADB8(ad_b[8]),
    .ADB7(ad_b[7]),   .ADB6(ad_b[6]),   .ADB5(ad_b[5]),   .ADB4(ad_b[4]),   .ADB3(ad_b[3]),   .ADB2(ad_b[2]),
    .ADB1(ad_b[1]),   .ADB0(ad_b[0]),
    .CEB(ce_b), .OCEB(oce_b), .CLKB(clk), .WEB(we_b), .RSTB(rst_b),
    .CSB2(cs_b[2]), .CSB1(cs_b[1]), .CSB0(cs_b[0]),
    .DOB17(do_b[17]), .DOB16(do_b[16]), .DOB15(do_b[15]), .DOB14(do_b[14]), .DOB13(do_b[13]), .DOB12(do_b[12]),
    .DOB11(do_b[11]), .DOB10(do_b[10]), .DOB9(do_b[9]),   .DOB8(do_b[8]),   .DOB7(do_b[7]),   .DOB6(do_b[6]),
    .DOB5(do_b[5]),   .DOB4(do_b[4]),   .DOB3(do_b[3]),   .DOB2(do_b[2]),   .DOB1(do_b[1]),   .DOB0(do_b[0])
  );

  // --------------------------------------------------------------------------
  // Reference as one flat vector of bits
  // --------------------------------------------------------------------------
  // Bit b of row r is bit 18r + b. Words of 1, 2 and 4 bits count only the
  // data bits, 16 to a row, and words of 9 bits and wider count every bit.
  logic [ROWS*18-1:0] cells;

  function automatic int cell_bit(int width, int word, int k);
    int data_bit;
    if (width >= 9) return word * width + k;
    data_bit = word * width + k;
    return (data_bit / 16) * 18 + (data_bit % 16) + (data_bit % 16 >= 8 ? 1 : 0);
  endfunction

  function automatic int word_of(int width, logic [13:0] addr);
    case (width)
      1:  return int'(addr);
      2:  return int'(addr[13:1]);
      4:  return int'(addr[13:2]);
      9:  return int'(addr[13:3]);
      18: return int'(addr[13:4]);
      default: return int'(addr[13:5]);
    endcase
  endfunction

  function automatic logic [35:0] read_word(logic [ROWS*18-1:0] bits, int width, logic [13:0] addr);
    logic [35:0] value = '0;
    for (int k = 0; k < width; k++) value[k] = bits[cell_bit(width, word_of(width, addr), k)];
    return value;
  endfunction

  // Byte k / 9 of a word of 18 or 36 bits is written only when its enable,
  // address bit k / 9, is set.
  function automatic logic [ROWS*18-1:0] write_word(logic [ROWS*18-1:0] old, int width,
                                                    logic [13:0] addr, logic [35:0] data);
    logic [ROWS*18-1:0] value = old;
    for (int k = 0; k < width; k++)
      if (width < 18 || addr[k / 9]) value[cell_bit(width, word_of(width, addr), k)] = data[k];
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Addresses stay within the first 16 rows, so reads often find written
  // words. The two ports never reach the same row in one cycle, because the
  // order of two ports on one cell is not defined for the silicon.
  logic [2:0]  decode_a, decode_b;
  logic [35:0] expect_a, expect_b, latch_a, latch_b;
  logic [13:0] last_ad_b;
  int          seed;

  initial begin
    decode_a = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
    decode_b = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
    cells    = '0;
    for (int slot = 0; slot < 16; slot++) cells[slot * 18 +: 18] = PATTERN_0[slot * 20 +: 18];
    {di_a, di_b, ad_a, ad_b, ce_a, ce_b, oce_a, oce_b, we_a, we_b, rst_a, rst_b} = '0;
    cs_a     = decode_a;
    cs_b     = decode_b;
    expect_a = '0;
    expect_b = '0;
    latch_a  = '0;
    latch_b  = '0;
    errors   = 0;
    reads    = 0;
    seed     = SEED;
  end

  function automatic logic [13:0] pick_address(int width, int random);
    logic [13:0] addr = 14'(random) & 14'h00ff;
    if (width == 36) addr[4] = 1'b0;
    return addr;
  endfunction

  // A reset never meets a write on its port, because the model stops there.
  logic reset_a, reset_b;

  always @(negedge clk) if (run) begin
    ad_a  <= pick_address(WIDTH_A, $random(seed));
    ad_b  <= pick_address(WIDTH_B, $random(seed));
    di_a  <= 18'($random(seed));
    di_b  <= 18'($random(seed));
    ce_a  <= $random(seed) % 8 != 0;
    ce_b  <= $random(seed) % 8 != 0;
    oce_a <= $random(seed) % 4 != 0;
    oce_b <= $random(seed) % 4 != 0;
    reset_a = !PSEUDO && $random(seed) % 32 == 0;
    reset_b = $random(seed) % 32 == 0;
    rst_a <= reset_a;
    rst_b <= reset_b;
    we_a  <= !reset_a && (PSEUDO ? $random(seed) % 2 == 0 : $random(seed) % 3 == 0);
    we_b  <= !reset_b && !PSEUDO && $random(seed) % 3 == 0;
    cs_a  <= $random(seed) % 8 == 0 ? 3'($random(seed)) : decode_a;
    cs_b  <= $random(seed) % 8 == 0 ? 3'($random(seed)) : decode_b;
  end

  // Separate the rows of the two ports after the random draw.
  always @(negedge clk) if (run) begin
    #1;
    if (ad_a[13:4] == ad_b[13:4] || (WIDTH_A == 36 && ad_a[13:5] == ad_b[13:5]))
      ad_b[7] <= ~ad_b[7];
  end

  // --------------------------------------------------------------------------
  // Expected outputs
  // --------------------------------------------------------------------------
  function automatic logic [35:0] port_result(int width, logic through, logic old_first,
                                              logic [13:0] addr, logic write, logic [35:0] held,
                                              logic [ROWS*18-1:0] after);
    if (!write || old_first) return read_word(cells, width, addr);
    if (through)          return read_word(after, width, addr);
    return held;
  endfunction

  logic [ROWS*18-1:0] next_cells;
  logic [35:0]        data_a, result_a, result_b;
  logic               go_a, go_b;

  always @(posedge clk) if (run) begin
    go_a   = ce_a && cs_a == decode_a;
    go_b   = ce_b && cs_b == decode_b;
    data_a = PSEUDO ? {di_b, di_a} : {18'd0, di_a};

    next_cells = cells;
    if (go_a && we_a) next_cells = write_word(next_cells, WIDTH_A, ad_a, data_a);
    if (go_b && we_b) next_cells = write_word(next_cells, WIDTH_B, ad_b, {18'd0, di_b});

    result_a = PSEUDO ? latch_a
                      : port_result(WIDTH_A, WRITEMODE_A == "WRITETHROUGH", WRITEMODE_A == "READBEFOREWRITE",
                                    ad_a, we_a, latch_a, next_cells);
    result_b = port_result(WIDTH_B, WRITEMODE_B == "WRITETHROUGH", WRITEMODE_B == "READBEFOREWRITE",
                           ad_b, we_b, latch_b, next_cells);

    if (REGMODE_A == "OUTREG") expect_a = rst_a ? '0 : oce_a ? latch_a : expect_a;
    if (REGMODE_B == "OUTREG") expect_b = rst_b ? '0 : oce_b ? latch_b : expect_b;
    if (rst_a)     latch_a = '0;
    else if (go_a) latch_a = result_a;
    if (rst_b)     latch_b = '0;
    else if (go_b) latch_b = result_b;
    if (REGMODE_A != "OUTREG") expect_a = latch_a;
    if (REGMODE_B != "OUTREG") expect_b = latch_b;

    cells = next_cells;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // A 36-bit read returns its low half on the A pins and its high half on
  // the B pins. Every narrower read returns its word in the low pins.
  logic [35:0] seen, wanted;
  int          width_seen;

  always @(negedge clk) if (run) begin
    if (WIDTH_B == 36) begin
      seen       = {do_b, do_a};
      wanted     = expect_b;
      width_seen = 36;
    end else begin
      seen       = {18'd0, do_b};
      wanted     = expect_b;
      width_seen = WIDTH_B;
    end
    reads++;
    if ((seen ^ wanted) & ((36'd1 << width_seen) - 36'd1)) begin
      errors++;
      if (errors <= 5)
        $display("FAIL DP16KD %0d/%0d port B at %0t: read %h, expected %h", WIDTH_A, WIDTH_B,
                 $time, seen & ((36'd1 << width_seen) - 36'd1), wanted & ((36'd1 << width_seen) - 36'd1));
    end
    if (!PSEUDO) begin
      reads++;
      if ((do_a ^ expect_a[17:0]) & ((18'd1 << WIDTH_A) - 18'd1)) begin
        errors++;
        if (errors <= 5)
          $display("FAIL DP16KD %0d/%0d port A at %0t: read %h, expected %h", WIDTH_A, WIDTH_B,
                   $time, do_a & ((18'd1 << WIDTH_A) - 18'd1), expect_a[17:0] & ((18'd1 << WIDTH_A) - 18'd1));
      end
    end
  end

endmodule

// ==========================================================================
// Testbench
// ==========================================================================
module tb_dp16kd;

  localparam int CHECKS = 20;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic run = 1'b0;
  int   errors [CHECKS];
  int   reads  [CHECKS];

  always #5000 clk = ~clk;

  // Configurations
  dp16kd_check #(1,  1,  "NORMAL",          "NORMAL",          "NOREG",  "NOREG",  "0b000", "0b000", 11) c0  (clk, run, errors[0],  reads[0]);
  dp16kd_check #(2,  2,  "WRITETHROUGH",    "READBEFOREWRITE", "NOREG",  "OUTREG", "0b000", "0b000", 12) c1  (clk, run, errors[1],  reads[1]);
  dp16kd_check #(4,  4,  "NORMAL",          "NORMAL",          "NOREG",  "NOREG",  "0b000", "0b000", 13) c2  (clk, run, errors[2],  reads[2]);
  dp16kd_check #(4,  4,  "READBEFOREWRITE", "WRITETHROUGH",    "OUTREG", "OUTREG", "0b101", "0b010", 14) c3  (clk, run, errors[3],  reads[3]);
  dp16kd_check #(9,  9,  "WRITETHROUGH",    "NORMAL",          "OUTREG", "NOREG",  "0b000", "0b000", 15) c4  (clk, run, errors[4],  reads[4]);
  dp16kd_check #(18, 18, "NORMAL",          "WRITETHROUGH",    "NOREG",  "NOREG",  "0b000", "0b000", 16) c5  (clk, run, errors[5],  reads[5]);
  dp16kd_check #(18, 18, "READBEFOREWRITE", "NORMAL",          "OUTREG", "OUTREG", "0b011", "0b000", 17) c6  (clk, run, errors[6],  reads[6]);
  dp16kd_check #(1,  18, "NORMAL",          "NORMAL",          "NOREG",  "NOREG",  "0b000", "0b000", 18) c7  (clk, run, errors[7],  reads[7]);
  dp16kd_check #(4,  9,  "WRITETHROUGH",    "WRITETHROUGH",    "NOREG",  "NOREG",  "0b000", "0b000", 19) c8  (clk, run, errors[8],  reads[8]);
  dp16kd_check #(2,  4,  "NORMAL",          "READBEFOREWRITE", "NOREG",  "NOREG",  "0b000", "0b000", 20) c9  (clk, run, errors[9],  reads[9]);
  dp16kd_check #(18, 4,  "WRITETHROUGH",    "NORMAL",          "NOREG",  "OUTREG", "0b000", "0b000", 21) c10 (clk, run, errors[10], reads[10]);
  dp16kd_check #(9,  2,  "READBEFOREWRITE", "WRITETHROUGH",    "NOREG",  "NOREG",  "0b000", "0b000", 22) c11 (clk, run, errors[11], reads[11]);
  dp16kd_check #(36, 36, "NORMAL",          "NORMAL",          "NOREG",  "NOREG",  "0b000", "0b000", 23) c12 (clk, run, errors[12], reads[12]);
  dp16kd_check #(36, 18, "NORMAL",          "NORMAL",          "NOREG",  "OUTREG", "0b000", "0b000", 24) c13 (clk, run, errors[13], reads[13]);
  dp16kd_check #(36, 9,  "NORMAL",          "NORMAL",          "NOREG",  "NOREG",  "0b000", "0b000", 25) c14 (clk, run, errors[14], reads[14]);
  dp16kd_check #(36, 4,  "NORMAL",          "NORMAL",          "NOREG",  "NOREG",  "0b000", "0b000", 26) c15 (clk, run, errors[15], reads[15]);
  dp16kd_check #(36, 2,  "NORMAL",          "NORMAL",          "NOREG",  "NOREG",  "0b000", "0b000", 27) c16 (clk, run, errors[16], reads[16]);
  dp16kd_check #(36, 1,  "NORMAL",          "NORMAL",          "NOREG",  "OUTREG", "0b000", "0b000", 28) c17 (clk, run, errors[17], reads[17]);

  // Forms of the lane netlist
  dp16kd_check #(4,  4,  "READBEFOREWRITE", "READBEFOREWRITE", "NOREG",  "NOREG",  "0b000", "0b000", 29) c18 (clk, run, errors[18], reads[18]);
  dp16kd_check #(18, 18, "READBEFOREWRITE", "READBEFOREWRITE", "NOREG",  "NOREG",  "0b000", "0b000", 30) c19 (clk, run, errors[19], reads[19]);

  initial begin
    int total_errors = 0;
    int total_reads  = 0;

    #1;
    run = 1'b1;
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);
    run = 1'b0;
    #1;

    for (int i = 0; i < CHECKS; i++) begin
      total_errors += errors[i];
      total_reads  += reads[i];
    end
    $display("tb_dp16kd: %0d configurations, %0d reads compared, %0d wrong", CHECKS, total_reads, total_errors);
    if (total_errors != 0 || total_reads < CHECKS * CYCLES) $fatal(1, "tb_dp16kd: FAIL");
    $display("tb_dp16kd: PASS");
    $finish;
  end

endmodule
