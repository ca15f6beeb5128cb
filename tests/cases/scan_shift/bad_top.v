// ============================================================================
// bad_top.v : eight two-flop chains, one flop without its scan enable
// ============================================================================

// The first flop of chain 5 takes its scan enable from a tie cell, so it
// keeps loading its data input while the chain shifts.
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
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 first_0 (.CLK(clk), .D(low), .Q(middle_0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 last_0 (.CLK(clk), .D(low), .Q(scan_out[0]), .RESET_B(rst_n), .SCD(middle_0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_1 (.CLK(clk), .D(low), .Q(middle_1), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 last_1 (.CLK(clk), .D(low), .Q(scan_out[1]), .RESET_B(rst_n), .SCD(middle_1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_2 (.CLK(clk), .D(low), .Q(middle_2), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 last_2 (.CLK(clk), .D(low), .Q(scan_out[2]), .RESET_B(rst_n), .SCD(middle_2), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_3 (.CLK(clk), .D(low), .Q(middle_3), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 last_3 (.CLK(clk), .D(low), .Q(scan_out[3]), .RESET_B(rst_n), .SCD(middle_3), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_4 (.CLK(clk), .D(low), .Q(middle_4), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 last_4 (.CLK(clk), .D(low), .Q(scan_out[4]), .RESET_B(rst_n), .SCD(middle_4), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_5 (.CLK(clk), .D(low), .Q(middle_5), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(low));
 sg13g2_sdfrbpq_1 last_5 (.CLK(clk), .D(low), .Q(scan_out[5]), .RESET_B(rst_n), .SCD(middle_5), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_6 (.CLK(clk), .D(low), .Q(middle_6), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 last_6 (.CLK(clk), .D(low), .Q(scan_out[6]), .RESET_B(rst_n), .SCD(middle_6), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_7 (.CLK(clk), .D(low), .Q(middle_7), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 last_7 (.CLK(clk), .D(low), .Q(scan_out[7]), .RESET_B(rst_n), .SCD(middle_7), .SCE(scan_en));
 sg13g2_buf_1 drive_pix_busy (.A(low), .X(pix_busy));
 sg13g2_buf_1 drive_cand_valid (.A(low), .X(cand_valid));
 sg13g2_buf_1 drive_cand_first (.A(low), .X(cand_first));
 sg13g2_buf_1 drive_cand_last (.A(low), .X(cand_last));
endmodule
