// ============================================================================
// jbc_config_registers.sv
// Register map, event counters and memory write windows
// ============================================================================

module jbc_config_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic        busy,
  input  logic        run_open,
  input  logic        frame_accepted,
  input  logic        frame_dropped,
  input  logic        order_dropped,
  input  logic        run_closed,
  input  logic        call_sent,
  output logic        enable,
  output logic        weight_write,
  output logic        param_write,
  output logic [7:0]  window_addr,
  output logic [63:0] window_data
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_FRAMES      = 12'h004;
  localparam logic [11:0] ADDR_FRAME_DROPS = 12'h005;
  localparam logic [11:0] ADDR_ORDER_DROPS = 12'h006;
  localparam logic [11:0] ADDR_RUN_CLOSES  = 12'h007;
  localparam logic [11:0] ADDR_CALLS       = 12'h008;
  localparam logic [31:0] ID_VALUE         = 32'h4A42_4301;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic       write;
  logic       weight_hit;
  logic       param_hit;
  logic       window_write;
  logic       window_param;
  logic [7:0] window_word;
  logic       window_high;
  logic       window_locked;
  logic       stage_match;
  logic       low_accept;
  logic       high_accept;
  logic       window_refused;
  logic       error_clear;

  logic        enable_q;
  logic        window_error;
  logic        stage_valid;
  logic        stage_param;
  logic [7:0]  stage_word;
  logic [31:0] stage_low;
  logic [31:0] high_half;

  assign write        = access_valid & access_we;
  assign weight_hit   = access_addr[11:9] == 3'b001;
  assign param_hit    = access_addr[11:9] == 3'b010;
  assign window_write = write & (weight_hit | param_hit);
  assign window_param = param_hit;
  assign window_word  = access_addr[8:1];
  assign window_high  = access_addr[0];

  // Windows are open only while ENABLE and BUSY are both low
  assign window_locked  = enable_q | busy;
  assign stage_match    = stage_valid & (stage_param == window_param) & (stage_word == window_word);
  assign low_accept     = window_write & !window_high & !window_locked;
  assign high_accept    = window_write & window_high & !window_locked & stage_match;
  assign window_refused = window_write & !low_accept & !high_accept;
  assign error_clear    = write & (access_addr == ADDR_STATUS) & access_wdata[8];

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q     <= 1'b0;
      window_error <= 1'b0;
      stage_valid  <= 1'b0;
      weight_write <= 1'b0;
      param_write  <= 1'b0;
    end else begin
      if (write & (access_addr == ADDR_CONTROL)) begin
        enable_q <= access_wdata[0];
      end

      if (window_refused) begin
        window_error <= 1'b1;
      end else if (error_clear) begin
        window_error <= 1'b0;
      end

      if (low_accept) begin
        stage_valid <= 1'b1;
      end else if (high_accept) begin
        stage_valid <= 1'b0;
      end

      weight_write <= high_accept & !stage_param;
      param_write  <= high_accept & stage_param;
    end
  end

  assign enable = enable_q;

  // --------------------------------------------------------------------------
  // Window stage
  // --------------------------------------------------------------------------

  logic stage_clk;
  logic high_clk;

  jbc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (low_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      stage_param <= 1'b0;
      stage_word  <= '0;
      stage_low   <= '0;
    end else begin
      stage_param <= window_param;
      stage_word  <= window_word;
      stage_low   <= access_wdata;
    end
  end

  jbc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (reset) begin
      high_half <= '0;
    end else begin
      high_half <= access_wdata;
    end
  end

  // The stage keeps its word and low half after the write, so both
  // outputs hold until the next window write.
  assign window_addr = stage_word;
  assign window_data = {high_half, stage_low};

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [4:0]  event_pulse;
  logic [15:0] event_count [5];

  assign event_pulse = {call_sent, run_closed, order_dropped, frame_dropped, frame_accepted};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic count_clk;

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[index] | reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [15:0] count;

    always_ff @(posedge count_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign event_count[index] = count;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (access_addr)
      ADDR_ID:          access_rdata = ID_VALUE;
      ADDR_CONTROL:     access_rdata = {31'd0, enable_q};
      ADDR_STATUS:      access_rdata = {23'd0, window_error, 5'd0, stage_valid, run_open, busy};
      ADDR_FRAMES:      access_rdata = {16'd0, event_count[0]};
      ADDR_FRAME_DROPS: access_rdata = {16'd0, event_count[1]};
      ADDR_ORDER_DROPS: access_rdata = {16'd0, event_count[2]};
      ADDR_RUN_CLOSES:  access_rdata = {16'd0, event_count[3]};
      ADDR_CALLS:       access_rdata = {16'd0, event_count[4]};
      default:          access_rdata = '0;
    endcase
  end

endmodule
