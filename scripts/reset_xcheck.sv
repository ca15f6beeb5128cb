// ============================================================================
// reset_xcheck.sv : four-state check of the controls after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck;

  localparam real PERIOD       = 7.0;
  localparam int  RESET_CYCLES = 3;
  localparam int  CYCLES       = 400;
  localparam int  PACKET_CYCLE = 100;

  // Read of register 2 (ERRORS) in space 0, a one-word packet
  localparam logic [31:0] READ_HEADER = 32'h3000_0002;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        pix_valid;
  logic        pix_first;
  logic        pix_last;
  logic [31:0] pix_data;
  logic        pix_busy;
  logic        cand_valid;
  logic        cand_first;
  logic        cand_last;
  logic [63:0] cand_data;
  logic [7:0]  scan_out;
`ifdef BIST_PORTS
  logic        bist_done;
  logic        bist_fail;
`endif

  always #(PERIOD / 2) clk = ~clk;

  trg_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
`ifdef BIST_PORTS
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
`endif
    .pix_valid  (pix_valid),
    .pix_first  (pix_first),
    .pix_last   (pix_last),
    .pix_data   (pix_data),
    .pix_busy   (pix_busy),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .cand_data  (cand_data),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  int cycle    = 0;
  int failures = 0;
  int words    = 0;
  logic [63:0] response [2];

  // Every register starts unknown, and rst_n stays unknown for a cycle
  // before the shortest reset that the design allows.
  initial begin
    rst_n     = 1'bx;
    pix_valid = 1'b0;
    pix_first = 1'b0;
    pix_last  = 1'b0;
    pix_data  = '0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  // Mid-cycle sample from the first edge after the reset ends
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle > RESET_CYCLES + 1) begin
      if ($isunknown({pix_busy, cand_valid, cand_first, cand_last})) begin
        failures <= failures + 1;
        $error("cycle %0d: pix_busy %b cand_valid %b cand_first %b cand_last %b",
               cycle, pix_busy, cand_valid, cand_first, cand_last);
      end
`ifdef BIST_PORTS
      // Function after a reset with bist_start low
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        failures <= failures + 1;
        $error("cycle %0d: bist_done %b bist_fail %b in function", cycle, bist_done, bist_fail);
      end
`endif
      if (cand_valid === 1'b1) begin
        if (words < 2) response[words] = cand_data;
        words <= words + 1;
      end
    end
  end

  // One read packet, held until it transfers
  initial begin
    wait (cycle == PACKET_CYCLE);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_first = 1'b1;
    pix_last  = 1'b1;
    pix_data  = READ_HEADER;
    do @(posedge clk); while (pix_busy !== 1'b0);
    @(negedge clk);
    pix_valid = 1'b0;
    pix_first = 1'b0;
    pix_last  = 1'b0;
    pix_data  = '0;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    wait (cycle == CYCLES);
    if (words != 2 || response[0] !== 64'h2000_0000_0000_0002 || response[1] !== 64'h0) begin
      failures++;
      $error("read response of %0d words, %h %h, expected 2000000000000002 0",
             words, response[0], response[1]);
    end
    if (failures) begin
      $error("reset_xcheck: FAIL, %0d faults in %0d cycles", failures, CYCLES);
    end else begin
      $display("reset_xcheck: PASS, controls known in every cycle of %0d after a %0d-cycle reset, read answered",
               CYCLES, RESET_CYCLES);
    end
    $finish;
  end

endmodule
