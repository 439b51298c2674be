// Register file, clk side

module cfg_regs #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             cfg_rst,
  input  logic             cfg_rst_port,
  input  logic             test_en,

  input  logic             request,
  input  logic             request_we,
  input  logic [7:0]       request_addr,
  input  logic [14:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      acknowledge_rdata,

  input  logic             frame_error,
  input  logic             ctu_sent,
  input  logic             busy,
  input  logic             cu_tvalid,
  input  logic             cu_tready,

  output logic [LANES-1:0] lane_mask,
  output logic [3:0]       depth_enable,
  output logic [14:0]      split_threshold,
  output logic [11:0]      lambda,
  output logic [3:0]       ref_index
);

  localparam logic [7:0] ADDR_LANE_MASK       = 8'h00;
  localparam logic [7:0] ADDR_DEPTH_ENABLE    = 8'h04;
  localparam logic [7:0] ADDR_SPLIT_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_LAMBDA          = 8'h0C;
  localparam logic [7:0] ADDR_REF_INDEX       = 8'h10;
  localparam logic [7:0] ADDR_STATUS          = 8'h14;
  localparam logic [7:0] ADDR_CTU_COUNT       = 8'h18;
  localparam logic [7:0] ADDR_INFO            = 8'h1C;

  logic        request_synced;
  logic        armed;
  logic        pending;
  logic        perform;
  logic        capture;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [14:0] access_wdata;
  logic        write;
  logic        clear_frame_error;
  logic        clear_reset_seen;
  logic        clear_cu_stall;
  logic        frame_error_flag;
  logic        cu_stall;
  logic        cu_stall_flag;
  logic        reset_seen;
  logic [7:0]  reset_count;
  logic [15:0] ctu_count;
  logic        rst_last;
  logic        core_reset_rise;
  logic [31:0] read_value;
  logic [7:0]  revision_value;
  logic        access_clk;
  logic        config_clk;
  logic        rdata_clk;
  logic        count_clk;

  // Bring the request level into clk
  sync_cell #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Take a request only after its level was seen low since the last register port reset,
  // so that a request abandoned by that reset is never performed.
  assign capture = request_synced & armed & ~pending & ~acknowledge;

  // A request that arrives during a core reset waits for the reset to end
  assign perform = pending & ~rst_port;
  assign write   = perform & access_we;

  // Run the handshake on the register port reset alone
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      armed       <= 1'b0;
      pending     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced && !acknowledge) begin
        armed <= 1'b1;
      end else if (capture) begin
        armed <= 1'b0;
      end

      if (capture) begin
        pending <= 1'b1;
      end else if (perform) begin
        pending <= 1'b0;
      end

      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the held access on the synchronized request
  clock_gate u_access_gate (
    .clk      (clk),
    .enable   (capture),
    .force_on (cfg_rst_port),
    .test_en  (test_en),
    .gclk     (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we    <= request_we;
    access_addr  <= request_addr;
    access_wdata <= request_wdata;
  end

  // Write the configuration registers
  clock_gate u_config_gate (
    .clk      (clk),
    .enable   (write),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      lane_mask       <= '0;
      depth_enable    <= 4'hF;
      split_threshold <= 15'h0040;
      lambda          <= 12'h010;
      ref_index       <= 4'h0;
    end else begin
      case (access_addr)
        ADDR_LANE_MASK: begin
          lane_mask <= access_wdata[LANES-1:0];
        end
        ADDR_DEPTH_ENABLE: begin
          depth_enable <= access_wdata[3:0];
        end
        ADDR_SPLIT_THRESHOLD: begin
          split_threshold <= access_wdata[14:0];
        end
        ADDR_LAMBDA: begin
          lambda <= access_wdata[11:0];
        end
        ADDR_REF_INDEX: begin
          ref_index <= access_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the core's status and count on the core reset
  assign clear_frame_error = write & (access_addr == ADDR_STATUS) & access_wdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error_flag <= 1'b0;
    end else if (frame_error) begin
      frame_error_flag <= 1'b1;
    end else if (clear_frame_error) begin
      frame_error_flag <= 1'b0;
    end
  end

  // Note a beat held on the CU stream. The flag takes cu_tready with no register between, so that a
  // clearing write in the same cycle as a stall leaves it set, as for FRAME_ERROR.
  assign cu_stall       = cu_tvalid & ~cu_tready;
  assign clear_cu_stall = write & (access_addr == ADDR_STATUS) & access_wdata[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_stall_flag <= 1'b0;
    end else if (cu_stall) begin
      cu_stall_flag <= 1'b1;
    end else if (clear_cu_stall) begin
      cu_stall_flag <= 1'b0;
    end
  end

  stall_over_clear : assert property (@(posedge clk) disable iff (rst)
    (cu_stall && clear_cu_stall) |=> cu_stall_flag);
  stall_meets_clear : cover property (@(posedge clk) disable iff (rst)
    cu_stall && clear_cu_stall);

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (ctu_sent),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      ctu_count <= 16'd0;
    end else begin
      ctu_count <= ctu_count + 16'd1;
    end
  end

  // Count core resets on the register port reset alone
  assign core_reset_rise  = rst & ~rst_last;
  assign clear_reset_seen = write & (access_addr == ADDR_STATUS) & access_wdata[0];

  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      reset_seen  <= 1'b0;
      reset_count <= 8'd0;
    end else begin
      if (core_reset_rise) begin
        reset_seen <= 1'b1;
      end else if (clear_reset_seen) begin
        reset_seen <= 1'b0;
      end

      if (core_reset_rise && reset_count != 8'd255) begin
        reset_count <= reset_count + 8'd1;
      end
    end
  end

  revision u_revision (
    .value (revision_value)
  );

  // Read the addressed register
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_LANE_MASK: begin
        read_value[LANES-1:0] = lane_mask;
      end
      ADDR_DEPTH_ENABLE: begin
        read_value[3:0] = depth_enable;
      end
      ADDR_SPLIT_THRESHOLD: begin
        read_value[14:0] = split_threshold;
      end
      ADDR_LAMBDA: begin
        read_value[11:0] = lambda;
      end
      ADDR_REF_INDEX: begin
        read_value[3:0] = ref_index;
      end
      ADDR_STATUS: begin
        read_value[0]    = reset_seen;
        read_value[1]    = frame_error_flag;
        read_value[2]    = busy;
        read_value[3]    = cu_stall_flag;
        read_value[15:8] = reset_count;
      end
      ADDR_CTU_COUNT: begin
        read_value[15:0] = ctu_count;
      end
      ADDR_INFO: begin
        read_value[7:0]  = 8'(LANES);
        read_value[15:8] = revision_value;
      end
      default: begin
      end
    endcase
  end

  // The read data crossing has no reset, and a register port reset must not reload it under a
  // read that the register port still completes, so nothing forces its clock on
  clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (perform & ~access_we),
    .force_on (1'b0),
    .test_en  (test_en),
    .gclk     (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    acknowledge_rdata <= read_value;
  end

  // Arm the crossing's check at the first register port reset, because the registers that it reads start in any
  // state. Nothing but the check reads this flag, so synthesis drops it.
  logic rdata_checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      rdata_checks_armed <= 1'b1;
    end
  end

  // The crossing changes only at a performed read
  rdata_steady : assert property (@(posedge clk) disable iff (test_en !== 1'b0)
    (rdata_checks_armed && !(perform && !access_we)) |=> $stable(acknowledge_rdata));

endmodule
