// ---------------------------------------------------------------------------
// sram_stubs.v  SRAM macro stubs for scan simulation
// ---------------------------------------------------------------------------
// Port lists follow the kit models in sky130_sram_macros/verilog. The read
// ports drive unknown values, so any path from a macro into a chain shows
// up as an unknown scan_out bit.
`timescale 1ns / 1ps
`default_nettype none

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  assign dout0 = 32'bx;
  assign dout1 = 32'bx;
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  assign dout0 = 32'bx;
  assign dout1 = 32'bx;
endmodule

`default_nettype wire
