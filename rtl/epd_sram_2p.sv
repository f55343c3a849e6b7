// ---------------------------------------------------------------------------
// epd_sram_2p.sv  Two-port 64-bit register file wrapper
// ---------------------------------------------------------------------------

module epd_sram_2p #(
  parameter int DEPTH      = 64,
  parameter int ADDR_WIDTH = (DEPTH == 128) ? 7 : 6
) (
  input  logic                  clk,
  input  logic                  re,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [63:0]           rdata,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [63:0]           wdata
);

  // DEPTH is 128 or 64
  if (DEPTH == 128) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
