// Grid drop fixture netlist

module oduxc (
  input core_clk,
  input d,
  output q
);

  wire [24:0] stage;
  wire [23:0] turned;

  assign stage[0] = d;
  assign q = stage[24];

  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(core_clk), .D(stage[0]), .QN(turned[0]));
  INVx2_ASAP7_75t_R u_turn0 (.A(turned[0]), .Y(stage[1]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(core_clk), .D(stage[1]), .QN(turned[1]));
  INVx2_ASAP7_75t_R u_turn1 (.A(turned[1]), .Y(stage[2]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(core_clk), .D(stage[2]), .QN(turned[2]));
  INVx2_ASAP7_75t_R u_turn2 (.A(turned[2]), .Y(stage[3]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(core_clk), .D(stage[3]), .QN(turned[3]));
  INVx2_ASAP7_75t_R u_turn3 (.A(turned[3]), .Y(stage[4]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(core_clk), .D(stage[4]), .QN(turned[4]));
  INVx2_ASAP7_75t_R u_turn4 (.A(turned[4]), .Y(stage[5]));
  DFFHQNx1_ASAP7_75t_R u_flop5 (.CLK(core_clk), .D(stage[5]), .QN(turned[5]));
  INVx2_ASAP7_75t_R u_turn5 (.A(turned[5]), .Y(stage[6]));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(core_clk), .D(stage[6]), .QN(turned[6]));
  INVx2_ASAP7_75t_R u_turn6 (.A(turned[6]), .Y(stage[7]));
  DFFHQNx1_ASAP7_75t_R u_flop7 (.CLK(core_clk), .D(stage[7]), .QN(turned[7]));
  INVx2_ASAP7_75t_R u_turn7 (.A(turned[7]), .Y(stage[8]));
  DFFHQNx1_ASAP7_75t_R u_flop8 (.CLK(core_clk), .D(stage[8]), .QN(turned[8]));
  INVx2_ASAP7_75t_R u_turn8 (.A(turned[8]), .Y(stage[9]));
  DFFHQNx1_ASAP7_75t_R u_flop9 (.CLK(core_clk), .D(stage[9]), .QN(turned[9]));
  INVx2_ASAP7_75t_R u_turn9 (.A(turned[9]), .Y(stage[10]));
  DFFHQNx1_ASAP7_75t_R u_flop10 (.CLK(core_clk), .D(stage[10]), .QN(turned[10]));
  INVx2_ASAP7_75t_R u_turn10 (.A(turned[10]), .Y(stage[11]));
  DFFHQNx1_ASAP7_75t_R u_flop11 (.CLK(core_clk), .D(stage[11]), .QN(turned[11]));
  INVx2_ASAP7_75t_R u_turn11 (.A(turned[11]), .Y(stage[12]));
  DFFHQNx1_ASAP7_75t_R u_flop12 (.CLK(core_clk), .D(stage[12]), .QN(turned[12]));
  INVx2_ASAP7_75t_R u_turn12 (.A(turned[12]), .Y(stage[13]));
  DFFHQNx1_ASAP7_75t_R u_flop13 (.CLK(core_clk), .D(stage[13]), .QN(turned[13]));
  INVx2_ASAP7_75t_R u_turn13 (.A(turned[13]), .Y(stage[14]));
  DFFHQNx1_ASAP7_75t_R u_flop14 (.CLK(core_clk), .D(stage[14]), .QN(turned[14]));
  INVx2_ASAP7_75t_R u_turn14 (.A(turned[14]), .Y(stage[15]));
  DFFHQNx1_ASAP7_75t_R u_flop15 (.CLK(core_clk), .D(stage[15]), .QN(turned[15]));
  INVx2_ASAP7_75t_R u_turn15 (.A(turned[15]), .Y(stage[16]));
  DFFHQNx1_ASAP7_75t_R u_flop16 (.CLK(core_clk), .D(stage[16]), .QN(turned[16]));
  INVx2_ASAP7_75t_R u_turn16 (.A(turned[16]), .Y(stage[17]));
  DFFHQNx1_ASAP7_75t_R u_flop17 (.CLK(core_clk), .D(stage[17]), .QN(turned[17]));
  INVx2_ASAP7_75t_R u_turn17 (.A(turned[17]), .Y(stage[18]));
  DFFHQNx1_ASAP7_75t_R u_flop18 (.CLK(core_clk), .D(stage[18]), .QN(turned[18]));
  INVx2_ASAP7_75t_R u_turn18 (.A(turned[18]), .Y(stage[19]));
  DFFHQNx1_ASAP7_75t_R u_flop19 (.CLK(core_clk), .D(stage[19]), .QN(turned[19]));
  INVx2_ASAP7_75t_R u_turn19 (.A(turned[19]), .Y(stage[20]));
  DFFHQNx1_ASAP7_75t_R u_flop20 (.CLK(core_clk), .D(stage[20]), .QN(turned[20]));
  INVx2_ASAP7_75t_R u_turn20 (.A(turned[20]), .Y(stage[21]));
  DFFHQNx1_ASAP7_75t_R u_flop21 (.CLK(core_clk), .D(stage[21]), .QN(turned[21]));
  INVx2_ASAP7_75t_R u_turn21 (.A(turned[21]), .Y(stage[22]));
  DFFHQNx1_ASAP7_75t_R u_flop22 (.CLK(core_clk), .D(stage[22]), .QN(turned[22]));
  INVx2_ASAP7_75t_R u_turn22 (.A(turned[22]), .Y(stage[23]));
  DFFHQNx1_ASAP7_75t_R u_flop23 (.CLK(core_clk), .D(stage[23]), .QN(turned[23]));
  INVx2_ASAP7_75t_R u_turn23 (.A(turned[23]), .Y(stage[24]));

endmodule
