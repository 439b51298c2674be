// Register history and CU checks

  // The start of a CTU is taken to lie within this many cycles of its last input beat or of the
  // previous CTU's last CU, whichever is later.
  localparam longint START_SLACK = 64;

  config_event_t config_log[$];
  config_t       shadow = CONFIG_RESET;
  int            config_pending = 0;
  longint        pending_since = 0;
  bit            config_unresolved = 1'b0;
  longint        unresolved_since = 0;
  int            expect_index = 0;
  longint        previous_last_cycle = -1;
  longint        previous_last_offered = -1;
  int            completed_since_reset = 0;
  bit            checker_busy = 1'b0;
  int            ctus_checked = 0;
  int            cus_checked = 0;
  int            differing_minima = 0;
  int            kept_nodes[4] = '{0, 0, 0, 0};
  int            split_nodes[4] = '{0, 0, 0, 0};
  int            forced_nodes[4] = '{0, 0, 0, 0};
  int            emitted_nodes[4] = '{0, 0, 0, 0};

  function automatic void log_config(longint early, longint late, config_t settings);
    config_event_t entry;
    entry.early = early;
    entry.late = late;
    entry.settings = settings;
    config_log.push_back(entry);
  endfunction

  initial log_config(0, 0, CONFIG_RESET);

  function automatic config_t apply_write(config_t settings, logic [7:0] address, logic [31:0] data);
    case (address)
      8'h00: settings.lane_mask = 12'(data & ((32'h1 << lanes) - 1));
      8'h04: settings.depth_enable = data[3:0];
      8'h08: settings.split_threshold = data[14:0];
      8'h0C: settings.lambda = data[11:0];
      8'h10: settings.ref_index = data[3:0];
      default: ;
    endcase
    return settings;
  endfunction

  function automatic void mark_unresolved(longint since);
    if (!config_unresolved || since < unresolved_since) unresolved_since = since;
    config_unresolved = 1'b1;
  endfunction

  // Write a search register
  task automatic config_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    config_pending++;
    pending_since = cycle;
    register_access(1'b1, address, data, ignored);
    if (access_abandoned || access_met_core_reset) begin
      mark_unresolved(access_request_cycle);
    end else begin
      shadow = apply_write(shadow, address, data);
      log_config(access_request_cycle, access_ack_cycle, shadow);
    end
    config_pending--;
  endtask

  task automatic config_write_all(input config_t settings);
    config_write(8'h00, 32'(settings.lane_mask));
    config_write(8'h04, 32'(settings.depth_enable));
    config_write(8'h08, 32'(settings.split_threshold));
    config_write(8'h0C, 32'(settings.lambda));
    config_write(8'h10, 32'(settings.ref_index));
  endtask

  // Read back after an open outcome
  task automatic resolve_config();
    logic [31:0] value;
    config_t settings;
    register_read(8'h00, value);
    settings.lane_mask = value[11:0];
    register_read(8'h04, value);
    settings.depth_enable = value[3:0];
    register_read(8'h08, value);
    settings.split_threshold = value[14:0];
    register_read(8'h0C, value);
    settings.lambda = value[11:0];
    register_read(8'h10, value);
    settings.ref_index = value[3:0];
    shadow = settings;
    log_config(config_unresolved ? unresolved_since : access_request_cycle, access_ack_cycle, settings);
    config_unresolved = 1'b0;
  endtask

  function automatic longint input_done_cycle(ctu_record record);
    longint done = 0;
    for (int s = 0; s < 3; s++) begin
      longint taken = streams[s].taken_at(record.last_beat[s]);
      if (taken < 0) return -1;
      if (taken > done) done = taken;
    end
    return done;
  endfunction

  function automatic string cu_text(logic [63:0] word);
    return $sformatf("x %0d y %0d depth %0d mv (%0d, %0d) ref %0d cost %0d", 8 * word[2:0], 8 * word[5:3],
                     word[7:6], $signed(word[21:8]), $signed(word[35:22]), word[39:36], word[63:40]);
  endfunction

  function automatic string config_text(config_t settings);
    return $sformatf("LANE_MASK 0x%03h DEPTH_ENABLE 0x%01h SPLIT_THRESHOLD %0d LAMBDA 0x%03h REF_INDEX %0d",
                     settings.lane_mask, settings.depth_enable, settings.split_threshold, settings.lambda,
                     settings.ref_index);
  endfunction

  function automatic bit same_words(cu_list_t expected, cu_list_t got, bit partial);
    if (partial ? got.size() > expected.size() : got.size() != expected.size()) return 1'b0;
    foreach (got[i]) if (got[i] !== expected[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_mismatch(ctu_record record, cu_list_t expected, received_ctu got);
    int shown = 0;
    $display("bench: CTU %0d (stream row %0d, column %0d): %0d CUs received, %0d expected with %s",
             record.number, record.stream_row, record.column, got.words.size(), expected.size(),
             config_text(record.model.settings));
    for (int i = 0; i < got.words.size() || i < expected.size(); i++) begin
      if (i < got.words.size() && i < expected.size() && got.words[i] === expected[i]) continue;
      $display("bench:   CU %0d received %s", i, (i < got.words.size()) ? cu_text(got.words[i]) : "nothing");
      $display("bench:   CU %0d expected %s", i, (i < expected.size()) ? cu_text(expected[i]) : "nothing");
      shown++;
      if (shown == 4) break;
    end
  endfunction

  // Check one CTU against the model
  function automatic void check_received(received_ctu got, bit partial);
    ctu_record record;
    longint done;
    longint low_early;
    longint low_late;
    longint high;
    config_t candidates[$];
    cu_list_t words;
    bit matched = 1'b0;

    if (expect_index >= records.size()) fail($sformatf("%0d CU beats after the last CTU", got.words.size()));
    record = records[expect_index];
    done = input_done_cycle(record);
    if (done < 0) fail($sformatf("CU beats of CTU %0d before all of its input beats were taken", record.number));

    low_early = done;
    low_late = done;
    if (previous_last_cycle >= 0) begin
      if (previous_last_offered - 1 > low_early) low_early = previous_last_offered - 1;
      if (previous_last_cycle > low_late) low_late = previous_last_cycle;
    end
    high = low_late + START_SLACK;
    if (got.first_cycle < high) high = got.first_cycle;

    for (int j = 0; j < config_log.size(); j++) begin
      bit seen = 1'b0;
      if (config_log[j].early > high) continue;
      if (j + 1 < config_log.size() && config_log[j + 1].late <= low_early) continue;
      foreach (candidates[c]) if (candidates[c] == config_log[j].settings) seen = 1'b1;
      if (!seen) candidates.push_back(config_log[j].settings);
    end
    if (candidates.size() == 0) fail($sformatf("no register state fits the start of CTU %0d", record.number));

    foreach (candidates[c]) begin
      record.model.settings = candidates[c];
      words = record.model.run();
      if (same_words(words, got.words, partial)) begin
        matched = 1'b1;
        record.matched = candidates[c];
        break;
      end
    end
    if (!matched) begin
      report_mismatch(record, words, got);
      $display("bench:   inputs in at cycle %0d, start between cycles %0d and %0d", done, low_early, high);
      foreach (candidates[c]) $display("bench:   tried %s", config_text(candidates[c]));
      fail($sformatf("CU stream of CTU %0d differs from the model", record.number));
    end

    foreach (got.users[i]) begin
      if (got.users[i] != (i == 0 && record.first_of_row)) begin
        fail($sformatf("cu_tuser %0d on CU %0d of CTU %0d", got.users[i], i, record.number));
      end
    end
    if (partial) begin
      $display("bench: CTU %0d cut by reset after %0d of %0d CUs, the CUs sent agree with the model",
               record.number, got.words.size(), words.size());
      return;
    end

    // Count node outcomes
    foreach (record.model.nodes[i]) begin
      int d = record.model.nodes[i].depth;
      if (record.model.nodes[i].forced) forced_nodes[d]++;
      if (record.model.nodes[i].searched && !record.model.nodes[i].split) kept_nodes[d]++;
      if (record.model.nodes[i].searched && record.model.nodes[i].split) split_nodes[d]++;
      if (record.model.nodes[i].emitted) begin
        emitted_nodes[d]++;
        if (record.model.nodes[i].satd_lane != record.model.nodes[i].best_lane
            || record.model.nodes[i].satd_offset != record.model.nodes[i].best_offset) differing_minima++;
      end
    end

    record.words = got.words;
    record.first_cu_cycle = got.first_cycle;
    record.last_cu_cycle = got.last_cycle;
    previous_last_cycle = got.last_cycle;
    previous_last_offered = got.last_offered_cycle;
    expect_index++;
    completed_since_reset++;
    ctus_checked++;
    cus_checked += got.words.size();
    $display("bench: CTU %0d (row %0d, column %0d) matches the model: %0d CUs, last CU at cycle %0d, %s",
             record.number, record.stream_row, record.column, got.words.size(), got.last_cycle,
             config_text(record.matched));
  endfunction

  // Check each completed CTU
  initial begin
    forever begin
      tick();
      if (completed.size() == 0) continue;
      checker_busy = 1'b1;
      while ((config_pending != 0 && pending_since <= completed[0].first_cycle)
             || (config_unresolved && unresolved_since <= completed[0].first_cycle)) tick();
      check_received(completed[0], completed[0].partial);
      void'(completed.pop_front());
      checker_busy = 1'b0;
    end
  end

  // Resume at the next CTU row
  task automatic realign_after_core_reset();
    int resume;
    while (completed.size() != 0 || checker_busy) tick();
    if (receiving.words.size() != 0) begin
      receiving.partial = 1'b1;
      completed.push_back(receiving);
      receiving = new();
      while (completed.size() != 0 || checker_busy) tick();
    end
    receiving = new();
    last_offered = 1'b0;

    resume = records.size();
    for (int i = expect_index; i < records.size(); i++) begin
      if (records[i].first_of_row && records[i].first_beat[MV] >= beats_sent[MV]) begin
        resume = i;
        break;
      end
    end
    if (resume > expect_index) begin
      $display("bench: core reset from cycle %0d to %0d, CTUs %0d to %0d lost, work resumes at CTU %0d",
               core_fall_cycle, core_rise_cycle, expect_index, resume - 1, resume);
    end
    expect_index = resume;
    previous_last_cycle = -1;
    previous_last_offered = -1;
    completed_since_reset = 0;
    log_config(core_fall_cycle, core_rise_cycle + 8, CONFIG_RESET);
    shadow = CONFIG_RESET;
  endtask

  // Follow CU_STALL at the ports
  localparam int PORT_IDLE = 0;
  localparam int PORT_WAIT_ACK = 1;
  localparam int PORT_ABANDONED = 2;
  localparam int PORT_WAIT_LOW = 3;

  stall_history   cu_stalls = new();
  int             stall_reads = 0;
  int             stall_reads_decided = 0;
  int             stall_reads_set = 0;
  int             stall_reads_wrong = 0;
  bit             stall_summary_shown = 1'b0;
  stall_outcome_t status_prediction = STALL_EITHER;
  string          status_label = "";
  int             port_state = PORT_IDLE;
  logic           port_request_before = 1'b0;
  longint         port_edge_cycle = 0;
  longint         port_request_cycle = 0;
  bit             port_write = 1'b0;
  logic [7:0]     port_address = 8'h00;
  logic [31:0]    port_data = 32'h0;

  always @(posedge clk) begin
    if (cu_tvalid === 1'b1 && cu_tready === 1'b0) cu_stalls.add_stall(cycle);
    if (rst_n !== 1'b1) cu_stalls.core_reset_edge(cycle);
    else cu_stalls.core_reset_end();
  end

  function automatic void show_stall_summary();
    if (stall_summary_shown) return;
    stall_summary_shown = 1'b1;
    $display("bench: CU_STALL %0d reads, %0d decided (at least %0d), %0d wrong", stall_reads, stall_reads_decided,
             stall_reads_needed(), stall_reads_wrong);
    $display("bench: CU_STALL decided %0d set and %0d clear", stall_reads_set, stall_reads_decided - stall_reads_set);
  endfunction

  final show_stall_summary();

  // Check a STATUS read against the stalls and clears before and within its window
  function automatic void check_stall_read(longint request_cycle, longint ack_cycle, logic value);
    status_prediction = cu_stalls.predict(request_cycle, ack_cycle);
    stall_reads++;
    if (status_prediction != STALL_EITHER) stall_reads_decided++;
    if (status_prediction == STALL_SET) stall_reads_set++;
    if ($isunknown(value) || (status_prediction != STALL_EITHER && value !== (status_prediction == STALL_SET))) begin
      stall_reads_wrong++;
      show_stall_summary();
      $display("bench:   %s", cu_stalls.describe(request_cycle, ack_cycle));
      fail($sformatf("%s: CU_STALL reads %b, expected %s, window from edge %0d to %0d",
                     (status_label == "") ? "STATUS read" : status_label, value, outcome_text(status_prediction),
                     request_cycle, ack_cycle));
    end
  endfunction

  function automatic void finish_port_access(longint ack_cycle, logic [31:0] rdata, bit port_in_reset);
    if (port_address != 8'h14) return;
    if (port_write && port_data[3]) cu_stalls.add_clear(port_request_cycle, port_request_cycle, ack_cycle - 1, 1'b0);
    if (!port_write && !port_in_reset) check_stall_read(port_request_cycle, ack_cycle, rdata[3]);
  endfunction

  // Time each access from the last cfg_clk edge before cfg_req rose to the edge that raised cfg_ack. A clearing
  // write that a register port reset abandons may have acted at any edge until that reset ends, or not at all.
  always @(posedge cfg_clk) begin
    case (port_state)
      PORT_IDLE: begin
        if (cfg_req === 1'b1 && port_request_before !== 1'b1) begin
          port_request_cycle = port_edge_cycle;
          port_write = (cfg_we === 1'b1);
          port_address = cfg_addr;
          port_data = cfg_wdata;
          port_state = (cfg_rst_n === 1'b1) ? PORT_WAIT_ACK : PORT_ABANDONED;
        end
      end
      PORT_WAIT_ACK: begin
        if (cfg_ack === 1'b1) begin
          finish_port_access(port_edge_cycle, cfg_rdata, cfg_rst_n !== 1'b1);
          port_state = PORT_WAIT_LOW;
        end else if (cfg_rst_n !== 1'b1) begin
          port_state = PORT_ABANDONED;
        end
      end
      PORT_ABANDONED: begin
        if (cfg_rst_n === 1'b1) begin
          if (port_write && port_address == 8'h14 && port_data[3]) begin
            cu_stalls.add_clear(port_request_cycle, port_request_cycle, cycle, 1'b1);
          end
          port_state = PORT_WAIT_LOW;
        end
      end
      default: begin
        if (cfg_req !== 1'b1 && cfg_ack !== 1'b1) port_state = PORT_IDLE;
      end
    endcase
    port_request_before = cfg_req;
    port_edge_cycle = cycle;
  end
