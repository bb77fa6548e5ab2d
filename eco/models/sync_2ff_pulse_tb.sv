// One-cycle pulses into the random synchronizer model, counted as seen or missed.
module sync_2ff_pulse_tb;

  logic clk = 1'b0;
  logic d = 1'b1;
  logic q;
  int seen = 0;
  int missed = 0;

  sync_2ff u_sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  always #5 clk = ~clk;

  initial begin
    repeat (4) @(negedge clk);
    for (int pulse = 0; pulse < 200; pulse++) begin
      logic low_seen;
      @(negedge clk) d = 1'b0;
      @(negedge clk) d = 1'b1;
      low_seen = 1'b0;
      repeat (5) begin
        @(negedge clk);
        if (q === 1'b0) low_seen = 1'b1;
      end
      if (low_seen) seen++;
      else missed++;
    end
    $display("one-cycle pulses seen %0d missed %0d", seen, missed);
    $finish;
  end

endmodule
