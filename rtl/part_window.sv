// ============================================================================
// part_window.sv : seven-column window and shared pair sums
// ============================================================================

module part_window
  import trg_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,

  input  logic [COL_BITS-1:0] newest,
  input  logic                newest_valid,

  output logic [7:0]          center,
  output logic [9:0]          center_triple,
  output logic [18:1][8:0]    pair_sum,
  output logic [18:1][10:0]   pair_triple
);

  // Offsets of the pair terms
  localparam int TERM_DQ [1:18] = '{ 0,  0,  0,
                                     1,  1,  1,  1,  1,  1,
                                     2,  2,  2,  2,  2,
                                     3,  3,  3,  3};
  localparam int TERM_DR [1:18] = '{ 1,  2,  3,
                                    -3, -2, -1,  0,  1,  2,
                                    -3, -2, -1,  0,  1,
                                    -3, -2, -1,  0};

  logic                window_clk;
  logic [COL_BITS-1:0] history [6];
  logic [COL_BITS-1:0] window [7];
  logic [8:0]          sum [1:18];

  // Window shift
  clk_gate u_window_gate (
    .clk       (clk),
    .enable    (newest_valid),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int c = 0; c < 5; c++) begin
      history[c] <= history[c+1];
    end
    history[5] <= newest;
  end

  // Column 6 is the newest and column 3 holds the center.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      window[c] = history[c];
    end
    window[6] = newest;
  end

  // Pair sums
  for (genvar k = 1; k <= 18; k++) begin : g_pair
    localparam int PLUS_COLUMN  = 3 + TERM_DQ[k];
    localparam int PLUS_ROW     = 3 + TERM_DR[k];
    localparam int MINUS_COLUMN = 3 - TERM_DQ[k];
    localparam int MINUS_ROW    = 3 - TERM_DR[k];

    assign sum[k] = {1'b0, window[PLUS_COLUMN][8*PLUS_ROW +: 8]}
                  + {1'b0, window[MINUS_COLUMN][8*MINUS_ROW +: 8]};
  end

  // Shared multiples
  always_ff @(posedge clk) begin
    center        <= window[3][31:24];
    center_triple <= {2'b00, window[3][31:24]} + {1'b0, window[3][31:24], 1'b0};
    for (int k = 1; k <= 18; k++) begin
      pair_sum[k]    <= sum[k];
      pair_triple[k] <= {2'b00, sum[k]} + {1'b0, sum[k], 1'b0};
    end
  end

endmodule
