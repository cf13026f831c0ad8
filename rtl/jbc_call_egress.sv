// ============================================================================
// jbc_call_egress.sv
// Call FIFO and registered valid/ready call port
// ============================================================================

module jbc_call_egress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_call,
  output logic [4:0]  occupancy,
  output logic        call_valid,
  input  logic        call_ready,
  output logic [31:0] call_data,
  output logic        sent
);

  localparam int DEPTH = 16;

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  stored_count;
  logic [31:0] entry [DEPTH];

  // Entries carry data only and have no reset, reset just opens their gates
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    jbc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid & (write_pointer == 4'(index))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_call;
    end

    assign entry[index] = word;
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  // call_ready reaches only the output and skid registers and sent. The
  // FIFO side moves a word out only while the skid register is empty, which
  // is decided from flops.
  logic        fetch;
  logic [31:0] fetched_call;
  logic        output_load;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        call_valid_q;
  logic [31:0] call_data_q;
  logic        output_clk;
  logic        skid_clk;

  assign fetch        = (stored_count != 5'd0) & !skid_valid;
  assign fetched_call = entry[read_pointer];
  assign output_load  = !call_valid_q | call_ready;

  jbc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((output_load & (skid_valid | fetch)) | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      call_data_q <= '0;
    end else begin
      call_data_q <= skid_valid ? skid_data : fetched_call;
    end
  end

  jbc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((!output_load & fetch) | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fetched_call;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      call_valid_q <= 1'b0;
      skid_valid   <= 1'b0;
      sent         <= 1'b0;
    end else begin
      if (output_load) begin
        call_valid_q <= skid_valid | fetch;
        skid_valid   <= 1'b0;
      end else if (fetch) begin
        skid_valid <= 1'b1;
      end
      sent <= call_valid_q & call_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  // Occupancy drops on the clock after sent, so it never reads low
  logic count_clk;

  jbc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (in_valid | fetch | sent | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(in_valid);
      read_pointer  <= read_pointer + 4'(fetch);
      stored_count  <= stored_count + 5'(in_valid) - 5'(fetch);
      occupancy     <= occupancy + 5'(in_valid) - 5'(sent);
    end
  end

  assign call_valid = call_valid_q;
  assign call_data  = call_data_q;

endmodule
