// =============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 8
);

  localparam int  MAX_BITS  = 4096;
  localparam int  TAIL      = 128;
  localparam real PERIOD_NS = 10.0;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic              clock     = 1'b0;
  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  logic              patch_tready;
  logic              call_valid;
  logic [31:0]       call_data;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;

  // Both clocks are one shift clock
  jauja_bc dut (
    .core_clk     (clock),
    .core_rst_n   (rst_n),
    .patch_tvalid (1'b0),
    .patch_tready (patch_tready),
    .patch_tdata  (64'h0),
    .patch_tlast  (1'b0),
    .call_valid   (call_valid),
    .call_ready   (1'b0),
    .call_data    (call_data),
    .cfg_clk      (clock),
    .cfg_rst_n    (rst_n),
    .cfg_req      (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     (12'h0),
    .cfg_wdata    (32'h0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // ===========================================================================
  // Chain table
  // ===========================================================================

  int length   [CHAINS];
  bit inverted [CHAINS];
  bit pattern  [CHAINS][MAX_BITS];

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    bits;
    int    flip;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN no +chains= table");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, bits, flip) != 3 || index != chain)
        $fatal(1, "SCAN %s has no line for chain %0d", path, chain);
      if (bits < 1 || bits + TAIL > MAX_BITS) $fatal(1, "SCAN chain %0d length %0d out of range", chain, bits);
      length[chain]   = bits;
      inverted[chain] = flip[0];
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  initial begin : main
    int          shifts;
    int          checked  [CHAINS];
    int          wrong    [CHAINS];
    int          failures;
    logic [31:0] state;
    logic        expected;

    read_chains();
    shifts = 0;
    foreach (length[chain]) shifts = (length[chain] > shifts) ? length[chain] : shifts;
    shifts += TAIL;

    // One pseudo-random sequence per chain, from its own seed
    foreach (length[chain]) begin
      state = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      for (int t = 1; t < MAX_BITS; t++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][t] = state[0];
      end
      checked[chain] = 0;
      wrong[chain]   = 0;
    end

    // Shift edge t loads pattern bit t. After edge t, scan_out shows the bit
    // loaded length - 1 edges earlier.
    repeat (2) @(negedge clock);
    rst_n = 1'b1;
    for (int t = 1; t <= shifts; t++) begin
      foreach (scan_in[chain]) scan_in[chain] = pattern[chain][t];
      @(negedge clock);
      foreach (length[chain]) begin
        if (t >= length[chain]) begin
          expected = pattern[chain][t - length[chain] + 1] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("SCAN MISS chain %0d shift %0d: scan_out %b, expected %b", chain, t, scan_out[chain], expected);
          end
        end
      end
    end

    failures = 0;
    foreach (length[chain]) begin
      $display("SCAN chain %0d length %0d inverted %0d checked %0d wrong %0d",
               chain, length[chain], inverted[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < TAIL) failures++;
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
