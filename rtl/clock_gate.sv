// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable | force_on),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
