// Tomah-ME motion refinement engine

module tomah_me #(
  parameter int LANES = 10
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         mv_tvalid,
  output logic         mv_tready,
  input  logic [31:0]  mv_tdata,
  input  logic         mv_tlast,
  input  logic         mv_tuser,

  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [127:0] src_tdata,
  input  logic         src_tlast,
  input  logic         src_tuser,

  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic         ref_tuser,

  output logic         cu_tvalid,
  input  logic         cu_tready,
  output logic [63:0]  cu_tdata,
  output logic         cu_tlast,
  output logic         cu_tuser,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int WEST      = LANES / 2;
  localparam int ROW_BITS  = 2 * (LANES + 3) * 8;

  // Resets
  logic rst;
  logic rst_port;
  logic cfg_rst;
  logic cfg_rst_port;
  logic cfg_rst_core;
  logic cfg_rst_core_port;
  logic test_en;

  assign test_en = scan_en;

  // Tie the scan outputs until the chains are stitched in the layout
  assign scan_out = 16'd0;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_port  (rst_port),
    .rst_logic (rst)
  );

  reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .rst_port  (cfg_rst_port),
    .rst_logic (cfg_rst)
  );

  // The core side of the register handshake runs on the register port reset
  reset_sync u_reset_cfg_core (
    .clk       (clk),
    .rst_n     (cfg_rst_n),
    .rst_port  (cfg_rst_core_port),
    .rst_logic (cfg_rst_core)
  );

  // Register port
  logic             request;
  logic             request_we;
  logic [7:0]       request_addr;
  logic [14:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      acknowledge_rdata;
  logic             frame_error;
  logic             emit_done;
  logic             busy;
  logic [LANES-1:0] cfg_lane_mask;
  logic [3:0]       cfg_depth_enable;
  logic [14:0]      cfg_split_threshold;
  logic [11:0]      cfg_lambda;
  logic [3:0]       cfg_ref_index;

  cfg_port u_cfg_port (
    .cfg_clk           (cfg_clk),
    .rst               (cfg_rst),
    .rst_port          (cfg_rst_port),
    .test_en           (test_en),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata[14:0]),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .clk               (clk),
    .rst               (rst),
    .rst_port          (rst_port),
    .cfg_rst           (cfg_rst_core),
    .cfg_rst_port      (cfg_rst_core_port),
    .test_en           (test_en),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .frame_error       (frame_error),
    .ctu_sent          (emit_done),
    .busy              (busy),
    .cu_tvalid         (cu_tvalid),
    .cu_tready         (cu_tready),
    .lane_mask         (cfg_lane_mask),
    .depth_enable      (cfg_depth_enable),
    .split_threshold   (cfg_split_threshold),
    .lambda            (cfg_lambda),
    .ref_index         (cfg_ref_index)
  );

  // Stream ingress
  logic         row_go;
  logic         mv_row_waiting;
  logic         src_row_waiting;
  logic         ref_row_waiting;
  logic         mv_row_ready;
  logic         src_row_ready;
  logic         ref_row_ready;
  logic         mv_stray;
  logic         src_stray;
  logic         ref_stray;
  logic         input_halt;
  logic         mv_write_allowed;
  logic         src_write_allowed;
  logic         ref_write_allowed;
  logic         mv_done;
  logic         src_done;
  logic         ref_strip_done;
  logic         ref_strip_primed;
  logic         mv_frame_error;
  logic         src_frame_error;
  logic         ref_frame_error;
  logic         src_wr_select;
  logic         src_rd_select;
  logic [2:0]   ring_base;

  logic         vec_wr_en;
  logic [7:0]   vec_wr_addr;
  logic [31:0]  vec_wr_data;
  logic [1:0]   src_wr_en;
  logic [7:0]   src_wr_addr;
  logic [127:0] src_wr_data;
  logic [3:0]   win_wr_en;
  logic [7:0]   win_wr_addr;
  logic [127:0] win_wr_data;

  assign frame_error = mv_frame_error | src_frame_error | ref_frame_error;

  mv_ingest u_mv_ingest (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (test_en),
    .mv_tvalid     (mv_tvalid),
    .mv_tready     (mv_tready),
    .mv_tdata      (mv_tdata),
    .mv_tlast      (mv_tlast),
    .mv_tuser      (mv_tuser),
    .write_allowed (mv_write_allowed),
    .row_go        (row_go),
    .halt          (input_halt),
    .row_waiting   (mv_row_waiting),
    .row_ready     (mv_row_ready),
    .stray         (mv_stray),
    .ctu_done      (mv_done),
    .frame_error   (mv_frame_error),
    .vec_wr_en     (vec_wr_en),
    .vec_wr_addr   (vec_wr_addr),
    .vec_wr_data   (vec_wr_data)
  );

  src_ingest u_src_ingest (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (test_en),
    .src_tvalid    (src_tvalid),
    .src_tready    (src_tready),
    .src_tdata     (src_tdata),
    .src_tlast     (src_tlast),
    .src_tuser     (src_tuser),
    .write_allowed (src_write_allowed),
    .bank_select   (src_wr_select),
    .row_go        (row_go),
    .halt          (input_halt),
    .row_waiting   (src_row_waiting),
    .row_ready     (src_row_ready),
    .stray         (src_stray),
    .ctu_done      (src_done),
    .frame_error   (src_frame_error),
    .src_wr_en     (src_wr_en),
    .src_wr_addr   (src_wr_addr),
    .src_wr_data   (src_wr_data)
  );

  ref_ingest u_ref_ingest (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (test_en),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tuser     (ref_tuser),
    .write_allowed (ref_write_allowed),
    .ring_base     (ring_base),
    .row_go        (row_go),
    .halt          (input_halt),
    .row_waiting   (ref_row_waiting),
    .row_ready     (ref_row_ready),
    .stray         (ref_stray),
    .strip_done    (ref_strip_done),
    .strip_primed  (ref_strip_primed),
    .frame_error   (ref_frame_error),
    .win_wr_en     (win_wr_en),
    .win_wr_addr   (win_wr_addr),
    .win_wr_data   (win_wr_data)
  );

  // CTU control
  logic             search_start;
  logic             search_done;
  logic [LANES-1:0] lane_enable;
  logic [3:0]       depth_enable;
  logic [14:0]      split_threshold;
  logic [11:0]      lambda;
  logic [3:0]       ref_index;
  logic             row_start;

  ctu_ctrl #(
    .LANES (LANES)
  ) u_ctu_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .rst_port            (rst_port),
    .test_en             (test_en),
    .mv_row_waiting      (mv_row_waiting),
    .src_row_waiting     (src_row_waiting),
    .ref_row_waiting     (ref_row_waiting),
    .mv_row_ready        (mv_row_ready),
    .src_row_ready       (src_row_ready),
    .ref_row_ready       (ref_row_ready),
    .mv_stray            (mv_stray),
    .src_stray           (src_stray),
    .ref_stray           (ref_stray),
    .row_go              (row_go),
    .input_halt          (input_halt),
    .mv_done             (mv_done),
    .src_done            (src_done),
    .ref_strip_done      (ref_strip_done),
    .ref_strip_primed    (ref_strip_primed),
    .mv_write_allowed    (mv_write_allowed),
    .src_write_allowed   (src_write_allowed),
    .ref_write_allowed   (ref_write_allowed),
    .src_wr_select       (src_wr_select),
    .src_rd_select       (src_rd_select),
    .ring_base           (ring_base),
    .search_done         (search_done),
    .emit_done           (emit_done),
    .search_start        (search_start),
    .busy                (busy),
    .cfg_lane_mask       (cfg_lane_mask),
    .cfg_depth_enable    (cfg_depth_enable),
    .cfg_split_threshold (cfg_split_threshold),
    .cfg_lambda          (cfg_lambda),
    .cfg_ref_index       (cfg_ref_index),
    .lane_enable         (lane_enable),
    .depth_enable        (depth_enable),
    .split_threshold     (split_threshold),
    .lambda              (lambda),
    .ref_index           (ref_index),
    .row_start           (row_start)
  );

  // Banks
  logic [3:0]   win_rd_en;
  logic [31:0]  win_rd_addr;
  logic [511:0] win_rd_data;
  logic [1:0]   src_rd_en;
  logic [7:0]   src_rd_addr;
  logic [255:0] src_rd_data;
  logic         vec_rd_en;
  logic [7:0]   vec_rd_addr;
  logic [31:0]  vec_rd_data;
  logic         best_wr_en;
  logic [6:0]   best_wr_addr;
  logic [63:0]  best_wr_data;
  logic         best_rd_en;
  logic [6:0]   best_rd_addr;
  logic [63:0]  best_rd_data;

  sram_256x128 u_win0 (
    .clk     (clk),
    .rst     (rst_port),
    .test_en (test_en),
    .wr_en   (win_wr_en[0]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (win_rd_en[0]),
    .rd_addr (win_rd_addr[7:0]),
    .rd_data (win_rd_data[127:0])
  );

  sram_256x128 u_win1 (
    .clk     (clk),
    .rst     (rst_port),
    .test_en (test_en),
    .wr_en   (win_wr_en[1]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (win_rd_en[1]),
    .rd_addr (win_rd_addr[15:8]),
    .rd_data (win_rd_data[255:128])
  );

  sram_256x128 u_win2 (
    .clk     (clk),
    .rst     (rst_port),
    .test_en (test_en),
    .wr_en   (win_wr_en[2]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (win_rd_en[2]),
    .rd_addr (win_rd_addr[23:16]),
    .rd_data (win_rd_data[383:256])
  );

  sram_256x128 u_win3 (
    .clk     (clk),
    .rst     (rst_port),
    .test_en (test_en),
    .wr_en   (win_wr_en[3]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (win_rd_en[3]),
    .rd_addr (win_rd_addr[31:24]),
    .rd_data (win_rd_data[511:384])
  );

  sram_256x128 u_src0 (
    .clk     (clk),
    .rst     (rst_port),
    .test_en (test_en),
    .wr_en   (src_wr_en[0]),
    .wr_addr (src_wr_addr),
    .wr_data (src_wr_data),
    .rd_en   (src_rd_en[0]),
    .rd_addr (src_rd_addr),
    .rd_data (src_rd_data[127:0])
  );

  sram_256x128 u_src1 (
    .clk     (clk),
    .rst     (rst_port),
    .test_en (test_en),
    .wr_en   (src_wr_en[1]),
    .wr_addr (src_wr_addr),
    .wr_data (src_wr_data),
    .rd_en   (src_rd_en[1]),
    .rd_addr (src_rd_addr),
    .rd_data (src_rd_data[255:128])
  );

  sram_256x32 u_vec (
    .clk     (clk),
    .rst     (rst_port),
    .test_en (test_en),
    .wr_en   (vec_wr_en),
    .wr_addr (vec_wr_addr),
    .wr_data (vec_wr_data),
    .rd_en   (vec_rd_en),
    .rd_addr (vec_rd_addr),
    .rd_data (vec_rd_data)
  );

  sram_128x64 u_best (
    .clk     (clk),
    .rst     (rst_port),
    .test_en (test_en),
    .wr_en   (best_wr_en),
    .wr_addr (best_wr_addr),
    .wr_data (best_wr_data),
    .rd_en   (best_rd_en),
    .rd_addr (best_rd_addr),
    .rd_data (best_rd_data)
  );

  // Clustering and sequencing
  logic        node_valid;
  logic        node_take;
  logic [6:0]  node_addr;
  logic [1:0]  node_depth;
  logic [5:0]  node_index;
  logic        node_searched;
  logic        node_last;
  logic [7:0]  node_seed_x;
  logic [7:0]  node_seed_y;
  logic [15:0] node_dmv_x;
  logic [15:0] node_dmv_y;

  cluster #(
    .LANES (LANES)
  ) u_cluster (
    .clk             (clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .test_en         (test_en),
    .search_start    (search_start),
    .depth_enable    (depth_enable),
    .split_threshold (split_threshold),
    .ref_index       (ref_index),
    .vec_rd_en       (vec_rd_en),
    .vec_rd_addr     (vec_rd_addr),
    .vec_rd_data     (vec_rd_data),
    .node_valid      (node_valid),
    .node_take       (node_take),
    .node_addr       (node_addr),
    .node_depth      (node_depth),
    .node_index      (node_index),
    .node_searched   (node_searched),
    .node_last       (node_last),
    .node_seed_x     (node_seed_x),
    .node_seed_y     (node_seed_y),
    .node_dmv_x      (node_dmv_x),
    .node_dmv_y      (node_dmv_y)
  );

  logic        beat_valid;
  logic        beat_skip;
  logic        beat_node_start;
  logic        beat_node_end;
  logic        beat_ctu_end;
  logic        beat_half;
  logic [1:0]  beat_offset;
  logic        beat_row_parity;
  logic        beat_word_parity;
  logic [3:0]  beat_column;
  logic        beat_slot;
  logic [6:0]  beat_node_addr;
  logic        load_valid;
  logic [1:0]  load_row;
  logic        load_slot;
  logic [1:0]  load_group;
  logic        load_bank;
  logic [7:0]  current_seed_x;
  logic [7:0]  current_seed_y;
  logic [15:0] current_dmv_x;
  logic [15:0] current_dmv_y;

  search_seq #(
    .LANES (LANES)
  ) u_search_seq (
    .clk              (clk),
    .rst              (rst),
    .rst_port         (rst_port),
    .test_en          (test_en),
    .search_start     (search_start),
    .src_sel          (src_rd_select),
    .ring_base        (ring_base),
    .node_valid       (node_valid),
    .node_take        (node_take),
    .node_addr        (node_addr),
    .node_depth       (node_depth),
    .node_index       (node_index),
    .node_searched    (node_searched),
    .node_last        (node_last),
    .node_seed_x      (node_seed_x),
    .node_seed_y      (node_seed_y),
    .node_dmv_x       (node_dmv_x),
    .node_dmv_y       (node_dmv_y),
    .win_rd_en        (win_rd_en),
    .win_rd_addr      (win_rd_addr),
    .src_rd_en        (src_rd_en),
    .src_rd_addr      (src_rd_addr),
    .beat_valid       (beat_valid),
    .beat_skip        (beat_skip),
    .beat_node_start  (beat_node_start),
    .beat_node_end    (beat_node_end),
    .beat_ctu_end     (beat_ctu_end),
    .beat_half        (beat_half),
    .beat_offset      (beat_offset),
    .beat_row_parity  (beat_row_parity),
    .beat_word_parity (beat_word_parity),
    .beat_column      (beat_column),
    .beat_slot        (beat_slot),
    .beat_node_addr   (beat_node_addr),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_slot        (load_slot),
    .load_group       (load_group),
    .load_bank        (load_bank),
    .current_seed_x   (current_seed_x),
    .current_seed_y   (current_seed_y),
    .current_dmv_x    (current_dmv_x),
    .current_dmv_y    (current_dmv_y)
  );

  // Broadcast from the aligner
  logic                bc_valid;
  logic [ROW_BITS-1:0] bc_ref;
  logic [63:0]         bc_src;
  logic                bc_half;
  logic [1:0]          bc_offset;
  logic                bc_node_start;
  logic                bc_node_end;
  logic                bc_skip;
  logic                bc_ctu_end;
  logic [15:0]         bc_dmv_x;
  logic [15:0]         bc_dmv_y;
  logic [6:0]          bc_node_addr;
  logic [7:0]          bc_seed_x;
  logic [7:0]          bc_seed_y;

  aligner #(
    .LANES (LANES)
  ) u_aligner (
    .clk              (clk),
    .rst              (rst),
    .rst_port         (rst_port),
    .test_en          (test_en),
    .win_rd_data      (win_rd_data),
    .src_rd_data      (src_rd_data),
    .beat_valid       (beat_valid),
    .beat_skip        (beat_skip),
    .beat_node_start  (beat_node_start),
    .beat_node_end    (beat_node_end),
    .beat_ctu_end     (beat_ctu_end),
    .beat_half        (beat_half),
    .beat_offset      (beat_offset),
    .beat_row_parity  (beat_row_parity),
    .beat_word_parity (beat_word_parity),
    .beat_column      (beat_column),
    .beat_slot        (beat_slot),
    .beat_node_addr   (beat_node_addr),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_slot        (load_slot),
    .load_group       (load_group),
    .load_bank        (load_bank),
    .current_seed_x   (current_seed_x),
    .current_seed_y   (current_seed_y),
    .current_dmv_x    (current_dmv_x),
    .current_dmv_y    (current_dmv_y),
    .bc_valid         (bc_valid),
    .bc_ref           (bc_ref),
    .bc_src           (bc_src),
    .bc_half          (bc_half),
    .bc_offset        (bc_offset),
    .bc_node_start    (bc_node_start),
    .bc_node_end      (bc_node_end),
    .bc_skip          (bc_skip),
    .bc_ctu_end       (bc_ctu_end),
    .bc_dmv_x         (bc_dmv_x),
    .bc_dmv_y         (bc_dmv_y),
    .bc_node_addr     (bc_node_addr),
    .bc_seed_x        (bc_seed_x),
    .bc_seed_y        (bc_seed_y)
  );

  // Broadcast stages half-way along the west (0) and east (1) lane groups
  logic [1:0]          group_valid;
  logic [ROW_BITS-1:0] group_ref        [2];
  logic [63:0]         group_src        [2];
  logic [1:0]          group_half;
  logic [1:0]          group_offset     [2];
  logic [1:0]          group_node_start;
  logic [1:0]          group_node_end;
  logic [15:0]         group_dmv_x      [2];
  logic [15:0]         group_dmv_y      [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]          group_skip;
  logic [1:0]          group_ctu_end;
  logic [6:0]          group_node_addr  [2];
  logic [7:0]          group_seed_x     [2];
  logic [7:0]          group_seed_y     [2];
  /* verilator lint_on UNUSEDSIGNAL */

  bcast_stage #(
    .LANES (LANES)
  ) u_bcast_west (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .test_en        (test_en),
    .in_valid       (bc_valid),
    .in_ref         (bc_ref),
    .in_src         (bc_src),
    .in_half        (bc_half),
    .in_offset      (bc_offset),
    .in_node_start  (bc_node_start),
    .in_node_end    (bc_node_end),
    .in_skip        (bc_skip),
    .in_ctu_end     (bc_ctu_end),
    .in_dmv_x       (bc_dmv_x),
    .in_dmv_y       (bc_dmv_y),
    .in_node_addr   (bc_node_addr),
    .in_seed_x      (bc_seed_x),
    .in_seed_y      (bc_seed_y),
    .out_valid      (group_valid[0]),
    .out_ref        (group_ref[0]),
    .out_src        (group_src[0]),
    .out_half       (group_half[0]),
    .out_offset     (group_offset[0]),
    .out_node_start (group_node_start[0]),
    .out_node_end   (group_node_end[0]),
    .out_skip       (group_skip[0]),
    .out_ctu_end    (group_ctu_end[0]),
    .out_dmv_x      (group_dmv_x[0]),
    .out_dmv_y      (group_dmv_y[0]),
    .out_node_addr  (group_node_addr[0]),
    .out_seed_x     (group_seed_x[0]),
    .out_seed_y     (group_seed_y[0])
  );

  bcast_stage #(
    .LANES (LANES)
  ) u_bcast_east (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .test_en        (test_en),
    .in_valid       (bc_valid),
    .in_ref         (bc_ref),
    .in_src         (bc_src),
    .in_half        (bc_half),
    .in_offset      (bc_offset),
    .in_node_start  (bc_node_start),
    .in_node_end    (bc_node_end),
    .in_skip        (bc_skip),
    .in_ctu_end     (bc_ctu_end),
    .in_dmv_x       (bc_dmv_x),
    .in_dmv_y       (bc_dmv_y),
    .in_node_addr   (bc_node_addr),
    .in_seed_x      (bc_seed_x),
    .in_seed_y      (bc_seed_y),
    .out_valid      (group_valid[1]),
    .out_ref        (group_ref[1]),
    .out_src        (group_src[1]),
    .out_half       (group_half[1]),
    .out_offset     (group_offset[1]),
    .out_node_start (group_node_start[1]),
    .out_node_end   (group_node_end[1]),
    .out_skip       (group_skip[1]),
    .out_ctu_end    (group_ctu_end[1]),
    .out_dmv_x      (group_dmv_x[1]),
    .out_dmv_y      (group_dmv_y[1]),
    .out_node_addr  (group_node_addr[1]),
    .out_seed_x     (group_seed_x[1]),
    .out_seed_y     (group_seed_y[1])
  );

  // Lanes, each fed by its own group stage
  logic [LANES*3*24-1:0] lane_cost;
  logic [LANES-1:0]      lane_cost_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = (lane < WEST) ? 0 : 1;

    satd_lane #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .rst_port      (rst_port),
      .test_en       (test_en),
      .lane_enable   (lane_enable[lane]),
      .lambda        (lambda),
      .bc_valid      (group_valid[GROUP]),
      .bc_ref        (group_ref[GROUP]),
      .bc_src        (group_src[GROUP]),
      .bc_half       (group_half[GROUP]),
      .bc_offset     (group_offset[GROUP]),
      .bc_node_start (group_node_start[GROUP]),
      .bc_node_end   (group_node_end[GROUP]),
      .bc_dmv_x      (group_dmv_x[GROUP]),
      .bc_dmv_y      (group_dmv_y[GROUP]),
      .cost          (lane_cost[72*lane +: 72]),
      .cost_valid    (lane_cost_valid[lane])
    );
  end

  // Cost select
  cost_select #(
    .LANES (LANES)
  ) u_cost_select (
    .clk             (clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .test_en         (test_en),
    .lane_enable     (lane_enable),
    .lane_cost       (lane_cost),
    .lane_cost_valid (lane_cost_valid),
    .bc_valid        (bc_valid),
    .bc_node_start   (bc_node_start),
    .bc_node_end     (bc_node_end),
    .bc_skip         (bc_skip),
    .bc_ctu_end      (bc_ctu_end),
    .bc_node_addr    (bc_node_addr),
    .bc_seed_x       (bc_seed_x),
    .bc_seed_y       (bc_seed_y),
    .best_wr_en      (best_wr_en),
    .best_wr_addr    (best_wr_addr),
    .best_wr_data    (best_wr_data),
    .search_done     (search_done)
  );

  // Merge and emission
  cu_merge u_cu_merge (
    .clk          (clk),
    .rst          (rst),
    .rst_port     (rst_port),
    .test_en      (test_en),
    .search_done  (search_done),
    .row_start    (row_start),
    .ref_index    (ref_index),
    .best_rd_en   (best_rd_en),
    .best_rd_addr (best_rd_addr),
    .best_rd_data (best_rd_data),
    .cu_tvalid    (cu_tvalid),
    .cu_tready    (cu_tready),
    .cu_tdata     (cu_tdata),
    .cu_tlast     (cu_tlast),
    .cu_tuser     (cu_tuser),
    .emit_done    (emit_done)
  );

endmodule
