// ============================================================================
// power_window.sv : activity dump of a bench run for power
// ============================================================================

`timescale 1ns/1ps

module power_window;

  trg_tb bench ();

  string   dump_file = "activity.vcd";
  realtime window_begin = -1.0;
  realtime first_edge = -1.0;
  realtime period = 0.0;
  bit      closed = 1'b0;

  // --------------------------------------------------------------------------
  // Clock period as the bench runs it
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("power_vcd=%s", dump_file));
    @(posedge bench.clk);
    first_edge = $realtime;
    @(posedge bench.clk);
    period = $realtime - first_edge;
  end

  // --------------------------------------------------------------------------
  // Window start
  // --------------------------------------------------------------------------

  // The dump starts at the release of the reset. In the self-test run it is
  // the first release with bist_start high at the pin, which starts BIST.
  // Only the nets of the top and of each partition are dumped. Every cell
  // pin takes the activity of its net, and the file is less than half the
  // size of a full dump.
  initial begin
`ifdef POWER_WINDOW_BIST
    do
      @(posedge bench.rst_n);
    while (bench.dut.bist_start !== 1'b1);
`else
    @(posedge bench.rst_n);
`endif
    window_begin = $realtime;
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_part0);
    $dumpvars(1, bench.dut.u_part1);
    $dumpvars(1, bench.dut.u_part2);
    $dumpvars(1, bench.dut.u_part3);
  end

  // --------------------------------------------------------------------------
  // Window end
  // --------------------------------------------------------------------------

  // The self-test run goes on after its first BIST with more resets and a
  // second BIST, so the window ends at the first bist_done and the run is
  // stopped there. Any other run ends with the bench.
`ifdef POWER_WINDOW_BIST
  initial begin
    wait (window_begin >= 0.0);
    @(posedge bench.dut.bist_done);
    closed = 1'b1;
    $display("power_window: bist_done at %0.3f ns, bist_fail %b", $realtime, bench.dut.bist_fail);
    $finish;
  end
`endif

  final begin
    if (window_begin < 0.0 || period <= 0.0)
      $display("power_window: no window, reset release %0.3f ns, clock period %0.3f ns",
               window_begin, period);
    else
      $display("power_window: begin %0.3f ns, end %0.3f ns, period %0.3f ns, %0d cycles, %s",
               window_begin, $realtime, period, int'(($realtime - window_begin) / period),
`ifdef POWER_WINDOW_BIST
               closed ? "closed at bist_done" : "bist_done never rose"
`else
               "closed at the bench's end"
`endif
              );
  end

endmodule
