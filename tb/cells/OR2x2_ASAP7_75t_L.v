// simulation view of the kit's two-input or for the project's own runs
module OR2x2_ASAP7_75t_L (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A | B;

endmodule
