// Planted netlists of the added-cell report: a hold cell and a port buffer
module idr_top (a, y);
  input a;
  output y;
  wire n0, n1, n2;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(n0));
  INVx1_ASAP7_75t_R _001_ (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R _002_ (.A(n2), .Y(y));
endmodule
