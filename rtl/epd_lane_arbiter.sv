// ---------------------------------------------------------------------------
// epd_lane_arbiter.sv  Round-robin grant among the lanes
// ---------------------------------------------------------------------------

module epd_lane_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [INDEX_WIDTH-1:0] first;
  logic [INDEX_WIDTH-1:0] winner;
  logic                   found;

  // Search from the lane after the last winner
  always_comb begin
    grant  = '0;
    winner = first;
    found  = 1'b0;
    for (int offset = 0; offset < WIDTH; offset++) begin
      int index;
      index = int'(first) + offset;
      if (index >= WIDTH) begin
        index = index - WIDTH;
      end
      if (!found && request[index]) begin
        found  = 1'b1;
        winner = INDEX_WIDTH'(index);
      end
    end
    if (found && enable) begin
      grant[winner] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
    end else if (found && enable) begin
      if (int'(winner) == WIDTH - 1) begin
        first <= '0;
      end else begin
        first <= winner + 1'b1;
      end
    end
  end

endmodule
