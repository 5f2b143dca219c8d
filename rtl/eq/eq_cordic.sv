// ==========================================================================
// eq_cordic.sv  Pipelined rotating CORDIC, gain left in
// ==========================================================================

module eq_cordic #(
  parameter int IN_W    = 16,
  parameter int OUT_W   = 18,
  parameter int ANGLE_W = 24,
  parameter int STAGES  = 12
) (
  input  logic                     clk,
  input  logic signed [IN_W-1:0]   in_re,
  input  logic signed [IN_W-1:0]   in_im,
  input  logic [ANGLE_W-1:0]       angle,
  output logic signed [OUT_W-1:0]  out_re,
  output logic signed [OUT_W-1:0]  out_im,

  // out_re and out_im a cycle early, for registers outside
  output logic signed [OUT_W-1:0]  next_re,
  output logic signed [OUT_W-1:0]  next_im
);

  localparam int GUARD  = 2;
  localparam int W      = OUT_W + GUARD;
  localparam int TURN_W = 18;
  localparam int ZW     = TURN_W - 1;
  localparam int DROP   = ANGLE_W - TURN_W;

  // round(atan(2^-i) / 2 pi * 2^18)
  function automatic logic signed [ZW-1:0] atan(input int i);
    case (i)
      0:       return 17'sd32768;
      1:       return 17'sd19344;
      2:       return 17'sd10221;
      3:       return 17'sd5188;
      4:       return 17'sd2604;
      5:       return 17'sd1303;
      6:       return 17'sd652;
      7:       return 17'sd326;
      8:       return 17'sd163;
      9:       return 17'sd81;
      10:      return 17'sd41;
      default: return 17'sd20;
    endcase
  endfunction

  logic signed [W-1:0]  x [STAGES+1];
  logic signed [W-1:0]  y [STAGES+1];
  logic signed [ZW-1:0] z [STAGES+1];

  // ------------------------------------------------------------------------
  // Quadrant
  // ------------------------------------------------------------------------
  // The rotation is by -angle, rounded to 2^-18 turn. The top two bits of
  // -angle + 1/8 turn pick the nearest multiple of 90 degrees, done exactly,
  // and leave a residual within 45 degrees for the micro-rotations.
  logic [ANGLE_W-1:0]   turn;
  logic [1:0]           quadrant;
  logic signed [W-1:0]  wide_re, wide_im;

  always_ff @(posedge clk) begin
    turn    <= -angle + (ANGLE_W'(1) << (ANGLE_W - 3)) + (ANGLE_W'(1) << (DROP - 1));
    wide_re <= W'(in_re) <<< GUARD;
    wide_im <= W'(in_im) <<< GUARD;
  end

  assign quadrant = turn[ANGLE_W-1 -: 2];

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin x[0] <= wide_re;  y[0] <= wide_im;  end
      2'd1: begin x[0] <= -wide_im; y[0] <= wide_re;  end
      2'd2: begin x[0] <= -wide_re; y[0] <= -wide_im; end
      2'd3: begin x[0] <= wide_im;  y[0] <= -wide_re; end
    endcase
    z[0] <= $signed({1'b0, turn[ANGLE_W-3:DROP]}) - (ZW'(1) <<< (ZW - 2));
  end

  // ------------------------------------------------------------------------
  // Micro-rotations
  // ------------------------------------------------------------------------
  // Each add or subtract is written as an add of the inverted operand plus
  // one, which maps to a single carry chain.
  for (genvar i = 0; i < STAGES; i++) begin : stage
    localparam logic signed [ZW-1:0] ATAN = atan(i);

    logic up;
    assign up = !z[i][ZW-1];

    always_ff @(posedge clk) begin
      x[i+1] <= x[i] + (((y[i] >>> i) ^ $signed({W{up}})) + $signed(W'(up)));
      y[i+1] <= y[i] + (((x[i] >>> i) ^ $signed({W{!up}})) + $signed(W'(!up)));
      z[i+1] <= z[i] + ((ATAN ^ $signed({ZW{up}})) + $signed(ZW'(up)));
    end
  end

  // ------------------------------------------------------------------------
  // Output rounding
  // ------------------------------------------------------------------------
  assign next_re = OUT_W'((x[STAGES] + (W'(1) <<< (GUARD - 1))) >>> GUARD);
  assign next_im = OUT_W'((y[STAGES] + (W'(1) <<< (GUARD - 1))) >>> GUARD);

  always_ff @(posedge clk) begin
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
