// ---------------------------------------------------------------------------
// benxi_epd_smoke_tb.sv  Top-level smoke run through every unit
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module benxi_epd_smoke_tb;

  localparam int SUBCARRIERS = 10;

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.4715 clk = ~clk;
  always #4 ring_clk = ~ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 100000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         gram_tvalid = 1'b0;
  logic         gram_tready;
  logic [127:0] gram_tdata = '0;
  logic         gram_tlast = 1'b0;
  logic         gram_tuser = 1'b0;
  logic         llr_tvalid;
  logic         llr_tready = 1'b1;
  logic [63:0]  llr_tdata;
  logic         llr_tlast;
  logic [15:0]  llr_tuser;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  benxi_epd dut (.*);

  // ---------------------------------------------------------------------------
  // Gram stream
  // ---------------------------------------------------------------------------

  task automatic send_beat(input logic [127:0] data, input logic last, input logic user);
    gram_tvalid = 1'b1;
    gram_tdata  = data;
    gram_tlast  = last;
    gram_tuser  = user;
    while (!gram_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    gram_tvalid = 1'b0;
  endtask

  // A diagonally dominant Gram matrix, y near G x for a QPSK x, and N0 of 0.75
  task automatic send_subcarrier(input logic [15:0] tag, input logic last);
    logic [31:0] entries [36];
    logic [63:0] y [8];
    int          index;
    index = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = row; column < 8; column++) begin
        if (row == column) begin
          entries[index] = {16'd0, 16'd4096 + 16'(64 * row)};
        end else begin
          entries[index] = {16'(-17 * column), 16'(23 * row + 5)};
        end
        index++;
      end
    end
    for (int layer = 0; layer < 8; layer++) begin
      logic signed [31:0] real_part;
      logic signed [31:0] imaginary_part;
      real_part      = ((layer / 2) % 2 == 0) ? 32'sd741454 : -32'sd741454;
      imaginary_part = (layer % 2 == 0) ? real_part : -real_part;
      y[layer]       = {imaginary_part - 32'(30000 * layer), real_part + 32'(40000 * layer)};
    end
    send_beat({64'd0, 32'd12582912, 14'd0, 1'b0, last, tag}, 1'b0, 1'b1);
    for (int beat = 0; beat < 9; beat++) begin
      send_beat({entries[4 * beat + 3], entries[4 * beat + 2], entries[4 * beat + 1], entries[4 * beat]}, 1'b0, 1'b0);
    end
    for (int beat = 0; beat < 4; beat++) begin
      send_beat({y[2 * beat + 1], y[2 * beat]}, beat == 3, 1'b0);
    end
  endtask

  // Beats of this subcarrier from the reference model, all layers QPSK, beta 64
  localparam logic [63:0] EXPECTED [8] = '{
    64'h0000000000000b0b,
    64'h000100000000f50b,
    64'h000200000000f4f6,
    64'h00030000000009f7,
    64'h000400000000090d,
    64'h000500000000f30e,
    64'h000600000000f2f8,
    64'h00070000000008f9
  };

  // ---------------------------------------------------------------------------
  // LLR stream
  // ---------------------------------------------------------------------------

  int beats_seen = 0;
  bit verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  always @(posedge clk) begin
    if (rst_n && llr_tvalid && llr_tready) begin
      if (llr_tdata != EXPECTED[beats_seen % 8]) begin
        errors++;
        $display("ERROR beat %0d is %h, expected %h", beats_seen, llr_tdata, EXPECTED[beats_seen % 8]);
      end
      if (llr_tlast != (beats_seen % 8 == 7)) begin
        errors++;
        $display("ERROR llr_tlast on layer %0d", llr_tdata[50:48]);
      end
      if (llr_tuser != 16'(16'h100 + beats_seen / 8)) begin
        errors++;
        $display("ERROR tag %h", llr_tuser);
      end
      if ($isunknown({llr_tdata, llr_tlast, llr_tuser})) begin
        errors++;
        $display("ERROR unknown LLR beat");
      end
      if (verbose) begin
        $display("LLR %h %h", llr_tuser, llr_tdata);
      end
      beats_seen <= beats_seen + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (20) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    for (int n = 0; n < SUBCARRIERS; n++) begin
      send_subcarrier(16'(16'h100 + n), n == SUBCARRIERS - 1);
    end

    while (beats_seen < 8 * SUBCARRIERS && cycle < 90000) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);

    $display("LLR beats %0d of %0d, done at cycle %0d", beats_seen, 8 * SUBCARRIERS, cycle);
    if (beats_seen == 8 * SUBCARRIERS && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
