// Two-flop synchronizer whose first stage may resolve a changed input a cycle late.
// With +sync_window_ns=W only a change that came at most W ns before the edge may be taken late,
// as in a synchronizer whose input path is bounded in delay; without it (or with 0) any change
// since the last edge may be, which can also shift a pulse shorter than a period by a whole edge.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] last_d;
  logic [31:0]      state;
  int unsigned      resolved_late = 0;
  int unsigned      resolved_early = 0;
  real              window_ns = 0.0;      // 0: any change since the last edge may be taken late
  logic [WIDTH-1:0] tracked_d;
  real              changed_at [WIDTH];

  // SEED
  // Each instance draws from its own generator, seeded from +sync_seed and its path
  initial begin
    string path;
    int unsigned seed;
    if (!$value$plusargs("sync_seed=%d", seed)) seed = 1;
    path = $sformatf("%m");
    state = 32'h811c9dc5 ^ seed;
    for (int index = 0; index < path.len(); index++) state = (state ^ path[index]) * 32'h01000193;
    if (state == 0) state = 32'h1;
    if (!$value$plusargs("sync_window_ns=%f", window_ns)) window_ns = 0.0;
  end

  // CHANGE TIMES
  // When each bit last changed, for the window
  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== tracked_d[bit_index]) begin
        changed_at[bit_index] = $realtime;
        tracked_d[bit_index] = d[bit_index];
      end
    end
  end

  function automatic logic coin();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // CAPTURE
  // A bit that changed since the last edge may be caught at this one or at the next. The
  // generator is seeded in an initial block, so this is a plain always block.
  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== last_d[bit_index] && !$isunknown(last_d[bit_index]) &&
          (window_ns == 0.0 || $realtime - changed_at[bit_index] <= window_ns)) begin
        if (coin()) begin
          first_stage[bit_index] <= last_d[bit_index];
          resolved_late++;
        end else begin
          first_stage[bit_index] <= d[bit_index];
          resolved_early++;
        end
      end else begin
        first_stage[bit_index] <= d[bit_index];
      end
    end
    last_d <= d;
    q <= first_stage;
  end

  // COUNTS
  // Appended to the file that +sync_log names, so that the run's own log ends as the bench's does
  final begin
    string log_path;
    int    channel;
    if ($value$plusargs("sync_log=%s", log_path)) begin
      channel = $fopen(log_path, "a");
      $fdisplay(channel, "%m late %0d early %0d", resolved_late, resolved_early);
      $fclose(channel);
    end
  end

endmodule
