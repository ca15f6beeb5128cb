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
