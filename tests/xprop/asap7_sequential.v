// ==========================================================================
// asap7_sequential.v  -  zero-delay stand-ins for kit sequential cells
// ==========================================================================

// The kit models update their UDP flops in the active region, so behind a
// zero-delay clock tree a flop on a deeper branch samples data that a flop on
// a shallower branch has already changed. These stand-ins update through
// nonblocking assignments and keep the kit's pin names and functions.

`timescale 1ns/1ps

// ==========================================================================
// Cell bodies
// ==========================================================================

// A clock edge from or to X gives X unless the stored value would not change.
`define PWB_CAPTURE(state, value) \
  state <= (CLK === 1'b0 || CLK === 1'b1) ? (value) : ((state === (value)) ? state : 1'bx)

`define PWB_DFF_RISE_QN(cell) \
  module cell (QN, D, CLK); \
    output reg QN; input D, CLK; \
    always @(posedge CLK) `PWB_CAPTURE(QN, ~D); \
  endmodule

`define PWB_DFF_RISE_Q(cell) \
  module cell (Q, D, CLK); \
    output reg Q; input D, CLK; \
    always @(posedge CLK) `PWB_CAPTURE(Q, D); \
  endmodule

`define PWB_DFF_FALL_QN(cell) \
  module cell (QN, D, CLK); \
    output reg QN; input D, CLK; \
    always @(negedge CLK) `PWB_CAPTURE(QN, ~D); \
  endmodule

`define PWB_DFF_FALL_Q(cell) \
  module cell (Q, D, CLK); \
    output reg Q; input D, CLK; \
    always @(negedge CLK) `PWB_CAPTURE(Q, D); \
  endmodule

`define PWB_SDF_RISE(cell) \
  module cell (QN, D, SE, SI, CLK); \
    output reg QN; input D, SE, SI, CLK; \
    always @(posedge CLK) `PWB_CAPTURE(QN, ~(SE ? SI : D)); \
  endmodule

`define PWB_SDF_FALL(cell) \
  module cell (QN, D, SE, SI, CLK); \
    output reg QN; input D, SE, SI, CLK; \
    always @(negedge CLK) `PWB_CAPTURE(QN, ~(SE ? SI : D)); \
  endmodule

`define PWB_LATCH_HIGH(cell) \
  module cell (Q, D, CLK); \
    output reg Q; input D, CLK; \
    always @(CLK or D) if (CLK === 1'b1) Q <= D; else if (CLK !== 1'b0 && Q !== D) Q <= 1'bx; \
  endmodule

`define PWB_LATCH_LOW(cell) \
  module cell (Q, D, CLK); \
    output reg Q; input D, CLK; \
    always @(CLK or D) if (CLK === 1'b0) Q <= D; else if (CLK !== 1'b1 && Q !== D) Q <= 1'bx; \
  endmodule

`define PWB_ICG(cell) \
  module cell (GCLK, ENA, SE, CLK); \
    output GCLK; input ENA, SE, CLK; \
    reg open; \
    always @(CLK or ENA or SE) if (CLK === 1'b0) open <= ENA | SE; else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx; \
    assign GCLK = CLK & open; \
  endmodule

`define PWB_DFF_SET_RESET(cell) \
  module cell (QN, D, RESETN, SETN, CLK); \
    output reg QN; input D, RESETN, SETN, CLK; \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
      if (!SETN) QN <= 1'b0; else if (!RESETN) QN <= 1'b1; else `PWB_CAPTURE(QN, ~D); \
  endmodule


// ==========================================================================
// Flops
// ==========================================================================

`PWB_DFF_RISE_QN(DFFHQNx1_ASAP7_75t_R)
`PWB_DFF_RISE_QN(DFFHQNx2_ASAP7_75t_R)
`PWB_DFF_RISE_QN(DFFHQNx3_ASAP7_75t_R)
`PWB_DFF_RISE_QN(DFFHQNx1_ASAP7_75t_L)
`PWB_DFF_RISE_QN(DFFHQNx2_ASAP7_75t_L)
`PWB_DFF_RISE_QN(DFFHQNx3_ASAP7_75t_L)
`PWB_DFF_RISE_QN(DFFHQNx1_ASAP7_75t_SL)
`PWB_DFF_RISE_QN(DFFHQNx2_ASAP7_75t_SL)
`PWB_DFF_RISE_QN(DFFHQNx3_ASAP7_75t_SL)

`PWB_DFF_RISE_Q(DFFHQx4_ASAP7_75t_R)
`PWB_DFF_RISE_Q(DFFHQx4_ASAP7_75t_L)
`PWB_DFF_RISE_Q(DFFHQx4_ASAP7_75t_SL)

`PWB_DFF_FALL_QN(DFFLQNx1_ASAP7_75t_R)
`PWB_DFF_FALL_QN(DFFLQNx2_ASAP7_75t_R)
`PWB_DFF_FALL_QN(DFFLQNx3_ASAP7_75t_R)
`PWB_DFF_FALL_QN(DFFLQNx1_ASAP7_75t_L)
`PWB_DFF_FALL_QN(DFFLQNx2_ASAP7_75t_L)
`PWB_DFF_FALL_QN(DFFLQNx3_ASAP7_75t_L)
`PWB_DFF_FALL_QN(DFFLQNx1_ASAP7_75t_SL)
`PWB_DFF_FALL_QN(DFFLQNx2_ASAP7_75t_SL)
`PWB_DFF_FALL_QN(DFFLQNx3_ASAP7_75t_SL)

`PWB_DFF_FALL_Q(DFFLQx4_ASAP7_75t_R)
`PWB_DFF_FALL_Q(DFFLQx4_ASAP7_75t_L)
`PWB_DFF_FALL_Q(DFFLQx4_ASAP7_75t_SL)

`PWB_DFF_SET_RESET(DFFASRHQNx1_ASAP7_75t_R)
`PWB_DFF_SET_RESET(DFFASRHQNx1_ASAP7_75t_L)
`PWB_DFF_SET_RESET(DFFASRHQNx1_ASAP7_75t_SL)

// ==========================================================================
// Scan flops
// ==========================================================================

`PWB_SDF_RISE(SDFHx1_ASAP7_75t_R)
`PWB_SDF_RISE(SDFHx2_ASAP7_75t_R)
`PWB_SDF_RISE(SDFHx3_ASAP7_75t_R)
`PWB_SDF_RISE(SDFHx4_ASAP7_75t_R)
`PWB_SDF_RISE(SDFHx1_ASAP7_75t_L)
`PWB_SDF_RISE(SDFHx2_ASAP7_75t_L)
`PWB_SDF_RISE(SDFHx3_ASAP7_75t_L)
`PWB_SDF_RISE(SDFHx4_ASAP7_75t_L)
`PWB_SDF_RISE(SDFHx1_ASAP7_75t_SL)
`PWB_SDF_RISE(SDFHx2_ASAP7_75t_SL)
`PWB_SDF_RISE(SDFHx3_ASAP7_75t_SL)
`PWB_SDF_RISE(SDFHx4_ASAP7_75t_SL)

`PWB_SDF_FALL(SDFLx1_ASAP7_75t_R)
`PWB_SDF_FALL(SDFLx2_ASAP7_75t_R)
`PWB_SDF_FALL(SDFLx3_ASAP7_75t_R)
`PWB_SDF_FALL(SDFLx4_ASAP7_75t_R)
`PWB_SDF_FALL(SDFLx1_ASAP7_75t_L)
`PWB_SDF_FALL(SDFLx2_ASAP7_75t_L)
`PWB_SDF_FALL(SDFLx3_ASAP7_75t_L)
`PWB_SDF_FALL(SDFLx4_ASAP7_75t_L)
`PWB_SDF_FALL(SDFLx1_ASAP7_75t_SL)
`PWB_SDF_FALL(SDFLx2_ASAP7_75t_SL)
`PWB_SDF_FALL(SDFLx3_ASAP7_75t_SL)
`PWB_SDF_FALL(SDFLx4_ASAP7_75t_SL)

// ==========================================================================
// Latches
// ==========================================================================

`PWB_LATCH_HIGH(DHLx1_ASAP7_75t_R)
`PWB_LATCH_HIGH(DHLx2_ASAP7_75t_R)
`PWB_LATCH_HIGH(DHLx3_ASAP7_75t_R)
`PWB_LATCH_HIGH(DHLx1_ASAP7_75t_L)
`PWB_LATCH_HIGH(DHLx2_ASAP7_75t_L)
`PWB_LATCH_HIGH(DHLx3_ASAP7_75t_L)
`PWB_LATCH_HIGH(DHLx1_ASAP7_75t_SL)
`PWB_LATCH_HIGH(DHLx2_ASAP7_75t_SL)
`PWB_LATCH_HIGH(DHLx3_ASAP7_75t_SL)

`PWB_LATCH_LOW(DLLx1_ASAP7_75t_R)
`PWB_LATCH_LOW(DLLx2_ASAP7_75t_R)
`PWB_LATCH_LOW(DLLx3_ASAP7_75t_R)
`PWB_LATCH_LOW(DLLx1_ASAP7_75t_L)
`PWB_LATCH_LOW(DLLx2_ASAP7_75t_L)
`PWB_LATCH_LOW(DLLx3_ASAP7_75t_L)
`PWB_LATCH_LOW(DLLx1_ASAP7_75t_SL)
`PWB_LATCH_LOW(DLLx2_ASAP7_75t_SL)
`PWB_LATCH_LOW(DLLx3_ASAP7_75t_SL)

// ==========================================================================
// Clock gates
// ==========================================================================

`PWB_ICG(ICGx1_ASAP7_75t_R)
`PWB_ICG(ICGx2_ASAP7_75t_R)
`PWB_ICG(ICGx2p67DC_ASAP7_75t_R)
`PWB_ICG(ICGx3_ASAP7_75t_R)
`PWB_ICG(ICGx4DC_ASAP7_75t_R)
`PWB_ICG(ICGx4_ASAP7_75t_R)
`PWB_ICG(ICGx5_ASAP7_75t_R)
`PWB_ICG(ICGx5p33DC_ASAP7_75t_R)
`PWB_ICG(ICGx6p67DC_ASAP7_75t_R)
`PWB_ICG(ICGx8DC_ASAP7_75t_R)
`PWB_ICG(ICGx1_ASAP7_75t_L)
`PWB_ICG(ICGx2_ASAP7_75t_L)
`PWB_ICG(ICGx2p67DC_ASAP7_75t_L)
`PWB_ICG(ICGx3_ASAP7_75t_L)
`PWB_ICG(ICGx4DC_ASAP7_75t_L)
`PWB_ICG(ICGx4_ASAP7_75t_L)
`PWB_ICG(ICGx5_ASAP7_75t_L)
`PWB_ICG(ICGx5p33DC_ASAP7_75t_L)
`PWB_ICG(ICGx6p67DC_ASAP7_75t_L)
`PWB_ICG(ICGx8DC_ASAP7_75t_L)
`PWB_ICG(ICGx1_ASAP7_75t_SL)
`PWB_ICG(ICGx2_ASAP7_75t_SL)
`PWB_ICG(ICGx2p67DC_ASAP7_75t_SL)
`PWB_ICG(ICGx3_ASAP7_75t_SL)
`PWB_ICG(ICGx4DC_ASAP7_75t_SL)
`PWB_ICG(ICGx4_ASAP7_75t_SL)
`PWB_ICG(ICGx5_ASAP7_75t_SL)
`PWB_ICG(ICGx5p33DC_ASAP7_75t_SL)
`PWB_ICG(ICGx6p67DC_ASAP7_75t_SL)
`PWB_ICG(ICGx8DC_ASAP7_75t_SL)
