// ---------------------------------------------------------------------------
// reset_gated.sv  Gated groups with and without reset
// ---------------------------------------------------------------------------

module reset_gated (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write,
  input  logic [1:0] data,
  output logic       ready
);

  logic reset;

  reset_gated_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // Storage group, no reset
  logic       store_clk;
  logic [1:0] store;

  epd_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store <= data;
  end

  // Count group, reset through its enable
  logic       count_clk;
  logic [1:0] count;

  epd_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (write || reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= store;
    end
  end

  always_ff @(posedge clk) begin
    ready <= !reset;
  end

endmodule

module reset_gated_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  assign reset = !held;

endmodule
