// ============================================================================
// trg_tb.sv : self-checking testbench of the trigger block
// ============================================================================

`timescale 1ns/1ps

module trg_tb;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam int FRAME_WORDS  = 242;
  localparam int IMAGES       = 64;
  localparam int STIM_DEPTH   = 2048;
  localparam int EXPECT_DEPTH = 1024;
  localparam int PACKET_DEPTH = 4096;
  localparam int RECORDS      = 512;
  localparam int MAX_ERRORS   = 20;

  localparam logic [7:0] OP_WORD  = 8'h01;
  localparam logic [7:0] OP_BLOCK = 8'h02;
  localparam logic [7:0] OP_FRAME = 8'h03;
  localparam logic [7:0] OP_IDLE  = 8'h04;
  localparam logic [7:0] OP_GAP   = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_LIMIT = 8'h0E;
  localparam logic [7:0] OP_END   = 8'h0F;

  localparam int HOLD_LIMIT = 6000;
  localparam int WAIT_LIMIT = 8000;

  logic [31:0] frames  [IMAGES * FRAME_WORDS];
  logic [35:0] packets [PACKET_DEPTH];
  logic [63:0] stim    [STIM_DEPTH];
  logic [75:0] expected[EXPECT_DEPTH];

  string test_name;
  string case_dir;
  int    seed;

  // --------------------------------------------------------------------------
  // Clock, reset and design
  // --------------------------------------------------------------------------

  real period_ns = 7.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_first = 1'b0;
  logic        pix_last = 1'b0;
  logic [31:0] pix_data = '0;
  logic        pix_busy;
  logic        cand_valid;
  logic        cand_first;
  logic        cand_last;
  logic [63:0] cand_data;
  logic [7:0]  scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  trg_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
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
  // Edge capture
  // --------------------------------------------------------------------------

  // Ports are captured at the rising edge, as the receiver and readout see
  // them, and judged at the following falling edge.
  int unsigned edge_count = 0;
  int unsigned low_edges = 0;
  int unsigned low_edges_before = 0;
  logic        accepted = 1'b0;
  logic        held = 1'b0;
  logic        seen_valid = 1'b0;
  logic        seen_first = 1'b0;
  logic        seen_last = 1'b0;
  logic [63:0] seen_data = '0;
  logic        seen_busy = 1'b0;
  int unsigned cycle_limit = 32'd2_000_000;

  always @(posedge clk) begin
    edge_count       <= edge_count + 1;
    low_edges_before <= low_edges;
    low_edges        <= rst_n ? 0 : low_edges + 1;
    accepted         <= pix_valid && !pix_busy;
    held             <= pix_valid && pix_busy;
    seen_valid       <= cand_valid;
    seen_first       <= cand_first;
    seen_last        <= cand_last;
    seen_data        <= cand_data;
    seen_busy        <= pix_busy;
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  int errors = 0;
  bit judged = 1'b0;
  bit quiet = 1'b0;
  int expected_count = 0;
  int expected_next = 1;
  int epoch = 0;
  int records_done = 0;
  int record_words = 0;
  int record_index = 0;
  int cuts[4] = '{0, 0, 0, 0};
  int unsigned last_word_edge[RECORDS];
  bit          measured[RECORDS];
  int unsigned worst_latency = 0;
  int unsigned latency_seen = 0;
  int unsigned frame_last_first = 0;
  int unsigned frame_last_latest = 0;
  int          frame_records = 0;
  int          counts_checked = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("check failed at edge %0d: %s", edge_count, text);
  endfunction

  function automatic string show(logic first, logic last, logic [63:0] data);
    return $sformatf("first %0b last %0b data %016h", first, last, data);
  endfunction

  // Count field of frame record word 0
  function automatic void check_count(logic [63:0] head);
    logic [8:0] seen_count;
    logic [8:0] want_count;
    logic [2:0] listed;

    seen_count = seen_data[24:16];
    want_count = head[24:16];
    listed = seen_data[58:56];
    counts_checked++;
    if (seen_count !== want_count)
      fail($sformatf("record %0d (frame %04h): %0d centers above threshold expected, %0d seen",
                     record_index, head[15:0], want_count, seen_count));
    if (seen_data[59] !== 1'b0 || seen_data[55:25] !== '0)
      fail($sformatf("record %0d (frame %04h): word 0 bits 59 and 55-25 not zero, seen %016h",
                     record_index, head[15:0], seen_data));
    if (listed !== (seen_count < 4 ? seen_count[2:0] : 3'd4))
      fail($sformatf("record %0d (frame %04h): %0d candidates listed against %0d centers above threshold",
                     record_index, head[15:0], listed, seen_count));
  endfunction

  function automatic void monitor();
    logic [75:0] entry;

    if (low_edges_before >= 3) begin
      judged = 1'b1;
      quiet = 1'b1;
      if (seen_busy !== 1'b1)
        fail("pix_busy not high in reset");
      if (seen_valid !== 1'b0)
        fail("cand_valid not low in reset");
    end
    if (!judged)
      return;

    if (seen_busy !== 1'b0 && seen_busy !== 1'b1)
      fail("pix_busy unknown");
    if (seen_valid !== 1'b0 && seen_valid !== 1'b1) begin
      fail("cand_valid unknown");
      return;
    end
    if (seen_valid === 1'b0) begin
      if (quiet && seen_data !== '0)
        fail($sformatf("cand_data %016h between reset and the first record", seen_data));
      return;
    end
    quiet = 1'b0;
    if (expected_next > expected_count) begin
      fail($sformatf("unexpected word, %s", show(seen_first, seen_last, seen_data)));
      return;
    end

    entry = expected[expected_next];
    if (seen_first !== entry[65] || seen_last !== entry[64] || seen_data !== entry[63:0])
      fail($sformatf("record %0d word %0d: expected %s, seen %s", record_index, record_words,
                     show(entry[65], entry[64], entry[63:0]),
                     show(seen_first, seen_last, seen_data)));
    if (record_words == 0 && entry[65] && entry[63:60] == 4'd1)
      check_count(entry[63:0]);
    expected_next++;
    record_words++;
    if (entry[64]) begin
      if (measured[record_index]) begin
        latency_seen = edge_count - last_word_edge[record_index];
        if (latency_seen > worst_latency)
          worst_latency = latency_seen;
        $display("record %0d: %0d cycles from the last input word", record_index, latency_seen);
      end
      if (expected[expected_next - record_words][63:60] == 4'd1) begin
        if (frame_records == 0)
          frame_last_first = edge_count;
        frame_last_latest = edge_count;
        frame_records++;
      end
      cuts[3]++;
      record_words = 0;
      record_index++;
      records_done++;
    end
  endfunction

  // Records of packets sent before a reset may be cut or missing.
  function automatic void flush();
    logic [75:0] entry;
    while (expected_next <= expected_count) begin
      entry = expected[expected_next];
      if (int'(entry[75:68]) >= epoch)
        break;
      expected_next++;
      if (entry[64]) begin
        cuts[record_words]++;
        record_words = 0;
        record_index++;
        records_done++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  int gap_percent = 0;
  int gap_longest = 1;
  bit idle_armed = 1'b0;
  int idle_required = 0;
  int config_holds = 0;
  int header_holds = 0;
  int unsigned frame_last_edge = 0;
  int unsigned record_latency = 0;

  task automatic step();
    @(negedge clk);
    monitor();
    if (edge_count > cycle_limit) begin
      $display("watchdog: %0d cycles passed", edge_count);
      finish_run();
    end
  endtask

  task automatic present_idle();
    pix_valid = 1'b0;
    pix_first = 1'($urandom);
    pix_last  = 1'($urandom);
    pix_data  = $urandom;
  endtask

  task automatic send(input logic first, input logic last, input logic [31:0] data,
                      input bit arm, input int required);
    int waited;

    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      present_idle();
      repeat ($urandom_range(gap_longest, 1))
        step();
    end

    pix_valid = 1'b1;
    pix_first = first;
    pix_last  = last;
    pix_data  = data;
    waited = 0;
    do begin
      step();
      if (held) begin
        waited++;
        if (idle_armed)
          config_holds++;
        else if (first && data[31:28] == 4'd1)
          header_holds++;
      end
      if (waited > HOLD_LIMIT) begin
        $display("watchdog: a word was held for %0d cycles", waited);
        finish_run();
      end
    end while (!accepted);
    present_idle();

    if (idle_armed && records_done < idle_required)
      fail($sformatf("word %08h taken while %0d records ahead of its packet were unsent",
                     data, idle_required - records_done));
    idle_armed = arm;
    idle_required = required;
  endtask

  task automatic wait_records(input int count);
    int waited;
    waited = 0;
    present_idle();
    while (records_done < count) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("watchdog: waited %0d cycles for record %0d", waited, records_done);
        finish_run();
      end
    end
  endtask

  task automatic send_frame(input logic [63:0] op);
    int image;
    int flags;
    int record;
    int length;
    logic [15:0] number;
    logic last;

    image  = int'(op[55:48]);
    flags  = int'(op[47:44]);
    record = int'(op[43:32]);
    length = int'(op[31:16]);
    number = op[15:0];
    for (int i = flags[3] ? 1 : 0; i < length; i++) begin
      if (flags[1])
        last = (i == length - 1);
      else
        last = !flags[0] && (i == FRAME_WORDS);
      if (i == 0)
        send(1'b1, last, {4'h1, 12'h000, number}, 1'b0, 0);
      else
        send(1'b0, last, frames[image * FRAME_WORDS + i - 1], 1'b0, 0);
    end
    frame_last_edge = edge_count;
    if (flags[2]) begin
      measured[record] = 1'b1;
      last_word_edge[record] = edge_count;
    end
  endtask

  task automatic send_block(input logic [63:0] op);
    int offset;
    int count;
    logic [35:0] word;
    offset = int'(op[15:0]);
    count  = int'(op[31:16]);
    for (int i = 0; i < count; i++) begin
      word = packets[offset + i];
      send(word[33], word[32], word[31:0],
           op[34] && word[33] && (word[31:28] == 4'd2 || word[31:28] == 4'd3),
           int'(op[55:40]));
    end
  endtask

  task automatic apply_reset(input logic [63:0] op);
    int unsigned target;
    present_idle();
    if (op[36]) begin
      target = frame_last_edge + record_latency + int'($signed(op[31:16]));
      while (edge_count < target)
        step();
    end else begin
      repeat (int'(op[31:16]))
        step();
    end
    if (op[47:40] != 0)
      repeat ($urandom_range(int'(op[47:40]), 0))
        step();

    // With test_mode high the internal reset follows rst_n, so this reset
    // acts and ends between two rising edges, while clk is low.
    if (op[37]) begin
      #(period_ns / 16.0) test_mode = 1'b1;
      #(period_ns / 16.0) rst_n = 1'b0;
      #(period_ns / 16.0) rst_n = 1'b1;
      #(period_ns / 16.0) test_mode = 1'b0;
      quiet = 1'b1;
    end else begin
      rst_n = 1'b0;
      repeat (int'(op[15:0]))
        step();
      rst_n = 1'b1;
    end
    epoch++;
    flush();
    idle_armed = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  bit want_frame_figure = 1'b0;
  bit want_latency_figure = 1'b0;

  task automatic finish_run();
    if (want_frame_figure) begin
      if (frame_records < 2)
        fail("fewer than two frame records for the frame interval");
      else
        $display("FIGURE frame_cycles %0d",
                 (frame_last_latest - frame_last_first + (frame_records - 1) / 2)
                 / (frame_records - 1));
    end
    if (want_latency_figure)
      $display("FIGURE latency_cycles %0d", worst_latency);
    $display("%s: %0d of %0d expected words, %0d records, %0d counts, cuts %0d/%0d/%0d, holds %0d/%0d, %0d cycles",
             test_name, expected_next - 1, expected_count, records_done, counts_checked,
             cuts[0], cuts[1], cuts[2], config_holds, header_holds, edge_count);
    if (errors == 0 && expected_next > expected_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;

    // The simulator stops at the end of the time step, so hold the caller.
    forever
      @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    logic [63:0] op;
    logic [7:0]  code;
    int          pc;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    $readmemh({case_dir, "/frames.hex"}, frames);
    $readmemh({case_dir, "/packets.hex"}, packets);
    $readmemh({case_dir, "/", test_name, ".stim.hex"}, stim);
    $readmemh({case_dir, "/", test_name, ".expect.hex"}, expected);
    expected_count = int'(expected[0][31:0]);

    rst_n = 1'b0;
    repeat (5)
      step();
    rst_n = 1'b1;

    pc = 0;
    forever begin
      op = stim[pc];
      code = op[63:56];
      pc++;
      case (code)
        OP_LIMIT: cycle_limit = op[31:0];
        OP_WORD:  send(op[33], op[32], op[31:0], op[34], int'(op[55:40]));
        OP_BLOCK: send_block(op);
        OP_FRAME: send_frame(op);
        OP_GAP: begin
          gap_percent = int'(op[7:0]);
          gap_longest = int'(op[15:8]);
        end
        OP_IDLE: begin
          wait_records(int'(op[55:40]));
          repeat (int'(op[31:0]))
            step();
          if (latency_seen != 0)
            record_latency = latency_seen;
        end
        OP_RESET: apply_reset(op);
        OP_END: begin
          want_frame_figure   = op[0];
          want_latency_figure = op[1];
          wait_records(int'(op[55:40]));
          repeat (64)
            step();
          if (op[2] && (cuts[0] == 0 || cuts[1] == 0 || cuts[2] == 0))
            fail($sformatf("reset did not cut records at every word (%0d/%0d/%0d)",
                           cuts[0], cuts[1], cuts[2]));
          if (op[3] && (config_holds == 0 || header_holds == 0))
            fail("busy never held a configuration word and a frame header");
          finish_run();
        end
        default: begin
          fail($sformatf("unknown operation %016h at %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
