// ============================================================================
// jbc_requantizer.sv
// Row requantizer, one lane result per clock
// ============================================================================

module jbc_requantizer
  import jbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Tile from the array row
  input  logic                        tile_done,
  input  logic [LANES-1:0]            tile_mask,
  input  logic [1:0]                  tile_kind,
  input  logic                        tile_bank,
  input  logic [22:0]                 tile_param,
  input  logic [LANES-1:0][31:0]      lane_result,

  // Result byte per lane
  output logic                        out_valid,
  output logic [2:0]                  out_lane,
  output logic [7:0]                  out_data,
  output logic                        out_last,
  output logic [1:0]                  out_kind,
  output logic                        out_bank,

  output logic                        clock_request
);

  // --------------------------------------------------------------------------
  // Lane walk
  // --------------------------------------------------------------------------

  logic             walk_active;
  logic [2:0]       walk_lane;
  logic [LANES-1:0] walk_mask;
  logic [1:0]       walk_kind;
  logic             walk_bank;
  logic [15:0]      walk_multiplier;
  logic [5:0]       walk_shift;
  logic             walk_relu;

  // Each lane slot takes one clock whether valid or not, so the row's word
  // is complete a fixed time after the tile ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_lane   <= '0;
    end else if (tile_done) begin
      walk_active <= 1'b1;
      walk_lane   <= '0;
    end else if (walk_active) begin
      walk_active <= (walk_lane != 3'd7);
      walk_lane   <= walk_lane + 3'd1;
    end
  end

  logic tile_clk;

  jbc_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_done | reset),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    walk_mask       <= tile_mask;
    walk_kind       <= tile_kind;
    walk_bank       <= tile_bank;
    walk_multiplier <= tile_param[15:0];
    walk_shift      <= tile_param[21:16];
    walk_relu       <= tile_param[22];
  end

  // --------------------------------------------------------------------------
  // Stage tokens
  // --------------------------------------------------------------------------

  // Stages 1 to 5: select, partial products, product, shift, round and clamp
  logic [5:1]       stage_slot;
  logic [5:1]       stage_valid;
  logic [5:1][2:0]  stage_lane;
  logic [5:1]       stage_last;
  logic [5:1][1:0]  stage_kind;
  logic [5:1]       stage_bank;
  logic [4:1]       stage_relu;
  logic [3:1][5:0]  stage_shift;

  logic             walk_valid;

  assign walk_valid    = walk_active & walk_mask[walk_lane];
  assign clock_request = tile_done | walk_active | (|stage_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_slot  <= '0;
      stage_valid <= '0;
    end else begin
      stage_slot  <= {stage_slot[4:1], walk_active};
      stage_valid <= {stage_valid[4:1], walk_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= {stage_lane[4:1], walk_lane};
    stage_last <= {stage_last[4:1], walk_lane == 3'd7};
  end

  // Kind, bank, shift and ReLU hold for a whole tile, so each stage takes
  // them only with the tile's first lane slot.
  logic [5:1] first_slot;
  logic [5:1] tile_stage_clk;

  assign first_slot = {stage_slot[4:1] & {stage_lane[4] == 3'd0, stage_lane[3] == 3'd0,
                                          stage_lane[2] == 3'd0, stage_lane[1] == 3'd0},
                       walk_active && walk_lane == 3'd0};

  for (genvar stage = 1; stage <= 5; stage++) begin : g_tile_stage_gate
    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_slot[stage] | reset),
      .test_enable (scan_en),
      .gated_clk   (tile_stage_clk[stage])
    );
  end

  logic [4:0][1:0] kind_in;
  logic [4:0]      bank_in;
  logic [3:0]      relu_in;
  logic [2:0][5:0] shift_in;

  assign kind_in  = {stage_kind[4:1], walk_kind};
  assign bank_in  = {stage_bank[4:1], walk_bank};
  assign relu_in  = {stage_relu[3:1], walk_relu};
  assign shift_in = {stage_shift[2:1], walk_shift};

  for (genvar stage = 1; stage <= 5; stage++) begin : g_tile_stage
    logic [1:0] kind;
    logic       bank;

    always_ff @(posedge tile_stage_clk[stage]) begin
      kind <= kind_in[stage-1];
      bank <= bank_in[stage-1];
    end

    assign stage_kind[stage] = kind;
    assign stage_bank[stage] = bank;

    if (stage <= 4) begin : g_relu
      logic relu;

      always_ff @(posedge tile_stage_clk[stage]) begin
        relu <= relu_in[stage-1];
      end

      assign stage_relu[stage] = relu;
    end

    if (stage <= 3) begin : g_shift
      logic [5:0] shift;

      always_ff @(posedge tile_stage_clk[stage]) begin
        shift <= shift_in[stage-1];
      end

      assign stage_shift[stage] = shift;
    end
  end

  // --------------------------------------------------------------------------
  // Stage clock gates
  // --------------------------------------------------------------------------

  logic [5:1] stage_clk;
  logic [5:1] stage_enable;

  assign stage_enable = {stage_valid[4:1], walk_valid};

  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage_gate
    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: lane select
  // --------------------------------------------------------------------------

  logic signed [31:0] selected_sum;
  logic [15:0]        select_multiplier;
  logic [2:0]         held_lane;
  logic [2:0]         select_lane;

  // Slots of invalid lanes keep the select on the last valid lane, so the
  // multiplexer stays quiet while the walk passes them.
  assign select_lane = walk_valid ? walk_lane : held_lane;

  always_ff @(posedge stage_clk[1]) begin
    held_lane <= walk_lane;
  end

  always_ff @(posedge stage_clk[1]) begin
    selected_sum        <= lane_result[select_lane];
    select_multiplier <= walk_multiplier;
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products by multiplier nibble
  // --------------------------------------------------------------------------

  logic signed [3:0][36:0] partial;

  always_ff @(posedge stage_clk[2]) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial[nibble] <= selected_sum * signed'({1'b0, select_multiplier[4*nibble +: 4]});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: full product
  // --------------------------------------------------------------------------

  logic signed [47:0] product;

  always_ff @(posedge stage_clk[3]) begin
    product <= 48'(signed'(partial[0]))
             + (48'(signed'(partial[1])) <<< 4)
             + (48'(signed'(partial[2])) <<< 8)
             + (48'(signed'(partial[3])) <<< 12);
  end

  // --------------------------------------------------------------------------
  // Stage 4: shift and rounding bits
  // --------------------------------------------------------------------------

  logic [5:0]         shift;
  logic [5:0]         shift_amount;
  logic signed [47:0] shifted;
  logic [47:0]        below_mask;
  logic               round_bit;
  logic               sticky_bit;
  logic               above_range;
  logic               below_range;
  logic signed [9:0]  floor_value;

  assign shift = stage_shift[3];

  // A shift past bit 47 leaves only the sign, as does a shift by 47.
  assign shift_amount = (shift > 6'd47) ? 6'd47 : shift;
  assign shifted      = product >>> shift_amount;

  // Round bit is bit S-1 and the sticky bit ORs the bits below it, both of
  // the sign-extended product.
  always_comb begin
    round_bit  = 1'b0;
    below_mask = '0;
    if (shift != 6'd0) begin
      if (shift > 6'd48) begin
        round_bit  = product[47];
        below_mask = '1;
      end else begin
        round_bit  = product[shift - 6'd1];
        below_mask = (48'd1 << (shift - 6'd1)) - 48'd1;
      end
    end
  end

  assign sticky_bit  = |(product & below_mask);
  assign above_range = !shifted[47] && (|shifted[46:9]);
  assign below_range = shifted[47] && !(&shifted[46:9]);

  always_comb begin
    if (above_range) begin
      floor_value = 10'sd511;
    end else if (below_range) begin
      floor_value = -10'sd512;
    end else begin
      floor_value = shifted[9:0];
    end
  end

  logic signed [9:0] rounded_floor;
  logic              rounded_up_bit;
  logic              rounded_sticky;

  always_ff @(posedge stage_clk[4]) begin
    rounded_floor  <= floor_value;
    rounded_up_bit <= round_bit;
    rounded_sticky <= sticky_bit;
  end

  // --------------------------------------------------------------------------
  // Stage 5: round half even, clamp and ReLU
  // --------------------------------------------------------------------------

  logic               increment;
  logic signed [10:0] rounded;
  logic signed [7:0]  clamped;

  assign increment = rounded_up_bit & (rounded_sticky | rounded_floor[0]);
  assign rounded   = 11'(rounded_floor) + 11'(increment);

  always_comb begin
    if (rounded > 11'sd127) begin
      clamped = 8'sd127;
    end else if (stage_relu[4] && rounded < 11'sd0) begin
      clamped = 8'sd0;
    end else if (rounded < -11'sd128) begin
      clamped = -8'sd128;
    end else begin
      clamped = rounded[7:0];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    out_data <= clamped;
  end

  assign out_valid = stage_valid[5];
  assign out_lane  = stage_lane[5];
  assign out_last  = stage_slot[5] & stage_last[5];
  assign out_kind  = stage_kind[5];
  assign out_bank  = stage_bank[5];

endmodule
