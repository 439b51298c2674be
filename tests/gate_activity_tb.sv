// Clock gate activity on the RTL

`timescale 1ns / 1ps

module gate_activity_tb;

  tomah_me_tb bench ();

  // Cycles that the block may take to settle after the last port activity
  localparam int SETTLE_CYCLES = 64;

  int          gates = 0;
  int          pulses = 0;
  int          ctus_in = 0;
  int          ctus_out = 0;
  logic [2:0]  transfer_open = '0;
  int          stream_quiet = 0;
  int          port_quiet = 0;
  bit          streams_idle = 1'b0;
  bit          idle = 1'b0;
  logic [11:0] lanes_off = '0;
  logic        ack_before = 1'b0;
  longint      idle_from_ns = 0;
  longint      lanes_off_from_ns = 0;
  bit          idle_seen = 1'b0;
  bit          lanes_off_seen = 1'b0;

  // Watch every clock gate of the design. Bind to the kit's gate cell rather than to the wrapper, because only the
  // cell keeps its instance in the flattened RTL that sign-off's mutants run on.
  bind ICGx1_ASAP7_75t_R gate_watch u_gate_watch (.gclk(GCLK));

  // Follow the CTUs and register accesses through the ports. Sample at the falling edge, where the bench's inputs and
  // the block's outputs already hold for the next rising edge, so that a gate that opens on an offered beat is never
  // judged against a stale state.
  always @(negedge bench.clk) begin
    bit [2:0]    offered;
    bit [2:0]    taken;
    bit          stream_busy;
    bit          port_busy;
    bit          was_idle;
    logic [11:0] was_off;
    was_idle = idle;
    was_off = lanes_off;

    // Count CTUs in by their last vector beat and out by their last CU
    offered = {bench.ref_tvalid === 1'b1, bench.src_tvalid === 1'b1, bench.mv_tvalid === 1'b1};
    taken = offered & {bench.ref_tready === 1'b1, bench.src_tready === 1'b1, bench.mv_tready === 1'b1};
    if (bench.rst_n !== 1'b1) begin
      ctus_in = 0;
      ctus_out = 0;
      transfer_open = '0;
      stream_quiet = 0;
    end else begin
      if (taken[0] && bench.mv_tlast) ctus_in++;
      if (bench.cu_tvalid === 1'b1 && bench.cu_tready && bench.cu_tlast) ctus_out++;
      if (taken[0]) transfer_open[0] = !bench.mv_tlast;
      if (taken[1]) transfer_open[1] = !bench.src_tlast;
      if (taken[2]) transfer_open[2] = !bench.ref_tlast;
      stream_busy = (|offered) || (bench.cu_tvalid !== 1'b0) || (|transfer_open) || (ctus_in != ctus_out);
      stream_quiet = stream_busy ? 0 : stream_quiet + 1;
    end
    port_busy = (bench.cfg_rst_n !== 1'b1) || (bench.cfg_req !== 1'b0) || (bench.cfg_ack !== 1'b0);
    port_quiet = port_busy ? 0 : port_quiet + 1;
    streams_idle = stream_quiet > SETTLE_CYCLES;
    idle = streams_idle && port_quiet > SETTLE_CYCLES;

    // Take the lanes that a LANE_MASK write leaves out, if it is acknowledged while no CTU is in flight.
    // A write during a CTU may land after that CTU's start, so it clears the list instead.
    if (bench.rst_n !== 1'b1 || bench.cfg_rst_n !== 1'b1) begin
      lanes_off = '0;
    end else if (bench.cfg_ack === 1'b1 && ack_before !== 1'b1 && bench.cfg_we === 1'b1 && bench.cfg_addr == 8'h00) begin
      if (streams_idle && bench.cfg_wdata[11:0] != '0) lanes_off = ~bench.cfg_wdata[11:0] & 12'((1 << bench.lanes) - 1);
      else lanes_off = '0;
    end
    ack_before = bench.cfg_ack;

    // Report each watched stretch as it ends
    idle_seen |= idle;
    lanes_off_seen |= (lanes_off != '0);
    if (idle && !was_idle) idle_from_ns = longint'($realtime);
    if (!idle && was_idle) $display("gate_activity: idle from %0d to %0d ns", idle_from_ns, longint'($realtime));
    if (lanes_off != was_off) begin
      if (was_off != '0) begin
        $display("gate_activity: lanes 0x%03h left out from %0d to %0d ns", was_off, lanes_off_from_ns, longint'($realtime));
      end
      lanes_off_from_ns = longint'($realtime);
    end
  end

  final begin
    if (idle) $display("gate_activity: idle from %0d to %0d ns", idle_from_ns, longint'($realtime));
    if (lanes_off != '0) begin
      $display("gate_activity: lanes 0x%03h left out from %0d to %0d ns", lanes_off, lanes_off_from_ns, longint'($realtime));
    end
    $display("gate_activity: %0d gates watched, %0d pulses", gates, pulses);

    // Fail a run that watched nothing, so that a renamed cell or a changed run can't pass unseen
    if (gates == 0) $error("gate_activity: no clock gate cell to watch");
    if (bench.test_name == "quarter" && !(idle_seen && lanes_off_seen)) begin
      $error("gate_activity: the quarter-load run was never idle or left no lane out");
    end
  end

endmodule

module gate_watch (
  input logic gclk
);

  localparam string MARK = "g_lane[";

  string path;
  int    lane = -1;

  // Find the lane from the instance path, where a flattened netlist escapes the name
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + MARK.len() < path.len(); i++) begin
      if (path.substr(i, i + MARK.len() - 1) == MARK) lane = path.substr(i + MARK.len(), path.len() - 1).atoi();
    end
    gate_activity_tb.gates++;
  end

  // Report the first few pulses of closed gates and count the rest
  always @(posedge gclk) begin
    if (gate_activity_tb.idle || (lane >= 0 && gate_activity_tb.lanes_off[lane])) begin
      gate_activity_tb.pulses++;
      if (gate_activity_tb.pulses <= 10) begin
        $error("gate_activity: %s pulsed at %0d ns while %s", path, longint'($realtime),
               gate_activity_tb.idle ? "the block was idle" : $sformatf("LANE_MASK left lane %0d out", lane));
      end
    end
  end

endmodule
