// ==========================================================================
// monitor_snapshot.sv  Raw sample snapshot with window and tag records
// ==========================================================================

module monitor_snapshot
  import dmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // capture output
  input  logic [63:0] word,
  input  logic        word_valid,

  // window starts and pairs of the symbol sync
  input  logic        win_start,
  input  logic [2:0]  win_lane,
  input  logic        win_second,
  input  logic [31:0] win_number,
  input  logic        pair_first,
  input  tag_t        pair_tag_a,
  input  tag_t        pair_tag_b,

  // host requests
  input  logic        start,
  input  logic        read_en,
  input  logic [14:0] read_addr,
  output logic        read_done,
  output logic        read_refused,
  output logic [31:0] read_data,

  output logic        busy,
  output logic        done
);

  localparam int WORDS   = 4096;
  localparam int RECORDS = 32;

  typedef enum logic [1:0] {IDLE, ARMED, CAPTURE, HELD} state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Word store
  // --------------------------------------------------------------------------
  logic [63:0] word_q;
  logic        valid_q;
  logic [11:0] write_addr, write_addr_d;
  logic [11:0] first_addr, last_addr;
  logic [1:0]  primed;
  (* no_rw_check *) logic [63:0] store [WORDS];
  logic [11:0] store_raddr;
  logic [63:0] store_q;

  // busy and done are flip-flops set with the state, because they cross to
  // host_clk as levels. A decode of the state would glitch on the step from
  // ARMED to CAPTURE, which changes both state bits.
  wire recording = busy;
  wire writing   = recording && valid_q;

  always_ff @(posedge clk) begin
    word_q  <= word;
    valid_q <= word_valid && !rst;
  end

  // Reads during a capture are refused, so a collision is never used.
  always_ff @(posedge clk) if (writing) store[write_addr] <= word_q;
  always_ff @(posedge clk) store_q <= store[store_raddr];

  // --------------------------------------------------------------------------
  // Capture sequence
  // --------------------------------------------------------------------------
  // The sync raises win_start two cycles after the capture word that follows
  // the one holding the window's first sample, and that word was written one
  // cycle later, so write_addr_d is its address and the first sample sits
  // one address below.
  logic [5:0]  window_count;
  logic [4:0]  pair_count;
  logic [31:0] first_number;
  logic [11:0] window_addr;
  logic        take_first, take_window, take_pair;
  logic        pair_first_q, pair_capture_q, pair_after_first;
  tag_t        pair_tag_a_q, pair_tag_b_q;

  assign window_addr = write_addr_d - 12'd1;
  assign take_first  = state == ARMED && win_start && !win_second && primed == 2'd2;
  assign take_window = (take_first || (state == CAPTURE && win_start)) && !window_count[5];

  // A pair is taken one cycle after its first cycle, from registered tags
  // and a registered number compare, so that the carry chain of the compare
  // is off the route from the sync unit, which missed sample_clk on a
  // grade 7 seed. pair_count moves only here, so it is the same in both
  // cycles.
  always_ff @(posedge clk) begin
    pair_first_q     <= pair_first && !rst;
    pair_capture_q   <= state == CAPTURE;
    pair_after_first <= !(pair_tag_a.number - first_number >= 32'h8000_0000);
    pair_tag_a_q     <= pair_tag_a;
    pair_tag_b_q     <= pair_tag_b;
  end

  assign take_pair = pair_capture_q && pair_first_q && !pair_count[4] && pair_after_first;

  always_ff @(posedge clk) begin
    write_addr_d <= write_addr;

    if (rst) begin
      state        <= IDLE;
      busy         <= 1'b0;
      done         <= 1'b0;
      write_addr   <= '0;
      primed       <= '0;
      window_count <= '0;
      pair_count   <= '0;
      first_addr   <= '0;
    end else begin
      if (writing) begin
        write_addr <= write_addr + 12'd1;
        if (primed != 2'd2) primed <= primed + 2'd1;
      end

      case (state)
        IDLE, HELD: if (start) begin
          state        <= ARMED;
          busy         <= 1'b1;
          done         <= 1'b0;
          primed       <= '0;
          window_count <= '0;
          pair_count   <= '0;
        end

        ARMED: if (take_first) begin
          state      <= CAPTURE;
          first_addr <= window_addr;
        end

        CAPTURE: if (writing && write_addr == last_addr) begin
          state <= HELD;
          busy  <= 1'b0;
          done  <= 1'b1;
        end

        default: begin
          state <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b0;
        end
      endcase

      if (take_window) window_count <= window_count + 6'd1;
      if (take_pair)   pair_count   <= pair_count + 5'd1;
    end
  end

  // Read only in CAPTURE, which is entered through take_first, so these
  // carry no reset.
  always_ff @(posedge clk) begin
    if (take_first) begin
      last_addr    <= window_addr - 12'd1;
      first_number <= win_number;
    end
  end

  // --------------------------------------------------------------------------
  // Window and tag records
  // --------------------------------------------------------------------------
  logic [31:0] window_number [RECORDS];
  logic [14:0] window_position [RECORDS];
  tag_t        tag_a_record [RECORDS/2];
  tag_t        tag_b_record [RECORDS/2];
  logic [11:0] position_word;

  assign position_word = take_first ? 12'd0 : window_addr - first_addr;

  always_ff @(posedge clk) begin
    if (take_window) begin
      window_number[window_count[4:0]]   <= win_number;
      window_position[window_count[4:0]] <= {position_word, win_lane};
    end
    if (take_pair) begin
      tag_a_record[pair_count[3:0]] <= pair_tag_a_q;
      tag_b_record[pair_count[3:0]] <= pair_tag_b_q;
    end
  end

  // --------------------------------------------------------------------------
  // Host reads
  // --------------------------------------------------------------------------
  logic        read1, read2, read3;
  logic [14:0] addr1, addr2, addr3;
  logic        refuse1, refuse2, refuse3;
  logic [31:0] number_q;
  logic [14:0] position_q;
  tag_t        tag_q;
  logic [4:0]  record1;
  logic [63:0] store_q2;

  // The store output is registered once more, because the block's own
  // clock-to-output leaves too little of the sample period for the mux.
  // The read address is registered on the edge that takes read_addr, so
  // it reaches the block RAM from a flip-flop. It takes first_addr a cycle
  // earlier than before, which differs only when take_first moves it, and
  // a read in that cycle is refused because the state is ARMED.
  always_ff @(posedge clk) begin
    store_q2    <= store_q;
    record1     <= read_addr[5:1];
    number_q    <= window_number[record1];
    position_q  <= window_position[record1];
    tag_q       <= record1[0] ? tag_b_record[record1[4:1]] : tag_a_record[record1[4:1]];
    store_raddr <= first_addr + read_addr[12:1];
    addr1       <= read_addr;
    addr2       <= addr1;
    addr3       <= addr2;
    refuse1     <= recording;
    refuse2     <= refuse1;
    refuse3     <= refuse2;

    if (rst) begin
      read1     <= 1'b0;
      read2     <= 1'b0;
      read3     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read1     <= read_en;
      read2     <= read1;
      read3     <= read2;
      read_done <= read3;
    end

    if (read3) begin
      read_refused <= refuse3;
      read_data    <= '0;
      if (!refuse3) begin
        if (addr3[14:13] == 2'b00)
          read_data <= addr3[0] ? store_q2[63:32] : store_q2[31:0];
        else if (addr3[14:6] == 9'h080 && {1'b0, addr3[5:1]} < window_count)
          read_data <= addr3[0] ? {1'b1, 16'd0, position_q} : number_q;
        else if (addr3[14:6] == 9'h082 && {1'b0, addr3[5:2]} < pair_count)
          read_data <= addr3[0] ? {1'b1, 8'd0, tag_q.backoff, tag_q[17:0]} : tag_q.number;
        else if (addr3 == 15'h20C0)
          read_data <= {11'd0, pair_count, 10'd0, window_count};
      end
    end
  end

endmodule
