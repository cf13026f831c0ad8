// ============================================================================
// jauja_bc.sv
// Neural base-call engine top level
// ============================================================================

module jauja_bc
  import jbc_pkg::*;
#(
  parameter int MAC_ROWS    = 4,
  parameter int SCAN_CHAINS = 20
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Patch stream
  input  logic                   patch_tvalid,
  output logic                   patch_tready,
  input  logic [63:0]            patch_tdata,
  input  logic                   patch_tlast,

  // Calls
  output logic                   call_valid,
  input  logic                   call_ready,
  output logic [31:0]            call_data,

  // Register port
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic cfg_reset;

  jbc_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .reset    (core_reset)
  );

  jbc_reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .reset    (cfg_reset)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Unit clock gates
  // --------------------------------------------------------------------------

  logic                ingress_request;
  logic                history_request;
  logic                sequencer_request;
  logic                weight_request;
  logic                array_request;
  logic [MAC_ROWS-1:0] requant_request;
  logic                feature_request;
  logic                softmax_request;

  logic                ingress_clk;
  logic                history_clk;
  logic                sequencer_clk;
  logic                weight_clk;
  logic                array_clk;
  logic [MAC_ROWS-1:0] requant_clk;
  logic                feature_clk;
  logic                softmax_clk;

  jbc_clock_gate u_ingress_gate (
    .clk         (core_clk),
    .enable      (ingress_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  jbc_clock_gate u_history_gate (
    .clk         (core_clk),
    .enable      (history_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  jbc_clock_gate u_sequencer_gate (
    .clk         (core_clk),
    .enable      (sequencer_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  jbc_clock_gate u_weight_gate (
    .clk         (core_clk),
    .enable      (weight_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  jbc_clock_gate u_array_gate (
    .clk         (core_clk),
    .enable      (array_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_requant_gate
    jbc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (requant_request[row] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (requant_clk[row])
    );
  end

  jbc_clock_gate u_feature_gate (
    .clk         (core_clk),
    .enable      (feature_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (feature_clk)
  );

  jbc_clock_gate u_softmax_gate (
    .clk         (core_clk),
    .enable      (softmax_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (softmax_clk)
  );

  // --------------------------------------------------------------------------
  // Patch ingress
  // --------------------------------------------------------------------------

  logic         write_pending;
  logic         write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_cycle;
  logic         slot_free;
  logic [2:0]   free_slot;
  logic         run_flushed;
  logic         frame_commit;
  logic [15:0]  commit_cycle;
  logic [31:0]  commit_mask;
  logic [1:0]   commit_step;
  logic         commit_end;
  logic         run_close;
  logic         frame_dropped;
  logic         order_dropped;
  logic         run_open;

  jbc_patch_ingress u_ingress (
    .clk           (ingress_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .patch_tvalid  (patch_tvalid),
    .patch_tready  (patch_tready),
    .patch_tdata   (patch_tdata),
    .patch_tlast   (patch_tlast),
    .write_pending (write_pending),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_cycle   (write_cycle),
    .slot_free     (slot_free),
    .free_slot     (free_slot),
    .run_flushed   (run_flushed),
    .frame_commit  (frame_commit),
    .commit_cycle  (commit_cycle),
    .commit_mask   (commit_mask),
    .commit_step   (commit_step),
    .commit_end    (commit_end),
    .run_close     (run_close),
    .frame_dropped (frame_dropped),
    .order_dropped (order_dropped),
    .run_open      (run_open),
    .clock_request (ingress_request)
  );

  // --------------------------------------------------------------------------
  // Window sequencer
  // --------------------------------------------------------------------------

  logic             enable;
  logic             busy;
  logic [4:0]       fifo_occupancy;
  logic             softmax_valid;
  logic             calls_pending;
  logic             history_read;
  logic             history_zero;
  logic             history_bank;
  logic [7:0]       history_addr;
  logic             weight_read;
  logic [7:0]       weight_addr;
  logic             param_read;
  logic [7:0]       param_addr;
  logic [1:0]       param_row;
  logic             feature_read;
  logic             feature_bank;
  logic [7:0]       feature_addr;
  logic             step_valid;
  logic             step_first;
  logic             step_last;
  logic [1:0]       step_kind;
  logic             step_bank;
  logic             step_source;
  logic             step_half;
  logic [LANES-1:0] step_mask;
  logic [LANES-1:0] step_clock_mask;
  logic [1:0]       out_group;
  logic [15:0]      out_cycle;

  jbc_window_sequencer u_sequencer (
    .clk             (sequencer_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .frame_commit    (frame_commit),
    .commit_cycle    (commit_cycle),
    .commit_mask     (commit_mask),
    .commit_step     (commit_step),
    .commit_end      (commit_end),
    .run_close       (run_close),
    .slot_free       (slot_free),
    .free_slot       (free_slot),
    .run_flushed     (run_flushed),
    .enable          (enable),
    .busy            (busy),
    .write_cycle     (write_cycle),
    .fifo_occupancy  (fifo_occupancy),
    .call_pushed     (softmax_valid),
    .calls_pending   (calls_pending),
    .history_read    (history_read),
    .history_zero    (history_zero),
    .history_bank    (history_bank),
    .history_addr    (history_addr),
    .weight_read     (weight_read),
    .weight_addr     (weight_addr),
    .param_read      (param_read),
    .param_addr      (param_addr),
    .param_row       (param_row),
    .feature_read    (feature_read),
    .feature_bank    (feature_bank),
    .feature_addr    (feature_addr),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_kind       (step_kind),
    .step_bank       (step_bank),
    .step_source     (step_source),
    .step_half       (step_half),
    .step_mask       (step_mask),
    .step_clock_mask (step_clock_mask),
    .out_group       (out_group),
    .out_cycle       (out_cycle),
    .clock_request   (sequencer_request)
  );

  // --------------------------------------------------------------------------
  // History store
  // --------------------------------------------------------------------------

  logic [127:0] history_word;

  jbc_history_store u_history (
    .core_clk      (core_clk),
    .clk           (history_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_pending (write_pending),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_cycle   (write_cycle),
    .read_enable   (history_read),
    .read_zero     (history_zero),
    .read_bank     (history_bank),
    .read_addr     (history_addr),
    .read_mask     (step_mask),
    .history_word  (history_word),
    .clock_request (history_request)
  );

  // --------------------------------------------------------------------------
  // Weight fetch
  // --------------------------------------------------------------------------

  logic                      weight_write;
  logic                      param_write;
  logic [7:0]                window_addr;
  logic [63:0]               window_data;
  logic [MAC_ROWS-1:0][7:0]  row_weight;
  logic [MAC_ROWS-1:0][31:0] row_bias;
  logic [MAC_ROWS-1:0][22:0] row_param;

  jbc_weight_fetch #(
    .MAC_ROWS (MAC_ROWS)
  ) u_weight_fetch (
    .core_clk      (core_clk),
    .clk           (weight_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .weight_read   (weight_read),
    .weight_addr   (weight_addr),
    .param_read    (param_read),
    .param_addr    (param_addr),
    .param_row     (param_row),
    .step_valid    (step_valid),
    .step_half     (step_half),
    .weight_write  (weight_write),
    .param_write   (param_write),
    .window_addr   (window_addr),
    .window_data   (window_data),
    .row_weight    (row_weight),
    .row_bias      (row_bias),
    .row_param     (row_param),
    .clock_request (weight_request)
  );

  // --------------------------------------------------------------------------
  // MAC array and requantizers
  // --------------------------------------------------------------------------

  logic [63:0]                          feature_word;
  logic [MAC_ROWS-1:0][LANES-1:0][31:0] row_result;
  logic [MAC_ROWS-1:0]                  tile_done;
  logic [MAC_ROWS-1:0][LANES-1:0]       tile_mask;
  logic [MAC_ROWS-1:0][1:0]             tile_kind;
  logic [MAC_ROWS-1:0]                  tile_bank;
  logic [MAC_ROWS-1:0][22:0]            tile_param;

  jbc_mac_array #(
    .MAC_ROWS (MAC_ROWS)
  ) u_array (
    .clk             (array_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_kind       (step_kind),
    .step_bank       (step_bank),
    .step_source     (step_source),
    .step_half       (step_half),
    .step_mask       (step_mask),
    .step_clock_mask (step_clock_mask),
    .history_word    (history_word),
    .feature_word    (feature_word),
    .row_weight      (row_weight),
    .row_bias        (row_bias),
    .row_param       (row_param),
    .row_result      (row_result),
    .tile_done       (tile_done),
    .tile_mask       (tile_mask),
    .tile_kind       (tile_kind),
    .tile_bank       (tile_bank),
    .tile_param      (tile_param),
    .clock_request   (array_request)
  );

  logic [MAC_ROWS-1:0]      result_valid;
  logic [MAC_ROWS-1:0][2:0] result_lane;
  logic [MAC_ROWS-1:0][7:0] result_data;
  logic [MAC_ROWS-1:0]      result_last;
  logic [MAC_ROWS-1:0][1:0] result_kind;
  logic [MAC_ROWS-1:0]      result_bank;

  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_requant
    jbc_requantizer u_requant (
      .clk           (requant_clk[row]),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .tile_done     (tile_done[row]),
      .tile_mask     (tile_mask[row]),
      .tile_kind     (tile_kind[row]),
      .tile_bank     (tile_bank[row]),
      .tile_param    (tile_param[row]),
      .lane_result   (row_result[row]),
      .out_valid     (result_valid[row]),
      .out_lane      (result_lane[row]),
      .out_data      (result_data[row]),
      .out_last      (result_last[row]),
      .out_kind      (result_kind[row]),
      .out_bank      (result_bank[row]),
      .clock_request (requant_request[row])
    );
  end

  // --------------------------------------------------------------------------
  // Feature store
  // --------------------------------------------------------------------------

  logic        logit_valid;
  logic [2:0]  logit_lane;
  logic [31:0] logits;

  jbc_feature_store #(
    .MAC_ROWS (MAC_ROWS)
  ) u_feature_store (
    .core_clk      (core_clk),
    .clk           (feature_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .read_enable   (feature_read),
    .read_bank     (feature_bank),
    .read_addr     (feature_addr),
    .read_mask     (step_mask),
    .row_valid     (result_valid),
    .row_lane      (result_lane),
    .row_data      (result_data),
    .row_last      (result_last),
    .row_kind      (result_kind),
    .row_bank      (result_bank),
    .feature_word  (feature_word),
    .logit_valid   (logit_valid),
    .logit_lane    (logit_lane),
    .logits        (logits),
    .clock_request (feature_request)
  );

  // --------------------------------------------------------------------------
  // Softmax and call egress
  // --------------------------------------------------------------------------

  logic [31:0] softmax_call;
  logic        call_sent;

  // Calls in flight cover the softmax pipeline from the output tile on
  assign softmax_request = calls_pending | logit_valid;

  jbc_softmax u_softmax (
    .clk        (softmax_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .in_valid   (logit_valid),
    .in_logits  (logits),
    .in_cluster ({out_group, logit_lane}),
    .in_cycle   (out_cycle),
    .out_valid  (softmax_valid),
    .out_call   (softmax_call)
  );

  jbc_call_egress u_call_egress (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .in_valid   (softmax_valid),
    .in_call    (softmax_call),
    .occupancy  (fifo_occupancy),
    .call_valid (call_valid),
    .call_ready (call_ready),
    .call_data  (call_data),
    .sent       (call_sent)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        access_valid;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  jbc_register_port u_register_port (
    .cfg_clk      (cfg_clk),
    .cfg_reset    (cfg_reset),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  jbc_config_registers u_config_registers (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .busy           (busy),
    .run_open       (run_open),
    .frame_accepted (frame_commit),
    .frame_dropped  (frame_dropped),
    .order_dropped  (order_dropped),
    .run_closed     (run_close),
    .call_sent      (call_sent),
    .enable         (enable),
    .weight_write   (weight_write),
    .param_write    (param_write),
    .window_addr    (window_addr),
    .window_data    (window_data)
  );

endmodule
