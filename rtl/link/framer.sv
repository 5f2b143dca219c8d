// ==========================================================================
// framer.sv  Output link framer with CRC-32 and loss marking
// ==========================================================================

module framer
  import dmt_pkg::*;
#(
  parameter int QUIET_FIRST = 264,
  parameter int QUIET_NEXT  = 132
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  // descriptor FIFO, head shown without a read
  input  logic [4:0]  desc_count,
  input  logic [45:0] desc_data,
  output logic        desc_pop,

  // frame FIFO, data one cycle after entry_read
  input  logic [8:0]  entry_count,
  input  logic [63:0] entry_data,
  output logic        entry_read,

  // live flags
  input  logic        sym_lock,
  input  logic        adc_clock_good,

  // link word stream
  output logic [31:0] link_word,
  output logic [3:0]  link_code,

  // frame counters
  output logic [31:0] frames_sent,
  output logic [31:0] frames_invalid,
  output logic [31:0] frames_truncated,
  output logic [31:0] frames_empty
);

  typedef enum logic [2:0] {
    S_IDLE, S_HEAD, S_NUM, S_PAY, S_STAT, S_CRC
  } kind_t;

  // ------------------------------------------------------------------------
  // Stage 1, word sequence
  // ------------------------------------------------------------------------
  kind_t       kind, kind_next;
  logic        empty;
  logic        half, half_next;
  logic [6:0]  words_left, words_left_next;
  logic [6:0]  count, count_less;
  logic        final_word;
  logic [31:0] number;
  logic [3:0]  epoch;
  logic        table_sel, table_ready, tag_lock;
  logic [7:0]  flags;
  logic [5:0]  entries_left;
  logic        mark_due;
  logic [8:0]  quiet;
  logic        live, live_last, fall, due, stop;
  logic        desc_ready, payload_ready;
  logic        boundary, start_data, start_empty, timeout;
  logic        to_status, cut;
  logic        in_flight;

  assign live = sym_lock && adc_clock_good;
  assign fall = live_last && !live;
  assign due  = mark_due || fall;
  assign stop = due || flush;

  assign boundary    = kind == S_IDLE || kind == S_CRC;
  assign timeout     = quiet >= 9'(QUIET_FIRST);
  assign start_data  = boundary && !due && !flush && desc_ready && payload_ready
                       && entries_left == 0;
  assign start_empty = boundary && (due || (timeout && !start_data));
  assign in_flight   = kind == S_HEAD || kind == S_NUM || kind == S_PAY;

  assign final_word = words_left == 0;

  always_comb begin
    kind_next       = kind;
    half_next       = half;
    words_left_next = words_left;
    cut             = 1'b0;
    case (kind)
      S_IDLE, S_CRC:
        if (start_data || start_empty)
          kind_next = S_HEAD;
        else
          kind_next = S_IDLE;
      S_HEAD:
        kind_next = S_NUM;
      S_NUM: begin
        if (empty || count == 0) begin
          kind_next = S_STAT;
        end else if (stop) begin
          kind_next = S_STAT;
          cut       = 1'b1;
        end else begin
          kind_next       = S_PAY;
          half_next       = 1'b0;
          words_left_next = count_less;
        end
      end
      S_PAY: begin
        if (final_word) begin
          kind_next = S_STAT;
        end else if (stop) begin
          kind_next = S_STAT;
          cut       = 1'b1;
        end else begin
          half_next       = !half;
          words_left_next = words_left - 1'b1;
        end
      end
      S_STAT:
        kind_next = S_CRC;
      default:
        kind_next = S_IDLE;
    endcase
  end

  assign to_status = (kind == S_NUM && (empty || count == 0 || stop))
                     || (kind == S_PAY && (final_word || stop));
  assign desc_pop  = start_data;

  // Each entry is read two cycles before its first word is formed, because
  // the block RAM output is registered again in the fabric. Entries left
  // over by a truncated frame are skipped one a cycle, so the Gray read
  // pointer never moves by more than one step.
  assign entry_read = entries_left != 0 && !flush
                      && (kind == S_HEAD || (kind == S_PAY && !half && !stop)
                          || !(in_flight && !empty));

  // FIFO levels, registered for timing. A pop or read in the same cycle
  // clears them, so a stale level never starts a frame.
  always_ff @(posedge clk) begin
    desc_ready    <= desc_count != 0 && !desc_pop;
    payload_ready <= entry_count >= (9'(desc_data[6:0]) + 9'd1) >> 1
                     && !entry_read && !desc_pop;
    if (rst || flush) begin
      desc_ready    <= 1'b0;
      payload_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    live_last  <= live;
    kind       <= kind_next;
    half       <= half_next;
    words_left <= words_left_next;

    if (to_status)
      mark_due <= 1'b0;
    else if (fall)
      mark_due <= 1'b1;

    // frame fields
    if (start_data) begin
      empty       <= 1'b0;
      number      <= desc_data[45:14];
      epoch       <= desc_data[13:10];
      table_sel   <= desc_data[9];
      table_ready <= desc_data[8];
      tag_lock    <= desc_data[7];
      count       <= desc_data[6:0];
      count_less  <= desc_data[6:0] - 1'b1;
    end else if (start_empty) begin
      empty       <= 1'b1;
      table_sel   <= 1'b0;
      table_ready <= 1'b0;
      tag_lock    <= 1'b0;
      count       <= '0;
    end

    if (to_status)
      flags <= {!empty && tag_lock && table_ready && live && !cut, !empty && tag_lock,
                sym_lock, adc_clock_good, !empty && table_ready, cut, 2'b00};

    // payload entries of the current symbol
    if (flush)
      entries_left <= '0;
    else if (start_data)
      entries_left <= 6'((desc_data[6:0] + 7'd1) >> 1);
    else if (entry_read)
      entries_left <= entries_left - 1'b1;

    // empty frame timer
    if (desc_ready)
      quiet <= '0;
    else if (start_empty && timeout)
      quiet <= 9'(QUIET_FIRST - QUIET_NEXT + 1);
    else if (!timeout)
      quiet <= quiet + 1'b1;

    // Out of reset a low live condition counts as a fall, so the first
    // status word after a link reset marks it at once.
    if (rst) begin
      live_last    <= 1'b1;
      kind         <= S_IDLE;
      half         <= 1'b0;
      words_left   <= '0;
      mark_due     <= 1'b0;
      empty        <= 1'b1;
      count        <= '0;
      number       <= '0;
      epoch        <= '0;
      entries_left <= '0;
      quiet        <= '0;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2, word contents
  // ------------------------------------------------------------------------
  kind_t       kind2;
  logic [31:0] word2;
  logic [63:0] entry_hold;

  always_ff @(posedge clk) begin
    entry_hold <= entry_data;
    kind2      <= kind;
    case (kind)
      S_HEAD:  word2 <= {HEADER_SYNC, empty ? TYPE_EMPTY : TYPE_DATA, table_sel,
                         5'b0, 9'b0, count};
      S_NUM:   word2 <= number;
      S_PAY:   word2 <= half ? entry_hold[31:0] : entry_hold[63:32];
      S_STAT:  word2 <= {STATUS_SYNC, flags, epoch, 12'b0};
      default: word2 <= '0;
    endcase
    if (rst)
      kind2 <= S_IDLE;
  end

  // ------------------------------------------------------------------------
  // Stages 3 and 4, CRC and output register
  // ------------------------------------------------------------------------
  // CRC-32 of one word as a GF(2) matrix, row j in bits 32j to 32j+31.
  // The word enters at the top of the register, so the step of crc over
  // word equals the step of crc ^ word over zero, and one matrix serves
  // both shares. The rows are kept in one vector because Icarus does not
  // take packed array parameters.
  function automatic logic [1023:0] crc_matrix();
    logic [1023:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int step = 0; step < 32; step++)
        column = {column[30:0], 1'b0} ^ (column[31] ? CRC_POLY : 32'd0);
      for (int j = 0; j < 32; j++)
        rows[32*j + i] = column[j];
    end
    return rows;
  endfunction

  localparam logic [1023:0] CRC_ROWS = crc_matrix();

  // Each bit is one XOR over a constant mask of at most 17 inputs, so that
  // synthesis builds a balanced tree per bit. The bit-serial loop left XOR
  // chains shared between bits, nine LUTs deep in the whole lane.
  function automatic logic [31:0] crc_step(input logic [31:0] value);
    logic [31:0] next;
    for (int j = 0; j < 32; j++)
      next[j] = ^(value & CRC_ROWS[32*j +: 32]);
    return next;
  endfunction

  // The CRC step is linear, so the share of the word is formed a cycle
  // ahead and the loop through the CRC register keeps only its own share.
  kind_t       kind3;
  logic [31:0] word3, word_share, crc;

  always_ff @(posedge clk) begin
    kind3      <= kind2;
    word3      <= word2;
    word_share <= crc_step(word2);
    if (rst)
      kind3 <= S_IDLE;
  end

  always_ff @(posedge clk) begin
    if (kind3 == S_IDLE || kind3 == S_CRC)
      crc <= CRC_INIT;
    else
      crc <= crc_step(crc) ^ word_share;
    case (kind3)
      S_HEAD:  link_code <= CODE_HEADER;
      S_NUM,
      S_PAY:   link_code <= CODE_BODY;
      S_STAT:  link_code <= CODE_STATUS;
      S_CRC:   link_code <= CODE_CRC;
      default: link_code <= CODE_IDLE;
    endcase
    link_word <= kind3 == S_CRC ? crc : word3;
    if (rst) begin
      link_code <= CODE_IDLE;
      link_word <= '0;
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_sent      <= '0;
      frames_invalid   <= '0;
      frames_truncated <= '0;
      frames_empty     <= '0;
    end else if (kind == S_STAT) begin
      frames_sent      <= frames_sent + 1'b1;
      frames_invalid   <= frames_invalid + 32'(!flags[7]);
      frames_truncated <= frames_truncated + 32'(flags[2]);
      frames_empty     <= frames_empty + 32'(empty);
    end
  end

endmodule
