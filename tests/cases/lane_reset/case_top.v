module case_top (clk_core, lclk0, rst_core_n, lane_enable, count);
  input clk_core;
  input lclk0;
  input rst_core_n;
  input lane_enable;
  output count;
  wire top_ck;
  wire part_count;

  sg13g2_buf_4 u_top_clkbuf (.A(clk_core), .X(top_ck));
  case_part u_lane0 (.clk_core(clk_core), .lclk(lclk0), .rst_core_n(rst_core_n), .lane_enable(lane_enable), .count(part_count));
  sg13g2_dfrbpq_1 copy (.CLK(top_ck), .D(part_count), .RESET_B(1'b1), .Q(count));
endmodule
