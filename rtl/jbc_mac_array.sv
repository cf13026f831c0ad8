// ============================================================================
// jbc_mac_array.sv
// Output-stationary systolic array, rows by lanes
// ============================================================================

module jbc_mac_array
  import jbc_pkg::*;
#(
  parameter int MAC_ROWS = 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // Step token at the port stage
  input  logic                                step_valid,
  input  logic                                step_first,
  input  logic                                step_last,
  input  logic [1:0]                          step_kind,
  input  logic                                step_bank,
  input  logic                                step_source,
  input  logic                                step_half,
  input  logic [LANES-1:0]                    step_mask,
  input  logic [LANES-1:0]                    step_clock_mask,

  // Row 0 operand sources
  input  logic [127:0]                        history_word,
  input  logic [63:0]                         feature_word,

  // Per-row weight and parameters
  input  logic [MAC_ROWS-1:0][7:0]            row_weight,
  input  logic [MAC_ROWS-1:0][31:0]           row_bias,
  input  logic [MAC_ROWS-1:0][22:0]           row_param,

  // Tile results
  output logic [MAC_ROWS-1:0][LANES-1:0][31:0] row_result,
  output logic [MAC_ROWS-1:0]                 tile_done,
  output logic [MAC_ROWS-1:0][LANES-1:0]      tile_mask,
  output logic [MAC_ROWS-1:0][1:0]            tile_kind,
  output logic [MAC_ROWS-1:0]                 tile_bank,
  output logic [MAC_ROWS-1:0][22:0]           tile_param,

  output logic                                clock_request
);

  localparam int CHAIN = MAC_ROWS + 2;

  // --------------------------------------------------------------------------
  // Token chain
  // --------------------------------------------------------------------------

  // Position 0 is the read data stage, 1 the capture stage, 2 + r the
  // operand stage of row r.
  logic [CHAIN-1:0]               chain_valid;
  logic [CHAIN-1:0][LANES-1:0]    chain_clock_mask;

  // Token entering the operand stage of each row
  logic [MAC_ROWS-1:0]            link_first;
  logic [MAC_ROWS-1:0]            link_last;
  logic [MAC_ROWS-1:0][1:0]       link_kind;
  logic [MAC_ROWS-1:0]            link_bank;
  logic [MAC_ROWS-1:0][LANES-1:0] link_mask;

  logic [MAC_ROWS-1:0]            row_busy;
  logic [MAC_ROWS-1:0]            row_request;
  logic [MAC_ROWS-1:0]            row_clk;

  logic [MAC_ROWS-1:0][LANES-1:0] cell_mac_enable;
  logic [MAC_ROWS-1:0][LANES-1:0] cell_result_enable;
  logic [LANES-1:0]               column_clk;

  assign clock_request = step_valid | (|chain_valid) | (|row_busy);

  // Read data and capture stages
  logic [1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], step_valid};
    end
  end

  logic [1:0]            stage_first;
  logic [1:0]            stage_last;
  logic [1:0][1:0]       stage_kind;
  logic [1:0]            stage_bank;
  logic [1:0][LANES-1:0] stage_mask;
  logic [1:0][LANES-1:0] stage_clock_mask;
  logic [1:0]            stage_source;
  logic [1:0]            stage_half;

  always_ff @(posedge clk) begin
    stage_first  <= {stage_first[0], step_first};
    stage_last   <= {stage_last[0], step_last};
    stage_source <= {stage_source[0], step_source};
    stage_half   <= {stage_half[0], step_half};
  end

  // Masks, kind and bank hold for a whole tile and are taken with its
  // first step only.
  logic [1:0] tile_enable;
  logic [1:0] tile_clk;

  assign tile_enable = {stage_valid[0] & stage_first[0], step_valid & step_first};

  for (genvar stage = 0; stage < 2; stage++) begin : g_stage_tile
    logic [1:0]       kind;
    logic             bank;
    logic [LANES-1:0] mask;
    logic [LANES-1:0] clock_mask;

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_enable[stage] | reset),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[stage])
    );

    if (stage == 0) begin : g_data
      always_ff @(posedge tile_clk[stage]) begin
        kind       <= step_kind;
        bank       <= step_bank;
        mask       <= step_mask;
        clock_mask <= step_clock_mask;
      end
    end else begin : g_capture
      always_ff @(posedge tile_clk[stage]) begin
        kind       <= stage_kind[0];
        bank       <= stage_bank[0];
        mask       <= stage_mask[0];
        clock_mask <= stage_clock_mask[0];
      end
    end

    assign stage_kind[stage]       = kind;
    assign stage_bank[stage]       = bank;
    assign stage_mask[stage]       = mask;
    assign stage_clock_mask[stage] = clock_mask;
  end

  assign chain_valid[1:0]      = stage_valid;
  assign chain_clock_mask[1:0] = stage_clock_mask;
  assign link_first[0]         = stage_first[1];
  assign link_last[0]          = stage_last[1];
  assign link_kind[0]          = stage_kind[1];
  assign link_bank[0]          = stage_bank[1];
  assign link_mask[0]          = stage_mask[1];

  // --------------------------------------------------------------------------
  // Row 0 operand select
  // --------------------------------------------------------------------------

  logic [63:0]                       history_half;
  logic [63:0]                       operand_word;
  logic [MAC_ROWS:0][LANES-1:0][7:0] operand_link;

  assign history_half = stage_half[1] ? history_word[127:64] : history_word[63:0];
  assign operand_word = stage_source[1] ? history_half : feature_word;

  // Lanes outside the mask enter as zero, so their products stay at zero.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    assign operand_link[0][lane] = stage_mask[1][lane] ? operand_word[8*lane +: 8] : 8'd0;
  end

  // --------------------------------------------------------------------------
  // Lane column gates
  // --------------------------------------------------------------------------

  // A column runs while any of its cells has a gate open, so the cell gates
  // of a stopped lane see no clock at all.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    logic column_enable;

    always_comb begin
      column_enable = reset;
      for (int row = 0; row < MAC_ROWS; row++) begin
        column_enable = column_enable | cell_mac_enable[row][lane] | cell_result_enable[row][lane];
      end
    end

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_row

    logic [LANES-1:0] mac_enable;
    logic [LANES-1:0] result_enable;
    logic [LANES-1:0] mac_enable_next;
    logic [22:0]      param_current;
    logic [LANES-1:0] sum_mask;
    logic [1:0]       sum_kind;
    logic             sum_bank;

    assign row_request[row] = chain_valid[row] | chain_valid[row+1] | chain_valid[row+2] | row_busy[row];

    jbc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_request[row] | reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    // Operand stage token
    logic             operand_valid;
    logic             operand_first;
    logic             operand_last;
    logic [1:0]       operand_kind;
    logic             operand_bank;
    logic [LANES-1:0] operand_mask;
    logic [LANES-1:0] operand_clock_mask;
    logic             product_valid;
    logic             product_first;
    logic             product_last;
    logic [LANES-1:0] product_mask;
    logic [1:0]       product_kind;
    logic             product_bank;
    logic             sum_last;

    always_ff @(posedge row_clk[row]) begin
      if (reset) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= chain_valid[row+1];
      end
    end

    always_ff @(posedge row_clk[row]) begin
      operand_first <= link_first[row];
      operand_last  <= link_last[row];
    end

    // Tile constants of each stage load with the tile's first or last step
    logic operand_tile_clk;
    logic product_tile_clk;
    logic sum_tile_clk;

    jbc_clock_gate u_operand_gate (
      .clk         (row_clk[row]),
      .enable      ((chain_valid[row+1] & link_first[row]) | reset),
      .test_enable (scan_en),
      .gated_clk   (operand_tile_clk)
    );

    jbc_clock_gate u_product_gate (
      .clk         (row_clk[row]),
      .enable      ((operand_valid & operand_first) | reset),
      .test_enable (scan_en),
      .gated_clk   (product_tile_clk)
    );

    jbc_clock_gate u_sum_gate (
      .clk         (row_clk[row]),
      .enable      ((product_valid & product_last) | reset),
      .test_enable (scan_en),
      .gated_clk   (sum_tile_clk)
    );

    always_ff @(posedge operand_tile_clk) begin
      operand_kind       <= link_kind[row];
      operand_bank       <= link_bank[row];
      operand_mask       <= link_mask[row];
      operand_clock_mask <= chain_clock_mask[row+1];
    end

    assign chain_valid[row+2]      = operand_valid;
    assign chain_clock_mask[row+2] = operand_clock_mask;

    if (row + 1 < MAC_ROWS) begin : g_link
      assign link_first[row+1] = operand_first;
      assign link_last[row+1]  = operand_last;
      assign link_kind[row+1]  = operand_kind;
      assign link_bank[row+1]  = operand_bank;
      assign link_mask[row+1]  = operand_mask;
    end

    // Product and sum stage tokens

    always_ff @(posedge row_clk[row]) begin
      if (reset) begin
        product_valid <= 1'b0;
        sum_last      <= 1'b0;
      end else begin
        product_valid <= operand_valid;
        sum_last      <= product_valid & product_last;
      end
    end

    always_ff @(posedge row_clk[row]) begin
      product_first <= operand_first;
      product_last  <= operand_last;
    end

    always_ff @(posedge product_tile_clk) begin
      product_mask <= operand_mask;
      product_kind <= operand_kind;
      product_bank <= operand_bank;
    end

    always_ff @(posedge sum_tile_clk) begin
      sum_mask <= product_mask;
      sum_kind <= product_kind;
      sum_bank <= product_bank;
    end

    assign row_busy[row] = product_valid | sum_last;

    // Requantizer parameters follow the tile from its first accumulation,
    // which is also the clock that the tile before hands its own to the
    // requantizer.
    logic param_clk;

    jbc_clock_gate u_param_gate (
      .clk         (row_clk[row]),
      .enable      ((product_valid & product_first) | reset),
      .test_enable (scan_en),
      .gated_clk   (param_clk)
    );

    always_ff @(posedge param_clk) begin
      param_current <= row_param[row];
    end

    // Cell enables, decoded one clock ahead. A cell clocks while its row
    // holds an operand, product or sum of the lane's tile.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_enable
      assign mac_enable_next[lane] = (chain_valid[row]   & chain_clock_mask[row][lane])
                                   | (chain_valid[row+1] & chain_clock_mask[row+1][lane])
                                   | (chain_valid[row+2] & chain_clock_mask[row+2][lane]);
    end

    always_ff @(posedge row_clk[row]) begin
      if (reset) begin
        mac_enable    <= '0;
        result_enable <= '0;
      end else begin
        mac_enable    <= mac_enable_next;
        result_enable <= (product_valid & product_last) ? product_mask : '0;
      end
    end

    assign cell_mac_enable[row]    = mac_enable;
    assign cell_result_enable[row] = result_enable;

    // Cells
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      jbc_mac_cell u_cell (
        .clk           (column_clk[lane]),
        .reset         (reset),
        .scan_en       (scan_en),
        .mac_enable    (mac_enable[lane]),
        .result_enable (result_enable[lane]),
        .first         (operand_first),
        .operand_in    (operand_link[row][lane]),
        .weight        (row_weight[row]),
        .bias          (row_bias[row]),
        .operand_out   (operand_link[row+1][lane]),
        .result        (row_result[row][lane])
      );
    end

    assign tile_done[row]  = sum_last;
    assign tile_mask[row]  = sum_mask;
    assign tile_kind[row]  = sum_kind;
    assign tile_bank[row]  = sum_bank;
    assign tile_param[row] = param_current;

  end

endmodule
