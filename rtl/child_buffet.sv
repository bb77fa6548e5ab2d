// Child buffet feeding one PE row from a flip-flop array read at an offset.

module child_buffet
  import buffet_pkg::*;
#(
  parameter int DEPTH = CHILD_DEPTH,
  parameter int GROUP_ENTRIES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // FILL AND RELEASE
  input  logic                      fill_valid,
  input  logic [WORD_BITS-1:0]      fill_data,
  output logic                      free_credit,
  output logic                      offset_error,

  // PE ROW
  input  logic                      pe_rd_valid,
  output logic                      pe_rd_ready,
  input  logic [OFFSET_BITS-1:0]    pe_rd_offset,
  input  logic                      pe_rd_shrink,
  output logic [WORD_BITS-1:0]      pe_data,
  output logic                      pe_data_valid,
  input  logic [REGISTER_FILES-1:0] pe_credit
);

  // REQUEST BUFFER
  logic                   serve;
  logic                   head_valid;
  logic [DEPTH-1:0]       head_select;
  logic                   head_out_of_range;
  logic                   head_shrink;

  child_request_buffer #(
    .DEPTH (DEPTH)
  ) u_request_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .pe_rd_valid       (pe_rd_valid),
    .pe_rd_ready       (pe_rd_ready),
    .pe_rd_offset      (pe_rd_offset),
    .pe_rd_shrink      (pe_rd_shrink),
    .pop               (serve),
    .head_valid        (head_valid),
    .head_select       (head_select),
    .head_out_of_range (head_out_of_range),
    .head_shrink       (head_shrink)
  );

  // CREDIT INPUT REGISTER
  logic [REGISTER_FILES-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= pe_credit;
    end
  end

  // SERVE DECISION
  logic [DEPTH-1:0]                            read_head;
  logic [DEPTH-1:0]                            filled_map;      // thermometer
  logic [REGISTER_FILES-1:0][PE_CREDITS-1:0]   credits;         // thermometer
  logic [REGISTER_FILES-1:0]                   credit_ready;
  logic                                        entry_ready;
  logic                                        shrink_served;

  always_comb begin
    for (int file = 0; file < REGISTER_FILES; file++) begin
      credit_ready[file] = credits[file][0] | credit_return[file];
    end
  end

  assign entry_ready = head_out_of_range | (|(head_select & filled_map));
  assign serve = head_valid & entry_ready & (&credit_ready);
  assign shrink_served = serve & head_shrink;

  // ROTATE HEAD BY OFFSET
  logic [DEPTH-1:0] rotated;
  logic [DEPTH-1:0] read_select;
  logic             read_pending;

  always_comb begin
    for (int target = 0; target < DEPTH; target++) begin
      rotated[target] = 1'b0;
      for (int origin = 0; origin < DEPTH; origin++) begin
        rotated[target] = rotated[target] | (read_head[origin] & head_select[(target - origin + DEPTH) % DEPTH]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      read_pending <= 1'b0;
      offset_error <= 1'b0;
    end else begin
      read_select <= serve ? rotated : '0;
      read_pending <= serve;
      offset_error <= serve & head_out_of_range;
    end
  end

  // READ HEAD, TAIL AND FILLED ENTRIES
  // filled_map[k] is set while the entry k places after the read head holds a
  // word. Entries passed by a shrink are tracked only by the sent-word queue.
  logic [DEPTH-1:0] tail;
  logic             release_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head <= DEPTH'(1);
      tail <= DEPTH'(1);
      filled_map <= '0;
    end else begin
      if (shrink_served) begin
        read_head <= {read_head[DEPTH-2:0], read_head[DEPTH-1]};
      end
      if (fill_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (fill_valid && !shrink_served) begin
        filled_map <= {filled_map[DEPTH-2:0], 1'b1};
      end else if (shrink_served && !fill_valid) begin
        filled_map <= filled_map >> 1;
      end
    end
  end

  // FILL WORD OF EACH GROUP
  // Entries stand in groups of GROUP_ENTRIES, which the read mux shares. With FILL_GATING, a
  // group's entries take the fill word through AND gates that only the group's own write opens,
  // so the data pins of the entries that are not written stay still. An entry is clocked only
  // when it is written, and its group's gates are then open, so every entry stores the same word.
  localparam int GROUPS = (DEPTH + GROUP_ENTRIES - 1) / GROUP_ENTRIES;

  logic [GROUPS-1:0][WORD_BITS-1:0] group_fill;

  for (genvar group = 0; group < GROUPS; group++) begin : g_fill_group
    localparam int FIRST = group * GROUP_ENTRIES;
    localparam int COUNT = (DEPTH - FIRST < GROUP_ENTRIES) ? DEPTH - FIRST : GROUP_ENTRIES;

    if (FILL_GATING) begin : g_gated
      logic group_write;

      assign group_write = fill_valid & (|tail[FIRST +: COUNT]);
      assign group_fill[group] = fill_data & {WORD_BITS{group_write}};
    end else begin : g_open
      assign group_fill[group] = fill_data;
    end
  end

  // ENTRY ARRAY
  logic [DEPTH-1:0][WORD_BITS-1:0] entries;
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_fill;   // each entry's data pins

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 gated_clk;
    logic [WORD_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid & tail[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    assign entry_fill[entry] = group_fill[entry / GROUP_ENTRIES];

    always_ff @(posedge gated_clk) begin
      word <= entry_fill[entry];
    end

    assign entries[entry] = word;
  end

  // DISTRIBUTED READ MUX
  // Each group ORs its own entries beside them, so only the partial words run
  // down the column to the output register.
  logic [GROUPS-1:0][WORD_BITS-1:0] partial;
  logic [WORD_BITS-1:0]             read_word;

  for (genvar group = 0; group < GROUPS; group++) begin : g_read_group
    localparam int FIRST = group * GROUP_ENTRIES;
    localparam int COUNT = (DEPTH - FIRST < GROUP_ENTRIES) ? DEPTH - FIRST : GROUP_ENTRIES;

    child_read_group #(
      .ENTRIES   (COUNT),
      .WORD_BITS (WORD_BITS)
    ) u_read_group (
      .entry   (entries[FIRST +: COUNT]),
      .select  (read_select[FIRST +: COUNT]),
      .partial (partial[group])
    );
  end

  always_comb begin
    read_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      read_word = read_word | partial[group];
    end
  end

  // The data register has no reset. The select register is cleared in reset,
  // so the word reads as zero before the first fill.
  always_ff @(posedge clk) begin
    pe_data <= read_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_data_valid <= 1'b0;
    end else begin
      pe_data_valid <= read_pending;
    end
  end

  // REGISTER FILE CREDITS
  // Credit counts are thermometer codes, so the serve and release decisions
  // each test a single bit of them.
  logic [REGISTER_FILES-1:0] credit_taken;

  always_comb begin
    for (int file = 0; file < REGISTER_FILES; file++) begin
      credit_taken[file] = credit_return[file] & ~credits[file][PE_CREDITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '1;
    end else begin
      for (int file = 0; file < REGISTER_FILES; file++) begin
        if (credit_taken[file] && !serve) begin
          credits[file] <= {credits[file][PE_CREDITS-2:0], 1'b1};
        end else if (serve && !credit_taken[file]) begin
          credits[file] <= credits[file] >> 1;
        end
      end
    end
  end

  // SENT WORDS AWAITING CREDITS
  // credited[r] counts the queued words that register file r has already
  // returned. Returns come in order, so the oldest word is done once every
  // file has returned one, a return in this cycle included.
  logic [PE_CREDITS-1:0]                     queued;          // thermometer
  logic [PE_CREDITS-1:0]                     queued_shrink;
  logic [REGISTER_FILES-1:0][PE_CREDITS-1:0] credited;        // thermometer
  logic                                      word_done;
  logic [PE_CREDITS-1:0]                     kept;
  logic [PE_CREDITS-1:0]                     kept_shrink;
  logic [PE_CREDITS-1:0]                     push_slot;

  always_comb begin
    word_done = 1'b1;
    for (int file = 0; file < REGISTER_FILES; file++) begin
      word_done = word_done & (credited[file][0] | credit_taken[file]);
    end
  end

  assign release_entry = word_done & queued_shrink[0];
  assign kept = word_done ? queued >> 1 : queued;
  assign kept_shrink = word_done ? queued_shrink >> 1 : queued_shrink;
  assign push_slot = ~kept & {kept[PE_CREDITS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      queued_shrink <= '0;
      credited <= '0;
      free_credit <= 1'b0;
    end else begin
      queued <= serve ? (kept | push_slot) : kept;
      queued_shrink <= shrink_served ? (kept_shrink | push_slot) : kept_shrink;
      for (int file = 0; file < REGISTER_FILES; file++) begin
        if (credit_taken[file] && !word_done) begin
          credited[file] <= {credited[file][PE_CREDITS-2:0], 1'b1};
        end else if (word_done && !credit_taken[file]) begin
          credited[file] <= credited[file] >> 1;
        end
      end
      free_credit <= release_entry;
    end
  end

  // CHECKS
  // Start states before the first reset mean nothing, so the checks wait for one
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS:0] occupied;   // filled, plus passed and awaiting credits

  always_comb begin
    occupied = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupied = occupied + (COUNT_BITS + 1)'(filled_map[entry]);
    end
    for (int slot = 0; slot < PE_CREDITS; slot++) begin
      occupied = occupied + (COUNT_BITS + 1)'(queued_shrink[slot]);
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) occupied <= (COUNT_BITS + 1)'(DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) fill_valid |-> occupied < (COUNT_BITS + 1)'(DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (filled_map & ~{filled_map[DEPTH-2:0], 1'b1}) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) word_done |-> queued[0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) serve |-> !kept[PE_CREDITS-1]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (queued & ~{queued[PE_CREDITS-2:0], 1'b1}) == '0);

  for (genvar file = 0; file < REGISTER_FILES; file++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (credits[file] & ~{credits[file][PE_CREDITS-2:0], 1'b1}) == '0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (credited[file] & ~{credited[file][PE_CREDITS-2:0], 1'b1}) == '0);
  end

endmodule
