// ============================================================================
// part_tb.sv : self-checking testbench of the scoring partition at its own
// ports
// ============================================================================
//
// The bench drives the partition's inputs cycle by cycle from
// <run>.stim.hex and checks every functional output in every cycle, valid
// or not, during a reset and after it:
//   - col_out_* and the chain marks equal the inputs one edge before, and
//     are 0 while rst_n is low and until the first rising edge after it;
//   - chain_out_score and chain_out_tnum carry, for a valid chain word, the
//     merged word of <run>.expect.hex, which the reference model gives,
//     and otherwise the chain input one edge before;
//   - cfg_rvalid is high exactly four edges after each read access that no
//     reset has cut, with the model's data, and cfg_rdata is 0 otherwise.
// The scan outputs are not checked: the layout flow drives them from the
// inserted chains, and the scan shift check covers them. scan_en is low.
//
// The bench also checks that its own inputs keep the partition's input
// rules of the interface (section 3.4); +break=RULE makes the driver break
// one of them on purpose, so that each rule check can be seen to fail.

`timescale 1ns/1ps

module part_tb;

  import trg_pkg::*;

  localparam int STIM_DEPTH   = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int MAX_ERRORS   = 20;

  localparam logic [3:0] OP_CYCLE = 4'h1;
  localparam logic [3:0] OP_WDATA = 4'h2;
  localparam logic [3:0] OP_PULSE = 4'h3;
  localparam logic [3:0] OP_END   = 4'hF;

  localparam logic [3:0] EXPECT_CHAIN = 4'h1;
  localparam logic [3:0] EXPECT_READ  = 4'h2;
  localparam logic [3:0] EXPECT_END   = 4'hF;

  logic [127:0] stim     [STIM_DEPTH];
  logic [79:0]  expected [EXPECT_DEPTH];

  string test_name;
  string case_dir;
  string break_rule;

  // --------------------------------------------------------------------------
  // Clock and design
  // --------------------------------------------------------------------------

  real period_ns = 7.0;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  test_mode = 1'b0;
  logic [COL_BITS-1:0]   col_in_data = '0;
  logic                  col_in_valid = 1'b0;
  logic                  col_in_center = 1'b0;
  logic                  col_in_pass_first = 1'b0;
  logic [1:0]            col_in_pass = '0;
  logic [SCORE_BITS-1:0] chain_in_score = '0;
  logic [TNUM_BITS-1:0]  chain_in_tnum = '0;
  logic                  chain_in_valid = 1'b0;
  logic                  chain_in_first = 1'b0;
  logic                  chain_in_last = 1'b0;
  logic                  chain_in_end = 1'b0;
  logic [1:0]            chain_in_slot = '0;
  logic                  cfg_sel = 1'b0;
  logic                  cfg_write = 1'b0;
  logic [5:0]            cfg_addr = '0;
  logic [63:0]           cfg_wdata = '0;

  logic [COL_BITS-1:0]   col_out_data;
  logic                  col_out_valid;
  logic                  col_out_center;
  logic                  col_out_pass_first;
  logic [1:0]            col_out_pass;
  logic [SCORE_BITS-1:0] chain_out_score;
  logic [TNUM_BITS-1:0]  chain_out_tnum;
  logic                  chain_out_valid;
  logic                  chain_out_first;
  logic                  chain_out_last;
  logic                  chain_out_end;
  logic [1:0]            chain_out_slot;
  logic [63:0]           cfg_rdata;
  logic                  cfg_rvalid;
  logic [7:0]            scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  trg_part dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (test_mode),
    .col_in_data        (col_in_data),
    .col_in_valid       (col_in_valid),
    .col_in_center      (col_in_center),
    .col_in_pass_first  (col_in_pass_first),
    .col_in_pass        (col_in_pass),
    .chain_in_score     (chain_in_score),
    .chain_in_tnum      (chain_in_tnum),
    .chain_in_valid     (chain_in_valid),
    .chain_in_first     (chain_in_first),
    .chain_in_last      (chain_in_last),
    .chain_in_end       (chain_in_end),
    .chain_in_slot      (chain_in_slot),
    .col_out_data       (col_out_data),
    .col_out_valid      (col_out_valid),
    .col_out_center     (col_out_center),
    .col_out_pass_first (col_out_pass_first),
    .col_out_pass       (col_out_pass),
    .chain_out_score    (chain_out_score),
    .chain_out_tnum     (chain_out_tnum),
    .chain_out_valid    (chain_out_valid),
    .chain_out_first    (chain_out_first),
    .chain_out_last     (chain_out_last),
    .chain_out_end      (chain_out_end),
    .chain_out_slot     (chain_out_slot),
    .cfg_sel            (cfg_sel),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_rvalid         (cfg_rvalid),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int rule_errors = 0;
  int unsigned edge_count = 0;
  int unsigned cycle_limit = 40000;
  bit judged = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("check failed at edge %0d: %s", edge_count, text);
  endfunction

  function automatic void rule_broken(string rule, string text);
    rule_errors++;
    if (rule_errors <= MAX_ERRORS)
      $display("input rule %s broken at edge %0d: %s", rule, edge_count, text);
  endfunction

  // Expected results, split by kind
  logic [22:0] chain_want [EXPECT_DEPTH];
  logic [63:0] read_want  [EXPECT_DEPTH];
  int chain_count = 0;
  int read_count = 0;
  int chain_next = 0;
  int read_next = 0;

  // What the partition took at the last rising edge
  logic                  took_reset = 1'b1;
  logic [COL_BITS-1:0]   took_col_data = '0;
  logic                  took_col_valid = 1'b0;
  logic                  took_col_center = 1'b0;
  logic                  took_col_pass_first = 1'b0;
  logic [1:0]            took_col_pass = '0;
  logic [SCORE_BITS-1:0] took_chain_score = '0;
  logic [TNUM_BITS-1:0]  took_chain_tnum = '0;
  logic                  took_chain_valid = 1'b0;
  logic                  took_chain_first = 1'b0;
  logic                  took_chain_last = 1'b0;
  logic                  took_chain_end = 1'b0;
  logic [1:0]            took_chain_slot = '0;

  // Read accesses in flight, one bit for each edge since the access
  logic [3:0] reads_in_flight = '0;
  bit         reset_since_edge = 1'b0;

  int chain_words = 0;
  int reads_seen = 0;
  int resets_seen = 0;
  int pulses_seen = 0;

  // All functional outputs 0, as during a reset
  function automatic void check_zero(string when);
    if (col_out_data !== '0 || col_out_valid !== 1'b0 || col_out_center !== 1'b0
        || col_out_pass_first !== 1'b0 || col_out_pass !== '0)
      fail($sformatf("column outputs not 0 %s: valid %b center %b pass_first %b pass %0d data %014h",
                     when, col_out_valid, col_out_center, col_out_pass_first, col_out_pass, col_out_data));
    if (chain_out_score !== '0 || chain_out_tnum !== '0 || chain_out_valid !== 1'b0
        || chain_out_first !== 1'b0 || chain_out_last !== 1'b0 || chain_out_end !== 1'b0
        || chain_out_slot !== '0)
      fail($sformatf("chain outputs not 0 %s: valid %b first %b last %b end %b slot %0d score %04h tnum %02h",
                     when, chain_out_valid, chain_out_first, chain_out_last, chain_out_end,
                     chain_out_slot, chain_out_score, chain_out_tnum));
    if (cfg_rvalid !== 1'b0 || cfg_rdata !== '0)
      fail($sformatf("cfg_rvalid %b cfg_rdata %016h, not 0 %s", cfg_rvalid, cfg_rdata, when));
  endfunction

  // Outputs after an edge at which rst_n was high
  function automatic void check_outputs();
    logic [SCORE_BITS-1:0] want_score;
    logic [TNUM_BITS-1:0]  want_tnum;
    logic                  want_rvalid;
    logic [63:0]           want_rdata;

    if (took_reset) begin
      check_zero("after an edge in reset");
      return;
    end

    if (col_out_data !== took_col_data || col_out_valid !== took_col_valid
        || col_out_center !== took_col_center || col_out_pass_first !== took_col_pass_first
        || col_out_pass !== took_col_pass)
      fail($sformatf("column outputs: expected valid %b center %b pass_first %b pass %0d data %014h, seen %b %b %b %0d %014h",
                     took_col_valid, took_col_center, took_col_pass_first, took_col_pass, took_col_data,
                     col_out_valid, col_out_center, col_out_pass_first, col_out_pass, col_out_data));
    if (chain_out_valid !== took_chain_valid || chain_out_first !== took_chain_first
        || chain_out_last !== took_chain_last || chain_out_end !== took_chain_end
        || chain_out_slot !== took_chain_slot)
      fail($sformatf("chain marks: expected valid %b first %b last %b end %b slot %0d, seen %b %b %b %b %0d",
                     took_chain_valid, took_chain_first, took_chain_last, took_chain_end, took_chain_slot,
                     chain_out_valid, chain_out_first, chain_out_last, chain_out_end, chain_out_slot));

    if (took_chain_valid) begin
      if (chain_next >= chain_count) begin
        fail("a valid chain word beyond the expected results");
        want_score = took_chain_score;
        want_tnum  = took_chain_tnum;
      end else begin
        want_score = chain_want[chain_next][22:7];
        want_tnum  = chain_want[chain_next][6:0];
        chain_next++;
      end
      chain_words++;
    end else begin
      want_score = took_chain_score;
      want_tnum  = took_chain_tnum;
    end
    if (chain_out_score !== want_score || chain_out_tnum !== want_tnum)
      fail($sformatf("chain word %0s: expected score %0d number %0d, seen score %0d number %0d (input score %0d number %0d)",
                     took_chain_valid ? $sformatf("%0d", chain_next - 1) : "while not valid",
                     want_score, want_tnum, chain_out_score, chain_out_tnum,
                     took_chain_score, took_chain_tnum));

    want_rvalid = reads_in_flight[3];
    want_rdata = '0;
    if (want_rvalid) begin
      if (read_next >= read_count) begin
        fail("a read response beyond the expected results");
      end else begin
        want_rdata = read_want[read_next];
        read_next++;
      end
      reads_seen++;
    end
    if (cfg_rvalid !== want_rvalid || cfg_rdata !== want_rdata)
      fail($sformatf("read response: expected cfg_rvalid %b cfg_rdata %016h, seen %b %016h",
                     want_rvalid, want_rdata, cfg_rvalid, cfg_rdata));
  endfunction

  // --------------------------------------------------------------------------
  // Input rules of the interface, section 3.4, on the bench's own drivers
  // --------------------------------------------------------------------------

  int unsigned last_reset_edge = 0;       // latest edge in reset, or pulse before it
  int unsigned last_column_edge = 0;      // latest valid column
  int unsigned last_load_edge = 0;        // latest reset, access or pass start
  int          last_pass = -1;            // -1 after a reset or access
  int unsigned valid_since_reset = 0;
  logic [PART_DELAY:1] center_history = '0;  // valid centers at the last edges
  bit          any_reset = 1'b0;

  function automatic void rules_at_edge();
    int want;

    if (test_mode !== 1'b0)
      rule_broken("test_mode", "test_mode high at a rising edge");

    if (!rst_n) begin
      if (col_in_valid || chain_in_valid || cfg_sel)
        rule_broken("reset", $sformatf("col_in_valid %b chain_in_valid %b cfg_sel %b during a reset",
                                       col_in_valid, chain_in_valid, cfg_sel));
      return;
    end

    if (col_in_center && !col_in_valid)
      rule_broken("center", "col_in_center without col_in_valid");

    if (chain_in_valid && !center_history[PART_DELAY])
      rule_broken("chain", $sformatf("chain word without a valid center column %0d cycles before, with no reset between",
                                     PART_DELAY));

    if (cfg_sel) begin
      if (col_in_valid
          || (last_column_edge + PART_DELAY + 1 >= edge_count && last_column_edge > last_reset_edge))
        rule_broken("access", $sformatf("access with a valid column or within %0d cycles after one",
                                        PART_DELAY + 1));
      if (last_pass != -1 && last_pass != PASSES - 1)
        rule_broken("access", $sformatf("access inside a frame, after pass %0d", last_pass));
      if (center_history != '0)
        rule_broken("access", "access with a chain word to come");
    end

    if (col_in_valid && col_in_pass_first) begin
      want = (last_pass == -1) ? 0 : (last_pass + 1) % PASSES;
      if (int'(col_in_pass) != want)
        rule_broken("pass", $sformatf("pass %0d starts where pass %0d is next", col_in_pass, want));
      if (edge_count - last_load_edge < LOAD_WAIT)
        rule_broken("pass", $sformatf("pass starts %0d cycles after the last reset, access or pass start",
                                      edge_count - last_load_edge));
    end

    if (col_in_valid && col_in_center && valid_since_reset < 6)
      rule_broken("window", $sformatf("center after %0d valid columns since reset", valid_since_reset));
  endfunction

  // Bookkeeping of a reset: one edge in reset, or a pulse between edges
  function automatic void rules_reset();
    last_reset_edge   = edge_count;
    last_load_edge    = edge_count;
    last_pass         = -1;
    valid_since_reset = 0;
    center_history    = '0;
  endfunction

  function automatic void rules_after_edge();
    if (!rst_n) begin
      rules_reset();
      return;
    end
    center_history = {center_history[PART_DELAY-1:1], col_in_valid & col_in_center};
    if (col_in_valid) begin
      last_column_edge = edge_count;
      valid_since_reset++;
    end
    if (cfg_sel) begin
      last_load_edge = edge_count;
      last_pass = -1;
    end
    if (col_in_valid && col_in_pass_first) begin
      last_load_edge = edge_count;
      last_pass = int'(col_in_pass);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Rising edge: what the partition takes
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count++;
    rules_at_edge();
    rules_after_edge();
    if (!rst_n) begin
      took_reset = 1'b1;
      if (!any_reset)
        judged = 1'b1;
      any_reset = 1'b1;
      reads_in_flight = '0;
    end else begin
      took_reset          = 1'b0;
      took_col_data       = col_in_data;
      took_col_valid      = col_in_valid;
      took_col_center     = col_in_center;
      took_col_pass_first = col_in_pass_first;
      took_col_pass       = col_in_pass;
      took_chain_score    = chain_in_score;
      took_chain_tnum     = chain_in_tnum;
      took_chain_valid    = chain_in_valid;
      took_chain_first    = chain_in_first;
      took_chain_last     = chain_in_last;
      took_chain_end      = chain_in_end;
      took_chain_slot     = chain_in_slot;
      reads_in_flight     = {reads_in_flight[2:0], cfg_sel & ~cfg_write};
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  // Inputs of one cycle, held until the next entry
  task automatic drive(input logic [127:0] op);
    test_mode         = 1'b0;
    rst_n             = op[123];
    col_in_valid      = op[122];
    col_in_center     = op[121];
    col_in_pass_first = op[120];
    col_in_pass       = op[119:118];
    col_in_data       = op[117:62];
    chain_in_valid    = op[61];
    chain_in_first    = op[60];
    chain_in_last     = op[59];
    chain_in_end      = op[58];
    chain_in_slot     = op[57:56];
    chain_in_score    = op[55:40];
    chain_in_tnum     = op[39:33];
    cfg_sel           = op[32];
    cfg_write         = op[31];
    cfg_addr          = op[30:25];
  endtask

  // A reset in test mode, between the last rising edge and the next, while
  // clk is low: the interface's reset with test_mode high at the block
  task automatic pulse_reset();
    col_in_valid   = 1'b0;
    col_in_center  = 1'b0;
    chain_in_valid = 1'b0;
    cfg_sel        = 1'b0;
    #(period_ns / 16.0) test_mode = 1'b1;
    #(period_ns / 16.0) rst_n = 1'b0;
    #(period_ns / 32.0);
    if (judged || any_reset)
      check_zero("during a reset in test mode");
    judged = 1'b1;
    any_reset = 1'b1;
    #(period_ns / 32.0) rst_n = 1'b1;
    #(period_ns / 32.0);
    check_zero("after a reset in test mode, before the next edge");
    #(period_ns / 32.0) test_mode = 1'b0;
    took_reset = 1'b1;
    reads_in_flight = '0;
    rules_reset();
    pulses_seen++;
  endtask

  // Deliberately broken drivers, one for each rule, for the rule checks'
  // own test
  int unsigned breaks_done = 0;

  task automatic break_driver(input logic [127:0] op);
    if (breaks_done != 0 || break_rule == "")
      return;
    case (break_rule)
      "reset":     if (!op[123]) begin col_in_valid = 1'b1; breaks_done++; end
      "test_mode": if (op[123] && edge_count > 20) begin test_mode = 1'b1; breaks_done++; end
      "center":    if (op[123] && !op[122] && edge_count > 20) begin col_in_center = 1'b1; breaks_done++; end
      "chain":     if (op[123] && !op[61] && edge_count > 20 && center_history == '0) begin
                     chain_in_valid = 1'b1; breaks_done++;
                   end
      "access":    if (op[123] && op[122] && edge_count > 40) begin cfg_sel = 1'b1; breaks_done++; end
      "pass":      if (op[123] && op[122] && op[120]) begin col_in_pass = op[119:118] + 2'd1; breaks_done++; end
      "window":    if (op[123] && op[122] && op[121] && valid_since_reset >= 6 && edge_count > 20) begin
                     // a reset in test mode just before a center
                     pulse_reset();
                     drive(op);
                     breaks_done++;
                   end
      default: begin
        $display("BENCH FAIL: no broken driver %s", break_rule);
        $finish;
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("%s: %0d cycles, %0d chain words, %0d read responses, %0d resets in test mode; %0d of %0d chain results and %0d of %0d read data used",
             test_name, edge_count, chain_words, reads_seen, pulses_seen,
             chain_next, chain_count, read_next, read_count);
    if (chain_next != chain_count)
      fail($sformatf("%0d expected chain results never came", chain_count - chain_next));
    if (read_next != read_count)
      fail($sformatf("%0d expected read responses never came", read_count - read_next));
    if (break_rule != "" && breaks_done == 0)
      fail($sformatf("the driver found no place to break rule %s", break_rule));
    if (rule_errors != 0)
      $display("BENCH FAIL: %0d input rule checks failed", rule_errors);
    else if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
    forever
      @(negedge clk);
  endtask

  // Watchdog: a run that passes its cycle bound stops and fails
  always @(posedge clk) begin
    if (edge_count > cycle_limit) begin
      $display("watchdog: %0d cycles passed", edge_count);
      fail("watchdog");
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    logic [127:0] op;
    int           pc;
    int           repeats;
    bit           was_reset;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    case_dir = "tests/cases/part";
    void'($value$plusargs("cases=%s", case_dir));
    break_rule = "";
    void'($value$plusargs("break=%s", break_rule));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {OP_END, 124'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = {EXPECT_END, 76'd0};
    $readmemh({case_dir, "/", test_name, ".stim.hex"}, stim);
    $readmemh({case_dir, "/", test_name, ".expect.hex"}, expected);
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expected[i][79:76] == EXPECT_END)
        break;
      else if (expected[i][79:76] == EXPECT_CHAIN)
        chain_want[chain_count++] = expected[i][22:0];
      else if (expected[i][79:76] == EXPECT_READ)
        read_want[read_count++] = expected[i][63:0];
      else begin
        $display("BENCH FAIL: expected entry %0d of unknown kind %h", i, expected[i][79:76]);
        $finish;
      end
    end

    // Entries up to the first cycle apply before the first rising edge;
    // later ones after each falling edge, once the outputs are checked.
    pc = 0;
    repeats = 0;
    forever begin
      op = stim[pc];
      pc++;
      case (op[127:124])
        OP_WDATA: cfg_wdata = op[63:0];
        OP_PULSE: pulse_reset();
        OP_END:   finish_run();
        OP_CYCLE: begin
          repeats = int'(op[15:0]);
          for (int r = 0; r <= repeats; r++) begin
            was_reset = !rst_n;
            drive(op);
            break_driver(op);
            // The outputs stay 0 from the release to the next rising edge
            if (was_reset && rst_n && judged) begin
              #(period_ns / 4.0);
              check_zero("after a reset, before the next edge");
            end
            @(negedge clk);
            if (judged)
              check_outputs();
            if (!rst_n)
              resets_seen++;
          end
        end
        default: begin
          $display("BENCH FAIL: stimulus entry %0d of unknown kind %h", pc - 1, op[127:124]);
          $finish;
        end
      endcase
      if (pc >= STIM_DEPTH) begin
        $display("BENCH FAIL: stimulus without an end");
        $finish;
      end
    end
  end

endmodule
