// ============================================================================
// slow_top.v : top of four partitions and one flop on the bare clock
// ============================================================================

module trg_top (clk, rst_n, scan_en, test_mode, pix_valid, pix_first, pix_last,
    pix_data, pix_busy, cand_valid, cand_first, cand_last, cand_data,
    scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input pix_valid;
 input pix_first;
 input pix_last;
 input [31:0] pix_data;
 output pix_busy;
 output cand_valid;
 output cand_first;
 output cand_last;
 output [63:0] cand_data;
 input [7:0] scan_in;
 output [7:0] scan_out;
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_dfrbpq_1 near (.CLK(clk), .D(high), .Q(pix_busy), .RESET_B(rst_n));
 trg_part u_part0 (.clk(clk), .rst_n(rst_n));
 trg_part u_part1 (.clk(clk), .rst_n(rst_n));
 trg_part u_part2 (.clk(clk), .rst_n(rst_n));
 trg_part u_part3 (.clk(clk), .rst_n(rst_n));
endmodule
