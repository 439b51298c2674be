module slvt_heavy (a, b, y);
 input a;
 input b;
 output [5:0] y;

 INVx1_ASAP7_75t_R inverter_0 (.A(a), .Y(y[0]));
 INVx1_ASAP7_75t_SL inverter_1 (.A(b), .Y(y[1]));
 NAND2x1_ASAP7_75t_R nand_0 (.A(a), .B(b), .Y(y[2]));
 NAND2x1_ASAP7_75t_SL nand_1 (.A(a), .B(b), .Y(y[3]));
 BUFx2_ASAP7_75t_L buffer_0 (.A(a), .Y(y[4]));
 BUFx2_ASAP7_75t_SL buffer_1 (.A(b), .Y(y[5]));
 TAPCELL_ASAP7_75t_R tap_0 ();
 DECAPx2_ASAP7_75t_R decap_0 ();
 FILLER_ASAP7_75t_R fill_0 ();
endmodule
