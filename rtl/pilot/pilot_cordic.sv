// ==========================================================================
// pilot_cordic.sv  Pipelined vectoring CORDIC for pilot phase
// ==========================================================================

module pilot_cordic #(
  parameter int IN_W  = 18,
  parameter int TAG_W = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic signed [IN_W-1:0] in_x,
  input  logic signed [IN_W-1:0] in_y,
  input  logic                   in_flip,
  input  logic [TAG_W-1:0]       in_tag,
  output logic                   out_valid,
  output logic [15:0]            out_phase,
  output logic [TAG_W-1:0]       out_tag
);

  localparam int STAGES  = 14;
  localparam int WIDTH   = 23;
  localparam int GUARD   = 4;
  localparam int ANGLE_W = 20;

  // atan(2^-i) in 2^-20 turn, rounded, stage 0 in the low bits
  localparam logic [STAGES*ANGLE_W-1:0] ATAN = {
    20'h00014, 20'h00029, 20'h00051, 20'h000A3, 20'h00146, 20'h0028C, 20'h00518,
    20'h00A2F, 20'h0145D, 20'h028B1, 20'h05111, 20'h09FB4, 20'h12E40, 20'h20000
  };

  logic signed [WIDTH-1:0] x [STAGES+1];
  logic signed [WIDTH-1:0] y [STAGES+1];
  logic [ANGLE_W-1:0]      z [STAGES+1];
  logic [TAG_W-1:0]        tag [STAGES+1];
  logic [STAGES:0]         valid;

  // --------------------------------------------------------------------------
  // Fold into the right half-plane
  // --------------------------------------------------------------------------
  logic signed [WIDTH-1:0] start_x, start_y;

  assign start_x = WIDTH'(in_x) <<< GUARD;
  assign start_y = WIDTH'(in_y) <<< GUARD;

  always_ff @(posedge clk) begin
    if (start_x < 0) begin
      x[0] <= -start_x;
      y[0] <= -start_y;
    end else begin
      x[0] <= start_x;
      y[0] <= start_y;
    end
    z[0]   <= {start_x < 0 ^ in_flip, {(ANGLE_W-1){1'b0}}};
    tag[0] <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Micro-rotations
  // --------------------------------------------------------------------------
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    // One adder per word, with the direction as inversion and carry-in
    always_ff @(posedge clk) begin
      logic                    down;
      logic signed [WIDTH-1:0] shifted_x, shifted_y;
      down      = y[stage] >= 0;
      shifted_x = x[stage] >>> stage;
      shifted_y = y[stage] >>> stage;
      x[stage+1] <= x[stage] + (shifted_y ^ {WIDTH{!down}}) + WIDTH'(!down);
      y[stage+1] <= y[stage] + (shifted_x ^ {WIDTH{down}}) + WIDTH'(down);
      z[stage+1] <= z[stage] + (ATAN[stage*ANGLE_W +: ANGLE_W] ^ {ANGLE_W{!down}}) + ANGLE_W'(!down);
      tag[stage+1] <= tag[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= {valid[STAGES-1:0], in_valid};
  end

  // --------------------------------------------------------------------------
  // Round to 2^-16 turn
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= valid[STAGES];
    out_phase <= 16'((z[STAGES] + 20'h00008) >> 4);
    out_tag   <= tag[STAGES];
  end

endmodule
