// Search sequencer

module search_seq #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        test_en,

  input  logic        search_start,
  input  logic        src_sel,
  input  logic [2:0]  ring_base,

  input  logic        node_valid,
  output logic        node_take,
  input  logic [6:0]  node_addr,
  input  logic [1:0]  node_depth,
  input  logic [5:0]  node_index,
  input  logic        node_searched,
  input  logic        node_last,
  input  logic [7:0]  node_seed_x,
  input  logic [7:0]  node_seed_y,
  input  logic [15:0] node_dmv_x,
  input  logic [15:0] node_dmv_y,

  output logic [3:0]  win_rd_en,
  output logic [31:0] win_rd_addr,
  output logic [1:0]  src_rd_en,
  output logic [7:0]  src_rd_addr,

  output logic        beat_valid,
  output logic        beat_skip,
  output logic        beat_node_start,
  output logic        beat_node_end,
  output logic        beat_ctu_end,
  output logic        beat_half,
  output logic [1:0]  beat_offset,
  output logic        beat_row_parity,
  output logic        beat_word_parity,
  output logic [3:0]  beat_column,
  output logic        beat_slot,
  output logic [6:0]  beat_node_addr,

  output logic        load_valid,
  output logic [1:0]  load_row,
  output logic        load_slot,
  output logic [1:0]  load_group,
  output logic        load_bank,

  output logic [7:0]  current_seed_x,
  output logic [7:0]  current_seed_y,
  output logic [15:0] current_dmv_x,
  output logic [15:0] current_dmv_y
);

  localparam int HALF = LANES / 2;

  // Issue window reads three cycles after the walk, two later than source reads, so that the four
  // source rows of a block reach the aligner before the beats that use them
  localparam int DELAY = 3;

  typedef struct packed {
    logic        valid;
    logic        skip;
    logic        node_start;
    logic        node_end;
    logic        ctu_end;
    logic        half;
    logic [1:0]  offset;
    logic        row_parity;
    logic        word_parity;
    logic [3:0]  column;
    logic        slot;
    logic [6:0]  node_addr;
    logic [31:0] address;
  } issue_t;

  logic walk_clk;
  logic node_clk;
  logic issue_clk;
  logic source_clk;

  logic busy;

  // Walk state
  logic       walk_beat;
  logic       walk_skip;
  logic       walk_start;
  logic       walk_last;
  logic [6:0] walk_addr;
  logic [7:0] walk_block;
  logic [1:0] walk_offset;
  logic       walk_half;
  logic       walk_slot;
  logic [1:0] walk_depth;
  logic       block_last;
  logic       beat_last;
  logic       walk_free;
  logic       walk_end;

  // Beat geometry
  logic [5:0]        block_left;
  logic [5:0]        block_top;
  logic [6:0]        column_start;
  logic [6:0]        row_start;
  logic [2:0]        left_word;
  logic [1:0]        right_column;
  logic [1:0]        even_column;
  logic [1:0]        odd_column;
  logic [5:0]        even_row;
  logic [5:0]        odd_row;
  logic [7:0]        bank_address [4];

  issue_t issue_next;
  issue_t issue_stage [DELAY];
  logic   issue_any;

  // Gate the walk, the node fields, the issue pipeline and the source reads
  clock_gate u_walk_gate (
    .clk      (clk),
    .enable   (busy | search_start),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (walk_clk)
  );

  clock_gate u_node_gate (
    .clk      (clk),
    .enable   (node_take & node_searched),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (node_clk)
  );

  clock_gate u_issue_gate (
    .clk      (clk),
    .enable   (issue_any),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (issue_clk)
  );

  clock_gate u_source_gate (
    .clk      (clk),
    .enable   (walk_beat | load_valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (source_clk)
  );

  // Find the last beat of a node
  always_comb begin
    case (walk_depth)
      2'd0:    block_last = (walk_block == 8'hff);
      2'd1:    block_last = (walk_block[5:0] == 6'h3f);
      2'd2:    block_last = (walk_block[3:0] == 4'hf);
      default: block_last = (walk_block[1:0] == 2'h3);
    endcase
  end

  assign beat_last = walk_beat && block_last && (walk_offset == 2'd2) && walk_half;
  assign walk_free = !walk_beat || beat_last;
  assign node_take = walk_free && node_valid;
  assign walk_end  = walk_last && (walk_skip || beat_last);

  // Stay active until the last token leaves the issue pipeline
  always_ff @(posedge walk_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (search_start) begin
      busy <= 1'b1;
    end else if (issue_stage[DELAY-1].ctu_end) begin
      busy <= 1'b0;
    end
  end

  // Step through blocks, offsets and halves
  always_ff @(posedge walk_clk) begin
    if (rst) begin
      walk_beat  <= 1'b0;
      walk_skip  <= 1'b0;
      walk_start <= 1'b0;
      walk_last  <= 1'b0;
      walk_depth <= 2'd3;
      walk_slot  <= 1'b0;
    end else if (!walk_free) begin
      walk_start <= 1'b0;
      walk_half  <= !walk_half;
      if (walk_half) begin
        if (walk_offset == 2'd2) begin
          walk_offset <= 2'd0;
          walk_block  <= walk_block + 8'd1;
          walk_slot   <= !walk_slot;
        end else begin
          walk_offset <= walk_offset + 2'd1;
        end
      end
    end else if (node_valid) begin
      walk_beat   <= node_searched;
      walk_skip   <= !node_searched;
      walk_start  <= node_searched;
      walk_last   <= node_last;
      walk_addr   <= node_addr;
      walk_depth  <= node_depth;
      walk_block  <= 8'({2'b00, node_index} << {3'd4 - 3'(node_depth), 1'b0});
      walk_offset <= 2'd0;
      walk_half   <= 1'b0;
      walk_slot   <= walk_slot ^ node_searched;
    end else begin
      walk_beat <= 1'b0;
      walk_skip <= 1'b0;
    end
  end

  // Hold the fields of the searched node until the next searched node is taken. The aligner samples
  // them seven cycles after the node's first beat here, and a searched node lasts at least 24 beats.
  always_ff @(posedge node_clk) begin
    current_seed_x <= node_seed_x;
    current_seed_y <= node_seed_y;
    current_dmv_x  <= node_dmv_x;
    current_dmv_y  <= node_dmv_y;
  end

  // Read the four source rows of each block during its first four beats
  always_ff @(posedge source_clk) begin
    if (rst) begin
      src_rd_en  <= '0;
      load_valid <= 1'b0;
    end else begin
      src_rd_en[0] <= walk_beat && (walk_offset != 2'd2) && !src_sel;
      src_rd_en[1] <= walk_beat && (walk_offset != 2'd2) && src_sel;
      load_valid   <= walk_beat && (walk_offset != 2'd2);
    end
  end

  always_ff @(posedge source_clk) begin
    src_rd_addr <= {walk_block[7], walk_block[5], walk_block[3], walk_block[1],
                    walk_offset[0], walk_half,
                    walk_block[6], walk_block[4]};
    load_row    <= {walk_offset[0], walk_half};
    load_slot   <= walk_slot;
    load_group  <= {walk_block[2], walk_block[0]};
    load_bank   <= src_sel;
  end

  // Locate the two window rows of the beat
  assign block_left   = {walk_block[6], walk_block[4], walk_block[2], walk_block[0], 2'b00};
  assign block_top    = {walk_block[7], walk_block[5], walk_block[3], walk_block[1], 2'b00};
  assign column_start = 7'(32 - HALF) + 7'(block_left) + current_seed_x[6:0];
  assign row_start    = 7'd31 + 7'(block_top) + {5'd0, walk_half, 1'b0} + 7'(walk_offset)
                      + current_seed_y[6:0];

  // Map the two words and two rows onto the four banks
  assign left_word    = column_start[6:4] + ring_base;
  assign right_column = 2'((left_word + 3'd1) >> 1);
  assign even_column  = left_word[0] ? right_column : left_word[2:1];
  assign odd_column   = left_word[0] ? left_word[2:1] : right_column;
  assign even_row     = 6'((7'd32 + 7'(block_top) + {5'd0, walk_half, 1'b0} + 7'(walk_offset)
                            + current_seed_y[6:0]) >> 1);
  assign odd_row      = row_start[6:1];

  assign bank_address[0] = {even_row, even_column};
  assign bank_address[1] = {even_row, odd_column};
  assign bank_address[2] = {odd_row, even_column};
  assign bank_address[3] = {odd_row, odd_column};

  always_comb begin
    issue_next.valid       = walk_beat;
    issue_next.skip        = walk_skip;
    issue_next.node_start  = walk_beat && walk_start;
    issue_next.node_end    = beat_last;
    issue_next.ctu_end     = walk_end;
    issue_next.half        = walk_half;
    issue_next.offset      = walk_offset;
    issue_next.row_parity  = row_start[0];
    issue_next.word_parity = left_word[0];
    issue_next.column      = column_start[3:0];
    issue_next.slot        = walk_slot;
    issue_next.node_addr   = walk_addr;
    issue_next.address     = {bank_address[3], bank_address[2], bank_address[1], bank_address[0]};
  end

  // Delay the window reads
  always_comb begin
    issue_any = walk_beat | walk_skip;
    for (int stage = 0; stage < DELAY; stage++) begin
      issue_any = issue_any | issue_stage[stage].valid | issue_stage[stage].skip;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        issue_stage[stage] <= '0;
      end
    end else begin
      issue_stage[0] <= issue_next;
      for (int stage = 1; stage < DELAY; stage++) begin
        issue_stage[stage] <= issue_stage[stage - 1];
      end
    end
  end

  assign win_rd_en        = {4{issue_stage[DELAY-1].valid}};
  assign win_rd_addr      = issue_stage[DELAY-1].address;
  assign beat_valid       = issue_stage[DELAY-1].valid;
  assign beat_skip        = issue_stage[DELAY-1].skip;
  assign beat_node_start  = issue_stage[DELAY-1].node_start;
  assign beat_node_end    = issue_stage[DELAY-1].node_end;
  assign beat_ctu_end     = issue_stage[DELAY-1].ctu_end;
  assign beat_half        = issue_stage[DELAY-1].half;
  assign beat_offset      = issue_stage[DELAY-1].offset;
  assign beat_row_parity  = issue_stage[DELAY-1].row_parity;
  assign beat_word_parity = issue_stage[DELAY-1].word_parity;
  assign beat_column      = issue_stage[DELAY-1].column;
  assign beat_slot        = issue_stage[DELAY-1].slot;
  assign beat_node_addr   = issue_stage[DELAY-1].node_addr;

endmodule
