// Broadcast register stage

module bcast_stage #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_port,
  input  logic                          test_en,

  input  logic                          in_valid,
  input  logic [2*(LANES+3)*8-1:0]      in_ref,
  input  logic [63:0]                   in_src,
  input  logic                          in_half,
  input  logic [1:0]                    in_offset,
  input  logic                          in_node_start,
  input  logic                          in_node_end,
  input  logic                          in_skip,
  input  logic                          in_ctu_end,
  input  logic [15:0]                   in_dmv_x,
  input  logic [15:0]                   in_dmv_y,
  input  logic [6:0]                    in_node_addr,
  input  logic [7:0]                    in_seed_x,
  input  logic [7:0]                    in_seed_y,

  output logic                          out_valid,
  output logic [2*(LANES+3)*8-1:0]      out_ref,
  output logic [63:0]                   out_src,
  output logic                          out_half,
  output logic [1:0]                    out_offset,
  output logic                          out_node_start,
  output logic                          out_node_end,
  output logic                          out_skip,
  output logic                          out_ctu_end,
  output logic [15:0]                   out_dmv_x,
  output logic [15:0]                   out_dmv_y,
  output logic [6:0]                    out_node_addr,
  output logic [7:0]                    out_seed_x,
  output logic [7:0]                    out_seed_y
);

  logic data_clk;
  logic flag_clk;

  // Gate the payload on a beat or token
  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (in_valid | in_skip),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (data_clk)
  );

  // Gate the flags one cycle longer so that they return to 0
  clock_gate u_flag_gate (
    .clk      (clk),
    .enable   (in_valid | in_skip | out_valid | out_skip),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (flag_clk)
  );

  // Register the flags
  always_ff @(posedge flag_clk) begin
    if (rst) begin
      out_valid      <= 1'b0;
      out_skip       <= 1'b0;
      out_node_start <= 1'b0;
      out_node_end   <= 1'b0;
      out_ctu_end    <= 1'b0;
    end else begin
      out_valid      <= in_valid;
      out_skip       <= in_skip;
      out_node_start <= in_node_start;
      out_node_end   <= in_node_end;
      out_ctu_end    <= in_ctu_end;
    end
  end

  // Register the payload
  always_ff @(posedge data_clk) begin
    out_ref       <= in_ref;
    out_src       <= in_src;
    out_half      <= in_half;
    out_offset    <= in_offset;
    out_dmv_x     <= in_dmv_x;
    out_dmv_y     <= in_dmv_y;
    out_node_addr <= in_node_addr;
    out_seed_x    <= in_seed_x;
    out_seed_y    <= in_seed_y;
  end

endmodule
