// ============================================================================
// jbc_weight_fetch.sv
// Weight and parameter memories, per-row delivery
// ============================================================================

module jbc_weight_fetch
  import jbc_pkg::*;
#(
  parameter int MAC_ROWS = 4
) (
  input  logic                      core_clk,
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Reads at the port stage
  input  logic                      weight_read,
  input  logic [7:0]                weight_addr,
  input  logic                      param_read,
  input  logic [7:0]                param_addr,
  input  logic [1:0]                param_row,
  input  logic                      step_valid,
  input  logic                      step_half,

  // Window writes
  input  logic                      weight_write,
  input  logic                      param_write,
  input  logic [7:0]                window_addr,
  input  logic [63:0]               window_data,

  // Row delivery
  output logic [MAC_ROWS-1:0][7:0]  row_weight,
  output logic [MAC_ROWS-1:0][31:0] row_bias,
  output logic [MAC_ROWS-1:0][22:0] row_param,

  output logic                      clock_request
);

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic [63:0] weight_rdata;
  logic [63:0] param_rdata;

  jbc_sram_256x64 u_weight_bank (
    .clk   (core_clk),
    .ce    (weight_read | weight_write),
    .we    (weight_write),
    .addr  (weight_write ? window_addr : weight_addr),
    .wdata (window_data),
    .rdata (weight_rdata)
  );

  jbc_sram_256x64 u_param_bank (
    .clk   (core_clk),
    .ce    (param_read | param_write),
    .we    (param_write),
    .addr  (param_write ? window_addr : param_addr),
    .wdata (window_data),
    .rdata (param_rdata)
  );

  // --------------------------------------------------------------------------
  // Read and step pipeline
  // --------------------------------------------------------------------------

  logic                weight_data;
  logic                param_data;
  logic [1:0]          param_data_row;
  logic                valid_data;
  logic                half_data;
  logic                valid_capture;
  logic                half_capture;
  logic [MAC_ROWS-2:0] valid_row;

  assign clock_request = weight_read | param_read | step_valid | weight_data | param_data
                       | valid_data | valid_capture | (|valid_row);

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_data   <= 1'b0;
      param_data    <= 1'b0;
      valid_data    <= 1'b0;
      valid_capture <= 1'b0;
      valid_row     <= '0;
    end else begin
      weight_data   <= weight_read;
      param_data    <= param_read;
      valid_data    <= step_valid;
      valid_capture <= valid_data;
      valid_row     <= {valid_row[MAC_ROWS-3:0], valid_capture};
    end
  end

  always_ff @(posedge clk) begin
    param_data_row <= param_row;
    half_data      <= step_half;
    half_capture   <= half_data;
  end

  // --------------------------------------------------------------------------
  // Weight capture
  // --------------------------------------------------------------------------

  logic        capture_clk;
  logic [63:0] weight_word;

  jbc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (weight_data | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    weight_word <= weight_rdata;
  end

  // --------------------------------------------------------------------------
  // Row skew
  // --------------------------------------------------------------------------

  // The four bytes of a step enter together and row r takes its byte r
  // clocks later, in step with the operand moving down the rows.
  logic [31:0]               step_bytes;
  logic [MAC_ROWS-1:0]       skew_enable;
  logic [MAC_ROWS-1:0][31:0] skew;

  assign step_bytes  = half_capture ? weight_word[63:32] : weight_word[31:0];
  assign skew_enable = {valid_row, valid_capture};
  assign skew[0]     = step_bytes;

  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_skew
    logic       skew_clk;
    logic [7:0] weight;

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (skew_enable[row] | reset),
      .test_enable (scan_en),
      .gated_clk   (skew_clk)
    );

    always_ff @(posedge skew_clk) begin
      weight <= skew[row][8*row +: 8];
    end

    assign row_weight[row] = weight;

    // Rows below take only the bytes from their own upward.
    if (row + 1 < MAC_ROWS) begin : g_next
      localparam int LOW = 8 * (row + 1);

      logic [31:LOW] bytes;

      always_ff @(posedge skew_clk) begin
        bytes <= skew[row][31:LOW];
      end

      assign skew[row+1] = {bytes, LOW'(0)};
    end
  end

  // --------------------------------------------------------------------------
  // Parameters
  // --------------------------------------------------------------------------

  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_param
    logic        param_clk;
    logic [31:0] bias;
    logic [22:0] param;

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((param_data && param_data_row == 2'(row)) | reset),
      .test_enable (scan_en),
      .gated_clk   (param_clk)
    );

    always_ff @(posedge param_clk) begin
      bias  <= param_rdata[31:0];
      param <= {param_rdata[56], param_rdata[53:48], param_rdata[47:32]};
    end

    assign row_bias[row]  = bias;
    assign row_param[row] = param;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(weight_read && weight_write)) else $error("weight bank read during a window write");
      assert (!(param_read && param_write)) else $error("parameter bank read during a window write");
    end
  end

endmodule
