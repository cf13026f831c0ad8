// ============================================================================
// jbc_patch_ingress.sv
// Patch stream input, framing checks and run rules
// ============================================================================

module jbc_patch_ingress
  import jbc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Patch stream
  input  logic         patch_tvalid,
  output logic         patch_tready,
  input  logic [63:0]  patch_tdata,
  input  logic         patch_tlast,

  // History writes
  output logic         write_pending,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic         write_cycle,

  // Slot ring
  input  logic         slot_free,
  input  logic [2:0]   free_slot,
  input  logic         run_flushed,
  output logic         frame_commit,
  output logic [15:0]  commit_cycle,
  output logic [31:0]  commit_mask,
  output logic [1:0]   commit_step,
  output logic         commit_end,
  output logic         run_close,

  // Counter events and status
  output logic         frame_dropped,
  output logic         order_dropped,
  output logic         run_open,

  output logic         clock_request
);

  localparam logic [7:0] LAST_BEAT = 8'd143;

  // --------------------------------------------------------------------------
  // Edge register
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        edge_clk;
  logic        edge_valid;
  logic        edge_last;
  logic [63:0] edge_data;
  logic        edge_used;
  logic        beat;
  logic        take;
  logic        stall;
  logic        stall_next;

  jbc_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (ready_q | reset),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  // The gate opens in reset while ready is low, so reset clears the valid
  // bit to keep a beat offered during reset from being taken.
  always_ff @(posedge edge_clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= patch_tvalid;
    end
  end

  always_ff @(posedge edge_clk) begin
    edge_last <= patch_tlast;
    edge_data <= patch_tdata;
  end

  // A beat taken while the frame logic stalls waits in the edge register;
  // the stall lowers ready one clock later, so no second beat arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_used <= 1'b0;
    end else if (ready_q) begin
      edge_used <= 1'b0;
    end else if (take) begin
      edge_used <= 1'b1;
    end
  end

  assign beat = edge_valid & !edge_used;
  assign take = beat & !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !stall_next;
    end
  end

  assign patch_tready = ready_q;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FRAME_HEADER,
    FRAME_WAIT,
    FRAME_DATA,
    FRAME_ORDER_DROP,
    FRAME_DISCARD
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  logic [7:0]  beat_index;
  logic [31:0] header_mask;
  logic [15:0] header_cycle;
  logic        header_start;
  logic        header_end;
  logic [1:0]  header_step;
  logic [2:0]  slot;
  logic [15:0] last_cycle;
  logic        accept_pending;
  logic        accept_pending_next;
  logic        commit_next;

  logic        start_bit;
  logic        end_bit;
  logic [15:0] cycle_field;
  logic [15:0] distance;
  logic        in_order;
  logic        slot_ready;
  logic        last_beat;
  logic        header_take;

  assign start_bit   = edge_data[48];
  assign end_bit     = edge_data[49];
  assign cycle_field = edge_data[47:32];
  assign distance    = cycle_field - last_cycle;
  assign in_order    = (distance != 16'd0) && !distance[15];
  assign slot_ready  = slot_free && (!header_start || run_flushed);
  assign last_beat   = (beat_index == LAST_BEAT);
  assign header_take = take && state == FRAME_HEADER;

  always_comb begin
    state_next = state;
    case (state)
      FRAME_HEADER: begin
        if (take && !edge_last) begin
          if (start_bit && slot_free && run_flushed && !run_open) begin
            state_next = FRAME_DATA;
          end else if (start_bit) begin
            state_next = FRAME_WAIT;
          end else if (run_open && in_order && slot_free) begin
            state_next = FRAME_DATA;
          end else if (run_open && in_order) begin
            state_next = FRAME_WAIT;
          end else begin
            state_next = FRAME_ORDER_DROP;
          end
        end
      end
      FRAME_WAIT: begin
        if (slot_ready) begin
          state_next = FRAME_DATA;
        end
      end
      FRAME_DATA: begin
        if (take && edge_last) begin
          state_next = FRAME_HEADER;
        end else if (take && last_beat) begin
          state_next = FRAME_DISCARD;
        end
      end
      FRAME_ORDER_DROP: begin
        if (take && edge_last) begin
          state_next = FRAME_HEADER;
        end else if (take && last_beat) begin
          state_next = FRAME_DISCARD;
        end
      end
      FRAME_DISCARD: begin
        if (take && edge_last) begin
          state_next = FRAME_HEADER;
        end
      end
      default: begin
        state_next = FRAME_HEADER;
      end
    endcase
  end

  // The next header waits until the frame before it is in the ring and the
  // ring's slot outputs have followed, so the ring sees frames and run
  // closes in stream order.
  logic commit_settle;

  assign stall      = (state == FRAME_WAIT)
                   || (state == FRAME_HEADER && (accept_pending || frame_commit || commit_settle));
  assign stall_next = (state_next == FRAME_WAIT)
                   || (state_next == FRAME_HEADER && (accept_pending_next || commit_next || frame_commit));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FRAME_HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
    end else if (header_take) begin
      beat_index <= '0;
    end else if (take) begin
      beat_index <= beat_index + 8'd1;
    end
  end

  // Header fields
  logic header_clk;

  jbc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_take | reset),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_mask  <= edge_data[31:0];
    header_cycle <= cycle_field;
    header_start <= start_bit;
    header_end   <= end_bit;
    if (start_bit || distance[15:2] != 14'd0) begin
      header_step <= 2'd3;
    end else begin
      header_step <= distance[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FRAME_HEADER && state_next == FRAME_DATA) || (state == FRAME_WAIT && slot_ready)) begin
      slot <= free_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Run rules and counter events
  // --------------------------------------------------------------------------

  logic accept;
  logic data_drop;
  logic order_end;

  assign accept    = take && state == FRAME_DATA && last_beat && edge_last;
  assign data_drop = take && state == FRAME_DATA && (edge_last != last_beat);
  assign order_end = take && state == FRAME_ORDER_DROP && (edge_last || last_beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_open      <= 1'b0;
      run_close     <= 1'b0;
      frame_dropped <= 1'b0;
      order_dropped <= 1'b0;
    end else begin
      run_close     <= header_take && start_bit && run_open;
      frame_dropped <= (header_take && edge_last) || data_drop || (order_end && !(edge_last && last_beat));
      order_dropped <= order_end && edge_last && last_beat;
      if (header_take && start_bit) begin
        run_open <= 1'b0;
      end else if (accept) begin
        run_open <= !header_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_cycle <= header_cycle;
    end
  end

  // --------------------------------------------------------------------------
  // History words
  // --------------------------------------------------------------------------

  logic        even_take;
  logic        odd_take;
  logic        even_clk;
  logic        odd_clk;
  logic [63:0] even_beat;
  logic [6:0]  word_index;
  logic        word_bank;
  logic [6:0]  word_offset;
  logic        write_done;

  assign even_take   = take && state == FRAME_DATA && !beat_index[0];
  assign odd_take    = take && state == FRAME_DATA && beat_index[0];
  assign word_index  = beat_index[7:1];
  assign word_bank   = (word_index >= 7'd36);
  assign word_offset = word_bank ? word_index - 7'd36 : word_index;
  assign write_done  = write_pending && write_cycle;

  jbc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_take | reset),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  jbc_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_take | reset),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_beat <= edge_data;
  end

  always_ff @(posedge odd_clk) begin
    write_data <= {edge_data, even_beat};
    write_bank <= word_bank;
    write_addr <= 8'(slot) * 8'd36 + 8'(word_offset);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (odd_take) begin
      write_pending <= 1'b1;
    end else if (write_done) begin
      write_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Commit to the ring
  // --------------------------------------------------------------------------

  // A frame enters the ring with the write of its last word.
  assign commit_next         = accept_pending && write_done;
  assign accept_pending_next = accept || (accept_pending && !write_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_pending <= 1'b0;
      frame_commit   <= 1'b0;
      commit_settle  <= 1'b0;
    end else begin
      accept_pending <= accept_pending_next;
      frame_commit   <= commit_next;
      commit_settle  <= frame_commit;
    end
  end

  assign commit_cycle = header_cycle;
  assign commit_mask  = header_mask;
  assign commit_step  = header_step;
  assign commit_end   = header_end;

  // Ready rises on the unit clock, so the clock runs whenever ready should
  // be high.
  assign clock_request = !stall_next | ready_q | beat | (state == FRAME_WAIT) | write_pending
                       | accept_pending | frame_commit | commit_settle | run_close | frame_dropped | order_dropped;

endmodule
