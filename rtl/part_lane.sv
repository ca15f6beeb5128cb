// ============================================================================
// part_lane.sv : one template lane, term select and adder tree
// ============================================================================

module part_lane
  import trg_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,

  // Weights
  input  logic                  swap,
  input  logic [44:0]           shadow,

  // Shared terms
  input  logic [7:0]            center,
  input  logic [9:0]            center_triple,
  input  logic [18:1][8:0]      pair_sum,
  input  logic [18:1][10:0]     pair_triple,

  output logic [SCORE_BITS-1:0] score,
  output logic [TNUM_BITS-1:0]  tnum
);

  logic                 active_clk;
  logic [44:0]          active;
  logic [18:0][1:0]     weight;
  logic [10:0]          term [19];
  logic [11:0]          pair_level [10];
  logic [12:0]          quad_level [5];

  logic [12:0]          first_sum [5];
  logic [TNUM_BITS-1:0] first_tnum;
  logic [14:0]          second_major;
  logic [13:0]          second_minor;
  logic [TNUM_BITS-1:0] second_tnum;

  // Active weights
  clk_gate u_active_gate (
    .clk       (clk),
    .enable    (swap),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

  assign weight = active[37:0];

  // Term select
  always_comb begin
    case (weight[0])
      2'd0:    term[0] = '0;
      2'd1:    term[0] = {3'b000, center};
      2'd2:    term[0] = {2'b00, center, 1'b0};
      default: term[0] = {1'b0, center_triple};
    endcase
    for (int k = 1; k <= 18; k++) begin
      case (weight[k])
        2'd0:    term[k] = '0;
        2'd1:    term[k] = {2'b00, pair_sum[k]};
        2'd2:    term[k] = {1'b0, pair_sum[k], 1'b0};
        default: term[k] = pair_triple[k];
      endcase
    end
  end

  // Tree levels 1 and 2
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      pair_level[i] = {1'b0, term[2*i]} + {1'b0, term[2*i+1]};
    end
    pair_level[9] = {1'b0, term[18]};
    for (int i = 0; i < 5; i++) begin
      quad_level[i] = {1'b0, pair_level[2*i]} + {1'b0, pair_level[2*i+1]};
    end
  end

  always_ff @(posedge clk) begin
    first_sum  <= quad_level;
    first_tnum <= active[44:38];
  end

  // Tree levels 3 and 4
  always_ff @(posedge clk) begin
    second_major <= {1'b0, {1'b0, first_sum[0]} + {1'b0, first_sum[1]}} + {2'b00, first_sum[4]};
    second_minor <= {1'b0, first_sum[2]} + {1'b0, first_sum[3]};
    second_tnum  <= first_tnum;
  end

  // Score
  always_ff @(posedge clk) begin
    score <= {1'b0, second_major} + {2'b00, second_minor};
    tnum  <= second_tnum;
  end

endmodule
