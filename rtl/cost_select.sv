// Lane cost select

module cost_select #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_port,
  input  logic                          test_en,

  input  logic [LANES-1:0]              lane_enable,
  input  logic [LANES*3*24-1:0]         lane_cost,
  input  logic [LANES-1:0]              lane_cost_valid,

  input  logic                          bc_valid,
  input  logic                          bc_node_start,
  input  logic                          bc_node_end,
  input  logic                          bc_skip,
  input  logic                          bc_ctu_end,
  input  logic [6:0]                    bc_node_addr,
  input  logic [7:0]                    bc_seed_x,
  input  logic [7:0]                    bc_seed_y,

  output logic                          best_wr_en,
  output logic [6:0]                    best_wr_addr,
  output logic [63:0]                   best_wr_data,
  output logic                          search_done
);

  localparam int WEST       = LANES / 2;
  localparam int EAST       = LANES - WEST;
  localparam int LANE_BITS  = $clog2(LANES);

  // The broadcast inputs here come from the aligner's output register, two stages ahead of each lane's input register.
  // A lane's costs therefore appear when its node's end token reaches stage 8 of the token pipeline.
  localparam int RESULT_STAGE = 8;
  localparam int WRITE_STAGE  = RESULT_STAGE + EAST;
  localparam int STAGES       = WRITE_STAGE + 1;

  typedef struct packed {
    logic [23:0] cost;
    logic [1:0]  offset;
  } offer_t;

  typedef struct packed {
    logic [23:0]          cost;
    logic [LANE_BITS-1:0] lane;
    logic [1:0]           offset;
  } candidate_t;

  logic token_in;

  assign token_in = (bc_valid & bc_node_end) | bc_skip;

  // Hold the node's address and seed from its first beat

  logic       node_clk;
  logic [6:0] node_addr;
  logic [7:0] node_seed_x;
  logic [7:0] node_seed_y;

  clock_gate u_node_gate (
    .clk      (clk),
    .enable   (bc_valid & bc_node_start),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_addr   <= bc_node_addr;
    node_seed_x <= bc_seed_x;
    node_seed_y <= bc_seed_y;
  end

  // Token pipeline

  logic [STAGES-1:0] token_valid;
  logic [STAGES-1:0] token_searched;
  logic [STAGES-1:0] token_ctu_end;
  logic [6:0]        token_addr [STAGES];
  logic              token_clk;

  clock_gate u_token_gate (
    .clk      (clk),
    .enable   (token_in | (|token_valid) | best_wr_en | search_done),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], token_in};
    end
    token_searched <= {token_searched[STAGES-2:0], bc_valid & bc_node_end};
    token_ctu_end  <= {token_ctu_end[STAGES-2:0], bc_ctu_end};
    token_addr[0]  <= bc_skip ? bc_node_addr : node_addr;
    for (int s = 1; s < STAGES; s++) begin
      token_addr[s] <= token_addr[s-1];
    end
  end

  logic [STAGES-1:0] searched_at;

  assign searched_at = token_valid & token_searched;

  // Keep the seed until the write, because the next node may start in the cycle after this one ends

  logic       seed_clk;
  logic [7:0] seed_x;
  logic [7:0] seed_y;

  clock_gate u_seed_gate (
    .clk      (clk),
    .enable   (searched_at[0]),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_x <= node_seed_x;
    seed_y <= node_seed_y;
  end

  // Best of three offsets in each lane, lower offset on equal cost

  logic   lane_best_clk;
  offer_t lane_best [LANES];

  clock_gate u_lane_best_gate (
    .clk      (clk),
    .enable   (searched_at[RESULT_STAGE]),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (lane_best_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane_best
    logic [23:0] cost0;
    logic [23:0] cost1;
    logic [23:0] cost2;
    logic        take1;
    logic        take2;

    assign cost0 = lane_cost[24*(3*k)   +: 24];
    assign cost1 = lane_cost[24*(3*k+1) +: 24];
    assign cost2 = lane_cost[24*(3*k+2) +: 24];
    assign take2 = (cost2 < cost0) & (cost2 < cost1);
    assign take1 = (cost1 < cost0) & ~(cost2 < cost1);

    // Offer 0xFFFFFF from a disabled lane, because no lane cost reaches that value
    always_ff @(posedge lane_best_clk) begin
      if (!lane_enable[k]) begin
        lane_best[k].cost   <= 24'hFFFFFF;
        lane_best[k].offset <= 2'd0;
      end else if (take2) begin
        lane_best[k].cost   <= cost2;
        lane_best[k].offset <= 2'd2;
      end else if (take1) begin
        lane_best[k].cost   <= cost1;
        lane_best[k].offset <= 2'd1;
      end else begin
        lane_best[k].cost   <= cost0;
        lane_best[k].offset <= 2'd0;
      end
    end
  end

  // Minimum chains toward the centre
  // West runs from lane 0 upward and a later lane takes over only when strictly lower.
  // East runs from lane N-1 downward and a lower lane takes over when lower or equal.
  // Each step loads once per node, in the cycle after the step before it.

  candidate_t west [WEST];
  candidate_t east [EAST];

  assign west[0] = '{cost: lane_best[0].cost, lane: '0, offset: lane_best[0].offset};
  assign east[0] = '{cost: lane_best[LANES-1].cost, lane: LANE_BITS'(LANES-1), offset: lane_best[LANES-1].offset};

  for (genvar j = 1; j < EAST; j++) begin : g_chain
    logic       chain_clk;
    candidate_t east_step;

    clock_gate u_chain_gate (
      .clk      (clk),
      .enable   (searched_at[RESULT_STAGE+j]),
      .force_on (rst_port),
      .test_en  (test_en),
      .gclk     (chain_clk)
    );

    if (j < WEST) begin : g_west
      candidate_t west_step;

      always_ff @(posedge chain_clk) begin
        if (lane_best[j].cost < west[j-1].cost) begin
          west_step <= '{cost: lane_best[j].cost, lane: LANE_BITS'(j), offset: lane_best[j].offset};
        end else begin
          west_step <= west[j-1];
        end
      end

      assign west[j] = west_step;
    end

    always_ff @(posedge chain_clk) begin
      if (lane_best[LANES-1-j].cost <= east[j-1].cost) begin
        east_step <= '{cost: lane_best[LANES-1-j].cost, lane: LANE_BITS'(LANES-1-j), offset: lane_best[LANES-1-j].offset};
      end else begin
        east_step <= east[j-1];
      end
    end

    assign east[j] = east_step;
  end

  // Centre pick and best bank word

  candidate_t  west_final;
  candidate_t  east_final;
  logic [23:0] winner_cost;
  logic [1:0]  winner_offset;
  logic        take_east;
  logic [9:0]  west_x;
  logic [9:0]  east_x;
  logic [9:0]  winner_x;
  logic [9:0]  winner_y;
  logic [13:0] mv_x;
  logic [13:0] mv_y;

  assign west_final = west[WEST-1];
  assign east_final = east[EAST-1];
  assign take_east  = east_final.cost < west_final.cost;
  assign winner_cost   = take_east ? east_final.cost : west_final.cost;
  assign winner_offset = take_east ? east_final.offset : west_final.offset;

  // Form both sides' whole-pel x ahead of the pick
  assign west_x   = {{2{seed_x[7]}}, seed_x} + 10'(west_final.lane) - 10'(WEST);
  assign east_x   = {{2{seed_x[7]}}, seed_x} + 10'(east_final.lane) - 10'(WEST);
  assign winner_x = take_east ? east_x : west_x;
  assign winner_y = {{2{seed_y[7]}}, seed_y} + 10'(winner_offset) - 10'd1;
  assign mv_x     = {{2{winner_x[9]}}, winner_x, 2'b00};
  assign mv_y     = {{2{winner_y[9]}}, winner_y, 2'b00};

  logic write_clk;
  logic write_ctu_end;

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (token_valid[WRITE_STAGE]),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    best_wr_addr <= token_addr[WRITE_STAGE];
    if (token_searched[WRITE_STAGE]) begin
      best_wr_data <= {11'd0, 1'b1, mv_y, mv_x, winner_cost};
    end else begin
      best_wr_data <= 64'd0;
    end
  end

  always_ff @(posedge token_clk) begin
    if (rst) begin
      best_wr_en    <= 1'b0;
      write_ctu_end <= 1'b0;
      search_done   <= 1'b0;
    end else begin
      best_wr_en    <= token_valid[WRITE_STAGE];
      write_ctu_end <= token_valid[WRITE_STAGE] & token_ctu_end[WRITE_STAGE];
      search_done   <= best_wr_en & write_ctu_end;
    end
  end

  // Arm the checks at the first reset, because the registers that they read start in any state.
  // Nothing but the checks reads this flag, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that searched nodes are far enough apart for the held lane results and seed
  node_spacing : assert property (@(posedge clk) disable iff (rst)
    (checks_armed && bc_valid && bc_node_end) |-> !(|searched_at));

  // Check that every enabled lane handed over its costs in the expected cycle
  lane_costs_on_time : assert property (@(posedge clk) disable iff (rst)
    (checks_armed && searched_at[RESULT_STAGE]) |-> &(lane_cost_valid | ~lane_enable));

endmodule
