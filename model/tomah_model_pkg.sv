// Tomah-ME reference model

package tomah_model_pkg;

  localparam int NODE_COUNT = 85;
  localparam int COST_MAX = 32'h00FF_FFFF;

  typedef struct packed {
    logic [11:0] lane_mask;
    logic [3:0]  depth_enable;
    logic [14:0] split_threshold;
    logic [11:0] lambda;
    logic [3:0]  ref_index;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    lane_mask: 12'h000,
    depth_enable: 4'hF,
    split_threshold: 15'h0040,
    lambda: 12'h010,
    ref_index: 4'h0
  };

  // INFO as a read returns it, with release 2.2's base layer set 3 and metal revision 0
  localparam logic [7:0] REVISION = 8'h30;

  function automatic logic [31:0] info_value(int lanes);
    return {16'h0000, REVISION, 8'(lanes)};
  endfunction

  // Vectors in z-order of 4x4 blocks, pixels as [row][column]
  typedef logic [31:0] vector_set_t[256];
  typedef logic [7:0] source_t[64][64];
  typedef logic [7:0] window_t[128][128];
  typedef logic [63:0] cu_list_t[$];

  typedef struct {
    int  depth;
    int  x;
    int  y;
    bit  searched;
    bit  forced;
    int  spread;
    int  pred_x;
    int  pred_y;
    int  seed_x;
    int  seed_y;
    int  best_lane;
    int  best_offset;
    int  best_cost;
    int  best_satd;
    int  satd_lane;
    int  satd_offset;
    int  children_sum;
    bit  split;
    int  chosen_cost;
    bit  emitted;
  } node_t;

  typedef node_t node_set_t[NODE_COUNT];

  function automatic int depth_base(int depth);
    case (depth)
      0: return 0;
      1: return 1;
      2: return 5;
      default: return 21;
    endcase
  endfunction

  // Split a z-order index into column and row, column bits lowest
  function automatic void z_to_xy(int index, int bit_pairs, output int column, output int row);
    column = 0;
    row = 0;
    for (int b = 0; b < bit_pairs; b++) begin
      column |= ((index >> (2 * b)) & 1) << b;
      row |= ((index >> (2 * b + 1)) & 1) << b;
    end
  endfunction

  function automatic int vector_x(logic [31:0] word);
    return int'($signed(word[13:0]));
  endfunction

  function automatic int vector_y(logic [31:0] word);
    return int'($signed(word[27:14]));
  endfunction

  function automatic int floor_log2(int value);
    int result = 0;
    while ((value >> (result + 1)) != 0) result++;
    return result;
  endfunction

  function automatic int golomb_length(int value);
    int code;
    code = (value > 0) ? 2 * value - 1 : -2 * value;
    return 2 * floor_log2(code + 1) + 1;
  endfunction

  function automatic int saturate(longint value);
    return (value > longint'(COST_MAX)) ? COST_MAX : int'(value);
  endfunction

  function automatic int enabled_depths(config_t settings);
    return (settings.depth_enable == 4'h0) ? 8 : int'(settings.depth_enable);
  endfunction

  function automatic int enabled_lanes(config_t settings, int lanes);
    int mask;
    mask = int'(settings.lane_mask) & ((1 << lanes) - 1);
    return (mask == 0) ? (1 << lanes) - 1 : mask;
  endfunction

  // Hadamard absolute sum of one 4x4 difference block
  function automatic int hadamard_sum(int difference[4][4]);
    int rows[4][4];
    int sum = 0;
    for (int r = 0; r < 4; r++) begin
      rows[r][0] = difference[r][0] + difference[r][1] + difference[r][2] + difference[r][3];
      rows[r][1] = difference[r][0] - difference[r][1] + difference[r][2] - difference[r][3];
      rows[r][2] = difference[r][0] + difference[r][1] - difference[r][2] - difference[r][3];
      rows[r][3] = difference[r][0] - difference[r][1] - difference[r][2] + difference[r][3];
    end
    for (int c = 0; c < 4; c++) begin
      int column[4];
      column[0] = rows[0][c] + rows[1][c] + rows[2][c] + rows[3][c];
      column[1] = rows[0][c] - rows[1][c] + rows[2][c] - rows[3][c];
      column[2] = rows[0][c] + rows[1][c] - rows[2][c] - rows[3][c];
      column[3] = rows[0][c] - rows[1][c] - rows[2][c] + rows[3][c];
      for (int r = 0; r < 4; r++) sum += (column[r] < 0) ? -column[r] : column[r];
    end
    return sum;
  endfunction

  // One CTU with its inputs, node results and CU list
  class ctu_model;
    int lanes;
    config_t settings;
    vector_set_t vectors;
    source_t source;
    window_t window;
    node_set_t nodes;
    cu_list_t words;

    function new(int lane_count);
      lanes = lane_count;
      settings = CONFIG_RESET;
    endfunction

    // Candidate SATD over every 4x4 block of a node
    function int node_satd(int x, int y, int size, int offset_x, int offset_y);
      int difference[4][4];
      int satd = 0;
      for (int block_y = y; block_y < y + size; block_y += 4) begin
        for (int block_x = x; block_x < x + size; block_x += 4) begin
          for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 4; c++) begin
              difference[r][c] = int'(source[block_y + r][block_x + c])
                               - int'(window[32 + block_y + r + offset_y][32 + block_x + c + offset_x]);
            end
          end
          satd += (hadamard_sum(difference) + 1) >> 1;
        end
      end
      return satd;
    endfunction

    // Cluster, seed and search one node
    function node_t search_node(int d, int j);
      node_t node;
      int size = 64 >> d;
      int count = (size / 4) * (size / 4);
      int log2_count = 2 * (4 - d);
      int half = lanes / 2;
      int depths = enabled_depths(settings);
      int lane_enables = enabled_lanes(settings, lanes);
      int smallest_depth = 0;
      int column;
      int row;
      longint sum_x = 0;
      longint sum_y = 0;
      int min_x = 32'sh7FFFFFFF;
      int max_x = -32'sh7FFFFFFF;
      int min_y = 32'sh7FFFFFFF;
      int max_y = -32'sh7FFFFFFF;
      bit foreign = 0;
      int low;
      int high;

      for (int e = 0; e < 4; e++) if (depths[e]) smallest_depth = e;
      z_to_xy(j, d, column, row);
      node.depth = d;
      node.x = column * size;
      node.y = row * size;

      // Sum, minimum and maximum of the node's vectors
      for (int b = j * count; b < j * count + count; b++) begin
        int vx = vector_x(vectors[b]);
        int vy = vector_y(vectors[b]);
        sum_x += longint'(vx);
        sum_y += longint'(vy);
        if (vx < min_x) min_x = vx;
        if (vx > max_x) max_x = vx;
        if (vy < min_y) min_y = vy;
        if (vy > max_y) max_y = vy;
        if (vectors[b][31:28] != settings.ref_index) foreign = 1;
      end
      node.spread = (max_x - min_x > max_y - min_y) ? max_x - min_x : max_y - min_y;
      node.pred_x = int'((sum_x + longint'(count / 2)) >>> log2_count);
      node.pred_y = int'((sum_y + longint'(count / 2)) >>> log2_count);
      node.seed_x = int'((sum_x + longint'(2 * count)) >>> (log2_count + 2));
      node.seed_y = int'((sum_y + longint'(2 * count)) >>> (log2_count + 2));

      // Clamp the seed so that every candidate stays in the window
      low = half - 32 - node.x;
      high = 97 - node.x - size - lanes + half;
      if (node.seed_x < low) node.seed_x = low;
      if (node.seed_x > high) node.seed_x = high;
      low = -31 - node.y;
      high = 95 - node.y - size;
      if (node.seed_y < low) node.seed_y = low;
      if (node.seed_y > high) node.seed_y = high;

      node.forced = (node.spread > int'(settings.split_threshold) || foreign) && d != smallest_depth;
      node.searched = depths[d] && !node.forced;
      node.best_lane = -1;
      node.best_offset = -1;
      node.best_cost = COST_MAX;
      node.best_satd = 0;
      node.satd_lane = -1;
      node.satd_offset = -1;
      node.emitted = 0;
      if (!node.searched) return node;

      // Keep the first lowest cost in lane, then offset order
      begin
        int lowest_satd = 32'sh7FFFFFFF;
        int lowest_cost = 32'sh7FFFFFFF;
        for (int k = 0; k < lanes; k++) begin
          if (!lane_enables[k]) continue;
          for (int i = 0; i < 3; i++) begin
            int dx = k - half;
            int dy = i - 1;
            int satd;
            int bits;
            int cost;
            satd = node_satd(node.x, node.y, size, node.seed_x + dx, node.seed_y + dy);
            bits = golomb_length(4 * (node.seed_x + dx) - node.pred_x)
                 + golomb_length(4 * (node.seed_y + dy) - node.pred_y);
            cost = saturate(longint'(satd) + ((longint'(settings.lambda) * longint'(bits)) >>> 4));
            if (cost < lowest_cost) begin
              lowest_cost = cost;
              node.best_lane = k;
              node.best_offset = i;
              node.best_satd = satd;
            end
            if (satd < lowest_satd) begin
              lowest_satd = satd;
              node.satd_lane = k;
              node.satd_offset = i;
            end
          end
        end
        node.best_cost = lowest_cost;
      end
      return node;
    endfunction

    // Merge children before parents
    function void merge();
      for (int d = 3; d >= 0; d--) begin
        for (int j = 0; j < (1 << (2 * d)); j++) begin
          int index = depth_base(d) + j;
          if (d == 3) begin
            nodes[index].children_sum = COST_MAX;
          end else begin
            longint total = 0;
            for (int q = 0; q < 4; q++) total += longint'(nodes[depth_base(d + 1) + 4 * j + q].chosen_cost);
            nodes[index].children_sum = saturate(total);
          end
          nodes[index].split = !(nodes[index].searched
                                 && (d == 3 || nodes[index].best_cost <= nodes[index].children_sum));
          nodes[index].chosen_cost = nodes[index].split ? nodes[index].children_sum : nodes[index].best_cost;
        end
      end
    endfunction

    function logic [63:0] cu_word(node_t node);
      logic [63:0] word = '0;
      int half = lanes / 2;
      word[2:0] = 3'(node.x / 8);
      word[5:3] = 3'(node.y / 8);
      word[7:6] = 2'(node.depth);
      word[21:8] = 14'(4 * (node.seed_x + node.best_lane - half));
      word[35:22] = 14'(4 * (node.seed_y + node.best_offset - 1));
      word[39:36] = settings.ref_index;
      word[63:40] = 24'(node.best_cost);
      return word;
    endfunction

    // Walk down from the root at each 8x8 position in z-order
    function void emit();
      words.delete();
      for (int position = 0; position < 64; position++) begin
        for (int d = 0; d < 4; d++) begin
          int index = depth_base(d) + (position >> (2 * (3 - d)));
          if (!nodes[index].split) begin
            if (position % (1 << (2 * (3 - d))) == 0) begin
              words.push_back(cu_word(nodes[index]));
              nodes[index].emitted = 1;
            end
            break;
          end
        end
      end
    endfunction

    function cu_list_t run();
      for (int d = 0; d < 4; d++) begin
        for (int j = 0; j < (1 << (2 * d)); j++) nodes[depth_base(d) + j] = search_node(d, j);
      end
      merge();
      emit();
      return words;
    endfunction
  endclass

  function automatic cu_list_t model_ctu(input vector_set_t vectors, input source_t source,
                                         input window_t window, input config_t settings,
                                         input int lanes);
    ctu_model model = new(lanes);
    model.vectors = vectors;
    model.source = source;
    model.window = window;
    model.settings = settings;
    return model.run();
  endfunction

endpackage
