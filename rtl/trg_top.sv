// ============================================================================
// trg_top.sv : image-template correlation trigger, top level
// ============================================================================

module trg_top
  import trg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Pixel stream, west
  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic [31:0] pix_data,
  output logic        pix_busy,

  // Candidates, east
  output logic        cand_valid,
  output logic        cand_first,
  output logic        cand_last,
  output logic [63:0] cand_data,

  // Scan
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
