// ============================================================================
// clock_gate_cell.sv : model of the kit's scan clock gate for netlists
// ============================================================================

// The cell's Liberty holds its latch as a state table, which the models made
// from Liberty leave out. The latch is open while CLK is low and holds the
// enable or the test enable through the high phase.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
