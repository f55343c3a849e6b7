// ---------------------------------------------------------------------------
// epd_ring_node_tb.sv  Unit testbench of a chain of ring nodes
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_ring_node_tb;

  import epd_pkg::*;

  localparam int  NODES     = 4;
  localparam real PERIOD_NS = 8.0;

  int seed;
  int frame_total;
  int reset_percent;
  int beta_default;
  int errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frame_total)) frame_total = 3000;
    if (!$value$plusargs("resets=%d", reset_percent)) reset_percent = 3;
    if (!$value$plusargs("beta_default=%d", beta_default)) beta_default = 64;
    void'($urandom(seed));
    errors = 0;
  end

  // ---------------------------------------------------------------------------
  // Clock, resets and chain
  // ---------------------------------------------------------------------------

  logic   ring_clk = 1'b0;
  longint cycle = 0;

  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  always @(posedge ring_clk) cycle <= cycle + 1;

  logic [NODES-1:0] ring_rst_n;
  logic [NODES-1:0] ring_reset;
  logic [NODES:0]   chain_valid;
  logic [NODES:0]   chain_first;
  logic [15:0]      chain_data [NODES+1];
  logic [15:0]      node_modulation [NODES];
  logic [7:0]       node_beta [NODES];
  logic [NODES-1:0] node_update;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    epd_sync u_reset_sync (
      .clk (ring_clk),
      .d   (~ring_rst_n[node]),
      .q   (ring_reset[node])
    );

    epd_ring_node u_node (
      .ring_clk        (ring_clk),
      .ring_reset      (ring_reset[node]),
      .ring_in_valid   (chain_valid[node]),
      .ring_in_first   (chain_first[node]),
      .ring_in_data    (chain_data[node]),
      .ring_out_valid  (chain_valid[node+1]),
      .ring_out_first  (chain_first[node+1]),
      .ring_out_data   (chain_data[node+1]),
      .ring_modulation (node_modulation[node]),
      .ring_beta       (node_beta[node]),
      .ring_update     (node_update[node])
    );
  end

  // ---------------------------------------------------------------------------
  // Reference of every node, from the words at its input
  // ---------------------------------------------------------------------------

  typedef struct {
    bit        out_valid;
    bit        out_first;
    bit [15:0] out_data;
    int        word;
    bit        taken;
    bit [15:0] pending;
    bit [15:0] modulation;
    bit [7:0]  beta;
    bit        update;
  } node_state_t;

  node_state_t model [NODES];
  bit          armed [NODES];
  int          updates [NODES];
  int          taken_frames;

  always @(posedge ring_clk) begin
    for (int node = 0; node < NODES; node++) begin
      // Outputs of the cycle that ends now
      if (armed[node]) begin
        if (chain_valid[node+1] !== model[node].out_valid
            || (model[node].out_valid && (chain_first[node+1] !== model[node].out_first
                                          || chain_data[node+1] !== model[node].out_data))) begin
          $display("ERROR: cycle %0d node %0d: out %b %b %h, expected %b %b %h", cycle, node, chain_valid[node+1],
                   chain_first[node+1], chain_data[node+1], model[node].out_valid, model[node].out_first,
                   model[node].out_data);
          errors++;
        end
        if (node_modulation[node] !== model[node].modulation || node_beta[node] !== model[node].beta
            || node_update[node] !== model[node].update) begin
          $display("ERROR: cycle %0d node %0d: registers %h %h update %b, expected %h %h %b", cycle, node,
                   node_modulation[node], node_beta[node], node_update[node], model[node].modulation,
                   model[node].beta, model[node].update);
          errors++;
        end
      end

      // State after this edge
      if (ring_reset[node]) begin
        armed[node]            = 1'b1;
        model[node].out_valid  = 1'b0;
        model[node].word       = 0;
        model[node].modulation = '0;
        model[node].beta       = 8'(beta_default);
        model[node].update     = 1'b0;
      end else if (armed[node]) begin
        model[node].update    = 1'b0;
        model[node].out_valid = chain_valid[node];
        model[node].out_first = chain_first[node];
        model[node].out_data  = chain_data[node];
        if (chain_valid[node]) begin
          if (chain_first[node]) begin
            model[node].out_data[7:0] = chain_data[node][7:0] - 8'd1;
            model[node].word  = 1;
            model[node].taken = chain_data[node][7:0] == 8'd0;
          end else if (model[node].word == 1) begin
            model[node].pending = chain_data[node];
            model[node].word    = 2;
          end else if (model[node].word == 2) begin
            if (model[node].taken) begin
              model[node].modulation = model[node].pending;
              model[node].beta       = chain_data[node][7:0];
              model[node].update     = 1'b1;
              updates[node]++;
            end
            model[node].word = 0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Frames with random gaps, cut frames, stray words and resets of any node
  task automatic send_word(input bit first, input bit [15:0] data);
    chain_valid[0] <= 1'b1;
    chain_first[0] <= first;
    chain_data[0]  <= data;
    @(posedge ring_clk);
    chain_valid[0] <= 1'b0;
    chain_first[0] <= 1'($urandom);
    chain_data[0]  <= 16'($urandom);
    repeat ($urandom_range(3) == 0 ? $urandom_range(6) : 0) @(posedge ring_clk);
  endtask

  // Targeted frames with no reset anywhere must reach their node
  task automatic clean_frame(input int target);
    bit [15:0] modulation;
    bit [7:0]  beta;
    modulation = 16'($urandom);
    beta       = 8'($urandom);
    send_word(1'b1, {8'($urandom), 8'(target)});
    send_word(1'b0, modulation);
    send_word(1'b0, {8'($urandom), beta});
    repeat (NODES + 2) @(posedge ring_clk);
    for (int node = 0; node < NODES; node++) begin
      if (node == target && (node_modulation[node] !== modulation || node_beta[node] !== beta)) begin
        $display("ERROR: cycle %0d: node %0d did not take its frame", cycle, node);
        errors++;
      end
    end
    if (target < NODES) taken_frames++;
  endtask

  int resets_applied;

  initial begin
    int choice;
    int kind;
    int node;
    chain_valid[0] = 1'b0;
    chain_first[0] = 1'b0;
    chain_data[0]  = '0;
    ring_rst_n     = '0;
    taken_frames   = 0;
    resets_applied = 0;
    for (int index = 0; index < NODES; index++) begin
      armed[index]   = 1'b0;
      updates[index] = 0;
    end

    // Reset at the minimum length
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= '1;
    repeat (2) @(posedge ring_clk);

    // A frame in the first cycle after the reset ends
    clean_frame(0);

    for (int frame = 0; frame < frame_total; frame++) begin
      kind   = $urandom_range(99);
      choice = $urandom_range(99);
      if (kind < 85 && choice < reset_percent) begin
        node = $urandom_range(NODES - 1);
        fork
          automatic int target = node;
          begin
            ring_rst_n[target] <= 1'b0;
            repeat (8 + $urandom_range(2)) @(posedge ring_clk);
            ring_rst_n[target] <= 1'b1;
            resets_applied++;
          end
        join_none
      end
      if (kind < 60) begin
        send_word(1'b1, {8'($urandom), 8'($urandom_range(NODES + 1))});
        send_word(1'b0, 16'($urandom));
        send_word(1'b0, 16'($urandom));
      end else if (kind < 70) begin
        send_word(1'b1, {8'($urandom), 8'($urandom_range(NODES))});
        if ($urandom_range(1) == 1) send_word(1'b0, 16'($urandom));
      end else if (kind < 80) begin
        send_word(1'b0, 16'($urandom));
      end else if (kind < 85) begin
        send_word(1'b1, 16'($urandom));
        send_word(1'b0, 16'($urandom));
        send_word(1'b0, 16'($urandom));
      end else begin
        while (ring_rst_n != '1) @(posedge ring_clk);
        repeat (12) @(posedge ring_clk);
        clean_frame($urandom_range(NODES));
      end
    end

    repeat (20) @(posedge ring_clk);
    $display("%0d frames, %0d resets, %0d clean frames taken, updates per node %0d %0d %0d %0d", frame_total,
             resets_applied, taken_frames, updates[0], updates[1], updates[2], updates[3]);
    for (int index = 0; index < NODES; index++) begin
      if (updates[index] == 0) begin
        $display("ERROR: node %0d was never updated", index);
        errors++;
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
