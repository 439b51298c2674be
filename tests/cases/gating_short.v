module gating_short (clk, enable, scan_en, data, result);
 input clk;
 input enable;
 input scan_en;
 input [4:0] data;
 output [4:0] result;

 wire gated_clk;
 wire buffered_clk;

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(buffered_clk));
 SDFHx1_ASAP7_75t_R flop_0 (.CLK(gated_clk), .D(data[0]), .SE(scan_en), .SI(1'b0), .QN(result[0]));
 SDFHx1_ASAP7_75t_R flop_1 (.CLK(gated_clk), .D(data[1]), .SE(scan_en), .SI(result[0]), .QN(result[1]));
 SDFHx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(data[2]), .SE(scan_en), .SI(result[1]), .QN(result[2]));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(buffered_clk), .D(data[3]), .SE(scan_en), .SI(result[2]), .QN(result[3]));
 SDFHx1_ASAP7_75t_R flop_4 (.CLK(buffered_clk), .D(data[4]), .SE(scan_en), .SI(result[3]), .QN(result[4]));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
