// Best bank wrapper

module sram_128x64 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [63:0]  wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [63:0]  rd_data
);

  logic         request_clk;
  logic         write_clk;
  logic         output_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [6:0]   macro_addr;
  logic [63:0]  macro_wdata;
  logic [63:0]  macro_rdata;
  logic         read_due;

  // Gate the request and output registers
  clock_gate u_request_gate (
    .clk      (clk),
    .enable   (wr_en | rd_en),
    .force_on (rst),
    .test_en  (test_en),
    .gclk     (request_clk)
  );

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (wr_en),
    .force_on (rst),
    .test_en  (test_en),
    .gclk     (write_clk)
  );

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (read_due),
    .force_on (rst),
    .test_en  (test_en),
    .gclk     (output_clk)
  );

  // Register the request at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      read_due <= 1'b0;
    end else begin
      macro_ce <= wr_en | rd_en;
      macro_we <= wr_en;
      read_due <= macro_ce & ~macro_we;
    end
  end

  always_ff @(posedge request_clk) begin
    macro_addr <= wr_en ? wr_addr : rd_addr;
  end

  always_ff @(posedge write_clk) begin
    macro_wdata <= wr_data;
  end

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Load the read data only after a read, because the macro output is undefined otherwise
  always_ff @(posedge output_clk) begin
    rd_data <= macro_rdata;
  end

  // Arm the checks at the first reset, because the registers that they read start in any state.
  // Nothing but the checks reads this flag, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the single port
  port_exclusive : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    checks_armed |-> !(wr_en && rd_en));

endmodule
