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
