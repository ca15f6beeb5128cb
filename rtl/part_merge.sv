// ============================================================================
// part_merge.sv : best lane and running-maximum chain register
// ============================================================================

module part_merge
  import trg_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Lane results
  input  logic [LANES-1:0][SCORE_BITS-1:0] lane_score,
  input  logic [LANES-1:0][TNUM_BITS-1:0]  lane_tnum,

  // Chain, west
  input  logic [SCORE_BITS-1:0]            chain_in_score,
  input  logic [TNUM_BITS-1:0]             chain_in_tnum,
  input  logic                             chain_in_valid,
  input  logic                             chain_in_first,
  input  logic                             chain_in_last,
  input  logic                             chain_in_end,
  input  logic [1:0]                       chain_in_slot,

  // Chain, east
  output logic [SCORE_BITS-1:0]            chain_out_score,
  output logic [TNUM_BITS-1:0]             chain_out_tnum,
  output logic                             chain_out_valid,
  output logic                             chain_out_first,
  output logic                             chain_out_last,
  output logic                             chain_out_end,
  output logic [1:0]                       chain_out_slot
);

  // Six or eight lanes reduce to two keys in the first stage.
  localparam int HALF    = LANES / 2;
  localparam int QUARTER = (HALF + 1) / 2;

  logic [KEY_BITS-1:0] lane_key    [LANES];
  logic [KEY_BITS-1:0] half_key    [HALF];
  logic [KEY_BITS-1:0] quarter_key [QUARTER];
  logic [KEY_BITS-1:0] stage_key   [QUARTER];
  logic [KEY_BITS-1:0] local_key;
  logic [KEY_BITS-1:0] chain_key;
  logic                take_local;

  // Keys, lower template number wins a tie
  for (genvar i = 0; i < LANES; i++) begin : g_key
    assign lane_key[i] = {lane_score[i], ~lane_tnum[i]};
  end

  // Best of the lanes
  for (genvar i = 0; i < HALF; i++) begin : g_half
    assign half_key[i] = (lane_key[2*i] > lane_key[2*i+1]) ? lane_key[2*i] : lane_key[2*i+1];
  end

  for (genvar i = 0; i < QUARTER; i++) begin : g_quarter
    if (2*i + 1 < HALF) begin : g_pair
      assign quarter_key[i] = (half_key[2*i] > half_key[2*i+1]) ? half_key[2*i] : half_key[2*i+1];
    end else begin : g_single
      assign quarter_key[i] = half_key[2*i];
    end
  end

  always_ff @(posedge clk) begin
    stage_key <= quarter_key;
  end

  always_ff @(posedge clk) begin
    local_key <= (stage_key[0] > stage_key[1]) ? stage_key[0] : stage_key[1];
  end

  // Chain register
  assign chain_key  = {chain_in_score, ~chain_in_tnum};
  assign take_local = chain_in_valid && (local_key > chain_key);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_score <= '0;
      chain_out_tnum  <= '0;
      chain_out_valid <= 1'b0;
      chain_out_first <= 1'b0;
      chain_out_last  <= 1'b0;
      chain_out_end   <= 1'b0;
      chain_out_slot  <= '0;
    end else begin
      if (take_local) begin
        chain_out_score <= local_key[KEY_BITS-1:TNUM_BITS];
        chain_out_tnum  <= ~local_key[TNUM_BITS-1:0];
      end else begin
        chain_out_score <= chain_in_score;
        chain_out_tnum  <= chain_in_tnum;
      end
      chain_out_valid <= chain_in_valid;
      chain_out_first <= chain_in_first;
      chain_out_last  <= chain_in_last;
      chain_out_end   <= chain_in_end;
      chain_out_slot  <= chain_in_slot;
    end
  end

endmodule
