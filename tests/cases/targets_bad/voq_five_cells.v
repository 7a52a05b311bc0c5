// Five cells, counted 65,000 times over as a block of 325,000 cells.
module voq_five_cells (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1, n2, n3, n4;
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_inverter (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(n4));
  BUFx2_ASAP7_75t_L u_output (.A(n4), .Y(y));
endmodule
