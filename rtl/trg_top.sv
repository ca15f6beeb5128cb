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

  // Internal reset
  logic                  reset_n;

  // Receiver
  logic                  word_valid;
  logic [7:0]            word_index;
  logic [4:0]            word_row;
  logic [3:0]            word_pair;
  logic [1:0]            word_slot;
  logic [31:0]           word_data;
  logic                  commit;
  logic [15:0]           frame_number;
  logic                  request_valid;
  logic                  request_write;
  logic [3:0]            request_space;
  logic [15:0]           request_address;
  logic [63:0]           request_data;
  logic [15:0]           errors;

  // Correction
  logic                  table_select;
  logic                  table_write;
  logic [7:0]            table_address;
  logic [31:0]           table_write_data;
  logic [31:0]           table_read_data;
  logic                  pixel_valid;
  logic [4:0]            pixel_row;
  logic [3:0]            pixel_pair;
  logic [1:0]            pixel_slot;
  logic [15:0]           pixel_low;
  logic [15:0]           pixel_high;

  // Frame store and column sequencer
  logic                  read_valid;
  logic [1:0]            read_slot;
  logic [4:0]            read_column;
  logic [3:0]            read_top;
  logic [111:0]          column_pixels;
  logic                  slot_free;
  logic                  engine_idle;
  logic [15:0]           record_number;

  // Configuration
  logic                  config_idle;
  logic [15:0]           threshold;
  logic                  threshold_load;
  logic [3:0]            scale;
  logic                  template_access;
  logic [3:0]            cfg_sel;
  logic                  cfg_write;
  logic [5:0]            cfg_addr;
  logic [63:0]           cfg_wdata;
  logic [255:0]          cfg_rdata;
  logic [3:0]            cfg_rvalid;
  logic                  response_valid;
  logic [63:0]           response_word;
  logic                  response_grant;

  // Column and chain at the west edge of each partition
  logic [COL_BITS-1:0]   col_data [4];
  logic                  col_valid [4];
  logic                  col_center [4];
  logic                  col_pass_first [4];
  logic [1:0]            col_pass [4];
  logic [SCORE_BITS-1:0] chain_score [5];
  logic [TNUM_BITS-1:0]  chain_tnum [5];
  logic                  chain_valid [5];
  logic                  chain_first [5];
  logic                  chain_last [5];
  logic                  chain_end [5];
  logic [1:0]            chain_slot [4];
  logic [7:0]            scan_chain [4];

  // Results
  logic                  result_valid;
  logic [7:0]            result_index;
  logic [SCORE_BITS-1:0] result_score;
  logic [TNUM_BITS-1:0]  result_tnum;
  logic                  result_end;
  logic                  record_ready;
  logic [2:0]            record_count;
  logic [127:0]          record_candidates;
  logic [8:0]            record_above;
  logic                  record_done;
  logic                  record_grant;

  // ==========================================================================
  // Reset
  // ==========================================================================

  reset_sync u_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_n_sync (reset_n)
  );

  // ==========================================================================
  // Input region
  // ==========================================================================

  in_rx u_in_rx (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .pix_valid       (pix_valid),
    .pix_first       (pix_first),
    .pix_last        (pix_last),
    .pix_data        (pix_data),
    .pix_busy        (pix_busy),
    .engine_idle     (engine_idle),
    .config_idle     (config_idle),
    .slot_free       (slot_free),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_row        (word_row),
    .word_pair       (word_pair),
    .word_slot       (word_slot),
    .word_data       (word_data),
    .commit          (commit),
    .frame_number    (frame_number),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_space   (request_space),
    .request_address (request_address),
    .request_data    (request_data),
    .errors          (errors)
  );

  in_corr u_in_corr (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_row         (word_row),
    .word_pair        (word_pair),
    .word_slot        (word_slot),
    .word_data        (word_data),
    .table_select     (table_select),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .pixel_valid      (pixel_valid),
    .pixel_row        (pixel_row),
    .pixel_pair       (pixel_pair),
    .pixel_slot       (pixel_slot),
    .pixel_low        (pixel_low),
    .pixel_high       (pixel_high)
  );

  fs_ctrl u_fs_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .pixel_valid   (pixel_valid),
    .pixel_row     (pixel_row),
    .pixel_pair    (pixel_pair),
    .pixel_slot    (pixel_slot),
    .pixel_low     (pixel_low),
    .pixel_high    (pixel_high),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_column   (read_column),
    .read_top      (read_top),
    .column_pixels (column_pixels),
    .commit        (commit),
    .commit_slot   (word_slot),
    .commit_number (frame_number),
    .record_done   (record_done),
    .record_grant  (record_grant),
    .record_number (record_number),
    .engine_idle   (engine_idle)
  );

  col_gen u_col_gen (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .commit          (commit),
    .template_access (template_access),
    .scale           (scale),
    .slot_free       (slot_free),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_column     (read_column),
    .read_top        (read_top),
    .column_pixels   (column_pixels),
    .col_data        (col_data[0]),
    .col_valid       (col_valid[0]),
    .col_center      (col_center[0]),
    .col_pass_first  (col_pass_first[0]),
    .col_pass        (col_pass[0]),
    .chain_score     (chain_score[0]),
    .chain_tnum      (chain_tnum[0]),
    .chain_valid     (chain_valid[0]),
    .chain_first     (chain_first[0]),
    .chain_last      (chain_last[0]),
    .chain_end       (chain_end[0]),
    .chain_slot      (chain_slot[0])
  );

  cfg_ctrl u_cfg_ctrl (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_space    (request_space),
    .request_address  (request_address),
    .request_data     (request_data),
    .config_idle      (config_idle),
    .errors           (errors),
    .threshold        (threshold),
    .threshold_load   (threshold_load),
    .scale            (scale),
    .table_select     (table_select),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .cfg_sel          (cfg_sel),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_rvalid       (cfg_rvalid),
    .template_access  (template_access),
    .response_valid   (response_valid),
    .response_word    (response_word),
    .response_grant   (response_grant)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  assign scan_chain[0] = scan_in;

  trg_part u_part0 (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .col_in_data        (col_data[0]),
    .col_in_valid       (col_valid[0]),
    .col_in_center      (col_center[0]),
    .col_in_pass_first  (col_pass_first[0]),
    .col_in_pass        (col_pass[0]),
    .chain_in_score     (chain_score[0]),
    .chain_in_tnum      (chain_tnum[0]),
    .chain_in_valid     (chain_valid[0]),
    .chain_in_first     (chain_first[0]),
    .chain_in_last      (chain_last[0]),
    .chain_in_end       (chain_end[0]),
    .chain_in_slot      (chain_slot[0]),
    .col_out_data       (col_data[1]),
    .col_out_valid      (col_valid[1]),
    .col_out_center     (col_center[1]),
    .col_out_pass_first (col_pass_first[1]),
    .col_out_pass       (col_pass[1]),
    .chain_out_score    (chain_score[1]),
    .chain_out_tnum     (chain_tnum[1]),
    .chain_out_valid    (chain_valid[1]),
    .chain_out_first    (chain_first[1]),
    .chain_out_last     (chain_last[1]),
    .chain_out_end      (chain_end[1]),
    .chain_out_slot     (chain_slot[1]),
    .cfg_sel            (cfg_sel[0]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata[63:0]),
    .cfg_rvalid         (cfg_rvalid[0]),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  trg_part u_part1 (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .col_in_data        (col_data[1]),
    .col_in_valid       (col_valid[1]),
    .col_in_center      (col_center[1]),
    .col_in_pass_first  (col_pass_first[1]),
    .col_in_pass        (col_pass[1]),
    .chain_in_score     (chain_score[1]),
    .chain_in_tnum      (chain_tnum[1]),
    .chain_in_valid     (chain_valid[1]),
    .chain_in_first     (chain_first[1]),
    .chain_in_last      (chain_last[1]),
    .chain_in_end       (chain_end[1]),
    .chain_in_slot      (chain_slot[1]),
    .col_out_data       (col_data[2]),
    .col_out_valid      (col_valid[2]),
    .col_out_center     (col_center[2]),
    .col_out_pass_first (col_pass_first[2]),
    .col_out_pass       (col_pass[2]),
    .chain_out_score    (chain_score[2]),
    .chain_out_tnum     (chain_tnum[2]),
    .chain_out_valid    (chain_valid[2]),
    .chain_out_first    (chain_first[2]),
    .chain_out_last     (chain_last[2]),
    .chain_out_end      (chain_end[2]),
    .chain_out_slot     (chain_slot[2]),
    .cfg_sel            (cfg_sel[1]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata[127:64]),
    .cfg_rvalid         (cfg_rvalid[1]),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2])
  );

  trg_part u_part2 (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .col_in_data        (col_data[2]),
    .col_in_valid       (col_valid[2]),
    .col_in_center      (col_center[2]),
    .col_in_pass_first  (col_pass_first[2]),
    .col_in_pass        (col_pass[2]),
    .chain_in_score     (chain_score[2]),
    .chain_in_tnum      (chain_tnum[2]),
    .chain_in_valid     (chain_valid[2]),
    .chain_in_first     (chain_first[2]),
    .chain_in_last      (chain_last[2]),
    .chain_in_end       (chain_end[2]),
    .chain_in_slot      (chain_slot[2]),
    .col_out_data       (col_data[3]),
    .col_out_valid      (col_valid[3]),
    .col_out_center     (col_center[3]),
    .col_out_pass_first (col_pass_first[3]),
    .col_out_pass       (col_pass[3]),
    .chain_out_score    (chain_score[3]),
    .chain_out_tnum     (chain_tnum[3]),
    .chain_out_valid    (chain_valid[3]),
    .chain_out_first    (chain_first[3]),
    .chain_out_last     (chain_last[3]),
    .chain_out_end      (chain_end[3]),
    .chain_out_slot     (chain_slot[3]),
    .cfg_sel            (cfg_sel[2]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata[191:128]),
    .cfg_rvalid         (cfg_rvalid[2]),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  trg_part u_part3 (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .col_in_data        (col_data[3]),
    .col_in_valid       (col_valid[3]),
    .col_in_center      (col_center[3]),
    .col_in_pass_first  (col_pass_first[3]),
    .col_in_pass        (col_pass[3]),
    .chain_in_score     (chain_score[3]),
    .chain_in_tnum      (chain_tnum[3]),
    .chain_in_valid     (chain_valid[3]),
    .chain_in_first     (chain_first[3]),
    .chain_in_last      (chain_last[3]),
    .chain_in_end       (chain_end[3]),
    .chain_in_slot      (chain_slot[3]),
    .col_out_data       (),
    .col_out_valid      (),
    .col_out_center     (),
    .col_out_pass_first (),
    .col_out_pass       (),
    .chain_out_score    (chain_score[4]),
    .chain_out_tnum     (chain_tnum[4]),
    .chain_out_valid    (chain_valid[4]),
    .chain_out_first    (chain_first[4]),
    .chain_out_last     (chain_last[4]),
    .chain_out_end      (chain_end[4]),
    .chain_out_slot     (),
    .cfg_sel            (cfg_sel[3]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata[255:192]),
    .cfg_rvalid         (cfg_rvalid[3]),
    .scan_in            (scan_chain[3]),
    .scan_out           ()
  );

  // ==========================================================================
  // Output region
  // ==========================================================================

  res_store u_res_store (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .chain_score  (chain_score[4]),
    .chain_tnum   (chain_tnum[4]),
    .chain_valid  (chain_valid[4]),
    .chain_first  (chain_first[4]),
    .chain_last   (chain_last[4]),
    .chain_end    (chain_end[4]),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_score (result_score),
    .result_tnum  (result_tnum),
    .result_end   (result_end)
  );

  cand_sort u_cand_sort (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .threshold         (threshold),
    .threshold_load    (threshold_load),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_score      (result_score),
    .result_tnum       (result_tnum),
    .result_end        (result_end),
    .record_ready      (record_ready),
    .record_count      (record_count),
    .record_candidates (record_candidates),
    .record_above      (record_above),
    .record_done       (record_done)
  );

  out_fmt u_out_fmt (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .record_ready      (record_ready),
    .record_count      (record_count),
    .record_candidates (record_candidates),
    .record_above      (record_above),
    .record_number     (record_number),
    .record_grant      (record_grant),
    .record_done       (record_done),
    .response_valid    (response_valid),
    .response_word     (response_word),
    .response_grant    (response_grant),
    .cand_valid        (cand_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .cand_data         (cand_data)
  );

  // Scan chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
