// Netlist with LVT XOR only, which is timed at both corners
module untimed_case (input a, input b, output z);
  XOR2x2_ASAP7_75t_L u_xor_low (.A(a), .B(b), .Y(z));
endmodule
