// ==========================================================================
// host_port.sv  Host registers, memory window and ADC setup
// ==========================================================================

module host_port #(
  parameter logic [31:0] ID_VALUE       = 32'h444D_5401,
  parameter logic [3:0]  MU_SHIFT_RESET = 4'd6,
  parameter logic [8*32-1:0] SYNC_RESET = '0,
  parameter int          DUMMY_CYCLES   = 6,
  parameter bit          IO_REGISTERS   = 1'b0
) (
  input  logic        host_clk,
  input  logic        host_rst,

  // quad-SPI pins
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  // ADC setup pins
  output logic        adc_spi_sclk,
  output logic        adc_spi_cs_n,
  output logic        adc_spi_mosi_out,
  output logic        adc_spi_mosi_oe,
  input  logic        adc_spi_mosi_in,
  input  logic        adc_spi_miso,
  output logic        adc_reset,
  output logic        irq,

  // controls, quasi-static
  output logic [3:0]  mu_shift,
  output logic        freeze,
  output logic [1:0]  table_ready,
  output logic        reset_sample,
  output logic        reset_tone,
  output logic        reset_link,
  output logic [8*32-1:0] sync_control,
  output logic [16*7-1:0] delay_set,
  output logic        tone_controls_written,
  output logic        sample_controls_written,

  // state of the other domains, synchronized to host_clk
  input  logic        sample_down,
  input  logic        tone_down,
  input  logic        link_down,
  input  logic        adc_clock_good,
  input  logic        aligned,
  input  logic        sym_lock,
  input  logic        table_in_use,
  input  logic        train_done,
  input  logic [31:0] train_status,

  // events, one host_clk cycle each
  input  logic        buffer_overflow,
  input  logic        table_not_ready,

  // register bus shared with the monitor unit, which registers its hit and word
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        unit_hit,
  input  logic        unit_refused,
  input  logic [31:0] unit_rdata,

  // counters, synchronized to host_clk
  input  logic [4*32-1:0] sample_counters,
  input  logic [4*32-1:0] tone_counters,
  input  logic [4*32-1:0] link_counters,

  // tone-domain request port
  input  logic        tone_clk,
  input  logic        tone_rst,
  output logic        hreq_valid,
  input  logic        hreq_ready,
  output logic        hreq_write,
  output logic [15:0] hreq_addr,
  output logic [47:0] hreq_wdata,
  input  logic        hrsp_valid,
  input  logic [47:0] hrsp_rdata,
  input  logic [31:0] hrsp_symbol
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_CONTROL      = 16'h0001;
  localparam logic [15:0] A_TABLE_READY  = 16'h0002;
  localparam logic [15:0] A_RESET        = 16'h0003;
  localparam logic [15:0] A_STATUS       = 16'h0004;
  localparam logic [15:0] A_ERROR        = 16'h0005;
  localparam logic [15:0] A_IRQ_ENABLE   = 16'h0006;
  localparam logic [15:0] A_SCRATCH      = 16'h0007;
  localparam logic [15:0] A_TRAIN_STATUS = 16'h0025;
  localparam logic [15:0] A_SPI_CONTROL  = 16'h0040;
  localparam logic [15:0] A_SPI_WDATA    = 16'h0041;
  localparam logic [15:0] A_SPI_RDATA    = 16'h0042;
  localparam logic [15:0] A_MEM_ADDR     = 16'h0050;
  localparam logic [15:0] A_MEM_WLO      = 16'h0051;
  localparam logic [15:0] A_MEM_WHI      = 16'h0052;
  localparam logic [15:0] A_MEM_CMD      = 16'h0053;
  localparam logic [15:0] A_MEM_RLO      = 16'h0054;
  localparam logic [15:0] A_MEM_RHI      = 16'h0055;
  localparam logic [15:0] A_MEM_STATUS   = 16'h0056;
  localparam logic [15:0] A_MEM_SYMBOL   = 16'h0057;

  localparam logic [15:0] WINDOW_BASE    = 16'h1000;
  localparam logic [15:0] WINDOW_END     = 16'h1BFF;

  // Stored bits of the sync words. TRAIN_CONTROL keeps enable and length,
  // TRAIN_PATTERN the two port words, and TRAIN_STATUS is read only.
  localparam logic [8*32-1:0] SYNC_STORED = {{2{32'hFFFF_FFFF}}, 32'h0000_0000, 32'h0000_FFFF,
                                             32'h0000_1F01, {3{32'hFFFF_FFFF}}};

  // --------------------------------------------------------------------------
  // Quad-SPI bus
  // --------------------------------------------------------------------------
  logic [31:0] bus_rdata;

  qspi_slave #(.DUMMY_CYCLES(DUMMY_CYCLES), .IO_REGISTERS(IO_REGISTERS)) qspi (
    .qspi_sclk   (qspi_sclk),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io_in  (qspi_io_in),
    .qspi_io_out (qspi_io_out),
    .qspi_io_oe  (qspi_io_oe),
    .host_clk    (host_clk),
    .host_rst    (host_rst),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rdata   (bus_rdata)
  );

  wire write_strobe = bus_valid && bus_write;
  wire read_strobe  = bus_valid && !bus_write;

  // --------------------------------------------------------------------------
  // Decode of the domain-owned ranges
  // --------------------------------------------------------------------------
  wire in_sample_counters = bus_addr[15:2] == 14'h0004;
  wire in_tone_counters   = bus_addr[15:2] == 14'h0005;
  wire in_link_counters   = bus_addr[15:2] == 14'h0006;
  wire in_sync            = bus_addr[15:3] == 13'h0004;
  wire in_deskew          = bus_addr[15:4] == 12'h003;
  wire in_window          = bus_addr >= WINDOW_BASE && bus_addr <= WINDOW_END;

  // The counter hits are registered with the read words, one edge ahead of
  // bus_valid. The refusal itself is taken in the strobe cycle from the
  // live domain views, so an access whose strobe rises in the cycle in
  // which a reset ends is carried out and not refused.
  logic sample_count_hit, tone_count_hit, link_count_hit;

  wire counters_refused = (sample_count_hit && sample_down) ||
                          (tone_count_hit   && tone_down)   ||
                          (link_count_hit   && link_down);
  wire read_refused        = read_strobe && counters_refused;
  wire unit_access_refused = bus_valid && unit_hit && unit_refused;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  logic [5:0]  error_flags;
  logic [5:0]  irq_enable;
  logic [31:0] scratch;
  logic [31:0] sync_words [8];
  logic [6:0]  delay_words [16];

  logic        spi_three_wire;
  logic [4:0]  spi_last_bit;
  logic [4:0]  spi_turnaround;
  logic [3:0]  spi_divider;
  logic [31:0] spi_wdata;
  logic [31:0] spi_rdata;
  logic        spi_busy;
  logic        spi_start;

  logic [15:0] mem_addr;
  logic [31:0] mem_wdata_lo;
  logic [15:0] mem_wdata_hi;
  logic [47:0] mem_rdata;
  logic [31:0] mem_symbol;
  logic        mem_done;
  logic        mem_refused;

  always_ff @(posedge host_clk) begin
    spi_start               <= 1'b0;
    tone_controls_written   <= write_strobe && (bus_addr == A_CONTROL || bus_addr == A_TABLE_READY);
    sample_controls_written <= write_strobe && ((in_sync && bus_addr != A_TRAIN_STATUS) || in_deskew);

    if (host_rst) begin
      mu_shift       <= MU_SHIFT_RESET;
      freeze         <= 1'b0;
      table_ready    <= 2'b01;
      reset_sample   <= 1'b0;
      reset_tone     <= 1'b0;
      reset_link     <= 1'b0;
      irq_enable     <= '0;
      scratch        <= '0;
      adc_reset      <= 1'b0;
      spi_three_wire <= 1'b0;
      spi_last_bit   <= 5'd23;
      spi_turnaround <= 5'd0;
      spi_divider    <= 4'd4;
      spi_wdata      <= '0;
      mem_addr       <= '0;
      mem_wdata_lo   <= '0;
      mem_wdata_hi   <= '0;
      for (int i = 0; i < 8; i++)  sync_words[i]  <= SYNC_RESET[32*i +: 32] & SYNC_STORED[32*i +: 32];
      for (int i = 0; i < 16; i++) delay_words[i] <= '0;
    end else if (write_strobe) begin
      if (bus_addr == A_CONTROL) begin
        mu_shift <= bus_wdata[3:0];
        freeze   <= bus_wdata[4];
      end
      if (bus_addr == A_TABLE_READY) table_ready <= bus_wdata[1:0];
      if (bus_addr == A_RESET) begin
        reset_sample <= bus_wdata[0];
        reset_tone   <= bus_wdata[1];
        reset_link   <= bus_wdata[2];
      end
      if (bus_addr == A_IRQ_ENABLE) irq_enable <= bus_wdata[5:0];
      if (bus_addr == A_SCRATCH)    scratch    <= bus_wdata;
      if (bus_addr == A_SPI_CONTROL) begin
        spi_start      <= bus_wdata[0] && !spi_busy;
        spi_three_wire <= bus_wdata[1];
        adc_reset      <= bus_wdata[2];
        spi_last_bit   <= bus_wdata[12:8];
        spi_turnaround <= bus_wdata[20:16];
        spi_divider    <= bus_wdata[27:24] == 4'd0 ? 4'd1 : bus_wdata[27:24];
      end
      if (bus_addr == A_SPI_WDATA) spi_wdata    <= bus_wdata;
      if (bus_addr == A_MEM_ADDR)  mem_addr     <= bus_wdata[15:0];
      if (bus_addr == A_MEM_WLO)   mem_wdata_lo <= bus_wdata;
      if (bus_addr == A_MEM_WHI)   mem_wdata_hi <= bus_wdata[15:0];
      if (in_sync)   sync_words[bus_addr[2:0]]  <= bus_wdata & SYNC_STORED[32*bus_addr[2:0] +: 32];
      if (in_deskew) delay_words[bus_addr[3:0]] <= bus_wdata[6:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++)  sync_control[32*i +: 32] = sync_words[i];
    for (int i = 0; i < 16; i++) delay_set[7*i +: 7]      = delay_words[i];
  end

  // --------------------------------------------------------------------------
  // Memory window
  // --------------------------------------------------------------------------
  logic        push;
  logic        push_write;
  logic [15:0] push_addr;
  logic [47:0] push_data;
  logic        push_refused;
  logic        push_overrun;
  logic        mem_busy;
  logic [9:0]  mem_level;
  logic        done;
  logic        done_refused;
  logic        done_write;
  logic [47:0] done_rdata;
  logic [31:0] done_symbol;

  wire command_push = write_strobe && bus_addr == A_MEM_CMD && (bus_wdata[1:0] == 2'b01 ||
                                                          bus_wdata[1:0] == 2'b10);
  wire window_push  = write_strobe && in_window;

  always_comb begin
    push       = command_push || window_push;
    push_write = window_push || bus_wdata[1];
    push_addr  = window_push ? bus_addr - WINDOW_BASE : mem_addr;
    push_data  = window_push ? {mem_wdata_hi, bus_wdata} : {mem_wdata_hi, mem_wdata_lo};
  end

  mem_bridge bridge (
    .host_clk     (host_clk),
    .host_rst     (host_rst),
    .tone_down    (tone_down),
    .push         (push),
    .push_write   (push_write),
    .push_addr    (push_addr),
    .push_data    (push_data),
    .push_refused (push_refused),
    .push_overrun (push_overrun),
    .busy         (mem_busy),
    .level        (mem_level),
    .done         (done),
    .done_refused (done_refused),
    .done_write   (done_write),
    .done_rdata   (done_rdata),
    .done_symbol  (done_symbol),
    .tone_clk     (tone_clk),
    .tone_rst     (tone_rst),
    .hreq_valid   (hreq_valid),
    .hreq_ready   (hreq_ready),
    .hreq_write   (hreq_write),
    .hreq_addr    (hreq_addr),
    .hreq_wdata   (hreq_wdata),
    .hrsp_valid   (hrsp_valid),
    .hrsp_rdata   (hrsp_rdata),
    .hrsp_symbol  (hrsp_symbol)
  );

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      mem_done    <= 1'b0;
      mem_refused <= 1'b0;
      mem_rdata   <= '0;
      mem_symbol  <= '0;
    end else begin
      if (push) mem_done <= 1'b0;
      if (command_push) mem_refused <= 1'b0;
      if (done) begin
        mem_done <= 1'b1;
        if (!done_refused) mem_symbol <= done_symbol;
        if (!done_refused && !done_write) mem_rdata <= done_rdata;
      end
      if (push_refused || (done && done_refused)) mem_refused <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Error flags and interrupt
  // --------------------------------------------------------------------------
  logic sym_lock_seen;
  logic adc_clock_seen;

  wire [5:0] error_set = {table_not_ready,
                          buffer_overflow,
                          adc_clock_seen && !adc_clock_good,
                          sym_lock_seen && !sym_lock,
                          push_overrun,
                          push_refused || (done && done_refused) || read_refused ||
                          unit_access_refused};

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      error_flags    <= '0;
      sym_lock_seen  <= 1'b0;
      adc_clock_seen <= 1'b0;
      irq            <= 1'b0;
    end else begin
      sym_lock_seen  <= sym_lock;
      adc_clock_seen <= adc_clock_good;
      if (write_strobe && bus_addr == A_ERROR)
        error_flags <= (error_flags & ~bus_wdata[5:0]) | error_set;
      else
        error_flags <= error_flags | error_set;
      irq <= |(error_flags & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // ADC setup SPI
  // --------------------------------------------------------------------------
  adc_spi_master adc_spi (
    .clk          (host_clk),
    .rst          (host_rst),
    .start        (spi_start),
    .three_wire   (spi_three_wire),
    .last_bit     (spi_last_bit),
    .turnaround   (spi_turnaround),
    .divider      (spi_divider),
    .wdata        (spi_wdata),
    .rdata        (spi_rdata),
    .busy         (spi_busy),
    .spi_sclk     (adc_spi_sclk),
    .spi_cs_n     (adc_spi_cs_n),
    .spi_mosi_out (adc_spi_mosi_out),
    .spi_mosi_oe  (adc_spi_mosi_oe),
    .spi_mosi_in  (adc_spi_mosi_in),
    .spi_miso     (adc_spi_miso)
  );

  // --------------------------------------------------------------------------
  // Read words
  // --------------------------------------------------------------------------
  // Each group loads its own word from bus_addr on every edge, and reads
  // zero outside its addresses. read_hold takes the OR of the words one
  // edge after the strobe, so no path runs from bus_addr through more than
  // one group's multiplexer.
  logic [31:0] control_word;
  logic [31:0] memory_word;
  logic [31:0] count_word;

  // control and status
  always_ff @(posedge host_clk) begin
    case (bus_addr)
      A_ID:          control_word <= ID_VALUE;
      A_CONTROL:     control_word <= {27'd0, freeze, mu_shift};
      A_TABLE_READY: control_word <= {30'd0, table_ready};
      A_RESET:       control_word <= {29'd0, reset_link, reset_tone, reset_sample};
      A_STATUS:      control_word <= {24'd0, train_done, link_down, tone_down, sample_down,
                                      table_in_use, sym_lock, aligned, adc_clock_good};
      A_ERROR:       control_word <= {26'd0, error_flags};
      A_IRQ_ENABLE:  control_word <= {26'd0, irq_enable};
      A_SCRATCH:     control_word <= scratch;
      default:       control_word <= '0;
    endcase
  end

  // ADC setup, memory window, sync controls, training result and deskew,
  // which share one word to keep the host port within a tenth of its
  // flip-flops
  always_ff @(posedge host_clk) begin
    case (bus_addr)
      A_SPI_CONTROL: memory_word <= {4'd0, spi_divider, 3'd0, spi_turnaround, 3'd0, spi_last_bit,
                                     5'd0, adc_reset, spi_three_wire, spi_busy};
      A_SPI_WDATA:   memory_word <= spi_wdata;
      A_SPI_RDATA:   memory_word <= spi_rdata;
      A_MEM_ADDR:    memory_word <= {16'd0, mem_addr};
      A_MEM_WLO:     memory_word <= mem_wdata_lo;
      A_MEM_WHI:     memory_word <= {16'd0, mem_wdata_hi};
      A_MEM_RLO:     memory_word <= mem_rdata[31:0];
      A_MEM_RHI:     memory_word <= {16'd0, mem_rdata[47:32]};
      A_MEM_STATUS:  memory_word <= {6'd0, mem_level, 13'd0, mem_refused, mem_done && !mem_busy,
                                     mem_busy};
      A_MEM_SYMBOL:  memory_word <= mem_symbol;
      default:       memory_word <= '0;
    endcase
    if (in_sync)   memory_word <= bus_addr == A_TRAIN_STATUS ? train_status : sync_words[bus_addr[2:0]];
    if (in_deskew) memory_word <= {25'd0, delay_words[bus_addr[3:0]]};
  end

  // counters of the three domains
  always_ff @(posedge host_clk) begin
    sample_count_hit <= in_sample_counters;
    tone_count_hit   <= in_tone_counters;
    link_count_hit   <= in_link_counters;
    count_word       <= '0;
    if (in_sample_counters) count_word <= sample_counters[32*bus_addr[1:0] +: 32];
    if (in_tone_counters)   count_word <= tone_counters[32*bus_addr[1:0] +: 32];
    if (in_link_counters)   count_word <= link_counters[32*bus_addr[1:0] +: 32];
  end

  assign bus_rdata = control_word | memory_word |
                     (counters_refused ? 32'd0 : count_word) |
                     (unit_hit ? unit_rdata : 32'd0);

endmodule
