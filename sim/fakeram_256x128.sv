// Simulation model of the ASAP7 fakeram_256x128 macro that overwrites on a write.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // Read before write
  // The kit's own model ORs the new word into the old one, which a March test
  // would report as a fault, so the word is replaced here.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // PLANTED FAULTS
  // Up to two stuck cells, each chosen by plusargs that name the instance
  // (+stuck_instance=u_sram_5 +stuck_word=171 +stuck_bit=77 +stuck_value=1,
  // and the same names ending in _b for the second). The cell is forced back
  // at every falling edge, so a write never reaches the next read. With no
  // such plusarg the model is unchanged.
  // With +stuck_each=1, every instance that no name picks gets one stuck cell
  // of its own, from the digit after u_sram_ in its path: macro M holds word
  // 36*M + 3, bit (17*M + 9) mod 128, stuck at M mod 2. A March then has to
  // report each macro with its own address.
  reg       stuck_on [0:1];
  reg [7:0] stuck_word [0:1];
  reg [6:0] stuck_bit [0:1];
  reg       stuck_value [0:1];

  function automatic bit path_contains(input string path, input string name);
    if (name.len() == 0 || name.len() > path.len()) return 1'b0;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    string instance_name;
    int word;
    int bit_index;
    int value;
    path = $sformatf("%m");
    for (int fault = 0; fault < 2; fault++) begin
      stuck_on[fault] = 1'b0;
      stuck_word[fault] = 8'd0;
      stuck_bit[fault] = 7'd0;
      stuck_value[fault] = 1'b0;
    end

    if ($value$plusargs("stuck_instance=%s", instance_name) && path_contains(path, instance_name)) begin
      if (!$value$plusargs("stuck_word=%d", word)) word = 0;
      if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 0;
      if (!$value$plusargs("stuck_value=%d", value)) value = 0;
      stuck_on[0] = 1'b1;
      stuck_word[0] = word[7:0];
      stuck_bit[0] = bit_index[6:0];
      stuck_value[0] = value[0];
    end

    if ($value$plusargs("stuck_instance_b=%s", instance_name) && path_contains(path, instance_name)) begin
      if (!$value$plusargs("stuck_word_b=%d", word)) word = 0;
      if (!$value$plusargs("stuck_bit_b=%d", bit_index)) bit_index = 0;
      if (!$value$plusargs("stuck_value_b=%d", value)) value = 0;
      stuck_on[1] = 1'b1;
      stuck_word[1] = word[7:0];
      stuck_bit[1] = bit_index[6:0];
      stuck_value[1] = value[0];
    end

    if ($value$plusargs("stuck_each=%d", value) && value != 0 && !stuck_on[0] && !stuck_on[1]) begin
      int macro;
      macro = -1;
      for (int start = 0; start + 7 < path.len(); start++) begin
        if (path.substr(start, start + 6) == "u_sram_" && path[start + 7] >= 8'h30 && path[start + 7] <= 8'h37) begin
          macro = path[start + 7] - 8'h30;
        end
      end
      if (macro < 0) begin
        $display("BENCH FAIL %m: +stuck_each finds no u_sram_ digit in the path");
      end else begin
        stuck_on[0] = 1'b1;
        stuck_word[0] = 8'(36 * macro + 3);
        stuck_bit[0] = 7'((17 * macro + 9) % 128);
        stuck_value[0] = 1'(macro % 2);
      end
    end

    for (int fault = 0; fault < 2; fault++) begin
      if (stuck_on[fault]) begin
        $display("%m: word %0d bit %0d stuck at %0d", stuck_word[fault], stuck_bit[fault], stuck_value[fault]);
      end
    end
  end

  always @(negedge clk) begin
    for (int fault = 0; fault < 2; fault++) begin
      if (stuck_on[fault] === 1'b1) mem[stuck_word[fault]][stuck_bit[fault]] <= stuck_value[fault];
    end
  end

endmodule
