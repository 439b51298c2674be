// Stream checks

  // Streams whose pins show a row start with tlast while the bench has no beat to offer
  bit idle_row_start[3] = '{1'b0, 1'b0, 1'b0};

  // Index of a second stray vector row start, or -1
  int second_stray = -1;

  // Drive the idle pins only at edges where the driver can offer no beat, so that the two never meet
  always @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (idle_row_start[s] && !stream_valid[s]
          && (beats_sent[s] >= streams[s].size() || beats_sent[s] >= stream_limit[s])) begin
        stream_beat[s] <= '{data: '1, last: 1'b1, user: 1'b1};
      end
    end

    // The host abandons the row at the core reset. A second row start that the block has not taken by then is
    // withdrawn, and offered again after the reset as a plain beat of the abandoned row, which the block drops.
    if (second_stray >= 0 && rst_n === 1'b0 && beats_sent[MV] == second_stray && stream_valid[MV]) begin
      streams[MV].beats[second_stray].user = 1'b0;
      stream_limit[MV] = second_stray;
      stream_valid[MV] <= 1'b0;
    end
  end

  // Pass the stray mark on to the second stray once the first is taken, between clock edges
  always @(negedge clk) begin
    if (second_stray >= 0 && beats_sent[MV] == second_stray) streams[MV].stray_user = second_stray;
  end

  // Put two row starts in a row inside a vector transfer and offer no vector beat after them. Input stops within
  // the bound after the first, so the block takes the second only within that bound, if at all. The last beat of the
  // reference strip of the same CTU, which carries tlast as it should, carries a row start too, and both streams
  // offer their first stray beat in the same cycle, so that both are taken at one edge. Neither beat is data of a
  // CTU, and both are framed as the specification asks, so FRAME_ERROR must stay 0 while input stands still. The idle
  // pins show a row start through the reset, and the block must come out of the reset with its buffers empty and
  // resume at the next CTU row. The run counts the core reset among the resets before it.
  task automatic vector_stray(int resets);
    int first = records.size();
    int index;
    int ref_index;
    int ref_stalls = stall_percent[REF];
    logic [31:0] status;
    idle_row_start = '{1'b1, 1'b1, 1'b1};
    schedule_row(0, 2);
    schedule_row(1, 2);

    // Mark beats 100 and 101 of the row's second CTU, and the last beat of its reference strip, and hold both
    // streams just before their first marked beat
    index = records[first + 1].first_beat[MV] + 100;
    ref_index = records[first + 1].last_beat[REF];
    streams[MV].beats[index + 1].user = 1'b1;
    streams[REF].set_stray_user(ref_index);
    second_stray = index + 1;
    stall_percent[REF] = 0;
    stream_limit[MV] = index;
    stream_limit[REF] = ref_index;
    fork
      stray_row_start(MV, first + 1, 100);
      begin
        // Offer both marked beats in one cycle once both streams wait at them, and no beat after them
        while (!(beats_sent[MV] == index && beats_sent[REF] == ref_index && !stream_valid[MV] && !stream_valid[REF])) begin
          tick();
        end
        stream_limit[MV] = index + 2;
        stream_limit[REF] = ref_index + 1;
        wait_beats(REF, ref_index + 1, 20);
        if (streams[REF].taken_at(ref_index) != streams[MV].taken_at(index)) begin
          fail($sformatf("the reference row start was taken at cycle %0d and the vector one at cycle %0d",
                         streams[REF].taken_at(ref_index), streams[MV].taken_at(index)));
        end
        wait_cycles(10);
        read_status(status, "after row starts on a vector beat and on a strip's last beat");
        if (status[1] !== 1'b0) fail($sformatf("STATUS 0x%08h after row starts on beats framed as they should be", status));
      end
    join

    // Keep the pins idle until the logic is out of reset
    wait_cycles(10);
    check_status(resets, 1'b1, "after the core reset behind two vector row starts");
    second_stray = -1;
    stream_limit[MV] = NO_LIMIT;
    stream_limit[REF] = NO_LIMIT;
    stall_percent[REF] = ref_stalls;
    idle_row_start = '{1'b0, 1'b0, 1'b0};
    if (expect_index != first + 2) fail($sformatf("work resumes at CTU %0d, expected CTU %0d", expect_index, first + 2));
    drain(200);
  endtask
