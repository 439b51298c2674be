// Reference stream ingress

module ref_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         test_en,

  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic         ref_tuser,

  input  logic         write_allowed,
  input  logic [2:0]   ring_base,
  input  logic         row_go,
  input  logic         halt,
  output logic         row_waiting,
  output logic         row_ready,
  output logic         stray,
  output logic         strip_done,
  output logic         strip_primed,
  output logic         frame_error,

  output logic [3:0]   win_wr_en,
  output logic [7:0]   win_wr_addr,
  output logic [127:0] win_wr_data
);

  logic         head_valid;
  logic         head_take;
  logic [128:0] head_data;
  logic         head_last;
  logic         head_user;
  logic         synced;
  logic [8:0]   beat;
  logic [8:0]   position;
  logic [2:0]   column;
  logic         drop;
  logic         write;
  logic         count_clk;

  // Buffer the stream at the pins
  skid_buffer #(
    .WIDTH (129),
    .BEATS (512)
  ) u_skid (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (test_en),
    .in_valid      (ref_tvalid),
    .in_ready      (ref_tready),
    .in_user       (ref_tuser),
    .in_data       ({ref_tlast, ref_tdata}),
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
  assign win_wr_data = head_data[127:0];

  // Drop beats after reset until the first row start
  assign drop        = ~synced & ~head_user;
  assign write       = head_valid & (synced | head_user) & write_allowed;
  assign head_take   = write | (head_valid & drop);

  // Map beat 4y + w to word column ring_base + w of row y
  assign position    = head_user ? 9'd0 : beat;
  assign column      = ring_base + {1'b0, position[1:0]};
  assign win_wr_addr = {position[8:3], column[2:1]};

  always_comb begin
    win_wr_en = 4'b0000;
    win_wr_en[{position[2], column[0]}] = write;
  end

  assign strip_done  = write & (position == 9'd511);
  assign frame_error = write & ((position == 9'd511) != head_last);

  // Count beats and note a priming strip
  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (write),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      synced       <= 1'b0;
      beat         <= 9'd0;
      strip_primed <= 1'b0;
    end else begin
      synced <= 1'b1;
      beat   <= position + 9'd1;
      if (position == 9'd0) begin
        strip_primed <= head_user;
      end
    end
  end

endmodule
