module crowded (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R g1 (.A(a), .Y(y));
endmodule
