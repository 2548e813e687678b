module ioca (clk, d, q);
 input clk;
 input d;
 output [7:0] q;

 wire chain1;
 wire chain2;
 wire chain3;
 wire chain4;
 wire chain5;
 wire chain6;
 wire chain7;
 wire chain8;
 wire chain9;
 wire chain10;
 wire chain11;
 wire chain12;
 wire chain13;
 wire chain14;
 wire chain15;
 wire chain16;
 wire chain17;
 wire chain18;
 wire chain19;
 wire chain20;
 wire chain21;
 wire chain22;
 wire chain23;
 wire chain24;
 wire chain25;
 wire chain26;
 wire chain27;
 wire chain28;
 wire chain29;
 wire chain30;
 wire chain31;
 wire chain32;
 wire chain33;
 wire chain34;
 wire chain35;
 wire chain36;
 wire chain37;
 wire chain38;
 wire chain39;
 wire chain40;

 BUFx2_ASAP7_75t_R delay1 (.A(clk),
    .Y(chain1));
 BUFx2_ASAP7_75t_R delay2 (.A(chain1),
    .Y(chain2));
 BUFx2_ASAP7_75t_R delay3 (.A(chain2),
    .Y(chain3));
 BUFx2_ASAP7_75t_R delay4 (.A(chain3),
    .Y(chain4));
 BUFx2_ASAP7_75t_R delay5 (.A(chain4),
    .Y(chain5));
 BUFx2_ASAP7_75t_R delay6 (.A(chain5),
    .Y(chain6));
 BUFx2_ASAP7_75t_R delay7 (.A(chain6),
    .Y(chain7));
 BUFx2_ASAP7_75t_R delay8 (.A(chain7),
    .Y(chain8));
 BUFx2_ASAP7_75t_R delay9 (.A(chain8),
    .Y(chain9));
 BUFx2_ASAP7_75t_R delay10 (.A(chain9),
    .Y(chain10));
 BUFx2_ASAP7_75t_R delay11 (.A(chain10),
    .Y(chain11));
 BUFx2_ASAP7_75t_R delay12 (.A(chain11),
    .Y(chain12));
 BUFx2_ASAP7_75t_R delay13 (.A(chain12),
    .Y(chain13));
 BUFx2_ASAP7_75t_R delay14 (.A(chain13),
    .Y(chain14));
 BUFx2_ASAP7_75t_R delay15 (.A(chain14),
    .Y(chain15));
 BUFx2_ASAP7_75t_R delay16 (.A(chain15),
    .Y(chain16));
 BUFx2_ASAP7_75t_R delay17 (.A(chain16),
    .Y(chain17));
 BUFx2_ASAP7_75t_R delay18 (.A(chain17),
    .Y(chain18));
 BUFx2_ASAP7_75t_R delay19 (.A(chain18),
    .Y(chain19));
 BUFx2_ASAP7_75t_R delay20 (.A(chain19),
    .Y(chain20));
 BUFx2_ASAP7_75t_R delay21 (.A(chain20),
    .Y(chain21));
 BUFx2_ASAP7_75t_R delay22 (.A(chain21),
    .Y(chain22));
 BUFx2_ASAP7_75t_R delay23 (.A(chain22),
    .Y(chain23));
 BUFx2_ASAP7_75t_R delay24 (.A(chain23),
    .Y(chain24));
 BUFx2_ASAP7_75t_R delay25 (.A(chain24),
    .Y(chain25));
 BUFx2_ASAP7_75t_R delay26 (.A(chain25),
    .Y(chain26));
 BUFx2_ASAP7_75t_R delay27 (.A(chain26),
    .Y(chain27));
 BUFx2_ASAP7_75t_R delay28 (.A(chain27),
    .Y(chain28));
 BUFx2_ASAP7_75t_R delay29 (.A(chain28),
    .Y(chain29));
 BUFx2_ASAP7_75t_R delay30 (.A(chain29),
    .Y(chain30));
 BUFx2_ASAP7_75t_R delay31 (.A(chain30),
    .Y(chain31));
 BUFx2_ASAP7_75t_R delay32 (.A(chain31),
    .Y(chain32));
 BUFx2_ASAP7_75t_R delay33 (.A(chain32),
    .Y(chain33));
 BUFx2_ASAP7_75t_R delay34 (.A(chain33),
    .Y(chain34));
 BUFx2_ASAP7_75t_R delay35 (.A(chain34),
    .Y(chain35));
 BUFx2_ASAP7_75t_R delay36 (.A(chain35),
    .Y(chain36));
 BUFx2_ASAP7_75t_R delay37 (.A(chain36),
    .Y(chain37));
 BUFx2_ASAP7_75t_R delay38 (.A(chain37),
    .Y(chain38));
 BUFx2_ASAP7_75t_R delay39 (.A(chain38),
    .Y(chain39));
 BUFx2_ASAP7_75t_R delay40 (.A(chain39),
    .Y(chain40));
 DFFHQNx1_ASAP7_75t_R flop0 (.CLK(chain40),
    .D(d),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R flop1 (.CLK(chain40),
    .D(d),
    .QN(q[1]));
 DFFHQNx1_ASAP7_75t_R flop2 (.CLK(chain40),
    .D(d),
    .QN(q[2]));
 DFFHQNx1_ASAP7_75t_R flop3 (.CLK(chain40),
    .D(d),
    .QN(q[3]));
 DFFHQNx1_ASAP7_75t_R flop4 (.CLK(clk),
    .D(d),
    .QN(q[4]));
 DFFHQNx1_ASAP7_75t_R flop5 (.CLK(clk),
    .D(d),
    .QN(q[5]));
 DFFHQNx1_ASAP7_75t_R flop6 (.CLK(clk),
    .D(d),
    .QN(q[6]));
 DFFHQNx1_ASAP7_75t_R flop7 (.CLK(clk),
    .D(d),
    .QN(q[7]));
endmodule
