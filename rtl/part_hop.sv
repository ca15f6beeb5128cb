// ============================================================================
// part_hop.sv : column register between neighboring partitions
// ============================================================================

module part_hop
  import trg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [COL_BITS-1:0] col_in_data,
  input  logic                col_in_valid,
  input  logic                col_in_center,
  input  logic                col_in_pass_first,
  input  logic [1:0]          col_in_pass,

  output logic [COL_BITS-1:0] col_out_data,
  output logic                col_out_valid,
  output logic                col_out_center,
  output logic                col_out_pass_first,
  output logic [1:0]          col_out_pass
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_out_data       <= '0;
      col_out_valid      <= 1'b0;
      col_out_center     <= 1'b0;
      col_out_pass_first <= 1'b0;
      col_out_pass       <= '0;
    end else begin
      col_out_data       <= col_in_data;
      col_out_valid      <= col_in_valid;
      col_out_center     <= col_in_center;
      col_out_pass_first <= col_in_pass_first;
      col_out_pass       <= col_in_pass;
    end
  end

endmodule
