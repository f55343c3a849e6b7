// ---------------------------------------------------------------------------
// reset_gated.v  Gate netlist of reset_gated.sv
// ---------------------------------------------------------------------------

module reset_gated (clk, rst_n, scan_en, write, data, ready);
  input clk;
  input rst_n;
  input scan_en;
  input write;
  input [1:0] data;
  output ready;
  wire meta_n;
  wire meta;
  wire reset;
  wire reset_n;
  wire store_clk;
  wire count_clk;
  wire count_enable;
  wire \store_n[0] ;
  wire \store_n[1] ;
  wire \count_d[0] ;
  wire \count_d[1] ;
  wire \count_n[0] ;
  wire \count_n[1] ;
  wire ready_n;

  DFFHQNx1_ASAP7_75t_L \u_sync.meta$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(meta_n));
  INVx1_ASAP7_75t_L u_meta_inverter (.A(meta_n), .Y(meta));
  DFFHQNx1_ASAP7_75t_L \u_sync.held$_DFF_P_  (.CLK(clk), .D(meta), .QN(reset));
  INVx1_ASAP7_75t_L u_reset_inverter (.A(reset), .Y(reset_n));
  ICGx1_ASAP7_75t_L \u_gate_store.u_cell  (.CLK(clk), .ENA(write), .SE(scan_en), .GCLK(store_clk));
  DFFHQNx1_ASAP7_75t_L \store[0]$_DFF_P_  (.CLK(store_clk), .D(data[0]), .QN(\store_n[0] ));
  DFFHQNx1_ASAP7_75t_L \store[1]$_DFF_P_  (.CLK(store_clk), .D(data[1]), .QN(\store_n[1] ));
  OR2x2_ASAP7_75t_L u_count_or (.A(write), .B(reset), .Y(count_enable));
  ICGx1_ASAP7_75t_L \u_gate_count.u_cell  (.CLK(clk), .ENA(count_enable), .SE(scan_en), .GCLK(count_clk));
  AND2x2_ASAP7_75t_L u_count_and0 (.A(reset_n), .B(\store_n[0] ), .Y(\count_d[0] ));
  AND2x2_ASAP7_75t_L u_count_and1 (.A(reset_n), .B(\store_n[1] ), .Y(\count_d[1] ));
  DFFHQNx1_ASAP7_75t_L \count[0]$_DFF_P_  (.CLK(count_clk), .D(\count_d[0] ), .QN(\count_n[0] ));
  DFFHQNx1_ASAP7_75t_L \count[1]$_DFF_P_  (.CLK(count_clk), .D(\count_d[1] ), .QN(\count_n[1] ));
  DFFHQNx1_ASAP7_75t_L \ready$_DFF_P_  (.CLK(clk), .D(reset), .QN(ready));
endmodule
