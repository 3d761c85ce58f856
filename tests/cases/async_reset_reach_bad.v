// deliberate test faults: in_ready, cleared between edges, reaches an SRAM wrapper's access enable through
// logic, and out_valid reaches the register that decides the same access
module async_reset_reach_bad (clk, rst_n, in_valid, q);
  input clk;
  input rst_n;
  input in_valid;
  output q;
  wire high;
  wire ready;
  wire sending;
  wire idle;
  wire taking;
  wire accept;
  wire enable;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 \u_feeder.in_ready$_DFF_PN0_  (.CLK(clk), .D(high), .Q(ready), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_collector.out_valid$_DFF_PN0_  (.CLK(clk), .D(high), .Q(sending), .RESET_B(rst_n));
  sg13g2_inv_1 \u_collector.advance  (.A(sending), .Y(idle));
  sg13g2_dfrbpq_1 \u_feeder.accept_enable$_DFF_P_  (.CLK(clk), .D(idle), .Q(taking), .RESET_B(high));
  sg13g2_and3_1 \u_feeder.accept  (.A(ready), .B(taking), .C(in_valid), .X(accept));
  sg13g2_dfrbpq_1 \u_feeder.u_gain0.memory_enable$_DFF_P_  (.CLK(clk), .D(accept), .Q(enable), .RESET_B(high));
  RM_IHPSG13_1P_256x16_c2_bm_bist \u_feeder.u_gain0.u_macro  (.A_CLK(clk), .A_MEN(enable));
  assign q = enable;
endmodule
