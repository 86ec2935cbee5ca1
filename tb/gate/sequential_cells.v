// ASAP7 sequential cells for zero-delay gate simulation

// The kit's models update their outputs as gate events, in the same time step as the clock tree's buffers,
// so a flop whose clock passes one more buffer or a clock gate can sample its neighbour's new value. These
// models update on the nonblocking region instead, after the whole tree has switched. A clock that is
// unknown at an edge makes the state unknown wherever the new value differs from the old one.

`timescale 1ns/1ps

// Scan flop, QN output
`define BMU_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  reg state_n; \
  reg clock_last; \
  wire next_n = !(SE ? SI : D); \
  assign QN = state_n; \
  initial clock_last = 1'bx; \
  always @(CLK) begin \
    if (clock_last === 1'b0 && CLK === 1'b1) \
      state_n <= next_n; \
    else if (clock_last !== 1'b1 && CLK !== 1'b0 && clock_last !== CLK) \
      state_n <= (state_n === next_n) ? state_n : 1'bx; \
    clock_last = CLK; \
  end \
endmodule

// Flop, QN output
`define BMU_PLAIN_FLOP(name) \
module name (QN, D, CLK); \
  output QN; \
  input D, CLK; \
  reg state_n; \
  reg clock_last; \
  assign QN = state_n; \
  initial clock_last = 1'bx; \
  always @(CLK) begin \
    if (clock_last === 1'b0 && CLK === 1'b1) \
      state_n <= !D; \
    else if (clock_last !== 1'b1 && CLK !== 1'b0 && clock_last !== CLK) \
      state_n <= (state_n === !D) ? state_n : 1'bx; \
    clock_last = CLK; \
  end \
endmodule

// Flop with asynchronous reset and set, QN output
`define BMU_RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output QN; \
  input D, RESETN, SETN, CLK; \
  reg state_n; \
  reg clock_last; \
  assign QN = state_n; \
  initial clock_last = 1'bx; \
  always @(CLK or RESETN or SETN) begin \
    if (RESETN === 1'b0 && SETN === 1'b1) \
      state_n <= 1'b1; \
    else if (SETN === 1'b0 && RESETN === 1'b1) \
      state_n <= 1'b0; \
    else if (RESETN !== 1'b1 || SETN !== 1'b1) \
      state_n <= 1'bx; \
    else if (clock_last === 1'b0 && CLK === 1'b1) \
      state_n <= !D; \
    else if (clock_last !== 1'b1 && CLK !== 1'b0 && clock_last !== CLK) \
      state_n <= (state_n === !D) ? state_n : 1'bx; \
    clock_last = CLK; \
  end \
endmodule

// Clock gate with a latch open while the clock is low
`define BMU_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) \
      open <= ENA | SE; \
    else if (CLK !== 1'b1 && open !== (ENA | SE)) \
      open <= 1'bx; \
  end \
  assign GCLK = CLK & open; \
endmodule

// Latch open while the clock is low
`define BMU_LOW_LATCH(name) \
module name (Q, D, CLK); \
  output Q; \
  input D, CLK; \
  reg state; \
  assign Q = state; \
  always @(CLK or D) begin \
    if (CLK === 1'b0) \
      state <= D; \
    else if (CLK !== 1'b1 && state !== D) \
      state <= 1'bx; \
  end \
endmodule

// Every drive strength that the flow can pick
// The scripts map the netlist's LVT and SLVT cells to these RVT names, as they do for the kit's models.
`BMU_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`BMU_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`BMU_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`BMU_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`BMU_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`BMU_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`BMU_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`BMU_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`BMU_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`BMU_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`BMU_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`BMU_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`BMU_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`BMU_LOW_LATCH(DLLx1_ASAP7_75t_R)
`BMU_LOW_LATCH(DLLx2_ASAP7_75t_R)
`BMU_LOW_LATCH(DLLx3_ASAP7_75t_R)
