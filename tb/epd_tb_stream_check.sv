// ---------------------------------------------------------------------------
// epd_tb_stream_check.sv  Stream handshake rules across clk resets
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_tb_stream_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gram_tready,
  input  logic        llr_tvalid,
  input  logic        llr_tready,
  input  logic [63:0] llr_tdata,
  input  logic        llr_tlast,
  input  logic [15:0] llr_tuser,
  output int          errors,
  output int          reset_cycles
);

  localparam int PRINT_LIMIT = 8;

  int          low_samples  = 0;
  int          high_samples = 1000;
  bit          active       = 1'b0;
  bit          held         = 1'b0;
  logic [80:0] held_beat    = '0;

  initial begin
    errors       = 0;
    reset_cycles = 0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // Sampled at the falling edge: the values seen here are the ones that the
  // next rising edge takes.
  always @(negedge clk) begin
    logic [80:0] beat;

    if (!rst_n) begin
      low_samples++;
      high_samples = 0;
    end else begin
      low_samples = 0;
      if (high_samples < 1000) high_samples++;
    end
    if (low_samples >= 3) active = 1'b1;

    // Reset must act by the third edge after rst_n falls, and the two-flop
    // synchronizer holds it for two edges after rst_n rises.
    if (active) begin
      if (low_samples >= 3 || (rst_n && high_samples <= 2)) begin
        reset_cycles++;
        if (gram_tready) begin
          complain($sformatf("gram_tready is high at edge %0d %s rst_n %s", rst_n ? high_samples : low_samples,
                             rst_n ? "after" : "of", rst_n ? "rises" : "low"));
        end
        if (llr_tvalid) begin
          complain($sformatf("llr_tvalid is high at edge %0d %s rst_n %s", rst_n ? high_samples : low_samples,
                             rst_n ? "after" : "of", rst_n ? "rises" : "low"));
        end
      end

      // A waiting LLR beat is held until it transfers
      beat = {llr_tlast, llr_tuser, llr_tdata};
      if (held && rst_n && high_samples >= 2) begin
        if (!llr_tvalid) begin
          complain($sformatf("llr_tvalid fell before the beat of tag %04h transferred", held_beat[79:64]));
        end else if (beat != held_beat) begin
          complain($sformatf("LLR beat changed while waiting: %021h became %021h", held_beat, beat));
        end
      end
      held      = llr_tvalid && !llr_tready && rst_n;
      held_beat = beat;
    end
  end

endmodule
