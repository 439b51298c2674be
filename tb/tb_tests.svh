// Test sequences

  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
  end

  // Run test steps a quarter period after the edge, clear of the logic that the edge moves
  task automatic tick();
    @(posedge clk);
    #(0.25 * clock_period_ns);
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #1.0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_beats(int stream, int count, int timeout);
    int waited = 0;
    while (beats_sent[stream] < count) begin
      tick();
      waited++;
      if (waited > timeout) fail($sformatf("stream %0d stuck at beat %0d, waiting for beat %0d", stream, beats_sent[stream], count));
    end
  endtask

  task automatic wait_checked(int count, int timeout);
    int waited = 0;
    while (expect_index < count) begin
      tick();
      waited++;
      if (waited > timeout) fail($sformatf("CTU %0d not received after %0d cycles", expect_index, timeout));
    end
  endtask

  task automatic wait_cu_beats(int count, int timeout);
    int waited = 0;
    while (receiving.words.size() < count) begin
      tick();
      waited++;
      if (waited > timeout) fail($sformatf("CU beat %0d of CTU %0d not received", count, expect_index));
    end
  endtask

  // Wait for the last CTU
  task automatic drain(int quiet_cycles);
    longint progress = 0;
    longint last_progress = cycle;
    while (expect_index < records.size() || completed.size() != 0 || checker_busy) begin
      tick();
      if (beats_sent[MV] + beats_sent[SRC] + beats_sent[REF] + cu_beats != progress) begin
        progress = beats_sent[MV] + beats_sent[SRC] + beats_sent[REF] + cu_beats;
        last_progress = cycle;
      end
      if (cycle - last_progress > 30000) begin
        fail($sformatf("no progress for 30000 cycles, CTU %0d of %0d expected, beats taken mv %0d src %0d ref %0d",
                       expect_index, records.size(), beats_sent[MV], beats_sent[SRC], beats_sent[REF]));
      end
    end
    wait_cycles(quiet_cycles);
    if (receiving.words.size() != 0 || completed.size() != 0) fail("CU beats after the last expected CTU");
  endtask

  task automatic start_up();
    logic [31:0] info;
    picture = new(32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B));
    for (int s = 0; s < 3; s++) stall_state[s] = xorshift(stall_state[s] ^ 32'(seed));
    cu_state = xorshift(cu_state ^ 32'(seed));

    // Release the core, then the register port
    repeat (16) tick();
    core_reset_release();
    #150.0;
    cfg_reset_release();
    register_read(8'h1C, info);
    lanes = int'(info[7:0]);
    $display("bench: INFO reports %0d lanes", lanes);
    if (lanes < 6 || lanes > 12) fail($sformatf("INFO reports %0d lanes, outside 6 to 12", lanes));
    if (info !== info_value(lanes)) fail($sformatf("INFO reads 0x%08h, expected REVISION 0x%02h", info, REVISION));
  endtask

  task automatic finish_run();
    logic [31:0] status;
    read_status(status, "STATUS at the end of the run");
    if (status[1]) fail("FRAME_ERROR set by well-formed streams");
    if (status[2]) fail("BUSY set with no CTU in flight");
    register_expect(8'h18, 32'(completed_since_reset % 65536), "CTU_COUNT");
    $display("bench: %0d CTUs and %0d CUs match the model", ctus_checked, cus_checked);
    show_stall_summary();
    if (stall_reads_decided < stall_reads_needed()) begin
      fail($sformatf("%0d decided CU_STALL reads, the run needs at least %0d", stall_reads_decided,
                     stall_reads_needed()));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Least number of decided CU_STALL reads for each run
  function automatic int stall_reads_needed();
    case (test_name)
      "random": return 12;
      "backpressure": return 100;
      "core_reset": return 4;
      "cfg_reset": return 4;
      "regs": return 32;
      default: return 1;
    endcase
  endfunction

  // Read STATUS under a name that the CU_STALL check reports
  task automatic read_status(output logic [31:0] value, input string what);
    int reads = stall_reads;
    status_label = what;
    register_read(8'h14, value);
    status_label = "";
    if (stall_reads == reads) fail($sformatf("%s: the STATUS read was not seen at the register port", what));
  endtask

  // Compare STATUS whole, with CU_STALL as predicted from the ports
  task automatic status_expect(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_status(value, what);
    expected[3] = (status_prediction == STALL_EITHER) ? value[3] : (status_prediction == STALL_SET);
    if (value !== expected) fail($sformatf("%s: 0x14 reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // Read CU_STALL where the run must decide it. The read's value is checked against the prediction as it is taken.
  task automatic expect_cu_stall(bit expected, string what);
    logic [31:0] value;
    read_status(value, what);
    if (status_prediction != (expected ? STALL_SET : STALL_CLEAR)) begin
      fail($sformatf("%s: CU_STALL predicted %s, the run needs %s", what, outcome_text(status_prediction),
                     expected ? "set" : "clear"));
    end
    $display("bench: %s reads %0d", what, value[3]);
  endtask

  // Hold cu_tready low until a CU beat has waited for a few cycles
  task automatic hold_cu_stream(int timeout);
    int waited = 0;
    cu_hold = 1'b1;
    while (cu_tvalid !== 1'b1) begin
      tick();
      waited++;
      if (waited > timeout) fail($sformatf("no CU beat offered within %0d cycles of holding the CU stream", timeout));
    end
    wait_cycles(4);
  endtask

  // Draw the CU_STALL probes from their own generator, so that the other draws of a run stay as they were
  int unsigned probe_state = 32'h2545_F491;
  bit          probes_done = 1'b0;

  function automatic int probe_draw(int count);
    probe_state = xorshift(probe_state);
    return int'(probe_state % 32'(count));
  endfunction

  // Read and clear CU_STALL at random times until the last CTU is in, and where a CU beat is offered within
  // the gap, soon after it. Half of the accesses hold cu_tready high from before their request to after their
  // acknowledge, so that their reads are decided.
  task automatic probe_cu_stall(int gap_low, int gap_high);
    logic [31:0] value;
    int probes = 0;
    probe_state = xorshift(probe_state ^ 32'(seed));
    while (expect_index < records.size()) begin
      int gap;
      int accesses;
      gap = gap_low + probe_draw(gap_high - gap_low + 1);
      accesses = 1 + probe_draw(4);
      while (gap > 0 && cu_tvalid !== 1'b1) begin
        tick();
        gap--;
      end
      if (expect_index >= records.size()) break;
      repeat (accesses) begin
        bit quiet;
        int action;
        int saved;
        quiet = (probe_draw(2) == 0);
        action = probe_draw(6);
        wait_cycles(probe_draw(16));
        saved = cu_ready_percent;
        if (quiet) begin
          cu_ready_percent = 100;
          wait_cycles(2);
        end
        if (action >= 4) register_write(8'h14, 32'h8);
        if (action <= 4) register_read(8'h14, value);
        // Restore the share unless the test set a new one meanwhile
        if (quiet && cu_ready_percent == 100) cu_ready_percent = saved;
      end
      probes++;
    end
    $display("bench: %0d CU_STALL probes", probes);
    probes_done = 1'b1;
  endtask

  function automatic config_t random_config();
    config_t settings = CONFIG_RESET;
    int choice;
    settings.lane_mask = (draw_range(0, 2) == 0) ? 12'h000 : 12'(draw() & ((32'h1 << lanes) - 1));
    settings.depth_enable = 4'(draw_range(0, 15));
    choice = draw_range(0, 9);
    settings.split_threshold = (choice == 0) ? 15'h7FFF : (choice == 1) ? 15'h0000 : 15'(draw_range(8, 160));
    settings.lambda = (draw_range(0, 2) == 0) ? 12'(draw_range(0, 4095)) : 12'(draw_range(0, 64));
    settings.ref_index = (draw_range(0, 3) == 0) ? 4'(draw_range(0, 15)) : 4'h0;
    return settings;
  endfunction

  // Let CTU k's first vector in, write its registers, then release the rest
  task automatic configure_before(int number, config_t settings);
    stream_limit[MV] = records[number].first_beat[MV] + 1;
    wait_beats(MV, records[number].first_beat[MV] + 1, 40000);
    config_write_all(settings);
    stream_limit[MV] = NO_LIMIT;
  endtask

  task automatic test_workload();
    longint largest = 0;
    start_up();
    picture.make_reference(256, 128, 100);
    picture.set_motion_random(6, 25);
    picture.make_source(2);
    picture.make_vectors(6, 2, 0);

    // Raise SPLIT_THRESHOLD to its largest value so that no node is forced to split
    config_write(8'h08, 32'h7FFF);
    schedule_row(0, 4);
    schedule_row(1, 1);
    drain(200);

    // Check that every node was searched
    foreach (records[i]) begin
      foreach (records[i].model.nodes[n]) begin
        if (!records[i].model.nodes[n].searched) fail($sformatf("CTU %0d skipped node %0d of the full load", i, n));
      end
    end
    $display("bench: every CTU searched all %0d nodes at %0d lanes", NODE_COUNT, lanes);

    for (int i = 1; i < records.size(); i++) begin
      longint span = records[i].last_cu_cycle - records[i - 1].last_cu_cycle;
      if (records[i].first_of_row) $display("bench: CTU %0d took %0d cycles with the priming strip", i, span);
      else $display("bench: CTU %0d took %0d cycles", i, span);
      if (span > largest) largest = span;
    end
    $display("FIGURE ctu_cycles %0d", largest);
    $display("FIGURE load_from_ns %0d", longint'(real'(records[0].last_cu_cycle) * clock_period_ns));
    $display("FIGURE load_to_ns %0d", longint'(real'(records[records.size() - 1].last_cu_cycle) * clock_period_ns));
    if (largest > 8000) fail($sformatf("a CTU took %0d cycles, more than 8000", largest));
    finish_run();
  endtask

  task automatic test_random();
    config_t settings;
    bit writer_done = 1'b0;
    int range;
    int error;
    int count;
    start_up();
    picture.make_reference(256, 128, draw_range(30, 110));
    range = draw_range(2, 8);
    picture.set_motion_random(range, draw_range(10, 60));
    picture.make_source(draw_range(0, 4));
    settings = random_config();
    error = draw_range(1, 12);
    picture.make_vectors(error, draw_range(0, 5), settings.ref_index);

    // Add foreign reference indices
    for (int size = 8; size <= 16; size *= 2) begin
      if (draw_range(0, 2) == 0) begin
        int x = size * draw_range(0, 256 / size - 1);
        int y = size * draw_range(0, 128 / size - 1);
        picture.set_index_region(x, y, size, draw_range(0, 15));
      end
    end
    config_write_all(settings);
    $display("bench: start with %s", config_text(settings));
    for (int s = 0; s < 3; s++) stall_percent[s] = draw_range(0, 60);
    cu_ready_percent = draw_range(30, 100);
    $display("bench: input stalls %0d%% %0d%% %0d%%, cu_tready %0d%%", stall_percent[MV], stall_percent[SRC],
             stall_percent[REF], cu_ready_percent);
    // Use +ctus=N for a longer run in rows of up to four CTUs
    if ($value$plusargs("ctus=%d", count)) begin
      for (int row = 0; count > 0; row++) begin
        schedule_row(row % 2, (count < 4) ? count : 4);
        count -= 4;
      end
    end else begin
      schedule_row(0, draw_range(2, 3));
      if (draw_range(0, 1) == 1) schedule_row(1, 1);
    end

    // Write registers at random times
    fork
      begin
        while (expect_index < records.size()) begin
          int address = 4 * draw_range(0, 4);
          logic [31:0] data = draw();
          wait_cycles(draw_range(800, 5000));
          if (expect_index >= records.size()) break;
          if (address == 8'h08) data = 32'(draw_range(0, 200));
          if (address == 8'h0C && draw_range(0, 1) == 0) data = 32'(draw_range(0, 64));
          config_write(8'(address), data);
        end
        writer_done = 1'b1;
      end
      probe_cu_stall(100, 600);
    join_none
    drain(300);
    while (!writer_done || !probes_done) tick();
    finish_run();
  endtask

  task automatic test_backpressure();
    start_up();
    picture.make_reference(256, 128, 100);
    picture.set_motion_random(5, 40);
    picture.make_source(2);
    picture.make_vectors(6, 2, 0);
    stall_percent[REF] = 10;
    schedule_row(0, 3);
    fork
      probe_cu_stall(100, 600);
    join_none

    // Hold the CU stream across CTU 1's start
    cu_hold = 1'b1;
    wait_cycles(16000);
    if (input_done_cycle(records[1]) < 0) fail("CTU 1 inputs not taken while the CU stream was held");
    $display("bench: CU stream held until cycle %0d, CTU 1 inputs were in at cycle %0d", cycle, input_done_cycle(records[1]));
    cu_hold = 1'b0;
    cu_ready_percent = 60;

    // Hold it inside CTU 1's emission
    wait_checked(1, 20000);
    wait_cu_beats(2, 20000);
    cu_hold = 1'b1;
    wait_cycles(9000);
    $display("bench: CU stream held again until cycle %0d", cycle);
    cu_hold = 1'b0;
    drain(300);
    while (!probes_done) tick();

    // Check that each search waited
    for (int i = 1; i < records.size(); i++) begin
      longint gap = records[i].first_cu_cycle - records[i - 1].last_cu_cycle;
      $display("bench: CTU %0d first CU %0d cycles after CTU %0d last CU", i, gap, i - 1);
      if (gap < 1536) fail($sformatf("CTU %0d searched while CTU %0d was still being emitted", i, i - 1));
    end
    finish_run();
  endtask

  // Force splits at every depth: a quadrant of moved 16x16 blocks, a 16x16 of moved 8x8 blocks, a spread 8x8
  function automatic void split_pattern(int picture_row, int column, int threshold);
    int x = 64 * column;
    int y = 64 * picture_row;
    int vx = 4 * picture.motion_x[y / 8][x / 8];
    int vy = 4 * picture.motion_y[y / 8][x / 8];
    int step = threshold + 8;
    picture.set_vector_region(x, y, 64, vx, vy, 2, 0);
    picture.set_vector_region(x + 48, y, 16, vx + step, vy, 2, 0);
    picture.set_vector_region(x + 32, y + 16, 16, vx, vy + step, 2, 0);
    picture.set_vector_region(x + 48, y + 16, 16, vx - step, vy - step, 2, 0);
    picture.set_vector_region(x + 8, y + 32, 8, vx + step, vy, 2, 0);
    picture.set_vector_region(x, y + 40, 8, vx, vy - step, 2, 0);
    picture.set_vector_region(x + 4, y + 32, 4, vx - step, vy, 0, 0);
  endfunction

  task automatic test_splits();
    config_t settings = CONFIG_RESET;
    start_up();
    picture.make_reference(256, 128, 100);
    picture.set_motion_random(4, 0);
    picture.make_source(2);
    settings.split_threshold = 15'd24;
    settings.lane_mask = 12'(draw() & ((32'h1 << lanes) - 1)) | 12'h001;
    config_write_all(settings);

    // Queue sixteen CTUs, one per DEPTH_ENABLE value
    for (int row = 0; row < 4; row++) begin
      picture.make_vectors(3, 0, 0);
      for (int column = 0; column < 4; column++) split_pattern(row % 2, column, 24);
      schedule_row(row % 2, 4);
    end
    stream_limit[MV] = records[0].first_beat[MV] + 1;
    for (int number = 0; number < 16; number++) begin
      settings.depth_enable = 4'(number);
      settings.lane_mask = (number % 2 == 0) ? 12'h000 : 12'(draw() & ((32'h1 << lanes) - 1));
      configure_before(number, settings);
      if (number < 15) stream_limit[MV] = records[number + 1].first_beat[MV] + 1;
    end
    drain(200);

    for (int d = 0; d < 4; d++) begin
      $display("bench: depth %0d: %0d forced, %0d kept, %0d split after search, %0d CUs", d, forced_nodes[d],
               kept_nodes[d], split_nodes[d], emitted_nodes[d]);
      if (forced_nodes[d] == 0) fail($sformatf("no forced split at depth %0d", d));
    end
    finish_run();
  endtask

  task automatic test_lambda();
    config_t settings = CONFIG_RESET;
    int bias_x[3] = '{8, -7, 10};
    int bias_y[3] = '{0, 5, -4};
    logic [11:0] weights[3] = '{12'h0C0, 12'h600, 12'hFFF};
    logic [3:0] depths[3] = '{4'h8, 4'h8, 4'hC};
    start_up();
    picture.make_reference(256, 128, 10);
    picture.set_motion_random(3, 0);
    picture.make_source(1);
    picture.make_vectors(2, 0, 0);

    // Bias the vectors away from the motion
    for (int column = 0; column < 3; column++) picture.shift_vectors(64 * column, 0, 64, bias_x[column], bias_y[column]);
    schedule_row(0, 3);
    stream_limit[MV] = records[0].first_beat[MV] + 1;
    for (int number = 0; number < 3; number++) begin
      settings.lambda = weights[number];
      settings.depth_enable = depths[number];
      configure_before(number, settings);
      if (number < 2) stream_limit[MV] = records[number + 1].first_beat[MV] + 1;
    end
    drain(200);

    $display("bench: %0d CUs have different SATD and cost minima", differing_minima);
    if (differing_minima < 3) fail("too few CUs whose SATD and cost minima differ");
    finish_run();
  endtask

  task automatic check_status(int reset_count, bit reset_seen, string what);
    logic [31:0] status;
    read_status(status, what);
    if (status[0] !== reset_seen || status[15:8] !== 8'(reset_count) || status[1] !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%08h, expected RESET_SEEN %0d, RESET_COUNT %0d, FRAME_ERROR 0", what, status,
                     reset_seen, reset_count));
    end
  endtask

  // Edges after a row start inside a transfer at which a stream may still take a beat
  localparam int STOP_EDGES = 2;

  // Put a row start inside a transfer, wait for input to stop, then reset the core
  task automatic stray_row_start(int stream, int number, int beat);
    string names[3] = '{"vector", "source", "reference"};
    int index = records[number].first_beat[stream] + beat;
    longint progress;
    longint stray_cycle;
    int stopped[3];
    int quiet = 0;
    int waited = 0;
    streams[stream].set_stray_user(index);
    wait_beats(stream, index + 1, 40000);
    stray_cycle = streams[stream].taken_at(index);
    $display("bench: row start on %s beat %0d of CTU %0d taken at cycle %0d", names[stream], beat, number,
             stray_cycle);

    // Note where every stream stands once the stop bound has passed
    while (cycle <= stray_cycle + STOP_EDGES) tick();
    stopped = beats_sent;

    // Wait for the CTU before it, until nothing moves, then check that it stays so
    wait_checked(number, 40000);
    progress = beats_sent[MV] + beats_sent[SRC] + beats_sent[REF] + cu_beats;
    while (quiet < 2000) begin
      tick();
      waited++;
      quiet++;
      if (beats_sent[MV] + beats_sent[SRC] + beats_sent[REF] + cu_beats != progress) begin
        progress = beats_sent[MV] + beats_sent[SRC] + beats_sent[REF] + cu_beats;
        quiet = 0;
      end
      if (waited > 30000) fail($sformatf("input still taken %0d cycles after a row start inside a transfer", waited));
    end
    wait_cycles(4000);
    if (beats_sent[MV] + beats_sent[SRC] + beats_sent[REF] + cu_beats != progress) begin
      fail("input taken again after it had stopped on a row start inside a transfer");
    end
    for (int s = 0; s < 3; s++) begin
      if (beats_sent[s] != stopped[s]) begin
        fail($sformatf("%0d %s beats taken more than %0d edges after a row start inside a transfer",
                       beats_sent[s] - stopped[s], names[s], STOP_EDGES));
      end
    end
    while (completed.size() != 0 || checker_busy) tick();
    if (expect_index != number || receiving.words.size() != 0) begin
      fail($sformatf("CUs of CTU %0d or later sent after a row start inside its transfer", number));
    end
    $display("bench: input stopped at mv beat %0d, src beat %0d, ref beat %0d, CTUs up to %0d sent", beats_sent[MV],
             beats_sent[SRC], beats_sent[REF], number - 1);

    // Resume at the next CTU row
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    realign_after_core_reset();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int resets = 0;
    start_up();
    picture.make_reference(256, 128, 100);
    picture.set_motion_random(5, 30);
    picture.make_source(2);
    picture.make_vectors(6, 2, 0);
    config_write(8'h0C, 32'h030);
    config_write(8'h08, 32'h050);
    config_write(8'h00, 32'h0F0 & ((32'h1 << lanes) - 1));
    stall_percent[REF] = 30;
    schedule_row(0, 4);
    schedule_row(1, 2);
    schedule_row(0, 2);
    schedule_row(1, 1);
    schedule_row(0, 1);

    // Reset in mid-row with the streams on different CTUs, then an access in the first cycle after it
    wait_beats(MV, records[2].first_beat[MV] + 100, 40000);
    $display("bench: reset with mv at beat %0d, src at beat %0d, ref at beat %0d of their streams", beats_sent[MV],
             beats_sent[SRC], beats_sent[REF]);
    core_reset_assert();
    wait_cycles(40);
    core_reset_release();
    resets++;
    check_status(resets, 1'b1, "after the first core reset");
    realign_after_core_reset();
    if (expect_index != 4) fail($sformatf("work resumes at CTU %0d, expected CTU 4", expect_index));
    register_expect(8'h0C, 32'h010, "LAMBDA after a core reset");
    register_expect(8'h08, 32'h040, "SPLIT_THRESHOLD after a core reset");
    register_expect(8'h00, 32'h000, "LANE_MASK after a core reset");
    register_expect(8'h18, 32'h0, "CTU_COUNT after a core reset");
    config_write(8'h0C, 32'h030);

    // Reset while the source holds the next row start and a read is in flight
    wait_beats(MV, records[5].first_beat[MV] + 128, 40000);
    if (beats_sent[SRC] != records[6].first_beat[SRC]) begin
      fail($sformatf("source at beat %0d, expected to hold the row start at beat %0d", beats_sent[SRC],
                     records[6].first_beat[SRC]));
    end
    fork
      register_read(8'h0C, value);
      begin
        while (cfg_req !== 1'b1) tick();
        wait_cycles(12);
        core_reset_assert();
        wait_cycles(60);
        core_reset_release();
      end
    join
    resets++;
    if (value !== 32'h030 && value !== 32'h010) fail($sformatf("LAMBDA read across a core reset gave 0x%08h", value));
    realign_after_core_reset();
    if (expect_index != 6) fail($sformatf("work resumes at CTU %0d, expected CTU 6", expect_index));
    check_status(resets, 1'b1, "after the second core reset");

    // Reset after all three streams took the next row start, with a write in flight
    while (!(beats_sent[MV] > records[8].first_beat[MV] && beats_sent[SRC] > records[8].first_beat[SRC] + 16)) begin
      tick();
      if (cycle > watchdog_cycles - 1000) fail("the streams never took the start of CTU row 3");
    end
    fork
      config_write(8'h08, 32'h020);
      begin
        while (cfg_req !== 1'b1) tick();
        wait_cycles(12);
        core_reset_assert();
        wait_cycles(30);
        core_reset_release();
      end
    join
    resets++;
    realign_after_core_reset();
    if (expect_index != 9) fail($sformatf("work resumes at CTU %0d, expected CTU 9", expect_index));
    resolve_config();
    if (shadow.split_threshold != 15'h040 && shadow.split_threshold != 15'h020) begin
      fail($sformatf("SPLIT_THRESHOLD 0x%04h after a write across a core reset", shadow.split_threshold));
    end
    if (shadow.lambda != 12'h010) fail("LAMBDA not restored by the core reset");
    drain(200);

    // Stop on a row start inside a transfer, first on the source stream, then on the reference stream
    schedule_row(1, 3);
    schedule_row(0, 1);
    stray_row_start(SRC, 11, 100);
    resets++;
    if (expect_index != 13) fail($sformatf("work resumes at CTU %0d, expected CTU 13", expect_index));
    drain(200);
    schedule_row(1, 2);
    schedule_row(0, 1);
    stray_row_start(REF, 15, 200);
    resets++;
    if (expect_index != 16) fail($sformatf("work resumes at CTU %0d, expected CTU 16", expect_index));
    drain(200);

    // Stop on two row starts in a row inside a vector transfer
    resets++;
    vector_stray(resets);
    check_status(resets, 1'b1, "at the end");
    finish_run();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    start_up();
    picture.make_reference(256, 128, 100);
    picture.set_motion_random(5, 30);
    picture.make_source(2);
    picture.make_vectors(6, 2, 0);

    // Set RESET_SEEN and RESET_COUNT
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    realign_after_core_reset();
    check_status(1, 1'b1, "after a core reset");
    config_write(8'h0C, 32'h020);
    config_write(8'h04, 32'h00B);
    for (int s = 0; s < 3; s++) stall_percent[s] = 20;
    cu_ready_percent = 80;
    schedule_row(0, 3);

    // Abandon a write soon after its request
    wait_checked(1, 30000);
    fork
      config_write(8'h0C, 32'h0A0);
      begin
        while (cfg_req !== 1'b1) cfg_tick();
        cfg_tick();
        cfg_tick();
        cfg_reset_assert();
        repeat (6) cfg_tick();
        cfg_reset_release();
      end
    join
    resolve_config();
    $display("bench: the abandoned LAMBDA write left 0x%03h", shadow.lambda);
    if (shadow.lambda != 12'h020 && shadow.lambda != 12'h0A0) fail("LAMBDA neither old nor new after a cfg reset");
    if (shadow.depth_enable != 4'hB) fail("a cfg reset changed DEPTH_ENABLE");
    read_status(value, "STATUS after a cfg reset");
    if (value[0] !== 1'b0 || value[15:8] !== 8'h00) fail($sformatf("STATUS 0x%08h after a cfg reset", value));

    // Reset while the acknowledge is high, so the write has reached the core
    fork
      config_write(8'h08, 32'h030);
      begin
        while (cfg_ack !== 1'b1) cfg_tick();
        cfg_reset_assert();
        repeat (5) cfg_tick();
        cfg_reset_release();
      end
    join
    resolve_config();
    if (shadow.split_threshold != 15'h030) fail("an acknowledged write was lost to a cfg reset");

    // Reset while the request and the acknowledge are both held high, so that the reset alone must lower cfg_ack
    request_hold = 8;
    fork
      config_write(8'h08, 32'h038);
      begin
        while (cfg_ack !== 1'b1) cfg_tick();
        cfg_reset_assert();
        $display("bench: cfg reset with cfg_req and cfg_ack high");
        repeat (5) cfg_tick();
        while (cfg_req !== 1'b0) cfg_tick();
        cfg_reset_release();
      end
    join
    request_hold = 0;
    resolve_config();
    if (shadow.split_threshold != 15'h038) fail("a write acknowledged before a cfg reset was lost");

    // Reset during a read while the CU stream runs
    wait_checked(2, 30000);
    wait_cu_beats(1, 20000);
    fork
      register_read(8'h14, value);
      begin
        while (cfg_req !== 1'b1) cfg_tick();
        cfg_tick();
        cfg_reset_assert();
        repeat (4) cfg_tick();
        cfg_reset_release();
      end
    join
    register_expect(8'h1C, info_value(lanes), "INFO in the first access after a cfg reset");
    drain(200);

    // Keep CU_STALL across a register port reset
    schedule_row(1, 1);
    hold_cu_stream(30000);
    expect_cu_stall(1'b1, "CU_STALL before a cfg reset");
    cfg_reset_assert();
    repeat (4) cfg_tick();
    cfg_reset_release();
    expect_cu_stall(1'b1, "CU_STALL after a cfg reset");
    cu_hold = 1'b0;
    drain(200);
    finish_run();
  endtask

  task automatic test_quarter();
    int period = 9000;
    longint start;
    longint idle_start;
    void'($value$plusargs("ctu_period=%d", period));
    start_up();
    picture.make_reference(256, 128, 100);
    picture.set_motion_random(5, 30);
    picture.make_source(2);
    picture.make_vectors(6, 2, 0);
    config_write(8'h00, 32'hF << (lanes / 2 - 2));
    for (int s = 0; s < 3; s++) stream_limit[s] = 0;
    schedule_row(0, 3);

    // Release one CTU per period
    start = cycle;
    for (int number = 0; number < 3; number++) begin
      while (cycle < start + number * period) tick();
      for (int s = 0; s < 3; s++) stream_limit[s] = records[number].last_beat[s] + 1;
    end
    drain(0);
    while (cycle < start + 3 * period) tick();
    idle_start = cycle;
    wait_cycles(2000);
    $display("FIGURE quarter_from_ns %0d", longint'(real'(start) * clock_period_ns));
    $display("FIGURE quarter_to_ns %0d", longint'(real'(idle_start) * clock_period_ns));
    $display("FIGURE idle_from_ns %0d", longint'(real'(idle_start) * clock_period_ns));
    $display("FIGURE idle_to_ns %0d", longint'(real'(cycle) * clock_period_ns));
    finish_run();
  endtask

  task automatic test_refidx();
    config_t settings = CONFIG_RESET;
    start_up();

    // A picture of 136 by 100 pixels, so that the bottom row and the right column lie partly outside it
    picture.make_reference(136, 100, 100);
    picture.set_motion_random(4, 30);
    picture.make_source(2);
    picture.make_vectors(5, 0, 3);
    picture.set_index_region(16, 80, 8, 1);
    picture.set_index_region(32, 88, 8, 0);
    picture.set_vector_region(0, 64, 16, -160, 8, 4, 3);
    picture.set_index_region(64, 64, 64, 5);
    picture.set_index_region(104, 72, 8, 3);
    picture.set_index_region(128, 64, 64, 9);
    picture.set_index_region(128, 80, 16, 5);
    picture.set_vector_region(96, 80, 16, 120, 120, 4, 5);
    picture.mark_outside(15);
    schedule_row(1, 3);

    settings.ref_index = 4'd3;
    stream_limit[MV] = records[0].first_beat[MV] + 1;
    configure_before(0, settings);
    stream_limit[MV] = records[1].first_beat[MV] + 1;
    settings.ref_index = 4'd5;
    settings.depth_enable = 4'hD;
    configure_before(1, settings);

    // Change REF_INDEX during an emission
    wait_checked(1, 30000);
    wait_cu_beats(1, 20000);
    config_write(8'h10, 32'd9);
    config_write(8'h04, 32'hF);
    drain(200);
    for (int d = 0; d < 4; d++) $display("bench: depth %0d: %0d forced, %0d CUs", d, forced_nodes[d], emitted_nodes[d]);
    if (records[1].matched.ref_index != 4'd5 || records[2].matched.ref_index != 4'd9) begin
      fail("REF_INDEX written during an emission reached the wrong CTU");
    end

    // Check CUs at the picture edge
    foreach (records[i]) begin
      foreach (records[i].words[c]) begin
        logic [63:0] word = records[i].words[c];
        int size = 64 >> word[7:6];
        int x = 64 * records[i].column + 8 * int'(word[2:0]);
        int y = 64 * records[i].picture_row + 8 * int'(word[5:3]);
        if (size > 8 && (x + size > 136 || y + size > 100)) fail($sformatf("CU of %0dx%0d at (%0d, %0d) reaches outside the picture", size, size, x, y));
      end
    end
    finish_run();
  endtask

  task automatic test_quadtree();
    config_t settings = CONFIG_RESET;
    int at_threshold[4] = '{-8, 8, 0, 0};
    int over_threshold[4] = '{-5, 12, -4, -3};
    logic [3:0] near_depths[4] = '{4'hF, 4'hE, 4'hC, 4'hF};
    int near_cus[4] = '{1, 4, 16, 64};
    start_up();
    picture.make_reference(256, 128, 100);
    picture.set_motion_random(4, 45);

    // Move CTU 0 as one block and CTU 1 in parts
    picture.set_motion_region(0, 0, 64, 2, -1);
    picture.set_motion_region(64, 0, 32, 1, 1);
    picture.set_motion_region(96, 0, 16, -2, 0);
    picture.set_motion_region(112, 0, 16, 2, 1);
    picture.set_motion_region(96, 16, 16, 0, -1);
    picture.set_motion_region(112, 16, 16, 3, 2);
    picture.set_motion_region(64, 32, 32, 0, 0);
    picture.set_motion_region(64, 32, 8, 1, 0);
    picture.set_motion_region(72, 32, 8, -2, 1);
    picture.set_motion_region(64, 40, 8, 2, -1);
    picture.set_motion_region(72, 40, 8, 0, 2);
    picture.set_motion_region(96, 32, 32, -3, 2);

    // Move the second row as one block, with vector spreads at and just over the threshold
    for (int column = 0; column < 4; column++) picture.set_motion_region(64 * column, 64, 64, 2, -1);
    picture.make_source(0);
    picture.make_vectors(2, 0, 0);
    for (int column = 0; column < 4; column++) begin
      picture.set_spread_region(64 * column, 64, 64, 8, -4, (column < 3) ? at_threshold : over_threshold);
    end
    schedule_row(0, 4);
    schedule_row(1, 4);

    settings.split_threshold = 15'h7FFF;
    stream_limit[MV] = records[0].first_beat[MV] + 1;
    configure_before(0, settings);
    stream_limit[MV] = records[3].first_beat[MV] + 1;
    wait_beats(MV, records[3].first_beat[MV] + 1, 40000);
    settings.split_threshold = 15'h0020;
    settings.depth_enable = 4'h6;
    config_write_all(settings);

    // Set a threshold that a spread of 16 keeps and one of 17 splits
    settings.split_threshold = 15'd16;
    for (int number = 4; number < 8; number++) begin
      stream_limit[MV] = records[number].first_beat[MV] + 1;
      settings.depth_enable = near_depths[number - 4];
      configure_before(number, settings);
    end
    drain(200);

    for (int d = 0; d < 4; d++) begin
      $display("bench: depth %0d: %0d kept, %0d split after search, %0d forced, %0d CUs", d, kept_nodes[d],
               split_nodes[d], forced_nodes[d], emitted_nodes[d]);
    end
    for (int d = 0; d < 3; d++) begin
      if (kept_nodes[d] == 0 || split_nodes[d] == 0) fail($sformatf("no mixed merge decisions at depth %0d", d));
    end
    if (emitted_nodes[3] == 0) fail("no 8x8 CU");
    for (int number = 4; number < 8; number++) begin
      $display("bench: CTU %0d with the spread near the threshold: %0d CUs", number, records[number].words.size());
      if (records[number].words.size() != near_cus[number - 4]) begin
        fail($sformatf("CTU %0d has %0d CUs, the threshold case needs %0d", number, records[number].words.size(),
                       near_cus[number - 4]));
      end
    end
    finish_run();
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_assert();
    wait_cycles(low_cycles);
    core_reset_release();
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [7:0] unmapped[14] = '{8'h20, 8'h24, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h06,
                                 8'h0D, 8'h17, 8'h1F};
    int resets = 0;
    int first;
    start_up();

    // Check reset values
    register_expect(8'h00, 32'h0, "LANE_MASK reset value");
    register_expect(8'h04, 32'hF, "DEPTH_ENABLE reset value");
    register_expect(8'h08, 32'h40, "SPLIT_THRESHOLD reset value");
    register_expect(8'h0C, 32'h10, "LAMBDA reset value");
    register_expect(8'h10, 32'h0, "REF_INDEX reset value");
    status_expect(32'h0, "STATUS after power-up");
    register_expect(8'h18, 32'h0, "CTU_COUNT reset value");
    register_expect(8'h1C, info_value(lanes), "INFO");

    // Check writable bits
    for (int address = 0; address <= 8'h10; address += 4) config_write(8'(address), 32'hFFFF_FFFF);
    register_expect(8'h00, (32'h1 << lanes) - 1, "LANE_MASK bits");
    register_expect(8'h04, 32'hF, "DEPTH_ENABLE bits");
    register_expect(8'h08, 32'h7FFF, "SPLIT_THRESHOLD bits");
    register_expect(8'h0C, 32'hFFF, "LAMBDA bits");
    register_expect(8'h10, 32'hF, "REF_INDEX bits");
    for (int address = 0; address <= 8'h10; address += 4) begin
      config_write(8'(address), 32'h0);
      register_expect(8'(address), 32'h0, "search register cleared");
    end
    config_write_all(CONFIG_RESET);

    // Check unlisted and read-only addresses
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      register_expect(unmapped[i], 32'h0, "unlisted address");
    end
    register_write(8'h18, 32'hFFFF_FFFF);
    register_write(8'h1C, 32'hFFFF_FFFF);
    register_write(8'h14, 32'hFFFF_FFFF);
    register_expect(8'h00, 32'h0, "LANE_MASK after writes elsewhere");
    register_expect(8'h04, 32'hF, "DEPTH_ENABLE after writes elsewhere");
    register_expect(8'h08, 32'h40, "SPLIT_THRESHOLD after writes elsewhere");
    register_expect(8'h0C, 32'h10, "LAMBDA after writes elsewhere");
    register_expect(8'h10, 32'h0, "REF_INDEX after writes elsewhere");
    status_expect(32'h0, "STATUS after writing ones");
    register_expect(8'h18, 32'h0, "CTU_COUNT after a write");
    register_expect(8'h1C, info_value(lanes), "INFO after a write");

    // Count the shortest core reset
    core_reset_pulse(4);
    resets++;
    realign_after_core_reset();
    check_status(resets, 1'b1, "after a core reset of four cycles");
    register_write(8'h14, 32'h0);
    check_status(resets, 1'b1, "after writing 0 to STATUS");
    register_write(8'h14, 32'h1);
    check_status(resets, 1'b0, "after clearing RESET_SEEN");
    config_write(8'h0C, 32'h077);
    core_reset_pulse(6);
    resets++;
    realign_after_core_reset();
    register_expect(8'h0C, 32'h010, "LAMBDA after a core reset");
    check_status(resets, 1'b1, "after the second core reset");

    // Read during a core reset
    config_write(8'h0C, 32'h077);
    fork
      core_reset_pulse(300);
      begin
        wait_cycles(40);
        register_read(8'h0C, value);
        if (access_ack_cycle <= core_rise_cycle) fail("a read completed during a core reset");
        if (value !== 32'h010) fail($sformatf("read during a core reset gave LAMBDA 0x%08h", value));
      end
    join
    resets++;
    realign_after_core_reset();

    // Write during a core reset
    fork
      core_reset_pulse(300);
      begin
        wait_cycles(40);
        config_write(8'h0C, 32'h055);
        if (access_ack_cycle <= core_rise_cycle) fail("a write completed during a core reset");
      end
    join
    resets++;
    realign_after_core_reset();
    resolve_config();
    if (shadow.lambda != 12'h055) fail($sformatf("write during a core reset left LAMBDA 0x%03h", shadow.lambda));

    // Clear RESET_SEEN around its set
    register_write(8'h14, 32'h1);
    core_reset_pulse(20);
    resets++;
    realign_after_core_reset();
    check_status(resets, 1'b1, "clear before a core reset");
    fork
      core_reset_pulse(300);
      begin
        wait_cycles(40);
        register_write(8'h14, 32'h1);
      end
    join
    resets++;
    realign_after_core_reset();
    check_status(resets, 1'b0, "clear during a core reset");
    for (int offset = 0; offset < 24; offset += 3) begin
      longint clear_ack;
      fork
        begin
          register_write(8'h14, 32'h1);
          clear_ack = access_ack_cycle;
        end
        begin
          while (cfg_req !== 1'b1) tick();
          wait_cycles(offset);
          core_reset_pulse(8);
        end
      join
      resets++;
      realign_after_core_reset();
      register_read(8'h14, value);
      $display("bench: RESET_SEEN cleared %0d cycles after the reset rose, reads %0d", clear_ack - core_fall_cycle, value[0]);
      if (value[15:8] !== 8'(resets)) fail($sformatf("RESET_COUNT %0d, expected %0d", value[15:8], resets));
      if (clear_ack < core_fall_cycle && value[0] !== 1'b1) fail("RESET_SEEN not set by a core reset after the clear");
    end

    // Check FRAME_ERROR, BUSY and CTU_COUNT
    picture.make_reference(256, 128, 100);
    picture.set_motion_random(5, 30);
    picture.make_source(2);
    picture.make_vectors(6, 2, 0);
    schedule_row(0, 3);
    streams[MV].set_last(records[0].first_beat[MV] + 40, 1'b1);
    streams[SRC].set_last(records[2].last_beat[SRC], 1'b0);
    for (int i = 0; i < 4; i++) streams[MV].set_last(records[2].first_beat[MV] + 16 + 32 * i, 1'b1);
    streams[MV].set_last(records[2].first_beat[MV] + 200, 1'b1);
    stream_limit[MV] = records[1].first_beat[MV] + 1;
    stream_limit[SRC] = records[2].first_beat[SRC];
    wait_checked(1, 30000);
    register_read(8'h14, value);
    if (value[1] !== 1'b1) fail("FRAME_ERROR not set by a tlast on vector 40");
    register_write(8'h14, 32'h2);
    register_read(8'h14, value);
    if (value[1] !== 1'b0) fail("FRAME_ERROR not cleared");

    stream_limit[MV] = records[2].first_beat[MV] + 1;
    stream_limit[SRC] = NO_LIMIT;
    while (input_done_cycle(records[1]) < 0) tick();
    wait_cycles(1000);
    register_read(8'h14, value);
    if (value[2] !== 1'b1) fail("BUSY clear during a search");
    wait_checked(2, 30000);
    register_read(8'h14, value);
    if (value[1] !== 1'b1) fail("FRAME_ERROR not set by a source transfer without tlast");
    register_write(8'h14, 32'h2);

    // Clear FRAME_ERROR around its set
    first = records[2].first_beat[MV];
    for (int i = 0; i < 4; i++) begin
      int bad = first + 16 + 32 * i;
      longint clear_ack;
      stream_limit[MV] = bad;
      wait_beats(MV, bad, 30000);
      fork
        begin
          register_write(8'h14, 32'h2);
          clear_ack = access_ack_cycle;
        end
        begin
          while (cfg_req !== 1'b1) tick();
          wait_cycles(12 * i);
          stream_limit[MV] = bad + 1;
        end
      join
      wait_beats(MV, bad + 1, 30000);
      register_read(8'h14, value);
      $display("bench: stray tlast taken at cycle %0d, clear acknowledged at cycle %0d, FRAME_ERROR %0d",
               streams[MV].taken_at(bad), clear_ack, value[1]);
      if (streams[MV].taken_at(bad) > clear_ack && value[1] !== 1'b1) fail("FRAME_ERROR lost a tlast after the clear");
      if (value[1]) register_write(8'h14, 32'h2);
    end
    stream_limit[MV] = NO_LIMIT;
    drain(200);
    register_expect(8'h18, 32'h3, "CTU_COUNT after three CTUs");
    read_status(value, "STATUS after the traffic");
    if (value[2:1] !== 2'b01) fail($sformatf("STATUS 0x%08h after the traffic, expected FRAME_ERROR 1 and BUSY 0", value));

    // Count past 32 CTUs, searching 8x8 alone to keep them short
    config_write(8'h04, 32'h8);
    for (int row = 0; row < 8; row++) schedule_row(row % 2, (row < 7) ? 4 : 2);
    drain(200);
    register_expect(8'h18, 32'd33, "CTU_COUNT after 33 CTUs");

    // Set CU_STALL by a held CU beat, and keep it through writes that leave bit 3 at 0
    first = records.size();
    schedule_row(1, 2);
    hold_cu_stream(30000);
    expect_cu_stall(1'b1, "CU_STALL after a held CU beat");
    register_write(8'h14, 32'h0);
    expect_cu_stall(1'b1, "CU_STALL after writing 0 to STATUS");
    register_write(8'h14, 32'hFFFF_FFF7);
    expect_cu_stall(1'b1, "CU_STALL after writing ones to the other STATUS bits");

    // Clear it while the held beat stalls at every edge of the write's window
    register_write(8'h14, 32'h8);
    expect_cu_stall(1'b1, "CU_STALL after a clear that met a stall");

    // Clear it with the stream running
    cu_hold = 1'b0;
    wait_checked(first + 1, 30000);
    register_write(8'h14, 32'h8);
    expect_cu_stall(1'b0, "CU_STALL after a clear");

    // Clear it by a core reset while a beat is held, which loses the second CTU
    hold_cu_stream(30000);
    expect_cu_stall(1'b1, "CU_STALL before a core reset");
    core_reset_pulse(6);
    resets++;
    cu_hold = 1'b0;
    realign_after_core_reset();
    expect_cu_stall(1'b0, "CU_STALL after a core reset");

    // Saturate RESET_COUNT
    for (int i = resets; i < 256; i++) begin
      core_reset_pulse(4 + i % 6);
      wait_cycles(40);
      resets++;
    end
    realign_after_core_reset();
    check_status(255, 1'b1, "after 256 core resets");

    // Clear both by a register port reset
    cfg_reset_assert();
    repeat (4) cfg_tick();
    cfg_reset_release();
    read_status(value, "STATUS after a cfg reset");
    if (value[0] !== 1'b0 || value[15:8] !== 8'h00) fail($sformatf("STATUS 0x%08h after a cfg reset", value));
    finish_run();
  endtask

  // Select the test
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "splits": test_splits();
      "lambda": test_lambda();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "quarter": test_quarter();
      "refidx": test_refidx();
      "regs": test_regs();
      "quadtree": test_quadtree();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
