// ==========================================================================
// fft_delay.sv  Fixed delay line of a butterfly stage
// ==========================================================================

module fft_delay #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH < 16) begin : shift

    logic [DEPTH-1:0][WIDTH-1:0] taps;

    always_ff @(posedge clk) begin
      taps[0] <= d;
      for (int i = 1; i < DEPTH; i++)
        taps[i] <= taps[i-1];
    end

    assign q = taps[DEPTH-1];

    logic unused_rst;
    assign unused_rst = rst;

  end else begin : ram

    localparam int ADDR_W = $clog2(DEPTH);

    logic [WIDTH-1:0]  mem [DEPTH];
    logic [ADDR_W-1:0] wr_addr;
    logic [ADDR_W-1:0] rd_addr;
    logic [WIDTH-1:0]  rd_data;
    logic [WIDTH-1:0]  rd_hold;

    // The read runs two entries ahead of the write because the memory read
    // and the fabric register behind it add two cycles to the delay.
    always_ff @(posedge clk) begin
      if (rst) begin
        wr_addr <= '0;
        rd_addr <= ADDR_W'(2);
      end else begin
        wr_addr <= wr_addr + 1'b1;
        rd_addr <= rd_addr + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      mem[wr_addr] <= d;
      rd_data      <= mem[rd_addr];
      rd_hold      <= rd_data;
    end

    assign q = rd_hold;

  end

endmodule
