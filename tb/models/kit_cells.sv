// Behavioural models of the kit cells that the RTL instantiates
`timescale 1ns/1ps

module AND2x2_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule
