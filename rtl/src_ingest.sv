// Source stream ingress

module src_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         test_en,

  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [127:0] src_tdata,
  input  logic         src_tlast,
  input  logic         src_tuser,

  input  logic         write_allowed,
  input  logic         bank_select,
  input  logic         row_go,
  input  logic         halt,
  output logic         row_waiting,
  output logic         row_ready,
  output logic         stray,
  output logic         ctu_done,
  output logic         frame_error,

  output logic [1:0]   src_wr_en,
  output logic [7:0]   src_wr_addr,
  output logic [127:0] src_wr_data
);

  logic         head_valid;
  logic         head_take;
  logic [128:0] head_data;
  logic         head_last;
  logic         head_user;
  logic         synced;
  logic [7:0]   beat;
  logic         drop;
  logic         write;
  logic         count_clk;

  // Buffer the stream at the pins
  skid_buffer #(
    .WIDTH (129),
    .BEATS (256)
  ) u_skid (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (test_en),
    .in_valid      (src_tvalid),
    .in_ready      (src_tready),
    .in_user       (src_tuser),
    .in_data       ({src_tlast, src_tdata}),
    .write_allowed (write_allowed),
    .row_go        (row_go),
    .halt          (halt),
    .row_waiting   (row_waiting),
    .row_ready     (row_ready),
    .stray         (stray),
    .out_valid     (head_valid),
    .out_ready     (head_take),
    .out_user      (head_user),
    .out_data      (head_data)
  );

  assign head_last   = head_data[128];
  assign src_wr_data = head_data[127:0];

  // Drop beats after reset until the first row start
  assign drop        = ~synced & ~head_user;
  assign write       = head_valid & (synced | head_user) & write_allowed;
  assign head_take   = write | (head_valid & drop);
  assign src_wr_en   = {write & bank_select, write & ~bank_select};

  // Row r word w sits at address 4r + w, which is the beat index
  assign src_wr_addr = head_user ? 8'd0 : beat;
  assign ctu_done    = write & (src_wr_addr == 8'd255);
  assign frame_error = write & ((src_wr_addr == 8'd255) != head_last);

  // Count beats
  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (write),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      synced <= 1'b0;
      beat   <= 8'd0;
    end else begin
      synced <= 1'b1;
      beat   <= src_wr_addr + 8'd1;
    end
  end

endmodule
