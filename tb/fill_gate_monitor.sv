// Changes at the entries' data pins of a child buffet, bound in beside the bench.

module fill_gate_monitor #(
  parameter int DEPTH = 30,
  parameter int GROUP_ENTRIES = 6,
  parameter int WORD_BITS = 64
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic                            fill_valid,
  input logic [DEPTH-1:0]                tail,
  input logic [DEPTH-1:0][WORD_BITS-1:0] entry_fill
);

  localparam int GROUPS = (DEPTH + GROUP_ENTRIES - 1) / GROUP_ENTRIES;

  string           child_path;
  bit              reset_seen = 1'b0;
  bit              sampled = 1'b0;
  longint unsigned cycles = 0;
  longint unsigned changes = 0;
  longint unsigned quiet_changes = 0;

  logic [DEPTH-1:0][WORD_BITS-1:0] last_fill;
  logic [GROUPS-1:0]               last_written;

  // NAMES
  function automatic string parent_path(string path);
    for (int position = path.len() - 1; position > 0; position--) begin
      if (path[position] == ".") return path.substr(0, position - 1);
    end
    return path;
  endfunction

  initial child_path = parent_path($sformatf("%m"));

  // CHANGED BITS
  // A bit that goes to or from X or Z counts as a change.
  function automatic int changed_bits(logic [WORD_BITS-1:0] value, logic [WORD_BITS-1:0] last);
    int count;
    if (!$isunknown(value) && !$isunknown(last)) return $countones(value ^ last);
    count = 0;
    for (int position = 0; position < WORD_BITS; position++) begin
      if (value[position] !== last[position]) count++;
    end
    return count;
  endfunction

  // GROUP WRITES
  function automatic logic [GROUPS-1:0] group_writes(logic valid, logic [DEPTH-1:0] tail_now);
    logic [GROUPS-1:0] written;
    for (int group = 0; group < GROUPS; group++) begin
      written[group] = 1'b0;
      for (int entry = group * GROUP_ENTRIES; entry < DEPTH && entry < (group + 1) * GROUP_ENTRIES; entry++) begin
        if (valid === 1'b1 && tail_now[entry] === 1'b1) written[group] = 1'b1;
      end
    end
    return written;
  endfunction

  // COUNT AT EACH RISING EDGE
  always @(posedge clk) begin
    logic [GROUPS-1:0] written;
    int                count;

    written = group_writes(fill_valid, tail);

    if (rst_n === 1'b0) reset_seen = 1'b1;

    if (reset_seen && rst_n === 1'b1 && sampled) begin
      cycles++;
      for (int entry = 0; entry < DEPTH; entry++) begin
        count = changed_bits(entry_fill[entry], last_fill[entry]);
        changes += longint'(count);
        if (!written[entry / GROUP_ENTRIES] && !last_written[entry / GROUP_ENTRIES]) begin
          quiet_changes += longint'(count);
        end
      end
    end

    last_fill = entry_fill;
    last_written = written;
    sampled = 1'b1;
  end

  // END OF RUN
  final begin
    $display("FILL_GATE %s cycles %0d changes %0d quiet_changes %0d", child_path, cycles, changes, quiet_changes);
    if (quiet_changes > 0) begin
      $error("%0d bit changes at the data pins of %s in groups that were not written",
             quiet_changes, child_path);
    end
  end

endmodule

// EVERY CHILD
bind child_buffet fill_gate_monitor #(
  .DEPTH         (DEPTH),
  .GROUP_ENTRIES (GROUP_ENTRIES),
  .WORD_BITS     (WORD_BITS)
) u_fill_gate (
  .clk        (clk),
  .rst_n      (rst_n),
  .fill_valid (fill_valid),
  .tail       (tail),
  .entry_fill (entry_fill)
);
