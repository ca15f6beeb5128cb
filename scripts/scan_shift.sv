// ============================================================================
// scan_shift.sv : shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift;

  localparam real PERIOD  = 40.0;
  localparam int  CHAINS  = 8;
  localparam int  PATTERN = 128;

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic             pix_busy;
  logic             cand_valid;
  logic             cand_first;
  logic             cand_last;
  logic [63:0]      cand_data;

  always #(PERIOD / 2) clk = ~clk;

  // Shift: the tester holds scan_en and test_mode high and rst_n high, and
  // the functional inputs low.
  trg_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
`ifdef BIST_PORTS
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
`endif
    .pix_valid  (1'b0),
    .pix_first  (1'b0),
    .pix_last   (1'b0),
    .pix_data   (32'h0),
    .pix_busy   (pix_busy),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .cand_data  (cand_data),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Flops in each chain, counted from the netlists
  int length [CHAINS];
  int longest = 0;

  // One pseudo-random bit stream a chain, from a 31-bit LFSR
  logic pattern [CHAINS][];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k]) || length[k] <= 0) begin
        $fatal(1, "scan_shift: no length for chain %0d", k);
      end
      longest = length[k] > longest ? length[k] : longest;
    end
    for (int k = 0; k < CHAINS; k++) begin
      automatic logic [30:0] state = 31'h1234_567 + 31'(k * 7919);
      pattern[k] = new[longest + PATTERN + 1];
      for (int j = 0; j <= longest + PATTERN; j++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[k][j] = state[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Bit j enters before rising edge j, so after edge e the last flop of a
  // chain of n flops holds bit e - n + 1, which scan_out shows until the
  // next edge.
  int edges    = 0;
  int compared = 0;
  int failures = 0;

  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] <= pattern[k][edges + 1];
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      automatic int bit_index = edges - length[k] + 1;
      if (bit_index >= 1 && bit_index <= PATTERN) begin
        compared++;
        if (scan_out[k] !== pattern[k][bit_index]) begin
          failures++;
          if (failures <= 20) begin
            $error("chain %0d: bit %0d read %b after %0d edges, sent %b",
                   k, bit_index, scan_out[k], edges, pattern[k][bit_index]);
          end
        end
      end
    end
    edges <= edges + 1;
  end

  initial begin
    wait (edges == longest + PATTERN + 1);
    if (failures || compared != CHAINS * PATTERN) begin
      $error("scan_shift: FAIL, %0d of %0d bits wrong or unknown", failures, compared);
    end else begin
      $display("scan_shift: PASS, %0d bits through each of %0d chains of %0d to %0d flops",
               PATTERN, CHAINS, length.min()[0], longest);
    end
    $finish;
  end

endmodule
