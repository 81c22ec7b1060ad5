// Planted netlists of the added-cell report: a cell of no known cause
module idr_top (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_R _001_ (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R extra7 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R _002_ (.A(n2), .Y(y));
endmodule
