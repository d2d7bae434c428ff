// The two kit cells of the RTL, for Verilator runs of the bench
//
// With the kit's table-based flop model, both flops of reset_sync take their
// new values at the first edge after the release in Verilator. These plain
// models keep them one edge apart, as the simulator and the cells do.
`timescale 1ns/1ps

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
  logic stored;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      stored <= 1'b1;
    else if (!RESETN)
      stored <= 1'b0;
    else
      stored <= D;

  // set and reset act as levels, also before the first edge
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : !stored;
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
