module case_part (clk_core, lclk, lane_d, d_in, d_out);
  input clk_core;
  input lclk;
  input lane_d;
  input d_in;
  output d_out;
  wire core_ck;
  wire lane_ck;
  wire lane_d_buf;
  wire captured;
  wire n1;
  wire n2;

  sg13g2_buf_4 u_core_clkbuf (.A(clk_core), .X(core_ck));
  sg13g2_buf_4 u_lane_clkbuf (.A(lclk), .X(lane_ck));
  sg13g2_buf_2 u_lane_buf (.A(lane_d), .X(lane_d_buf));
  sg13g2_dfrbpq_1 capture (.CLK(lane_ck), .D(lane_d_buf), .RESET_B(1'b1), .Q(captured));
  sg13g2_dfrbpq_1 port_in (.CLK(core_ck), .D(d_in), .RESET_B(1'b1), .Q(n1));
  sg13g2_buf_1 u_logic (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 port_out (.CLK(core_ck), .D(n2), .RESET_B(1'b1), .Q(d_out));
endmodule
