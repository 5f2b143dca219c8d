// ==========================================================================
// monitor_snr.sv  Per-tone error power, double-buffered
// ==========================================================================

module monitor_snr
  import dmt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // equalizer errors
  input  logic                  dec_start,
  input  logic                  dec_end,
  input  logic [6:0]            dec_col,
  input  logic [LANES-1:0]      err_valid,
  input  logic [LANES*SL_W-1:0] err_re,
  input  logic [LANES*SL_W-1:0] err_im,

  // control, quasi-static
  input  logic [3:0]            period_log2,

  // host requests of the SNR range
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_write,
  input  logic [9:0]            req_addr,
  output logic                  rsp_valid,
  output logic [47:0]           rsp_rdata,

  output logic [15:0]           periods
);

  localparam int MAG_W    = 11;
  localparam int MAG_MAX  = (1 << MAG_W) - 1;
  localparam int SQ_W     = 2 * MAG_W;
  localparam int ACC_W    = 36;
  localparam int LOG2_MAX = 13;

  // --------------------------------------------------------------------------
  // Error clip
  // --------------------------------------------------------------------------
  // Each component is clipped to +-2047 before squaring, which keeps 2^13
  // symbols of power inside 36 bits and lets one multiplier block take a
  // square.
  function automatic logic signed [MAG_W:0] clip(input logic signed [SL_W-1:0] e);
    logic above, below;
    above = !e[SL_W-1] && |e[SL_W-2:MAG_W];
    below = e[SL_W-1] && (!(&e[SL_W-2:MAG_W]) || e[MAG_W-1:0] == '0);
    if (above) return (MAG_W+1)'(MAG_MAX);
    if (below) return -(MAG_W+1)'(MAG_MAX);
    return e[MAG_W:0];
  endfunction

  // --------------------------------------------------------------------------
  // Period and bank sequencing
  // --------------------------------------------------------------------------
  logic        active;
  logic [12:0] pass_count;
  logic [12:0] period_end;
  logic        fill_bank;
  logic        pass_first, pass_last, pass_bank;

  wire  [3:0]  log2_clamped = (period_log2 > 4'(LOG2_MAX)) ? 4'(LOG2_MAX) : period_log2;
  wire         starting_period = pass_count == 13'd0;
  wire         last_now = starting_period ? log2_clamped == 4'd0 : pass_count == period_end;
  wire         column0 = dec_start || active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      pass_count  <= '0;
      period_end  <= '0;
      fill_bank   <= 1'b1;
      pass_first  <= 1'b0;
      pass_last   <= 1'b0;
      pass_bank   <= 1'b0;
    end else begin
      if (dec_start) begin
        active     <= 1'b1;
        pass_first <= starting_period;
        pass_last  <= last_now;
        pass_bank  <= starting_period ? !fill_bank : fill_bank;
        pass_count <= last_now ? 13'd0 : pass_count + 13'd1;
        if (starting_period) begin
          period_end  <= 13'((14'd1 << log2_clamped) - 14'd1);
          fill_bank   <= !fill_bank;
        end
      end else if (dec_end) begin
        active <= 1'b0;
      end
    end
  end

  // Flags of the start cycle are taken before the pass registers load.
  wire first0 = dec_start ? starting_period : pass_first;
  wire last0  = dec_start ? last_now : pass_last;
  wire bank0  = dec_start ? (starting_period ? !fill_bank : fill_bank) : pass_bank;

  // --------------------------------------------------------------------------
  // Accumulation pipeline
  // --------------------------------------------------------------------------
  logic                         valid1, valid2, valid3, valid4;
  logic                         first1, first2;
  logic                         end1, end2, end3, end4;
  logic                         bank1, bank2, bank3;
  logic [6:0]                   col1, col2, col3;
  logic signed [MAG_W:0]        clip_re1 [LANES];
  logic signed [MAG_W:0]        clip_im1 [LANES];
  logic [LANES-1:0][SQ_W-1:0]   square_re2, square_im2;
  logic [LANES-1:0][SQ_W:0]     power3;
  logic [LANES-1:0][ACC_W-1:0]  read2, read3, write4;
  logic [7:0]                   read_addr, write_addr4;
  logic                         host_issue;
  logic [7:0]                   host_addr;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      clip_re1[i]   <= err_valid[i] ? clip(err_re[i*SL_W +: SL_W]) : '0;
      clip_im1[i]   <= err_valid[i] ? clip(err_im[i*SL_W +: SL_W]) : '0;
      square_re2[i] <= SQ_W'(clip_re1[i] * clip_re1[i]);
      square_im2[i] <= SQ_W'(clip_im1[i] * clip_im1[i]);
      power3[i]     <= (SQ_W+1)'(square_re2[i]) + (SQ_W+1)'(square_im2[i]);
      read3[i]    <= (valid2 && first2) ? '0 : read2[i];
      write4[i]   <= read3[i] + ACC_W'(power3[i]);
    end

    read_addr   <= host_issue ? host_addr : {bank0, dec_col};
    col1        <= dec_col;
    first1      <= first0;
    end1        <= dec_end && last0;
    bank1       <= bank0;
    col2        <= col1;
    first2      <= first1;
    end2        <= end1;
    bank2       <= bank1;
    col3        <= col2;
    end3        <= end2;
    bank3       <= bank2;
    write_addr4 <= {bank3, col3};
    end4        <= end3;

    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= column0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // One bank memory per lane: columns 0 to 85 of bank b at address 128 b + c
  for (genvar i = 0; i < LANES; i++) begin : lane_bank
    (* no_rw_check *) logic [ACC_W-1:0] memory [256];
    logic [ACC_W-1:0] memory_q;

    // No read meets a write of the same address, so no collision logic is
    // built around the block.
    always_ff @(posedge clk) if (valid4) memory[write_addr4] <= write4[i];
    always_ff @(posedge clk) memory_q <= memory[read_addr];

    assign read2[i] = memory_q;
  end

  // The result bank changes with the last write of a period.
  always_ff @(posedge clk) begin
    if (rst)                  periods <= '0;
    else if (valid4 && end4)  periods <= periods + 16'd1;
  end

  // --------------------------------------------------------------------------
  // Host reads
  // --------------------------------------------------------------------------
  // A read takes the memory port only while no pass column is in the first
  // three stages, so it never meets a write of its own bank.
  logic        pending;
  logic        host1, host2, host3;
  logic [2:0]  lane1, lane2, lane3;
  logic        blank1, blank2, blank3;
  logic [11:0] tag1, tag2, tag3;
  logic [2:0]  req_lane;
  logic [6:0]  req_col;
  logic        req_blank;
  logic [8:0]  tone;

  // k / 6 is exact as (171 k) >> 10 for k below 512, written as shifts
  // so that no multiplier block is taken.
  logic [17:0] tone_171;

  assign tone      = req_addr[8:0];
  assign tone_171  = (18'(tone) << 7) + (18'(tone) << 5) + (18'(tone) << 3) + (18'(tone) << 1) + 18'(tone);
  assign req_col   = tone_171[16:10];
  assign req_lane  = 3'(tone - ((9'(req_col) << 2) + (9'(req_col) << 1)));
  assign req_blank = req_write || req_addr[9];
  assign req_ready = !pending && !rst;

  assign host_issue = pending && !column0 && !valid1 && !valid2 && !valid3;

  logic [2:0]  held_lane;
  logic [6:0]  held_col;
  logic        held_blank;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending   <= 1'b0;
      host1     <= 1'b0;
      host2     <= 1'b0;
      host3     <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) pending <= 1'b1;
      if (host_issue) pending <= 1'b0;
      host1     <= host_issue;
      host2     <= host1;
      host3     <= host2;
      rsp_valid <= host3;
    end

    if (req_valid && req_ready) begin
      held_lane  <= req_lane;
      held_col   <= req_col;
      held_blank <= req_blank;
    end

    lane1  <= held_lane;
    blank1 <= held_blank;
    tag1   <= periods[11:0];
    lane2  <= lane1;
    blank2 <= blank1;
    tag2   <= tag1;
    lane3  <= lane2;
    blank3 <= blank2;
    tag3   <= tag2;
    if (host3) rsp_rdata <= blank3 ? 48'd0 : {tag3, read3[lane3]};
  end

  // Period j fills bank j mod 2, so the last complete one is in bank !periods[0].
  assign host_addr = {!periods[0], held_col};

endmodule
