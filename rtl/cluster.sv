// Vector clustering

module cluster #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        test_en,

  input  logic        search_start,
  input  logic [3:0]  depth_enable,
  input  logic [14:0] split_threshold,
  input  logic [3:0]  ref_index,

  output logic        vec_rd_en,
  output logic [7:0]  vec_rd_addr,
  input  logic [31:0] vec_rd_data,

  output logic        node_valid,
  input  logic        node_take,
  output logic [6:0]  node_addr,
  output logic [1:0]  node_depth,
  output logic [5:0]  node_index,
  output logic        node_searched,
  output logic        node_last,
  output logic [7:0]  node_seed_x,
  output logic [7:0]  node_seed_y,
  output logic [15:0] node_dmv_x,
  output logic [15:0] node_dmv_y
);

  localparam int HALF        = LANES / 2;
  localparam int QUEUE_DEPTH = 4;

  logic control_clk;
  logic leaf_clk;
  logic parent_clk;
  logic emit_clk;
  logic prepare_clk;
  logic clamp_clk;

  logic busy;

  // Read control
  logic       reading;
  logic [7:0] read_count;
  logic [2:0] reserved;
  logic [5:0] read_leaf;
  logic [2:0] leaf_need;
  logic       leaf_first;
  logic       read_issue;
  logic       pause;
  logic       reserve;

  // Vector arrival
  logic [2:0]         read_pending;
  logic               arrival;
  logic [7:0]         arrive_count;
  logic signed [13:0] vector_x;
  logic signed [13:0] vector_y;
  logic               vector_mismatch;

  // Leaf statistics
  logic               leaf_done;
  logic [5:0]         leaf_index;
  logic signed [15:0] leaf_sum_x;
  logic signed [15:0] leaf_sum_y;
  logic signed [13:0] leaf_min_x;
  logic signed [13:0] leaf_max_x;
  logic signed [13:0] leaf_min_y;
  logic signed [13:0] leaf_max_y;
  logic               leaf_mismatch;

  // Parent statistics, indexed by parent depth
  logic [2:0]         parent_due;
  logic signed [21:0] parent_sum_x [3];
  logic signed [21:0] parent_sum_y [3];
  logic signed [13:0] parent_min_x [3];
  logic signed [13:0] parent_max_x [3];
  logic signed [13:0] parent_min_y [3];
  logic signed [13:0] parent_max_y [3];
  logic               parent_mismatch [3];

  // Emitted node
  logic               emit_load;
  logic               emit_valid;
  logic [1:0]         emit_depth;
  logic [3:0]         emit_level;
  logic [5:0]         emit_index;
  logic signed [21:0] emit_sum_x;
  logic signed [21:0] emit_sum_y;
  logic signed [13:0] emit_min_x;
  logic signed [13:0] emit_max_x;
  logic signed [13:0] emit_min_y;
  logic signed [13:0] emit_max_y;
  logic               emit_mismatch;
  logic [1:0]         emit_parent;
  logic               emit_first_child;
  logic signed [21:0] parent_pick_sum_x;
  logic signed [21:0] parent_pick_sum_y;
  logic signed [13:0] parent_pick_min_x;
  logic signed [13:0] parent_pick_max_x;
  logic signed [13:0] parent_pick_min_y;
  logic signed [13:0] parent_pick_max_y;
  logic               parent_pick_mismatch;
  logic signed [21:0] merge_sum_x;
  logic signed [21:0] merge_sum_y;
  logic signed [13:0] merge_min_x;
  logic signed [13:0] merge_max_x;
  logic signed [13:0] merge_min_y;
  logic signed [13:0] merge_max_y;
  logic               merge_mismatch;

  // Rounding and limits
  logic [1:0]         depth_min;
  logic signed [14:0] pred_scaled_x;
  logic signed [14:0] pred_scaled_y;
  logic signed [13:0] seed_scaled_x;
  logic signed [13:0] seed_scaled_y;
  logic [7:0]         first_block;
  logic [5:0]         node_left;
  logic [5:0]         node_top;
  logic [6:0]         node_size;
  logic [6:0]         depth_base;

  logic               prepare_valid;
  logic [1:0]         prepare_depth;
  logic [5:0]         prepare_index;
  logic [6:0]         prepare_addr;
  logic               prepare_enabled;
  logic               prepare_at_min;
  logic               prepare_mismatch;
  logic signed [14:0] prepare_pred_scaled_x;
  logic signed [14:0] prepare_pred_scaled_y;
  logic signed [13:0] prepare_seed_scaled_x;
  logic signed [13:0] prepare_seed_scaled_y;
  logic [14:0]        prepare_spread_x;
  logic [14:0]        prepare_spread_y;
  logic signed [8:0]  low_x;
  logic signed [8:0]  low_y;
  logic signed [7:0]  prepare_low_x;
  logic signed [7:0]  prepare_high_x;
  logic signed [7:0]  prepare_low_y;
  logic signed [7:0]  prepare_high_y;
  logic signed [9:0]  prepare_below_x;
  logic signed [9:0]  prepare_below_y;

  // Clamp and decision
  logic               forced;
  logic               clamp_valid;
  logic [1:0]         clamp_depth;
  logic [5:0]         clamp_index;
  logic [6:0]         clamp_addr;
  logic               clamp_searched;
  logic signed [13:0] clamp_pred_x;
  logic signed [13:0] clamp_pred_y;
  logic signed [7:0]  clamp_seed_x;
  logic signed [7:0]  clamp_seed_y;
  logic signed [15:0] dmv_x;
  logic signed [15:0] dmv_y;

  // Descriptor queue
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic [64:0] queue_entry [QUEUE_DEPTH];
  logic [64:0] queue_head;
  logic [64:0] queue_write_data;

  // Clamp a seed that is still scaled by two. The rounded seed lies below the low limit exactly when
  // the scaled value is below twice that limit minus one, and above the high limit when the scaled
  // value exceeds twice that limit, so the compares run beside the rounding add.
  function automatic logic signed [7:0] clamp_seed(
    input logic signed [13:0] scaled,
    input logic signed [7:0]  low,
    input logic signed [9:0]  below,
    input logic signed [7:0]  high
  );
    logic signed [7:0] rounded;
    rounded = 8'((scaled + 14'sd1) >>> 1);
    if (scaled < 14'(below)) begin
      return low;
    end else if (scaled > (14'(high) <<< 1)) begin
      return high;
    end else begin
      return rounded;
    end
  endfunction

  // Gate every stage on its own activity
  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (busy | search_start),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (control_clk)
  );

  clock_gate u_leaf_gate (
    .clk      (clk),
    .enable   (arrival),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (leaf_clk)
  );

  clock_gate u_parent_gate (
    .clk      (clk),
    .enable   (emit_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (parent_clk)
  );

  clock_gate u_emit_gate (
    .clk      (clk),
    .enable   (emit_load),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (emit_clk)
  );

  clock_gate u_prepare_gate (
    .clk      (clk),
    .enable   (emit_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (prepare_clk)
  );

  clock_gate u_clamp_gate (
    .clk      (clk),
    .enable   (prepare_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (clamp_clk)
  );

  // Stay active until the root node is taken
  always_ff @(posedge control_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (search_start) begin
      busy <= 1'b1;
    end else if (node_take && node_last) begin
      busy <= 1'b0;
    end
  end

  // Reserve queue room for every node that a leaf completes
  assign read_leaf  = read_count[7:2];
  assign leaf_first = (read_count[1:0] == 2'd0);
  assign leaf_need  = 3'd1
                    + 3'(read_leaf[1:0] == 2'd3)
                    + 3'(read_leaf[3:0] == 4'd15)
                    + 3'(read_leaf == 6'd63);
  assign reserve    = !pause && reading && leaf_first && (4'(reserved) + 4'(leaf_need) <= 4'(QUEUE_DEPTH));
  assign read_issue = reserve || (!pause && reading && !leaf_first);

  // Issue vector reads
  always_ff @(posedge control_clk) begin
    if (rst) begin
      reading    <= 1'b0;
      read_count <= '0;
      reserved   <= '0;
      vec_rd_en  <= 1'b0;
      pause      <= 1'b0;
    end else begin
      vec_rd_en <= read_issue;

      // Pause for one cycle after each 32x32 node, because its own emission and that of its
      // 16x16 parent would otherwise meet the next leaf
      pause <= read_issue && (read_count[5:0] == 6'h3f);

      if (search_start) begin
        reading    <= 1'b1;
        read_count <= '0;
      end else if (read_issue) begin
        reading    <= (read_count != 8'd255);
        read_count <= read_count + 8'd1;
      end
      reserved <= reserved + (reserve ? leaf_need : 3'd0) - 3'(node_take);
    end
  end

  always_ff @(posedge control_clk) begin
    if (read_issue) begin
      vec_rd_addr <= read_count;
    end
  end

  // Follow the three-cycle bank latency
  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_pending <= '0;
      arrive_count <= '0;
      leaf_done    <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], vec_rd_en};
      if (search_start) begin
        arrive_count <= '0;
      end else if (arrival) begin
        arrive_count <= arrive_count + 8'd1;
      end
      leaf_done <= arrival && (arrive_count[1:0] == 2'd3);
    end
  end

  assign arrival         = read_pending[2];
  assign vector_x        = vec_rd_data[13:0];
  assign vector_y        = vec_rd_data[27:14];
  assign vector_mismatch = (vec_rd_data[31:28] != ref_index);

  // Accumulate the four vectors of a leaf
  always_ff @(posedge leaf_clk) begin
    leaf_index <= arrive_count[7:2];
    if (arrive_count[1:0] == 2'd0) begin
      leaf_sum_x    <= 16'(vector_x);
      leaf_sum_y    <= 16'(vector_y);
      leaf_min_x    <= vector_x;
      leaf_max_x    <= vector_x;
      leaf_min_y    <= vector_y;
      leaf_max_y    <= vector_y;
      leaf_mismatch <= vector_mismatch;
    end else begin
      leaf_sum_x    <= leaf_sum_x + 16'(vector_x);
      leaf_sum_y    <= leaf_sum_y + 16'(vector_y);
      leaf_min_x    <= (vector_x < leaf_min_x) ? vector_x : leaf_min_x;
      leaf_max_x    <= (vector_x > leaf_max_x) ? vector_x : leaf_max_x;
      leaf_min_y    <= (vector_y < leaf_min_y) ? vector_y : leaf_min_y;
      leaf_max_y    <= (vector_y > leaf_max_y) ? vector_y : leaf_max_y;
      leaf_mismatch <= leaf_mismatch | vector_mismatch;
    end
  end

  // Merge each emitted node into its parent
  assign emit_parent      = emit_depth - 2'd1;
  assign emit_first_child = (emit_index[1:0] == 2'd0);

  always_comb begin
    parent_pick_sum_x    = '0;
    parent_pick_sum_y    = '0;
    parent_pick_min_x    = '0;
    parent_pick_max_x    = '0;
    parent_pick_min_y    = '0;
    parent_pick_max_y    = '0;
    parent_pick_mismatch = 1'b0;
    for (int depth = 0; depth < 3; depth++) begin
      if (emit_level[depth + 1]) begin
        parent_pick_sum_x    = parent_pick_sum_x | parent_sum_x[depth];
        parent_pick_sum_y    = parent_pick_sum_y | parent_sum_y[depth];
        parent_pick_min_x    = parent_pick_min_x | parent_min_x[depth];
        parent_pick_max_x    = parent_pick_max_x | parent_max_x[depth];
        parent_pick_min_y    = parent_pick_min_y | parent_min_y[depth];
        parent_pick_max_y    = parent_pick_max_y | parent_max_y[depth];
        parent_pick_mismatch = parent_pick_mismatch | parent_mismatch[depth];
      end
    end
  end

  always_comb begin
    if (emit_first_child) begin
      merge_sum_x    = emit_sum_x;
      merge_sum_y    = emit_sum_y;
      merge_min_x    = emit_min_x;
      merge_max_x    = emit_max_x;
      merge_min_y    = emit_min_y;
      merge_max_y    = emit_max_y;
      merge_mismatch = emit_mismatch;
    end else begin
      merge_sum_x    = parent_pick_sum_x + emit_sum_x;
      merge_sum_y    = parent_pick_sum_y + emit_sum_y;
      merge_min_x    = (emit_min_x < parent_pick_min_x) ? emit_min_x : parent_pick_min_x;
      merge_max_x    = (emit_max_x > parent_pick_max_x) ? emit_max_x : parent_pick_max_x;
      merge_min_y    = (emit_min_y < parent_pick_min_y) ? emit_min_y : parent_pick_min_y;
      merge_max_y    = (emit_max_y > parent_pick_max_y) ? emit_max_y : parent_pick_max_y;
      merge_mismatch = parent_pick_mismatch | emit_mismatch;
    end
  end

  always_ff @(posedge parent_clk) begin
    for (int depth = 0; depth < 3; depth++) begin
      if (emit_level[depth + 1]) begin
        parent_sum_x[depth]    <= merge_sum_x;
        parent_sum_y[depth]    <= merge_sum_y;
        parent_min_x[depth]    <= merge_min_x;
        parent_max_x[depth]    <= merge_max_x;
        parent_min_y[depth]    <= merge_min_y;
        parent_max_y[depth]    <= merge_max_y;
        parent_mismatch[depth] <= merge_mismatch;
      end
    end
  end

  // Emit one node a cycle in post-order
  assign emit_load = leaf_done | (|parent_due);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      parent_due <= '0;
    end else begin
      emit_valid <= emit_load;
      for (int depth = 0; depth < 3; depth++) begin
        parent_due[depth] <= emit_valid && emit_level[depth + 1] && (emit_index[1:0] == 2'd3);
      end
    end
  end

  // Load a parent two cycles after its last child. The child is still in the emit register then,
  // so the parent's depth and index follow from it.
  always_ff @(posedge emit_clk) begin
    if (leaf_done) begin
      emit_depth    <= 2'd3;
      emit_level    <= 4'b1000;
      emit_index    <= leaf_index;
      emit_sum_x    <= 22'(leaf_sum_x);
      emit_sum_y    <= 22'(leaf_sum_y);
      emit_min_x    <= leaf_min_x;
      emit_max_x    <= leaf_max_x;
      emit_min_y    <= leaf_min_y;
      emit_max_y    <= leaf_max_y;
      emit_mismatch <= leaf_mismatch;
    end else begin
      emit_depth    <= emit_parent;
      emit_level    <= emit_level >> 1;
      emit_index    <= emit_index >> 2;
      emit_sum_x    <= '0;
      emit_sum_y    <= '0;
      emit_min_x    <= '0;
      emit_max_x    <= '0;
      emit_min_y    <= '0;
      emit_max_y    <= '0;
      emit_mismatch <= 1'b0;
      for (int depth = 0; depth < 3; depth++) begin
        if (parent_due[depth]) begin
          emit_sum_x    <= parent_sum_x[depth];
          emit_sum_y    <= parent_sum_y[depth];
          emit_min_x    <= parent_min_x[depth];
          emit_max_x    <= parent_max_x[depth];
          emit_min_y    <= parent_min_y[depth];
          emit_max_y    <= parent_max_y[depth];
          emit_mismatch <= parent_mismatch[depth];
        end
      end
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

  // Check that a leaf never meets a parent in the emit register.
  // The second check reads the cycle before, so it starts one cycle after the first.
  emit_single : assert property (@(posedge clk) disable iff (rst)
    checks_armed |-> $onehot0({leaf_done, parent_due}));
  emit_child  : assert property (@(posedge clk) disable iff (rst)
    (checks_armed && $past(checks_armed) && (|parent_due)) |-> !$past(emit_load));

  // Round the sums and derive the window limits
  assign depth_min = depth_enable[3] ? 2'd3 :
                     depth_enable[2] ? 2'd2 :
                     depth_enable[1] ? 2'd1 : 2'd0;

  // Scale the sums before rounding, so that the add is narrow and the shift is a select
  always_comb begin
    pred_scaled_x = '0;
    pred_scaled_y = '0;
    seed_scaled_x = '0;
    seed_scaled_y = '0;
    for (int depth = 0; depth < 4; depth++) begin
      if (emit_level[depth]) begin
        pred_scaled_x = pred_scaled_x | 15'(emit_sum_x >>> (7 - 2 * depth));
        pred_scaled_y = pred_scaled_y | 15'(emit_sum_y >>> (7 - 2 * depth));
        seed_scaled_x = seed_scaled_x | 14'(emit_sum_x >>> (9 - 2 * depth));
        seed_scaled_y = seed_scaled_y | 14'(emit_sum_y >>> (9 - 2 * depth));
      end
    end
  end

  assign first_block = 8'({2'b00, emit_index} << {3'd4 - 3'(emit_depth), 1'b0});
  assign node_left   = {first_block[6], first_block[4], first_block[2], first_block[0], 2'b00};
  assign node_top    = {first_block[7], first_block[5], first_block[3], first_block[1], 2'b00};
  assign node_size   = 7'd64 >> emit_depth;

  always_comb begin
    case (emit_depth)
      2'd0:    depth_base = 7'd0;
      2'd1:    depth_base = 7'd1;
      2'd2:    depth_base = 7'd5;
      default: depth_base = 7'd21;
    endcase
  end

  assign low_x = 9'(HALF - 32) - 9'(node_left);
  assign low_y = -9'sd31 - 9'(node_top);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      prepare_valid <= 1'b0;
    end else begin
      prepare_valid <= emit_valid;
    end
  end

  always_ff @(posedge prepare_clk) begin
    prepare_depth         <= emit_depth;
    prepare_index         <= emit_index;
    prepare_addr          <= depth_base + 7'(emit_index);
    prepare_enabled       <= depth_enable[emit_depth];
    prepare_at_min        <= (emit_depth == depth_min);
    prepare_mismatch      <= emit_mismatch;
    prepare_pred_scaled_x <= pred_scaled_x;
    prepare_pred_scaled_y <= pred_scaled_y;
    prepare_seed_scaled_x <= seed_scaled_x;
    prepare_seed_scaled_y <= seed_scaled_y;
    prepare_spread_x      <= 15'(15'(emit_max_x) - 15'(emit_min_x));
    prepare_spread_y      <= 15'(15'(emit_max_y) - 15'(emit_min_y));
    prepare_low_x         <= 8'(low_x);
    prepare_high_x        <= 8'(9'(97 - LANES + HALF) - 9'(node_left) - 9'(node_size));
    prepare_low_y         <= 8'(low_y);
    prepare_high_y        <= 8'(9'sd95 - 9'(node_top) - 9'(node_size));
    prepare_below_x       <= (10'(low_x) <<< 1) - 10'sd1;
    prepare_below_y       <= (10'(low_y) <<< 1) - 10'sd1;
  end

  // Decide search or skip and clamp the seed
  assign forced = (prepare_spread_x > split_threshold)
                | (prepare_spread_y > split_threshold)
                | prepare_mismatch;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= prepare_valid;
    end
  end

  always_ff @(posedge clamp_clk) begin
    clamp_depth    <= prepare_depth;
    clamp_index    <= prepare_index;
    clamp_addr     <= prepare_addr;
    clamp_searched <= prepare_enabled && (prepare_at_min || !forced);
    clamp_pred_x   <= 14'((prepare_pred_scaled_x + 15'sd1) >>> 1);
    clamp_pred_y   <= 14'((prepare_pred_scaled_y + 15'sd1) >>> 1);
    clamp_seed_x   <= clamp_seed(prepare_seed_scaled_x, prepare_low_x, prepare_below_x, prepare_high_x);
    clamp_seed_y   <= clamp_seed(prepare_seed_scaled_y, prepare_low_y, prepare_below_y, prepare_high_y);
  end

  // Form the vector difference on the way into the queue
  assign dmv_x = (16'(clamp_seed_x) <<< 2) - 16'(clamp_pred_x);
  assign dmv_y = (16'(clamp_seed_y) <<< 2) - 16'(clamp_pred_y);

  assign queue_write_data = {
    clamp_addr,
    clamp_depth,
    clamp_index,
    clamp_searched,
    (clamp_depth == 2'd0),
    clamp_seed_x,
    clamp_seed_y,
    dmv_x,
    dmv_y
  };

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [64:0] entry_data;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (clamp_valid && (write_pointer == 2'(entry))),
      .force_on (rst_port),
      .test_en  (test_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= queue_write_data;
    end

    assign queue_entry[entry] = entry_data;
  end

  always_ff @(posedge control_clk) begin
    if (rst || search_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(clamp_valid);
      read_pointer  <= read_pointer + 2'(node_take);
      queue_count   <= queue_count + 3'(clamp_valid) - 3'(node_take);
    end
  end

  // Present the oldest descriptor
  assign queue_head    = queue_entry[read_pointer];
  assign node_valid    = (queue_count != 3'd0);
  assign node_addr     = queue_head[64:58];
  assign node_depth    = queue_head[57:56];
  assign node_index    = queue_head[55:50];
  assign node_searched = queue_head[49];
  assign node_last     = queue_head[48];
  assign node_seed_x   = queue_head[47:40];
  assign node_seed_y   = queue_head[39:32];
  assign node_dmv_x    = queue_head[31:16];
  assign node_dmv_y    = queue_head[15:0];

endmodule
