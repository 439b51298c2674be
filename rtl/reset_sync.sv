// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst_logic
);

  logic released;
  logic rst_early;
  logic rst_late;

  // Synchronize the raw reset
  sync_cell #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (released)
  );

  assign rst_early = ~released;

  // Delay the logic reset by one cycle
  always_ff @(posedge clk) begin
    rst_late <= rst_early;
  end

  // Close the ports one edge before the logic enters reset
  assign rst_port  = rst_early | rst_late;
  assign rst_logic = rst_late;

endmodule
