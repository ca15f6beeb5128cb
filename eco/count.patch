--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -513,6 +513,19 @@
     run.frame(5, 0x4004)
     run.read(SPACE_REGISTERS, REG_THRESHOLD)
     run.frame(1, 0x4005)
+
+    # Count at its ends and on either side of one score
+    run.gap(0)
+    run.register(REG_THRESHOLD, changed - 1)
+    run.register(REG_SCALE, 2)
+    run.frame(2, 0x4006)
+    run.register(REG_SCALE, 3)
+    scores = sorted(s for s, _ in run.preview(6)["results"])
+    middle = scores[len(scores) // 2]
+    run.notes.append("image 6 lowest score %d, middle score %d" % (scores[0], middle))
+    for number, limit in enumerate((0xFFFF, scores[0] - 1, scores[0], middle, middle - 1)):
+        run.register(REG_THRESHOLD, limit)
+        run.frame(6, 0x4010 + number)
     run.finish()
     return run
 
@@ -580,6 +593,12 @@
     run.word(0, 1, 0x33333333)
     errors += 2
 
+    # Frame cut while the one ahead is scored
+    run.frame(0, 0x500C)
+    run.frame(6, 0x500D, length=200, flags=FRAME_NO_LAST)
+    run.frame(2, 0x500E)
+    errors += 1
+
     # Stray words outside packets are not counted
     run.word(0, 0, 0x11111111)
     run.word(0, 1, 0x22222222)
@@ -638,6 +657,22 @@
     run.register(REG_SCALE, 2)
     run.frame(3, 0x6050)
 
+    # Reset in the last pass, then a frame with its own count
+    # The offsets count back from the measured record time and put the
+    # reset early, midway and late in the last pass, each while a center
+    # above THRESHOLD is being counted.
+    for n, offset in enumerate((-330, -185, -40)):
+        run.register(REG_SCALE, 2)
+        run.register(REG_THRESHOLD, 0)
+        run.idle()
+        run.frame(6, 0x6060 + n)
+        run.reset(relative=offset)
+        run.register(REG_SCALE, 2)
+        if n < 2:
+            run.register(REG_THRESHOLD, 800)
+        run.frame(2 + n, 0x6068 + n)
+    run.idle()
+
     # Errors cleared by reset
     run.word(1, 1, header(0, 0, 0))
     run.read(SPACE_REGISTERS, REG_ERRORS)
--- a/model/trg_model.py
+++ b/model/trg_model.py
@@ -213,10 +213,15 @@
     return (1 << 31) | (index << 23) | (number << 16) | s
 
 
-def frame_record(frame_number, candidates):
+def count_above(results, threshold):
+    return sum(1 for s, _ in results if s > threshold)
+
+
+def frame_record(frame_number, candidates, above):
     slots = list(candidates) + [None] * (4 - len(candidates))
     words = [candidate_word(c) for c in slots]
-    head = (RECORD_FRAME << 60) | (len(candidates) << 56) | frame_number
+    head = ((RECORD_FRAME << 60) | (len(candidates) << 56) | (above << 16)
+            | frame_number)
     return [head, words[0] | (words[1] << 32), words[2] | (words[3] << 32)]
 
 
@@ -356,9 +361,11 @@
                   for column in pixels]
         results = best_per_center(scaled, self.scored_templates())
         candidates = sort_candidates(results, self.threshold)
+        above = count_above(results, self.threshold)
         self.frames.append({"number": number, "results": results,
-                            "candidates": candidates, "scaled": scaled})
-        self.records.append(("frame", frame_record(number, candidates)))
+                            "candidates": candidates, "above": above,
+                            "scaled": scaled})
+        self.records.append(("frame", frame_record(number, candidates, above)))
 
 
 def distinct_maps(templates):
--- a/rtl/cand_sort.sv
+++ b/rtl/cand_sort.sv
@@ -22,6 +22,7 @@
   output logic                  record_ready,
   output logic [2:0]            record_count,
   output logic [127:0]          record_candidates,
+  output logic [8:0]            record_above,
   input  logic                  record_done
 );
 
@@ -57,6 +58,7 @@
   logic [KEEP-1:0]  pending_beats;
   logic             pending_enter;
   logic             pending_end;
+  logic             pending_above;
   logic             list_clk;
 
   // ==========================================================================
@@ -178,6 +180,25 @@
       end
     end
   end
+
+  // Centers above threshold
+  // THRESHOLD is written only while the engine is idle, so the count and
+  // the list judge every center of a frame against the same value. The
+  // compare and the count take a cycle each, which keeps them off the
+  // sort's own paths.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending_above <= 1'b0;
+      record_above  <= 9'd0;
+    end else begin
+      pending_above <= incoming_valid && incoming.score > threshold;
+      if (record_done) begin
+        record_above <= 9'd0;
+      end else if (pending_above) begin
+        record_above <= record_above + 9'd1;
+      end
+    end
+  end
 
   // Record handshake
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/out_fmt.sv
+++ b/rtl/out_fmt.sv
@@ -11,6 +11,7 @@
   input  logic         record_ready,
   input  logic [2:0]   record_count,
   input  logic [127:0] record_candidates,
+  input  logic [8:0]   record_above,
   input  logic [15:0]  record_number,
   output logic         record_grant,
   output logic         record_done,
@@ -55,7 +56,7 @@
 
   always_comb begin
     case (state)
-      RECORD_0: word = {4'd1, 1'b0, record_count, 56'd0};
+      RECORD_0: word = {4'd1, 1'b0, record_count, 31'd0, record_above, 16'd0};
       RECORD_1: word = record_candidates[63:0];
       RECORD_2: word = record_candidates[127:64];
       default:  word = 64'd0;
--- a/rtl/trg_top.sv
+++ b/rtl/trg_top.sv
@@ -110,6 +110,7 @@
   logic                  record_ready;
   logic [2:0]            record_count;
   logic [127:0]          record_candidates;
+  logic [8:0]            record_above;
   logic                  record_done;
   logic                  record_grant;
 
@@ -458,6 +459,7 @@
     .record_ready      (record_ready),
     .record_count      (record_count),
     .record_candidates (record_candidates),
+    .record_above      (record_above),
     .record_done       (record_done)
   );
 
@@ -468,6 +470,7 @@
     .record_ready      (record_ready),
     .record_count      (record_count),
     .record_candidates (record_candidates),
+    .record_above      (record_above),
     .record_number     (record_number),
     .record_grant      (record_grant),
     .record_done       (record_done),
--- a/tb/trg_tb.sv
+++ b/tb/trg_tb.sv
@@ -36,6 +36,7 @@
   logic [75:0] expected[EXPECT_DEPTH];
 
   string test_name;
+  string case_dir;
   int    seed;
 
   // --------------------------------------------------------------------------
@@ -133,6 +134,7 @@
   int unsigned frame_last_first = 0;
   int unsigned frame_last_latest = 0;
   int          frame_records = 0;
+  int          counts_checked = 0;
 
   function automatic void fail(string text);
     errors++;
@@ -144,6 +146,27 @@
     return $sformatf("first %0b last %0b data %016h", first, last, data);
   endfunction
 
+  // Count field of frame record word 0
+  function automatic void check_count(logic [63:0] head);
+    logic [8:0] seen_count;
+    logic [8:0] want_count;
+    logic [2:0] listed;
+
+    seen_count = seen_data[24:16];
+    want_count = head[24:16];
+    listed = seen_data[58:56];
+    counts_checked++;
+    if (seen_count !== want_count)
+      fail($sformatf("record %0d (frame %04h): %0d centers above threshold expected, %0d seen",
+                     record_index, head[15:0], want_count, seen_count));
+    if (seen_data[59] !== 1'b0 || seen_data[55:25] !== '0)
+      fail($sformatf("record %0d (frame %04h): word 0 bits 59 and 55-25 not zero, seen %016h",
+                     record_index, head[15:0], seen_data));
+    if (listed !== (seen_count < 4 ? seen_count[2:0] : 3'd4))
+      fail($sformatf("record %0d (frame %04h): %0d candidates listed against %0d centers above threshold",
+                     record_index, head[15:0], listed, seen_count));
+  endfunction
+
   function automatic void monitor();
     logic [75:0] entry;
 
@@ -180,6 +203,8 @@
       fail($sformatf("record %0d word %0d: expected %s, seen %s", record_index, record_words,
                      show(entry[65], entry[64], entry[63:0]),
                      show(seen_first, seen_last, seen_data)));
+    if (record_words == 0 && entry[65] && entry[63:60] == 4'd1)
+      check_count(entry[63:0]);
     expected_next++;
     record_words++;
     if (entry[64]) begin
@@ -382,8 +407,8 @@
     end
     if (want_latency_figure)
       $display("FIGURE latency_cycles %0d", worst_latency);
-    $display("%s: %0d of %0d expected words, %0d records, cuts %0d/%0d/%0d, holds %0d/%0d, %0d cycles",
-             test_name, expected_next - 1, expected_count, records_done,
+    $display("%s: %0d of %0d expected words, %0d records, %0d counts, cuts %0d/%0d/%0d, holds %0d/%0d, %0d cycles",
+             test_name, expected_next - 1, expected_count, records_done, counts_checked,
              cuts[0], cuts[1], cuts[2], config_holds, header_holds, edge_count);
     if (errors == 0 && expected_next > expected_count)
       $display("BENCH PASS");
@@ -413,10 +438,12 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
 
-    $readmemh("tests/cases/frames.hex", frames);
-    $readmemh("tests/cases/packets.hex", packets);
-    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
+    case_dir = "tests/cases";
+    void'($value$plusargs("cases=%s", case_dir));
+    $readmemh({case_dir, "/frames.hex"}, frames);
+    $readmemh({case_dir, "/packets.hex"}, packets);
+    $readmemh({case_dir, "/", test_name, ".stim.hex"}, stim);
+    $readmemh({case_dir, "/", test_name, ".expect.hex"}, expected);
     expected_count = int'(expected[0][31:0]);
 
     rst_n = 1'b0;
--- a/tests/cases/busy.expect.hex
+++ b/tests/cases/busy.expect.hex
@@ -1,29 +1,29 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
 000000000000000001a
-0021400000000007000
+0021400000000787000
 000b3b028bfb43028c9
 001acb0284bb33028a8
-0021400000000007001
+0021400000000a67001
 000b5b41e97b5301ee4
 001bd301deabcb01df3
 0022300000000000003
 001000006ffffffffff
-0021400000000007002
+0021400000000dc7002
 000bc1b3d4dbc9b40a7
 001bd1b3c3cb51b3cae
-0021400000000007010
+00214000000004a7010
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-0021400000000007011
+0021400000000697011
 000c2b0178bcab017ef
 001cb3016a9c330176f
-0021400000000007012
+0021400000000427012
 000953a166e9cb91751
 001a43a143e94b5152c
-0021400000000007013
+0021400000000937013
 000dd30294ce53029b5
 001e5b0288bed302893
-0021400000000007014
+0021400000000557014
 000cb3c2107c3b021c9
 001cbb01f42c3342045
--- a/tests/cases/config.expect.hex
+++ b/tests/cases/config.expect.hex
@@ -43,20 +43,20 @@
 001000000003c0a3e13
 0022000000000008006
 0010000000000000000
-0021400000000003000
+00214000000003b3000
 000cb3c2107c3b021c9
 001cbb01f42c3342045
 002240000000000000a
 001b4b4aebfffffffff
-0021400000000003001
+0021400000000923001
 000d2ba2a18caba2a5d
 001d23a2949cb3a29ac
 0022400000000000005
 00100000d7fffffffff
-0021400000000003002
+0021400000000603002
 0009c3522419cb52313
 001a43521e19d3521f6
-0121400000000003003
+0121400000001003003
 010b435663fb3b566de
 011b33565b5ac3565be
 0122000000000000000
@@ -71,9 +71,9 @@
 02100000d400546f92f
 0222000000000000001
 021000000000000000c
-0221400000000003004
+0221400000000523004
 020e2300043e9b00044
 021e1b0003eea300041
-022140000000000ffff
+022140000000100ffff
 020b4b02c31b5302c9b
 02199b02bb6bc302bda
--- a/tests/cases/latency.expect.hex
+++ b/tests/cases/latency.expect.hex
@@ -1,12 +1,12 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
 0000000000000000009
-0021400000000000200
+0021400000000890200
 000dd30294ce53029b5
 001e5b0288bed302893
-0021400000000000201
+0021400000000400201
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-0021400000000000202
+00214000000009a0202
 000b5b41e97b5301ee4
 001bd301deabcb01df3
--- a/tests/cases/malformed.expect.hex
+++ b/tests/cases/malformed.expect.hex
@@ -1,26 +1,26 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
-0000000000000000021
-0021400000000005001
+0000000000000000027
+0021400000000815001
 000b3b028bfb43028c9
 001acb0284bb33028a8
-0021400000000005003
+0021400000000ac5003
 000b5b41e97b5301ee4
 001bd301deabcb01df3
-002140000000000500b
+00214000000004b500b
 000953a166e9cb91751
 001a43a143e94b5152c
-0021400000000005005
+0021400000000535005
 000cb3c2107c3b021c9
 001cbb01f42c3342045
 0022000000000000002
 0010000000000000004
-0021400000000005006
+0021400000000715006
 000c2b0178bcab017ef
 001cb3016a9c330176f
 0022000000000000002
 0010000000000000008
-0021400000000005007
+00214000000004b5007
 000953a166e9cb91751
 001a43a143e94b5152c
 0022500000000000002
@@ -29,8 +29,14 @@
 00100000000000003e8
 0022100000000000007
 0010000000028282b08
+002140000000053500c
+000cb3c2107c3b021c9
+001cbb01f42c3342045
+00214000000004b500e
+000953a166e9cb91751
+001a43a143e94b5152c
 0022000000000000002
-001000000000000000f
-0021400000000005009
+0010000000000000010
+00214000000009f5009
 000dd30294ce53029b5
 001e5b0288bed302893
--- a/tests/cases/malformed.stim.hex
+++ b/tests/cases/malformed.stim.hex
@@ -1,6 +1,6 @@
 // Generated by model/make_cases.py from the reference model; do not edit
-// ERRORS reads 15 at the end
-0e0000000000a714
+// ERRORS reads 16 at the end
+0e0000000000c5b8
 0200000402000000
 0200000401200200
 0100000620000000
@@ -43,8 +43,11 @@
 0304100b00325008
 0100080250000000
 0100080133333333
-0100080011111111
-0100080122222222
-0100080730000002
-0303000c00f35009
-0f000d0000000000
+0300000b00f3500c
+0306100c00c8500d
+0302000c00f3500e
+01000d0011111111
+01000d0122222222
+01000d0730000002
+0303000e00f35009
+0f000f0000000000
--- a/tests/cases/partitions.expect.hex
+++ b/tests/cases/partitions.expect.hex
@@ -1,42 +1,42 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
 0000000000000000027
-0021400000000009000
+0021400000000ec9000
 000e63c12529dba1252
 001913010c9d9b510e0
-0021400000000009001
+0021400000000b39001
 000a23512bfe93912ca
 0019a3c1190a1b01257
-0021400000000009002
+0021400000000b19002
 000a1b51211a9bc1270
 001a23a10fae930110c
-0021400000000009003
+0021400000001009003
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-0021400000000009004
+0021400000001009004
 000e23015f7e9b0160b
 001e1b0144aea30153c
-0021400000000009010
+0021400000001009010
 000ca801ce7d2801d69
 001d2001c5ccb001cc2
-0021400000000009011
+0021400000001009011
 000e5003a29ed003aea
 001ed803905e58039aa
-0021400000000009012
+0021400000001009012
 000b5002991bc802a38
 001bc002889b48028e0
-0021400000000009013
+0021400000001009013
 000d2800f5aca800fac
 001d1800ebad2000edd
-0021400000000009014
+0021400000001009014
 000cb00648cc3806978
 001cb80616ec300621c
-0021400000000009015
+0021400000001009015
 000a40030f79c80312d
 001a480302d9c0030e1
-0021400000000009016
+0021400000001009016
 000b300418ab38041f1
 001ac804100b400415d
-0021400000000009017
+0021400000001009017
 000e20037be9c003a2a
 0019b8037a0940037bb
--- a/tests/cases/reference.expect.hex
+++ b/tests/cases/reference.expect.hex
@@ -1,96 +1,96 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
 000000000000000005d
-002140000000000a000
+0021400000000fca000
 0009db01e2a91342035
 00189351b8fd9ba1c40
-002140000000000a001
+0021400000000fea001
 0009db11d87913c1f73
 00189bb1ae9d9b61ba9
-002140000000000a002
+002140000000072a002
 0009db31c4791321e37
 00191b2193c90b2193c
-002140000000000a003
+002140000000069a003
 0009db91c4791371e37
 0019937193c8937193c
-002140000000000a004
+0021400000000e2a004
 0009dbe1a6391381c39
 00189bd1793d9bf18b4
-002140000000000a005
+0021400000000f2a005
 0009dc31571914216e9
 001e64d12bfd9c81418
-002140000000000a006
+0021400000000efa006
 0009dc11393914e14d0
 001e646111dd9c41258
-002140000000000a007
+002140000000062a007
 0009dca1393914514eb
 001994511ee894511ee
-002140000000000a008
+002140000000057a008
 0009dcf1393914b14eb
 00198cb11ee89cb11ee
-002140000000000a009
+0021400000000e0a009
 0009dc011b5914912ed
 00189cc1045d9c71098
-002140000000000a00a
+0021400000000c4a00a
 0009dd20e0291000eee
 001e6540c40d9d00d18
-002140000000000a00b
+0021400000000c1a00b
 0009dd90f3991571045
 001e65e0d4fd9dc0e44
-002140000000000a00c
+0021400000000d4a00c
 0009dd30b7d91510c49
 001e6580a0ed9d50ac4
-002140000000000a00d
+00214000000009ca00d
 0009dd60b88915b0c42
 00189da0a2bd9dd0ac4
-002140000000000a00e
+0021400000000a1a00e
 0009d860adf91010b9f
 001e65f0977d98b0a30
-002140000000000a00f
+002140000000090a00f
 0009d870a4491020af0
 001e61008f7d98c0995
-002140000000000a010
+00214000000008ca010
 0009d88090691030995
 001e62007e3d98d0869
-002140000000000a011
+002140000000067a011
 0009d890adf91040b9f
 001890407f8d98e0a30
-002140000000000a012
+002140000000067a012
 0009d8a0adf91050b9f
 001890507f8d98f0a30
-002140000000000a013
+002140000000067a013
 0009d980901911209a1
 001891206a4d99d0870
-002140000000000a014
+002140000000085a014
 0009d9905ee91130649
 001e6270529d99e058d
-002140000000000a015
+00214000000008da015
 0009d940723911107a3
 001e61c063dd99706b0
-002140000000000a016
+00214000000006fa016
 0009d9a0685911506f9
 001e62205b3d99f061c
-002140000000000a017
+002140000000069a017
 0009d9b05e891160646
 001e62e052bd9a90588
-002140000000000a018
+002140000000078a018
 0009da304a7912104fb
 001e62d0411d9a8045c
-002140000000000a019
+002140000000027a019
 0009daa0549912405a5
 001892403fcd9af04f4
-002140000000000a01a
+002140000000016a01a
 0009dab0549912505a5
 001992503fc892503fc
-002140000000000a01b
+002140000000016a01b
 0009dac0549912605a5
 001992603fc892603fc
-002140000000000a100
+002140000000100a100
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-002140000000000a101
+002140000000100a101
 000b3b028bfb43028c9
 001acb0284bb33028a8
-002140000000000a102
+002140000000100a102
 000d2b01069d2301136
 001d1b00f98da301010
--- a/tests/cases/reset.expect.hex
+++ b/tests/cases/reset.expect.hex
@@ -1,80 +1,98 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
-000000000000000004d
-0021400000000006000
+000000000000000005f
+00214000000005a6000
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-0121400000000006020
+0121400000001006020
 010b3b02cd3b3302cd3
 011acb02cb8b4302cd3
-0221400000000006021
+0221400000000746021
 020e23015f7e9b0160b
 021e1b0144aea30153c
-0321400000000006022
+0321400000001006022
 030b4b02c31b5302c9b
 03199b02bb6bc302bda
-0421400000000006023
+04214000000007e6023
 040c2b0178bcab017ef
 041cb3016a9c330176f
-0521400000000006024
+0521400000001006024
 0509535255a9cba26ab
 051a43a24b7a4ba253f
-0521400000000006015
+0521400000001006015
 050b4b02c31b5302c9b
 05199b02bb6bc302bda
-0621400000000006025
+0621400000000a96025
 060dd30294ce53029b5
 061e5b0288bed302893
-0621400000000006030
+06214000000006e6030
 060d2b01069d2301136
 061d1b00f98da301010
-0621400000000006031
+06214000000007e6031
 060c2b0178bcab017ef
 061cb3016a9c330176f
-0721400000000006032
+0721400000001006032
 070953a166e9cb91751
 071a43a143e94b5152c
-0721400000000006033
+0721400000001006033
 070b3b028bfb43028c9
 071acb0284bb33028a8
 0722000000000000000
 0710000000000000000
-0821400000000006034
+0821400000001006034
 080e9b02b049c302b93
 0819430298ee23029fd
 0822000000000000001
 0810000000000000000
-0821400000000006040
+08214000000005a6040
 080cb3c2107c3b021c9
 081cbb01f42c3342045
-0921400000000006041
+0921400000001006041
 090c2b0178bcab017ef
 091cb3016a9c330176f
-0a21400000000006042
+0a21400000001006042
 0a0953a166e9cb91751
 0a1a43a143e94b5152c
-0b21400000000006043
+0b21400000001006043
 0b0dd30294ce53029b5
 0b1e5b0288bed302893
-0c21400000000006044
+0c21400000001006044
 0c0b3b028bfb43028c9
 0c1acb0284bb33028a8
-0d21400000000006045
+0d21400000001006045
 0d0e23015f7e9b0160b
 0d1e1b0144aea30153c
-0e21400000000006046
+0e21400000001006046
 0e0b5b41e97b5301ee4
 0e1bd301deabcb01df3
-0f21400000000006047
+0f21400000001006047
 0f0d2b01069d2301136
 0f1d1b00f98da301010
-1021400000000006048
+1021400000001006048
 100cb3c2107c3b021c9
 101cbb01f42c3342045
-1121400000000006050
+1121400000001006050
 110dd30294ce53029b5
 111e5b0288bed302893
-1122000000000000002
-1110000000000000001
-1222000000000000002
-1210000000000000000
+1121400000001006060
+110b5b41e97b5301ee4
+111bd301deabcb01df3
+1221400000000546068
+120953a166e9cb91751
+121a43a143e94b5152c
+1221400000001006061
+120b5b41e97b5301ee4
+121bd301deabcb01df3
+1321400000000a96069
+130dd30294ce53029b5
+131e5b0288bed302893
+1321400000001006062
+130b5b41e97b5301ee4
+131bd301deabcb01df3
+142140000000100606a
+140b3b028bfb43028c9
+141acb0284bb33028a8
+1422000000000000002
+1410000000000000001
+1522000000000000002
+1510000000000000000
--- a/tests/cases/reset.stim.hex
+++ b/tests/cases/reset.stim.hex
@@ -1,5 +1,5 @@
 // Generated by model/make_cases.py from the reference model; do not edit
-0e00000000025b3c
+0e0000000002c914
 0200000402000000
 0200000401200200
 0100000620000000
@@ -110,9 +110,44 @@
 0100180620000001
 0100180100000002
 0303001800f36050
-0100190300000000
-0100190730000002
-04001a0000000018
+0100190620000001
+0100190100000002
+0100190620000000
+0100190100000000
+0400190000000018
+0306001900f36060
+06000010feb60003
+01001a0620000001
+01001a0100000002
+01001a0620000000
+01001a0100000320
+0302001a00f36068
+01001b0620000001
+01001b0100000002
+01001b0620000000
+01001b0100000000
+04001b0000000018
+0306001b00f36061
+06000010ff470003
+01001c0620000001
+01001c0100000002
+01001c0620000000
+01001c0100000320
+0303001c00f36069
+01001d0620000001
+01001d0100000002
+01001d0620000000
+01001d0100000000
+04001d0000000018
+0306001d00f36062
+06000010ffd80003
+01001e0620000001
+01001e0100000002
+0304001e00f3606a
+04001f0000000018
+01001f0300000000
+01001f0730000002
+0400200000000018
 0600000000000004
-0100190730000002
-0f001b0000000004
+01001f0730000002
+0f00210000000004
--- a/tests/cases/threshold.expect.hex
+++ b/tests/cases/threshold.expect.hex
@@ -1,29 +1,47 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
-000000000000000001a
-0021400000000004000
+000000000000000002c
+0021400000001004000
 000953a166e9cb91751
 001a43a143e94b5152c
 0022000000000000000
 001000000000000152c
-0021200000000004001
+0021200000000024001
 000953a166e9cb91751
 0010000000000000000
 0021000000000004002
 0000000000000000000
 0010000000000000000
-0021300000000004003
+0021300000000034003
 000e23015f7e9b0160b
 00100000000ea30153c
 0022000000000000001
 0010000000000000003
 00221000000000000c8
 00100000000640f4c1a
-0021400000000004004
+0021400000001004004
 000e2300aefe9b00af8
 001e1b00a19ea300a92
 0022000000000000000
 0010000000000000000
-0021400000000004005
+0021400000001004005
 000c2b00c57cab00c6b
 001cb300b94c3300c2c
+0021300000000034006
+000953a166e9cb91751
+0010000000094b5152c
+0021000000000004010
+0000000000000000000
+0010000000000000000
+0021400000001004011
+000b5b41001b5301052
+001bd300f6ebcb00f93
+0021400000000fd4012
+000b5b41001b5301052
+001bd300f6ebcb00f93
+00214000000007f4013
+000b5b41001b5301052
+001bd300f6ebcb00f93
+0021400000000804014
+000b5b41001b5301052
+001bd300f6ebcb00f93
--- a/tests/cases/threshold.stim.hex
+++ b/tests/cases/threshold.stim.hex
@@ -1,6 +1,7 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // threshold 5420 lies between the third and fourth score of image 2
-0e00000000006838
+// image 6 lowest score 99, middle score 1111
+0e0000000000a718
 0200000402000000
 0200000401200200
 0100000620000001
@@ -22,4 +23,27 @@
 0305000700f34004
 0100080730000000
 0301000900f34005
-0f000a0000000000
+0500000000000400
+01000a0620000000
+01000a010000152b
+01000a0620000001
+01000a0100000002
+0302000a00f34006
+01000b0620000001
+01000b0100000003
+01000b0620000000
+01000b010000ffff
+0306000b00f34010
+01000c0620000000
+01000c0100000062
+0306000c00f34011
+01000d0620000000
+01000d0100000063
+0306000d00f34012
+01000e0620000000
+01000e0100000457
+0306000e00f34013
+01000f0620000000
+01000f0100000456
+0306000f00f34014
+0f00100000000000
--- a/tests/cases/ties.expect.hex
+++ b/tests/cases/ties.expect.hex
@@ -1,25 +1,25 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
 0000000000000000018
-0021400000000008000
+0021400000000218000
 000b430001eb3b0001e
 001bb80001ebb00001e
-0021400000000008001
+00214000000003e8001
 0008a30001e89b0001e
 0019180001e9100001e
 0021000000000008002
 0000000000000000000
 0010000000000000000
-0021400000000008003
+00214000000000e8003
 0008a30001e89b0001e
 0019180001e9100001e
-002120000000000801c
+002120000000002801c
 000cb3c2107c3b021c9
 0010000000000000000
-002130000000000801f
+002130000000003801f
 000cb3c2107c3b021c9
 00100000000c3342045
-0021100000000008022
+0021100000000018022
 00000000000c3b021c9
 0010000000000000000
 0021000000000008025
--- a/tests/cases/workload.expect.hex
+++ b/tests/cases/workload.expect.hex
@@ -1,27 +1,27 @@
 // Generated by model/make_cases.py from the reference model; do not edit
 // first entry: number of words
 0000000000000000018
-0021400000000000100
+0021400000000360100
 000cb3c2107c3b021c9
 001cbb01f42c3342045
-0021400000000000101
+00214000000003a0101
 000c2b0178bcab017ef
 001cb3016a9c330176f
-0021400000000000102
+00214000000002c0102
 000953a166e9cb91751
 001a43a143e94b5152c
-0021400000000000103
+0021400000000770103
 000dd30294ce53029b5
 001e5b0288bed302893
-0021400000000000104
+0021400000000660104
 000b3b028bfb43028c9
 001acb0284bb33028a8
-0021400000000000105
+0021400000000410105
 000e23015f7e9b0160b
 001e1b0144aea30153c
-0021400000000000106
+0021400000000840106
 000b5b41e97b5301ee4
 001bd301deabcb01df3
-0021400000000000107
+0021400000000360107
 000d2b01069d2301136
 001d1b00f98da301010
