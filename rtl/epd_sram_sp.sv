// ---------------------------------------------------------------------------
// epd_sram_sp.sv  Single-port 64-bit SRAM wrapper
// ---------------------------------------------------------------------------

module epd_sram_sp #(
  parameter int DEPTH      = 256,
  parameter int ADDR_WIDTH = (DEPTH == 256) ? 8 : 7
) (
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [63:0]           wdata,
  output logic [63:0]           rdata
);

  // DEPTH is 256 or 128
  if (DEPTH == 256) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_macro
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

endmodule
