// ---------------------------------------------------------------------------
// epd_sync.sv  Two-flop synchronizer
// ---------------------------------------------------------------------------

module epd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage is left out of the scan chains.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
