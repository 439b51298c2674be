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

    // A beat still offered at the reset would be the next row start, which the run does not model
    if (second_stray >= 0 && rst_n === 1'b0 && beats_sent[MV] <= second_stray) begin
      fail("the vector beat after the stray row start was still offered at the core reset");
    end
  end

  // Pass the stray mark on to the second stray once the first is taken, between clock edges
  always @(negedge clk) begin
    if (second_stray >= 0 && beats_sent[MV] == second_stray) streams[MV].stray_user = second_stray;
  end

  // Put two row starts in a row inside a vector transfer, so that the vector buffer holds a row start in each
  // entry when the core reset comes, and stop the stream after them. Its idle pins show a row start through the
  // reset, and the block must come out of the reset with the buffer empty. The run counts the core reset among the
  // resets before it.
  task automatic vector_stray(int resets);
    int first = records.size();
    int index;
    idle_row_start = '{1'b1, 1'b1, 1'b1};
    schedule_row(0, 2);
    schedule_row(1, 2);

    // Mark beats 100 and 101 of the row's second CTU, and offer no vector beat after them
    index = records[first + 1].first_beat[MV] + 100;
    streams[MV].beats[index + 1].user = 1'b1;
    second_stray = index + 1;
    stream_limit[MV] = index + 2;
    stray_row_start(MV, first + 1, 100);

    // Keep the pins idle until the logic is out of reset
    wait_cycles(10);
    check_status(resets, 1'b1, "after the core reset behind two vector row starts");
    second_stray = -1;
    stream_limit[MV] = NO_LIMIT;
    idle_row_start = '{1'b0, 1'b0, 1'b0};
    if (expect_index != first + 2) fail($sformatf("work resumes at CTU %0d, expected CTU %0d", expect_index, first + 2));
    drain(200);
  endtask
