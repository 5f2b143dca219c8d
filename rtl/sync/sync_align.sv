// ==========================================================================
// sync_align.sv  Eight-sample alignment shifter, three stages
// ==========================================================================

module sync_align (
  input  logic            clk,
  input  logic            en,
  input  logic [7:0][7:0] current,
  input  logic [7:0][7:0] previous,
  input  logic [2:0]      lane,
  input  logic [9:0]      tag_in,
  output logic [7:0][7:0] aligned,
  output logic [9:0]      tag_out
);

  // Output sample i is sample lane + i of {current, previous}.
  logic [15:0][7:0] joined;
  logic [11:0][7:0] stage1;
  logic [9:0][7:0]  stage2;
  logic [1:0]       lane1;
  logic             lane2;
  logic [9:0]       tag1, tag2;

  assign joined = {current, previous};

  always_ff @(posedge clk) begin
    if (en) begin
      for (int i = 0; i < 12; i++) stage1[i] <= lane[2] ? joined[i+4] : joined[i];
      lane1 <= lane[1:0];
      tag1  <= tag_in;

      for (int i = 0; i < 10; i++) stage2[i] <= lane1[1] ? stage1[i+2] : stage1[i];
      lane2 <= lane1[0];
      tag2  <= tag1;

      for (int i = 0; i < 8; i++) aligned[i] <= lane2 ? stage2[i+1] : stage2[i];
      tag_out <= tag2;
    end
  end

endmodule
