module case_part (clk_core, lclk, rst_core_n, lane_enable, count);
  input clk_core;
  input lclk;
  input rst_core_n;
  input lane_enable;
  output count;
  wire core_ck;
  wire lane_ck;
  wire lane_active;
  wire lane_high;
  wire lane_rst_n;
  wire lane_count;
  wire lane_count_n;
  wire synced;

  sg13g2_buf_4 u_core_clkbuf (.A(clk_core), .X(core_ck));
  sg13g2_buf_4 u_lane_clkbuf (.A(lclk), .X(lane_ck));
  sg13g2_dfrbpq_1 \u_port.lane_active  (.CLK(core_ck), .D(lane_enable), .RESET_B(rst_core_n), .Q(lane_active));
  sg13g2_tiehi u_tie (.L_HI(lane_high));
  sg13g2_dfrbpq_1 u_lane_reset_sync (.CLK(lane_ck), .D(lane_high), .RESET_B(lane_active), .Q(lane_rst_n));
  sg13g2_inv_1 u_lane_next (.A(lane_count), .Y(lane_count_n));
  sg13g2_dfrbpq_1 u_lane_count (.CLK(lane_ck), .D(lane_count_n), .RESET_B(lane_rst_n), .Q(lane_count));
  sg13g2_dfrbpq_1 \u_port.sync  (.CLK(core_ck), .D(lane_count), .RESET_B(lane_active), .Q(synced));
  sg13g2_dfrbpq_1 \u_port.count  (.CLK(core_ck), .D(synced), .RESET_B(lane_active), .Q(count));
endmodule
