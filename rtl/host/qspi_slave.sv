// ==========================================================================
// qspi_slave.sv  Quad-SPI 4-4-4 slave with host_clk bus side
// ==========================================================================

module qspi_slave #(
  parameter int DUMMY_CYCLES = 6,
  parameter bit IO_REGISTERS = 1'b0
) (
  // pins
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  // register bus
  input  logic        host_clk,
  input  logic        host_rst,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;
  localparam logic [7:0] CMD_BURST = 8'h32;

  localparam logic [4:0] DATA_START = 5'd6;
  localparam logic [4:0] READ_LOAD  = DATA_START + 5'(DUMMY_CYCLES);

  // --------------------------------------------------------------------------
  // SCLK domain, input side
  // --------------------------------------------------------------------------
  logic [4:0]  count;
  logic [7:0]  command;
  logic [15:0] address;
  logic [27:0] shift;
  logic [2:0]  nibble;
  logic        word_done;

  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_data;
  logic        request_toggle;

  wire [15:0] address_next = {address[11:0], qspi_io_in};
  wire [31:0] word_next    = {shift, qspi_io_in};
  wire        write_kind   = (command == CMD_WRITE) || (command == CMD_BURST);

  // frame counters, cleared while CS is high
  always_ff @(posedge qspi_sclk or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      count     <= '0;
      nibble    <= '0;
      word_done <= 1'b0;
    end else begin
      if (count != '1) count <= count + 1'b1;
      if (count >= DATA_START && write_kind && !word_done) begin
        nibble <= nibble + 1'b1;
        if (nibble == 3'd7 && command == CMD_WRITE) word_done <= 1'b1;
      end
    end
  end

  // command, address and data shift
  always_ff @(posedge qspi_sclk) begin
    if (!qspi_cs_n) begin
      if (count < 5'd2) command <= {command[3:0], qspi_io_in};
      if (count >= 5'd2 && count < DATA_START) address <= address_next;
      if (count >= DATA_START) begin
        shift <= word_next[27:0];
        if (write_kind && nibble == 3'd7) address <= address + 1'b1;
      end
    end
  end

  wire read_start = count == DATA_START - 5'd1 && command == CMD_READ;
  wire word_end   = count >= DATA_START && write_kind && !word_done && nibble == 3'd7;

  // Only the toggle is reset. The hold registers are read by host_clk a
  // bounded time after the toggle and are stable until the next transfer.
  always_ff @(posedge qspi_sclk or posedge host_rst) begin
    if (host_rst)                               request_toggle <= 1'b0;
    else if (!qspi_cs_n && (read_start || word_end)) request_toggle <= ~request_toggle;
  end

  always_ff @(posedge qspi_sclk) begin
    if (!qspi_cs_n && read_start) begin
      hold_write <= 1'b0;
      hold_addr  <= address_next;
    end
    if (!qspi_cs_n && word_end) begin
      hold_write <= 1'b1;
      hold_addr  <= address;
      hold_data  <= word_next;
    end
  end

  // --------------------------------------------------------------------------
  // SCLK domain, output side
  // --------------------------------------------------------------------------
  logic [31:0] read_hold;
  logic [27:0] out_shift;

  wire read_load = command == CMD_READ && count == READ_LOAD - 5'd1;

  // Each nibble is launched on the rising edge ahead of the one at which the
  // host samples it, which gives the read path a whole SCLK period. The data
  // registers are packed into the I/O cells, so their clock-to-pin delay is
  // that of the cell alone. The enable stays in the fabric because the pad
  // takes it inverted. Out of context there are no pads, so IO_REGISTERS is
  // set only at the top level.
  (* syn_useioff = IO_REGISTERS *) logic [3:0] pin_data;

  always_ff @(posedge qspi_sclk or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      pin_data   <= '0;
      qspi_io_oe <= 1'b0;
    end else if (read_load) begin
      pin_data   <= read_hold[31:28];
      qspi_io_oe <= 1'b1;
    end else begin
      pin_data   <= out_shift[27:24];
    end
  end

  // read_hold is written by host_clk at most four host cycles after the last
  // address edge and taken here DUMMY_CYCLES SCLK periods after it. The
  // clear at the start of a board reset comes at any time, and a read whose
  // load meets it can return a mix of the old word and zero.
  always_ff @(posedge qspi_sclk) begin
    if (read_load) out_shift <= read_hold[27:0];
    else           out_shift <= {out_shift[23:0], 4'h0};
  end

  assign qspi_io_out = pin_data;

  // --------------------------------------------------------------------------
  // host_clk side
  // --------------------------------------------------------------------------
  logic toggle_sync;
  logic toggle_seen;

  cdc_bit request_sync (
    .clk (host_clk),
    .rst (host_rst),
    .d   (request_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      toggle_seen <= 1'b0;
      bus_valid   <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      bus_valid   <= toggle_sync ^ toggle_seen;
    end
  end

  // bus_addr follows hold_addr on every edge, so the units can register
  // their read words one edge ahead of bus_valid. hold_addr changes only on
  // the SCLK edge that flips the toggle, and its routed delay is bounded
  // below 10 ns, so it has settled by the edge at which the second
  // synchronizer flop takes the toggle. A capture that meets the change can
  // go metastable, and the words that the units register from it on the
  // next edge are never taken.
  always_ff @(posedge host_clk) begin
    bus_addr <= hold_addr;
    if (toggle_sync ^ toggle_seen) begin
      bus_write <= hold_write;
      bus_wdata <= hold_data;
    end
  end

  // bus_rdata is the OR of the units' registered read words. No strobe
  // rises in host_rst, so the register is cleared then, or a read during a
  // board reset would return the last word read before it.
  always_ff @(posedge host_clk) begin
    if (host_rst)                     read_hold <= '0;
    else if (bus_valid && !bus_write) read_hold <= bus_rdata;
  end

endmodule
