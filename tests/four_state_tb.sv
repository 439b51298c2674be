// Four-state run of the testbench

`timescale 1ns / 1ps

module four_state_tb;

  tomah_me_tb bench ();

  logic never_driven;
  int   core_edges = 0;
  int   inject_cycle = 0;

  // Stop at once if the simulator has no unknown value, because the checks below would then prove nothing
  initial begin
    #0;
    if (never_driven !== 1'bx) begin
      $error("four_state: an undriven variable reads %b, so this run is not four-state", never_driven);
      $finish;
    end
    $display("four_state: undriven variables read X, checks run in four states");
  end

  // Check the stream controls that the bench reads only with a valid beat, from the third edge after reset
  always @(posedge bench.clk) begin
    core_edges = bench.rst_n ? core_edges + 1 : 0;
    if (core_edges > 2 && $isunknown({bench.cu_tlast, bench.cu_tuser})) begin
      $error("four_state: cu_tlast %b cu_tuser %b unknown after the core reset", bench.cu_tlast, bench.cu_tuser);
    end
  end

  // Force an unknown onto mv_tready for two cycles, some cycles after the first core reset ends
  initial begin
    if ($value$plusargs("inject_x=%d", inject_cycle)) begin
      wait (core_edges == inject_cycle);
      @(negedge bench.clk);
      $display("four_state: forcing mv_tready to X at %0t", $time);
      force bench.dut.mv_tready = 1'bx;
      repeat (2) @(negedge bench.clk);
      release bench.dut.mv_tready;
    end
  end

endmodule
