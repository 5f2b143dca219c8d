// ==========================================================================
// link_fifo.sv  Dual-clock FIFO with Gray-coded pointers
// ==========================================================================

module link_fifo #(
  parameter int WIDTH      = 64,
  parameter int ADDR_W     = 8,
  parameter bit REGISTERED = 1'b1
) (
  input  logic              wr_clk,
  input  logic              wr_rst,
  input  logic              wr_en,
  input  logic [WIDTH-1:0]  wr_data,
  output logic [ADDR_W:0]   wr_free,

  input  logic              rd_clk,
  input  logic              rd_rst,
  input  logic              rd_en,
  output logic [WIDTH-1:0]  rd_data,
  output logic [ADDR_W:0]   rd_count
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_W:0]  wr_ptr, rd_ptr;
  logic             wr_full, wr_take;
  logic [ADDR_W:0]  wr_used;
  logic [ADDR_W:0]  wr_ptr_gray_seen, rd_ptr_gray_seen;
  logic [ADDR_W:0]  wr_ptr_seen, rd_ptr_seen;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------
  // The full flag is registered for timing. It can only be late to clear,
  // never late to set, because the read pointer seen here only moves on.
  assign wr_take = wr_en && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_take)
      mem[wr_ptr[ADDR_W-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr  <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_ptr  <= wr_ptr + (ADDR_W + 1)'(wr_take);
      wr_full <= wr_take ? wr_used == (ADDR_W + 1)'(DEPTH - 1) : wr_used == (ADDR_W + 1)'(DEPTH);
    end
  end

  // The write takes the last select of the full flag, so it no longer runs
  // through the pointer subtraction.
  assign wr_used = wr_ptr - rd_ptr_seen;
  assign wr_free = (ADDR_W + 1)'(DEPTH) - wr_used;

  // ------------------------------------------------------------------------
  // Pointer crossings
  // ------------------------------------------------------------------------
  cdc_gray #(.WIDTH(ADDR_W + 1)) wr_to_rd (
    .src_clk   (wr_clk),
    .src_rst   (wr_rst),
    .src_count (wr_ptr),
    .dst_clk   (rd_clk),
    .dst_rst   (rd_rst),
    .dst_count (wr_ptr_gray_seen)
  );

  cdc_gray #(.WIDTH(ADDR_W + 1)) rd_to_wr (
    .src_clk   (rd_clk),
    .src_rst   (rd_rst),
    .src_count (rd_ptr),
    .dst_clk   (wr_clk),
    .dst_rst   (wr_rst),
    .dst_count (rd_ptr_gray_seen)
  );

  // Register the decoded pointers to keep the Gray decode out of the
  // count arithmetic. The extra cycle only makes both counts more cautious.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) wr_ptr_seen <= '0;
    else        wr_ptr_seen <= wr_ptr_gray_seen;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) rd_ptr_seen <= '0;
    else        rd_ptr_seen <= rd_ptr_gray_seen;
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------
  assign rd_count = wr_ptr_seen - rd_ptr;

  always_ff @(posedge rd_clk) begin
    if (rd_rst)
      rd_ptr <= '0;
    else if (rd_en && rd_count != 0)
      rd_ptr <= rd_ptr + 1'b1;
  end

  if (REGISTERED) begin : g_block
    always_ff @(posedge rd_clk) begin
      if (rd_en)
        rd_data <= mem[rd_ptr[ADDR_W-1:0]];
    end
  end else begin : g_lut
    assign rd_data = mem[rd_ptr[ADDR_W-1:0]];
  end

endmodule
