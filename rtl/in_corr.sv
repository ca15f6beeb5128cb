// ============================================================================
// in_corr.sv : pedestal and gain correction of pixel words
// ============================================================================

module in_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Pixel words
  input  logic        word_valid,
  input  logic [7:0]  word_index,
  input  logic [4:0]  word_row,
  input  logic [3:0]  word_pair,
  input  logic [1:0]  word_slot,
  input  logic [31:0] word_data,

  // Table access from configuration
  input  logic        table_select,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data,

  // Corrected pixels
  output logic        pixel_valid,
  output logic [4:0]  pixel_row,
  output logic [3:0]  pixel_pair,
  output logic [1:0]  pixel_slot,
  output logic [15:0] pixel_low,
  output logic [15:0] pixel_high
);

  typedef struct packed {
    logic [4:0] row;
    logic [3:0] pair;
    logic [1:0] slot;
  } position_t;

  logic [3:0]  valid;
  position_t   position_read;
  position_t   position_wait;
  position_t   position_pedestal;
  position_t   position_gain;
  logic [31:0] raw1;
  logic [31:0] raw2;
  logic [15:0] diff_low;
  logic [15:0] diff_high;
  logic [7:0]  gain_low;
  logic [7:0]  gain_high;
  logic [18:0] part_low_a;
  logic [18:0] part_low_b;
  logic [17:0] part_low_c;
  logic [18:0] part_high_a;
  logic [18:0] part_high_b;
  logic [17:0] part_high_c;
  logic [3:0]  stage_clk;
  logic        output_clk;

  // Difference clamped at zero
  function automatic logic [15:0] clamp_difference(input logic [15:0] raw, input logic [7:0] pedestal);
    logic [16:0] difference;
    difference = {1'b0, raw} - {9'd0, pedestal};
    return difference[16] ? 16'd0 : difference[15:0];
  endfunction

  // Sum of partial products, shifted and saturated
  function automatic logic [15:0] gain_sum(input logic [18:0] part_a, input logic [18:0] part_b,
                                           input logic [17:0] part_c);
    logic [23:0] product;
    product = {5'd0, part_a} + {2'd0, part_b, 3'd0} + {part_c, 6'd0};
    return (product[23:22] != 2'd0) ? 16'hffff : product[21:6];
  endfunction

  // Table port
  mem_corr u_table (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (table_select | word_valid),
    .write      (table_select & table_write),
    .address    (table_select ? table_address : word_index),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 4'd0;
      pixel_valid <= 1'b0;
    end else begin
      valid       <= {valid[2:0], word_valid};
      pixel_valid <= valid[3];
    end
  end

  // Stage clocks
  clk_gate u_stage0_gate (
    .clk       (clk),
    .enable    (word_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk[0])
  );

  clk_gate u_stage1_gate (
    .clk       (clk),
    .enable    (valid[0]),
    .test_mode (test_mode),
    .gated_clk (stage_clk[1])
  );

  clk_gate u_stage2_gate (
    .clk       (clk),
    .enable    (valid[1]),
    .test_mode (test_mode),
    .gated_clk (stage_clk[2])
  );

  clk_gate u_stage3_gate (
    .clk       (clk),
    .enable    (valid[2]),
    .test_mode (test_mode),
    .gated_clk (stage_clk[3])
  );

  clk_gate u_output_gate (
    .clk       (clk),
    .enable    (valid[3]),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  // Table read
  always_ff @(posedge stage_clk[0]) begin
    position_read <= '{row: word_row, pair: word_pair, slot: word_slot};
    raw1          <= word_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    position_wait <= position_read;
    raw2          <= raw1;
  end

  // Pedestal
  always_ff @(posedge stage_clk[2]) begin
    position_pedestal <= position_wait;
    diff_low          <= clamp_difference(raw2[15:0], table_read_data[7:0]);
    diff_high         <= clamp_difference(raw2[31:16], table_read_data[23:16]);
    gain_low          <= table_read_data[15:8];
    gain_high         <= table_read_data[31:24];
  end

  // Gain, as products with three fields of the gain
  always_ff @(posedge stage_clk[3]) begin
    position_gain <= position_pedestal;
    part_low_a    <= 19'(diff_low) * 19'(gain_low[2:0]);
    part_low_b    <= 19'(diff_low) * 19'(gain_low[5:3]);
    part_low_c    <= 18'(diff_low) * 18'(gain_low[7:6]);
    part_high_a   <= 19'(diff_high) * 19'(gain_high[2:0]);
    part_high_b   <= 19'(diff_high) * 19'(gain_high[5:3]);
    part_high_c   <= 18'(diff_high) * 18'(gain_high[7:6]);
  end

  always_ff @(posedge output_clk) begin
    pixel_row  <= position_gain.row;
    pixel_pair <= position_gain.pair;
    pixel_slot <= position_gain.slot;
    pixel_low  <= gain_sum(part_low_a, part_low_b, part_low_c);
    pixel_high <= gain_sum(part_high_a, part_high_b, part_high_c);
  end

endmodule
