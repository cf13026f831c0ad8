// =============================================================================
// jauja_bc_tb.sv : self-checking testbench of the jauja_bc engine
// =============================================================================

`timescale 1ns/1ps

module jauja_bc_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real         CFG_PERIOD_NS    = 5.0;
  localparam real         CFG_PHASE_NS     = 1.7320508;
  localparam int          MAX_FILE_WORDS   = 65536;
  localparam int          WEIGHT_WORDS     = 174;
  localparam int          PARAM_WORDS      = 92;
  localparam int          FRAME_BEATS      = 145;
  localparam int          CALLS_PER_BATCH  = 32;
  localparam int          ACK_TIMEOUT      = 400;
  localparam longint      STALL_LIMIT      = 60000;
  localparam real         RUN_LIMIT_NS     = 2.0e6;
  localparam int          MISS_LIMIT       = 12;
  localparam int          RESET_CLOCKS     = 16;
  localparam int          LONG_RESET       = 30;
  localparam int          SWEEP_FIRST      = -8;
  localparam int          SWEEP_LAST       = 22;
  localparam longint      CALL_TIMEOUT     = 20000;
  localparam int          STOPPED_CLOCKS   = 3000;
  localparam int          SETTLE_CLOCKS    = 1000;
  localparam int          QUIET_CLOCKS     = 1000;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_FRAMES      = 12'h004;
  localparam logic [11:0] ADDR_FRAME_DROPS = 12'h005;
  localparam logic [11:0] ADDR_ORDER_DROPS = 12'h006;
  localparam logic [11:0] ADDR_RUN_CLOSES  = 12'h007;
  localparam logic [11:0] ADDR_CALLS       = 12'h008;
  localparam logic [11:0] WEIGHT_WINDOW    = 12'h200;
  localparam logic [11:0] PARAM_WINDOW     = 12'h400;

  localparam logic [31:0] ID_VALUE         = 32'h4A42_4301;
  localparam logic [31:0] ENABLE           = 32'h0000_0001;
  localparam logic [31:0] BUSY             = 32'h0000_0001;
  localparam logic [31:0] RUN_OPEN         = 32'h0000_0002;
  localparam logic [31:0] STAGED           = 32'h0000_0004;
  localparam logic [31:0] WINDOW_ERROR     = 32'h0000_0100;
  localparam logic [31:0] ALL_BITS         = 32'hFFFF_FFFF;

  localparam logic [67:0] NO_WORD          = {68{1'b1}};

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_clk     = 1'b0;
  logic        core_rst_n   = 1'b1;
  logic        patch_tvalid = 1'b0;
  logic        patch_tready;
  logic [63:0] patch_tdata  = 64'h0;
  logic        patch_tlast  = 1'b0;
  logic        call_valid;
  logic        call_ready   = 1'b0;
  logic [31:0] call_data;
  logic        cfg_clk      = 1'b0;
  logic        cfg_rst_n    = 1'b1;
  logic        cfg_req      = 1'b0;
  logic        cfg_we       = 1'b0;
  logic [11:0] cfg_addr     = 12'h0;
  logic [31:0] cfg_wdata    = 32'h0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en      = 1'b0;
  logic [19:0] scan_in      = '0;
  logic [19:0] scan_out;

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

  real core_period_ns = 0.938;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The register clock has no common phase with the core clock, so its
  // edges fall at every offset from the core clock edges during a run.
  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ===========================================================================
  // Misses and end of run
  // ===========================================================================

  string  test_name     = "workload";
  string  case_root     = "tests/cases";
  int     error_count   = 0;
  longint last_progress = 0;

  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s: %0d check(s) failed", test_name, error_count);
    end
    $finish;
  endfunction

  function automatic void miss(input string text);
    error_count++;
    $display("%12.3f ns  MISS  %s", $realtime, text);
    if (error_count >= MISS_LIMIT) begin
      $display("%12.3f ns  run stopped after %0d misses", $realtime, error_count);
      end_run();
    end
  endfunction

  function automatic void miss_fatal(input string text);
    error_count++;
    $display("%12.3f ns  MISS  %s", $realtime, text);
    end_run();
  endfunction

  function automatic string call_text(input logic [31:0] word);
    return $sformatf("%08h (cycle %0d cluster %0d base %0d quality %0d)",
                     word, word[28:13], word[12:8], word[1:0], word[7:2]);
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [67:0] file_words [0:MAX_FILE_WORDS-1];
  logic [63:0] case_weights [0:WEIGHT_WORDS-1];
  logic [63:0] case_params [0:PARAM_WORDS-1];
  logic [64:0] case_beats[$];
  logic [31:0] case_calls[$];
  logic [63:0] memory_weights [0:WEIGHT_WORDS-1];
  logic [63:0] memory_params [0:PARAM_WORDS-1];

  task automatic read_file(input string path, output int count);
    for (int i = 0; i < MAX_FILE_WORDS; i++) file_words[i] = NO_WORD;
    $readmemh(path, file_words);
    if (file_words[0] >= 68'(MAX_FILE_WORDS)) miss_fatal($sformatf("%s: no count on line 0", path));
    count = int'(file_words[0]);
    for (int i = 1; i <= count; i++) begin
      if (file_words[i] === NO_WORD) miss_fatal($sformatf("%s: %0d words instead of %0d", path, i - 1, count));
    end
  endtask

  // Cases are read by one loader process, so the file code is not repeated
  // at every call.
  int    case_requests = 0;
  int    case_answers  = 0;
  string case_name     = "";

  task automatic read_case(input string name);
    case_name = name;
    case_requests++;
    wait (case_answers == case_requests);
  endtask

  initial begin : case_loader
    forever begin
      wait (case_requests != case_answers);
      load_case_files(case_name);
      case_answers++;
    end
  end

  task automatic load_case_files(input string name);
    string folder;
    int    count;
    folder = {case_root, "/", name, "/"};

    read_file({folder, "weights.hex"}, count);
    if (count != WEIGHT_WORDS) miss_fatal($sformatf("%s: %0d weight words", name, count));
    for (int w = 0; w < WEIGHT_WORDS; w++) case_weights[w] = file_words[w + 1][63:0];

    read_file({folder, "params.hex"}, count);
    if (count != PARAM_WORDS) miss_fatal($sformatf("%s: %0d parameter words", name, count));
    for (int w = 0; w < PARAM_WORDS; w++) case_params[w] = file_words[w + 1][63:0];

    read_file({folder, "frames.hex"}, count);
    case_beats.delete();
    for (int b = 1; b <= count; b++) begin
      if (file_words[b][67:65] != 3'b000) miss_fatal($sformatf("%s: beat %0d has bits above tlast", name, b - 1));
      case_beats.push_back(file_words[b][64:0]);
    end

    read_file({folder, "calls.hex"}, count);
    case_calls.delete();
    for (int c = 1; c <= count; c++) begin
      if (file_words[c][67:32] != 36'h0) miss_fatal($sformatf("%s: call %0d is wider than 32 bits", name, c - 1));
      case_calls.push_back(file_words[c][31:0]);
    end

    $display("%12.3f ns  case %s: %0d beats, %0d calls", $realtime, name, case_beats.size(), case_calls.size());
  endtask

  function automatic bit case_memories_loaded();
    for (int w = 0; w < WEIGHT_WORDS; w++) if (case_weights[w] != memory_weights[w]) return 1'b0;
    for (int w = 0; w < PARAM_WORDS; w++) if (case_params[w] != memory_params[w]) return 1'b0;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Framing reference
  // ===========================================================================

  // Counters and run state expected from the beats taken so far, by the
  // frame and run rules of doc/interface.rst, sections 2.2 and 2.3.
  // ref_beat is 0 while a header is due, else the data beat number + 1.
  int          ref_beat        = 0;
  bit          ref_discard     = 1'b0;
  bit          ref_start       = 1'b0;
  bit          ref_end         = 1'b0;
  logic [15:0] ref_index       = 16'h0;
  bit          ref_run_open    = 1'b0;
  logic [15:0] ref_last_index  = 16'h0;
  int          ref_frames      = 0;
  int          ref_frame_drops = 0;
  int          ref_order_drops = 0;
  int          ref_run_closes  = 0;

  // Lanes named valid by any header taken, and data beats taken per
  // history bank, for the gating checks of the probe bench. A core reset
  // keeps them.
  logic [7:0]  header_lanes    = 8'h0;
  int          bank_beats [2]  = '{0, 0};

  function automatic void framing_reset();
    ref_beat        = 0;
    ref_discard     = 1'b0;
    ref_run_open    = 1'b0;
    ref_frames      = 0;
    ref_frame_drops = 0;
    ref_order_drops = 0;
    ref_run_closes  = 0;
  endfunction

  function automatic void framing_step(input logic [64:0] beat);
    bit          last;
    bit          accepted;
    logic [15:0] step;
    last = beat[64];

    // discard up to the next tlast
    if (ref_discard) begin
      if (last) ref_discard = 1'b0;
      return;
    end

    // header
    if (ref_beat == 0) begin
      for (int group = 0; group < 4; group++) header_lanes |= beat[8*group +: 8];
      ref_start = beat[48];
      ref_end   = beat[49];
      ref_index = beat[47:32];
      if (ref_start && ref_run_open) begin
        ref_run_open = 1'b0;
        ref_run_closes++;
      end
      if (last) ref_frame_drops++;
      else      ref_beat = 1;
      return;
    end

    bank_beats[(ref_beat - 1) / 72]++;

    // data beats 0 to 142
    if (ref_beat < 144) begin
      if (last) begin
        ref_frame_drops++;
        ref_beat = 0;
      end else begin
        ref_beat++;
      end
      return;
    end

    // data beat 143
    ref_beat = 0;
    if (!last) begin
      ref_frame_drops++;
      ref_discard = 1'b1;
      return;
    end
    step     = ref_index - ref_last_index;
    accepted = ref_start || (ref_run_open && step != 16'd0 && step <= 16'd32767);
    if (!accepted) begin
      ref_order_drops++;
      return;
    end
    ref_frames++;
    ref_last_index = ref_index;
    ref_run_open   = !ref_end;
  endfunction

  // ===========================================================================
  // Patch stream
  // ===========================================================================

  logic [64:0] beat_queue[$];
  int          gap_percent       = 0;
  bit          idle_junk         = 1'b0;
  bit          stream_abort      = 1'b0;
  bit          tready_must_stay  = 1'b0;
  longint      beats_taken       = 0;

  // Beats leave in order. tvalid may drop only between beats, and a refused
  // beat is held unchanged. Between beats the data pins carry junk when
  // idle_junk is set, so that nothing may be taken without tvalid.
  always @(posedge core_clk) begin : stream_driver
    bit taken;
    taken = patch_tvalid && patch_tready;

    if (taken) begin
      if (beat_queue.size() == 0) begin
        miss("beat taken with no beat offered");
      end else begin
        framing_step(beat_queue.pop_front());
        beats_taken++;
        last_progress = core_cycle;
      end
    end

    if (tready_must_stay && !patch_tready) miss("patch_tready low while idle");

    if (stream_abort) begin
      beat_queue.delete();
      patch_tvalid <= 1'b0;
      patch_tlast  <= 1'b0;
    end else if (!patch_tvalid || taken) begin
      if (beat_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        patch_tvalid <= 1'b1;
        patch_tdata  <= beat_queue[0][63:0];
        patch_tlast  <= beat_queue[0][64];
      end else begin
        patch_tvalid <= 1'b0;
        patch_tdata  <= idle_junk ? {$urandom, $urandom} : 64'h0;
        patch_tlast  <= idle_junk ? 1'($urandom) : 1'b0;
      end
    end
  end

  // ===========================================================================
  // Call port
  // ===========================================================================

  logic [31:0] expected_calls[$];
  int          calls_seen       = 0;
  longint      call_clock[$];
  real         call_time[$];
  bit          no_call_allowed  = 1'b0;
  bit          call_hold        = 1'b1;
  bit          ready_random     = 1'b0;
  int          stall_left       = 0;
  bit          stalled          = 1'b0;
  logic [31:0] stalled_data     = 32'h0;
  int          core_reset_clocks = 0;

  function automatic void take_call(input logic [31:0] word);
    if (calls_seen >= expected_calls.size())
      miss($sformatf("call %0d not expected: %s", calls_seen, call_text(word)));
    else if (word !== expected_calls[calls_seen])
      miss($sformatf("call %0d: expected %s, seen %s", calls_seen,
                     call_text(expected_calls[calls_seen]), call_text(word)));
    calls_seen++;
    call_clock.push_back(core_cycle);
    call_time.push_back($realtime);
    last_progress = core_cycle;
  endfunction

  always @(posedge core_clk) begin : call_monitor
    if (call_valid && no_call_allowed && core_reset_clocks == 0)
      miss($sformatf("call_valid with no call due: %s", call_text(call_data)));
    if (call_valid && call_ready) take_call(call_data);

    // a stalled call stays valid and unchanged
    if (stalled && core_rst_n && (!call_valid || call_data != stalled_data))
      miss($sformatf("stalled call %s withdrawn or changed before call_ready", call_text(stalled_data)));
    stalled      = call_valid && !call_ready && core_rst_n;
    stalled_data = call_data;

    // ready pattern
    if (call_hold) begin
      call_ready <= 1'b0;
    end else if (!ready_random) begin
      call_ready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      call_ready <= 1'b0;
    end else begin
      if ($urandom_range(999) < 4) stall_left = $urandom_range(600, 100);
      call_ready <= $urandom_range(99) >= 20;
    end
  end

  // ===========================================================================
  // Reset behaviour of the ports
  // ===========================================================================

  // A reset acts two to three clocks after its pin falls, so the ports are
  // judged from the fourth clock on.
  always @(posedge core_clk) begin : core_reset_monitor
    if (core_reset_clocks >= 4 && patch_tready) miss("patch_tready high in core reset");
    if (core_reset_clocks >= 4 && call_valid)   miss("call_valid high in core reset");
    core_reset_clocks <= core_rst_n ? 0 : core_reset_clocks + 1;
  end

  // The core reset acts on the third core_clk edge after the pin falls and
  // ends on the fifth after it rises. Both are kept as the index of the
  // first cfg_clk edge after them, so the acknowledge rules of the
  // interface definition, section 6.1, can be judged in cfg_clk edges.
  longint cfg_edges          = 0;
  longint reset_acts_edge    = -1;
  longint reset_ends_edge    = -1;
  longint ack_due_edge       = -1;
  real    reset_fall_time    = -1.0;
  real    reset_rise_time    = -1.0;
  real    req_first_edge     = -1.0;
  int     req_edges          = 0;
  int     req_edges_at_rise  = 0;
  int     core_run_clocks    = 0;
  real    ack_rise_time      = -1.0;

  always @(negedge core_rst_n) begin : core_reset_fall
    reset_fall_time = $realtime;
    reset_acts_edge = -1;
    reset_ends_edge = -1;
  end

  always @(posedge core_rst_n) begin : core_reset_rise
    reset_rise_time   = $realtime;
    req_edges_at_rise = cfg_req ? req_edges : 0;
    if (reset_fall_time >= 0.0 && $realtime - reset_fall_time < 3.0 * core_period_ns + 2.0 * CFG_PERIOD_NS)
      miss($sformatf("core_rst_n low for %0.3f ns, under three core_clk and two cfg_clk periods", $realtime - reset_fall_time));
  end

  always @(posedge core_clk) begin : core_reset_timeline
    if (!core_rst_n && core_reset_clocks == 2) reset_acts_edge = cfg_edges;
    if (core_rst_n && core_run_clocks == 4 && reset_fall_time >= 0.0) begin
      reset_ends_edge = cfg_edges;
      if (cfg_req && !cfg_ack && req_edges_at_rise >= 2) ack_due_edge = cfg_edges + 2;
    end
    core_run_clocks <= core_rst_n ? core_run_clocks + 1 : 0;
  end

  int          cfg_reset_clocks = 0;
  bit          cfg_monitor_on   = 1'b0;
  bit          ack_before       = 1'b0;
  bit          req_before       = 1'b0;
  bit          cfg_run_before   = 1'b0;
  logic [31:0] rdata_before     = 32'h0;
  real         edge_before      = 0.0;

  // Values sampled on the previous edge give the request the engine saw
  // when it moved cfg_ack, so a rise seen here happened on edge
  // cfg_edges - 1.
  always @(posedge cfg_clk) begin : cfg_monitor
    longint rise_edge;
    bit     after_end;
    if (cfg_reset_clocks >= 4 && (cfg_ack || cfg_rdata != 32'h0))
      miss($sformatf("cfg_ack %0d, cfg_rdata %08h in cfg reset", cfg_ack, cfg_rdata));
    if (cfg_monitor_on && cfg_rst_n && cfg_run_before) begin
      if (!cfg_ack && cfg_rdata != 32'h0)
        miss($sformatf("cfg_rdata %08h with cfg_ack low", cfg_rdata));
      if (cfg_ack && ack_before && cfg_rdata != rdata_before)
        miss($sformatf("cfg_rdata moved from %08h to %08h while cfg_ack stayed high", rdata_before, cfg_rdata));
      if (cfg_ack && !ack_before && !req_before)
        miss("cfg_ack rose with no request");
      if (!cfg_ack && ack_before && req_before)
        miss("cfg_ack fell while cfg_req was high");

      // acknowledges across a core reset
      rise_edge = cfg_edges - 1;
      after_end = reset_ends_edge >= 0 && rise_edge >= reset_ends_edge + 2;
      if (cfg_ack && !ack_before) begin
        ack_rise_time = edge_before;
        if (reset_acts_edge >= 0 && rise_edge > reset_acts_edge + 1 && !after_end)
          miss("cfg_ack rose after the second cfg_clk edge of the core reset and before its third edge after the end");
        if (reset_fall_time >= 0.0 && edge_before > reset_fall_time && req_first_edge > reset_fall_time && !after_end)
          miss("cfg_ack rose before the core reset ended for a request first seen after core_rst_n fell");
      end
      if (ack_due_edge >= 0 && rise_edge >= ack_due_edge) begin
        if (!cfg_ack && req_before)
          miss("cfg_ack not up on the third cfg_clk edge after the core reset for a request pending across it");
        ack_due_edge = -1;
      end
    end
    if (!cfg_rst_n) ack_due_edge = -1;

    // first edge of each request
    if (cfg_req && !req_before) begin
      req_first_edge = $realtime;
      req_edges      = 0;
    end
    if (cfg_req) req_edges++;

    ack_before       <= cfg_ack;
    req_before       <= cfg_req;
    rdata_before     <= cfg_rdata;
    cfg_run_before   <= cfg_rst_n;
    edge_before      <= $realtime;
    cfg_edges        <= cfg_edges + 1;
    cfg_reset_clocks <= cfg_rst_n ? 0 : cfg_reset_clocks + 1;
  end

  // ===========================================================================
  // Idle windows
  // ===========================================================================

  // The gating checks of the probe bench watch these. idle_window is high
  // while the engine must be idle, and run_judged rises once the stream and
  // calls of a run are over.
  bit idle_window = 1'b0;
  bit run_judged  = 1'b0;

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  always @(posedge core_clk) begin : watchdog
    if (core_cycle - last_progress > STALL_LIMIT)
      miss_fatal($sformatf("watchdog: no progress for %0d core clocks (calls %0d of %0d, beats %0d taken, %0d waiting)",
                           STALL_LIMIT, calls_seen, expected_calls.size(), beats_taken, beat_queue.size()));
  end

  initial begin
    #(RUN_LIMIT_NS);
    miss_fatal($sformatf("watchdog: run longer than %0.0f ns", RUN_LIMIT_NS));
  end

  // ===========================================================================
  // Register host
  // ===========================================================================

  // The host works on the falling edge of cfg_clk, half a clock after the
  // engine's registers move, so it never races them.
  bit  cfg_junk        = 1'b0;
  bit  ack_linger      = 1'b0;
  real host_edge_time  = -1.0;
  int  last_ack_clocks = 0;
  int  ack_rise_clocks = 0;

  task automatic host_align();
    if ($realtime != host_edge_time) @(negedge cfg_clk);
  endtask

  task automatic host_scramble();
    if (cfg_junk) begin
      cfg_we    = 1'($urandom);
      cfg_addr  = 12'($urandom);
      cfg_wdata = $urandom;
    end
  endtask

  task automatic wait_ack(input bit level, input string what);
    int clocks;
    clocks = 0;
    while (cfg_ack != level) begin
      @(negedge cfg_clk);
      clocks++;
      if (clocks > ACK_TIMEOUT)
        miss_fatal($sformatf("cfg_ack not %0d after %0d cfg clocks (%s)", level, ACK_TIMEOUT, what));
    end
    last_ack_clocks = clocks;
    last_progress   = core_cycle;
    host_edge_time  = $realtime;
  endtask

  // Accesses are handed to one host process, which keeps the handshake
  // code in one place instead of at every call.
  int          host_requests = 0;
  int          host_answers  = 0;
  bit          host_write    = 1'b0;
  logic [11:0] host_address  = 12'h0;
  logic [31:0] host_data     = 32'h0;
  logic [31:0] host_result   = 32'h0;
  bit          host_check    = 1'b0;
  logic [31:0] host_mask     = 32'h0;
  string       host_what     = "";

  initial begin : register_host
    string what;
    forever begin
      wait (host_requests != host_answers);
      if (host_write) what = $sformatf("write 0x%03h", host_address);
      else            what = $sformatf("read 0x%03h", host_address);
      host_align();
      wait_ack(1'b0, what);
      cfg_we    = host_write;
      cfg_addr  = host_address;
      cfg_wdata = host_data;
      cfg_req   = 1'b1;
      @(negedge cfg_clk);
      wait_ack(1'b1, what);
      ack_rise_clocks = last_ack_clocks + 1;
      host_result = cfg_rdata;

      // A slow host keeps cfg_req up for a while after the acknowledge,
      // which must hold with its read data until the request falls.
      if (ack_linger) begin
        repeat ($urandom_range(3)) begin
          @(negedge cfg_clk);
          if (!cfg_ack || cfg_rdata != host_result)
            miss($sformatf("%s: cfg_ack %0d, cfg_rdata %08h while cfg_req is still high after the acknowledge",
                           what, cfg_ack, cfg_rdata));
        end
      end
      cfg_req = 1'b0;
      host_scramble();
      if (host_check && (host_result & host_mask) != (host_data & host_mask))
        miss($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h",
                       host_what, host_address, host_result, host_data, host_mask));
      wait_ack(1'b0, what);
      host_answers++;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit check, input logic [31:0] mask, input string what);
    host_write   = write;
    host_address = address;
    host_data    = data;
    host_check   = check;
    host_mask    = mask;
    host_what    = what;
    host_requests++;
    wait (host_answers == host_requests);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_access(1'b1, address, data, 1'b0, 32'h0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, 1'b0, 32'h0, "");
    data = host_result;
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] mask,
                           input logic [31:0] value, input string what);
    reg_access(1'b0, address, value, 1'b1, mask, what);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == value) return;
    end
    miss_fatal($sformatf("%s: STATUS %08h after %0d reads", what, data, tries));
  endtask

  function automatic logic [11:0] window_address(input logic [11:0] window, input int word, input bit high);
    return window | 12'(2 * word) | 12'(high);
  endfunction

  task automatic load_memories();
    for (int w = 0; w < WEIGHT_WORDS; w++) begin
      reg_write(window_address(WEIGHT_WINDOW, w, 1'b0), case_weights[w][31:0]);
      reg_write(window_address(WEIGHT_WINDOW, w, 1'b1), case_weights[w][63:32]);
      memory_weights[w] = case_weights[w];
    end
    for (int w = 0; w < PARAM_WORDS; w++) begin
      reg_write(window_address(PARAM_WINDOW, w, 1'b0), case_params[w][31:0]);
      reg_write(window_address(PARAM_WINDOW, w, 1'b1), case_params[w][63:32]);
      memory_params[w] = case_params[w];
    end
    check_reg(ADDR_STATUS, STAGED | WINDOW_ERROR, 32'h0, "STATUS after loading the memories");
    $display("%12.3f ns  memories loaded", $realtime);
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic stream_case();
    foreach (case_calls[i]) expected_calls.push_back(case_calls[i]);
    foreach (case_beats[i]) beat_queue.push_back(case_beats[i]);
  endtask

  task automatic wait_for_calls(input int count, input string what);
    longint since;
    int     seen;
    since = core_cycle;
    seen  = calls_seen;
    while (calls_seen < count) begin
      @(negedge core_clk);
      if (calls_seen != seen || call_hold) begin
        since = core_cycle;
        seen  = calls_seen;
      end
      if (core_cycle - since > CALL_TIMEOUT) begin
        miss($sformatf("%s: calls stopped at %0d of %0d (%0d beats taken, %0d waiting)",
                       what, calls_seen, count, beats_taken, beat_queue.size()));
        check_counters(what);
        end_run();
      end
    end
    $display("%12.3f ns  %s: %0d calls", $realtime, what, calls_seen);
  endtask

  // The stream has backed up when no beat is taken for longer than a
  // batch takes while one is offered.
  task automatic wait_stream_stopped(input string what);
    longint taken_before;
    int     refused;
    int     clocks;
    refused = 0;
    clocks  = 0;
    while (refused < STOPPED_CLOCKS) begin
      taken_before = beats_taken;
      @(negedge core_clk);
      refused = (patch_tvalid && beats_taken == taken_before) ? refused + 1 : 0;
      if (++clocks > 50000) miss_fatal($sformatf("%s: the stream never backed up", what));
    end
    $display("%12.3f ns  %s: stream stopped %0d core clocks into the stall", $realtime, what, clocks);
  endtask

  task automatic wait_stream_empty();
    while (beat_queue.size() != 0 || patch_tvalid) @(negedge core_clk);
  endtask

  task automatic check_counters(input string what);
    check_reg(ADDR_FRAMES,      ALL_BITS, 32'(ref_frames      & 16'hFFFF), {what, ": FRAMES"});
    check_reg(ADDR_FRAME_DROPS, ALL_BITS, 32'(ref_frame_drops & 16'hFFFF), {what, ": FRAME_DROPS"});
    check_reg(ADDR_ORDER_DROPS, ALL_BITS, 32'(ref_order_drops & 16'hFFFF), {what, ": ORDER_DROPS"});
    check_reg(ADDR_RUN_CLOSES,  ALL_BITS, 32'(ref_run_closes  & 16'hFFFF), {what, ": RUN_CLOSES"});
    check_reg(ADDR_CALLS,       ALL_BITS, 32'(calls_seen      & 16'hFFFF), {what, ": CALLS"});
  endtask

  // The quiet period lets a stray call show up before the counters are read.
  task automatic finish_checks();
    repeat (SETTLE_CLOCKS) @(negedge core_clk);
    idle_window = 1'b1;
    repeat (QUIET_CLOCKS) @(negedge core_clk);
    idle_window = 1'b0;
    run_judged  = 1'b1;
    if (calls_seen != expected_calls.size())
      miss($sformatf("%0d calls seen, %0d expected", calls_seen, expected_calls.size()));
    if (beat_queue.size() != 0)
      miss($sformatf("%0d beats never taken", beat_queue.size()));
    check_reg(ADDR_ID, ALL_BITS, ID_VALUE, "ID");
    check_reg(ADDR_STATUS, ALL_BITS, ref_run_open ? RUN_OPEN : 32'h0, "STATUS at the end");
    check_counters("end of run");
  endtask

  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CLOCKS) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic print_window(input int first_call);
    int last;
    last = calls_seen - 1;
    $display("FIGURE power_from_ns %0.0f", call_time[first_call]);
    $display("FIGURE power_to_ns %0.0f", call_time[last]);
  endtask

  // Mean core clocks per 32 calls between the given call and the last one.
  function automatic longint batch_clocks(input int first_call);
    longint span;
    longint calls;
    calls = longint'(calls_seen - 1 - first_call);
    span  = call_clock[calls_seen - 1] - call_clock[first_call];
    return (span * CALLS_PER_BATCH + calls / 2) / calls;
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload: sustained full batches, throughput figure
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    read_case("workload");
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    stream_case();
    wait_for_calls(expected_calls.size(), "workload");

    // The window runs from the last call of the second batch (call 64) to
    // the last call, so the fill at the start of the run is left out.
    if (calls_seen > 2 * CALLS_PER_BATCH) begin
      $display("FIGURE batch_clocks %0d", batch_clocks(2 * CALLS_PER_BATCH - 1));
      print_window(2 * CALLS_PER_BATCH - 1);
    end
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // idle: enabled with no frames, register map
  // ---------------------------------------------------------------------------

  task automatic test_idle();
    real idle_from;
    read_case("workload");
    no_call_allowed = 1'b1;

    // register map
    check_reg(ADDR_ID,      ALL_BITS, ID_VALUE, "ID");
    check_reg(ADDR_CONTROL, ALL_BITS, 32'h0,    "CONTROL after reset");
    check_reg(ADDR_STATUS,  ALL_BITS, 32'h0,    "STATUS after reset");
    check_counters("after reset");

    // unmapped addresses and window reads
    begin
      logic [11:0] zero_addresses [10];
      zero_addresses = '{12'h003, 12'h009, 12'h0FF, 12'h1FF, 12'h200, 12'h3FF, 12'h401, 12'h5FF, 12'h600, 12'hFFF};
      foreach (zero_addresses[i])
        check_reg(zero_addresses[i], ALL_BITS, 32'h0, "unmapped or window read");
      foreach (zero_addresses[i])
        if (zero_addresses[i] < WEIGHT_WINDOW || zero_addresses[i] >= 12'h600)
          reg_write(zero_addresses[i], ALL_BITS);
      foreach (zero_addresses[i])
        check_reg(zero_addresses[i], ALL_BITS, 32'h0, "unmapped read after a write");
    end

    // read-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_FRAMES, ALL_BITS);
    reg_write(ADDR_CALLS, ALL_BITS);
    reg_write(ADDR_STATUS, ALL_BITS);
    check_reg(ADDR_ID,      ALL_BITS, ID_VALUE, "ID after a write");
    check_reg(ADDR_CONTROL, ALL_BITS, 32'h0,    "CONTROL after writes elsewhere");
    check_reg(ADDR_STATUS,  ALL_BITS, 32'h0,    "STATUS after writes");
    check_counters("after writes to read-only registers");

    // enabled and idle
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    check_reg(ADDR_CONTROL, ALL_BITS, ENABLE, "CONTROL");
    tready_must_stay = 1'b1;
    idle_from = $realtime;
    idle_window = 1'b1;
    while ($realtime - idle_from < 20000.0) begin
      check_reg(ADDR_STATUS, ALL_BITS, 32'h0, "STATUS while idle");
      #(2000.0);
    end
    idle_window = 1'b0;
    tready_must_stay = 1'b0;
    $display("FIGURE power_from_ns %0.0f", idle_from);
    $display("FIGURE power_to_ns %0.0f", $realtime);
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // quarter: two valid clusters per lane group at the workload pacing
  // ---------------------------------------------------------------------------

  task automatic test_quarter();
    longint per_batch;
    read_case("quarter");
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    stream_case();
    wait_for_calls(expected_calls.size(), "quarter");
    per_batch = longint'(expected_calls.size() / (case_beats.size() / FRAME_BEATS));
    if (calls_seen > 2 * per_batch) begin
      $display("%12.3f ns  clocks per batch from call %0d on: %0d", $realtime, 2 * per_batch,
               (call_clock[calls_seen - 1] - call_clock[2 * per_batch - 1]) * per_batch
               / (longint'(calls_seen) - 2 * per_batch));
      print_window(int'(2 * per_batch - 1));
    end
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // sparse: skipped and split lane groups, changing masks
  // ---------------------------------------------------------------------------

  task automatic test_sparse();
    string names [3];
    names = '{"groups_13_empty", "split_lanes", "mask_change"};
    ack_linger  = 1'b1;
    gap_percent = 10;
    idle_junk   = 1'b1;
    cfg_junk    = 1'b1;
    foreach (names[i]) begin
      read_case(names[i]);
      if (i == 0) begin
        load_memories();
        reg_write(ADDR_CONTROL, ENABLE);
      end else if (!case_memories_loaded()) begin
        miss($sformatf("case %s has other weights than %s, so it cannot follow it without a reload", names[i], names[0]));
      end
      stream_case();
    end
    wait_for_calls(expected_calls.size(), "sparse cases");
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // framing: dropped frames, run order and the counters
  // ---------------------------------------------------------------------------

  task automatic test_framing();
    string names [8];
    names = '{"drop_end", "no_start", "drop_mid", "index_gap", "malformed", "close_by_start", "single", "index_wrap"};
    ack_linger  = 1'b1;
    gap_percent = 20;
    idle_junk   = 1'b1;
    cfg_junk    = 1'b1;
    foreach (names[i]) begin
      read_case(names[i]);
      if (i == 0) begin
        load_memories();
        reg_write(ADDR_CONTROL, ENABLE);
      end else if (!case_memories_loaded()) begin
        miss($sformatf("case %s has other weights than %s, so it cannot follow it without a reload", names[i], names[0]));
      end
      stream_case();
      wait_stream_empty();

      // A run left open holds back its last calls until the next START.
      if (!ref_run_open) begin
        wait_for_calls(expected_calls.size(), names[i]);
        repeat (200) @(negedge core_clk);
        check_counters(names[i]);
        check_reg(ADDR_STATUS, BUSY | RUN_OPEN, 32'h0, {names[i], ": STATUS"});
      end
    end
    wait_for_calls(expected_calls.size(), "framing cases");
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: register requests met by a core reset, then a reset with a
  // full call FIFO and a request pending
  // ---------------------------------------------------------------------------

  // The pin falls offset core clocks after cfg_req rises, or before it for a
  // negative offset, so the points meet the request before it is taken,
  // while it crosses to the core, around the access and while the
  // acknowledge crosses back. The two clocks share no phase, so the points
  // also meet the synchronizers at changing phases. Kind 0 reads CONTROL
  // holding ENABLE, kind 1 writes ENABLE to CONTROL and kind 2 writes a
  // weight low half, which the reset unstages.
  int  sweep_points   = 0;
  int  sweep_early    = 0;
  int  sweep_in_reset = 0;
  bit  sweep_reset_on = 1'b0;

  task automatic drive_core_reset(input int delay, input int low_clocks);
    sweep_reset_on = 1'b1;
    @(negedge core_clk);
    repeat (delay) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (low_clocks) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);
    sweep_reset_on = 1'b0;
  endtask

  task automatic reset_meets_request(input int offset, input int kind, input int low_clocks);
    string       what;
    string       when;
    logic [31:0] data;
    bit          early;
    case (kind)
      0:       what = "read of CONTROL";
      1:       what = "write of CONTROL";
      default: what = "weight low half";
    endcase
    what = $sformatf("%s, core_rst_n falling %0d core clocks after cfg_req and low for %0d", what, offset, low_clocks);

    reg_write(ADDR_CONTROL, (kind == 0) ? ENABLE : 32'h0);
    repeat (4) @(negedge cfg_clk);
    cfg_we    = (kind != 0);
    cfg_addr  = (kind == 2) ? window_address(WEIGHT_WINDOW, 7, 1'b0) : ADDR_CONTROL;
    cfg_wdata = (kind == 2) ? 32'h5A5A_0707 : ENABLE;

    if (offset < 0) begin
      fork
        drive_core_reset(0, low_clocks);
      join_none
      wait (!core_rst_n);
      repeat (-offset) @(negedge core_clk);
      @(negedge cfg_clk);
      cfg_req = 1'b1;
    end else begin
      cfg_req = 1'b1;
      fork
        drive_core_reset(offset, low_clocks);
      join_none
    end

    @(negedge cfg_clk);
    wait_ack(1'b1, what);
    data    = cfg_rdata;
    cfg_req = 1'b0;
    wait_ack(1'b0, what);
    wait (!sweep_reset_on);

    // An acknowledge before the pin rises comes from an access before the
    // reset, which the reset then undoes. A later one comes from an access
    // after the reset.
    early = ack_rise_time < reset_rise_time;
    sweep_points++;
    if (early) sweep_early++;
    if (early && ack_rise_time > reset_fall_time) sweep_in_reset++;
    if (early) when = "acknowledged before core_rst_n rose";
    else       when = "acknowledged after core_rst_n rose";
    case (kind)
      0: if (data != (early ? ENABLE : 32'h0))
           miss($sformatf("%s, %s: cfg_rdata %08h", what, when, data));
      1: check_reg(ADDR_CONTROL, ALL_BITS, early ? 32'h0 : ENABLE, {what, ", ", when});
      default: check_reg(ADDR_STATUS, STAGED | WINDOW_ERROR, early ? 32'h0 : STAGED, {what, ", ", when});
    endcase
  endtask

  task automatic test_core_reset();
    longint beats_before;
    int     short_reset;

    // The shortest reset that the interface allows, in whole core clocks
    short_reset = int'($ceil((3.0 * core_period_ns + 2.0 * CFG_PERIOD_NS) / core_period_ns));
    host_align();
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
      for (int kind = 0; kind < 3; kind++)
        reset_meets_request(offset, kind, offset < 0 ? LONG_RESET : (offset % 2 == 0) ? short_reset : RESET_CLOCKS);
    $display("%12.3f ns  %0d requests met by a core reset: %0d acknowledged before core_rst_n fell, %0d while it was low, %0d after it rose",
             $realtime, sweep_points, sweep_early - sweep_in_reset, sweep_in_reset, sweep_points - sweep_early);

    read_case("workload");
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    stream_case();

    // stall the call port until the stream backs up
    wait_for_calls(40, "before the stall");
    call_hold = 1'b1;
    wait_stream_stopped("call_ready held low");
    check_reg(ADDR_STATUS, BUSY | RUN_OPEN, BUSY | RUN_OPEN, "STATUS with the call port stalled");
    $display("%12.3f ns  %0d calls taken before the core reset", $realtime, calls_seen);
    read_case("run_b");

    // A request raised just before the pin falls is first seen on a cfg_clk
    // edge after it, so it is pending across the reset and cannot be
    // acknowledged before the reset ends. It sets ENABLE, which the reset
    // clears, so reading ENABLE back shows that it was performed after the
    // reset.
    host_align();
    wait_ack(1'b0, "before the core reset");
    cfg_we    = 1'b1;
    cfg_addr  = ADDR_CONTROL;
    cfg_wdata = ENABLE;
    cfg_req   = 1'b1;
    @(negedge core_clk);
    core_rst_n   = 1'b0;
    stream_abort = 1'b1;
    repeat (5) @(negedge core_clk);
    expected_calls.delete();
    calls_seen = 0;
    call_clock.delete();
    call_time.delete();
    framing_reset();
    no_call_allowed = 1'b1;
    call_hold       = 1'b0;
    repeat (RESET_CLOCKS - 5) @(negedge core_clk);
    if (cfg_ack) miss("cfg_ack high during the core reset");

    // The first beat is offered in the first core clock after the reset.
    core_rst_n   = 1'b1;
    stream_abort = 1'b0;
    beats_before = beats_taken;
    stream_case();

    @(negedge cfg_clk);
    wait_ack(1'b1, "request pending across the core reset");
    cfg_req = 1'b0;
    wait_ack(1'b0, "request pending across the core reset");
    check_reg(ADDR_CONTROL, ALL_BITS, ENABLE, "CONTROL set by the request pending across the core reset");

    // No call can be due before three frames of run_b are in.
    while (beats_taken - beats_before < 3 * FRAME_BEATS) @(negedge core_clk);
    no_call_allowed = 1'b0;
    wait_for_calls(expected_calls.size(), "run_b after the core reset");
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // cfg_reset: register-port reset in mid-request under traffic
  // ---------------------------------------------------------------------------

  task automatic test_cfg_reset();
    int reset_point;
    read_case("workload");
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    check_reg(ADDR_ID, ALL_BITS, ID_VALUE, "ID");
    reset_point = (ack_rise_clocks > 4) ? ack_rise_clocks - 2 : 2;
    $display("%12.3f ns  request to acknowledge: %0d cfg clocks, reset after %0d", $realtime, ack_rise_clocks, reset_point);
    stream_case();

    // set WINDOW_ERROR with a refused write
    wait_for_calls(40, "before the cfg reset");
    reg_write(window_address(WEIGHT_WINDOW, 0, 1'b0), ~memory_weights[0][31:0]);
    check_reg(ADDR_STATUS, WINDOW_ERROR | RUN_OPEN | STAGED, WINDOW_ERROR | RUN_OPEN, "STATUS after a refused write");

    // Clear it with a write that the reset interrupts. Two clocks before
    // the acknowledge is due, the acknowledge is already in the cfg_clk
    // synchronizer, so the core has performed the write.
    host_align();
    wait_ack(1'b0, "before the cfg reset");
    cfg_we    = 1'b1;
    cfg_addr  = ADDR_STATUS;
    cfg_wdata = WINDOW_ERROR;
    cfg_req   = 1'b1;
    repeat (reset_point) @(negedge cfg_clk);
    if (cfg_ack) miss("cfg_ack already high where the cfg reset was due");
    cfg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (6) @(negedge cfg_clk);
    if (cfg_ack || cfg_rdata != 32'h0) miss("cfg_ack or cfg_rdata set at the end of the cfg reset");

    // access in the first cfg clock after the reset
    cfg_rst_n      = 1'b1;
    host_edge_time = $realtime;
    check_reg(ADDR_STATUS, WINDOW_ERROR | RUN_OPEN | STAGED, RUN_OPEN, "STATUS read first after the cfg reset");
    check_reg(ADDR_ID, ALL_BITS, ID_VALUE, "ID after the cfg reset");
    check_reg(ADDR_CONTROL, ALL_BITS, ENABLE, "CONTROL after the cfg reset");
    wait_for_calls(expected_calls.size(), "workload across the cfg reset");
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // window: refused window writes and a weight switch between batches
  // ---------------------------------------------------------------------------

  task automatic test_window();
    logic [64:0] workload_beats[$];
    int          calls_at_clear;
    int          calls_kept;
    int          batch_end;
    read_case("workload");
    workload_beats = case_beats;
    load_memories();
    check_reg(ADDR_STATUS, ALL_BITS, 32'h0, "STATUS after loading");

    // high half with no stage
    reg_write(window_address(WEIGHT_WINDOW, 3, 1'b1), ~memory_weights[3][63:32]);
    check_reg(ADDR_STATUS, ALL_BITS, WINDOW_ERROR, "high half with no stage");

    // WINDOW_ERROR clears on a one only
    reg_write(ADDR_STATUS, 32'h0);
    check_reg(ADDR_STATUS, ALL_BITS, WINDOW_ERROR, "STATUS after writing 0");
    reg_write(ADDR_STATUS, ~WINDOW_ERROR);
    check_reg(ADDR_STATUS, ALL_BITS, WINDOW_ERROR, "STATUS after writing ones but bit 8");
    reg_write(ADDR_STATUS, WINDOW_ERROR);
    check_reg(ADDR_STATUS, ALL_BITS, 32'h0, "STATUS after clearing WINDOW_ERROR");

    // high half for another word or memory keeps the stage
    reg_write(window_address(WEIGHT_WINDOW, 10, 1'b0), memory_weights[10][31:0]);
    check_reg(ADDR_STATUS, ALL_BITS, STAGED, "low half staged");
    reg_write(window_address(WEIGHT_WINDOW, 11, 1'b1), ~memory_weights[11][63:32]);
    check_reg(ADDR_STATUS, ALL_BITS, STAGED | WINDOW_ERROR, "high half for another word");
    reg_write(window_address(PARAM_WINDOW, 10, 1'b1), ~memory_params[10][63:32]);
    check_reg(ADDR_STATUS, ALL_BITS, STAGED | WINDOW_ERROR, "high half for another memory");
    reg_write(window_address(WEIGHT_WINDOW, 10, 1'b1), memory_weights[10][63:32]);
    check_reg(ADDR_STATUS, ALL_BITS, WINDOW_ERROR, "high half of the staged word");
    reg_write(ADDR_STATUS, WINDOW_ERROR);

    // a low half replaces the stage
    reg_write(window_address(WEIGHT_WINDOW, 20, 1'b0), ~memory_weights[20][31:0]);
    reg_write(window_address(PARAM_WINDOW, 20, 1'b0), ~memory_params[20][31:0]);
    reg_write(window_address(WEIGHT_WINDOW, 21, 1'b0), memory_weights[21][31:0]);
    reg_write(window_address(WEIGHT_WINDOW, 20, 1'b1), ~memory_weights[20][63:32]);
    reg_write(window_address(PARAM_WINDOW, 20, 1'b1), ~memory_params[20][63:32]);
    check_reg(ADDR_STATUS, ALL_BITS, STAGED | WINDOW_ERROR, "high halves of replaced stages");
    reg_write(window_address(WEIGHT_WINDOW, 21, 1'b1), memory_weights[21][63:32]);
    check_reg(ADDR_STATUS, ALL_BITS, WINDOW_ERROR, "high half of the last stage");
    reg_write(ADDR_STATUS, WINDOW_ERROR);

    // core reset between the halves
    reg_write(window_address(WEIGHT_WINDOW, 40, 1'b0), ~memory_weights[40][31:0]);
    reg_write(ADDR_CONTROL, ENABLE);
    reg_write(window_address(WEIGHT_WINDOW, 41, 1'b0), ~memory_weights[41][31:0]);
    check_reg(ADDR_STATUS, ALL_BITS, STAGED | WINDOW_ERROR, "low half refused while ENABLE");
    core_reset_pulse();
    check_reg(ADDR_STATUS,  ALL_BITS, 32'h0, "STATUS after the core reset");
    check_reg(ADDR_CONTROL, ALL_BITS, 32'h0, "CONTROL after the core reset");
    reg_write(window_address(WEIGHT_WINDOW, 40, 1'b1), memory_weights[40][63:32]);
    check_reg(ADDR_STATUS, ALL_BITS, WINDOW_ERROR, "high half after a core reset");
    reg_write(ADDR_STATUS, WINDOW_ERROR);

    // refused while ENABLE is set and while BUSY
    reg_write(ADDR_CONTROL, ENABLE);
    reg_write(window_address(WEIGHT_WINDOW, 50, 1'b0), ~memory_weights[50][31:0]);
    reg_write(window_address(WEIGHT_WINDOW, 50, 1'b1), ~memory_weights[50][63:32]);
    check_reg(ADDR_STATUS, ALL_BITS, WINDOW_ERROR, "window writes while ENABLE");
    reg_write(ADDR_STATUS, WINDOW_ERROR);
    stream_case();
    wait_status(BUSY, BUSY, 200, "BUSY after the stream starts");
    reg_write(window_address(PARAM_WINDOW, 60, 1'b0), ~memory_params[60][31:0]);
    reg_write(window_address(PARAM_WINDOW, 60, 1'b1), ~memory_params[60][63:32]);
    check_reg(ADDR_STATUS, STAGED | WINDOW_ERROR, WINDOW_ERROR, "window writes while ENABLE and BUSY");
    reg_write(ADDR_STATUS, WINDOW_ERROR);

    // Stop early in the fourth batch. Its remaining calls take hundreds of
    // clocks, so the window writes that follow meet BUSY with ENABLE clear.
    wait_for_calls(100, "before clearing ENABLE");
    reg_write(ADDR_CONTROL, 32'h0);
    calls_at_clear = calls_seen;
    reg_write(window_address(WEIGHT_WINDOW, 60, 1'b0), ~memory_weights[60][31:0]);
    reg_write(window_address(WEIGHT_WINDOW, 60, 1'b1), ~memory_weights[60][63:32]);
    check_reg(ADDR_STATUS, BUSY | STAGED | WINDOW_ERROR, BUSY | WINDOW_ERROR, "window writes while BUSY alone");
    reg_write(ADDR_STATUS, WINDOW_ERROR);
    wait_status(BUSY, 32'h0, 400, "BUSY after clearing ENABLE");
    repeat (400) @(negedge core_clk);
    calls_kept = calls_seen;
    batch_end  = (calls_at_clear + CALLS_PER_BATCH - 1) / CALLS_PER_BATCH * CALLS_PER_BATCH;
    if (calls_kept != batch_end && !(calls_at_clear % CALLS_PER_BATCH == 0 && calls_kept == batch_end + CALLS_PER_BATCH))
      miss($sformatf("%0d calls out after clearing ENABLE at call %0d, expected the batch to end at %0d",
                     calls_kept, calls_at_clear, batch_end));
    $display("%12.3f ns  ENABLE cleared at call %0d, engine stopped after call %0d (cycle %0d complete)",
             $realtime, calls_at_clear, calls_kept, expected_calls[calls_kept - 1][28:13]);
    no_call_allowed = 1'b1;

    // second weight set
    read_case("weights2");
    if (case_beats.size() != workload_beats.size()) miss("weights2 and workload differ in frame length");
    foreach (case_beats[i])
      if (i < workload_beats.size() && case_beats[i] != workload_beats[i]) begin
        miss($sformatf("weights2 and workload differ in beat %0d", i));
        break;
      end
    if (case_calls.size() != expected_calls.size()) miss("weights2 and workload differ in call count");
    load_memories();
    for (int i = calls_kept; i < case_calls.size() && i < expected_calls.size(); i++)
      expected_calls[i] = case_calls[i];
    check_reg(ADDR_STATUS, BUSY | STAGED | WINDOW_ERROR, 32'h0, "STATUS after the second load");
    no_call_allowed = 1'b0;
    reg_write(ADDR_CONTROL, ENABLE);
    wait_for_calls(expected_calls.size(), "workload with the weight switch");
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // margin: softmax segment boundaries, then exact rounding ties
  // ---------------------------------------------------------------------------

  task automatic test_margin();
    read_case("margin_sweep");
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    stream_case();
    wait_for_calls(expected_calls.size(), "margin_sweep");

    // second weight set
    reg_write(ADDR_CONTROL, 32'h0);
    wait_status(BUSY, 32'h0, 400, "BUSY after margin_sweep");
    read_case("rounding_ties");
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    stream_case();
    wait_for_calls(expected_calls.size(), "rounding_ties");
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: call port stalls and stream gaps
  // ---------------------------------------------------------------------------

  task automatic test_backpressure();
    int burst;
    ack_linger  = 1'b1;
    read_case("workload");
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    gap_percent  = 30;
    idle_junk    = 1'b1;
    cfg_junk     = 1'b1;
    ready_random = 1'b1;
    stream_case();

    // One stall long enough to back the stream up. The calls queued in the
    // meantime then leave on consecutive clocks.
    wait_for_calls(60, "before the long stall");
    call_hold = 1'b1;
    wait_stream_stopped("call_ready held low");
    ready_random = 1'b0;
    call_hold    = 1'b0;
    burst        = calls_seen;
    @(negedge core_clk);
    while (call_valid) @(negedge core_clk);
    burst = calls_seen - burst;
    $display("%12.3f ns  %0d calls left back to back after the stall", $realtime, burst);
    ready_random = 1'b1;
    wait_for_calls(expected_calls.size(), "workload with stalls");
    ready_random = 1'b0;
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // runner_up: quality against the runner-up distance d = 0 to 255
  // ---------------------------------------------------------------------------

  int runner_distance [logic [20:0]];
  int runner_quality [256];
  int runner_falls = 0;
  bit runner_on    = 1'b0;

  function automatic void runner_fall(input int d, input logic [31:0] word);
    runner_falls++;
    miss($sformatf("runner_up: quality falls as d grows, %0d at d = %0d and %0d at d = %0d (%s)",
                   runner_quality[d], d, runner_quality[d + 1], d + 1, call_text(word)));
  endfunction

  // Each call is judged against its neighbours in d as it arrives, so that
  // a fall is still reported when mismatches against the model's calls
  // stop the run early.
  function automatic void runner_take(input logic [31:0] word);
    int d;
    if (!runner_distance.exists(word[28:8])) begin
      miss($sformatf("runner_up: call %s has no d in the sweep", call_text(word)));
      return;
    end
    d = runner_distance[word[28:8]];
    if (runner_quality[d] >= 0) begin
      miss($sformatf("runner_up: second call for d = %0d: %s", d, call_text(word)));
      return;
    end
    runner_quality[d] = int'(word[7:2]);
    if (d > 0 && runner_quality[d - 1] > runner_quality[d]) runner_fall(d - 1, word);
    if (d < 255 && runner_quality[d + 1] >= 0 && runner_quality[d] > runner_quality[d + 1]) runner_fall(d, word);
  endfunction

  always @(posedge core_clk) begin : runner_monitor
    if (runner_on && call_valid && call_ready) runner_take(call_data);
  end

  task automatic test_runner_up();
    int count;
    int d;
    bit listed [256];
    read_case("runner_up_sweep");

    // d of the swept loser by cycle and cluster
    read_file({case_root, "/runner_up_sweep/distances.hex"}, count);
    if (count != 256) miss_fatal($sformatf("runner_up_sweep: %0d distances instead of 256", count));
    if (case_calls.size() != count) miss_fatal($sformatf("runner_up_sweep: %0d calls for %0d distances", case_calls.size(), count));
    for (int i = 1; i <= count; i++) begin
      if (file_words[i][67:29] != 39'h0) miss_fatal($sformatf("runner_up_sweep: distance word %0d is wider than 29 bits", i - 1));
      d = int'(file_words[i][7:0]);
      if (listed[d]) miss_fatal($sformatf("runner_up_sweep: d = %0d listed twice", d));
      listed[d] = 1'b1;
      runner_distance[file_words[i][28:8]] = d;
    end
    foreach (runner_quality[i]) runner_quality[i] = -1;

    runner_on = 1'b1;
    load_memories();
    reg_write(ADDR_CONTROL, ENABLE);
    stream_case();
    wait_for_calls(expected_calls.size(), "runner_up_sweep");
    runner_on = 1'b0;

    foreach (runner_quality[i])
      if (runner_quality[i] < 0) miss($sformatf("runner_up: no call for d = %0d", i));
    $display("%12.3f ns  runner_up: quality %0d at d = 0, %0d at d = 255, %0d falls as d grows",
             $realtime, runner_quality[0], runner_quality[255], runner_falls);
    finish_checks();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int test_number = 0;
  bit test_done   = 1'b0;

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("%12.3f ns  test %s", $realtime, test_name);

    // Both resets fall just after the start, so that the reset synchronizers
    // see an edge whatever state the flops start in.
    #(1.0);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    cfg_monitor_on = 1'b1;
    call_hold      = 1'b0;
    last_progress  = core_cycle;

    case (test_name)
      "workload":     test_number = 1;
      "idle":         test_number = 2;
      "quarter":      test_number = 3;
      "sparse":       test_number = 4;
      "framing":      test_number = 5;
      "core_reset":   test_number = 6;
      "cfg_reset":    test_number = 7;
      "window":       test_number = 8;
      "margin":       test_number = 9;
      "backpressure": test_number = 10;
      "runner_up":    test_number = 11;
      default:        miss_fatal($sformatf("unknown test %s", test_name));
    endcase
    wait (test_done);
    $display("%12.3f ns  %0d core clocks", $realtime, core_cycle);
    end_run();
  end

  // Each test runs in a process of its own to keep the simulator's code
  // for each process small.
  initial begin wait (test_number == 1);  test_workload();     test_done = 1'b1; end
  initial begin wait (test_number == 2);  test_idle();         test_done = 1'b1; end
  initial begin wait (test_number == 3);  test_quarter();      test_done = 1'b1; end
  initial begin wait (test_number == 4);  test_sparse();       test_done = 1'b1; end
  initial begin wait (test_number == 5);  test_framing();      test_done = 1'b1; end
  initial begin wait (test_number == 6);  test_core_reset();   test_done = 1'b1; end
  initial begin wait (test_number == 7);  test_cfg_reset();    test_done = 1'b1; end
  initial begin wait (test_number == 8);  test_window();       test_done = 1'b1; end
  initial begin wait (test_number == 9);  test_margin();       test_done = 1'b1; end
  initial begin wait (test_number == 10); test_backpressure(); test_done = 1'b1; end
  initial begin wait (test_number == 11); test_runner_up();    test_done = 1'b1; end

endmodule
