// SATD lane

module satd_lane #(
  parameter int LANES      = 8,
  parameter int LANE_INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_port,
  input  logic                          test_en,

  input  logic                          lane_enable,
  input  logic [11:0]                   lambda,

  input  logic                          bc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*(LANES+3)*8-1:0]      bc_ref,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]                   bc_src,
  input  logic                          bc_half,
  input  logic [1:0]                    bc_offset,
  input  logic                          bc_node_start,
  input  logic                          bc_node_end,
  input  logic [15:0]                   bc_dmv_x,
  input  logic [15:0]                   bc_dmv_y,

  output logic [3*24-1:0]               cost,
  output logic                          cost_valid
);

  localparam int ROW_PIXELS = LANES + 3;
  localparam int DX         = LANE_INDEX - LANES / 2;

  localparam logic signed [16:0] DMV_X_OFFSET = 17'(4 * DX);

  // Bit length of a magnitude (0 for 0)
  function automatic logic [4:0] bit_length(input logic [15:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        length = 5'(b + 1);
      end
    end
    return length;
  endfunction

  // Pipeline valids
  logic        input_valid;
  logic        row_valid;
  logic        column_valid;
  logic        pair_valid;
  logic        block_valid;
  logic        sum_valid;
  logic        finish;
  logic [2:0]  fresh;

  // Rate term controls
  logic        rate_active;
  logic [1:0]  rate_count;
  logic        magnitude_valid;
  logic        length_valid;
  logic        product_valid;

  logic        control_enable;
  logic        control_clk;

  assign control_enable = (bc_valid & lane_enable)
                        | input_valid
                        | row_valid
                        | column_valid
                        | pair_valid
                        | block_valid
                        | sum_valid
                        | finish
                        | cost_valid
                        | rate_active
                        | magnitude_valid
                        | length_valid
                        | product_valid;

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_enable),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (control_clk)
  );

  // Lane input register

  logic        input_clk;
  logic        dmv_clk;
  logic [63:0] input_ref;
  logic [63:0] input_src;
  logic        input_half;
  logic [1:0]  input_offset;
  logic        input_start;
  logic        input_end;
  logic [15:0] dmv_x;
  logic [15:0] dmv_y;

  clock_gate u_input_gate (
    .clk      (clk),
    .enable   (bc_valid & lane_enable),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (input_clk)
  );

  clock_gate u_dmv_gate (
    .clk      (clk),
    .enable   (bc_valid & bc_node_start & lane_enable),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (dmv_clk)
  );

  // Take this lane's four pixels of each reference row
  always_ff @(posedge input_clk) begin
    for (int r = 0; r < 2; r++) begin
      input_ref[32*r +: 32] <= bc_ref[8*(r*ROW_PIXELS+LANE_INDEX) +: 32];
    end
    input_src    <= bc_src;
    input_half   <= bc_half;
    input_offset <= bc_offset;
    input_start  <= bc_node_start;
    input_end    <= bc_node_end;
  end

  always_ff @(posedge dmv_clk) begin
    dmv_x <= bc_dmv_x;
    dmv_y <= bc_dmv_y;
  end

  // First horizontal butterfly on the differences

  logic              row_clk;
  logic signed [9:0] row_stage [2][4];
  logic              row_half;
  logic [1:0]        row_offset;
  logic              row_start;
  logic              row_end;

  clock_gate u_row_gate (
    .clk      (clk),
    .enable   (input_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int r = 0; r < 2; r++) begin
      row_stage[r][0] <= $signed({2'b00, input_src[32*r +: 8]})
                       + $signed({2'b00, input_src[32*r+8 +: 8]})
                       - $signed({2'b00, input_ref[32*r +: 8]})
                       - $signed({2'b00, input_ref[32*r+8 +: 8]});
      row_stage[r][1] <= $signed({2'b00, input_src[32*r +: 8]})
                       - $signed({2'b00, input_src[32*r+8 +: 8]})
                       - $signed({2'b00, input_ref[32*r +: 8]})
                       + $signed({2'b00, input_ref[32*r+8 +: 8]});
      row_stage[r][2] <= $signed({2'b00, input_src[32*r+16 +: 8]})
                       + $signed({2'b00, input_src[32*r+24 +: 8]})
                       - $signed({2'b00, input_ref[32*r+16 +: 8]})
                       - $signed({2'b00, input_ref[32*r+24 +: 8]});
      row_stage[r][3] <= $signed({2'b00, input_src[32*r+16 +: 8]})
                       - $signed({2'b00, input_src[32*r+24 +: 8]})
                       - $signed({2'b00, input_ref[32*r+16 +: 8]})
                       + $signed({2'b00, input_ref[32*r+24 +: 8]});
    end
    row_half   <= input_half;
    row_offset <= input_offset;
    row_start  <= input_start;
    row_end    <= input_end;
  end

  // Second horizontal butterfly

  logic               column_clk;
  logic signed [10:0] column_stage [2][4];
  logic               column_half;
  logic [1:0]         column_offset;
  logic               column_start;
  logic               column_end;

  clock_gate u_column_gate (
    .clk      (clk),
    .enable   (row_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int r = 0; r < 2; r++) begin
      column_stage[r][0] <= 11'(row_stage[r][0]) + 11'(row_stage[r][2]);
      column_stage[r][1] <= 11'(row_stage[r][1]) + 11'(row_stage[r][3]);
      column_stage[r][2] <= 11'(row_stage[r][0]) - 11'(row_stage[r][2]);
      column_stage[r][3] <= 11'(row_stage[r][1]) - 11'(row_stage[r][3]);
    end
    column_half   <= row_half;
    column_offset <= row_offset;
    column_start  <= row_start;
    column_end    <= row_end;
  end

  // Vertical butterfly of the two rows, as magnitudes

  logic               pair_clk;
  logic [10:0]        pair_stage [4][2];
  logic               pair_half;
  logic [1:0]         pair_offset;
  logic               pair_end;
  logic signed [11:0] pair_sum      [4];
  logic signed [11:0] pair_sum_neg  [4];
  logic signed [11:0] pair_diff     [4];
  logic signed [11:0] pair_diff_neg [4];

  clock_gate u_pair_gate (
    .clk      (clk),
    .enable   (column_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (pair_clk)
  );

  // Form each result and its negation side by side to keep the add and the absolute value in one cycle
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pair_sum[c]      = 12'(column_stage[0][c]) + 12'(column_stage[1][c]);
      pair_sum_neg[c]  = -12'(column_stage[0][c]) - 12'(column_stage[1][c]);
      pair_diff[c]     = 12'(column_stage[0][c]) - 12'(column_stage[1][c]);
      pair_diff_neg[c] = 12'(column_stage[1][c]) - 12'(column_stage[0][c]);
    end
  end

  always_ff @(posedge pair_clk) begin
    for (int c = 0; c < 4; c++) begin
      pair_stage[c][0] <= pair_sum[c][11] ? pair_sum_neg[c][10:0] : pair_sum[c][10:0];
      pair_stage[c][1] <= pair_diff[c][11] ? pair_diff_neg[c][10:0] : pair_diff[c][10:0];
    end
    pair_half   <= column_half;
    pair_offset <= column_offset;
    pair_end    <= column_end;
  end

  // Combine the two halves of a block
  // The last butterfly pairs u from rows 0-1 with v from rows 2-3, and |u+v| + |u-v| = 2 max(|u|, |v|).
  // The block's HAD is therefore even, and (HAD + 1) >> 1 is the sum of the eight maxima.

  logic        block_clk;
  logic [10:0] block_stage [4][2];
  logic        block_last;
  logic [1:0]  block_offset;
  logic        block_end;

  clock_gate u_block_gate (
    .clk      (clk),
    .enable   (pair_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (block_clk)
  );

  // Keep the larger magnitude when the second half arrives
  always_ff @(posedge block_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 2; t++) begin
        if (pair_half && block_stage[c][t] >= pair_stage[c][t]) begin
          block_stage[c][t] <= block_stage[c][t];
        end else begin
          block_stage[c][t] <= pair_stage[c][t];
        end
      end
    end
    block_last   <= pair_half;
    block_offset <= pair_offset;
    block_end    <= pair_end;
  end

  // Add the maxima in two groups

  logic        sum_clk;
  logic [12:0] sum_even;
  logic [12:0] sum_odd;
  logic [1:0]  sum_offset;
  logic        sum_end;

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (block_valid & block_last),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_even   <= 13'(block_stage[0][0]) + 13'(block_stage[1][0]) + 13'(block_stage[2][0]) + 13'(block_stage[3][0]);
    sum_odd    <= 13'(block_stage[0][1]) + 13'(block_stage[1][1]) + 13'(block_stage[2][1]) + 13'(block_stage[3][1]);
    sum_offset <= block_offset;
    sum_end    <= block_end;
  end

  // Accumulate each offset's SATD
  // A block adds at most 8 x 2040, so 256 blocks stay below 2^22.

  logic [21:0] accumulator [3];
  logic [21:0] accumulator_base;
  logic [21:0] accumulator_next;

  for (genvar i = 0; i < 3; i++) begin : g_accumulator
    logic        gated_clk;
    logic [21:0] value;

    clock_gate u_accumulator_gate (
      .clk      (clk),
      .enable   (sum_valid && sum_offset == 2'(i)),
      .force_on (rst_port),
      .test_en  (test_en),
      .gclk     (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= accumulator_next;
    end

    assign accumulator[i] = value;
  end

  always_comb begin
    case (sum_offset)
      2'd0:    accumulator_base = fresh[0] ? 22'd0 : accumulator[0];
      2'd1:    accumulator_base = fresh[1] ? 22'd0 : accumulator[1];
      default: accumulator_base = fresh[2] ? 22'd0 : accumulator[2];
    endcase
    accumulator_next = accumulator_base + 22'(sum_even) + 22'(sum_odd);
  end

  // Rate term of each offset, computed once per node

  logic        magnitude_clk;
  logic [15:0] magnitude_x;
  logic [15:0] magnitude_y;
  logic [1:0]  magnitude_index;
  logic signed [16:0] mvd_x;
  logic [15:0]        mvd_x_neg;
  logic signed [16:0] mvd_y;
  logic [15:0]        mvd_y_neg;
  logic signed [16:0] dy_offset;

  clock_gate u_magnitude_gate (
    .clk      (clk),
    .enable   (rate_active),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (magnitude_clk)
  );

  always_comb begin
    case (rate_count)
      2'd0:    dy_offset = -17'sd4;
      2'd1:    dy_offset = 17'sd0;
      default: dy_offset = 17'sd4;
    endcase
    mvd_x     = 17'($signed(dmv_x)) + DMV_X_OFFSET;
    mvd_x_neg = 16'(-17'($signed(dmv_x)) - DMV_X_OFFSET);
    mvd_y     = 17'($signed(dmv_y)) + dy_offset;
    mvd_y_neg = 16'(-17'($signed(dmv_y)) - dy_offset);
  end

  always_ff @(posedge magnitude_clk) begin
    magnitude_x     <= mvd_x[16] ? mvd_x_neg : mvd_x[15:0];
    magnitude_y     <= mvd_y[16] ? mvd_y_neg : mvd_y[15:0];
    magnitude_index <= rate_count;
  end

  // bits = 2 * (length x + length y) + 2, so (LAMBDA * bits) >> 4 = (LAMBDA * half_bits) >> 3

  logic       length_clk;
  logic [5:0] half_bits;
  logic [1:0] length_index;

  clock_gate u_length_gate (
    .clk      (clk),
    .enable   (magnitude_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (length_clk)
  );

  always_ff @(posedge length_clk) begin
    half_bits    <= 6'(bit_length(magnitude_x)) + 6'(bit_length(magnitude_y)) + 6'd1;
    length_index <= magnitude_index;
  end

  // Multiply in two partial products

  logic        product_clk;
  logic [14:0] product_low;
  logic [14:0] product_high;
  logic [1:0]  product_index;
  logic [14:0] rate_next;

  clock_gate u_product_gate (
    .clk      (clk),
    .enable   (length_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low   <= 15'(lambda) * 15'(half_bits[2:0]);
    product_high  <= 15'(lambda) * 15'(half_bits[5:3]);
    product_index <= length_index;
  end

  // Drop the three fraction bits, which only the low product holds
  assign rate_next = product_high + (product_low >> 3);

  logic [14:0] rate [3];

  for (genvar i = 0; i < 3; i++) begin : g_rate
    logic        gated_clk;
    logic [14:0] value;

    clock_gate u_rate_gate (
      .clk      (clk),
      .enable   (product_valid && product_index == 2'(i)),
      .force_on (rst_port),
      .test_en  (test_en),
      .gclk     (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= rate_next;
    end

    assign rate[i] = value;
  end

  // Hand over the node's three costs
  // SATD stays below 2^22 and the rate term below 2^15, so the sum never reaches the 0xFFFFFF clamp.

  logic output_clk;

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (finish),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int i = 0; i < 3; i++) begin
      cost[24*i +: 24] <= 24'(accumulator[i]) + 24'(rate[i]);
    end
  end

  // Step the controls

  always_ff @(posedge control_clk) begin
    if (rst) begin
      input_valid     <= 1'b0;
      row_valid       <= 1'b0;
      column_valid    <= 1'b0;
      pair_valid      <= 1'b0;
      block_valid     <= 1'b0;
      sum_valid       <= 1'b0;
      finish          <= 1'b0;
      cost_valid      <= 1'b0;
      fresh           <= 3'b111;
      rate_active     <= 1'b0;
      rate_count      <= 2'd0;
      magnitude_valid <= 1'b0;
      length_valid    <= 1'b0;
      product_valid   <= 1'b0;
    end else begin
      input_valid  <= bc_valid & lane_enable;
      row_valid    <= input_valid;
      column_valid <= row_valid;
      pair_valid   <= column_valid;
      block_valid  <= pair_valid;
      sum_valid    <= block_valid & block_last;
      finish       <= sum_valid & sum_end;
      cost_valid   <= finish;

      // Reload each accumulator at the first block of the next node
      for (int i = 0; i < 3; i++) begin
        if (sum_valid && sum_end) begin
          fresh[i] <= 1'b1;
        end else if (sum_valid && sum_offset == 2'(i)) begin
          fresh[i] <= 1'b0;
        end
      end

      // Start the rate terms two cycles into the node, after the last node's costs have taken the old terms
      if (column_valid && column_start) begin
        rate_active <= 1'b1;
        rate_count  <= 2'd0;
      end else if (rate_active) begin
        rate_active <= rate_count != 2'd2;
        rate_count  <= rate_count + 2'd1;
      end
      magnitude_valid <= rate_active;
      length_valid    <= magnitude_valid;
      product_valid   <= length_valid;
    end
  end

endmodule
