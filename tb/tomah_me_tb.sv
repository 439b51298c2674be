// Tomah-ME testbench

`timescale 1ns / 1ps

`include "tomah_me_tb_pkg.svh"

module tomah_me_tb;
  import tomah_model_pkg::*;
  import tomah_me_tb_pkg::*;

  localparam int MV = 0;
  localparam int SRC = 1;
  localparam int REF = 2;

  // Ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         mv_tvalid;
  logic         mv_tready;
  logic [31:0]  mv_tdata;
  logic         mv_tlast;
  logic         mv_tuser;
  logic         src_tvalid;
  logic         src_tready;
  logic [127:0] src_tdata;
  logic         src_tlast;
  logic         src_tuser;
  logic         ref_tvalid;
  logic         ref_tready;
  logic [127:0] ref_tdata;
  logic         ref_tlast;
  logic         ref_tuser;
  logic         cu_tvalid;
  logic         cu_tready = 1'b0;
  logic [63:0]  cu_tdata;
  logic         cu_tlast;
  logic         cu_tuser;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = 8'h00;
  logic [31:0]  cfg_wdata = 32'h0;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  tomah_me dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .mv_tvalid  (mv_tvalid),
    .mv_tready  (mv_tready),
    .mv_tdata   (mv_tdata),
    .mv_tlast   (mv_tlast),
    .mv_tuser   (mv_tuser),
    .src_tvalid (src_tvalid),
    .src_tready (src_tready),
    .src_tdata  (src_tdata),
    .src_tlast  (src_tlast),
    .src_tuser  (src_tuser),
    .ref_tvalid (ref_tvalid),
    .ref_tready (ref_tready),
    .ref_tdata  (ref_tdata),
    .ref_tlast  (ref_tlast),
    .ref_tuser  (ref_tuser),
    .cu_tvalid  (cu_tvalid),
    .cu_tready  (cu_tready),
    .cu_tdata   (cu_tdata),
    .cu_tlast   (cu_tlast),
    .cu_tuser   (cu_tuser),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    clock_period_ns = 1.0;
  real    cfg_phase_ns = 3.3;
  longint cycle = 0;
  int     lanes = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clock_period_ns));

    // Keep cfg_clk edges away from clk edges and vary the phase with the seed
    cfg_phase_ns = 3.3 + 0.02 * real'((seed * 7) % 20 - 10);
    $display("bench: test %s, seed %0d, clk %0.3f ns, cfg_clk 10 ns at phase %0.2f ns",
             test_name, seed, clock_period_ns, cfg_phase_ns);
    fork
      forever #(clock_period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #5.0 cfg_clk = ~cfg_clk;
      end
    join_none
    run_test();
  end

  always @(posedge clk) cycle <= cycle + 1;

  `include "tb_stimulus.svh"
  `include "tb_ports.svh"
  `include "tb_scoreboard.svh"
  `include "tb_tests.svh"
  `include "tb_stream_checks.svh"
endmodule
