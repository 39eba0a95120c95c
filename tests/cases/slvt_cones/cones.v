module cones (clk,
    a,
    b,
    sym_data);
 input clk;
 input a;
 input b;
 output [1:0] sym_data;

 wire n1;
 wire n2;
 wire \u_eval.rel[2] ;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire q_word;
 wire q_error;
 wire q_best;
 wire q_total;
 wire q_spare;

 NAND2xp5_ASAP7_75t_SL _101_ (.A(a),
    .B(b),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R \u_gearbox.word[12]$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(q_word));
 INVx1_ASAP7_75t_R _102_ (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L rebuffer7 (.A(n2),
    .Y(\u_eval.rel[2] ));
 DFFHQNx1_ASAP7_75t_R \g_slot[1].u_eval.error_rel[3]$_DFF_P_  (.CLK(clk),
    .D(\u_eval.rel[2] ),
    .QN(q_error));
 INVx1_ASAP7_75t_SL _103_ (.A(q_error),
    .Y(n4));
 DFFHQNx1_ASAP7_75t_L \u_select.best[0]$_SDFF_PP0_  (.CLK(clk),
    .D(n4),
    .QN(q_best));
 DFFHQNx1_ASAP7_75t_R \u_count.total[2]$_DFFE_PP_  (.CLK(clk),
    .D(n4),
    .QN(q_total));
 BUFx2_ASAP7_75t_R _104_ (.A(n4),
    .Y(sym_data[1]));
 INVx1_ASAP7_75t_SL _105_ (.A(q_best),
    .Y(n5));
 BUFx2_ASAP7_75t_R _107_ (.A(n5),
    .Y(n7));
 INVx1_ASAP7_75t_SL _106_ (.A(q_total),
    .Y(n6));
 DFFHQNx1_ASAP7_75t_SL \u_gearbox.word[13]$_DFF_P_  (.CLK(clk),
    .D(q_word),
    .QN(q_spare));
 TAPCELL_ASAP7_75t_SL PHY_1 ();
 assign sym_data[0] = n7;
endmodule
