// ============================================================================
// jbc_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module jbc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic reset
);

  logic release_meta;
  logic release_sync;
  logic reset_stage;
  logic reset_out;

  // Release synchronizer, the only asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // The two plain flops also delay the assertion edge, so every
  // synchronous reset and clock-gate enable in the domain sees both edges
  // of reset aligned to clk.
  always_ff @(posedge clk) begin
    reset_stage <= !release_sync;
    reset_out   <= reset_stage;
  end

  assign reset = reset_out;

endmodule
