// ============================================================================
// jbc_mac_cell.sv
// INT8 multiply, INT32 accumulate and result register
// ============================================================================

module jbc_mac_cell (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               mac_enable,
  input  logic               result_enable,
  input  logic               first,
  input  logic signed [7:0]  operand_in,
  input  logic signed [7:0]  weight,
  input  logic signed [31:0] bias,
  output logic signed [7:0]  operand_out,
  output logic signed [31:0] result
);

  // --------------------------------------------------------------------------
  // Cell clock gates
  // --------------------------------------------------------------------------

  logic mac_clk;
  logic result_clk;

  jbc_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  jbc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // --------------------------------------------------------------------------
  // Operand, product and accumulator
  // --------------------------------------------------------------------------

  logic signed [7:0]  operand;
  logic signed [15:0] product;
  logic               product_first;
  logic signed [31:0] accumulator;
  logic signed [31:0] addend;
  logic signed [7:0]  weight_used;
  logic signed [31:0] bias_used;

  // The operand clears in reset so that a lane that is never valid keeps
  // its multiplier inputs at zero.
  always_ff @(posedge mac_clk) begin
    if (reset) begin
      operand <= '0;
    end else begin
      operand <= operand_in;
    end
  end

  // Each cell keeps its own copy of the first-step flag, so the select of
  // the bias multiplexer does not fan out across the row.
  assign addend = product_first ? bias_used : accumulator;

  // Weight and bias are broadcast to every lane, so a stopped cell forces
  // its copies to zero. The gates sit in their own module so that synthesis
  // cannot fold them into the multiplier and adder.
  jbc_isolation #(.WIDTH(8)) u_weight_isolation (
    .enable   (mac_enable),
    .data_in  (weight),
    .data_out (weight_used)
  );

  jbc_isolation #(.WIDTH(32)) u_bias_isolation (
    .enable   (mac_enable),
    .data_in  (bias),
    .data_out (bias_used)
  );

  always_ff @(posedge mac_clk) begin
    product       <= operand * weight_used;
    product_first <= first;
    accumulator   <= addend + 32'(product);
  end

  // --------------------------------------------------------------------------
  // Result copy
  // --------------------------------------------------------------------------

  always_ff @(posedge result_clk) begin
    result <= accumulator;
  end

  assign operand_out = operand;

endmodule
