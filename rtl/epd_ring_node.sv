// ---------------------------------------------------------------------------
// epd_ring_node.sv  Register ring stage and configuration registers
// ---------------------------------------------------------------------------

module epd_ring_node
  import epd_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  output logic [15:0] ring_modulation,
  output logic [7:0]  ring_beta,
  output logic        ring_update
);

  // ---------------------------------------------------------------------------
  // Ring stage
  // ---------------------------------------------------------------------------

  logic       header;
  logic [7:0] hop_count;

  assign header    = ring_in_valid & ring_in_first;
  assign hop_count = ring_in_data[7:0];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_first;
    end
    ring_out_data <= header ? {ring_in_data[15:8], hop_count - 8'd1} : ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  // Word 1 waits in pending_modulation, so that both registers change
  // together when word 2 of a taken frame arrives.
  logic        expect_word1;
  logic        expect_word2;
  logic        frame_taken;
  logic [15:0] pending_modulation;
  logic        word1;
  logic        word2;

  assign word1 = ring_in_valid & ~ring_in_first & expect_word1;
  assign word2 = ring_in_valid & ~ring_in_first & expect_word2;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      expect_word1 <= 1'b0;
      expect_word2 <= 1'b0;
    end else if (ring_in_valid) begin
      expect_word1 <= ring_in_first;
      expect_word2 <= word1;
    end
    if (header) begin
      frame_taken <= hop_count == 8'd0;
    end
    if (word1) begin
      pending_modulation <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_modulation <= MODULATION_RESET;
      ring_beta       <= BETA_RESET;
      ring_update     <= 1'b0;
    end else begin
      if (word2 & frame_taken) begin
        ring_modulation <= pending_modulation;
        ring_beta       <= ring_in_data[7:0];
      end
      ring_update <= word2 & frame_taken;
    end
  end

endmodule
