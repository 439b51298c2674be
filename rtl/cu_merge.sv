// CU merge and emission

module cu_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        test_en,

  input  logic        search_done,
  input  logic        row_start,
  input  logic [3:0]  ref_index,

  output logic        best_rd_en,
  output logic [6:0]  best_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] best_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        cu_tvalid,
  input  logic        cu_tready,
  output logic [63:0] cu_tdata,
  output logic        cu_tlast,
  output logic        cu_tuser,

  output logic        emit_done
);

  localparam logic [23:0] COST_MAX = 24'hFFFFFF;

  typedef enum logic [1:0] {
    IDLE,
    MERGE,
    WALK,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic        active_clk;

  // Node cursor, one base-4 digit per depth below the root
  logic [1:0]  depth;
  logic [1:0]  digit_a;
  logic [1:0]  digit_b;
  logic [1:0]  digit_c;
  logic [6:0]  node_addr;
  logic        issue_done;
  logic        merge_issue;
  logic        walk_step;
  logic        walk_split;
  logic        emit_issue;
  logic        walk_end;
  logic        first_pending;
  logic [1:0]  outstanding;

  // Read pipeline, stage 3 lines up with the bank data
  logic [3:1]  stage_merge;
  logic [3:1]  stage_emit;
  logic [1:0]  stage_depth [1:3];
  logic [2:0]  stage_x     [1:3];
  logic [2:0]  stage_y     [1:3];
  logic [3:1]  stage_last;
  logic [3:1]  stage_first;

  // Merge pass
  logic        node_valid;
  logic [3:0]  node_level;
  logic [1:0]  node_digit_a;
  logic [1:0]  node_digit_b;
  logic [23:0] node_cost;
  logic [23:0] running_sum [3];
  logic [2:0]  running_full;
  logic [23:0] running_value [3];
  logic        split_root;
  logic [3:0]  split_32;
  logic [15:0] split_16;
  logic [23:0] parent_sum;
  logic [23:0] children_sum;
  logic        node_keep;
  logic [24:0] sum_next [3];
  logic        next_within_keep;
  logic        next_within_split;
  logic [23:0] next_cost;

  // Emission buffer
  logic        cu_push;
  logic        cu_pop;
  logic [65:0] cu_entry;
  logic        tail_valid;
  logic [65:0] tail_entry;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  // Test value <= addend_a + addend_b with one carry-save row and one carry chain
  function automatic logic at_most(
    input logic [23:0] value,
    input logic [23:0] addend_a,
    input logic [23:0] addend_b
  );
    logic [23:0] partial_sum;
    logic [24:0] partial_carry;
    partial_sum   = addend_a ^ addend_b ^ ~value;
    partial_carry = {(addend_a & addend_b) | (addend_a & ~value) | (addend_b & ~value), 1'b1};
    return ({2'b00, partial_sum} + {1'b0, partial_carry}) >= 26'h1000000;
  endfunction

  clock_gate u_active_gate (
    .clk      (clk),
    .enable   ((phase != IDLE) | search_done | emit_done),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (active_clk)
  );

  // Address the node under the cursor
  always_comb begin
    case (depth)
      2'd0: node_addr = 7'd0;
      2'd1: node_addr = 7'd1 + {5'd0, digit_a};
      2'd2: node_addr = 7'd5 + {3'd0, digit_a, digit_b};
      default: node_addr = 7'd21 + {1'b0, digit_a, digit_b, digit_c};
    endcase
  end

  // Look up the split flag under the cursor
  always_comb begin
    case (depth)
      2'd0: walk_split = split_root;
      2'd1: walk_split = split_32[digit_a];
      2'd2: walk_split = split_16[{digit_a, digit_b}];
      default: walk_split = 1'b0;
    endcase
  end

  assign merge_issue = (phase == MERGE) & ~issue_done;
  assign walk_step   = (phase == WALK) & (outstanding != 2'd2);
  assign emit_issue  = walk_step & ~walk_split;
  assign walk_end    = (depth == 2'd0)
                     | ((depth == 2'd1) & (digit_a == 2'd3))
                     | ((depth == 2'd2) & (digit_a == 2'd3) & (digit_b == 2'd3))
                     | ((depth == 2'd3) & (digit_a == 2'd3) & (digit_b == 2'd3) & (digit_c == 2'd3));

  assign best_rd_en   = merge_issue | emit_issue;
  assign best_rd_addr = node_addr;

  // Step the phase
  always_ff @(posedge active_clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (search_done) begin
            phase <= MERGE;
          end
        end
        MERGE: begin
          if (node_valid && node_level[0]) begin
            phase <= WALK;
          end
        end
        WALK: begin
          if (emit_issue && walk_end) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (cu_pop && cu_tlast) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Move the cursor in post-order while merging and in z-order while emitting
  always_ff @(posedge active_clk) begin
    if (rst) begin
      depth      <= 2'd3;
      digit_a    <= 2'd0;
      digit_b    <= 2'd0;
      digit_c    <= 2'd0;
      issue_done <= 1'b0;
    end else if (phase == IDLE) begin
      depth      <= 2'd3;
      digit_a    <= 2'd0;
      digit_b    <= 2'd0;
      digit_c    <= 2'd0;
      issue_done <= 1'b0;
    end else if (phase == MERGE && node_valid && node_level[0]) begin
      depth   <= 2'd0;
      digit_a <= 2'd0;
      digit_b <= 2'd0;
      digit_c <= 2'd0;
    end else if (merge_issue) begin
      case (depth)
        2'd3: begin
          if (digit_c != 2'd3) begin
            digit_c <= digit_c + 2'd1;
          end else begin
            depth <= 2'd2;
          end
        end
        2'd2: begin
          if (digit_b != 2'd3) begin
            digit_b <= digit_b + 2'd1;
            digit_c <= 2'd0;
            depth   <= 2'd3;
          end else begin
            depth <= 2'd1;
          end
        end
        2'd1: begin
          if (digit_a != 2'd3) begin
            digit_a <= digit_a + 2'd1;
            digit_b <= 2'd0;
            digit_c <= 2'd0;
            depth   <= 2'd3;
          end else begin
            depth <= 2'd0;
          end
        end
        default: begin
          issue_done <= 1'b1;
        end
      endcase
    end else if (walk_step && walk_split) begin
      depth <= depth + 2'd1;
    end else if (emit_issue) begin
      // Digits below the cursor stay 0, so they give the CU position directly
      if (depth == 2'd3 && digit_c != 2'd3) begin
        digit_c <= digit_c + 2'd1;
      end else if (depth >= 2'd2 && digit_b != 2'd3) begin
        digit_b <= digit_b + 2'd1;
        digit_c <= 2'd0;
        depth   <= 2'd2;
      end else if (depth >= 2'd1 && digit_a != 2'd3) begin
        digit_a <= digit_a + 2'd1;
        digit_b <= 2'd0;
        digit_c <= 2'd0;
        depth   <= 2'd1;
      end
    end
  end

  // Count reads and buffered CUs against the two output entries
  always_ff @(posedge active_clk) begin
    if (rst) begin
      outstanding   <= 2'd0;
      first_pending <= 1'b0;
    end else begin
      case ({emit_issue, cu_pop})
        2'b10: outstanding <= outstanding + 2'd1;
        2'b01: outstanding <= outstanding - 2'd1;
        default: begin
        end
      endcase

      if (search_done) begin
        first_pending <= row_start;
      end else if (emit_issue) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Carry each read through the bank latency
  always_ff @(posedge active_clk) begin
    if (rst) begin
      stage_merge <= 3'b000;
      stage_emit  <= 3'b000;
    end else begin
      stage_merge <= {stage_merge[2:1], merge_issue};
      stage_emit  <= {stage_emit[2:1], emit_issue};
    end
  end

  always_ff @(posedge active_clk) begin
    stage_depth[1] <= depth;
    stage_x[1]     <= {digit_a[0], digit_b[0], digit_c[0]};
    stage_y[1]     <= {digit_a[1], digit_b[1], digit_c[1]};
    stage_last[1]  <= walk_end;
    stage_first[1] <= first_pending;
    for (int stage = 2; stage <= 3; stage++) begin
      stage_depth[stage] <= stage_depth[stage-1];
      stage_x[stage]     <= stage_x[stage-1];
      stage_y[stage]     <= stage_y[stage-1];
      stage_last[stage]  <= stage_last[stage-1];
      stage_first[stage] <= stage_first[stage-1];
    end
  end

  // Register the node read from the bank
  always_ff @(posedge active_clk) begin
    if (rst) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= stage_merge[3];
    end
  end

  always_ff @(posedge active_clk) begin
    node_level    <= 4'b0001 << stage_depth[3];
    node_digit_a  <= {stage_y[3][2], stage_x[3][2]};
    node_digit_b  <= {stage_y[3][1], stage_x[3][1]};
    node_cost     <= best_rd_data[23:0];
  end

  // Decide each node as it is registered, so that the sums take the decision from a flop
  always_ff @(posedge active_clk) begin
    node_keep <= best_rd_data[52]
               & ((stage_depth[3] == 2'd3) | (node_keep ? next_within_keep : next_within_split));
  end

  // Keep each running sum with a flag for having passed the cost limit, so that the
  // saturation is applied where the sum is read rather than at the end of the add
  for (genvar level = 0; level < 3; level++) begin : g_value
    assign running_value[level] = running_sum[level] | {24{running_full[level]}};
  end

  always_comb begin
    parent_sum   = ({24{node_level[1]}} & running_value[0])
                 | ({24{node_level[2]}} & running_value[1])
                 | ({24{node_level[3]}} & running_value[2]);
    children_sum = ({24{node_level[0]}} & running_value[0])
                 | ({24{node_level[1]}} & running_value[1])
                 | ({24{node_level[2]}} & running_value[2]);
  end

  // Add the chosen cost of the node to its parent's sum
  for (genvar level = 0; level < 3; level++) begin : g_sum
    logic [23:0] addend;

    if (level < 2) begin : g_inner
      assign addend = node_keep ? node_cost : running_value[level+1];
    end else begin : g_leaf
      assign addend = node_keep ? node_cost : COST_MAX;
    end

    assign sum_next[level] = {1'b0, running_sum[level]} + {1'b0, addend};
  end

  // Compare the next node, which is the parent when it is not a leaf, against both sums
  assign next_cost         = best_rd_data[23:0];
  assign next_within_keep  = at_most(next_cost, parent_sum, node_cost);
  assign next_within_split = node_level[3] | at_most(next_cost, parent_sum, children_sum);

  always_ff @(posedge active_clk) begin
    if (rst || phase == IDLE) begin
      for (int level = 0; level < 3; level++) begin
        running_sum[level]  <= 24'd0;
        running_full[level] <= 1'b0;
      end
    end else if (node_valid) begin
      for (int level = 0; level < 3; level++) begin
        if (node_level[level+1]) begin
          running_sum[level]  <= sum_next[level][23:0];
          running_full[level] <= running_full[level] | sum_next[level][24];
        end else if (node_level[level]) begin
          running_sum[level]  <= 24'd0;
          running_full[level] <= 1'b0;
        end
      end
    end
  end

  // Record the split decisions above the leaves
  always_ff @(posedge active_clk) begin
    if (node_valid && node_level[0]) begin
      split_root <= ~node_keep;
    end
    if (node_valid && node_level[1]) begin
      split_32[node_digit_a] <= ~node_keep;
    end
    if (node_valid && node_level[2]) begin
      split_16[{node_digit_a, node_digit_b}] <= ~node_keep;
    end
  end

  // Queue the CU word in two entries, the head driving the port
  assign cu_push  = stage_emit[3];
  assign cu_pop   = cu_tvalid & cu_tready;
  assign cu_entry = {stage_first[3], stage_last[3], best_rd_data[23:0], ref_index, best_rd_data[51:38],
                     best_rd_data[37:24], stage_depth[3], stage_y[3], stage_x[3]};

  assign head_load = (cu_push & (~cu_tvalid | cu_pop)) | (cu_pop & tail_valid);
  assign tail_load = cu_push & cu_tvalid & ~cu_pop;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      cu_tvalid  <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      cu_tvalid  <= cu_push | tail_valid | (cu_tvalid & ~cu_pop);
      tail_valid <= (tail_valid & ~cu_pop) | tail_load;
    end
  end

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (head_clk)
  );

  clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    {cu_tuser, cu_tlast, cu_tdata} <= tail_valid ? tail_entry : cu_entry;
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= cu_entry;
  end

  always_ff @(posedge active_clk) begin
    if (rst) begin
      emit_done <= 1'b0;
    end else begin
      emit_done <= cu_pop & cu_tlast;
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

  // Check the read credit against the two entries
  output_space : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    checks_armed |-> !(cu_push && tail_valid));

endmodule
