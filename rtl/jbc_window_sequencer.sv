// ============================================================================
// jbc_window_sequencer.sv
// Slot ring, window selection and phase schedule
// ============================================================================

module jbc_window_sequencer
  import jbc_pkg::*;
#(
  parameter int DRAIN_CLOCKS = 21
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Frames from the ingress
  input  logic             frame_commit,
  input  logic [15:0]      commit_cycle,
  input  logic [31:0]      commit_mask,
  input  logic [1:0]       commit_step,
  input  logic             commit_end,
  input  logic             run_close,
  output logic             slot_free,
  output logic [2:0]       free_slot,
  output logic             run_flushed,

  // Control and status
  input  logic             enable,
  output logic             busy,
  input  logic             write_cycle,
  input  logic [4:0]       fifo_occupancy,
  input  logic             call_pushed,
  output logic             calls_pending,

  // History reads at the port stage
  output logic             history_read,
  output logic             history_zero,
  output logic             history_bank,
  output logic [7:0]       history_addr,

  // Weight and parameter reads
  output logic             weight_read,
  output logic [7:0]       weight_addr,
  output logic             param_read,
  output logic [7:0]       param_addr,
  output logic [1:0]       param_row,

  // Feature reads
  output logic             feature_read,
  output logic             feature_bank,
  output logic [7:0]       feature_addr,

  // Step token
  output logic             step_valid,
  output logic             step_first,
  output logic             step_last,
  output logic [1:0]       step_kind,
  output logic             step_bank,
  output logic             step_source,
  output logic             step_half,
  output logic [LANES-1:0] step_mask,
  output logic [LANES-1:0] step_clock_mask,

  // Output tile identity
  output logic [1:0]       out_group,
  output logic [15:0]      out_cycle,

  output logic             clock_request
);

  // --------------------------------------------------------------------------
  // Helper functions
  // --------------------------------------------------------------------------

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    return (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    return 8'(slot) * 8'd36;
  endfunction

  function automatic logic [3:0] group_valid(input logic [31:0] mask);
    logic [3:0] valid;
    for (int group = 0; group < 4; group++) begin
      valid[group] = |mask[8*group +: 8];
    end
    return valid;
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] groups);
    logic [1:0] group;
    group = 2'd3;
    for (int index = 3; index >= 0; index--) begin
      if (groups[index]) begin
        group = 2'(index);
      end
    end
    return group;
  endfunction

  function automatic logic one_group(input logic [3:0] groups);
    return (groups != 4'd0) && ((groups & (groups - 4'd1)) == 4'd0);
  endfunction

  function automatic logic [4:0] lane_count(input logic [LANES-1:0] mask);
    logic [4:0] count;
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + 5'(mask[lane]);
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Slot ring
  // --------------------------------------------------------------------------

  // Entries from current - back to current + pending - 1 are in use. The
  // batch at current is the next to be computed, and the two entries before
  // it stay for the windows of the next cycles.
  logic [15:0] entry_cycle [SLOTS];
  logic [31:0] entry_mask  [SLOTS];
  logic [1:0]  entry_step  [SLOTS];

  logic [2:0]  current;
  logic [1:0]  back;
  logic [3:0]  pending;
  logic        closed;
  logic        advance;

  logic [2:0]  next_slot;
  logic [2:0]  after_slot;
  logic [2:0]  prior_slot;
  logic [2:0]  earlier_slot;
  logic [2:0]  tail_slot;
  logic        batch_ready;

  // Neighbouring slot numbers are kept in registers and move by one slot
  // with every advance, so no modulo arithmetic lies on the window paths.
  always_ff @(posedge clk) begin
    if (reset) begin
      current      <= 3'd0;
      next_slot    <= 3'd1;
      after_slot   <= 3'd2;
      prior_slot   <= 3'(SLOTS - 1);
      earlier_slot <= 3'(SLOTS - 2);
      tail_slot    <= 3'd0;
    end else begin
      if (advance) begin
        earlier_slot <= prior_slot;
        prior_slot   <= current;
        current      <= next_slot;
        next_slot    <= after_slot;
        after_slot   <= slot_after(after_slot);
      end
      if (frame_commit) begin
        tail_slot <= slot_after(tail_slot);
      end
    end
  end

  // A cycle is ready once the frames of its next two cycles are known,
  // either present or known missing.
  assign batch_ready = (pending != 4'd0)
                     && (closed || pending >= 4'd3 || (pending == 4'd2 && entry_step[next_slot] >= 2'd2));

  // Entries
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic        entry_clk;
    logic [15:0] cycle;
    logic [31:0] mask;
    logic [1:0]  step;

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((frame_commit && tail_slot == 3'(slot)) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      cycle <= commit_cycle;
      mask  <= commit_mask;
      step  <= commit_step;
    end

    assign entry_cycle[slot] = cycle;
    assign entry_mask[slot]  = mask;
    assign entry_step[slot]  = step;
  end

  logic [3:0] pending_next;
  logic [1:0] back_next;
  logic       closed_next;

  always_comb begin
    pending_next = pending + 4'(frame_commit) - 4'(advance);
    closed_next  = closed | run_close | (frame_commit & commit_end);
    back_next    = back;
    if (advance) begin
      back_next = (back == 2'd2) ? 2'd2 : back + 2'd1;
    end
    if (closed_next && pending_next == 4'd0) begin
      back_next   = '0;
      closed_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      back    <= '0;
      pending <= '0;
      closed  <= 1'b0;
    end else begin
      back    <= back_next;
      pending <= pending_next;
      closed  <= closed_next;
    end
  end

  // --------------------------------------------------------------------------
  // Window of the next batch
  // --------------------------------------------------------------------------

  logic [POSITIONS-1:0]      window_present_next;
  logic [POSITIONS-1:0][2:0] window_slot_next;

  always_comb begin
    window_present_next    = '0;
    window_slot_next       = '0;
    window_present_next[2] = 1'b1;
    window_slot_next[2]    = current;
    if (pending >= 4'd2 && entry_step[next_slot] == 2'd1) begin
      window_present_next[3] = 1'b1;
      window_slot_next[3]    = next_slot;
    end
    if (pending >= 4'd2 && entry_step[next_slot] == 2'd2) begin
      window_present_next[4] = 1'b1;
      window_slot_next[4]    = next_slot;
    end else if (pending >= 4'd3 && entry_step[next_slot] == 2'd1 && entry_step[after_slot] == 2'd1) begin
      window_present_next[4] = 1'b1;
      window_slot_next[4]    = after_slot;
    end
    if (back >= 2'd1 && entry_step[current] == 2'd1) begin
      window_present_next[1] = 1'b1;
      window_slot_next[1]    = prior_slot;
    end
    if (back >= 2'd1 && entry_step[current] == 2'd2) begin
      window_present_next[0] = 1'b1;
      window_slot_next[0]    = prior_slot;
    end else if (back == 2'd2 && entry_step[current] == 2'd1 && entry_step[prior_slot] == 2'd1) begin
      window_present_next[0] = 1'b1;
      window_slot_next[0]    = earlier_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Registered view of the ring
  // --------------------------------------------------------------------------

  // The schedule reads the ring through registers. After a change of the
  // ring the view is one clock old, so decisions wait for it to settle.
  logic                      view_settled;
  logic                      view_ready;
  logic [31:0]               view_mask;
  logic [15:0]               view_cycle;
  logic [3:0]                view_groups;
  logic [POSITIONS-1:0]      view_present;
  logic [POSITIONS-1:0][2:0] view_slot;
  logic                      ring_change;

  assign ring_change = frame_commit | run_close | advance;
  assign free_slot   = tail_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      view_settled <= 1'b0;
      view_ready   <= 1'b0;
      slot_free    <= 1'b0;
    end else begin
      view_settled <= !ring_change;
      view_ready   <= batch_ready;
      slot_free    <= (4'(back) + pending) < 4'(SLOTS);
    end
  end

  logic view_clk;

  jbc_clock_gate u_view_gate (
    .clk         (clk),
    .enable      (!view_settled | reset),
    .test_enable (scan_en),
    .gated_clk   (view_clk)
  );

  always_ff @(posedge view_clk) begin
    view_mask    <= entry_mask[current];
    view_cycle   <= entry_cycle[current];
    view_groups  <= group_valid(entry_mask[current]);
    view_present <= window_present_next;
    view_slot    <= window_slot_next;
  end

  // --------------------------------------------------------------------------
  // Batch schedule
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BATCH_IDLE,
    BATCH_FIRST,
    BATCH_SLOT,
    BATCH_TEMPORAL,
    BATCH_OUTPUT,
    BATCH_END
  } batch_state_t;

  batch_state_t              state;

  logic [31:0]               batch_mask;
  logic [15:0]               batch_cycle;
  logic [3:0]                spatial_left;
  logic [3:0]                output_left;
  logic [3:0]                spatial_bank;
  logic                      bank_toggle;
  logic                      spatial_open;
  logic [LANES-1:0]          previous_mask;

  logic                      ahead;
  logic [31:0]               ahead_mask;
  logic [15:0]               ahead_cycle;
  logic [1:0]                ahead_group;
  logic                      ahead_bank;

  logic [POSITIONS-1:0]      window_present;
  logic [POSITIONS-1:0][2:0] window_slot;

  // Next phase
  logic                      next_valid;
  logic [1:0]                next_kind;
  logic [1:0]                next_group;
  logic [LANES-1:0]          next_mask;
  logic [LANES-1:0]          next_clock_mask;
  logic                      next_read_bank;
  logic                      next_write_bank;
  logic                      next_last_spatial;
  logic [15:0]               next_cycle;
  logic [4:0]                next_count;
  logic                      next_taken;

  logic [3:0]                current_groups;
  logic [1:0]                spatial_group;
  logic [1:0]                output_group;
  logic [LANES-1:0]          spatial_lanes;
  logic [LANES-1:0]          output_lanes;
  logic [LANES-1:0]          ahead_lanes;
  logic                      single_spatial;
  logic                      prepare;
  logic                      switch_batch;

  assign current_groups = view_groups;
  assign spatial_group  = lowest(spatial_left);
  assign output_group   = lowest(output_left);
  assign spatial_lanes  = batch_mask[8*spatial_group +: 8];
  assign output_lanes   = batch_mask[8*output_group +: 8];
  assign ahead_lanes    = view_mask[8*lowest(current_groups) +: 8];
  assign single_spatial = one_group(spatial_left);

  // Start of a batch from idle
  assign prepare = (state == BATCH_IDLE) && enable && view_ready && view_settled;

  // The precomputed batch is kept only if ENABLE is still set at the end
  assign switch_batch = (state == BATCH_END) && ahead && enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= BATCH_IDLE;
      ahead        <= 1'b0;
      spatial_open <= 1'b0;
      bank_toggle  <= 1'b0;
      next_valid   <= 1'b0;
    end else begin
      if (next_taken) begin
        next_valid <= 1'b0;
      end
      if (advance) begin
        spatial_open <= 1'b0;
      end

      case (state)
        BATCH_IDLE: begin
          if (prepare && current_groups != 4'd0) begin
            state <= BATCH_FIRST;
          end
        end

        BATCH_FIRST: begin
          if (!next_valid) begin
            next_valid   <= 1'b1;
            spatial_open <= 1'b1;
            bank_toggle  <= !bank_toggle;
            state        <= BATCH_SLOT;
          end
        end

        BATCH_SLOT: begin
          if (spatial_left != 4'd0) begin
            if (!next_valid) begin
              next_valid  <= 1'b1;
              bank_toggle <= !bank_toggle;
              state       <= BATCH_TEMPORAL;
            end
          end else if (!enable) begin
            state <= BATCH_TEMPORAL;
          end else if (!spatial_open && !next_valid && view_settled) begin
            if (view_ready && current_groups != 4'd0) begin
              next_valid  <= 1'b1;
              ahead       <= 1'b1;
              bank_toggle <= !bank_toggle;
            end
            state <= BATCH_TEMPORAL;
          end
        end

        BATCH_TEMPORAL: begin
          if (!next_valid) begin
            next_valid <= 1'b1;
            state      <= BATCH_OUTPUT;
          end
        end

        BATCH_OUTPUT: begin
          if (!next_valid) begin
            next_valid <= 1'b1;
            if (one_group(output_left)) begin
              state <= BATCH_END;
            end else begin
              state <= BATCH_SLOT;
            end
          end
        end

        BATCH_END: begin
          ahead <= 1'b0;
          if (switch_batch) begin
            spatial_open <= !one_group(group_valid(ahead_mask));
            state        <= BATCH_SLOT;
          end else begin
            state <= BATCH_IDLE;
          end
        end

        default: begin
          state <= BATCH_IDLE;
        end
      endcase
    end
  end

  // Batch registers
  logic batch_clk;

  jbc_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      ((prepare | switch_batch) | reset),
    .test_enable (scan_en),
    .gated_clk   (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (switch_batch) begin
      batch_mask  <= ahead_mask;
      batch_cycle <= ahead_cycle;
    end else begin
      batch_mask  <= view_mask;
      batch_cycle <= view_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      spatial_left <= current_groups;
      output_left  <= current_groups;
    end else if (switch_batch) begin
      spatial_left <= group_valid(ahead_mask) & ~(4'd1 << ahead_group);
      output_left  <= group_valid(ahead_mask);
    end else begin
      if (!next_valid && (state == BATCH_FIRST || (state == BATCH_SLOT && spatial_left != 4'd0))) begin
        spatial_left <= spatial_left & ~(4'd1 << spatial_group);
      end
      if (!next_valid && state == BATCH_OUTPUT) begin
        output_left <= output_left & ~(4'd1 << output_group);
      end
    end
  end

  // Spatial bank of every lane group
  logic generate_spatial;
  logic generate_ahead;

  assign generate_spatial = !next_valid && (state == BATCH_FIRST || (state == BATCH_SLOT && spatial_left != 4'd0));
  assign generate_ahead   = !next_valid && state == BATCH_SLOT && spatial_left == 4'd0 && enable
                          && !spatial_open && view_settled && view_ready && current_groups != 4'd0;

  always_ff @(posedge clk) begin
    if (generate_spatial) begin
      spatial_bank[spatial_group] <= bank_toggle;
    end
    if (switch_batch) begin
      spatial_bank[ahead_group] <= ahead_bank;
    end
  end

  logic ahead_clk;

  jbc_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (generate_ahead | reset),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_mask  <= view_mask;
    ahead_cycle <= view_cycle;
    ahead_group <= lowest(current_groups);
    ahead_bank  <= bank_toggle;
  end

  // Window registers serve the spatial phases of one batch at a time
  logic window_clk;

  jbc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (((prepare && current_groups != 4'd0) || generate_ahead) | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_present <= view_present;
    window_slot    <= view_slot;
  end

  // Phase descriptor
  logic generate_temporal;
  logic generate_output;

  assign generate_temporal = !next_valid && state == BATCH_TEMPORAL;
  assign generate_output   = !next_valid && state == BATCH_OUTPUT;

  logic next_clk;

  jbc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      ((generate_spatial | generate_ahead | generate_temporal | generate_output) | reset),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (generate_spatial) begin
      next_kind         <= KIND_SPATIAL;
      next_group        <= spatial_group;
      next_mask         <= spatial_lanes;
      next_clock_mask   <= spatial_lanes | previous_mask;
      next_read_bank    <= bank_toggle;
      next_write_bank   <= bank_toggle;
      next_last_spatial <= single_spatial;
    end else if (generate_ahead) begin
      next_kind         <= KIND_SPATIAL;
      next_group        <= lowest(current_groups);
      next_mask         <= ahead_lanes;
      next_clock_mask   <= ahead_lanes | previous_mask;
      next_read_bank    <= bank_toggle;
      next_write_bank   <= bank_toggle;
      next_last_spatial <= 1'b0;
    end else if (generate_temporal) begin
      next_kind         <= KIND_TEMPORAL;
      next_group        <= output_group;
      next_mask         <= output_lanes;
      next_clock_mask   <= output_lanes | previous_mask;
      next_read_bank    <= spatial_bank[output_group];
      next_write_bank   <= !spatial_bank[output_group];
      next_last_spatial <= 1'b0;
    end else if (generate_output) begin
      next_kind         <= KIND_OUTPUT;
      next_group        <= output_group;
      next_mask         <= output_lanes;
      next_clock_mask   <= output_lanes | previous_mask;
      next_read_bank    <= !spatial_bank[output_group];
      next_write_bank   <= !spatial_bank[output_group];
      next_last_spatial <= 1'b0;
      next_cycle        <= batch_cycle;
    end
  end

  always_ff @(posedge next_clk) begin
    if (generate_output) begin
      next_count <= lane_count(output_lanes);
    end
  end

  // Lanes of the phase before stay clocked for one more phase, so that the
  // zero operands of lanes leaving the mask reach every row.
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_mask <= '0;
    end else if (generate_spatial) begin
      previous_mask <= spatial_lanes;
    end else if (generate_ahead) begin
      previous_mask <= ahead_lanes;
    end else if (generate_temporal || generate_output) begin
      previous_mask <= output_lanes;
    end
  end

  logic                 phase_run;
  logic [1:0]           phase_kind;
  logic [1:0]           phase_group;
  logic [LANES-1:0]     phase_mask;
  logic [LANES-1:0]     phase_clock_mask;
  logic                 phase_read_bank;
  logic                 phase_write_bank;
  logic                 phase_last_spatial;
  logic [7:0]           phase_step;
  logic [6:0]           tile_step;
  logic [4:0]           tile;
  logic [2:0]           position;
  logic [5:0]           pixel;
  logic [7:0]           weight_word;

  logic [7:0]           phase_length;
  logic [6:0]           tile_length;
  logic                 tile_end;
  logic                 start_ok;
  logic [1:0][4:0]      drain;
  logic [4:0]           in_flight;
  logic                 credit_ok;
  logic [5:0]           credit_need;
  logic                 pushed;
  logic                 started;

  // --------------------------------------------------------------------------
  // Ring advance
  // --------------------------------------------------------------------------

  // A batch releases the oldest entry once its last spatial phase has been
  // issued. A batch whose only spatial phase was precomputed releases it
  // when it is kept, since a discarded batch reads the same window again.
  logic phase_end;
  logic advance_by_phase;

  assign advance_by_phase = phase_end && phase_last_spatial;
  assign advance          = (prepare && current_groups == 4'd0)
                          || advance_by_phase
                          || (switch_batch && one_group(group_valid(ahead_mask)));

  // --------------------------------------------------------------------------
  // Phase engine
  // --------------------------------------------------------------------------

  always_comb begin
    case (phase_kind)
      KIND_SPATIAL: begin
        phase_length = 8'(SPATIAL_STEPS);
        tile_length  = 7'd9;
      end
      KIND_TEMPORAL: begin
        phase_length = 8'(TEMPORAL_STEPS);
        tile_length  = 7'd80;
      end
      default: begin
        phase_length = 8'(OUTPUT_STEPS);
        tile_length  = 7'd8;
      end
    endcase
  end

  // Tile and phase ends are decoded one clock ahead
  logic tile_last;
  logic phase_last;

  always_ff @(posedge clk) begin
    if (reset || next_taken) begin
      tile_last  <= 1'b0;
      phase_last <= 1'b0;
    end else if (phase_run) begin
      tile_last  <= (tile_step == tile_length - 7'd2);
      phase_last <= (phase_step == phase_length - 8'd2);
    end
  end

  assign tile_end  = phase_run && tile_last;
  assign phase_end = phase_run && phase_last;

  // Credit for the output phase waiting in the descriptor, one clock old.
  // Both terms only fall in that clock, apart from the start of an output
  // phase, and no other output phase can start in the clock after one.
  assign credit_need = 6'(fifo_occupancy) + 6'(in_flight) + 6'(next_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= next_valid && (credit_need <= 6'(FIFO_DEPTH));
    end
  end

  // History reads land on even edges, and feature reads wait for the
  // results still being written into their bank.
  logic [1:0] bank_draining;

  for (genvar bank = 0; bank < 2; bank++) begin : g_draining
    assign bank_draining[bank] = (drain[bank] != 5'd0)
                               || (phase_run && tile_end && phase_kind != KIND_OUTPUT
                                   && phase_write_bank == 1'(bank));
  end

  always_comb begin
    case (next_kind)
      KIND_SPATIAL:  start_ok = !write_cycle;
      KIND_TEMPORAL: start_ok = !bank_draining[next_read_bank];
      default:       start_ok = !bank_draining[next_read_bank] && credit_ok;
    endcase
  end

  assign next_taken = next_valid && start_ok && (!phase_run || phase_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_run <= 1'b0;
    end else if (next_taken) begin
      phase_run <= 1'b1;
    end else if (phase_end) begin
      phase_run <= 1'b0;
    end
  end

  logic phase_clk;

  jbc_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (next_taken | reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_kind         <= next_kind;
    phase_group        <= next_group;
    phase_mask         <= next_mask;
    phase_clock_mask   <= next_clock_mask;
    phase_read_bank    <= next_read_bank;
    phase_write_bank   <= next_write_bank;
    phase_last_spatial <= next_last_spatial;
  end

  always_ff @(posedge clk) begin
    if (next_taken) begin
      phase_step         <= '0;
      tile_step          <= '0;
      position           <= '0;
      pixel              <= '0;
      case (next_kind)
        KIND_SPATIAL: begin
          tile        <= 5'd0;
          weight_word <= 8'd0;
        end
        KIND_TEMPORAL: begin
          tile        <= 5'd20;
          weight_word <= 8'd90;
        end
        default: begin
          tile        <= 5'd22;
          weight_word <= 8'd170;
        end
      endcase
    end else if (phase_run) begin
      phase_step  <= phase_step + 8'd1;
      tile_step   <= tile_end ? 7'd0 : tile_step + 7'd1;
      tile        <= tile + 5'(tile_end);
      weight_word <= weight_word + 8'(phase_step[0]);
      if (phase_kind == KIND_SPATIAL && pixel == 6'd35) begin
        pixel    <= 6'd0;
        position <= position + 3'd1;
      end else if (phase_kind == KIND_SPATIAL) begin
        pixel <= pixel + 6'd1;
      end
    end
  end

  // Output tile identity for the softmax
  always_ff @(posedge phase_clk) begin
    if (next_kind == KIND_OUTPUT) begin
      out_group <= next_group;
      out_cycle <= next_cycle;
    end
  end

  // Drain counters and call credits
  always_ff @(posedge clk) begin
    if (reset) begin
      drain     <= '0;
      in_flight <= '0;
      pushed    <= 1'b0;
      started   <= 1'b0;
    end else begin
      pushed <= call_pushed;
      for (int bank = 0; bank < 2; bank++) begin
        if (phase_run && tile_end && phase_kind != KIND_OUTPUT && phase_write_bank == 1'(bank)) begin
          drain[bank] <= 5'(DRAIN_CLOCKS);
        end else if (drain[bank] != 5'd0) begin
          drain[bank] <= drain[bank] - 5'd1;
        end
      end
      started   <= next_taken && next_kind == KIND_OUTPUT;
      in_flight <= in_flight - 5'(pushed) + (started ? next_count : 5'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Port stage registers
  // --------------------------------------------------------------------------

  logic       spatial_phase;
  logic       even_step;
  logic [2:0] read_slot;

  assign spatial_phase = phase_kind == KIND_SPATIAL;
  assign even_step     = !phase_step[0];
  assign read_slot     = window_slot[position];

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid   <= 1'b0;
      history_read <= 1'b0;
      history_zero <= 1'b0;
      weight_read  <= 1'b0;
      param_read   <= 1'b0;
      feature_read <= 1'b0;
    end else begin
      step_valid   <= phase_run;
      history_read <= phase_run && spatial_phase && even_step && window_present[position];
      history_zero <= phase_run && spatial_phase && even_step && !window_present[position];
      weight_read  <= phase_run && even_step;
      param_read   <= phase_run && tile_step < 7'd4;
      feature_read <= phase_run && !spatial_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_run) begin
      step_first      <= (tile_step == 7'd0);
      step_last       <= tile_end;
      step_kind       <= phase_kind;
      step_bank       <= phase_write_bank;
      step_source     <= spatial_phase;
      step_half       <= phase_step[0];
      step_mask       <= phase_mask;
      step_clock_mask <= phase_clock_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_run && spatial_phase && even_step) begin
      history_bank <= phase_group[1];
      history_addr <= slot_base(read_slot) + (phase_group[0] ? 8'd18 : 8'd0) + 8'(pixel[5:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase_run && even_step) begin
      weight_addr <= weight_word;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_run && tile_step < 7'd4) begin
      param_addr <= {1'b0, tile, tile_step[1:0]};
      param_row  <= tile_step[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_run && !spatial_phase) begin
      feature_bank <= phase_read_bank;
      feature_addr <= (phase_kind == KIND_OUTPUT) ? (TEMPORAL_BASE + 8'(tile_step)) : 8'(tile_step);
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign busy          = (state != BATCH_IDLE) || phase_run || next_valid || started || (in_flight != 5'd0);
  assign calls_pending = started || (in_flight != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_flushed <= 1'b0;
    end else begin
      run_flushed <= (pending == 4'd0) && (back == 2'd0) && !closed
                  && (state == BATCH_IDLE) && !phase_run && !next_valid;
    end
  end

  assign clock_request = frame_commit | run_close | call_pushed | pushed | busy | step_valid
                       | (|drain) | !view_settled | (enable && view_ready);

endmodule
