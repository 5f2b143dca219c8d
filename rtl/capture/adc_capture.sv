// ==========================================================================
// adc_capture.sv  ADC deskew, 1:4 gearing and word alignment
// ==========================================================================

module adc_capture (
  input  logic             adc_eclk,
  input  logic             sample_clk,
  input  logic             rst,
  input  logic             gear_rst,

  input  logic [15:0]      adc_data,
  input  logic             adc_fco,
  input  logic [15:0][6:0] delay_set,

  output logic [63:0]      word,
  output logic             word_valid,
  output logic             aligned
);

  localparam int PAIRS        = 17;
  localparam int FCO          = 16;
  localparam int SETTLE_WORDS = 8;

  // --------------------------------------------------------------------------
  // Delay control
  // --------------------------------------------------------------------------
  // The delay lines are reloaded to zero after every reset and then stepped
  // to their targets, so a clock loss that resets this domain restores the
  // trained settings. The FCO pair follows pair 0.
  logic [PAIRS-1:0][6:0] target, setting;
  logic [PAIRS-1:0]      move, direction;
  logic                  loadn;
  logic [2:0]            load_count;
  logic [1:0]            move_phase;
  logic                  settled;

  assign target = {delay_set[0], delay_set};

  // A step takes four cycles: DIRECTION is set, MOVE rises, MOVE falls and
  // the line steps, and DIRECTION stays put for one more cycle after that
  // edge, since the line samples it there.
  always_ff @(posedge sample_clk) begin
    if (rst) begin
      loadn      <= 1'b0;
      settled    <= 1'b0;
      load_count <= '0;
      move_phase <= '0;
      move       <= '0;
      direction  <= '0;
      setting    <= '0;
    end else if (!loadn) begin
      load_count <= load_count + 3'd1;
      if (load_count == 3'd7) loadn <= 1'b1;
    end else begin
      settled    <= target == setting;
      move_phase <= move_phase + 2'd1;
      for (int j = 0; j < PAIRS; j++) begin
        case (move_phase)
          2'd0: direction[j] <= target[j] < setting[j];
          2'd1: if (target[j] != setting[j] && direction[j] == (target[j] < setting[j])) begin
                  move[j]    <= 1'b1;
                  setting[j] <= direction[j] ? setting[j] - 7'd1 : setting[j] + 7'd1;
                end
          2'd2: move[j] <= 1'b0;
          default: ;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay lines and gearboxes
  // --------------------------------------------------------------------------
  logic [PAIRS-1:0]      pad, delayed;
  logic [PAIRS-1:0][3:0] bits;
  logic                  gearbox_rst;

  assign pad = {adc_fco, adc_data};

  // gear_rst comes from the start-up sequence on another clock, and the
  // gearboxes take its release on their own SCLK
  assign gearbox_rst = rst || gear_rst;

  for (genvar j = 0; j < PAIRS; j++) begin : pair
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (pad[j]),
      .LOADN     (loadn),
      .MOVE      (move[j]),
      .DIRECTION (direction[j]),
      .Z         (delayed[j]),
      .CFLAG     ()
    );

    IDDRX2F gearbox (
      .D       (delayed[j]),
      .SCLK    (sample_clk),
      .ECLK    (adc_eclk),
      .RST     (gearbox_rst),
      .ALIGNWD (1'b0),
      .Q0      (bits[j][0]),
      .Q1      (bits[j][1]),
      .Q2      (bits[j][2]),
      .Q3      (bits[j][3])
    );
  end

  // --------------------------------------------------------------------------
  // Word alignment from the FCO nibble
  // --------------------------------------------------------------------------
  logic [PAIRS-1:0][3:0] bits_q, bits_prev;
  logic [PAIRS-1:0][7:0] history;

  always_ff @(posedge sample_clk) begin
    bits_q    <= bits;
    bits_prev <= bits_q;
  end

  for (genvar j = 0; j < PAIRS; j++) begin : join_bits
    assign history[j] = {bits_q[j], bits_prev[j]};
  end

  logic [1:0] rotation, candidate;
  logic       found;
  logic [3:0] settle;

  always_comb begin
    found     = 1'b0;
    candidate = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (history[FCO][k +: 4] == 4'b0011) begin
        found     = 1'b1;
        candidate = 2'(k);
      end
    end
  end

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      aligned  <= 1'b0;
      settle   <= '0;
      rotation <= '0;
    end else if (!found || candidate != rotation) begin
      aligned  <= 1'b0;
      settle   <= '0;
      rotation <= candidate;
    end else if (settle != 4'(SETTLE_WORDS)) begin
      settle <= settle + 4'd1;
    end else begin
      aligned <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample order
  // --------------------------------------------------------------------------
  logic [15:0][7:0] shifted;
  logic [63:0]      word_next;

  for (genvar j = 0; j < 16; j++) begin : rotate
    assign shifted[j] = history[j] >> rotation;
    for (genvar i = 0; i < 4; i++) begin : place
      assign word_next[16*i + 8*(j/8) + j%8] = shifted[j][i];
    end
  end

  always_ff @(posedge sample_clk) begin
    if (rst) word_valid <= 1'b0;
    else     word_valid <= aligned && settled && found && candidate == rotation;
    word <= word_next;
  end

endmodule
