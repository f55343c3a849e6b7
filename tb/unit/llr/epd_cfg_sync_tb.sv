// ---------------------------------------------------------------------------
// epd_cfg_sync_tb.sv  Unit testbench of the configuration crossing
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_cfg_sync_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  real clk_ns;
  real ring_ns;
  int  seed;
  int  rounds;
  int  errors;

  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns)) clk_ns = 0.943;
    if (!$value$plusargs("ring_ns=%f", ring_ns)) ring_ns = 8.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 300;
    void'($urandom(seed));
    errors = 0;
  end

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic reset;
  logic ring_reset;

  initial begin
    #(clk_ns * real'($urandom_range(999)) / 1000.0);
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_ns * real'($urandom_range(999)) / 1000.0);
    forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
  end

  epd_sync u_reset_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (reset)
  );

  epd_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (~ring_rst_n),
    .q   (ring_reset)
  );

  // ---------------------------------------------------------------------------
  // Ring registers as the ring node drives them
  // ---------------------------------------------------------------------------

  logic [15:0] ring_modulation;
  logic [7:0]  ring_beta;
  logic        ring_update;
  logic        write_request = 1'b0;
  logic [23:0] write_value;
  bit          seen [int];
  realtime     write_time;
  bit          write_idle;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_modulation <= 16'd0;
      ring_beta       <= 8'd64;
      ring_update     <= 1'b0;
    end else begin
      ring_update <= write_request;
      if (write_request) begin
        {ring_beta, ring_modulation} <= write_value;
        seen[int'(write_value)] = 1'b1;
        write_time = $realtime;
        write_idle = !dut.request && !dut.acknowledge_ring && !dut.send_start;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        cfg_valid;
  logic [15:0] cfg_modulation;
  logic [7:0]  cfg_beta;

  epd_cfg_sync dut (.*);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The data register must not change near a capture edge, in either order,
  // and every configuration seen in clk must be one that the ring held.
  realtime last_change;
  realtime last_capture;
  real     margin_ns;
  int      captures;
  int      stale_captures;
  logic [23:0] last_cfg;
  bit      was_valid;
  bit      armed;
  logic    reset_seen = 1'b0;
  logic    ring_reset_seen = 1'b0;

  initial begin
    last_change    = -1000.0;
    last_capture   = -1000.0;
    captures       = 0;
    stale_captures = 0;
    was_valid      = 1'b0;
    armed          = 1'b0;
    seen[int'({8'd64, 16'd0})] = 1'b1;
    margin_ns = 1.5 * clk_ns;
  end

  always @(dut.send_data) begin
    if (armed && $realtime - last_capture < margin_ns) begin
      $display("ERROR: %0t: send_data changed %0.3f ns after a capture", $realtime, $realtime - last_capture);
      errors++;
    end
    last_change = $realtime;
  end

  always @(posedge clk) begin
    if (!armed) begin
      was_valid = cfg_valid;
    end else if (dut.capture) begin
      captures++;
      if (!dut.request) stale_captures++;
      if ($realtime - last_change < margin_ns) begin
        $display("ERROR: %0t: capture %0.3f ns after send_data changed", $realtime, $realtime - last_change);
        errors++;
      end
      last_capture = $realtime;
    end
    if (armed && reset && reset_seen && cfg_valid) begin
      $display("ERROR: %0t: cfg_valid high in reset", $realtime);
      errors++;
    end
    if (armed && cfg_valid && (!was_valid || {cfg_beta, cfg_modulation} != last_cfg)) begin
      if (!seen.exists(int'({cfg_beta, cfg_modulation}))) begin
        $display("ERROR: %0t: cfg %h was never held by the ring", $realtime, {cfg_beta, cfg_modulation});
        errors++;
      end
    end
    if (armed && was_valid && !cfg_valid && !reset) begin
      $display("ERROR: %0t: cfg_valid fell outside reset", $realtime);
      errors++;
    end
    was_valid = cfg_valid;
    last_cfg  = {cfg_beta, cfg_modulation};
  end

  // Handshake phase, as the resetting side sees it, at the first edge of
  // each reset
  int phase_hits [2][4];

  function automatic int phase(input logic request, input logic acknowledge);
    return {request, acknowledge} == 2'b10 ? 0 :
           {request, acknowledge} == 2'b11 ? 1 :
           {request, acknowledge} == 2'b01 ? 2 : 3;
  endfunction

  always @(posedge clk) begin
    if (reset && !reset_seen) phase_hits[0][phase(dut.request_clk, dut.acknowledge)]++;
    reset_seen <= reset;
  end

  always @(posedge ring_clk) begin
    if (ring_reset && !ring_reset_seen) phase_hits[1][phase(dut.request, dut.acknowledge_ring)]++;
    ring_reset_seen <= ring_reset;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic ring_write();
    @(posedge ring_clk);
    write_value   <= 24'($urandom);
    write_request <= 1'b1;
    @(posedge ring_clk);
    write_request <= 1'b0;
  endtask

  task automatic pulse_clk_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // Both sides settle, then clk holds the ring registers
  task automatic settle(input string what);
    realtime limit;
    while (reset || ring_reset || rst_n == 1'b0 || ring_rst_n == 1'b0) @(posedge clk);
    limit = $realtime + 24.0 * ring_ns + 24.0 * clk_ns;
    while ($realtime < limit && !(cfg_valid && {cfg_beta, cfg_modulation} == {ring_beta, ring_modulation}
                                  && !dut.request && !dut.acknowledge_ring)) begin
      @(posedge clk);
    end
    if (!(cfg_valid && {cfg_beta, cfg_modulation} == {ring_beta, ring_modulation})) begin
      $display("ERROR: %0t: after %s clk holds %b %h, the ring %h", $realtime, what, cfg_valid,
               {cfg_beta, cfg_modulation}, {ring_beta, ring_modulation});
      errors++;
    end
  endtask

  // A write with no reset arrives within 6 ring_clk and 4 clk cycles, or
  // twice that behind a transfer in progress
  task automatic timed_write();
    realtime bound;
    ring_write();
    bound = (write_idle ? 1.0 : 2.0) * (6.0 * ring_ns + 4.0 * clk_ns);
    while ({cfg_beta, cfg_modulation} != {ring_beta, ring_modulation} && $realtime - write_time < bound + ring_ns) begin
      @(posedge clk);
    end
    if ({cfg_beta, cfg_modulation} != {ring_beta, ring_modulation} || $realtime - write_time > bound) begin
      $display("ERROR: %0t: a write took %0.3f ns, bound %0.3f ns", $realtime, $realtime - write_time, bound);
      errors++;
    end
  endtask

  // A reset of one side, or both, some cycles after a transfer starts
  task automatic reset_in_transfer(input int side, input int offset);
    fork
      ring_write();
    join_none
    @(posedge dut.request);
    if (side == 0) begin
      repeat (offset) @(posedge clk);
      pulse_clk_reset();
    end else if (side == 1) begin
      repeat (offset) @(posedge ring_clk);
      pulse_ring_reset();
    end else begin
      repeat (offset) @(posedge clk);
      fork
        pulse_clk_reset();
        pulse_ring_reset();
      join
    end
    settle(side == 0 ? "a clk reset" : side == 1 ? "a ring reset" : "both resets");
  endtask

  int clk_span;
  int ring_span;

  initial begin
    for (int side = 0; side < 2; side++) for (int index = 0; index < 4; index++) phase_hits[side][index] = 0;

    // Both resets at the minimum length from a random start
    fork
      pulse_clk_reset();
      pulse_ring_reset();
    join
    armed = 1'b1;
    settle("the first reset");

    // Writes without resets
    repeat (20) timed_write();

    // Resets in each cycle of a transfer
    clk_span  = 8 + int'(4.0 * ring_ns / clk_ns);
    ring_span = 6 + int'(8.0 * clk_ns / ring_ns);
    for (int offset = 0; offset <= clk_span; offset++) reset_in_transfer(0, offset);
    for (int offset = 0; offset <= ring_span; offset++) reset_in_transfer(1, offset);
    for (int offset = 0; offset <= clk_span; offset++) reset_in_transfer(2, offset);

    // Random mixture
    for (int round = 0; round < rounds; round++) begin
      case ($urandom_range(5))
        0: timed_write();
        1: begin
          fork
            ring_write();
            begin
              repeat ($urandom_range(40)) @(posedge clk);
              pulse_clk_reset();
            end
          join
          settle("a clk reset");
        end
        2: begin
          fork
            ring_write();
            begin
              repeat ($urandom_range(6)) @(posedge ring_clk);
              pulse_ring_reset();
            end
          join
          settle("a ring reset");
        end
        3: begin
          pulse_clk_reset();
          settle("an idle clk reset");
        end
        4: begin
          pulse_ring_reset();
          settle("an idle ring reset");
        end
        default: begin
          repeat ($urandom_range(3)) ring_write();
          settle("a burst of writes");
        end
      endcase
    end

    $display("%0d captures, %0d of them after the ring request fell", captures, stale_captures);
    $display("clk resets by phase (req, req+ack, ack, idle): %0d %0d %0d %0d", phase_hits[0][0], phase_hits[0][1],
             phase_hits[0][2], phase_hits[0][3]);
    $display("ring resets by phase (req, req+ack, ack, idle): %0d %0d %0d %0d", phase_hits[1][0], phase_hits[1][1],
             phase_hits[1][2], phase_hits[1][3]);
    for (int side = 0; side < 2; side++) begin
      for (int index = 0; index < 4; index++) begin
        if (phase_hits[side][index] == 0) begin
          $display("ERROR: no %s reset in phase %0d", side == 0 ? "clk" : "ring", index);
          errors++;
        end
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200000.0 * (clk_ns + ring_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
