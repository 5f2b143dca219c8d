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

  input  logic             control_load,
  input  logic             train_enable,
  input  logic [4:0]       train_length,
  input  logic [15:0]      train_pattern,

  output logic [63:0]      word,
  output logic             word_valid,
  output logic             aligned,

  output logic [15:0]      train_error,
  output logic [15:0]      train_toggled,
  output logic             train_done
);

  localparam int          PAIRS        = 17;
  localparam int          DATA_PAIRS   = 16;
  localparam int          FCO          = 16;
  localparam logic [16:0] SETTLE_START = 17'h1FFEF;
  localparam logic [16:0] SETTLE_END   = 17'h1FFF7;
  localparam logic [16:0] SKIP_START   = 17'h1FFF9;

  // --------------------------------------------------------------------------
  // Delay control
  // --------------------------------------------------------------------------
  // The delay lines are reloaded to zero after every reset and then stepped
  // to their targets, so a clock loss that resets this domain restores the
  // trained settings. The FCO line takes the MOVE and DIRECTION of pair 0,
  // since it has the same target and starts from the same load.
  logic [DATA_PAIRS-1:0][6:0] setting;
  logic [DATA_PAIRS-1:0]      move, direction;
  logic                       loadn;
  logic [2:0]                 cycle;
  logic                       settled;

  // A step takes four cycles: DIRECTION is set, MOVE rises, MOVE falls and
  // the line steps, and DIRECTION stays put for one more cycle after that
  // edge, since the line samples it there. The load count runs on as the
  // step phase. A step adds 1 or 127 (-1 modulo 128) in one adder, which
  // is half the logic of a separate incrementer and decrementer.
  always_ff @(posedge sample_clk) begin
    if (rst) begin
      loadn     <= 1'b0;
      settled   <= 1'b0;
      cycle     <= '0;
      move      <= '0;
      direction <= '0;
      setting   <= '0;
    end else begin
      cycle <= cycle + 3'd1;
      if (!loadn) begin
        if (cycle == 3'd7) loadn <= 1'b1;
      end else begin
        settled <= delay_set == setting;
        for (int j = 0; j < DATA_PAIRS; j++) begin
          case (cycle[1:0])
            2'd0: direction[j] <= delay_set[j] < setting[j];
            2'd1: if (delay_set[j] != setting[j] && direction[j] == (delay_set[j] < setting[j])) begin
                    move[j]    <= 1'b1;
                    setting[j] <= setting[j] + {{6{direction[j]}}, 1'b1};
                  end
            2'd2: move[j] <= 1'b0;
            default: ;
          endcase
        end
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
      .MOVE      (move[j % DATA_PAIRS]),
      .DIRECTION (direction[j % DATA_PAIRS]),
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

  logic [1:0]  rotation, candidate;
  logic        found, moved;
  logic [16:0] count, count_next;
  logic        clear, counting;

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

  assign moved      = !found || candidate != rotation;
  assign count_next = count + 17'd1;

  // One counter serves the alignment and the pattern checker. Before
  // alignment it counts the cycles that the rotation has held, from
  // SETTLE_START. Once aligned, it is free for the checker, and it runs
  // from SKIP_START over the seven skipped words up to zero, where the
  // checker takes its first word.
  always_ff @(posedge sample_clk) begin
    if (rst) begin
      aligned  <= 1'b0;
      count    <= SETTLE_START;
      rotation <= '0;
    end else if (moved) begin
      aligned  <= 1'b0;
      count    <= SETTLE_START;
      rotation <= candidate;
    end else if (!aligned && count != SETTLE_END) begin
      count <= count_next;
    end else if (!aligned) begin
      aligned <= 1'b1;
    end else if (clear || !word_valid) begin
      count <= SKIP_START;
    end else if (!train_done) begin
      count <= count_next;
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
    else     word_valid <= aligned && settled && !moved;
    word <= word_next;
  end

  // --------------------------------------------------------------------------
  // Pattern checker
  // --------------------------------------------------------------------------
  // Pair j carries bit j of the 16-bit pattern in samples 0 and 4 of the
  // word and its complement in samples 2 and 6, so bit i of its nibble is
  // expected as pattern[j] ^ i[0].
  logic [DATA_PAIRS-1:0] pair_wrong, pair_toggles;
  logic [4:0]            length;

  for (genvar j = 0; j < DATA_PAIRS; j++) begin : check
    wire [3:0] nibble = {word[48 + j], word[32 + j], word[16 + j], word[j]};

    assign pair_wrong[j]   = nibble != {~train_pattern[j], train_pattern[j],
                                        ~train_pattern[j], train_pattern[j]};
    assign pair_toggles[j] = nibble != 4'b0000 && nibble != 4'b1111;
  end

  assign clear    = control_load || !train_enable;
  assign counting = !count[16] && !train_done;
  assign length   = train_length == 5'd0 || train_length > 5'd16 ? 5'd16 : train_length;

  // A measurement that has taken words and loses word_valid before the end
  // has failed for every pair, because the alignment moved.
  always_ff @(posedge sample_clk) begin
    if (rst || clear) begin
      train_error   <= '0;
      train_toggled <= '0;
      train_done    <= 1'b0;
    end else if (counting && (moved || !word_valid)) begin
      train_error <= '1;
    end else if (counting) begin
      train_error   <= train_error | pair_wrong;
      train_toggled <= train_toggled | pair_toggles;
      train_done    <= count_next[length];
    end
  end

endmodule
