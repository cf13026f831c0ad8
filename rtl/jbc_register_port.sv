// ============================================================================
// jbc_register_port.sv
// Four-phase register port and its clock crossing
// ============================================================================

module jbc_register_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // cfg_clk side
  // --------------------------------------------------------------------------

  logic        request_q;
  logic        cfg_ack_q;
  logic        ack_seen;
  logic        take;
  logic        complete;
  logic        release_ack;
  logic        command_clk;
  logic        rdata_clk;
  logic        command_we;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [31:0] cfg_rdata_q;
  logic [31:0] read_hold;
  logic        core_ack_q;

  // A new request waits until the core has dropped the previous acknowledge
  assign take        = cfg_req & !request_q & !cfg_ack_q & !ack_seen & !cfg_reset;
  assign complete    = request_q & ack_seen;
  assign release_ack = cfg_ack_q & !cfg_req;

  jbc_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack_q),
    .q   (ack_seen)
  );

  // The command registers have no reset and their gate leaves cfg_reset out,
  // so a request in flight at a cfg reset keeps the command that the host
  // gave it while the core may still be sampling it.
  jbc_clock_gate u_command_gate (
    .clk         (cfg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we    <= cfg_we;
    command_addr  <= cfg_addr;
    command_wdata <= cfg_wdata;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      if (take) begin
        request_q <= 1'b1;
      end else if (complete) begin
        request_q <= 1'b0;
      end
      if (complete) begin
        cfg_ack_q <= 1'b1;
      end else if (release_ack) begin
        cfg_ack_q <= 1'b0;
      end
    end
  end

  // Read data is held by the core until the next request, so it is stable
  // when the acknowledge arrives here.
  jbc_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (complete | release_ack | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_reset | release_ack) begin
      cfg_rdata_q <= '0;
    end else begin
      cfg_rdata_q <= read_hold;
    end
  end

  assign cfg_ack   = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;

  // --------------------------------------------------------------------------
  // core_clk side
  // --------------------------------------------------------------------------

  logic request_seen;
  logic hold_clk;

  jbc_sync u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_seen)
  );

  // A request still raised after a core reset is performed again
  assign access_valid = request_seen & !core_ack_q & !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_ack_q <= 1'b0;
    end else if (access_valid) begin
      core_ack_q <= 1'b1;
    end else if (!request_seen) begin
      core_ack_q <= 1'b0;
    end
  end

  // Read data keeps its value through a core reset, so an acknowledge
  // already crossing at the reset still returns the data of its access.
  // This gate leaves core_reset out for the same reason.
  jbc_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= access_rdata;
  end

  // The command registers cross as a bundle qualified by request_seen
  assign access_we    = command_we;
  assign access_addr  = command_addr;
  assign access_wdata = command_wdata;

endmodule
