// Clock gate held open

`timescale 1ns / 1ps

bind gate_activity_tb gate_open u_gate_open ();

module gate_open;

  string which = "";

  // Hold one gate open from the end of the first core reset, as a stuck enable would
  initial begin
    if ($value$plusargs("open_gate=%s", which)) begin
      @(posedge gate_activity_tb.bench.rst_n);
      $display("gate_activity: holding the %s gate open", which);
      case (which)
        "lane": force gate_activity_tb.bench.dut.g_lane[0].u_lane.u_output_gate.enable = 1'b1;
        "walk": force gate_activity_tb.bench.dut.u_search_seq.u_walk_gate.enable = 1'b1;
        default: $error("gate_activity: +open_gate takes lane or walk, not %s", which);
      endcase
    end
  end

endmodule
