// =============================================================================
// cell_models.v : behavioural ASAP7 clock gate and flop cells
// =============================================================================

// Flops update through non-blocking assignments, so a zero-delay clock tree
// cannot let one flop see its neighbour's new value on the same edge.

// Clock gates: the enable latch is open while CLK is low
`define JBC_ICG(NAME) \
module NAME (input CLK, input ENA, input SE, output GCLK); \
  reg open; \
  always_latch if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

// Rising-edge flops, output inverted
`define JBC_DFFHQN(NAME) \
module NAME (input CLK, input D, output reg QN); \
  always @(posedge CLK) QN <= !D; \
endmodule

// Rising-edge scan flops, output inverted in both modes
`define JBC_SDFH(NAME) \
module NAME (input CLK, input D, input SE, input SI, output reg QN); \
  always @(posedge CLK) QN <= !(SE ? SI : D); \
endmodule

// Asynchronous reset and set, both active low
`define JBC_DFFASRHQN(NAME) \
module NAME (input CLK, input D, input RESETN, input SETN, output reg QN); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= 1'b1; \
    else if (!SETN) QN <= 1'b0; \
    else QN <= !D; \
endmodule

`JBC_ICG(ICGx1_ASAP7_75t_L)
`JBC_ICG(ICGx2_ASAP7_75t_L)
`JBC_ICG(ICGx3_ASAP7_75t_L)
`JBC_ICG(ICGx4_ASAP7_75t_L)
`JBC_ICG(ICGx5_ASAP7_75t_L)
`JBC_ICG(ICGx1_ASAP7_75t_SL)
`JBC_ICG(ICGx2_ASAP7_75t_SL)
`JBC_ICG(ICGx3_ASAP7_75t_SL)
`JBC_ICG(ICGx4_ASAP7_75t_SL)
`JBC_ICG(ICGx5_ASAP7_75t_SL)
`JBC_ICG(ICGx1_ASAP7_75t_R)
`JBC_ICG(ICGx2_ASAP7_75t_R)
`JBC_ICG(ICGx3_ASAP7_75t_R)
`JBC_ICG(ICGx4_ASAP7_75t_R)
`JBC_ICG(ICGx5_ASAP7_75t_R)

`JBC_DFFHQN(DFFHQNx1_ASAP7_75t_L)
`JBC_DFFHQN(DFFHQNx2_ASAP7_75t_L)
`JBC_DFFHQN(DFFHQNx3_ASAP7_75t_L)
`JBC_DFFHQN(DFFHQNx1_ASAP7_75t_SL)
`JBC_DFFHQN(DFFHQNx2_ASAP7_75t_SL)
`JBC_DFFHQN(DFFHQNx3_ASAP7_75t_SL)
`JBC_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`JBC_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`JBC_DFFHQN(DFFHQNx3_ASAP7_75t_R)

`JBC_SDFH(SDFHx1_ASAP7_75t_L)
`JBC_SDFH(SDFHx2_ASAP7_75t_L)
`JBC_SDFH(SDFHx3_ASAP7_75t_L)
`JBC_SDFH(SDFHx4_ASAP7_75t_L)
`JBC_SDFH(SDFHx1_ASAP7_75t_SL)
`JBC_SDFH(SDFHx2_ASAP7_75t_SL)
`JBC_SDFH(SDFHx3_ASAP7_75t_SL)
`JBC_SDFH(SDFHx4_ASAP7_75t_SL)
`JBC_SDFH(SDFHx1_ASAP7_75t_R)
`JBC_SDFH(SDFHx2_ASAP7_75t_R)
`JBC_SDFH(SDFHx3_ASAP7_75t_R)
`JBC_SDFH(SDFHx4_ASAP7_75t_R)

`JBC_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_L)
`JBC_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_SL)
`JBC_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_R)

`undef JBC_ICG
`undef JBC_DFFHQN
`undef JBC_SDFH
`undef JBC_DFFASRHQN
