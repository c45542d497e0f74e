module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  reg state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

module DFFLQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  reg state;
  always @(negedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module MAJx2_ASAP7_75t_R (output Y, input A, input B, input C);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule

module OR3x1_ASAP7_75t_R (output Y, input A, input B, input C);
  assign Y = A | B | C;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
