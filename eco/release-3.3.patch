Release 3.3: a write budget for the single-port frame store, so that its
latency and frame interval stay within the specification's limits for
every input. Applied over the sources with the release 2.1, 2.3 and 3.1
patches.

Every group write of the frame store holds one column read of the frame
being scored. An aborted frame frees its slot, so the slot rule alone
does not bound the writes that arrive during one frame's scoring. col_gen
counts the columns held since the engine started the frame being scored,
and once 210 have been held, the writes of three frames, in_rx raises
pix_busy until that frame's scoring ends. Committed frames alone hold at
most 143 columns of one scoring before the store is full, so the budget
changes no cycle of any input without aborted frames.

The bench takes the specification's latency and interval limits as
plusargs and holds every whole frame's record to them, and the writer
run gains a case of frames cut by the next header while frames are
scored. Its case files are written again by the generator.

--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1198,7 +1198,32 @@
     run.stored(6, 0xC062)
 
 
-WRITER_CASES = (first_columns, last_column, register_behind, aborts, reset_cut, test_resets)
+def cut_while_scored(run):
+    """Frame packets cut by the next header at the full input rate while
+    frames are scored: after a frame that finds the engine idle, seven cut
+    frames and a read, then four frames back to back and fourteen cut
+    frames. Their writes would hold the scored frames past the latency and
+    interval limits, which the bench is given as plusargs."""
+    run.section("frames cut by the next header while frames are scored")
+    run.idle()
+    run.register(REG_THRESHOLD, 1500)
+    errors = run.block.errors
+    run.stored(3, 0xD000)
+    for n in range(7):
+        run.frame(n, 0xD010 + n, length=PACKET_WORDS - 1, flags=FRAME_NO_LAST)
+    run.read(SPACE_REGISTERS, REG_ERRORS)
+    assert run.block.errors == errors + 7
+    run.idle()
+    for n in range(4):
+        run.stored((6 + n) % 8, 0xD100 + n)
+    for n in range(14):
+        run.frame(n % 8, 0xD110 + n, length=PACKET_WORDS - 1, flags=FRAME_NO_LAST)
+    run.read(SPACE_REGISTERS, REG_ERRORS)
+    assert run.block.errors == errors + 21
+
+
+WRITER_CASES = (first_columns, last_column, register_behind, aborts, reset_cut, test_resets,
+                cut_while_scored)
 
 
 def writer(shared):
--- a/rtl/col_gen.sv
+++ b/rtl/col_gen.sv
@@ -17,6 +17,7 @@
 
   // Frame store writes, which hold the reads
   input  logic                  read_wait,
+  output logic                  write_hold,
 
   // Frame store reads
   output logic                  read_valid,
@@ -40,7 +41,8 @@
   output logic [1:0]            chain_slot
 );
 
-  localparam int READ_STAGES = 4;
+  localparam int READ_STAGES  = 4;
+  localparam int WRITE_BUDGET = 210;
 
   typedef struct packed {
     logic       valid;
@@ -72,6 +74,7 @@
   logic         last_column;
   logic         start;
   logic         reading;
+  logic [8:0]   held_columns;
 
   // Column stages
   marks_t       marks [READ_STAGES];
@@ -134,6 +137,22 @@
     end
   end
 
+  // Write budget
+  // Frames that are later aborted free their slot, so the slot rule alone
+  // does not bound the writes into one frame's scoring. Input is held once
+  // the writes of this scoring have held WRITE_BUDGET columns.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_columns <= 9'd0;
+    end else if (start) begin
+      held_columns <= 9'd0;
+    end else if (running & read_wait & (held_columns != 9'h1ff)) begin
+      held_columns <= held_columns + 9'd1;
+    end
+  end
+
+  assign write_hold = running & (held_columns >= 9'(WRITE_BUDGET));
+
   // Weights are reloaded after every template access and after reset
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/in_rx.sv
+++ b/rtl/in_rx.sv
@@ -20,6 +20,7 @@
   input  logic        engine_idle,
   input  logic        config_idle,
   input  logic        slot_free,
+  input  logic        write_hold,
 
   // Pixel words
   output logic        word_valid,
@@ -161,7 +162,7 @@
       state      <= state_next;
       slots_used <= slots_used_next;
       pix_busy   <= (state_next == WAIT_WRITE) | (state_next == WAIT_READ) |
-                    ((state_next == IDLE) & (slots_used_next == 2'd3));
+                    ((state_next == IDLE) & (slots_used_next == 2'd3)) | write_hold;
       if (frame_done) begin
         write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
       end
--- a/rtl/trg_top.sv
+++ b/rtl/trg_top.sv
@@ -67,6 +67,7 @@
   logic [3:0]            read_top;
   logic [111:0]          column_pixels;
   logic                  read_wait;
+  logic                  write_hold;
   logic                  slot_free;
   logic                  engine_idle;
   logic [15:0]           record_number;
@@ -142,6 +143,7 @@
     .engine_idle     (engine_idle),
     .config_idle     (config_idle),
     .slot_free       (slot_free),
+    .write_hold      (write_hold),
     .word_valid      (word_valid),
     .word_index      (word_index),
     .word_row        (word_row),
@@ -215,6 +217,7 @@
     .scale           (scale),
     .slot_free       (slot_free),
     .read_wait       (read_wait),
+    .write_hold      (write_hold),
     .read_valid      (read_valid),
     .read_slot       (read_slot),
     .read_column     (read_column),
--- a/tb/trg_tb.sv
+++ b/tb/trg_tb.sv
@@ -141,6 +141,16 @@
   int          sequence_wraps = 0;
   int          sequence_restarts = 0;
 
+  // Limits of the specification, off at 0
+  int unsigned latency_limit = 0;
+  int unsigned interval_limit = 0;
+  bit          latency_held[RECORDS];
+  bit          interval_held[RECORDS];
+  int          latency_checks = 0;
+  int          interval_checks = 0;
+  int unsigned worst_held_latency = 0;
+  int unsigned worst_held_interval = 0;
+
   function automatic void fail(string text);
     errors++;
     if (errors <= MAX_ERRORS)
@@ -200,6 +210,35 @@
                      record_index, head[59:56], head[15:0], seen_data));
   endfunction
 
+  // A frame that found the engine idle at its last word is held to the
+  // latency limit, and one queued behind a frame record to the interval
+  // limit from that record's cand_last.
+  function automatic void check_limits(logic [63:0] head);
+    int unsigned figure;
+
+    if (latency_held[record_index]) begin
+      figure = edge_count - last_word_edge[record_index];
+      latency_checks++;
+      if (figure > worst_held_latency)
+        worst_held_latency = figure;
+      if (!measured[record_index])
+        $display("record %0d: %0d cycles from the last input word", record_index, figure);
+      if (figure > latency_limit)
+        fail($sformatf("record %0d (frame %04h): %0d cycles from the last input word, over the limit of %0d",
+                       record_index, head[15:0], figure, latency_limit));
+    end
+    if (interval_held[record_index] && frame_records > 0) begin
+      figure = edge_count - frame_last_latest;
+      interval_checks++;
+      if (figure > worst_held_interval)
+        worst_held_interval = figure;
+      $display("record %0d: %0d cycles from the frame record ahead", record_index, figure);
+      if (figure > interval_limit)
+        fail($sformatf("record %0d (frame %04h): %0d cycles from the frame record ahead, over the limit of %0d",
+                       record_index, head[15:0], figure, interval_limit));
+    end
+  endfunction
+
   function automatic void monitor();
     logic [75:0] entry;
 
@@ -252,6 +291,7 @@
         $display("record %0d: %0d cycles from the last input word", record_index, latency_seen);
       end
       if (expected[expected_next - record_words][63:60] == 4'd1) begin
+        check_limits(expected[expected_next - record_words][63:0]);
         if (frame_records == 0)
           frame_last_first = edge_count;
         frame_last_latest = edge_count;
@@ -390,6 +430,14 @@
       measured[record] = 1'b1;
       last_word_edge[record] = edge_count;
     end
+    if (last && !flags[3] && length == FRAME_WORDS + 1) begin
+      if (records_done >= record && latency_limit != 0) begin
+        latency_held[record] = 1'b1;
+        last_word_edge[record] = edge_count;
+      end
+      if (records_done < record && interval_limit != 0)
+        interval_held[record] = 1'b1;
+    end
   endtask
 
   task automatic send_block(input logic [63:0] op);
@@ -460,6 +508,18 @@
     end
     if (want_latency_figure)
       $display("FIGURE latency_cycles %0d", worst_latency);
+    if (latency_limit != 0) begin
+      $display("latency limit %0d: %0d records held, worst %0d cycles",
+               latency_limit, latency_checks, worst_held_latency);
+      if (latency_checks == 0)
+        fail("no frame record held to the latency limit");
+    end
+    if (interval_limit != 0) begin
+      $display("interval limit %0d: %0d records held, worst %0d cycles",
+               interval_limit, interval_checks, worst_held_interval);
+      if (interval_checks == 0)
+        fail("no frame record held to the interval limit");
+    end
     $display("%s: %0d of %0d expected words, %0d records, %0d counts, cuts %0d/%0d/%0d, holds %0d/%0d, sequence wraps %0d restarts %0d, %0d cycles",
              test_name, expected_next - 1, expected_count, records_done, counts_checked,
              cuts[0], cuts[1], cuts[2], config_holds, header_holds,
@@ -490,6 +550,8 @@
     end
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("latency_limit=%d", latency_limit));
+    void'($value$plusargs("interval_limit=%d", interval_limit));
     void'($urandom(seed));
 
     case_dir = "tests/cases";
--- a/tests/cases/writer.expect.hex
+++ b/tests/cases/writer.expect.hex
@@ -1,6 +1,6 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
-0000000000000000041
+0000000000000000054
 002140000000021c000
 000b430000fb3b0000f
 001bb80000fbb00000f
@@ -66,3 +66,22 @@
 07214000000009ac062
 070b5b41e97b5301ee4
 071bd301deabcb01df3
+072140000000289d000
+070dd30294ce53029b5
+071e5b0288bed302893
+0722000000000000002
+0710000000000000007
+07214000000049ad100
+070b5b41e97b5301ee4
+071bd301deabcb01df3
+07214000000064ad101
+070d2b01069d2301136
+071d1b00f98da301010
+072140000000840d102
+070cb3c2107c3b021c9
+071cbb01f42c3342045
+072140000000a50d103
+070c2b0178bcab017ef
+071cb3016a9c330176f
+0722000000000000002
+0710000000000000015
--- a/tests/cases/writer.stim.hex
+++ b/tests/cases/writer.stim.hex
@@ -7,7 +7,8 @@
 // record 11 on: frames cut by malformed packets with a group half gathered
 // record 14 on: a frame cut by reset with a group half gathered
 // record 15 on: resets in test mode between gathering and writing
-0e0000000001949c
+// record 22 on: frames cut by the next header while frames are scored
+0e0000000002a3b8
 0200000402000000
 0200000401200200
 0100000620000001
@@ -93,4 +94,36 @@
 0100150620000000
 01001501000005dc
 0306001500f3c062
-0f00160000000000
+0400160000000018
+0100160620000000
+01001601000005dc
+0303001600f3d000
+0300101700f2d010
+0301101700f2d011
+0302101700f2d012
+0303101700f2d013
+0304101700f2d014
+0305101700f2d015
+0306101700f2d016
+0100170730000002
+0400180000000018
+0306001800f3d100
+0307001900f3d101
+0300001a00f3d102
+0301001b00f3d103
+0300101c00f2d110
+0301101c00f2d111
+0302101c00f2d112
+0303101c00f2d113
+0304101c00f2d114
+0305101c00f2d115
+0306101c00f2d116
+0307101c00f2d117
+0300101c00f2d118
+0301101c00f2d119
+0302101c00f2d11a
+0303101c00f2d11b
+0304101c00f2d11c
+0305101c00f2d11d
+01001c0730000002
+0f001d0000000000
