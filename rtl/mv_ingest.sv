// Vector stream ingress

module mv_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        test_en,

  input  logic        mv_tvalid,
  output logic        mv_tready,
  input  logic [31:0] mv_tdata,
  input  logic        mv_tlast,
  input  logic        mv_tuser,

  input  logic        write_allowed,
  input  logic        row_go,
  input  logic        halt,
  output logic        row_waiting,
  output logic        row_ready,
  output logic        stray,
  output logic        ctu_done,
  output logic        frame_error,

  output logic        vec_wr_en,
  output logic [7:0]  vec_wr_addr,
  output logic [31:0] vec_wr_data
);

  logic        head_valid;
  logic        head_take;
  logic [32:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        synced;
  logic [7:0]  beat;
  logic        drop;
  logic        count_clk;

  // Buffer the stream at the pins
  skid_buffer #(
    .WIDTH (33),
    .BEATS (256)
  ) u_skid (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (test_en),
    .in_valid      (mv_tvalid),
    .in_ready      (mv_tready),
    .in_user       (mv_tuser),
    .in_data       ({mv_tlast, mv_tdata}),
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

  assign head_last   = head_data[32];
  assign vec_wr_data = head_data[31:0];

  // Drop beats after reset until the first row start
  assign drop        = ~synced & ~head_user;
  assign vec_wr_en   = head_valid & (synced | head_user) & write_allowed;
  assign head_take   = vec_wr_en | (head_valid & drop);

  // A row start always restarts the CTU at beat 0
  assign vec_wr_addr = head_user ? 8'd0 : beat;
  assign ctu_done    = vec_wr_en & (vec_wr_addr == 8'd255);
  assign frame_error = vec_wr_en & ((vec_wr_addr == 8'd255) != head_last);

  // Count beats
  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (vec_wr_en),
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
      beat   <= vec_wr_addr + 8'd1;
    end
  end

endmodule
