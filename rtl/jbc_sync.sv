// ============================================================================
// jbc_sync.sv
// Two-flop synchronizer without reset
// ============================================================================

module jbc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  // Each bit is synchronized on its own, so a multi-bit d must be a
  // level or Gray-coded value that changes one bit at a time.
  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out  <= sync_meta;
  end

  assign q = sync_out;

endmodule
