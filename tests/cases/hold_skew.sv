// ==========================================================================
// hold_skew.sv  Register pairs for the hold check
// ==========================================================================

// The capture register's clock passes eight LUTs and their routing, so the
// data reaches it several nanoseconds before its clock edge. This pair
// violates hold.
module hold_capture_late (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [8:0] clock_tap;
  logic       launch;
  logic       capture;

  clock_delay delay (.clk_in(clk), .clk_out(clock_tap));

  always_ff @(posedge clk)          launch  <= d;
  always_ff @(posedge clock_tap[8]) capture <= launch;

  assign q = capture;
endmodule

// The same pair with the delay on the launch clock. It meets hold by the
// whole delay and fails setup at any useful rate.
module hold_launch_late (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [8:0] clock_tap;
  logic       launch;
  logic       capture;

  clock_delay delay (.clk_in(clk), .clk_out(clock_tap));

  always_ff @(posedge clock_tap[8]) launch  <= d;
  always_ff @(posedge clk)          capture <= launch;

  assign q = capture;
endmodule

// An output register in the I/O cell whose clock passes the eight LUTs,
// fed from a fabric register on the pin clock. This pair violates hold at
// the I/O-cell register.
module hold_io_late (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [8:0] clock_tap;
  logic       launch;

  (* syn_useioff = 1 *) logic capture;

  clock_delay delay (.clk_in(clk), .clk_out(clock_tap));

  always_ff @(posedge clk)          launch  <= d;
  always_ff @(posedge clock_tap[8]) capture <= launch;

  assign q = capture;
endmodule

// A shift register of 32 stages, so that nextpnr puts its clock on the
// global network. It meets hold and must pass the check.
module hold_global (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [31:0] shift;

  always_ff @(posedge clk) shift <= {shift[30:0], d};

  assign q = shift[31];
endmodule

// The lane's multiplier with its own input, pipeline and output registers,
// fed and read by fabric registers. It meets hold and must pass the check.
module hold_multiplier (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [35:0]        shift;
  logic signed [35:0] product;
  logic [35:0]        result;

  always_ff @(posedge clk) shift <= {shift[34:0], d};

  dsp_mult multiplier (
    .clk(clk), .enable(1'b1), .a(shift[17:0]), .b(shift[35:18]), .product(product)
  );

  always_ff @(posedge clk) result <= product;

  assign q = ^result;
endmodule

// --------------------------------------------------------------------------
// Eight LUT buffers in a chain
// --------------------------------------------------------------------------
module clock_delay (
  input  logic       clk_in,
  output logic [8:0] clk_out
);
  assign clk_out[0] = clk_in;

  for (genvar stage = 0; stage < 8; stage++) begin : buffer
    (* keep *) LUT4 #(.INIT(16'haaaa)) lut (
      .A(clk_out[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_out[stage+1])
    );
  end
endmodule

// Declared here so that read_slang elaborates the instances, which
// synth_ecp5 then maps to its own LUT4.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
