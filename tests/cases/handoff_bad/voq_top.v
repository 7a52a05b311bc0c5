module voq_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire d_buffered;
 wire q_inverted;

 BUFx2_ASAP7_75t_R input1 (.A(d),
    .Y(d_buffered));
 DFFHQNx1_ASAP7_75t_R held (.CLK(clk),
    .D(d_buffered),
    .QN(q_inverted));
 INVx1_ASAP7_75t_R output1 (.A(q_inverted),
    .Y(q));
endmodule
