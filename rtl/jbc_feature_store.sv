// ============================================================================
// jbc_feature_store.sv
// Feature banks, word collectors and logit gather
// ============================================================================

module jbc_feature_store
  import jbc_pkg::*;
#(
  parameter int MAC_ROWS = 4
) (
  input  logic                      core_clk,
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Reads at the port stage
  input  logic                      read_enable,
  input  logic                      read_bank,
  input  logic [7:0]                read_addr,
  input  logic [LANES-1:0]          read_mask,

  // Requantizer results
  input  logic [MAC_ROWS-1:0]       row_valid,
  input  logic [MAC_ROWS-1:0][2:0]  row_lane,
  input  logic [MAC_ROWS-1:0][7:0]  row_data,
  input  logic [MAC_ROWS-1:0]       row_last,
  input  logic [MAC_ROWS-1:0][1:0]  row_kind,
  input  logic [MAC_ROWS-1:0]       row_bank,

  output logic [63:0]               feature_word,

  // Logits of one lane
  output logic                      logit_valid,
  output logic [2:0]                logit_lane,
  output logic [31:0]               logits,

  output logic                      clock_request
);

  localparam int LAST_ROW = MAC_ROWS - 1;

  // --------------------------------------------------------------------------
  // Word collectors
  // --------------------------------------------------------------------------

  logic [MAC_ROWS-1:0][LANES-1:0][7:0] collector;

  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_row
    logic row_clk;

    // Row gate ahead of the byte gates, which see a clock only while the
    // requantizer of the row delivers
    jbc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_valid[row] | reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic       byte_clk;
      logic [7:0] result_byte;

      jbc_clock_gate u_gate (
        .clk         (row_clk),
        .enable      ((row_valid[row] && row_lane[row] == 3'(lane)) | reset),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        result_byte <= row_data[row];
      end

      assign collector[row][lane] = result_byte;
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // A row requests its write with the last lane slot of a tile. Rows finish
  // one clock apart, so at most one write is requested per clock and
  // spatial words arrive in address order.
  logic [MAC_ROWS-1:0] write_request;
  logic                write_any;
  logic [1:0]          request_row;
  logic                request_temporal;
  logic                request_bank;

  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_request
    assign write_request[row] = row_last[row] && row_kind[row] != KIND_OUTPUT;
  end

  assign write_any = |write_request;

  always_comb begin
    request_row      = '0;
    request_temporal = 1'b0;
    request_bank     = 1'b0;
    for (int row = 0; row < MAC_ROWS; row++) begin
      if (write_request[row]) begin
        request_row      = 2'(row);
        request_temporal = (row_kind[row] == KIND_TEMPORAL);
        request_bank     = row_bank[row];
      end
    end
  end

  logic       write_enable;
  logic       write_bank;
  logic [1:0] write_row;
  logic [7:0] write_addr;
  logic [6:0] spatial_count;
  logic [2:0] temporal_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable   <= 1'b0;
      spatial_count  <= '0;
      temporal_count <= '0;
    end else begin
      write_enable <= write_any;
      if (write_any && request_temporal) begin
        temporal_count <= temporal_count + 3'd1;
      end else if (write_any) begin
        spatial_count <= (spatial_count == 7'd79) ? 7'd0 : spatial_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_any) begin
      write_bank <= request_bank;
      write_row  <= request_row;
      write_addr <= request_temporal ? (TEMPORAL_BASE + 8'(temporal_count)) : 8'(spatial_count);
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [63:0] bank_rdata [2];
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_enable && write_bank == 1'(bank);
    assign bank_read[bank]  = read_enable && read_bank == 1'(bank);

    jbc_sram_256x64 u_bank (
      .clk   (core_clk),
      .ce    (bank_write[bank] | bank_read[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_write[bank] ? write_addr : read_addr),
      .wdata (collector[write_row]),
      .rdata (bank_rdata[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic             data_valid;
  logic             data_bank;
  logic [LANES-1:0] data_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_bank;
    data_mask <= read_mask;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    logic       lane_clk;

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((data_valid & data_mask[lane]) | reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [7:0] feature_byte;

    always_ff @(posedge lane_clk) begin
      feature_byte <= bank_rdata[data_bank][8*lane +: 8];
    end

    assign feature_word[8*lane +: 8] = feature_byte;
  end

  // --------------------------------------------------------------------------
  // Logit gather
  // --------------------------------------------------------------------------

  // The last row finishes a lane three clocks after row 0, so the lane's
  // other logits already sit in their collectors.
  logic logit_take;
  logic logit_clk;

  assign logit_take = row_valid[LAST_ROW] && row_kind[LAST_ROW] == KIND_OUTPUT;

  always_ff @(posedge clk) begin
    if (reset) begin
      logit_valid <= 1'b0;
    end else begin
      logit_valid <= logit_take;
    end
  end

  jbc_clock_gate u_logit_gate (
    .clk         (clk),
    .enable      (logit_take | reset),
    .test_enable (scan_en),
    .gated_clk   (logit_clk)
  );

  always_ff @(posedge logit_clk) begin
    logit_lane <= row_lane[LAST_ROW];
  end

  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_logit
    logic [7:0] logit;

    if (row == LAST_ROW) begin : g_last
      always_ff @(posedge logit_clk) begin
        logit <= row_data[row];
      end
    end else begin : g_held
      always_ff @(posedge logit_clk) begin
        logit <= collector[row][row_lane[LAST_ROW]];
      end
    end

    assign logits[8*row +: 8] = logit;
  end

  assign clock_request = read_enable | data_valid | (|row_valid) | write_any | write_enable
                       | logit_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((write_request & (write_request - 1'b1)) == '0) else $error("two feature writes in one clock");
      assert ((bank_write & bank_read) == 2'b00) else $error("feature bank read and write in one clock");
    end
  end

endmodule
