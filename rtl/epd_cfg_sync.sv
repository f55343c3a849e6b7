// ---------------------------------------------------------------------------
// epd_cfg_sync.sv  Configuration handshake from ring_clk into clk
// ---------------------------------------------------------------------------

module epd_cfg_sync (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [15:0] ring_modulation,
  input  logic [7:0]  ring_beta,
  input  logic        ring_update,

  input  logic        clk,
  input  logic        reset,
  output logic        cfg_valid,
  output logic [15:0] cfg_modulation,
  output logic [7:0]  cfg_beta
);

  logic        request;
  logic        acknowledge;
  logic        wanted;
  logic        request_clk;
  logic        acknowledge_ring;
  logic        wanted_ring;
  logic [23:0] send_data;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  epd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  epd_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  epd_sync u_wanted_sync (
    .clk (ring_clk),
    .d   (wanted),
    .q   (wanted_ring)
  );

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  // A transfer starts only with request and acknowledge both low, which is
  // also how the side restarts after its reset. send_data is not reset and
  // changes only when a transfer starts. The clk side may still take a
  // request that a ring reset cut, so the reset's 8 ring_clk cycles must
  // outlast its synchronizer and capture, about 3 clk cycles.
  logic send_pending;
  logic send_start;

  assign send_start = ~ring_reset & ~request & ~acknowledge_ring & (send_pending | ring_update | wanted_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request      <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      if (send_start) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end
      send_pending <= (send_pending | ring_update) & ~send_start;
    end
    if (send_start) begin
      send_data <= {ring_beta, ring_modulation};
    end
  end

  // ---------------------------------------------------------------------------
  // Clock side
  // ---------------------------------------------------------------------------

  // After its reset the side acknowledges, without taking the data, a request
  // that is already high, since that request may have been cut by the reset
  // and its data may change. wanted stays high, so the ring side sends again.
  logic flushing;
  logic capture;

  assign capture = request_clk & ~acknowledge & ~flushing & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      flushing    <= 1'b1;
      wanted      <= 1'b1;
      cfg_valid   <= 1'b0;
    end else begin
      if (request_clk & ~acknowledge) begin
        acknowledge <= 1'b1;
      end else if (~request_clk) begin
        acknowledge <= 1'b0;
      end
      if (~request_clk) begin
        flushing <= 1'b0;
      end
      if (capture) begin
        wanted    <= 1'b0;
        cfg_valid <= 1'b1;
      end
    end
    if (capture) begin
      {cfg_beta, cfg_modulation} <= send_data;
    end
  end

endmodule
