diff --git a/model/make_cases.py b/model/make_cases.py
index a3b7735..ad90867 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,9 +15,10 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from trg_model import (  # noqa: E402
     Block, Template, FRAME_SIDE, FRAME_WORDS, PACKET_WORDS, KIND_FRAME,
     KIND_WRITE, KIND_READ, SPACE_REGISTERS, SPACE_CORRECTION, SPACE_TEMPLATE,
-    REG_THRESHOLD, REG_SCALE, REG_ERRORS, NEIGHBORHOOD, center_position,
-    correct, ellipse_weight, image_words, reference_parameters,
-    reference_place, reference_set, scale_pixel, word_pixels,
+    REG_THRESHOLD, REG_SCALE, REG_ERRORS, REG_REVISION, SEQUENCE_MODULUS,
+    NEIGHBORHOOD, center_position, correct, ellipse_weight, image_words,
+    reference_parameters, reference_place, reference_set, scale_pixel,
+    word_pixels,
 )
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -52,6 +53,7 @@ END_FRAME_FIGURE = 1
 END_LATENCY_FIGURE = 2
 END_CUT_COVERAGE = 4
 END_HOLD_COVERAGE = 8
+END_SEQUENCE_COVERAGE = 16
 
 IDLE_GAP = 24
 FRAME_CYCLES_BOUND = 1700
@@ -448,18 +450,20 @@ def configuration(shared):
     run.register(REG_THRESHOLD, 0xABCD0000 | 1700)
     run.register(REG_SCALE + 0x0104, 0xFFFFFFF3)
     run.register(REG_ERRORS, 0x1234)
-    run.register(3, 0xFFFFFFFF)
+    run.register(REG_REVISION, 0xFFFFFFFF)
     for register in range(4):
         run.read(SPACE_REGISTERS, register)
     run.register(REG_SCALE, 2)
     run.write(SPACE_TEMPLATE + 1, 0x0068, 0xFEDCBA9876543210)
     run.write(SPACE_TEMPLATE + 3, 63, 0x8000000000000001)
     run.write(SPACE_CORRECTION, 0x1F05, shared.correction[5] ^ 0x00010001)
+    run.register(0xFFFF, 0)
     run.read(SPACE_TEMPLATE + 1, 40)
     run.read(SPACE_TEMPLATE + 1, 0xFFA8)
     run.read(SPACE_TEMPLATE + 3, 63)
     run.read(SPACE_CORRECTION, 0x0305)
     run.read(SPACE_REGISTERS, 0x8006)
+    run.read(SPACE_REGISTERS, 0x4003)
     run.frame(0, 0x3000)
 
     # Template in pass 1, then in pass 0, each scored by the next frame
@@ -475,7 +479,7 @@ def configuration(shared):
     run.idle()
     run.reset()
     run.frame(4, 0x3003)
-    for register in range(3):
+    for register in range(4):
         run.read(SPACE_REGISTERS, register)
 
     # Straight after reset, configuration, read-back and a frame
@@ -714,6 +718,52 @@ def reset_run(shared):
     return run
 
 
+def sequence(shared):
+    run = Run("sequence", shared)
+    run.configure(scale=2, threshold=2000)
+    run.gap(10, 3)
+
+    # Two wraps of the number, with responses and aborted frames between records
+    reads = (REG_REVISION, REG_ERRORS, REG_THRESHOLD)
+    for n in range(44):
+        run.frame(n % 8, 0xB000 + n)
+        if n % 4 == 3:
+            run.read(SPACE_REGISTERS, reads[(n // 4) % 3])
+        if n in (15, 30):
+            run.frame((n + 3) % 8, 0xB0F0 + n, length=90, flags=FRAME_NO_LAST)
+    sent = len(run.block.frames)
+    assert sent >= 40 and sent // SEQUENCE_MODULUS >= 2
+    run.notes.append("%d frame records, then a reset that finds the number at %d"
+                     % (sent, run.block.sequence))
+
+    # Reset with two frames in flight, then the number starts again at 0
+    run.frame(2, 0xB040)
+    run.frame(5, 0xB041)
+    run.reset(random_delay=300)
+    run.register(REG_SCALE, 2)
+    run.register(REG_THRESHOLD, 2000)
+    for n in range(5):
+        run.frame(n, 0xB050 + n)
+    run.read(SPACE_REGISTERS, REG_REVISION)
+    run.frame(6, 0xB055)
+
+    # A committed frame cleared by reset before its record, once with the
+    # number at 6 and once after records 0 to 15. Either way the first
+    # record after the reset carries 0.
+    for count, stands in ((0, 6), (16, 0)):
+        for n in range(count):
+            run.frame(n % 8, 0xB060 + n)
+        run.idle()
+        assert run.block.sequence == stands
+        run.frame(count % 8, 0xB070 + count // 16)
+        run.reset(delay=200)
+        run.register(REG_SCALE, 2)
+        run.register(REG_THRESHOLD, 2000)
+    run.frame(3, 0xB072)
+    run.finish(END_SEQUENCE_COVERAGE)
+    return run
+
+
 def busy(shared):
     run = Run("busy", shared)
     run.configure(scale=2, threshold=1200)
@@ -948,7 +998,7 @@ def main():
     os.makedirs(CASES, exist_ok=True)
     shared = Shared()
     builders = (workload, latency, configuration, threshold, malformed,
-                reset_run, busy, ties, partitions, reference)
+                reset_run, sequence, busy, ties, partitions, reference)
     runs = [build(shared) for build in builders]
     for run in runs:
         run.write_files()
diff --git a/model/trg_model.py b/model/trg_model.py
index f80f784..76ed8fd 100644
--- a/model/trg_model.py
+++ b/model/trg_model.py
@@ -46,6 +46,10 @@ SPACE_TEMPLATE = 2
 REG_THRESHOLD = 0
 REG_SCALE = 1
 REG_ERRORS = 2
+REG_REVISION = 3
+
+REVISION = 0x0201
+SEQUENCE_MODULUS = 16
 
 
 def center_index(q, r):
@@ -217,11 +221,11 @@ def count_above(results, threshold):
     return sum(1 for s, _ in results if s > threshold)
 
 
-def frame_record(frame_number, candidates, above):
+def frame_record(frame_number, candidates, above, sequence):
     slots = list(candidates) + [None] * (4 - len(candidates))
     words = [candidate_word(c) for c in slots]
-    head = ((RECORD_FRAME << 60) | (len(candidates) << 56) | (above << 16)
-            | frame_number)
+    head = ((RECORD_FRAME << 60) | (len(candidates) << 56) | (sequence << 25)
+            | (above << 16) | frame_number)
     return [head, words[0] | (words[1] << 32), words[2] | (words[3] << 32)]
 
 
@@ -247,6 +251,7 @@ class Block:
         self.threshold = 0
         self.scale = 0
         self.errors = 0
+        self.sequence = 0
         self.packet = None
 
     def abort(self):
@@ -326,7 +331,7 @@ class Block:
 
     def read(self, space, address):
         if space == SPACE_REGISTERS:
-            return [self.threshold, self.scale, self.errors, 0][address & 3]
+            return [self.threshold, self.scale, self.errors, REVISION][address & 3]
         if space == SPACE_CORRECTION:
             value = self.correction[address & 0xFF]
         else:
@@ -365,7 +370,9 @@ class Block:
         self.frames.append({"number": number, "results": results,
                             "candidates": candidates, "above": above,
                             "scaled": scaled})
-        self.records.append(("frame", frame_record(number, candidates, above)))
+        record = frame_record(number, candidates, above, self.sequence)
+        self.records.append(("frame", record))
+        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
 
 
 def distinct_maps(templates):
diff --git a/rtl/cfg_ctrl.sv b/rtl/cfg_ctrl.sv
index 02a3671..29a2337 100644
--- a/rtl/cfg_ctrl.sv
+++ b/rtl/cfg_ctrl.sv
@@ -55,6 +55,9 @@ module cfg_ctrl (
   localparam logic [3:0] SPACE_REGISTERS = 4'd0;
   localparam logic [3:0] SPACE_TABLE     = 4'd1;
 
+  // Release 2.1, major number in bits 15-8
+  localparam logic [15:0] REVISION = 16'h0201;
+
   state_t      state;
   logic        register_access;
   logic        template_request;
@@ -118,7 +121,7 @@ module cfg_ctrl (
       2'd0:    register_data = {48'd0, threshold};
       2'd1:    register_data = {60'd0, scale};
       2'd2:    register_data = {48'd0, errors};
-      default: register_data = 64'd0;
+      default: register_data = {48'd0, REVISION};
     endcase
   end
 
diff --git a/rtl/out_fmt.sv b/rtl/out_fmt.sv
index 129288a..775f36d 100644
--- a/rtl/out_fmt.sv
+++ b/rtl/out_fmt.sv
@@ -45,6 +45,7 @@ module out_fmt (
   logic        emit;
   logic [63:0] word;
   logic        data_clk;
+  logic [3:0]  record_sequence;
 
   // Records go first, and a response waits for the record to finish
   assign record_start   = (state == IDLE) & record_ready;
@@ -56,7 +57,7 @@ module out_fmt (
 
   always_comb begin
     case (state)
-      RECORD_0: word = {4'd1, 1'b0, record_count, 31'd0, record_above, 16'd0};
+      RECORD_0: word = {4'd1, 1'b0, record_count, 27'd0, record_sequence, record_above, 16'd0};
       RECORD_1: word = record_candidates[63:0];
       RECORD_2: word = record_candidates[127:64];
       default:  word = 64'd0;
@@ -92,6 +93,15 @@ module out_fmt (
     end
   end
 
+  // Sequence number of frame records, modulo 16
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      record_sequence <= 4'd0;
+    end else if (state == RECORD_2) begin
+      record_sequence <= record_sequence + 4'd1;
+    end
+  end
+
   clk_gate u_data_gate (
     .clk       (clk),
     .enable    (emit),
diff --git a/tb/trg_tb.sv b/tb/trg_tb.sv
index 859221d..daee5f9 100644
--- a/tb/trg_tb.sv
+++ b/tb/trg_tb.sv
@@ -136,6 +136,10 @@ module trg_tb;
   int unsigned frame_last_latest = 0;
   int          frame_records = 0;
   int          counts_checked = 0;
+  logic [3:0]  sequence_next = 4'd0;
+  bit          restart_pending = 1'b0;
+  int          sequence_wraps = 0;
+  int          sequence_restarts = 0;
 
   function automatic void fail(string text);
     errors++;
@@ -160,14 +164,42 @@ module trg_tb;
     if (seen_count !== want_count)
       fail($sformatf("record %0d (frame %04h): %0d centers above threshold expected, %0d seen",
                      record_index, head[15:0], want_count, seen_count));
-    if (seen_data[59] !== 1'b0 || seen_data[55:25] !== '0)
-      fail($sformatf("record %0d (frame %04h): word 0 bits 59 and 55-25 not zero, seen %016h",
+    if (seen_data[59] !== 1'b0 || seen_data[55:29] !== '0)
+      fail($sformatf("record %0d (frame %04h): word 0 bits 59 and 55-29 not zero, seen %016h",
                      record_index, head[15:0], seen_data));
     if (listed !== (seen_count < 4 ? seen_count[2:0] : 3'd4))
       fail($sformatf("record %0d (frame %04h): %0d candidates listed against %0d centers above threshold",
                      record_index, head[15:0], listed, seen_count));
   endfunction
 
+  // Sequence field of frame record word 0
+  // The bench keeps its own count from reset, and both the case file and the
+  // port are held to it, so an error in the model shows as well.
+  function automatic void check_sequence(logic [63:0] head);
+    logic [3:0] seen_sequence;
+
+    seen_sequence = seen_data[28:25];
+    if (head[28:25] !== sequence_next)
+      fail($sformatf("record %0d (frame %04h): case file gives sequence number %0d, bench counts %0d",
+                     record_index, head[15:0], head[28:25], sequence_next));
+    if (seen_sequence !== sequence_next)
+      fail($sformatf("record %0d (frame %04h): sequence number %0d expected, %0d seen",
+                     record_index, head[15:0], sequence_next, seen_sequence));
+    if (restart_pending)
+      sequence_restarts++;
+    restart_pending = 1'b0;
+    if (sequence_next == 4'd15)
+      sequence_wraps++;
+    sequence_next++;
+  endfunction
+
+  // Zero fields of read response word 0
+  function automatic void check_response(logic [63:0] head);
+    if (seen_data[55:16] !== '0)
+      fail($sformatf("record %0d (response %h/%04h): word 0 bits 55-16 not zero, seen %016h",
+                     record_index, head[59:56], head[15:0], seen_data));
+  endfunction
+
   function automatic void monitor();
     logic [75:0] entry;
 
@@ -204,8 +236,12 @@ module trg_tb;
       fail($sformatf("record %0d word %0d: expected %s, seen %s", record_index, record_words,
                      show(entry[65], entry[64], entry[63:0]),
                      show(seen_first, seen_last, seen_data)));
-    if (record_words == 0 && entry[65] && entry[63:60] == 4'd1)
+    if (record_words == 0 && entry[65] && entry[63:60] == 4'd1) begin
       check_count(entry[63:0]);
+      check_sequence(entry[63:0]);
+    end
+    if (record_words == 0 && entry[65] && entry[63:60] == 4'd2)
+      check_response(entry[63:0]);
     expected_next++;
     record_words++;
     if (entry[64]) begin
@@ -402,6 +438,8 @@ module trg_tb;
     epoch++;
     flush();
     idle_armed = 1'b0;
+    restart_pending = restart_pending || sequence_next != 4'd0;
+    sequence_next = 4'd0;
   endtask
 
   // --------------------------------------------------------------------------
@@ -422,9 +460,10 @@ module trg_tb;
     end
     if (want_latency_figure)
       $display("FIGURE latency_cycles %0d", worst_latency);
-    $display("%s: %0d of %0d expected words, %0d records, %0d counts, cuts %0d/%0d/%0d, holds %0d/%0d, %0d cycles",
+    $display("%s: %0d of %0d expected words, %0d records, %0d counts, cuts %0d/%0d/%0d, holds %0d/%0d, sequence wraps %0d restarts %0d, %0d cycles",
              test_name, expected_next - 1, expected_count, records_done, counts_checked,
-             cuts[0], cuts[1], cuts[2], config_holds, header_holds, edge_count);
+             cuts[0], cuts[1], cuts[2], config_holds, header_holds,
+             sequence_wraps, sequence_restarts, edge_count);
     if (errors == 0 && expected_next > expected_count)
       $display("BENCH PASS");
     else
@@ -499,6 +538,9 @@ module trg_tb;
                            cuts[0], cuts[1], cuts[2]));
           if (op[3] && (config_holds == 0 || header_holds == 0))
             fail("busy never held a configuration word and a frame header");
+          if (op[4] && (sequence_wraps < 2 || sequence_restarts == 0))
+            fail($sformatf("sequence number wrapped %0d times and restarted %0d times after reset",
+                           sequence_wraps, sequence_restarts));
           finish_run();
         end
         default: begin
diff --git a/tests/cases/busy.expect.hex b/tests/cases/busy.expect.hex
index 46ed264..248f412 100644
--- a/tests/cases/busy.expect.hex
+++ b/tests/cases/busy.expect.hex
@@ -4,26 +4,26 @@
 0021400000000787000
 000b3b028bfb43028c9
 001acb0284bb33028a8
-0021400000000a67001
+0021400000002a67001
 000b5b41e97b5301ee4
 001bd301deabcb01df3
 0022300000000000003
 001000006ffffffffff
-0021400000000dc7002
+0021400000004dc7002
 000bc1b3d4dbc9b40a7
 001bd1b3c3cb51b3cae
-00214000000004a7010
+00214000000064a7010
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-0021400000000697011
+0021400000008697011
 000c2b0178bcab017ef
 001cb3016a9c330176f
-0021400000000427012
+002140000000a427012
 000953a166e9cb91751
 001a43a143e94b5152c
-0021400000000937013
+002140000000c937013
 000dd30294ce53029b5
 001e5b0288bed302893
-0021400000000557014
+002140000000e557014
 000cb3c2107c3b021c9
 001cbb01f42c3342045
diff --git a/tests/cases/config.expect.hex b/tests/cases/config.expect.hex
index d06194f..9ce4a9d 100644
--- a/tests/cases/config.expect.hex
+++ b/tests/cases/config.expect.hex
@@ -1,6 +1,6 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
-000000000000000004c
+0000000000000000050
 0022000000000000000
 0010000000000000708
 0022000000000000001
@@ -8,7 +8,7 @@
 0022000000000000002
 0010000000000000000
 0022000000000000003
-0010000000000000000
+0010000000000000201
 0022100000000000000
 001000000006a094023
 0022100000000000075
@@ -32,7 +32,7 @@
 0022000000000000002
 0010000000000000000
 0022000000000000003
-0010000000000000000
+0010000000000000201
 0022300000000000028
 001fedcba9876543210
 002230000000000ffa8
@@ -43,17 +43,19 @@
 001000000003c0a3e13
 0022000000000008006
 0010000000000000000
+0022000000000004003
+0010000000000000201
 00214000000003b3000
 000cb3c2107c3b021c9
 001cbb01f42c3342045
 002240000000000000a
 001b4b4aebfffffffff
-0021400000000923001
+0021400000002923001
 000d2ba2a18caba2a5d
 001d23a2949cb3a29ac
 0022400000000000005
 00100000d7fffffffff
-0021400000000603002
+0021400000004603002
 0009c3522419cb52313
 001a43521e19d3521f6
 0121400000001003003
@@ -65,6 +67,8 @@
 0110000000000000000
 0122000000000000002
 0110000000000000000
+0122000000000000003
+0110000000000000201
 022240000000000000a
 02100000e810691f81f
 0222400000000000005
@@ -74,6 +78,6 @@
 0221400000000523004
 020e2300043e9b00044
 021e1b0003eea300041
-022140000000100ffff
+022140000000300ffff
 020b4b02c31b5302c9b
 02199b02bb6bc302bda
diff --git a/tests/cases/config.stim.hex b/tests/cases/config.stim.hex
index 00e986d..d47f89f 100644
--- a/tests/cases/config.stim.hex
+++ b/tests/cases/config.stim.hex
@@ -1,5 +1,5 @@
 // Generated by model/make_cases.py from the reference model; do not edit
-0e0000000000885c
+0e0000000000886c
 0200000402000000
 0200000401200200
 0100000620000000
@@ -40,45 +40,49 @@
 0100000180000000
 0100000621001f05
 010000013c0a3e13
+010000062000ffff
+0100000100000000
 0100000733000028
 010000073300ffa8
 010000073500003f
 0100000731000305
 0100000730008006
-0300001500f33000
-010016062400000a
-01001600ffffffff
-01001601b4b4aebf
-010016073400000a
-0301001700f33001
-0100180624000005
-01001800ffffffff
-0100180100000d7f
-0100180734000005
-0302001900f33002
-04001a0000000018
+0100000730004003
+0300001600f33000
+010017062400000a
+01001700ffffffff
+01001701b4b4aebf
+010017073400000a
+0301001800f33001
+0100190624000005
+01001900ffffffff
+0100190100000d7f
+0100190734000005
+0302001a00f33002
+04001b0000000018
 0600000000000003
-0304001a00f33003
-01001b0730000000
-01001b0730000001
-01001b0730000002
-04001e0000000018
+0304001b00f33003
+01001c0730000000
+01001c0730000001
+01001c0730000002
+01001c0730000003
+0400200000000018
 0600000000000005
-01001b062400000a
-01001b000691f81f
-01001b0100000e81
-01001b0624000005
-01001b000546f92f
-01001b0100000d40
-01001b0620000001
-01001b010000000c
-01001b0620000000
-01001b010000000a
-01001b073400000a
-01001b0734000005
-01001b0730000001
-0305002100f33004
-0100220620000001
-0100220100000000
-0306002200f3ffff
-0f00230000000000
+01001c062400000a
+01001c000691f81f
+01001c0100000e81
+01001c0624000005
+01001c000546f92f
+01001c0100000d40
+01001c0620000001
+01001c010000000c
+01001c0620000000
+01001c010000000a
+01001c073400000a
+01001c0734000005
+01001c0730000001
+0305002300f33004
+0100240620000001
+0100240100000000
+0306002400f3ffff
+0f00250000000000
diff --git a/tests/cases/latency.expect.hex b/tests/cases/latency.expect.hex
index f1eed46..f32024e 100644
--- a/tests/cases/latency.expect.hex
+++ b/tests/cases/latency.expect.hex
@@ -4,9 +4,9 @@
 0021400000000890200
 000dd30294ce53029b5
 001e5b0288bed302893
-0021400000000400201
+0021400000002400201
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-00214000000009a0202
+00214000000049a0202
 000b5b41e97b5301ee4
 001bd301deabcb01df3
diff --git a/tests/cases/malformed.expect.hex b/tests/cases/malformed.expect.hex
index 3792673..d21e9c4 100644
--- a/tests/cases/malformed.expect.hex
+++ b/tests/cases/malformed.expect.hex
@@ -4,23 +4,23 @@
 0021400000000815001
 000b3b028bfb43028c9
 001acb0284bb33028a8
-0021400000000ac5003
+0021400000002ac5003
 000b5b41e97b5301ee4
 001bd301deabcb01df3
-00214000000004b500b
+00214000000044b500b
 000953a166e9cb91751
 001a43a143e94b5152c
-0021400000000535005
+0021400000006535005
 000cb3c2107c3b021c9
 001cbb01f42c3342045
 0022000000000000002
 0010000000000000004
-0021400000000715006
+0021400000008715006
 000c2b0178bcab017ef
 001cb3016a9c330176f
 0022000000000000002
 0010000000000000008
-00214000000004b5007
+002140000000a4b5007
 000953a166e9cb91751
 001a43a143e94b5152c
 0022500000000000002
@@ -29,14 +29,14 @@
 00100000000000003e8
 0022100000000000007
 0010000000028282b08
-002140000000053500c
+002140000000c53500c
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-00214000000004b500e
+002140000000e4b500e
 000953a166e9cb91751
 001a43a143e94b5152c
 0022000000000000002
 0010000000000000010
-00214000000009f5009
+00214000000109f5009
 000dd30294ce53029b5
 001e5b0288bed302893
diff --git a/tests/cases/partitions.expect.hex b/tests/cases/partitions.expect.hex
index c6b8e13..5965127 100644
--- a/tests/cases/partitions.expect.hex
+++ b/tests/cases/partitions.expect.hex
@@ -4,87 +4,87 @@
 0021400000000ec9000
 000e63c12529dba1252
 001913010c9d9b510e0
-0021400000000b39001
+0021400000002b39001
 000a23512bfe93912ca
 0019a3c1190a1b01257
-0021400000000b19002
+0021400000004b19002
 000a1b51211a9bc1270
 001a23a10fae930110c
-0021400000001009003
+0021400000007009003
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-0021400000001009004
+0021400000009009004
 000e23015f7e9b0160b
 001e1b0144aea30153c
-0021400000001009010
+002140000000b009010
 000ca801ce7d2801d69
 001d2001c5ccb001cc2
-0021400000001009011
+002140000000d009011
 000e5003a29ed003aea
 001ed803905e58039aa
-0021400000001009012
+002140000000f009012
 000b5002991bc802a38
 001bc002889b48028e0
-0021400000001009013
+0021400000011009013
 000d2800f5aca800fac
 001d1800ebad2000edd
-0021400000001009014
+0021400000013009014
 000cb00648cc3806978
 001cb80616ec300621c
-0021400000001009015
+0021400000015009015
 000a40030f79c80312d
 001a480302d9c0030e1
-0021400000001009016
+0021400000017009016
 000b300418ab38041f1
 001ac804100b400415d
-0021400000001009017
+0021400000019009017
 000e20037be9c003a2a
 0019b8037a0940037bb
-0021400000001009020
+002140000001b009020
 000cb353b01c3b53e2e
 001c3353a26cbb53a71
-0021400000001009021
+002140000001d009021
 000d2ca2a18caca2a5d
 001d24a2949cb4a29ac
-0021400000001009022
+002140000001f009022
 000d2da2a18cada2a5d
 001d25a2949cb5a29ac
 0021400000001009023
 0009c2522419ca52313
 001a42521e19d2521f6
-0021400000001009024
+0021400000003009024
 0009c7f22419cff2313
 001a47f21e19d7f21f6
-0021400000001009025
+0021400000005009025
 000ed005838e50058a1
 001e4805691e58057c6
-0021400000001009026
+0021400000007009026
 000ed245838e52458a1
 001e4a45691e5a457c6
-0021400000001009027
+0021400000009009027
 000b45b4c68b3db4d91
 001ac5b4b99b35b4c29
-0021400000001009028
+002140000000b009028
 000b4494c68b3c94d91
 001ac494b99b3494c29
-0021400000001009029
+002140000000d009029
 000e2362331e9b6233d
 001e1b62193ea3622c2
-002140000000100902a
+002140000000f00902a
 000e26e2331e9ee233d
 001e1ee2193ea6e22c2
-002140000000100902b
+002140000001100902b
 000bc113d4dbc9140a7
 001bd113c3cb5113cae
-002140000000100902c
+002140000001300902c
 000bc133d4dbc9340a7
 001bd133c3cb5133cae
-002140000000100902d
+002140000001500902d
 000d2ec1da0caec1ddf
 001cb6c1c0ed26c1d19
-002140000000100902e
+002140000001700902e
 000d2b81da0cab81ddf
 001cb381c0ed2381d19
-002140000000100902f
+002140000001900902f
 000cb473b01c3c73e2e
 001c3473a26cbc73a71
diff --git a/tests/cases/reference.expect.hex b/tests/cases/reference.expect.hex
index c161057..eb76eb1 100644
--- a/tests/cases/reference.expect.hex
+++ b/tests/cases/reference.expect.hex
@@ -4,93 +4,93 @@
 0021400000000fca000
 0009db01e2a91342035
 00189351b8fd9ba1c40
-0021400000000fea001
+0021400000002fea001
 0009db11d87913c1f73
 00189bb1ae9d9b61ba9
-002140000000072a002
+002140000000472a002
 0009db31c4791321e37
 00191b2193c90b2193c
-002140000000069a003
+002140000000669a003
 0009db91c4791371e37
 0019937193c8937193c
-0021400000000e2a004
+0021400000008e2a004
 0009dbe1a6391381c39
 00189bd1793d9bf18b4
-0021400000000f2a005
+002140000000af2a005
 0009dc31571914216e9
 001e64d12bfd9c81418
-0021400000000efa006
+002140000000cefa006
 0009dc11393914e14d0
 001e646111dd9c41258
-002140000000062a007
+002140000000e62a007
 0009dca1393914514eb
 001994511ee894511ee
-002140000000057a008
+002140000001057a008
 0009dcf1393914b14eb
 00198cb11ee89cb11ee
-0021400000000e0a009
+0021400000012e0a009
 0009dc011b5914912ed
 00189cc1045d9c71098
-0021400000000c4a00a
+0021400000014c4a00a
 0009dd20e0291000eee
 001e6540c40d9d00d18
-0021400000000c1a00b
+0021400000016c1a00b
 0009dd90f3991571045
 001e65e0d4fd9dc0e44
-0021400000000d4a00c
+0021400000018d4a00c
 0009dd30b7d91510c49
 001e6580a0ed9d50ac4
-00214000000009ca00d
+002140000001a9ca00d
 0009dd60b88915b0c42
 00189da0a2bd9dd0ac4
-0021400000000a1a00e
+002140000001ca1a00e
 0009d860adf91010b9f
 001e65f0977d98b0a30
-002140000000090a00f
+002140000001e90a00f
 0009d870a4491020af0
 001e61008f7d98c0995
 00214000000008ca010
 0009d88090691030995
 001e62007e3d98d0869
-002140000000067a011
+002140000000267a011
 0009d890adf91040b9f
 001890407f8d98e0a30
-002140000000067a012
+002140000000467a012
 0009d8a0adf91050b9f
 001890507f8d98f0a30
-002140000000067a013
+002140000000667a013
 0009d980901911209a1
 001891206a4d99d0870
-002140000000085a014
+002140000000885a014
 0009d9905ee91130649
 001e6270529d99e058d
-00214000000008da015
+002140000000a8da015
 0009d940723911107a3
 001e61c063dd99706b0
-00214000000006fa016
+002140000000c6fa016
 0009d9a0685911506f9
 001e62205b3d99f061c
-002140000000069a017
+002140000000e69a017
 0009d9b05e891160646
 001e62e052bd9a90588
-002140000000078a018
+002140000001078a018
 0009da304a7912104fb
 001e62d0411d9a8045c
-002140000000027a019
+002140000001227a019
 0009daa0549912405a5
 001892403fcd9af04f4
-002140000000016a01a
+002140000001416a01a
 0009dab0549912505a5
 001992503fc892503fc
-002140000000016a01b
+002140000001616a01b
 0009dac0549912605a5
 001992603fc892603fc
-002140000000100a100
+002140000001900a100
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-002140000000100a101
+002140000001b00a101
 000b3b028bfb43028c9
 001acb0284bb33028a8
-002140000000100a102
+002140000001d00a102
 000d2b01069d2301136
 001d1b00f98da301010
diff --git a/tests/cases/reset.expect.hex b/tests/cases/reset.expect.hex
index e65288e..febfcb6 100644
--- a/tests/cases/reset.expect.hex
+++ b/tests/cases/reset.expect.hex
@@ -19,22 +19,22 @@
 0521400000001006024
 0509535255a9cba26ab
 051a43a24b7a4ba253f
-0521400000001006015
+0521400000003006015
 050b4b02c31b5302c9b
 05199b02bb6bc302bda
 0621400000000a96025
 060dd30294ce53029b5
 061e5b0288bed302893
-06214000000006e6030
+06214000000026e6030
 060d2b01069d2301136
 061d1b00f98da301010
-06214000000007e6031
+06214000000047e6031
 060c2b0178bcab017ef
 061cb3016a9c330176f
 0721400000001006032
 070953a166e9cb91751
 071a43a143e94b5152c
-0721400000001006033
+0721400000003006033
 070b3b028bfb43028c9
 071acb0284bb33028a8
 0722000000000000000
@@ -44,7 +44,7 @@
 0819430298ee23029fd
 0822000000000000001
 0810000000000000000
-08214000000005a6040
+08214000000025a6040
 080cb3c2107c3b021c9
 081cbb01f42c3342045
 0921400000001006041
@@ -74,19 +74,19 @@
 1121400000001006050
 110dd30294ce53029b5
 111e5b0288bed302893
-1121400000001006060
+1121400000003006060
 110b5b41e97b5301ee4
 111bd301deabcb01df3
 1221400000000546068
 120953a166e9cb91751
 121a43a143e94b5152c
-1221400000001006061
+1221400000003006061
 120b5b41e97b5301ee4
 121bd301deabcb01df3
 1321400000000a96069
 130dd30294ce53029b5
 131e5b0288bed302893
-1321400000001006062
+1321400000003006062
 130b5b41e97b5301ee4
 131bd301deabcb01df3
 142140000000100606a
@@ -123,7 +123,7 @@
 2621400000001006070
 260d2b01069d2301136
 261d1b00f98da301010
-2621400000001006071
+2621400000003006071
 260c2b0178bcab017ef
 261cb3016a9c330176f
 2721400000000876072
diff --git a/tests/cases/sequence.expect.hex b/tests/cases/sequence.expect.hex
new file mode 100644
index 0000000..5b63de1
--- /dev/null
+++ b/tests/cases/sequence.expect.hex
@@ -0,0 +1,240 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+// first entry: number of words
+00000000000000000ed
+002140000000036b000
+000cb3c2107c3b021c9
+001cbb01f42c3342045
+00214000000023ab001
+000c2b0178bcab017ef
+001cb3016a9c330176f
+00214000000042cb002
+000953a166e9cb91751
+001a43a143e94b5152c
+002140000000677b003
+000dd30294ce53029b5
+001e5b0288bed302893
+0022000000000000003
+0010000000000000201
+002140000000866b004
+000b3b028bfb43028c9
+001acb0284bb33028a8
+002140000000a41b005
+000e23015f7e9b0160b
+001e1b0144aea30153c
+002140000000c84b006
+000b5b41e97b5301ee4
+001bd301deabcb01df3
+002140000000e36b007
+000d2b01069d2301136
+001d1b00f98da301010
+0022000000000000002
+0010000000000000000
+002140000001036b008
+000cb3c2107c3b021c9
+001cbb01f42c3342045
+00214000000123ab009
+000c2b0178bcab017ef
+001cb3016a9c330176f
+00214000000142cb00a
+000953a166e9cb91751
+001a43a143e94b5152c
+002140000001677b00b
+000dd30294ce53029b5
+001e5b0288bed302893
+0022000000000000000
+00100000000000007d0
+002140000001866b00c
+000b3b028bfb43028c9
+001acb0284bb33028a8
+002140000001a41b00d
+000e23015f7e9b0160b
+001e1b0144aea30153c
+002140000001c84b00e
+000b5b41e97b5301ee4
+001bd301deabcb01df3
+002140000001e36b00f
+000d2b01069d2301136
+001d1b00f98da301010
+0022000000000000003
+0010000000000000201
+002140000000036b010
+000cb3c2107c3b021c9
+001cbb01f42c3342045
+00214000000023ab011
+000c2b0178bcab017ef
+001cb3016a9c330176f
+00214000000042cb012
+000953a166e9cb91751
+001a43a143e94b5152c
+002140000000677b013
+000dd30294ce53029b5
+001e5b0288bed302893
+0022000000000000002
+0010000000000000001
+002140000000866b014
+000b3b028bfb43028c9
+001acb0284bb33028a8
+002140000000a41b015
+000e23015f7e9b0160b
+001e1b0144aea30153c
+002140000000c84b016
+000b5b41e97b5301ee4
+001bd301deabcb01df3
+002140000000e36b017
+000d2b01069d2301136
+001d1b00f98da301010
+0022000000000000000
+00100000000000007d0
+002140000001036b018
+000cb3c2107c3b021c9
+001cbb01f42c3342045
+00214000000123ab019
+000c2b0178bcab017ef
+001cb3016a9c330176f
+00214000000142cb01a
+000953a166e9cb91751
+001a43a143e94b5152c
+002140000001677b01b
+000dd30294ce53029b5
+001e5b0288bed302893
+0022000000000000003
+0010000000000000201
+002140000001866b01c
+000b3b028bfb43028c9
+001acb0284bb33028a8
+002140000001a41b01d
+000e23015f7e9b0160b
+001e1b0144aea30153c
+002140000001c84b01e
+000b5b41e97b5301ee4
+001bd301deabcb01df3
+002140000001e36b01f
+000d2b01069d2301136
+001d1b00f98da301010
+0022000000000000002
+0010000000000000002
+002140000000036b020
+000cb3c2107c3b021c9
+001cbb01f42c3342045
+00214000000023ab021
+000c2b0178bcab017ef
+001cb3016a9c330176f
+00214000000042cb022
+000953a166e9cb91751
+001a43a143e94b5152c
+002140000000677b023
+000dd30294ce53029b5
+001e5b0288bed302893
+0022000000000000000
+00100000000000007d0
+002140000000866b024
+000b3b028bfb43028c9
+001acb0284bb33028a8
+002140000000a41b025
+000e23015f7e9b0160b
+001e1b0144aea30153c
+002140000000c84b026
+000b5b41e97b5301ee4
+001bd301deabcb01df3
+002140000000e36b027
+000d2b01069d2301136
+001d1b00f98da301010
+0022000000000000003
+0010000000000000201
+002140000001036b028
+000cb3c2107c3b021c9
+001cbb01f42c3342045
+00214000000123ab029
+000c2b0178bcab017ef
+001cb3016a9c330176f
+00214000000142cb02a
+000953a166e9cb91751
+001a43a143e94b5152c
+002140000001677b02b
+000dd30294ce53029b5
+001e5b0288bed302893
+0022000000000000002
+0010000000000000002
+00214000000182cb040
+000953a166e9cb91751
+001a43a143e94b5152c
+002140000001a41b041
+000e23015f7e9b0160b
+001e1b0144aea30153c
+012140000000036b050
+010cb3c2107c3b021c9
+011cbb01f42c3342045
+01214000000023ab051
+010c2b0178bcab017ef
+011cb3016a9c330176f
+01214000000042cb052
+010953a166e9cb91751
+011a43a143e94b5152c
+012140000000677b053
+010dd30294ce53029b5
+011e5b0288bed302893
+012140000000866b054
+010b3b028bfb43028c9
+011acb0284bb33028a8
+0122000000000000003
+0110000000000000201
+012140000000a84b055
+010b5b41e97b5301ee4
+011bd301deabcb01df3
+012140000000c36b070
+010cb3c2107c3b021c9
+011cbb01f42c3342045
+022140000000036b060
+020cb3c2107c3b021c9
+021cbb01f42c3342045
+02214000000023ab061
+020c2b0178bcab017ef
+021cb3016a9c330176f
+02214000000042cb062
+020953a166e9cb91751
+021a43a143e94b5152c
+022140000000677b063
+020dd30294ce53029b5
+021e5b0288bed302893
+022140000000866b064
+020b3b028bfb43028c9
+021acb0284bb33028a8
+022140000000a41b065
+020e23015f7e9b0160b
+021e1b0144aea30153c
+022140000000c84b066
+020b5b41e97b5301ee4
+021bd301deabcb01df3
+022140000000e36b067
+020d2b01069d2301136
+021d1b00f98da301010
+022140000001036b068
+020cb3c2107c3b021c9
+021cbb01f42c3342045
+02214000000123ab069
+020c2b0178bcab017ef
+021cb3016a9c330176f
+02214000000142cb06a
+020953a166e9cb91751
+021a43a143e94b5152c
+022140000001677b06b
+020dd30294ce53029b5
+021e5b0288bed302893
+022140000001866b06c
+020b3b028bfb43028c9
+021acb0284bb33028a8
+022140000001a41b06d
+020e23015f7e9b0160b
+021e1b0144aea30153c
+022140000001c84b06e
+020b5b41e97b5301ee4
+021bd301deabcb01df3
+022140000001e36b06f
+020d2b01069d2301136
+021d1b00f98da301010
+022140000000036b071
+020cb3c2107c3b021c9
+021cbb01f42c3342045
+032140000000077b072
+030dd30294ce53029b5
+031e5b0288bed302893
diff --git a/tests/cases/sequence.stim.hex b/tests/cases/sequence.stim.hex
new file mode 100644
index 0000000..ce1a8e0
--- /dev/null
+++ b/tests/cases/sequence.stim.hex
@@ -0,0 +1,113 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+// 44 frame records, then a reset that finds the number at 12
+0e00000000034de0
+0200000402000000
+0200000401200200
+0100000620000000
+01000001000007d0
+0100000620000001
+0100000100000002
+050000000000030a
+0300000000f3b000
+0301000100f3b001
+0302000200f3b002
+0303000300f3b003
+0100040730000003
+0304000500f3b004
+0305000600f3b005
+0306000700f3b006
+0307000800f3b007
+0100090730000002
+0300000a00f3b008
+0301000b00f3b009
+0302000c00f3b00a
+0303000d00f3b00b
+01000e0730000000
+0304000f00f3b00c
+0305001000f3b00d
+0306001100f3b00e
+0307001200f3b00f
+0100130730000003
+03021014005ab0ff
+0300001400f3b010
+0301001500f3b011
+0302001600f3b012
+0303001700f3b013
+0100180730000002
+0304001900f3b014
+0305001a00f3b015
+0306001b00f3b016
+0307001c00f3b017
+01001d0730000000
+0300001e00f3b018
+0301001f00f3b019
+0302002000f3b01a
+0303002100f3b01b
+0100220730000003
+0304002300f3b01c
+0305002400f3b01d
+0306002500f3b01e
+03011026005ab10e
+0307002600f3b01f
+0100270730000002
+0300002800f3b020
+0301002900f3b021
+0302002a00f3b022
+0303002b00f3b023
+01002c0730000000
+0304002d00f3b024
+0305002e00f3b025
+0306002f00f3b026
+0307003000f3b027
+0100310730000003
+0300003200f3b028
+0301003300f3b029
+0302003400f3b02a
+0303003500f3b02b
+0100360730000002
+0302003700f3b040
+0305003800f3b041
+06012c0000000003
+0100390620000001
+0100390100000002
+0100390620000000
+01003901000007d0
+0300003900f3b050
+0301003a00f3b051
+0302003b00f3b052
+0303003c00f3b053
+0304003d00f3b054
+01003e0730000003
+0306003f00f3b055
+0400400000000018
+0300004000f3b070
+0600000000c80003
+0100410620000001
+0100410100000002
+0100410620000000
+01004101000007d0
+0300004100f3b060
+0301004200f3b061
+0302004300f3b062
+0303004400f3b063
+0304004500f3b064
+0305004600f3b065
+0306004700f3b066
+0307004800f3b067
+0300004900f3b068
+0301004a00f3b069
+0302004b00f3b06a
+0303004c00f3b06b
+0304004d00f3b06c
+0305004e00f3b06d
+0306004f00f3b06e
+0307005000f3b06f
+0400510000000018
+0300005100f3b071
+0600000000c80003
+0100520620000001
+0100520100000002
+0100520620000000
+01005201000007d0
+0303005200f3b072
+0f00530000000010
diff --git a/tests/cases/threshold.expect.hex b/tests/cases/threshold.expect.hex
index 69b6214..69a95d0 100644
--- a/tests/cases/threshold.expect.hex
+++ b/tests/cases/threshold.expect.hex
@@ -6,42 +6,42 @@
 001a43a143e94b5152c
 0022000000000000000
 001000000000000152c
-0021200000000024001
+0021200000002024001
 000953a166e9cb91751
 0010000000000000000
-0021000000000004002
+0021000000004004002
 0000000000000000000
 0010000000000000000
-0021300000000034003
+0021300000006034003
 000e23015f7e9b0160b
 00100000000ea30153c
 0022000000000000001
 0010000000000000003
 00221000000000000c8
 00100000000640f4c1a
-0021400000001004004
+0021400000009004004
 000e2300aefe9b00af8
 001e1b00a19ea300a92
 0022000000000000000
 0010000000000000000
-0021400000001004005
+002140000000b004005
 000c2b00c57cab00c6b
 001cb300b94c3300c2c
-0021300000000034006
+002130000000c034006
 000953a166e9cb91751
 0010000000094b5152c
-0021000000000004010
+002100000000e004010
 0000000000000000000
 0010000000000000000
-0021400000001004011
+0021400000011004011
 000b5b41001b5301052
 001bd300f6ebcb00f93
-0021400000000fd4012
+0021400000012fd4012
 000b5b41001b5301052
 001bd300f6ebcb00f93
-00214000000007f4013
+00214000000147f4013
 000b5b41001b5301052
 001bd300f6ebcb00f93
-0021400000000804014
+0021400000016804014
 000b5b41001b5301052
 001bd300f6ebcb00f93
diff --git a/tests/cases/ties.expect.hex b/tests/cases/ties.expect.hex
index bdb8257..fc558dd 100644
--- a/tests/cases/ties.expect.hex
+++ b/tests/cases/ties.expect.hex
@@ -4,24 +4,24 @@
 0021400000000218000
 000b430001eb3b0001e
 001bb80001ebb00001e
-00214000000003e8001
+00214000000023e8001
 0008a30001e89b0001e
 0019180001e9100001e
-0021000000000008002
+0021000000004008002
 0000000000000000000
 0010000000000000000
-00214000000000e8003
+00214000000060e8003
 0008a30001e89b0001e
 0019180001e9100001e
-002120000000002801c
+002120000000802801c
 000cb3c2107c3b021c9
 0010000000000000000
-002130000000003801f
+002130000000a03801f
 000cb3c2107c3b021c9
 00100000000c3342045
-0021100000000018022
+002110000000c018022
 00000000000c3b021c9
 0010000000000000000
-0021000000000008025
+002100000000e008025
 0000000000000000000
 0010000000000000000
diff --git a/tests/cases/workload.expect.hex b/tests/cases/workload.expect.hex
index 2f49208..54b6c08 100644
--- a/tests/cases/workload.expect.hex
+++ b/tests/cases/workload.expect.hex
@@ -4,24 +4,24 @@
 0021400000000360100
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-00214000000003a0101
+00214000000023a0101
 000c2b0178bcab017ef
 001cb3016a9c330176f
-00214000000002c0102
+00214000000042c0102
 000953a166e9cb91751
 001a43a143e94b5152c
-0021400000000770103
+0021400000006770103
 000dd30294ce53029b5
 001e5b0288bed302893
-0021400000000660104
+0021400000008660104
 000b3b028bfb43028c9
 001acb0284bb33028a8
-0021400000000410105
+002140000000a410105
 000e23015f7e9b0160b
 001e1b0144aea30153c
-0021400000000840106
+002140000000c840106
 000b5b41e97b5301ee4
 001bd301deabcb01df3
-0021400000000360107
+002140000000e360107
 000d2b01069d2301136
 001d1b00f98da301010
