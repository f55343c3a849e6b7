// ---------------------------------------------------------------------------
// epd_gate_duty.sv  Enable duty monitor bound to every clock gate
// ---------------------------------------------------------------------------

module epd_gate_duty #(
  parameter real BIN_NS = 10.0
) (
  input logic clk,
  input logic enable
);

  // Cycles and enabled cycles in bins of time
  int cycles [$];
  int enabled [$];

  always @(posedge clk) begin
    int bin;
    bin = int'($floor($realtime / BIN_NS));
    while (cycles.size() <= bin) begin
      cycles.push_back(0);
      enabled.push_back(0);
    end
    cycles[bin]++;
    if (enable === 1'b1) begin
      enabled[bin]++;
    end
  end

  // Each gate appends its two rows; the table is made from them after the run.
  string file;
  int    channel;

  final begin
    if (!$value$plusargs("gate_duty=%s", file)) begin
      file = "gate_duty.txt";
    end
    channel = $fopen(file, "a");
    $fwrite(channel, "cycles %m %0.3f", BIN_NS);
    foreach (cycles[bin]) begin
      $fwrite(channel, " %0d", cycles[bin]);
    end
    $fwrite(channel, "\nenabled %m %0.3f", BIN_NS);
    foreach (enabled[bin]) begin
      $fwrite(channel, " %0d", enabled[bin]);
    end
    $fwrite(channel, "\n");
    $fclose(channel);
  end

endmodule

bind epd_clock_gate epd_gate_duty u_duty_monitor (
  .clk    (clk),
  .enable (enable)
);
