// ==========================================================================
// tb_top_host.sv  Host access through the pins of the top level
// ==========================================================================

`timescale 1ps/1ps

module tb_top_host;

  // --------------------------------------------------------------------------
  // Board
  // --------------------------------------------------------------------------
  logic        osc_25m = 1'b0;
  logic        adc_dco = 1'b0;
  logic        rst_n = 1'b0;
  logic        qspi_sclk = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  master_io = 4'h0;
  logic        master_drive = 1'b0;
  wire  [3:0]  qspi_io = master_drive ? master_io : 4'bz;
  wire         adc_spi_mosi;
  logic [15:0] adc_data = '0;
  logic        adc_fco = 1'b0;

  logic        link_clk_out, link_frame, irq;
  logic [7:0]  link_data;
  logic        adc_spi_sclk, adc_spi_cs_n, adc_reset;
  logic [3:0]  status;

  always #20000 osc_25m = ~osc_25m;
  // The DCO runs 400 ppm slow, so the sample clock drifts against host_clk
  // (19.992 ns from the PLL model) and never keeps one phase to it.
  always #2501  adc_dco = ~adc_dco;

  pullup (adc_spi_mosi);

  dmt_rx_top dut (
    .adc_dco      (adc_dco),
    .adc_fco      (adc_fco),
    .adc_data     (adc_data),
    .link_clk_out (link_clk_out),
    .link_frame   (link_frame),
    .link_data    (link_data),
    .qspi_sclk    (qspi_sclk),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .adc_spi_sclk (adc_spi_sclk),
    .adc_spi_cs_n (adc_spi_cs_n),
    .adc_spi_mosi (adc_spi_mosi),
    .adc_spi_miso (1'b1),
    .adc_reset    (adc_reset),
    .osc_25m      (osc_25m),
    .rst_n        (rst_n),
    .irq          (irq),
    .status       (status)
  );

  // --------------------------------------------------------------------------
  // Quad-SPI master
  // --------------------------------------------------------------------------
  task automatic sclk_cycle(input logic [3:0] nibble);
    master_io = nibble;
    #10000 qspi_sclk = 1'b1;
    #10000 qspi_sclk = 1'b0;
  endtask

  task automatic frame_head(input logic [7:0] command, input logic [15:0] address);
    master_drive = 1'b1;
    qspi_cs_n = 1'b0;
    sclk_cycle(command[7:4]);
    sclk_cycle(command[3:0]);
    for (int i = 3; i >= 0; i--) sclk_cycle(address[4*i +: 4]);
  endtask

  task automatic qspi_write(input logic [15:0] address, input logic [31:0] data);
    frame_head(8'h02, address);
    for (int i = 7; i >= 0; i--) sclk_cycle(data[4*i +: 4]);
    #10000 qspi_cs_n = 1'b1;
    master_drive = 1'b0;
    #40000;
  endtask

  task automatic qspi_read(input logic [15:0] address, output logic [31:0] data);
    frame_head(8'h0B, address);
    master_drive = 1'b0;
    for (int i = 0; i < 6; i++) sclk_cycle(4'h0);
    for (int i = 0; i < 8; i++) begin
      #10000 data = {data[27:0], qspi_io};
      qspi_sclk = 1'b1;
      #10000 qspi_sclk = 1'b0;
    end
    #10000 qspi_cs_n = 1'b1;
    #40000;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t ps", name, $time);
    end
  endtask

  logic [31:0] data;

  initial begin
    // CS starts low for one step so the frame counters see their reset edge
    qspi_cs_n = 1'b0;
    #1 qspi_cs_n = 1'b1;
    #2_000_000 rst_n = 1'b1;
    #3_000_000;

    check("pll locked", status[3] === 1'b1);
    qspi_read(16'h0000, data);
    check("id through the pins", data === 32'h444D_5401);
    qspi_write(16'h0007, 32'hCAFE_F00D);
    qspi_read(16'h0007, data);
    check("scratch through the pins", data === 32'hCAFE_F00D);
    qspi_read(16'h0004, data);
    check("tone and link out of reset", data[6:5] === 2'b00);
    check("no unknown on control outputs",
          !$isunknown({irq, adc_reset, adc_spi_sclk, adc_spi_cs_n, link_frame, link_clk_out}));

    qspi_write(16'h0003, 32'h0000_0002);
    qspi_read(16'h0004, data);
    check("tone reset seen", data[5] === 1'b1);
    qspi_write(16'h0003, 32'h0000_0000);
    #1_000_000;
    qspi_read(16'h0004, data);
    check("tone reset ended", data[5] === 1'b0);

    // A dropped pair pulses pair_dropped once and leaves the split's
    // overflow set until the next sample reset. It is one event, so
    // ERROR.buffer_overflow must be set once and then stay clear after a
    // write of 1, and only that.
    force dut.split.overflow = 1'b1;
    @(posedge dut.sample_clk) force dut.pair_dropped = 1'b1;
    @(posedge dut.sample_clk) release dut.pair_dropped;
    #60_000_000;
    qspi_read(16'h0005, data);
    check("dropped pair sets ERROR.buffer_overflow", data[4] === 1'b1);
    // A write of 1 to every other bit leaves the flag set
    qspi_write(16'h0005, 32'hFFFF_FFEF);
    qspi_read(16'h0005, data);
    check("ERROR.buffer_overflow kept by a write of 0 to its bit", data[4] === 1'b1);
    qspi_write(16'h0005, 32'h0000_0010);
    #60_000_000;
    qspi_read(16'h0005, data);
    check("ERROR.buffer_overflow stays clear after its clear", data[4] === 1'b0);
    release dut.split.overflow;

    // training registers at their reset values, nothing measured
    qspi_read(16'h0023, data);
    check("TRAIN_CONTROL reset value", data === 32'h0000_1000);
    qspi_read(16'h0024, data);
    check("TRAIN_PATTERN reset value", data === 32'h0000_0000);
    qspi_read(16'h0025, data);
    check("TRAIN_STATUS clear while training is off", data === 32'h0000_0000);
    qspi_read(16'h0004, data);
    check("STATUS.train_done clear while training is off", data[7] === 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top-level host testbench failed");
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
