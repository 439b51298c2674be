// CTU control

module ctu_ctrl #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             test_en,

  input  logic             mv_row_waiting,
  input  logic             src_row_waiting,
  input  logic             ref_row_waiting,
  input  logic             mv_row_ready,
  input  logic             src_row_ready,
  input  logic             ref_row_ready,
  input  logic             mv_stray,
  input  logic             src_stray,
  input  logic             ref_stray,
  output logic             row_go,
  output logic             input_halt,

  input  logic             mv_done,
  input  logic             src_done,
  input  logic             ref_strip_done,
  input  logic             ref_strip_primed,
  output logic             mv_write_allowed,
  output logic             src_write_allowed,
  output logic             ref_write_allowed,
  output logic             src_wr_select,
  output logic             src_rd_select,
  output logic [2:0]       ring_base,

  input  logic             search_done,
  input  logic             emit_done,
  output logic             search_start,
  output logic             busy,

  input  logic [LANES-1:0] cfg_lane_mask,
  input  logic [3:0]       cfg_depth_enable,
  input  logic [14:0]      cfg_split_threshold,
  input  logic [11:0]      cfg_lambda,
  input  logic [3:0]       cfg_ref_index,

  output logic [LANES-1:0] lane_enable,
  output logic [3:0]       depth_enable,
  output logic [14:0]      split_threshold,
  output logic [11:0]      lambda,
  output logic [3:0]       ref_index,
  output logic             row_start
);

  logic       vec_full;
  logic [1:0] src_full;
  logic       win_ready;
  logic       searching;
  logic       emitting;
  logic       ring_half;
  logic       row_pending;
  logic       stopped;
  logic       start_now;
  logic       snapshot_clk;

  // Grant each stream its bank. The source of the next CTU also waits until the CTU before
  // it has started its search, so that a stream never runs more than one CTU ahead.
  assign mv_write_allowed  = ~vec_full;
  assign src_write_allowed = ~src_full[src_wr_select] & ~(src_full[~src_wr_select] & ~searching);
  assign ref_write_allowed = ~win_ready & ~searching;

  // A row start inside a transfer on any stream closes every input port until a core reset
  assign input_halt = stopped | mv_stray | src_stray | ref_stray;

  // Release the three row starts together, and none once input has stopped
  assign row_go = mv_row_waiting & src_row_waiting & ref_row_waiting
                & mv_row_ready & src_row_ready & ref_row_ready & ~stopped;

  assign start_now = vec_full & src_full[src_rd_select] & win_ready & ~searching & ~emitting;
  assign ring_base = {ring_half, 2'b00};
  assign busy      = searching | emitting;

  // Track the banks and the CTU in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_full      <= 1'b0;
      src_full      <= 2'b00;
      src_wr_select <= 1'b0;
      src_rd_select <= 1'b0;
      win_ready     <= 1'b0;
      searching     <= 1'b0;
      emitting      <= 1'b0;
      ring_half     <= 1'b0;
      row_pending   <= 1'b0;
      search_start  <= 1'b0;
      stopped       <= 1'b0;
    end else begin
      search_start <= start_now;

      if (input_halt) begin
        stopped <= 1'b1;
      end

      if (mv_done) begin
        vec_full <= 1'b1;
      end

      if (src_done) begin
        src_full[src_wr_select] <= 1'b1;
        src_wr_select           <= ~src_wr_select;
      end

      if (ref_strip_done) begin
        ring_half <= ~ring_half;
        if (!ref_strip_primed) begin
          win_ready <= 1'b1;
        end
      end

      if (row_go) begin
        row_pending <= 1'b1;
      end else if (start_now) begin
        row_pending <= 1'b0;
      end

      if (start_now) begin
        searching <= 1'b1;
      end

      // The source bank freed here is never the one being filled, which lets both updates meet
      if (search_done) begin
        vec_full                <= 1'b0;
        win_ready               <= 1'b0;
        src_full[src_rd_select] <= 1'b0;
        src_rd_select           <= ~src_rd_select;
        searching               <= 1'b0;
        emitting                <= 1'b1;
      end

      if (emit_done) begin
        emitting <= 1'b0;
      end
    end
  end

  // Copy the configuration at the start of a CTU
  clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   (start_now),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      lane_enable     <= '1;
      depth_enable    <= 4'b1111;
      split_threshold <= 15'h0040;
      lambda          <= 12'h010;
      ref_index       <= 4'h0;
      row_start       <= 1'b0;
    end else begin
      lane_enable     <= (cfg_lane_mask == '0) ? '1 : cfg_lane_mask;
      depth_enable    <= (cfg_depth_enable == 4'b0000) ? 4'b1000 : cfg_depth_enable;
      split_threshold <= cfg_split_threshold;
      lambda          <= cfg_lambda;
      ref_index       <= cfg_ref_index;
      row_start       <= row_pending;
    end
  end

endmodule
