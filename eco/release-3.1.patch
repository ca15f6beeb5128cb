Release 3.1: the frame store on seven single-port banks, at the words of
release 2.3 on every port. Applied over the sources with the release 2.1
and 2.3 patches.

Each frame store bank is a single-port 256x16 macro of half the two-port
bank's area. Pixel n of a frame lies in bank n mod 7, so the writer
gathers seven consecutive pixels and writes them in one cycle to all
seven banks, each at its own address. A write has priority over the
column read of its cycle, which col_gen holds back: its sequencer waits,
it sends an invalid column, and its last-column, start and slot-free
events wait with it. A frame costs 70 write cycles.

Commit, engine_idle and the capture of the slot and frame number keep
their timing. The last two groups of a frame are written after its
commit, before any column can read them. Four assertions check the
writer's rules in every bench run.

--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -286,6 +286,10 @@
     def idle(self, extra=IDLE_GAP):
         self.op(OP_IDLE, (self.record_count << 40) | extra)
 
+    def pause(self, cycles):
+        """Idle cycles at once, with no record to wait for."""
+        self.op(OP_IDLE, cycles)
+
     def gap(self, percent, longest=4):
         self.op(OP_GAP, (longest << 8) | percent)
 
@@ -994,11 +998,223 @@
     return run
 
 
+
+# ----------------------------------------------------------------------------
+# Frame store writer of release 3.1
+# ----------------------------------------------------------------------------
+
+# A pixel word taken at edge E is corrected and reaches the writer in the
+# cycle that edge E + 5 opens. A word whose low pixel lies in bank 5 or 6
+# completes a group, whose write holds the column read of that cycle, and
+# the frame's last word holds the next cycle too, for group 69.
+WRITER_DELAY = 5
+PASS_COLUMNS = 16 * 22
+FRAME_COLUMNS = PASSES * PASS_COLUMNS
+
+
+def group_waits(first_edge):
+    """Cycles whose column read the group writes of a frame hold, by the
+    edge that opens them, for pixel word 0 taken at first_edge. Entry m
+    is the write of group m, and entry 69 the tail."""
+    waits = []
+    for i in range(FRAME_WORDS):
+        (q, r), _ = word_pixels(i)
+        if (q + r) % 7 >= 5:
+            waits.append(first_edge + i + WRITER_DELAY)
+    waits.append(first_edge + FRAME_WORDS + WRITER_DELAY)
+    return waits
+
+
+def held_columns(last_edge, waits):
+    """Column at which each wait holds the scoring of a frame that finds
+    the engine idle, its last word taken at last_edge.
+
+    The frame commits in the cycle after that edge and starts there unless
+    a write holds it, and its column reads run from the next cycle."""
+    waits = sorted(set(waits))
+    start = last_edge
+    while start in waits:
+        start += 1
+    held = {}
+    column = 0
+    cycle = start + 1
+    for wait in waits:
+        if wait < cycle:
+            continue
+        column += wait - cycle
+        if column >= FRAME_COLUMNS:
+            break
+        held[wait] = column
+        cycle = wait + 1
+    return held
+
+
+def placing_pause(waits, last_edge, previous_last, column, group):
+    """Pause behind the frame taken last at previous_last after which the
+    write of the next frame's group holds the given column of the frame
+    whose last word was taken at last_edge. The bench takes a frame's
+    header in the edge after a pause and its pixel words in the edges
+    after that."""
+    for pause in range(2 * FRAME_COLUMNS):
+        first = previous_last + pause + 2
+        arriving = group_waits(first)
+        held = held_columns(last_edge, waits + arriving)
+        if held.get(arriving[group]) == column:
+            return pause, arriving, first + FRAME_WORDS - 1
+    raise ValueError("no pause puts group %d on column %d" % (group, column))
+
+
+def half_group(words):
+    """Gathered banks of the group that a frame cut after its first
+    `words` pixel words leaves open."""
+    (_, _), (q, r) = word_pixels(words - 1)
+    return (q + r) % 7 + 1
+
+
+class WriterRun(Run):
+    """A run that keeps the receiver's slot order, which the cases of the
+    frame store writer place their frames by."""
+
+    def __init__(self, name, shared):
+        super().__init__(name, shared)
+        self.slot = 0
+
+    def section(self, text):
+        self.notes.append("record %d on: %s" % (self.record_count, text))
+
+    def stored(self, image, number):
+        self.frame(image, number)
+        self.slot = (self.slot + 1) % 3
+
+    def cut(self, image, number, words, flags=FRAME_NO_LAST):
+        # The bench sends the header and the first pixel words only.
+        assert half_group(words) < 7
+        self.frame(image, number, length=words + 1, flags=flags)
+
+    def restart(self, threshold):
+        self.slot = 0
+        self.register(REG_SCALE, 2)
+        self.register(REG_THRESHOLD, threshold)
+
+
+def first_columns(run):
+    """Writes on the first column of each pass. The frame that finds the
+    engine idle holds its own first column with group 67. The next frame
+    is placed so that its last groups, 68 and 69, hold the first column of
+    pass 1, and the third so that its group 0 holds that of pass 2. The
+    scored frame is dark, so a pixel of the others read in its place
+    shows in its count."""
+    run.section("writes on the first column of passes 0, 1 and 2")
+    run.idle()
+    run.register(REG_THRESHOLD, 0)
+    own = group_waits(-(FRAME_WORDS - 1))
+    assert held_columns(0, own)[own[-3]] == 0
+    first_pause, second, second_last = placing_pause(own, 0, 0, PASS_COLUMNS, 69)
+    assert held_columns(0, own + second)[second[68]] == PASS_COLUMNS
+    third_pause, _, _ = placing_pause(own + second, 0, second_last, 2 * PASS_COLUMNS, 0)
+    run.stored(8, 0xC000)
+    run.pause(first_pause)
+    run.stored(3, 0xC001)
+    run.pause(third_pause)
+    run.stored(5, 0xC002)
+    run.notes.append("pauses %d and %d cycles" % (first_pause, third_pause))
+
+
+def last_column(run):
+    """A write of group 34 on a frame's last column, with the next frame
+    queued and the following frames sent back to back at full rate and
+    held by pix_busy. Each header is taken while the last groups of the
+    frame ahead are written."""
+    run.section("a write on the last column, frames back to back at full rate")
+    run.idle()
+    run.register(REG_THRESHOLD, 1500)
+    own = group_waits(-(FRAME_WORDS - 1))
+    queued = group_waits(2)
+    pause, _, _ = placing_pause(own + queued, 0, FRAME_WORDS + 1, FRAME_COLUMNS - 1, 34)
+    run.stored(6, 0xC010)
+    run.stored(1, 0xC011)
+    run.pause(pause)
+    run.stored(7, 0xC012)
+    run.stored(2, 0xC013)
+    run.stored(4, 0xC014)
+    run.notes.append("pause %d cycles" % pause)
+
+
+def register_behind(run):
+    """A register write whose header is taken while the last groups of a
+    lone frame are written waits for the frame's record."""
+    run.section("a register write behind a lone frame")
+    run.idle()
+    run.stored(2, 0xC020)
+    run.register(REG_THRESHOLD, 1200)
+    run.read(SPACE_REGISTERS, REG_THRESHOLD)
+    run.stored(3, 0xC021)
+
+
+def aborts(run):
+    """Frames cut by malformed packets with a group half gathered, one of
+    them while a dark frame is scored. The next frame takes the same slot
+    and starts a fresh group."""
+    run.section("frames cut by malformed packets with a group half gathered")
+    run.idle()
+    run.register(REG_THRESHOLD, 0)
+    run.stored(9, 0xC030)
+    run.cut(7, 0xC031, 100)
+    run.stored(10, 0xC032)
+    run.idle()
+    run.cut(1, 0xC033, 149, FRAME_LAST_ON_FINAL)
+    run.word(0, 0, 0x5A5A5A5A)
+    run.stored(11, 0xC034)
+
+
+def reset_cut(run):
+    """A frame cut by reset with a group half gathered, in a slot other
+    than slot 0, which the next frame takes."""
+    run.section("a frame cut by reset with a group half gathered")
+    run.idle()
+    if run.slot == 0:
+        run.stored(0, 0xC040)
+    run.cut(2, 0xC041, 122)
+    run.reset(cycles=3)
+    run.restart(0)
+    run.stored(12, 0xC042)
+
+
+def test_resets(run):
+    """Resets in test mode between two edges, swept over the cycles in
+    which a frame's last groups are gathered, held before the banks and
+    written, and once behind a cut frame's completing word."""
+    run.section("resets in test mode between gathering and writing")
+    run.idle()
+    for delay in range(WRITER_DELAY, WRITER_DELAY + 5):
+        run.stored(delay % 8, 0xC050 + delay)
+        run.reset(delay=delay, test_mode=True)
+        run.restart(1500)
+    run.idle()
+    run.stored(1, 0xC060)
+    run.cut(3, 0xC061, 102)
+    run.reset(delay=WRITER_DELAY + 1, test_mode=True)
+    run.restart(1500)
+    run.stored(6, 0xC062)
+
+
+WRITER_CASES = (first_columns, last_column, register_behind, aborts, reset_cut, test_resets)
+
+
+def writer(shared):
+    run = WriterRun("writer", shared)
+    run.configure(scale=2)
+    for case in WRITER_CASES:
+        case(run)
+    run.finish()
+    return run
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
     shared = Shared()
     builders = (workload, latency, configuration, threshold, malformed,
-                reset_run, sequence, busy, ties, partitions, reference)
+                reset_run, sequence, busy, ties, partitions, reference, writer)
     runs = [build(shared) for build in builders]
     for run in runs:
         run.write_files()
--- a/rtl/col_gen.sv
+++ b/rtl/col_gen.sv
@@ -15,6 +15,9 @@
   input  logic [3:0]            scale,
   output logic                  slot_free,
 
+  // Frame store writes, which hold the reads
+  input  logic                  read_wait,
+
   // Frame store reads
   output logic                  read_valid,
   output logic [1:0]            read_slot,
@@ -68,6 +71,7 @@
   logic         frame_ready;
   logic         last_column;
   logic         start;
+  logic         reading;
 
   // Column stages
   marks_t       marks [READ_STAGES];
@@ -88,9 +92,13 @@
   // Sequencer
   // ==========================================================================
 
+  // In a cycle of a frame store write the sequencer holds and sends an
+  // invalid column, and its events wait with it, so that a write on a
+  // frame's last column frees the slot once.
+  assign reading     = running & ~read_wait;
   assign frame_ready = (pending != 2'd0) | commit;
-  assign last_column = running & (pass == 2'(PASSES - 1)) & (top == 4'd15) & (column == 5'd21);
-  assign start       = frame_ready & (load_count == 8'd0) & (~running | last_column);
+  assign last_column = reading & (pass == 2'(PASSES - 1)) & (top == 4'd15) & (column == 5'd21);
+  assign start       = frame_ready & (load_count == 8'd0) & (~running | last_column) & ~read_wait;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -114,7 +122,7 @@
         score_slot <= (score_slot == 2'd2) ? 2'd0 : score_slot + 2'd1;
       end else if (last_column) begin
         running <= 1'b0;
-      end else if (running) begin
+      end else if (reading) begin
         column <= (column == 5'd21) ? 5'd0 : column + 5'd1;
         if (column == 5'd21) begin
           top <= top + 4'd1;
@@ -137,7 +145,7 @@
     end
   end
 
-  assign read_valid  = running;
+  assign read_valid  = reading;
   assign read_slot   = slot;
   assign read_column = column;
   assign read_top    = top;
@@ -148,9 +156,9 @@
 
   // Marks follow the read through the frame store
   assign marks_now = '{
-    valid:      running,
-    center:     running & (column >= 5'd6),
-    pass_first: running & (column == 5'd0) & (top == 4'd0),
+    valid:      reading,
+    center:     reading & (column >= 5'd6),
+    pass_first: reading & (column == 5'd0) & (top == 4'd0),
     pass:       pass,
     frame_end:  last_column,
     slot:       slot
--- a/rtl/fs_ctrl.sv
+++ b/rtl/fs_ctrl.sv
@@ -21,6 +21,7 @@
   input  logic [4:0]   read_column,
   input  logic [3:0]   read_top,
   output logic [111:0] column_pixels,
+  output logic         read_wait,
 
   // Frame bookkeeping
   input  logic         commit,
@@ -35,19 +36,25 @@
   localparam int BANKS = 7;
 
   // Write stage A
+  logic [2:0]   pixel_bank;
+  logic         pixel_completes;
+  logic         pixel_last;
+  logic         tail_next;
   logic         write_valid;
+  logic         write_complete;
+  logic         write_tail;
   logic [2:0]   write_bank;
+  logic [2:0]   write_bank_high;
   logic [7:0]   write_address_low;
   logic [7:0]   write_address_high;
   logic [15:0]  write_pixel_low;
   logic [15:0]  write_pixel_high;
   logic         write_clk;
 
-  // Write stage B, at the bank pins
-  logic [6:0]   bank_write;
-  logic [7:0]   bank_write_address [BANKS];
-  logic [15:0]  bank_write_data [BANKS];
-  logic         bank_write_clk;
+  // Gathered group, one pixel a bank
+  logic [15:0]  gather_pixel [BANKS];
+  logic [7:0]   gather_address [BANKS];
+  logic         gather_clk;
 
   // Read stage A
   logic         read_valid_a;
@@ -57,16 +64,22 @@
   logic [7:0]   last_row_base;
   logic         read_clk;
 
-  // Read stage B, at the bank pins
+  // Bank pins, shared by reads and writes
+  logic         group_write;
+  logic [6:0]   group_banks;
   logic [2:0]   read_offset [BANKS];
   logic [4:0]   read_row [BANKS];
-  logic         bank_read;
-  logic [7:0]   bank_read_address [BANKS];
+  logic [6:0]   bank_enable;
+  logic [6:0]   bank_write;
+  logic [7:0]   bank_address [BANKS];
+  logic [15:0]  bank_write_data [BANKS];
   logic [2:0]   rotation_b;
   logic [2:0]   rotation_c;
   logic [2:0]   rotation_d;
   logic [15:0]  bank_read_data [BANKS];
-  logic         bank_read_clk;
+  logic         address_clk;
+  logic         data_clk;
+  logic         rotation_clk;
 
   // Bookkeeping
   logic [15:0]  slot_number [3];
@@ -117,12 +130,29 @@
   // Writes
   // ==========================================================================
 
-  // Pixel (2k, r) goes to bank (2k + r) mod 7 and (2k + 1, r) to the next bank
+  // Pixel n of a frame lies in bank n mod 7, so seven consecutive pixels
+  // fill one word of every bank. A word whose low pixel is in bank 5 or 6
+  // completes a group, and the frame's last word leaves pixel 483 alone in
+  // group 69, which is written in the next cycle.
+  assign pixel_bank      = modulo_7({1'b0, pixel_pair, 1'b0} + {1'b0, pixel_row});
+  assign pixel_completes = pixel_valid & (pixel_bank >= 3'd5);
+  assign pixel_last      = pixel_valid & (pixel_row == 5'd21) & (pixel_pair == 4'd10);
+
+  // Writes take the banks two cycles on, so the column read of this cycle
+  // is held back.
+  assign read_wait = pixel_completes | tail_next;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      write_valid <= 1'b0;
+      write_valid    <= 1'b0;
+      write_complete <= 1'b0;
+      write_tail     <= 1'b0;
+      tail_next      <= 1'b0;
     end else begin
-      write_valid <= pixel_valid;
+      write_valid    <= pixel_valid;
+      write_complete <= pixel_completes;
+      write_tail     <= tail_next;
+      tail_next      <= pixel_last;
     end
   end
 
@@ -134,7 +164,7 @@
   );
 
   always_ff @(posedge write_clk) begin
-    write_bank       <= modulo_7({1'b0, pixel_pair, 1'b0} + {1'b0, pixel_row});
+    write_bank       <= pixel_bank;
     write_pixel_low  <= pixel_low;
     write_pixel_high <= pixel_high;
     if (pixel_row == 5'd21) begin
@@ -146,32 +176,24 @@
     end
   end
 
-  // Bank select
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      bank_write <= 7'd0;
-    end else begin
-      for (int b = 0; b < BANKS; b++) begin
-        bank_write[b] <= write_valid & ((write_bank == 3'(b)) | (write_bank == 3'((b + 6) % 7)));
-      end
-    end
-  end
+  assign write_bank_high = (write_bank == 3'd6) ? 3'd0 : write_bank + 3'd1;
 
-  clk_gate u_bank_write_gate (
+  // Gather
+  clk_gate u_gather_gate (
     .clk       (clk),
     .enable    (write_valid),
     .test_mode (test_mode),
-    .gated_clk (bank_write_clk)
+    .gated_clk (gather_clk)
   );
 
-  always_ff @(posedge bank_write_clk) begin
+  always_ff @(posedge gather_clk) begin
     for (int b = 0; b < BANKS; b++) begin
       if (write_bank == 3'(b)) begin
-        bank_write_address[b] <= write_address_low;
-        bank_write_data[b]    <= write_pixel_low;
-      end else begin
-        bank_write_address[b] <= write_address_high;
-        bank_write_data[b]    <= write_pixel_high;
+        gather_pixel[b]   <= write_pixel_low;
+        gather_address[b] <= write_address_low;
+      end else if (write_bank_high == 3'(b)) begin
+        gather_pixel[b]   <= write_pixel_high;
+        gather_address[b] <= write_address_high;
       end
     end
   end
@@ -184,10 +206,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_valid_a <= 1'b0;
-      bank_read    <= 1'b0;
     end else begin
       read_valid_a <= read_valid;
-      bank_read    <= read_valid_a;
     end
   end
 
@@ -205,32 +225,89 @@
     last_row_base <= slot_base(read_slot) + 8'd66 + 8'(divide_by_7(read_column));
   end
 
-  clk_gate u_bank_read_gate (
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      read_offset[b] = modulo_7(6'(b + 7) - {3'd0, rotation_a});
+      read_row[b]    = {1'b0, top_a} + {2'd0, read_offset[b]};
+    end
+  end
+
+  // ==========================================================================
+  // Bank pins
+  // ==========================================================================
+
+  // A group write takes the pixels of the completing word that belong to
+  // the group, and the gathered pixels for the rest. The tail write of
+  // group 69 has only bank 0.
+  assign group_write = write_complete | write_tail;
+  assign group_banks = write_complete ? 7'h7f : {6'd0, write_tail};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bank_enable <= 7'd0;
+      bank_write  <= 7'd0;
+    end else begin
+      bank_enable <= group_banks | {7{read_valid_a}};
+      bank_write  <= group_banks;
+    end
+  end
+
+  clk_gate u_address_gate (
     .clk       (clk),
-    .enable    (read_valid_a),
+    .enable    (group_write | read_valid_a),
     .test_mode (test_mode),
-    .gated_clk (bank_read_clk)
+    .gated_clk (address_clk)
   );
 
-  always_comb begin
+  always_ff @(posedge address_clk) begin
     for (int b = 0; b < BANKS; b++) begin
-      read_offset[b] = modulo_7(6'(b + 7) - {3'd0, rotation_a});
-      read_row[b]    = {1'b0, top_a} + {2'd0, read_offset[b]};
+      if (group_write) begin
+        if (write_complete & (write_bank == 3'(b))) begin
+          bank_address[b] <= write_address_low;
+        end else if (write_complete & (write_bank == 3'd5) & (b == 6)) begin
+          bank_address[b] <= write_address_high;
+        end else begin
+          bank_address[b] <= gather_address[b];
+        end
+      end else if (read_row[b] == 5'd21) begin
+        bank_address[b] <= last_row_base;
+      end else begin
+        bank_address[b] <= column_base + 8'(divide_by_7(read_row[b]));
+      end
     end
   end
 
-  always_ff @(posedge bank_read_clk) begin
-    rotation_b <= rotation_a;
+  clk_gate u_data_gate (
+    .clk       (clk),
+    .enable    (group_write),
+    .test_mode (test_mode),
+    .gated_clk (data_clk)
+  );
+
+  always_ff @(posedge data_clk) begin
     for (int b = 0; b < BANKS; b++) begin
-      if (read_row[b] == 5'd21) begin
-        bank_read_address[b] <= last_row_base;
+      if (write_complete & (write_bank == 3'(b))) begin
+        bank_write_data[b] <= write_pixel_low;
+      end else if (write_complete & (write_bank == 3'd5) & (b == 6)) begin
+        bank_write_data[b] <= write_pixel_high;
       end else begin
-        bank_read_address[b] <= column_base + 8'(divide_by_7(read_row[b]));
+        bank_write_data[b] <= gather_pixel[b];
       end
     end
   end
 
   // Rotation follows the read through the macro and its data register
+  clk_gate u_rotation_gate (
+    .clk       (clk),
+    .enable    (read_valid_a),
+    .test_mode (test_mode),
+    .gated_clk (rotation_clk)
+  );
+
+  always_ff @(posedge rotation_clk) begin
+    rotation_b <= rotation_a;
+  end
+
   always_ff @(posedge clk) begin
     rotation_c <= rotation_b;
     rotation_d <= rotation_c;
@@ -255,15 +332,14 @@
   // ==========================================================================
 
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
-    mem_bank u_bank (
-      .clk           (clk),
-      .test_mode     (test_mode),
-      .write_enable  (bank_write[b]),
-      .write_address (bank_write_address[b]),
-      .write_data    (bank_write_data[b]),
-      .read_enable   (bank_read),
-      .read_address  (bank_read_address[b]),
-      .read_data     (bank_read_data[b])
+    mem_bank_sp u_bank (
+      .clk        (clk),
+      .test_mode  (test_mode),
+      .enable     (bank_enable[b]),
+      .write      (bank_write[b]),
+      .address    (bank_address[b]),
+      .write_data (bank_write_data[b]),
+      .read_data  (bank_read_data[b])
     );
   end
 
@@ -315,4 +391,134 @@
     end
   end
 
+  // ==========================================================================
+  // Writer rules
+  // ==========================================================================
+
+  // Assertions are judged once a reset has reached the unit, since its
+  // registers may start in any state. The records below serve only them.
+  logic checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checking <= 1'b1;
+    end
+  end
+
+  logic [4:0]  write_row;
+  logic [3:0]  write_pair;
+  logic [1:0]  write_slot;
+  logic [1:0]  tail_slot;
+  logic [1:0]  gather_slot [BANKS];
+  logic [69:0] group_done [3];
+  logic        word_written [BANKS][256];
+  logic [8:0]  group_index;
+  logic        slot_kept;
+  logic        group_fresh;
+  logic        read_written;
+
+  always_ff @(posedge write_clk) begin
+    write_row  <= pixel_row;
+    write_pair <= pixel_pair;
+    write_slot <= pixel_slot;
+  end
+
+  always_ff @(posedge clk) begin
+    tail_slot <= write_slot;
+  end
+
+  always_ff @(posedge gather_clk) begin
+    for (int b = 0; b < BANKS; b++) begin
+      if ((write_bank == 3'(b)) | (write_bank_high == 3'(b))) begin
+        gather_slot[b] <= write_slot;
+      end
+    end
+  end
+
+  // Group of the completing word's bank-6 pixel
+  assign group_index = write_tail ? 9'd69 : 9'((22 * write_row + 2 * write_pair - write_bank) / 7);
+
+  always_comb begin
+    slot_kept = 1'b1;
+    if (write_complete) begin
+      for (int b = 0; b < BANKS; b++) begin
+        if ((write_bank != 3'(b)) & ~((write_bank == 3'd5) & (b == 6)) & (gather_slot[b] != write_slot)) begin
+          slot_kept = 1'b0;
+        end
+      end
+    end
+    if (write_tail & (gather_slot[0] != tail_slot)) begin
+      slot_kept = 1'b0;
+    end
+  end
+
+  always_comb begin
+    group_fresh = 1'b1;
+    if (write_complete & group_done[write_slot][group_index]) begin
+      group_fresh = 1'b0;
+    end
+    if (write_tail & ((group_done[tail_slot] & {1'b1, 69'd0}) != 70'd0 || (&group_done[tail_slot][68:0]) == 1'b0)) begin
+      group_fresh = 1'b0;
+    end
+  end
+
+  always_comb begin
+    read_written = 1'b1;
+    for (int b = 0; b < BANKS; b++) begin
+      if (bank_enable[b] & ~bank_write[b] & ~word_written[b][bank_address[b]]) begin
+        read_written = 1'b0;
+      end
+    end
+  end
+
+  // A frame's first word empties its slot's records
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int s = 0; s < 3; s++) begin
+        group_done[s] <= 70'd0;
+      end
+      for (int b = 0; b < BANKS; b++) begin
+        for (int a = 0; a < 256; a++) begin
+          word_written[b][a] <= 1'b0;
+        end
+      end
+    end else begin
+      if (write_valid & (write_row == 5'd0) & (write_pair == 4'd0)) begin
+        group_done[write_slot] <= 70'd0;
+        for (int b = 0; b < BANKS; b++) begin
+          for (int a = 0; a < 70; a++) begin
+            word_written[b][slot_base(write_slot) + 8'(a)] <= 1'b0;
+          end
+        end
+      end
+      if (write_complete) begin
+        group_done[write_slot][group_index] <= 1'b1;
+      end
+      if (write_tail) begin
+        group_done[tail_slot][69] <= 1'b1;
+      end
+      for (int b = 0; b < BANKS; b++) begin
+        if (bank_write[b]) begin
+          word_written[b][bank_address[b]] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // No bank is read and written in one cycle.
+  bank_one_access: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    !(read_valid_a & group_write));
+
+  // Every pixel of a group was gathered for the slot that the group goes to.
+  group_one_slot: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    slot_kept);
+
+  // Every group of a frame is written once, and the tail finds the rest written.
+  group_written_once: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    group_fresh);
+
+  // No column read reaches a word before its group is written.
+  word_written_before_read: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    read_written);
+
 endmodule
--- a/rtl/mem_bank_sp.sv
+++ b/rtl/mem_bank_sp.sv
@@ -0,0 +1,55 @@
+// ============================================================================
+// mem_bank_sp.sv : frame store bank, single-port 256x16
+// ============================================================================
+
+module mem_bank_sp (
+  input  logic        clk,
+  input  logic        test_mode,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [7:0]  address,
+  input  logic [15:0] write_data,
+  output logic [15:0] read_data
+);
+
+  logic [15:0] macro_data;
+  logic        read_done;
+  logic        data_clk;
+
+  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (enable),
+    .A_WEN       (write),
+    .A_REN       (~write),
+    .A_ADDR      (address),
+    .A_DIN       (write_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (macro_data),
+    .A_BM        ({16{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (8'd0),
+    .A_BIST_DIN  (16'd0),
+    .A_BIST_BM   (16'd0)
+  );
+
+  // Read data register, loaded only after a read
+  always_ff @(posedge clk) begin
+    read_done <= enable & ~write;
+  end
+
+  clk_gate u_data_gate (
+    .clk       (clk),
+    .enable    (read_done),
+    .test_mode (test_mode),
+    .gated_clk (data_clk)
+  );
+
+  always_ff @(posedge data_clk) begin
+    read_data <= macro_data;
+  end
+
+endmodule
--- a/rtl/trg_top.sv
+++ b/rtl/trg_top.sv
@@ -66,6 +66,7 @@
   logic [4:0]            read_column;
   logic [3:0]            read_top;
   logic [111:0]          column_pixels;
+  logic                  read_wait;
   logic                  slot_free;
   logic                  engine_idle;
   logic [15:0]           record_number;
@@ -195,6 +196,7 @@
     .read_column   (read_column),
     .read_top      (read_top),
     .column_pixels (column_pixels),
+    .read_wait     (read_wait),
     .commit        (commit),
     .commit_slot   (word_slot),
     .commit_number (frame_number),
@@ -212,6 +214,7 @@
     .template_access (template_access),
     .scale           (scale),
     .slot_free       (slot_free),
+    .read_wait       (read_wait),
     .read_valid      (read_valid),
     .read_slot       (read_slot),
     .read_column     (read_column),
--- a/tests/cases/writer.expect.hex
+++ b/tests/cases/writer.expect.hex
@@ -0,0 +1,68 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+// first entry: number of words
+0000000000000000041
+002140000000021c000
+000b430000fb3b0000f
+001bb80000fbb00000f
+002140000000300c001
+000dd30294ce53029b5
+001e5b0288bed302893
+002140000000500c002
+000e23015f7e9b0160b
+001e1b0144aea30153c
+00214000000069ac010
+000b5b41e97b5301ee4
+001bd301deabcb01df3
+002140000000850c011
+000c2b0178bcab017ef
+001cb3016a9c330176f
+002140000000a4ac012
+000d2b01069d2301136
+001d1b00f98da301010
+002140000000c3ac013
+000953a166e9cb91751
+001a43a143e94b5152c
+002140000000e71c014
+000b3b028bfb43028c9
+001acb0284bb33028a8
+00214000000103ac020
+000953a166e9cb91751
+001a43a143e94b5152c
+0022000000000000000
+00100000000000004b0
+002140000001293c021
+000dd30294ce53029b5
+001e5b0288bed302893
+00214000000143ec030
+0008a30000f89b0000f
+0019180000f9100000f
+0021400000016ecc032
+000e63c09299dba0929
+00191300860d9b50869
+0021400000018b3c034
+000a235095ae9390965
+0019a3c08c3a1b00926
+0121400000000b1c042
+010a1b50903a9bc0932
+011a23a0877e9300882
+012140000000300c055
+010e23015f7e9b0160b
+011e1b0144aea30153c
+02214000000009ac056
+020b5b41e97b5301ee4
+021bd301deabcb01df3
+03214000000004ac057
+030d2b01069d2301136
+031d1b00f98da301010
+042140000000040c058
+040cb3c2107c3b021c9
+041cbb01f42c3342045
+052140000000050c059
+050c2b0178bcab017ef
+051cb3016a9c330176f
+062140000000050c060
+060c2b0178bcab017ef
+061cb3016a9c330176f
+07214000000009ac062
+070b5b41e97b5301ee4
+071bd301deabcb01df3
--- a/tests/cases/writer.stim.hex
+++ b/tests/cases/writer.stim.hex
@@ -0,0 +1,96 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+// record 0 on: writes on the first column of passes 0, 1 and 2
+// pauses 176 and 349 cycles
+// record 3 on: a write on the last column, frames back to back at full rate
+// pause 791 cycles
+// record 8 on: a register write behind a lone frame
+// record 11 on: frames cut by malformed packets with a group half gathered
+// record 14 on: a frame cut by reset with a group half gathered
+// record 15 on: resets in test mode between gathering and writing
+0e0000000001949c
+0200000402000000
+0200000401200200
+0100000620000001
+0100000100000002
+0400000000000018
+0100000620000000
+0100000100000000
+0308000000f3c000
+04000000000000b0
+0303000100f3c001
+040000000000015d
+0305000200f3c002
+0400030000000018
+0100030620000000
+01000301000005dc
+0306000300f3c010
+0301000400f3c011
+0400000000000317
+0307000500f3c012
+0302000600f3c013
+0304000700f3c014
+0400080000000018
+0302000800f3c020
+0100090620000000
+01000901000004b0
+0100090730000000
+0303000a00f3c021
+04000b0000000018
+01000b0620000000
+01000b0100000000
+0309000b00f3c030
+0307100c0065c031
+030a000c00f3c032
+04000d0000000018
+0301200d0096c033
+01000d005a5a5a5a
+030b000d00f3c034
+04000e0000000018
+0302100e007bc041
+0600000000000003
+01000e0620000001
+01000e0100000002
+01000e0620000000
+01000e0100000000
+030c000e00f3c042
+04000f0000000018
+0305000f00f3c055
+0600002000050003
+0100100620000001
+0100100100000002
+0100100620000000
+01001001000005dc
+0306001000f3c056
+0600002000060003
+0100110620000001
+0100110100000002
+0100110620000000
+01001101000005dc
+0307001100f3c057
+0600002000070003
+0100120620000001
+0100120100000002
+0100120620000000
+01001201000005dc
+0300001200f3c058
+0600002000080003
+0100130620000001
+0100130100000002
+0100130620000000
+01001301000005dc
+0301001300f3c059
+0600002000090003
+0100140620000001
+0100140100000002
+0100140620000000
+01001401000005dc
+0400140000000018
+0301001400f3c060
+030310150067c061
+0600002000060003
+0100150620000001
+0100150100000002
+0100150620000000
+01001501000005dc
+0306001500f3c062
+0f00160000000000
