// ============================================================================
// bad_top.sv : top stand-in whose record valid has no reset
// ============================================================================

module trg_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic [31:0] pix_data,
  output logic        pix_busy,
  output logic        cand_valid,
  output logic        cand_first,
  output logic        cand_last,
  output logic [63:0] cand_data,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Busy and the marks clear in reset, but the valid flop keeps its
  // unknown start value until a read comes in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_busy   <= 1'b1;
      cand_first <= 1'b0;
      cand_last  <= 1'b0;
    end else begin
      pix_busy   <= 1'b0;
      cand_first <= 1'b0;
      cand_last  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid && pix_first) begin
      cand_valid <= 1'b0;
    end
  end

  assign cand_data = '0;
  assign scan_out  = '0;

endmodule
