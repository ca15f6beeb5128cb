// ============================================================================
// trg_part.sv : scoring partition, placed four times
// ============================================================================

module trg_part
  import trg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // Column and chain, west
  input  logic [COL_BITS-1:0]   col_in_data,
  input  logic                  col_in_valid,
  input  logic                  col_in_center,
  input  logic                  col_in_pass_first,
  input  logic [1:0]            col_in_pass,
  input  logic [SCORE_BITS-1:0] chain_in_score,
  input  logic [TNUM_BITS-1:0]  chain_in_tnum,
  input  logic                  chain_in_valid,
  input  logic                  chain_in_first,
  input  logic                  chain_in_last,
  input  logic                  chain_in_end,
  input  logic [1:0]            chain_in_slot,

  // Column and chain, east
  output logic [COL_BITS-1:0]   col_out_data,
  output logic                  col_out_valid,
  output logic                  col_out_center,
  output logic                  col_out_pass_first,
  output logic [1:0]            col_out_pass,
  output logic [SCORE_BITS-1:0] chain_out_score,
  output logic [TNUM_BITS-1:0]  chain_out_tnum,
  output logic                  chain_out_valid,
  output logic                  chain_out_first,
  output logic                  chain_out_last,
  output logic                  chain_out_end,
  output logic [1:0]            chain_out_slot,

  // Configuration spine, south
  input  logic                  cfg_sel,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [63:0]           cfg_wdata,
  output logic [63:0]           cfg_rdata,
  output logic                  cfg_rvalid,

  // Scan segment
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

endmodule
