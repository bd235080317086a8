// Two of three cells in SLVT, two of them with their connections on the next line
module top (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_SL u1
    (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u2
    (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(y));
endmodule
