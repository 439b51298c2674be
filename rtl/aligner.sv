// Window aligner

module aligner #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_port,
  input  logic                      test_en,

  input  logic [511:0]              win_rd_data,
  input  logic [255:0]              src_rd_data,

  input  logic                      beat_valid,
  input  logic                      beat_skip,
  input  logic                      beat_node_start,
  input  logic                      beat_node_end,
  input  logic                      beat_ctu_end,
  input  logic                      beat_half,
  input  logic [1:0]                beat_offset,
  input  logic                      beat_row_parity,
  input  logic                      beat_word_parity,
  input  logic [3:0]                beat_column,
  input  logic                      beat_slot,
  input  logic [6:0]                beat_node_addr,

  input  logic                      load_valid,
  input  logic [1:0]                load_row,
  input  logic                      load_slot,
  input  logic [1:0]                load_group,
  input  logic                      load_bank,

  input  logic [7:0]                current_seed_x,
  input  logic [7:0]                current_seed_y,
  input  logic [15:0]               current_dmv_x,
  input  logic [15:0]               current_dmv_y,

  output logic                      bc_valid,
  output logic [2*(LANES+3)*8-1:0]  bc_ref,
  output logic [63:0]               bc_src,
  output logic                      bc_half,
  output logic [1:0]                bc_offset,
  output logic                      bc_node_start,
  output logic                      bc_node_end,
  output logic                      bc_skip,
  output logic                      bc_ctu_end,
  output logic [15:0]               bc_dmv_x,
  output logic [15:0]               bc_dmv_y,
  output logic [6:0]                bc_node_addr,
  output logic [7:0]                bc_seed_x,
  output logic [7:0]                bc_seed_y
);

  localparam int LATENCY = 3;
  localparam int WIDTH   = LANES + 3;
  localparam int SPAN    = LANES + 6;

  typedef struct packed {
    logic       valid;
    logic       skip;
    logic       node_start;
    logic       node_end;
    logic       ctu_end;
    logic       half;
    logic [1:0] offset;
    logic       row_parity;
    logic       word_parity;
    logic [3:0] column;
    logic       slot;
    logic [6:0] node_addr;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       skip;
    logic       node_start;
    logic       node_end;
    logic       ctu_end;
    logic       half;
    logic [1:0] offset;
    logic       slot;
    logic [6:0] node_addr;
  } span_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] row;
    logic       slot;
    logic [1:0] group;
    logic       bank;
  } load_t;

  logic tag_clk;
  logic load_clk;
  logic span_clk;

  tag_t  tag_input;
  tag_t  tag_stage [LATENCY];
  logic  [3:0] word_low [2];
  logic  [3:0] word_high [2];
  logic  [3:0] word_group [2];
  logic  [3:0] pixel_shift [2];
  span_t span_tag;
  logic  tag_any;

  load_t load_input;
  load_t load_stage [LATENCY];
  logic  load_any;

  logic [127:0]       bank_word [4];
  logic [127:0]       low_word [2];
  logic [127:0]       high_word [2];
  logic [255:0]       row_words [2];
  logic [SPAN*8-1:0]  coarse_row [2];
  logic [SPAN*8-1:0]  span_row [2];

  logic [127:0] source_word;
  logic [31:0]  source_pixels;
  logic [31:0]  source_row [2][4];

  logic [2*WIDTH*8-1:0] select_ref;
  logic [63:0]          select_src;

  // Collect the beat and load tags
  always_comb begin
    tag_input.valid       = beat_valid;
    tag_input.skip        = beat_skip;
    tag_input.node_start  = beat_node_start;
    tag_input.node_end    = beat_node_end;
    tag_input.ctu_end     = beat_ctu_end;
    tag_input.half        = beat_half;
    tag_input.offset      = beat_offset;
    tag_input.row_parity  = beat_row_parity;
    tag_input.word_parity = beat_word_parity;
    tag_input.column      = beat_column;
    tag_input.slot        = beat_slot;
    tag_input.node_addr   = beat_node_addr;

    load_input.valid = load_valid;
    load_input.row   = load_row;
    load_input.slot  = load_slot;
    load_input.group = load_group;
    load_input.bank  = load_bank;
  end

  always_comb begin
    tag_any  = beat_valid | beat_skip | span_tag.valid | span_tag.skip;
    load_any = load_valid;
    for (int stage = 0; stage < LATENCY; stage++) begin
      tag_any  = tag_any | tag_stage[stage].valid | tag_stage[stage].skip;
      load_any = load_any | load_stage[stage].valid;
    end
  end

  // Gate the tags, the loads and the aligned rows
  clock_gate u_tag_gate (
    .clk      (clk),
    .enable   (tag_any),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (tag_clk)
  );

  clock_gate u_load_gate (
    .clk      (clk),
    .enable   (load_any),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (load_clk)
  );

  clock_gate u_span_gate (
    .clk      (clk),
    .enable   (tag_stage[LATENCY-1].valid),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (span_clk)
  );

  // Follow the bank latency
  always_ff @(posedge tag_clk) begin
    if (rst) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        tag_stage[stage] <= '0;
      end
      span_tag <= '0;
    end else begin
      tag_stage[0] <= tag_input;
      for (int stage = 1; stage < LATENCY; stage++) begin
        tag_stage[stage] <= tag_stage[stage - 1];
      end
      span_tag.valid      <= tag_stage[LATENCY-1].valid;
      span_tag.skip       <= tag_stage[LATENCY-1].skip;
      span_tag.node_start <= tag_stage[LATENCY-1].node_start;
      span_tag.node_end   <= tag_stage[LATENCY-1].node_end;
      span_tag.ctu_end    <= tag_stage[LATENCY-1].ctu_end;
      span_tag.half       <= tag_stage[LATENCY-1].half;
      span_tag.offset     <= tag_stage[LATENCY-1].offset;
      span_tag.slot       <= tag_stage[LATENCY-1].slot;
      span_tag.node_addr  <= tag_stage[LATENCY-1].node_addr;
    end
  end

  always_ff @(posedge load_clk) begin
    if (rst) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        load_stage[stage] <= '0;
      end
    end else begin
      load_stage[0] <= load_input;
      for (int stage = 1; stage < LATENCY; stage++) begin
        load_stage[stage] <= load_stage[stage - 1];
      end
    end
  end

  // Decode the selects one stage early, one copy for each row, because each select drives a whole row
  always_ff @(posedge tag_clk) begin
    for (int row = 0; row < 2; row++) begin
      logic parity;
      parity = tag_stage[LATENCY-2].row_parity ^ row[0];
      for (int bank = 0; bank < 4; bank++) begin
        word_low[row][bank]  <= (bank[1] == parity) && (bank[0] == tag_stage[LATENCY-2].word_parity);
        word_high[row][bank] <= (bank[1] == parity) && (bank[0] != tag_stage[LATENCY-2].word_parity);
      end
      for (int group = 0; group < 4; group++) begin
        word_group[row][group] <= (tag_stage[LATENCY-2].column[3:2] == 2'(group));
      end
    end
  end

  always_ff @(posedge tag_clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int fine = 0; fine < 4; fine++) begin
        pixel_shift[row][fine] <= (tag_stage[LATENCY-1].column[1:0] == 2'(fine));
      end
    end
  end

  // Order the banks into two rows of two words
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] = win_rd_data[128*bank +: 128];
    end
    for (int row = 0; row < 2; row++) begin
      low_word[row]  = '0;
      high_word[row] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        low_word[row]  = low_word[row] | ({128{word_low[row][bank]}} & bank_word[bank]);
        high_word[row] = high_word[row] | ({128{word_high[row][bank]}} & bank_word[bank]);
      end
      row_words[row] = {high_word[row], low_word[row]};
    end
  end

  // Shift each row by whole groups of four pixels
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      coarse_row[row] = '0;
      for (int group = 0; group < 4; group++) begin
        coarse_row[row] = coarse_row[row]
                        | ({(SPAN*8){word_group[row][group]}} & row_words[row][32*group +: SPAN*8]);
      end
    end
  end

  always_ff @(posedge span_clk) begin
    span_row <= coarse_row;
  end

  // Keep two blocks of source rows, one filling while the other is read
  assign source_word   = src_rd_data[128*load_stage[LATENCY-1].bank +: 128];
  assign source_pixels = source_word[32*load_stage[LATENCY-1].group +: 32];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic        row_clk;
      logic [31:0] row_data;

      clock_gate u_row_gate (
        .clk      (clk),
        .enable   (load_stage[LATENCY-1].valid
                   && (load_stage[LATENCY-1].slot == 1'(slot))
                   && (load_stage[LATENCY-1].row == 2'(row))),
        .force_on (rst_port),
        .test_en  (test_en),
        .gclk     (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_data <= source_pixels;
      end

      assign source_row[slot][row] = row_data;
    end
  end

  // Select the pixels of each lane at the block column
  always_comb begin
    select_ref = '0;
    for (int row = 0; row < 2; row++) begin
      for (int fine = 0; fine < 4; fine++) begin
        select_ref[row*WIDTH*8 +: WIDTH*8] = select_ref[row*WIDTH*8 +: WIDTH*8]
                                           | ({(WIDTH*8){pixel_shift[row][fine]}}
                                              & span_row[row][8*fine +: WIDTH*8]);
      end
    end
    select_src = {source_row[span_tag.slot][{span_tag.half, 1'b1}],
                  source_row[span_tag.slot][{span_tag.half, 1'b0}]};
  end

  // Register the beat into the first broadcast stage
  bcast_stage #(
    .LANES (LANES)
  ) u_output (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .test_en        (test_en),
    .in_valid       (span_tag.valid),
    .in_ref         (select_ref),
    .in_src         (select_src),
    .in_half        (span_tag.half),
    .in_offset      (span_tag.offset),
    .in_node_start  (span_tag.node_start),
    .in_node_end    (span_tag.node_end),
    .in_skip        (span_tag.skip),
    .in_ctu_end     (span_tag.ctu_end),
    .in_dmv_x       (span_tag.node_start ? current_dmv_x : bc_dmv_x),
    .in_dmv_y       (span_tag.node_start ? current_dmv_y : bc_dmv_y),
    .in_node_addr   (span_tag.node_addr),
    .in_seed_x      (span_tag.node_start ? current_seed_x : bc_seed_x),
    .in_seed_y      (span_tag.node_start ? current_seed_y : bc_seed_y),
    .out_valid      (bc_valid),
    .out_ref        (bc_ref),
    .out_src        (bc_src),
    .out_half       (bc_half),
    .out_offset     (bc_offset),
    .out_node_start (bc_node_start),
    .out_node_end   (bc_node_end),
    .out_skip       (bc_skip),
    .out_ctu_end    (bc_ctu_end),
    .out_dmv_x      (bc_dmv_x),
    .out_dmv_y      (bc_dmv_y),
    .out_node_addr  (bc_node_addr),
    .out_seed_x     (bc_seed_x),
    .out_seed_y     (bc_seed_y)
  );

endmodule
