// Stream input buffer with row-start hold

module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int BEATS = 256
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             test_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_user,
  input  logic [WIDTH-1:0] in_data,

  input  logic             write_allowed,
  input  logic             row_go,
  input  logic             halt,
  output logic             row_waiting,
  output logic             row_ready,
  output logic             stray,

  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_user,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_BITS = $clog2(BEATS);

  logic                  tail_valid;
  logic [WIDTH:0]        tail_entry;
  logic [WIDTH:0]        in_entry;
  logic                  accept;
  logic                  push;
  logic                  pop;
  logic                  empty;
  logic                  head_load;
  logic                  tail_load;
  logic                  head_valid_next;
  logic                  tail_valid_next;
  logic                  head_clk;
  logic                  tail_clk;
  logic                  count_clk;
  logic                  port_synced;
  logic [COUNT_BITS-1:0] port_count;
  logic                  port_synced_next;
  logic                  inspect;
  logic                  count_last;
  logic                  inspect_after_push;
  logic                  ready_seen;
  logic                  seen_valid;
  logic                  seen_user;
  logic                  ready_next;

  // A row start inside a transfer is never kept, and it stops every input port (see halt)
  assign accept = in_valid & in_ready;
  assign stray  = accept & in_user & ~inspect;
  assign push   = accept & ~stray;
  assign pop    = out_valid & out_ready;
  assign empty  = ~out_valid & ~tail_valid;

  // Choose which entry takes the incoming beat
  assign head_load = (push & (~out_valid | pop)) | (pop & tail_valid);
  assign tail_load = push & out_valid & (~pop | tail_valid);

  assign head_valid_next = push | tail_valid | (out_valid & ~pop);
  assign tail_valid_next = (tail_valid & ~pop) | (push & out_valid & ~pop) | (push & tail_valid);

  // Count transfers at the pins from the first row start on, to find the first beat of each
  assign inspect          = ~port_synced | (port_count == '0);
  assign count_last       = port_count == COUNT_BITS'(BEATS - 1);
  assign port_synced_next = port_synced | in_user;

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (push),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      port_synced <= 1'b0;
      port_count  <= '0;
    end else begin
      port_synced <= port_synced_next;
      port_count  <= port_synced_next ? port_count + COUNT_BITS'(1) : '0;
    end
  end

  // A row start waits at the pins. The pin view comes from the last cycle, which still holds
  // because the beat was not taken.
  assign row_waiting = inspect & seen_valid & seen_user & ~in_ready;
  assign row_ready   = write_allowed & empty;

  // Close the port at the start of each transfer until the presented beat has been seen.
  // A row start then opens only with the other streams, and any other first beat only once
  // its bank is free, or at once while beats are dropped after reset.
  assign inspect_after_push = ~in_user & (~port_synced | count_last);
  assign ready_seen         = seen_valid & (seen_user ? row_go
                                                      : port_synced ? empty & write_allowed
                                                                    : ~(tail_valid & ~pop));

  // Keep the port closed once a stream has taken a row start inside a transfer
  always_comb begin
    if (halt) begin
      ready_next = 1'b0;
    end else if (push) begin
      ready_next = ~inspect_after_push & ~tail_valid_next;
    end else if (inspect) begin
      ready_next = ready_seen;
    end else begin
      ready_next = ~tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // Track occupancy and the beat left waiting at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      tail_valid  <= 1'b0;
      seen_valid  <= 1'b0;
      seen_user   <= 1'b0;
    end else begin
      out_valid   <= head_valid_next;
      tail_valid  <= tail_valid_next;
      seen_valid  <= in_valid & ~in_ready;
      seen_user   <= in_user;
    end
  end

  // Gate each entry on its own load
  assign in_entry = {in_user, in_data};

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (head_clk)
  );

  clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .force_on (rst_port),
    .test_en  (test_en),
    .gclk     (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    {out_user, out_data} <= tail_valid ? tail_entry : in_entry;
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= in_entry;
  end

endmodule
