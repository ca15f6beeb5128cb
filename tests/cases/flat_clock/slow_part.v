// ============================================================================
// slow_part.v : partition whose one flop sits behind ten delay cells
// ============================================================================

// The clock reaches the late flop through some 6 ns of delay cells and the
// early flop directly, so both the skew and the insertion delay are far
// over their limits.
module trg_part (clk, rst_n);
 input clk;
 input rst_n;
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_dlygate4sd3_1 delay_0 (.A(clk), .X(late_clk_0));
 sg13g2_dlygate4sd3_1 delay_1 (.A(late_clk_0), .X(late_clk_1));
 sg13g2_dlygate4sd3_1 delay_2 (.A(late_clk_1), .X(late_clk_2));
 sg13g2_dlygate4sd3_1 delay_3 (.A(late_clk_2), .X(late_clk_3));
 sg13g2_dlygate4sd3_1 delay_4 (.A(late_clk_3), .X(late_clk_4));
 sg13g2_dlygate4sd3_1 delay_5 (.A(late_clk_4), .X(late_clk_5));
 sg13g2_dlygate4sd3_1 delay_6 (.A(late_clk_5), .X(late_clk_6));
 sg13g2_dlygate4sd3_1 delay_7 (.A(late_clk_6), .X(late_clk_7));
 sg13g2_dlygate4sd3_1 delay_8 (.A(late_clk_7), .X(late_clk_8));
 sg13g2_dlygate4sd3_1 delay_9 (.A(late_clk_8), .X(late_clk_9));
 sg13g2_dfrbpq_1 late (.CLK(late_clk_9), .D(high), .Q(late_q), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 early (.CLK(clk), .D(late_q), .Q(early_q), .RESET_B(rst_n));
endmodule
