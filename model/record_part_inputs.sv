// ============================================================================
// record_part_inputs.sv : inputs of the first partition in a run of the
// block's testbench, one line for each rising edge of clk
// ============================================================================
//
// A harness of the partition's case generator (model/make_part_cases.py),
// not a bench: it runs the block's testbench as it stands, with its own
// plusargs, and writes what u_part0 takes at each rising edge, so that the
// partition's testbench can drive the same inputs cycle for cycle. The
// values are read before the edge updates any register, which is the value
// the partition's registers take.

`timescale 1ns/1ps

module record_part_inputs;

  trg_tb u_tb ();

  string path;
  int    fd;
  longint unsigned edges = 0;

  initial begin
    path = "part_inputs.txt";
    void'($value$plusargs("record=%s", path));
    fd = $fopen(path, "w");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
  end

  // Fields: edge time in ps, rst_n, test_mode, scan_en, col_in valid,
  // center, pass_first, pass, data, chain_in valid, first, last, end, slot,
  // score, tnum, cfg_sel, cfg_write, cfg_addr, cfg_wdata
  always @(posedge u_tb.clk) begin
    edges <= edges + 1;
    $fwrite(fd, "E %0t %b %b %b %b %b %b %h %h %b %b %b %b %h %h %h %b %b %h %h\n",
            $realtime * 1000.0,
            u_tb.dut.u_part0.rst_n, u_tb.dut.u_part0.test_mode, u_tb.dut.u_part0.scan_en,
            u_tb.dut.u_part0.col_in_valid, u_tb.dut.u_part0.col_in_center,
            u_tb.dut.u_part0.col_in_pass_first, u_tb.dut.u_part0.col_in_pass,
            u_tb.dut.u_part0.col_in_data,
            u_tb.dut.u_part0.chain_in_valid, u_tb.dut.u_part0.chain_in_first,
            u_tb.dut.u_part0.chain_in_last, u_tb.dut.u_part0.chain_in_end,
            u_tb.dut.u_part0.chain_in_slot, u_tb.dut.u_part0.chain_in_score,
            u_tb.dut.u_part0.chain_in_tnum,
            u_tb.dut.u_part0.cfg_sel, u_tb.dut.u_part0.cfg_write,
            u_tb.dut.u_part0.cfg_addr, u_tb.dut.u_part0.cfg_wdata);
  end

  // The run's end, where the block's testbench stops
  final begin
    $fwrite(fd, "F %0t %0d\n", $realtime * 1000.0, edges);
    $fclose(fd);
  end

endmodule
