// Netlist with one RVT XOR, whose fast view has arcs the slow view lacks
module untimed_case (input a, input b, output y, output z);
  XOR2x2_ASAP7_75t_R u_xor (.A(a), .B(b), .Y(y));
  XOR2x2_ASAP7_75t_L u_xor_low (.A(a), .B(b), .Y(z));
endmodule
