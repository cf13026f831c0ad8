// ============================================================================
// jbc_softmax.sv
// Softmax, argmax and Phred quality of four logits
// ============================================================================

module jbc_softmax #(
  parameter int LATENCY = 11
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_logits,
  input  logic [4:0]  in_cluster,
  input  logic [15:0] in_cycle,
  output logic        out_valid,
  output logic [31:0] out_call
);

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // Error thresholds floor(65536 * 10^(-q/10)) for q = 1 to 63, q = 1 on top
  localparam logic [1007:0] THRESHOLDS = {
    16'd52057, 16'd41350, 16'd32845, 16'd26090, 16'd20724, 16'd16461,
    16'd13076, 16'd10386, 16'd8250,  16'd6553,  16'd5205,  16'd4135,
    16'd3284,  16'd2609,  16'd2072,  16'd1646,  16'd1307,  16'd1038,
    16'd825,   16'd655,   16'd520,   16'd413,   16'd328,   16'd260,
    16'd207,   16'd164,   16'd130,   16'd103,   16'd82,    16'd65,
    16'd52,    16'd41,    16'd32,    16'd26,    16'd20,    16'd16,
    16'd13,    16'd10,    16'd8,     16'd6,     16'd5,     16'd4,
    16'd3,     16'd2,     16'd2,     16'd1,     16'd1,     16'd1,
    16'd0,     16'd0,     16'd0,     16'd0,     16'd0,     16'd0,
    16'd0,     16'd0,     16'd0,     16'd0,     16'd0,     16'd0,
    16'd0,     16'd0,     16'd0
  };

  function automatic logic [15:0] threshold(input int q);
    return THRESHOLDS[16*(63-q) +: 16];
  endfunction

  // exp(-d/16) in units of 1/2048, chord segments with Q1.7 coefficients
  function automatic logic [10:0] exp_term(input logic [6:0] d);
    logic signed [11:0] chord;
    logic signed [11:0] distance;
    distance = signed'({5'd0, d});
    case (d[6:4])
      3'd0:    chord = 12'sd2032 - 12'sd81 * distance;
      3'd1:    chord = 12'sd1232 - 12'sd30 * distance;
      3'd2:    chord = 12'sd624 - 12'sd11 * distance;
      3'd3:    chord = 12'sd288 - 12'sd4 * distance;
      3'd4:    chord = 12'sd96 - distance;
      3'd5:    chord = 12'sd96 - distance;
      3'd6:    chord = 12'sd0;
      default: chord = 12'sd0;
    endcase
    if (chord < 0) begin
      return 11'd0;
    end
    return chord[10:0];
  endfunction

  // Reciprocal seeds floor(2^24 / (128*i + 64)), constants per index
  logic [13:0] seed_table [64];

  for (genvar index = 0; index < 64; index++) begin : g_seed_table
    assign seed_table[index] = 14'(25'd16777216 / (25'(index) * 25'd128 + 25'd64));
  end

  // One level of 3:2 compressors over sixteen 40-bit rows. Rows 3g to 3g+2
  // become rows 2g and 2g+1, row 15 moves to row 10 and rows 11 to 15 clear.
  function automatic logic [639:0] compress_level(input logic [639:0] rows);
    logic [639:0] reduced;
    logic [39:0]  first;
    logic [39:0]  second;
    logic [39:0]  third;
    reduced = '0;
    for (int group = 0; group < 5; group++) begin
      first                         = rows[40*(3*group) +: 40];
      second                        = rows[40*(3*group+1) +: 40];
      third                         = rows[40*(3*group+2) +: 40];
      reduced[40*(2*group) +: 40]   = first ^ second ^ third;
      reduced[40*(2*group+1) +: 40] = ((first & second) | (first & third) | (second & third)) << 1;
    end
    reduced[400 +: 40] = rows[600 +: 40];
    return reduced;
  endfunction

  // Product modulo 2^40 as a sum and carry pair, carry in the upper half.
  // Six levels take the fourteen partial products down to two rows.
  function automatic logic [79:0] carry_save_product(input logic [39:0] multiplicand, input logic [13:0] multiplier);
    logic [639:0] rows;
    rows = '0;
    for (int row = 0; row < 14; row++) begin
      rows[40*row +: 40] = multiplier[row] ? (multiplicand << row) : 40'd0;
    end
    for (int level = 0; level < 6; level++) begin
      rows = compress_level(rows);
    end
    return rows[79:0];
  endfunction

  // --------------------------------------------------------------------------
  // Valid shift and stage clock gates
  // --------------------------------------------------------------------------

  logic [LATENCY:0] stage_valid;
  logic [LATENCY:1] stage_clk;

  assign stage_valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[LATENCY:1] <= '0;
    end else begin
      stage_valid[LATENCY:1] <= stage_valid[LATENCY-1:0];
    end
  end

  // Stage registers hold data qualified by stage_valid and have no reset.
  // Reset is still ORed into every enable, which keeps the gating rule
  // uniform and costs nothing.
  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage_gate
    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Base, cluster and cycle ride along with the arithmetic
  logic [22:0] tag_s1;

  for (genvar stage = 2; stage < LATENCY; stage++) begin : g_tag
    logic [22:0] tag;
    if (stage == 2) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        tag <= tag_s1;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        tag <= g_tag[stage-1].tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: winner and distances to the maximum
  // --------------------------------------------------------------------------

  logic signed [7:0] logit [4];
  logic signed [8:0] lead [4][4];
  logic [3:0]        wins;
  logic [7:0]        distance [4];
  logic [3:0]        silent;

  for (genvar r = 0; r < 4; r++) begin : g_logit
    assign logit[r] = signed'(in_logits[8*r +: 8]);
  end

  // lead[w][r] = logit[w] - logit[r]
  for (genvar w = 0; w < 4; w++) begin : g_lead_row
    for (genvar r = 0; r < 4; r++) begin : g_lead
      assign lead[w][r] = 9'(logit[w]) - 9'(logit[r]);
    end
  end

  // Lowest channel wins a tie
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      wins[w] = 1'b1;
      for (int r = 0; r < 4; r++) begin
        if (r < w) begin
          wins[w] = wins[w] & !lead[w][r][8] & (lead[w][r] != 9'sd0);
        end
        if (r > w) begin
          wins[w] = wins[w] & !lead[w][r][8];
        end
      end
    end
  end

  // Distances of 128 and more give a zero term, as does the winner itself
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      distance[r] = '0;
      for (int w = 0; w < 4; w++) begin
        if (w != r) begin
          distance[r] = distance[r] | ({8{wins[w]}} & lead[w][r][7:0]);
        end
      end
      silent[r] = wins[r] | distance[r][7];
    end
  end

  logic [6:0] distance_q [4];
  logic [3:0] silent_q;

  always_ff @(posedge stage_clk[1]) begin
    for (int r = 0; r < 4; r++) begin
      distance_q[r] <= distance[r][6:0];
    end
    silent_q <= silent;
    tag_s1   <= {wins[3] | wins[2], wins[3] | wins[1], in_cluster, in_cycle};
  end

  // --------------------------------------------------------------------------
  // Stage 2: exponential terms
  // --------------------------------------------------------------------------

  logic [10:0] term_q [4];

  always_ff @(posedge stage_clk[2]) begin
    for (int r = 0; r < 4; r++) begin
      term_q[r] <= silent_q[r] ? 11'd0 : exp_term(distance_q[r]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: sum of the terms
  // --------------------------------------------------------------------------

  // The winner term (2032) is left out of the loser sum and added back
  // for the total.
  logic [12:0] loser_sum_s3;
  logic [12:0] total_s3;

  always_ff @(posedge stage_clk[3]) begin
    loser_sum_s3 <= 13'(term_q[0]) + 13'(term_q[1]) + 13'(term_q[2]) + 13'(term_q[3]);
    total_s3     <= 13'(term_q[0]) + 13'(term_q[1]) + 13'(term_q[2]) + 13'(term_q[3]) + 13'd2032;
  end

  // Loser sum waits for the reciprocal
  for (genvar stage = 4; stage <= 8; stage++) begin : g_loser_sum
    logic [12:0] delayed;
    if (stage == 4) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        delayed <= loser_sum_s3;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        delayed <= g_loser_sum[stage-1].delayed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: reciprocal seed
  // --------------------------------------------------------------------------

  logic [13:0] seed_s4;
  logic [12:0] total_s4;

  always_ff @(posedge stage_clk[4]) begin
    seed_s4  <= seed_table[total_s3[12:7]];
    total_s4 <= total_s3;
  end

  // Seed waits for the residual
  for (genvar stage = 5; stage <= 6; stage++) begin : g_seed
    logic [13:0] delayed;
    if (stage == 5) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        delayed <= seed_s4;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        delayed <= g_seed[stage-1].delayed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6: residual D - 2^24 = 2^24 - S*R0
  // --------------------------------------------------------------------------

  // The residual lies within +-2^20 for every reachable sum, so the product
  // is kept modulo 2^21.
  logic [20:0] seed_sum_q;
  logic [20:0] seed_carry_q;
  logic [20:0] residual_q;

  always_ff @(posedge stage_clk[5]) begin : seed_product
    logic [79:0] pair;
    pair = carry_save_product(40'(total_s4), seed_s4);
    seed_sum_q   <= pair[20:0];
    seed_carry_q <= pair[60:40];
  end

  always_ff @(posedge stage_clk[6]) begin
    residual_q <= 21'd0 - (seed_sum_q + seed_carry_q);
  end

  // --------------------------------------------------------------------------
  // Stages 7 and 8: Newton-Raphson step R1 = (R0 * D) >> 24
  // --------------------------------------------------------------------------

  logic [24:0] correction;
  logic [37:0] refine_sum_q;
  logic [37:0] refine_carry_q;
  logic [13:0] reciprocal_q;

  // D = 2^24 + residual, rebuilt from the sign of the residual
  assign correction = {!residual_q[20], {3{residual_q[20]}}, residual_q};

  always_ff @(posedge stage_clk[7]) begin : refine_product
    logic [79:0] pair;
    pair = carry_save_product(40'(correction), g_seed[6].delayed);
    refine_sum_q   <= pair[37:0];
    refine_carry_q <= pair[77:40];
  end

  always_ff @(posedge stage_clk[8]) begin
    reciprocal_q <= 14'((refine_sum_q + refine_carry_q) >> 24);
  end

  // --------------------------------------------------------------------------
  // Stages 9 and 10: error probability e = (L * R1) >> 8
  // --------------------------------------------------------------------------

  logic [23:0] error_sum_q;
  logic [23:0] error_carry_q;
  logic [15:0] error_q;

  always_ff @(posedge stage_clk[9]) begin : error_product
    logic [79:0] pair;
    pair = carry_save_product(40'(g_loser_sum[8].delayed), reciprocal_q);
    error_sum_q   <= pair[23:0];
    error_carry_q <= pair[63:40];
  end

  always_ff @(posedge stage_clk[10]) begin
    error_q <= 16'((error_sum_q + error_carry_q) >> 8);
  end

  // --------------------------------------------------------------------------
  // Stage 11: quality and call word
  // --------------------------------------------------------------------------

  // The thresholds never rise with q, so the passing set is 1..quality
  logic [64:1] passes;
  logic [5:0]  quality;

  always_comb begin
    passes[64] = 1'b0;
    for (int q = 1; q <= 63; q++) begin
      passes[q] = error_q <= threshold(q);
    end
  end

  // Thermometer to binary
  always_comb begin
    quality = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int low = 1; low < 64; low++) begin
        if ((low >> bit_index) % 2 == 1 && low % (1 << bit_index) == 0) begin
          quality[bit_index] = quality[bit_index] | (passes[low] & !passes[low + (1 << bit_index)]);
        end
      end
    end
  end

  logic [31:0] call_q;

  always_ff @(posedge stage_clk[LATENCY]) begin
    call_q <= {3'd0, g_tag[LATENCY-1].tag[15:0], g_tag[LATENCY-1].tag[20:16], quality, g_tag[LATENCY-1].tag[22:21]};
  end

  assign out_valid = stage_valid[LATENCY];
  assign out_call  = call_q;

  // The stage numbering above fixes the latency
  if (LATENCY != 11) begin : g_latency_check
    $error("jbc_softmax latency is fixed at 11 clocks");
  end

endmodule
