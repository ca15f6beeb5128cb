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

  logic [7:0]                       center;
  logic [9:0]                       center_triple;
  logic [18:1][8:0]                 pair_sum;
  logic [18:1][10:0]                pair_triple;

  logic                             swap;
  logic [LANES-1:0][44:0]           shadow;
  logic [LANES-1:0][SCORE_BITS-1:0] lane_score;
  logic [LANES-1:0][TNUM_BITS-1:0]  lane_tnum;

  logic                             access;
  logic                             access_write;
  logic [5:0]                       access_addr;
  logic [63:0]                      access_wdata;
  logic                             mem_enable;
  logic                             mem_write;
  logic [5:0]                       mem_addr;
  logic [63:0]                      mem_wdata;
  logic [63:0]                      mem_rdata;

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Column hop, also the newest window column
  part_hop u_hop (
    .clk                (clk),
    .rst_n              (rst_n),
    .col_in_data        (col_in_data),
    .col_in_valid       (col_in_valid),
    .col_in_center      (col_in_center),
    .col_in_pass_first  (col_in_pass_first),
    .col_in_pass        (col_in_pass),
    .col_out_data       (col_out_data),
    .col_out_valid      (col_out_valid),
    .col_out_center     (col_out_center),
    .col_out_pass_first (col_out_pass_first),
    .col_out_pass       (col_out_pass)
  );

  // Window and pair sums
  part_window u_window (
    .clk           (clk),
    .test_mode     (test_mode),
    .newest        (col_out_data),
    .newest_valid  (col_out_valid),
    .center        (center),
    .center_triple (center_triple),
    .pair_sum      (pair_sum),
    .pair_triple   (pair_triple)
  );

  // Template lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    part_lane u_lane (
      .clk           (clk),
      .test_mode     (test_mode),
      .swap          (swap),
      .shadow        (shadow[l]),
      .center        (center),
      .center_triple (center_triple),
      .pair_sum      (pair_sum),
      .pair_triple   (pair_triple),
      .score         (lane_score[l]),
      .tnum          (lane_tnum[l])
    );
  end

  // Best lane and chain
  part_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_score      (lane_score),
    .lane_tnum       (lane_tnum),
    .chain_in_score  (chain_in_score),
    .chain_in_tnum   (chain_in_tnum),
    .chain_in_valid  (chain_in_valid),
    .chain_in_first  (chain_in_first),
    .chain_in_last   (chain_in_last),
    .chain_in_end    (chain_in_end),
    .chain_in_slot   (chain_in_slot),
    .chain_out_score (chain_out_score),
    .chain_out_tnum  (chain_out_tnum),
    .chain_out_valid (chain_out_valid),
    .chain_out_first (chain_out_first),
    .chain_out_last  (chain_out_last),
    .chain_out_end   (chain_out_end),
    .chain_out_slot  (chain_out_slot)
  );

  // Weight load
  part_weights u_weights (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .col_valid      (col_out_valid),
    .col_pass_first (col_out_pass_first),
    .col_pass       (col_out_pass),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .mem_enable     (mem_enable),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata[44:0]),
    .swap           (swap),
    .shadow         (shadow)
  );

  // Configuration
  part_cfg u_cfg (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_rvalid   (cfg_rvalid),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .mem_rdata    (mem_rdata)
  );

  // Template memory
  mem_template u_template (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

endmodule
