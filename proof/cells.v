// KIT CELLS
// The clock gate stays a box, and the model script turns every flop behind it into a flop with an enable.
(* blackbox *)
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
endmodule

module AO22x1_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = !A;
endmodule

// MACROS
(* blackbox *)
module fakeram_256x64(output reg [63:0] rd_out, input wire [7:0] addr_in, input wire we_in, input wire [63:0] wd_in,
                      input wire clk, input wire ce_in);
endmodule
