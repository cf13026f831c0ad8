// =============================================================================
// fourstate_tb.sv : outputs known after reset, four-state
// =============================================================================

`timescale 1ns/1ps

module fourstate_tb #(
  parameter int SCAN_CHAINS = 8
);

  localparam real         CORE_PERIOD_NS = 0.938;
  localparam real         CFG_PERIOD_NS  = 5.0;
  localparam int          RESET_CLOCKS   = 16;
  localparam int          SETTLE_CLOCKS  = 8;
  localparam int          CFG_CLOCKS     = 300;
  localparam int          ACK_TIMEOUT    = 60;
  localparam logic [31:0] ID_VALUE       = 32'h4A42_4301;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_clk     = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        patch_tvalid = 1'b0;
  logic        patch_tready;
  logic [63:0] patch_tdata  = 64'h0;
  logic        patch_tlast  = 1'b0;
  logic        call_valid;
  logic        call_ready   = 1'b1;
  logic [31:0] call_data;
  logic        cfg_clk      = 1'b0;
  logic        cfg_rst_n    = 1'b0;
  logic        cfg_req      = 1'b0;
  logic        cfg_we       = 1'b0;
  logic [11:0] cfg_addr     = 12'h0;
  logic [31:0] cfg_wdata    = 32'h0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en      = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  jauja_bc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .patch_tvalid (patch_tvalid),
    .patch_tready (patch_tready),
    .patch_tdata  (patch_tdata),
    .patch_tlast  (patch_tlast),
    .call_valid   (call_valid),
    .call_ready   (call_ready),
    .call_data    (call_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(1.3);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ===========================================================================
  // Output monitors
  // ===========================================================================

  bit core_judged = 1'b0;
  bit cfg_judged  = 1'b0;
  int unknown     = 0;
  int samples     = 0;

  function automatic void unknown_at(input string name, input string value);
    unknown++;
    if (unknown <= 20) $display("%12.3f ns  UNKNOWN %s = %s", $realtime, name, value);
  endfunction

  // call_data is qualified by call_valid and may hold X while it is low.
  always @(negedge core_clk) begin
    if (core_judged) begin
      samples++;
      if ($isunknown(patch_tready)) unknown_at("patch_tready", $sformatf("%b", patch_tready));
      if ($isunknown(call_valid))   unknown_at("call_valid", $sformatf("%b", call_valid));
      if ($isunknown(scan_out))     unknown_at("scan_out", $sformatf("%b", scan_out));
      if (call_valid === 1'b1 && $isunknown(call_data))
        unknown_at("call_data with call_valid", $sformatf("%h", call_data));
    end
  end

  // cfg_rdata reads zero while cfg_ack is low, so it is judged always.
  always @(negedge cfg_clk) begin
    if (cfg_judged) begin
      samples++;
      if ($isunknown(cfg_ack))   unknown_at("cfg_ack", $sformatf("%b", cfg_ack));
      if ($isunknown(cfg_rdata)) unknown_at("cfg_rdata", $sformatf("%h", cfg_rdata));
    end
  end

  // ===========================================================================
  // Register read
  // ===========================================================================

  task automatic read_id(output logic [31:0] value, output bit answered);
    int waited;
    answered = 1'b0;
    value    = 'x;
    @(negedge cfg_clk);
    cfg_addr = 12'h000;
    cfg_we   = 1'b0;
    cfg_req  = 1'b1;
    for (waited = 0; waited < ACK_TIMEOUT && cfg_ack !== 1'b1; waited++) @(negedge cfg_clk);
    if (cfg_ack !== 1'b1) return;
    value   = cfg_rdata;
    cfg_req = 1'b0;
    for (waited = 0; waited < ACK_TIMEOUT && cfg_ack !== 1'b0; waited++) @(negedge cfg_clk);
    answered = (cfg_ack === 1'b0);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin : main
    logic [31:0] id;
    bit          answered;
    int          failures;
    failures = 0;

    // both resets from time zero, judged once the synchronizers have acted
    fork
      begin
        repeat (SETTLE_CLOCKS) @(posedge core_clk);
        core_judged = 1'b1;
      end
      begin
        repeat (SETTLE_CLOCKS) @(posedge cfg_clk);
        cfg_judged = 1'b1;
      end
    join
    repeat (RESET_CLOCKS) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // idle, then one access
    repeat (CFG_CLOCKS) @(negedge cfg_clk);
    read_id(id, answered);
    repeat (16) @(negedge cfg_clk);

    if (!answered) begin
      $display("FOURSTATE MISS the ID read was not acknowledged");
      failures++;
    end else if (id !== ID_VALUE) begin
      $display("FOURSTATE MISS ID read %h, expected %h", id, ID_VALUE);
      failures++;
    end
    if (unknown != 0) failures++;
    $display("FOURSTATE samples %0d unknown %0d core_clocks %0d cfg_clocks %0d",
             samples, unknown, int'($realtime / CORE_PERIOD_NS), int'($realtime / CFG_PERIOD_NS));
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin : watchdog
    #(20000.0);
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
