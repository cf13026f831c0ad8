// =============================================================================
// jauja_bc_tb_chain.sv : MAC enable overlap check of the RTL bench
// =============================================================================

`timescale 1ns/1ps

// =============================================================================
// Counts
// =============================================================================

package jauja_bc_tb_chain;

  bit     bound = 1'b0;
  longint middle_clocks [int];
  longint overlap_clocks;

endpackage

// =============================================================================
// Overlap check
// =============================================================================

// Bound into the RTL array only. The instance names it reads do not survive
// the flattened netlist of the mutant check, so the file is left out of the
// sign-off's probe bench.
module jauja_bc_tb_chain_check #(
  parameter int ROWS  = 4,
  parameter int LANES = 8
) (
  input wire                              clk,
  input wire                              reset,
  input wire                              scan_en,
  input wire [ROWS+1:0]                   chain_valid,
  input wire [ROWS+1:0][LANES-1:0]        chain_clock_mask
);

  initial begin
    jauja_bc_tb_chain::bound          = 1'b1;
    jauja_bc_tb_chain::overlap_clocks = 0;
    for (int row = 0; row < ROWS; row++) jauja_bc_tb_chain::middle_clocks[row] = 0;
  end

  // The middle term of a row's MAC enable must be implied by the outer two,
  // so that no reachable state needs it. Values are taken on the falling
  // edge, where they equal those that the next rising edge registers.
  always @(negedge clk) begin
    logic outer;
    for (int row = 0; row < ROWS && reset === 1'b0 && scan_en === 1'b0; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (chain_valid[row+1] === 1'b1 && chain_clock_mask[row+1][lane] === 1'b1) begin
          jauja_bc_tb_chain::middle_clocks[row]++;
          outer = (chain_valid[row] & chain_clock_mask[row][lane])
                | (chain_valid[row+2] & chain_clock_mask[row+2][lane]);
          if (outer !== 1'b1)
            jauja_bc_tb.miss($sformatf("row %0d, lane %0d: MAC enable needs its middle term (valid %b, masks %h %h %h)",
                                       row, lane, chain_valid[row+2 -: 3], chain_clock_mask[row+2][lane],
                                       chain_clock_mask[row+1][lane], chain_clock_mask[row][lane]));
          else
            jauja_bc_tb_chain::overlap_clocks++;
        end
      end
    end
  end

endmodule

module jauja_bc_tb_chain_report (
  input wire core_rst_n,
  input wire run_judged
);

  // A check that is not bound must fail the run
  initial begin
    @(negedge core_rst_n);
    if (!jauja_bc_tb_chain::bound) jauja_bc_tb.miss("MAC enable overlap check not bound");
  end

  always @(posedge run_judged) begin
    foreach (jauja_bc_tb_chain::middle_clocks[row])
      $display("%12.3f ns  chain: row %0d middle term set on %0d lane clocks", $realtime, row,
               jauja_bc_tb_chain::middle_clocks[row]);
    $display("%12.3f ns  chain: %0d lane clocks covered by the outer terms", $realtime,
             jauja_bc_tb_chain::overlap_clocks);
  end

endmodule

// =============================================================================
// Binds
// =============================================================================

bind jbc_mac_array jauja_bc_tb_chain_check #(.ROWS (MAC_ROWS)) u_chain_check (
  .clk              (clk),
  .reset            (reset),
  .scan_en          (scan_en),
  .chain_valid      (chain_valid),
  .chain_clock_mask (chain_clock_mask)
);

bind jauja_bc_tb jauja_bc_tb_chain_report u_chain_report (
  .core_rst_n (core_rst_n),
  .run_judged (run_judged)
);
