// ==========================================================================
// mem_bridge.sv  Posted request queue and crossing to tone_clk
// ==========================================================================

module mem_bridge #(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        tone_down,

  // posted requests
  input  logic        push,
  input  logic        push_write,
  input  logic [15:0] push_addr,
  input  logic [47:0] push_data,
  output logic        push_refused,
  output logic        push_overrun,
  output logic        busy,
  output logic [DEPTH_LOG2:0] level,

  // completions
  output logic        done,
  output logic        done_refused,
  output logic        done_write,
  output logic [47:0] done_rdata,
  output logic [31:0] done_symbol,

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

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int ENTRY = 1 + 16 + 48;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  logic [ENTRY-1:0]      queue [DEPTH];
  logic [DEPTH_LOG2:0]   write_ptr;
  logic [DEPTH_LOG2:0]   read_ptr;
  logic [ENTRY-1:0]      queue_q;
  logic                  pop;

  wire empty = (write_ptr == read_ptr);
  wire full  = (write_ptr[DEPTH_LOG2] != read_ptr[DEPTH_LOG2]) &&
               (write_ptr[DEPTH_LOG2-1:0] == read_ptr[DEPTH_LOG2-1:0]);

  wire accept = push && !tone_down && !full;

  always_ff @(posedge host_clk) begin
    if (accept) queue[write_ptr[DEPTH_LOG2-1:0]] <= {push_write, push_addr, push_data};
    if (pop)    queue_q <= queue[read_ptr[DEPTH_LOG2-1:0]];
  end

  assign level = write_ptr - read_ptr;

  // --------------------------------------------------------------------------
  // Host end of the crossing
  // --------------------------------------------------------------------------
  // The host end is held in reset for as long as the tone end can be, so
  // neither end keeps a request across a tone reset.
  typedef enum logic [1:0] {IDLE, LOAD, WAIT} state_t;

  state_t      state;
  logic        request_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        held_write;
  logic [15:0] held_addr;
  logic [47:0] held_data;

  logic        tone_rsp_write;
  logic [47:0] tone_rsp_rdata;
  logic [31:0] tone_rsp_symbol;
  logic        ack_toggle;

  wire crossing_rst = host_rst || tone_down;

  cdc_bit ack_synchronizer (
    .clk (host_clk),
    .rst (crossing_rst),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign pop = (state == IDLE) && !empty && !tone_down;

  always_ff @(posedge host_clk) begin
    done         <= 1'b0;
    done_refused <= 1'b0;
    push_refused <= push && tone_down;
    push_overrun <= push && !tone_down && full;

    if (host_rst) begin
      state          <= IDLE;
      write_ptr      <= '0;
      read_ptr       <= '0;
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
    end else begin
      if (accept) write_ptr <= write_ptr + 1'b1;

      if (tone_down) begin
        // flush: the outstanding request and every queued one are refused
        if (state != IDLE || !empty) begin
          done         <= 1'b1;
          done_refused <= 1'b1;
          done_write   <= (state != IDLE) ? held_write : 1'b1;
        end
        read_ptr       <= write_ptr;
        state          <= IDLE;
        request_toggle <= 1'b0;
        ack_seen       <= 1'b0;
      end else begin
        case (state)
          IDLE: if (pop) begin
            read_ptr <= read_ptr + 1'b1;
            state    <= LOAD;
          end

          LOAD: begin
            {held_write, held_addr, held_data} <= queue_q;
            request_toggle <= ~request_toggle;
            state          <= WAIT;
          end

          WAIT: if (ack_sync != ack_seen) begin
            ack_seen    <= ack_sync;
            done        <= 1'b1;
            done_write  <= tone_rsp_write;
            done_rdata  <= tone_rsp_rdata;
            done_symbol <= tone_rsp_symbol;
            state       <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  assign busy = (state != IDLE) || !empty;

  // --------------------------------------------------------------------------
  // Tone end of the crossing
  // --------------------------------------------------------------------------
  logic request_sync;
  logic request_seen;
  logic serving;
  logic host_end_down;

  // The tone end stays in reset until the host end has seen the tone reset
  // and left its own. A tone reset that starts on the tone side is seen by
  // the host only after a synchronizer, and a request launched in that
  // window must not be taken when the tone reset ends.
  cdc_bit #(.RESET_VALUE(1'b1)) host_end_view (
    .clk (tone_clk),
    .rst (tone_rst),
    .d   (crossing_rst),
    .q   (host_end_down)
  );

  wire tone_end_rst = tone_rst || host_end_down;

  cdc_bit request_synchronizer (
    .clk (tone_clk),
    .rst (tone_end_rst),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // held_* are stable from two tone cycles before request_sync changes
  // until the acknowledge returns.
  assign hreq_write = held_write;
  assign hreq_addr  = held_addr;
  assign hreq_wdata = held_data;

  always_ff @(posedge tone_clk) begin
    if (tone_end_rst) begin
      request_seen <= 1'b0;
      serving      <= 1'b0;
      hreq_valid   <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      if (!serving && request_sync != request_seen) begin
        request_seen <= request_sync;
        serving      <= 1'b1;
        hreq_valid   <= 1'b1;
      end
      if (hreq_valid && hreq_ready) hreq_valid <= 1'b0;
      if (serving && hrsp_valid) begin
        serving         <= 1'b0;
        tone_rsp_write  <= held_write;
        tone_rsp_rdata  <= hrsp_rdata;
        tone_rsp_symbol <= hrsp_symbol;
        ack_toggle      <= ~ack_toggle;
      end
    end
  end

endmodule
