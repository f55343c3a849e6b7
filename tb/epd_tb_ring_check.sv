// ---------------------------------------------------------------------------
// epd_tb_ring_check.sv  Ring stage forwarding check for the testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_tb_ring_check (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_first,
  input  logic [15:0] ring_out_data,
  output int          errors,
  output int          words
);

  localparam int PRINT_LIMIT = 8;

  // Word classes
  localparam int FORWARDED = 0;
  localparam int UNSURE    = 1;
  localparam int DROPPED   = 2;

  int          low_samples    = 0;
  int          high_samples   = 1000;
  bit          active         = 1'b0;
  bit          previous_valid = 1'b0;
  bit          previous_first = 1'b0;
  logic [15:0] previous_data  = '0;
  int          previous_class = DROPPED;

  initial begin
    errors = 0;
    words  = 0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR %0.3f ns: ring output %s", $realtime, text);
    end
  endfunction

  // Sampled at the falling edge, so in_* is the word of the next rising edge
  // and out_* the word of the last one.
  always @(negedge ring_clk) begin
    logic [15:0] forwarded;

    if (!ring_rst_n) begin
      low_samples++;
      high_samples = 0;
    end else begin
      low_samples = 0;
      if (high_samples < 1000) high_samples++;
    end

    // The stage is cleared from the third edge of a reset, so its output is
    // judged from the fourth.
    if (low_samples >= 4) active = 1'b1;

    if (active) begin
      forwarded = previous_data;
      if (previous_first) forwarded[7:0] = previous_data[7:0] - 8'd1;
      if (previous_valid && previous_class == FORWARDED) begin
        words++;
        if (!ring_out_valid) begin
          complain($sformatf("lost the word first=%0d data=%04h", previous_first, previous_data));
        end else if (ring_out_first != previous_first || ring_out_data != forwarded) begin
          complain($sformatf("is first=%0d data=%04h for the word first=%0d data=%04h, expected data %04h",
                             ring_out_first, ring_out_data, previous_first, previous_data, forwarded));
        end
      end else if (previous_valid && previous_class == UNSURE) begin
        if (ring_out_valid && (ring_out_first != previous_first || ring_out_data != forwarded)) begin
          complain($sformatf("is first=%0d data=%04h beside a reset for the word first=%0d data=%04h",
                             ring_out_first, ring_out_data, previous_first, previous_data));
        end
      end else if (ring_out_valid) begin
        complain($sformatf("is valid (first=%0d data=%04h) with no word forwarded a cycle before",
                           ring_out_first, ring_out_data));
      end
    end

    previous_valid = ring_in_valid;
    previous_first = ring_in_first;
    previous_data  = ring_in_data;
    if (!ring_rst_n) begin
      previous_class = (low_samples <= 2) ? UNSURE : DROPPED;
    end else begin
      previous_class = (high_samples <= 3) ? UNSURE : FORWARDED;
    end
  end

endmodule
