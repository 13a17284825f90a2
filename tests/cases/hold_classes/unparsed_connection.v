module rf_bank (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;

 HB1xp67_ASAP7_75t_R hold1 (.A(d + 1),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk),
    .D(n1),
    .QN(q));
endmodule
