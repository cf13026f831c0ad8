// ============================================================================
// jbc_isolation.sv
// Operand isolation, zero while disabled
// ============================================================================

module jbc_isolation #(
  parameter int WIDTH = 8
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = enable ? data_in : '0;

endmodule
