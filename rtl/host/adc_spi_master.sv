// ==========================================================================
// adc_spi_master.sv  ADC setup SPI master, 3-wire or 4-wire
// ==========================================================================

module adc_spi_master (
  input  logic        clk,
  input  logic        rst,

  // control
  input  logic        start,
  input  logic        three_wire,
  input  logic [4:0]  last_bit,
  input  logic [4:0]  turnaround,
  input  logic [3:0]  divider,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        busy,

  // pins
  output logic        spi_sclk,
  output logic        spi_cs_n,
  output logic        spi_mosi_out,
  output logic        spi_mosi_oe,
  input  logic        spi_mosi_in,
  input  logic        spi_miso
);

  typedef enum logic [1:0] {IDLE, LOW, HIGH, FINISH} state_t;

  state_t      state;
  logic [3:0]  wait_count;
  logic [4:0]  bit_index;
  logic [31:0] out_shift;

  wire half_done = (wait_count == divider);
  wire sampled   = three_wire ? spi_mosi_in : spi_miso;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      spi_sclk    <= 1'b0;
      spi_cs_n    <= 1'b1;
      spi_mosi_oe <= 1'b0;
      busy        <= 1'b0;
      wait_count  <= '0;
      rdata       <= '0;
    end else begin
      wait_count <= half_done ? '0 : wait_count + 1'b1;

      case (state)
        IDLE: begin
          wait_count <= '0;
          if (start) begin
            state       <= LOW;
            busy        <= 1'b1;
            spi_cs_n    <= 1'b0;
            spi_mosi_oe <= 1'b1;
            bit_index   <= '0;
            out_shift   <= wdata;
          end
        end

        // data changes while SCLK is low, the ADC samples on the rising edge
        LOW: if (half_done) begin
          spi_sclk <= 1'b1;
          state    <= HIGH;
          rdata    <= {rdata[30:0], sampled};
        end

        HIGH: if (half_done) begin
          spi_sclk <= 1'b0;
          if (bit_index == last_bit) begin
            state <= FINISH;
          end else begin
            bit_index   <= bit_index + 1'b1;
            out_shift   <= {out_shift[30:0], 1'b0};
            // In 3-wire mode the pin is released after `turnaround` bits
            // and the ADC drives it from then on. Zero keeps it driven.
            spi_mosi_oe <= !three_wire || turnaround == 0 || bit_index + 1'b1 < turnaround;
            state       <= LOW;
          end
        end

        FINISH: if (half_done) begin
          spi_cs_n    <= 1'b1;
          spi_mosi_oe <= 1'b0;
          busy        <= 1'b0;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign spi_mosi_out = out_shift[31];

endmodule
