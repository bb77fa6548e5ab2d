// Running hash of the ports of the top and of every tile, bound in beside the bench.

module port_trace #(
  parameter int WIDTH = 1,
  parameter int PERIOD = 1000
) (
  input logic             clk,
  input logic [WIDTH-1:0] ports
);

  localparam int WORDS = (WIDTH + 63) / 64;
  localparam longint unsigned MULTIPLIER = 64'h9e37_79b9_7f4a_7c15;
  localparam longint unsigned UNKNOWN_MARK = 64'h5851_f42d_4c95_7f2d;

  string           instance_path;
  longint unsigned cycle = 0;
  longint unsigned hash = 64'hcbf2_9ce4_8422_2325;

  // NAMES
  function automatic string parent_path(string path);
    for (int position = path.len() - 1; position > 0; position--) begin
      if (path[position] == ".") return path.substr(0, position - 1);
    end
    return path;
  endfunction

  initial instance_path = parent_path($sformatf("%m"));

  // HASH STEP
  // Both parts of the step can be undone for a known word, so a difference in any one cycle
  // stays in the hash for the rest of the run.
  function automatic longint unsigned fold(longint unsigned state, longint unsigned word);
    longint unsigned mixed;
    mixed = (state ^ word) * MULTIPLIER;
    return mixed ^ (mixed >> 29);
  endfunction

  // SAMPLE AT EACH RISING EDGE
  // A word holding X or Z is folded as its characters 0, 1, x and z, after a mark, since its
  // two-state value would read the same as 0.
  always @(posedge clk) begin
    logic [WORDS*64-1:0] padded;
    logic [63:0]         chunk;
    string               text;

    padded = '0;
    padded[WIDTH-1:0] = ports;

    for (int word = 0; word < WORDS; word++) begin
      chunk = padded[word*64 +: 64];
      if ($isunknown(chunk)) begin
        text = $sformatf("%b", chunk);
        hash = fold(hash, UNKNOWN_MARK);
        for (int position = 0; position < 64; position++) begin
          hash = fold(hash, 64'(text[position]));
        end
      end else begin
        hash = fold(hash, 64'(chunk));
      end
    end

    cycle++;
    if (cycle % PERIOD == 0) begin
      $display("PORT_TRACE %s cycle %0d hash %016h", instance_path, cycle, hash);
    end
  end

  // END OF RUN
  final begin
    $display("PORT_TRACE %s end %0d hash %016h", instance_path, cycle, hash);
  end

endmodule

// TRACED LEVELS
// Every port in declaration order. scripts/port_traces.py checks these lists against the RTL.
bind buffet_tile port_trace #(
  .WIDTH ($bits({clk, rst_n, fill_valid, fill_data, free_credit, offset_error, pe_rd_valid, pe_rd_ready,
                 pe_rd_offset, pe_rd_shrink, pe_data, pe_data_valid, pe_credit, scan_en, scan_in, scan_out}))
) u_port_trace (
  .clk   (clk),
  .ports ({clk, rst_n, fill_valid, fill_data, free_credit, offset_error, pe_rd_valid, pe_rd_ready,
           pe_rd_offset, pe_rd_shrink, pe_data, pe_data_valid, pe_credit, scan_en, scan_in, scan_out})
);

bind operand_buffet port_trace #(
  .WIDTH ($bits({clk, rst_n, ctrl_clk, ctrl_rst_n, gbuf_valid, gbuf_ready, gbuf_data, gbuf_mask, pe_rd_valid,
                 pe_rd_ready, pe_rd_offset, pe_rd_shrink, pe_data, pe_data_valid, pe_credit, ctrl_req, ctrl_ack,
                 ctrl_we, ctrl_addr, ctrl_wdata, ctrl_rdata, scan_en, scan_in, scan_out}))
) u_port_trace (
  .clk   (clk),
  .ports ({clk, rst_n, ctrl_clk, ctrl_rst_n, gbuf_valid, gbuf_ready, gbuf_data, gbuf_mask, pe_rd_valid,
           pe_rd_ready, pe_rd_offset, pe_rd_shrink, pe_data, pe_data_valid, pe_credit, ctrl_req, ctrl_ack,
           ctrl_we, ctrl_addr, ctrl_wdata, ctrl_rdata, scan_en, scan_in, scan_out})
);
