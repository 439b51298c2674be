// Testbench ports and checks

  logic        stream_valid[3] = '{1'b0, 1'b0, 1'b0};
  beat_t       stream_beat[3] = '{default: '0};
  int          beats_sent[3] = '{0, 0, 0};
  int          stream_limit[3] = '{NO_LIMIT, NO_LIMIT, NO_LIMIT};
  int          stall_percent[3] = '{0, 0, 0};
  int unsigned stall_state[3] = '{32'h0BAD_5EED, 32'h0C0F_FEE5, 32'h0DEC_0DE5};

  assign mv_tvalid = stream_valid[MV];
  assign mv_tdata = stream_beat[MV].data[31:0];
  assign mv_tlast = stream_beat[MV].last;
  assign mv_tuser = stream_beat[MV].user;
  assign src_tvalid = stream_valid[SRC];
  assign src_tdata = stream_beat[SRC].data;
  assign src_tlast = stream_beat[SRC].last;
  assign src_tuser = stream_beat[SRC].user;
  assign ref_tvalid = stream_valid[REF];
  assign ref_tdata = stream_beat[REF].data;
  assign ref_tlast = stream_beat[REF].last;
  assign ref_tuser = stream_beat[REF].user;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic bit stall_draw(int stream);
    if (stall_percent[stream] == 0) return 1'b0;
    stall_state[stream] = xorshift(stall_state[stream]);
    return (stall_state[stream] % 100) < 32'(stall_percent[stream]);
  endfunction

  // Drive the input streams
  always @(posedge clk) begin
    bit ready[3];
    bit moved[3];
    bit row_start;
    bit together;
    ready[MV] = (mv_tready === 1'b1);
    ready[SRC] = (src_tready === 1'b1);
    ready[REF] = (ref_tready === 1'b1);
    row_start = 1'b0;
    together = 1'b1;
    for (int s = 0; s < 3; s++) begin
      bit user;
      moved[s] = stream_valid[s] && ready[s];
      user = stream_beat[s].user && beats_sent[s] != streams[s].stray_user;
      if (moved[s] && user) row_start = 1'b1;
      if (!(moved[s] && user)) together = 1'b0;
    end
    if (row_start && !together) begin
      fail($sformatf("row start taken alone (mv %0d, src %0d, ref %0d)",
                     moved[MV] && stream_beat[MV].user, moved[SRC] && stream_beat[SRC].user,
                     moved[REF] && stream_beat[REF].user));
    end
    for (int s = 0; s < 3; s++) begin
      if (moved[s]) begin
        streams[s].add_transfer(cycle);
        beats_sent[s]++;
      end
      if (!stream_valid[s] || moved[s]) begin
        if (beats_sent[s] < streams[s].size() && beats_sent[s] < stream_limit[s] && !stall_draw(s)) begin
          stream_valid[s] <= 1'b1;
          stream_beat[s] <= streams[s].beat(beats_sent[s]);
        end else begin
          stream_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Receive the CU stream
  received_ctu receiving = new();
  received_ctu completed[$];
  int          cu_ready_percent = 100;
  bit          cu_hold = 1'b0;
  int unsigned cu_state = 32'h0F1E_2D3C;
  bit          last_offered = 1'b0;
  longint      cu_beats = 0;
  bit          cu_waiting = 1'b0;
  logic [65:0] cu_waiting_beat = '0;

  function automatic bit cu_ready_draw();
    if (cu_hold) return 1'b0;
    if (cu_ready_percent >= 100) return 1'b1;
    cu_state = xorshift(cu_state);
    return (cu_state % 100) < 32'(cu_ready_percent);
  endfunction

  // Ignore the CU port until the power-up reset has acted, since it starts in any state
  bit cu_port_live = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) cu_port_live = 1'b1;

    // Check the hold rule
    if (rst_n !== 1'b1) begin
      cu_waiting = 1'b0;
    end else if (cu_waiting && (cu_tvalid !== 1'b1 || {cu_tdata, cu_tlast, cu_tuser} !== cu_waiting_beat)) begin
      fail("cu_ beat withdrawn or changed before it was taken");
    end
    cu_waiting = (cu_tvalid === 1'b1) && !cu_tready;
    cu_waiting_beat = {cu_tdata, cu_tlast, cu_tuser};

    if (cu_port_live && cu_tvalid === 1'b1 && cu_tready) begin
      if (receiving.words.size() == 0) receiving.first_cycle = cycle;
      receiving.words.push_back(cu_tdata);
      receiving.users.push_back(cu_tuser === 1'b1);
      cu_beats++;
      if (cu_tlast === 1'b1) begin
        receiving.last_cycle = cycle;
        if (!last_offered) receiving.last_offered_cycle = cycle;
        completed.push_back(receiving);
        receiving = new();
        last_offered = 1'b0;
      end
    end else if (cu_port_live && cu_tvalid === 1'b1 && cu_tlast === 1'b1 && !last_offered) begin
      receiving.last_offered_cycle = cycle;
      last_offered = 1'b1;
    end
    cu_tready <= cu_ready_draw();
  end

  // Check the ports in core reset
  int core_edges_low = 0;
  int core_edges_high = 0;
  int core_resets = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;

  // The ports close at an edge and the logic enters reset one edge later, both within the four edges
  // that follow the fall of the reset, so the ports must be low from the fourth edge on.
  always @(posedge clk) begin
    if (rst_n) core_edges_high++;
    else core_edges_low++;
    if ((!rst_n && core_edges_low >= 4) || (rst_n && core_edges_high <= 2)) begin
      if (mv_tready !== 1'b0 || src_tready !== 1'b0 || ref_tready !== 1'b0 || cu_tvalid !== 1'b0) begin
        fail($sformatf("stream port open while the core is in reset (tready %b%b%b, cu_tvalid %b)",
                       mv_tready, src_tready, ref_tready, cu_tvalid));
      end
    end
    if (rst_n && core_edges_high > 2) begin
      if ($isunknown({mv_tready, src_tready, ref_tready, cu_tvalid})) begin
        fail($sformatf("unknown stream control output (tready %b%b%b, cu_tvalid %b)",
                       mv_tready, src_tready, ref_tready, cu_tvalid));
      end
      if (cu_tvalid === 1'b1 && $isunknown({cu_tdata, cu_tlast, cu_tuser})) fail("unknown CU beat");
    end
  end

  // Check the register port handshake
  int   cfg_edges_low = 0;
  int   cfg_edges_high = 0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;

  always @(posedge cfg_clk) begin
    bit window;
    if (cfg_rst_n) cfg_edges_high++;
    else cfg_edges_low++;
    window = (!cfg_rst_n && cfg_edges_low >= 4) || (cfg_rst_n && cfg_edges_high <= 2);
    if (window && cfg_ack !== 1'b0) fail("cfg_ack high while the register port is in reset");
    if (cfg_rst_n && cfg_edges_high > 2) begin
      if ($isunknown(cfg_ack)) fail("unknown cfg_ack");
      if (cfg_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1) fail("cfg_ack rose without a request");
      if (cfg_ack === 1'b0 && ack_before === 1'b1 && req_before !== 1'b0) fail("cfg_ack fell while cfg_req was high");
    end
    ack_before = cfg_ack;
    req_before = cfg_req;
  end

  task automatic core_reset_assert();
    @(posedge clk);
    #(0.3 * clock_period_ns);
    rst_n = 1'b0;
    core_edges_low = 0;
    core_fall_cycle = cycle;
    core_resets++;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.3 * clock_period_ns);
    rst_n = 1'b1;
    core_edges_high = 0;
    core_rise_cycle = cycle;
  endtask

  task automatic cfg_reset_assert();
    @(posedge cfg_clk);
    #2.1;
    cfg_rst_n = 1'b0;
    cfg_edges_low = 0;
  endtask

  task automatic cfg_reset_release();
    @(posedge cfg_clk);
    #2.1;
    cfg_rst_n = 1'b1;
    cfg_edges_high = 0;
  endtask

  // Register port master
  bit          register_busy = 1'b0;
  bit          access_start = 1'b0;
  bit          access_done = 1'b0;
  bit          access_write = 1'b0;
  logic [7:0]  access_address = 8'h00;
  logic [31:0] access_data = 32'h0;
  logic [31:0] access_value = 32'h0;
  longint      access_request_cycle = 0;
  longint      access_ack_cycle = 0;
  bit          access_abandoned = 1'b0;
  bit          access_met_core_reset = 1'b0;
  int          request_hold = 0;

  // Serve every access from one process, so that the simulator compiler keeps one copy of the handshake
  initial begin
    forever begin
      int waited;
      int resets_before;
      wait (access_start);
      access_start = 1'b0;
      access_abandoned = 1'b0;
      access_value = 32'h0;

      // Drive the request 1 ns after the edge, because a change at the edge itself races the port's sampling
      // in some simulators
      do @(posedge cfg_clk); while (cfg_rst_n !== 1'b1);
      #1.0;
      cfg_we = access_write;
      cfg_addr = access_address;
      cfg_wdata = access_data;
      cfg_req = 1'b1;
      access_request_cycle = cycle;
      resets_before = core_resets;
      access_met_core_reset = (rst_n !== 1'b1);

      waited = 0;
      do begin
        @(posedge cfg_clk);
        #1.0;
        waited++;
        if (cfg_rst_n !== 1'b1) access_abandoned = 1'b1;
        if (rst_n !== 1'b1) access_met_core_reset = 1'b1;
        if (waited > 3000) fail($sformatf("no cfg_ack for the access to 0x%02h", access_address));
      end while (!access_abandoned && cfg_ack !== 1'b1);

      if (!access_abandoned) begin
        access_value = cfg_rdata;
        access_ack_cycle = cycle;
        if (!access_write && $isunknown(access_value)) fail($sformatf("unknown read data from 0x%02h", access_address));
      end

      // Keep the request up for a while if asked, also across a reset, so that the reset alone must lower cfg_ack
      repeat (request_hold) begin
        @(posedge cfg_clk);
        #1.0;
      end
      cfg_req = 1'b0;

      // Wait for the acknowledge to fall
      waited = 0;
      while (!access_abandoned && cfg_ack !== 1'b0) begin
        @(posedge cfg_clk);
        #1.0;
        waited++;
        if (cfg_rst_n !== 1'b1) access_abandoned = 1'b1;
        if (!access_abandoned && !access_write && cfg_ack === 1'b1 && cfg_rdata !== access_value) begin
          fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h while cfg_ack was high", access_value, cfg_rdata));
        end
        if (waited > 3000) fail($sformatf("cfg_ack stuck high after the access to 0x%02h", access_address));
      end
      if (core_resets != resets_before) access_met_core_reset = 1'b1;
      access_done = 1'b1;
    end
  end

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    while (register_busy) @(posedge cfg_clk);
    register_busy = 1'b1;
    access_write = write;
    access_address = address;
    access_data = data;
    access_done = 1'b0;
    access_start = 1'b1;
    wait (access_done);
    value = access_value;
    register_busy = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask
