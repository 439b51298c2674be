// Register port, cfg_clk side

module cfg_port (
  input  logic        cfg_clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        test_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [14:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [14:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic req_sampled;
  logic ack_synced;
  logic idle;
  logic complete;
  logic bundle_clk;
  logic rdata_clk;

  // Bring the acknowledge level into cfg_clk
  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (ack_synced)
  );

  // A new request waits until the previous handshake has returned to zero
  assign idle     = ~request & ~ack_synced & ~cfg_ack;
  assign complete = request & ack_synced;

  // Hold the request level towards the core
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      req_sampled <= 1'b0;
      request     <= 1'b0;
    end else begin
      req_sampled <= cfg_req;
      if (idle && req_sampled) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
    end
  end

  // Acknowledge towards the pins
  always_ff @(posedge cfg_clk) begin
    if (rst_port) begin
      cfg_ack <= 1'b0;
    end else if (complete) begin
      cfg_ack <= 1'b1;
    end else if (!req_sampled) begin
      cfg_ack <= 1'b0;
    end
  end

  // Capture the access while idle, where it stays until the core has answered
  clock_gate u_bundle_gate (
    .clk      (cfg_clk),
    .enable   (idle & cfg_req),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    request_we    <= cfg_we;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // Take the read data on the synchronized acknowledge
  clock_gate u_rdata_gate (
    .clk      (cfg_clk),
    .enable   (complete & ~request_we),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= acknowledge_rdata;
    end
  end

endmodule
