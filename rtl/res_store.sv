// ============================================================================
// res_store.sv : best result per center across passes
// ============================================================================

module res_store
  import trg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Chain from the last partition
  input  logic [SCORE_BITS-1:0] chain_score,
  input  logic [TNUM_BITS-1:0]  chain_tnum,
  input  logic                  chain_valid,
  input  logic                  chain_first,
  input  logic                  chain_last,
  input  logic                  chain_end,

  // Merged result of the last pass
  output logic                  result_valid,
  output logic [7:0]            result_index,
  output logic [SCORE_BITS-1:0] result_score,
  output logic [TNUM_BITS-1:0]  result_tnum,
  output logic                  result_end
);

  localparam int STAGES = 3;

  typedef struct packed {
    logic                  first;
    logic                  last;
    logic                  frame_end;
    logic [7:0]            index;
    logic [SCORE_BITS-1:0] score;
    logic [TNUM_BITS-1:0]  tnum;
  } word_t;

  logic [7:0]            center_count;
  logic [STAGES-1:0]     valid;
  word_t                 stage0;
  word_t                 stage1;
  word_t                 stage2;
  logic [STAGES-1:0]     stage_clk;
  logic [31:0]           stored;
  logic                  chain_wins;
  logic                  merged_valid;
  logic                  merged_last;
  logic [7:0]            merged_index;
  logic [SCORE_BITS-1:0] merged_score;
  logic [TNUM_BITS-1:0]  merged_tnum;
  logic                  merged_clk;

  // Center index, counted over every valid chain word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_count <= 8'd0;
    end else if (chain_valid) begin
      center_count <= center_count + 8'd1;
    end
  end

  // ==========================================================================
  // Chain word pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid        <= '0;
      merged_valid <= 1'b0;
    end else begin
      valid        <= {valid[STAGES-2:0], chain_valid};
      merged_valid <= valid[STAGES-1];
    end
  end

  clk_gate u_stage0_gate (
    .clk       (clk),
    .enable    (chain_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk[0])
  );

  always_ff @(posedge stage_clk[0]) begin
    stage0 <= '{
      first:     chain_first,
      last:      chain_last,
      frame_end: chain_end,
      index:     center_count,
      score:     chain_score,
      tnum:      chain_tnum
    };
  end

  clk_gate u_stage1_gate (
    .clk       (clk),
    .enable    (valid[0]),
    .test_mode (test_mode),
    .gated_clk (stage_clk[1])
  );

  always_ff @(posedge stage_clk[1]) begin
    stage1 <= stage0;
  end

  clk_gate u_stage2_gate (
    .clk       (clk),
    .enable    (valid[1]),
    .test_mode (test_mode),
    .gated_clk (stage_clk[2])
  );

  always_ff @(posedge stage_clk[2]) begin
    stage2 <= stage1;
  end

  // ==========================================================================
  // Store and merge
  // ==========================================================================

  // Pass 0 writes without reading. A read and a write meet at one address
  // only for centers three words apart, which are never the same.
  mem_result u_store (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (merged_valid & ~merged_last),
    .write_address (merged_index),
    .write_data    ({9'd0, merged_tnum, merged_score}),
    .read_enable   (valid[0] & ~stage0.first),
    .read_address  (stage0.index),
    .read_data     (stored)
  );

  // Larger key {score, 127 - tnum} wins
  assign chain_wins = stage2.first |
                      ({stage2.score, ~stage2.tnum} > {stored[15:0], ~stored[22:16]});

  clk_gate u_merged_gate (
    .clk       (clk),
    .enable    (valid[STAGES-1]),
    .test_mode (test_mode),
    .gated_clk (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_last  <= stage2.last;
    merged_index <= stage2.index;
    result_end   <= stage2.frame_end;
    merged_score <= chain_wins ? stage2.score : stored[15:0];
    merged_tnum  <= chain_wins ? stage2.tnum : stored[22:16];
  end

  assign result_valid = merged_valid & merged_last;
  assign result_index = merged_index;
  assign result_score = merged_score;
  assign result_tnum  = merged_tnum;

endmodule
