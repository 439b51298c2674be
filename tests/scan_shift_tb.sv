// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic         clock = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [31:0]  table_words [2 * CHAINS];
  int           lengths [CHAINS];
  bit           inverts [CHAINS];
  int           longest = 0;
  int           pattern_bits;
  bit           sent [CHAINS][$];
  logic         seen [CHAINS][$];
  int           failures = 0;
  string        table_path;

  // Hold the design in shift mode, with both clocks on one waveform and the resets released
  tomah_me dut (
    .clk        (clock),
    .cfg_clk    (clock),
    .rst_n      (1'b1),
    .cfg_rst_n  (1'b1),
    .mv_tvalid  (1'b0),
    .mv_tready  (),
    .mv_tdata   (32'h0),
    .mv_tlast   (1'b0),
    .mv_tuser   (1'b0),
    .src_tvalid (1'b0),
    .src_tready (),
    .src_tdata  (128'h0),
    .src_tlast  (1'b0),
    .src_tuser  (1'b0),
    .ref_tvalid (1'b0),
    .ref_tready (),
    .ref_tdata  (128'h0),
    .ref_tlast  (1'b0),
    .ref_tuser  (1'b0),
    .cu_tvalid  (),
    .cu_tready  (1'b0),
    .cu_tdata   (),
    .cu_tlast   (),
    .cu_tuser   (),
    .cfg_req    (1'b0),
    .cfg_ack    (),
    .cfg_we     (1'b0),
    .cfg_addr   (8'h0),
    .cfg_wdata  (32'h0),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // Find the delay and polarity under which a chain's output follows its input, or -1
  function automatic int measured_length(int chain, output bit polarity);
    for (int delay = 1; delay <= longest + 64; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int t = longest + 64; t < sent[chain].size(); t++) begin
          if (seen[chain][t] !== (sent[chain][t - delay] ^ flip[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          polarity = flip[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int unsigned state [CHAINS];
    if (!$value$plusargs("chain_table=%s", table_path)) begin
      $error("scan: no +chain_table given");
      $finish;
    end
    $readmemh(table_path, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = int'(table_words[2 * chain]);
      inverts[chain] = table_words[2 * chain + 1][0];
      if (lengths[chain] <= 0) begin
        $error("scan: chain %0d has no length in %s", chain, table_path);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      state[chain] = 32'h1234_5678 + 32'h9E37_79B9 * (chain + 1);
    end
    pattern_bits = 2 * longest + 128;
    $display("scan: shifting %0d bits into each of %0d chains of up to %0d flops", pattern_bits, CHAINS, longest);

    // Sample each output, then drive the next input bit, at every falling edge
    for (int t = 0; t < longest + pattern_bits; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
      if (t % 1000 == 999) $display("scan: %0d shift cycles done", t + 1);
    end

    // Compare each output bit with the input bit that entered one chain length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first_error = -1;
      for (int t = lengths[chain]; t < sent[chain].size(); t++) begin
        if (seen[chain][t] !== (sent[chain][t - lengths[chain]] ^ inverts[chain])) begin
          errors++;
          if (first_error < 0) first_error = t;
        end
      end
      if (errors == 0) begin
        $display("scan: chain %2d shifts %0d bits through %0d flops, %s", chain,
                 sent[chain].size() - lengths[chain], lengths[chain], inverts[chain] ? "inverted" : "not inverted");
      end else begin
        automatic bit polarity;
        automatic int delay = measured_length(chain, polarity);
        failures++;
        $display("scan: chain %2d FAIL, %0d of %0d bits differ from cycle %0d on (out %b, expected %b)", chain, errors,
                 sent[chain].size() - lengths[chain], first_error, seen[chain][first_error],
                 sent[chain][first_error - lengths[chain]] ^ inverts[chain]);
        if (delay > 0) begin
          $display("scan: chain %2d behaves as %0d flops, %s, against %0d traced", chain, delay,
                   polarity ? "inverted" : "not inverted", lengths[chain]);
        end else begin
          $display("scan: chain %2d follows its input under no length up to %0d", chain, longest + 64);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
