// Models of the kit's OR cells that the tap RTL instantiates, for Icarus
// Four-state, as the cells' Liberty functions: an X on an input reaches the
// output unless another input is 1.

module OR3x1_ASAP7_75t_R (Y, A, B, C);
  output Y;
  input A;
  input B;
  input C;

  assign Y = A | B | C;

endmodule

module OR2x2_ASAP7_75t_R (Y, A, B);
  output Y;
  input A;
  input B;

  assign Y = A | B;

endmodule
