// Activity dump around the testbench

`timescale 1ns / 1ps

module power_dump;

  tomah_me_tb bench ();

  string dump_path;
  real   from_ns;
  real   to_ns;

  // Dump the design's activity over one window and end the run there, because the dump can't be paused
  initial begin
    if ($value$plusargs("dump_file=%s", dump_path)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $error("power: +dump_file needs +dump_from_ns and a later +dump_to_ns");
        $finish;
      end
      #(from_ns);
      $display("power: dumping %s from %0.1f ns", dump_path, from_ns);
      $dumpfile(dump_path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("power: window of %0.1f ns dumped", to_ns - from_ns);
      $finish;
    end
  end

endmodule
