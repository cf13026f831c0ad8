// ============================================================================
// jbc_history_store.sv
// Patch history banks, port schedule and read capture
// ============================================================================

module jbc_history_store
  import jbc_pkg::*;
(
  input  logic             core_clk,
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Ingress writes
  input  logic             write_pending,
  input  logic             write_bank,
  input  logic [7:0]       write_addr,
  input  logic [127:0]     write_data,
  output logic             write_cycle,

  // Window reads at the port stage
  input  logic             read_enable,
  input  logic             read_zero,
  input  logic             read_bank,
  input  logic [7:0]       read_addr,
  input  logic [LANES-1:0] read_mask,

  output logic [127:0]     history_word,
  output logic             clock_request
);

  // --------------------------------------------------------------------------
  // Port schedule
  // --------------------------------------------------------------------------

  // Edges alternate between writes and reads, so the ingress and the
  // window reads never meet on a bank.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= !write_cycle;
    end
  end

  logic [1:0]   bank_ce;
  logic [7:0]   port_addr;
  logic [127:0] bank_rdata [2];

  assign port_addr = write_cycle ? write_addr : read_addr;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_ce[bank] = write_cycle ? (write_pending && write_bank == 1'(bank))
                                       : (read_enable && read_bank == 1'(bank));

    jbc_sram_256x128 u_bank (
      .clk   (core_clk),
      .ce    (bank_ce[bank]),
      .we    (write_cycle),
      .addr  (port_addr),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic             data_valid;
  logic             data_zero;
  logic             data_bank;
  logic [LANES-1:0] data_mask;

  assign clock_request = read_enable | read_zero | data_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_enable | read_zero;
    end
  end

  always_ff @(posedge clk) begin
    data_zero <= read_zero;
    data_bank <= read_bank;
    data_mask <= read_mask;
  end

  // Each lane keeps its two bytes behind its own gate, opened only when the
  // lane is valid. A missing window position captures zeros.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       lane_clk;
    logic [7:0] even_byte;
    logic [7:0] odd_byte;

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((data_valid & data_mask[lane]) | reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (data_zero) begin
        even_byte <= '0;
        odd_byte  <= '0;
      end else begin
        even_byte <= bank_rdata[data_bank][8*lane +: 8];
        odd_byte  <= bank_rdata[data_bank][64+8*lane +: 8];
      end
    end

    assign history_word[8*lane +: 8]    = even_byte;
    assign history_word[64+8*lane +: 8] = odd_byte;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert (!(write_cycle && read_enable)) else $error("history read on a write edge");
    end
  end

endmodule
