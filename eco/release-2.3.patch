Release 2.3: clock gating of the scoring partition, for less power at the
same function, cycle for cycle, as release 2.1. Applied over the sources
with the release 2.1 patch. The shares are those of one partition copy in
the sign-off power run of the routed 2.1 partition at the typical corner
on the workload, 25.29 mW in all.

Each gated register stage carries an assertion that the stage reading it
does so only in the cycle after it loaded, on its data: the register
equals what its input held at the edge before. The assertions are judged
once a reset has reached the partition.

Center flags and lane clocks (trg_part). The register stages from the
pair terms to the merge's local key are clocked only in the cycles that
carry a center, 61.7% of the workload's cycles. Five flags follow the
hop's center flag, one for each stage after the pair terms, and each
stage's gate opens on its flag. One gate for each stage of the tree
serves all eight lanes, since a lane's registers spread over most of the
partition and a gate in each lane took 3.6 mW more clock buffers and
4,100 um2 more cells.

--- a/rtl/trg_part.sv
+++ b/rtl/trg_part.sv
@@ -51,6 +51,17 @@
   output logic [7:0]            scan_out
 );
 
+  logic [5:1]                       center_stage;
+  logic                             terms_enable;
+  logic                             first_enable;
+  logic                             second_enable;
+  logic                             score_enable;
+  logic                             stage_enable;
+  logic                             local_enable;
+  logic                             first_clk;
+  logic                             second_clk;
+  logic                             score_clk;
+
   logic [7:0]                       center;
   logic [9:0]                       center_triple;
   logic [18:1][8:0]                 pair_sum;
@@ -90,23 +101,72 @@
     .col_out_pass       (col_out_pass)
   );
 
+  // Center flags, one for each register stage from the pair terms to the
+  // merge's local key. Those stages are clocked only for a center.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      center_stage <= '0;
+    end else begin
+      center_stage <= {center_stage[4:1], col_out_center};
+    end
+  end
+
+  assign terms_enable  = col_out_center;
+  assign first_enable  = center_stage[1];
+  assign second_enable = center_stage[2];
+  assign score_enable  = center_stage[3];
+  assign stage_enable  = center_stage[4];
+  assign local_enable  = center_stage[5];
+
   // Window and pair sums
   part_window u_window (
     .clk           (clk),
+    .rst_n         (rst_n),
     .test_mode     (test_mode),
     .newest        (col_out_data),
     .newest_valid  (col_out_valid),
+    .terms_enable  (terms_enable),
+    .first_enable  (first_enable),
     .center        (center),
     .center_triple (center_triple),
     .pair_sum      (pair_sum),
     .pair_triple   (pair_triple)
   );
 
+  // Tree stage clocks of all lanes
+  clk_gate u_first_gate (
+    .clk       (clk),
+    .enable    (first_enable),
+    .test_mode (test_mode),
+    .gated_clk (first_clk)
+  );
+
+  clk_gate u_second_gate (
+    .clk       (clk),
+    .enable    (second_enable),
+    .test_mode (test_mode),
+    .gated_clk (second_clk)
+  );
+
+  clk_gate u_score_gate (
+    .clk       (clk),
+    .enable    (score_enable),
+    .test_mode (test_mode),
+    .gated_clk (score_clk)
+  );
+
   // Template lanes
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     part_lane u_lane (
       .clk           (clk),
+      .rst_n         (rst_n),
       .test_mode     (test_mode),
+      .second_enable (second_enable),
+      .score_enable  (score_enable),
+      .stage_enable  (stage_enable),
+      .first_clk     (first_clk),
+      .second_clk    (second_clk),
+      .score_clk     (score_clk),
       .swap          (swap),
       .shadow        (shadow[l]),
       .center        (center),
@@ -122,6 +182,9 @@
   part_merge u_merge (
     .clk             (clk),
     .rst_n           (rst_n),
+    .test_mode       (test_mode),
+    .stage_enable    (stage_enable),
+    .local_enable    (local_enable),
     .lane_score      (lane_score),
     .lane_tnum       (lane_tnum),
     .chain_in_score  (chain_in_score),
@@ -165,6 +228,7 @@
   part_cfg u_cfg (
     .clk          (clk),
     .rst_n        (rst_n),
+    .test_mode    (test_mode),
     .cfg_sel      (cfg_sel),
     .cfg_write    (cfg_write),
     .cfg_addr     (cfg_addr),

Pair terms (part_window). The center and the 18 pair sums with their
triples, 378 registers and 3.19 mW, clocked every cycle.

--- a/rtl/part_window.sv
+++ b/rtl/part_window.sv
@@ -6,10 +6,13 @@
   import trg_pkg::*;
 (
   input  logic                clk,
+  input  logic                rst_n,
   input  logic                test_mode,
 
   input  logic [COL_BITS-1:0] newest,
   input  logic                newest_valid,
+  input  logic                terms_enable,
+  input  logic                first_enable,
 
   output logic [7:0]          center,
   output logic [9:0]          center_triple,
@@ -28,9 +31,12 @@
                                     -3, -2, -1,  0};
 
   logic                window_clk;
+  logic                terms_clk;
   logic [COL_BITS-1:0] history [6];
   logic [COL_BITS-1:0] window [7];
   logic [8:0]          sum [1:18];
+  logic [18:1][8:0]    sum_next;
+  logic [18:1][10:0]   triple_next;
 
   // Window shift
   clk_gate u_window_gate (
@@ -64,16 +70,38 @@
 
     assign sum[k] = {1'b0, window[PLUS_COLUMN][8*PLUS_ROW +: 8]}
                   + {1'b0, window[MINUS_COLUMN][8*MINUS_ROW +: 8]};
+
+    assign sum_next[k]    = sum[k];
+    assign triple_next[k] = {2'b00, sum[k]} + {1'b0, sum[k], 1'b0};
   end
 
-  // Shared multiples
-  always_ff @(posedge clk) begin
+  // Shared multiples, loaded only for a column that completes a center
+  clk_gate u_terms_gate (
+    .clk       (clk),
+    .enable    (terms_enable),
+    .test_mode (test_mode),
+    .gated_clk (terms_clk)
+  );
+
+  always_ff @(posedge terms_clk) begin
     center        <= window[3][31:24];
     center_triple <= {2'b00, window[3][31:24]} + {1'b0, window[3][31:24], 1'b0};
-    for (int k = 1; k <= 18; k++) begin
-      pair_sum[k]    <= sum[k];
-      pair_triple[k] <= {2'b00, sum[k]} + {1'b0, sum[k], 1'b0};
+    pair_sum      <= sum_next;
+    pair_triple   <= triple_next;
+  end
+
+  // Assertions are judged once a reset has reached the partition, since
+  // its registers may start in any state.
+  logic checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checking <= 1'b1;
     end
   end
 
+  // The first tree stage loads only terms loaded at the edge before.
+  terms_loaded: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    first_enable |-> center == $past(window[3][31:24]) && pair_sum == $past(sum_next) && pair_triple == $past(triple_next));
+
 endmodule

Adder tree stages (part_lane). The first and second sums and the score,
each with its template number, 1,048 registers in the eight lanes and
7.64 mW, clocked every cycle. They now take the gated stage clocks.

--- a/rtl/part_lane.sv
+++ b/rtl/part_lane.sv
@@ -6,8 +6,19 @@
   import trg_pkg::*;
 (
   input  logic                  clk,
+  input  logic                  rst_n,
   input  logic                  test_mode,
 
+  // Stage enables, for the assertions
+  input  logic                  second_enable,
+  input  logic                  score_enable,
+  input  logic                  stage_enable,
+
+  // Tree stage clocks, gated for a center
+  input  logic                  first_clk,
+  input  logic                  second_clk,
+  input  logic                  score_clk,
+
   // Weights
   input  logic                  swap,
   input  logic [44:0]           shadow,
@@ -34,6 +45,9 @@
   logic [14:0]          second_major;
   logic [13:0]          second_minor;
   logic [TNUM_BITS-1:0] second_tnum;
+  logic [14:0]          second_major_next;
+  logic [13:0]          second_minor_next;
+  logic [SCORE_BITS-1:0] score_next;
 
   // Active weights
   clk_gate u_active_gate (
@@ -78,22 +92,48 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge first_clk) begin
     first_sum  <= quad_level;
     first_tnum <= active[44:38];
   end
 
   // Tree levels 3 and 4
-  always_ff @(posedge clk) begin
-    second_major <= {1'b0, {1'b0, first_sum[0]} + {1'b0, first_sum[1]}} + {2'b00, first_sum[4]};
-    second_minor <= {1'b0, first_sum[2]} + {1'b0, first_sum[3]};
+  assign second_major_next = {1'b0, {1'b0, first_sum[0]} + {1'b0, first_sum[1]}} + {2'b00, first_sum[4]};
+  assign second_minor_next = {1'b0, first_sum[2]} + {1'b0, first_sum[3]};
+
+  always_ff @(posedge second_clk) begin
+    second_major <= second_major_next;
+    second_minor <= second_minor_next;
     second_tnum  <= first_tnum;
   end
 
   // Score
-  always_ff @(posedge clk) begin
-    score <= {1'b0, second_major} + {2'b00, second_minor};
+  assign score_next = {1'b0, second_major} + {2'b00, second_minor};
+
+  always_ff @(posedge score_clk) begin
+    score <= score_next;
     tnum  <= second_tnum;
   end
 
+  // Assertions are judged once a reset has reached the partition, since
+  // its registers may start in any state.
+  logic checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checking <= 1'b1;
+    end
+  end
+
+  // Each stage is read only in the cycle after it loaded.
+  first_loaded: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    second_enable |-> first_sum[0] == $past(quad_level[0]) && first_sum[1] == $past(quad_level[1])
+                      && first_sum[2] == $past(quad_level[2]) && first_sum[3] == $past(quad_level[3])
+                      && first_sum[4] == $past(quad_level[4]) && first_tnum == $past(active[44:38]));
+  second_loaded: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    score_enable |-> second_major == $past(second_major_next) && second_minor == $past(second_minor_next)
+                     && second_tnum == $past(first_tnum));
+  score_loaded: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    stage_enable |-> score == $past(score_next) && tnum == $past(second_tnum));
+
 endmodule

Key stages (part_merge). The stage keys and the local key, 69 registers
and 0.51 mW, clocked every cycle. The chain takes the local key only in a
cycle with chain_in_valid.

--- a/rtl/part_merge.sv
+++ b/rtl/part_merge.sv
@@ -7,6 +7,11 @@
 (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             test_mode,
+
+  // Stage enables
+  input  logic                             stage_enable,
+  input  logic                             local_enable,
 
   // Lane results
   input  logic [LANES-1:0][SCORE_BITS-1:0] lane_score,
@@ -40,8 +45,11 @@
   logic [KEY_BITS-1:0] quarter_key [QUARTER];
   logic [KEY_BITS-1:0] stage_key   [QUARTER];
   logic [KEY_BITS-1:0] local_key;
+  logic [KEY_BITS-1:0] local_next;
   logic [KEY_BITS-1:0] chain_key;
   logic                take_local;
+  logic                stage_clk;
+  logic                local_clk;
 
   // Keys, lower template number wins a tie
   for (genvar i = 0; i < LANES; i++) begin : g_key
@@ -61,18 +69,52 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Key stages, clocked only for a center
+  clk_gate u_stage_gate (
+    .clk       (clk),
+    .enable    (stage_enable),
+    .test_mode (test_mode),
+    .gated_clk (stage_clk)
+  );
+
+  clk_gate u_local_gate (
+    .clk       (clk),
+    .enable    (local_enable),
+    .test_mode (test_mode),
+    .gated_clk (local_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
     stage_key <= quarter_key;
   end
 
-  always_ff @(posedge clk) begin
-    local_key <= (stage_key[0] > stage_key[1]) ? stage_key[0] : stage_key[1];
+  assign local_next = (stage_key[0] > stage_key[1]) ? stage_key[0] : stage_key[1];
+
+  always_ff @(posedge local_clk) begin
+    local_key <= local_next;
   end
 
   // Chain register
   assign chain_key  = {chain_in_score, ~chain_in_tnum};
   assign take_local = chain_in_valid && (local_key > chain_key);
 
+  // Assertions are judged once a reset has reached the partition, since
+  // its registers may start in any state.
+  logic checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checking <= 1'b1;
+    end
+  end
+
+  // The local key reads stage keys, and the chain the local key, only in
+  // the cycle after they loaded.
+  stage_loaded: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    local_enable |-> stage_key[0] == $past(quarter_key[0]) && stage_key[1] == $past(quarter_key[1]));
+  local_loaded: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    chain_in_valid |-> local_key == $past(local_next));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       chain_out_score <= '0;

Configuration write data (part_cfg). 64 registers and 0.39 mW, clocked
every cycle while the memory takes them only for a write. They are now
loaded only for a write.

--- a/rtl/part_cfg.sv
+++ b/rtl/part_cfg.sv
@@ -5,6 +5,7 @@
 module part_cfg (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   // Spine
   input  logic        cfg_sel,
@@ -23,6 +24,8 @@
 );
 
   logic read_pending [2];
+  logic wdata_enable;
+  logic wdata_clk;
 
   // Request register
   always_ff @(posedge clk or negedge rst_n) begin
@@ -30,11 +33,27 @@
       access       <= 1'b0;
       access_write <= 1'b0;
       access_addr  <= '0;
-      access_wdata <= '0;
     end else begin
       access       <= cfg_sel;
       access_write <= cfg_write;
       access_addr  <= cfg_addr;
+    end
+  end
+
+  // Write data, loaded only for a write
+  assign wdata_enable = cfg_sel & cfg_write;
+
+  clk_gate u_wdata_gate (
+    .clk       (clk),
+    .enable    (wdata_enable),
+    .test_mode (test_mode),
+    .gated_clk (wdata_clk)
+  );
+
+  always_ff @(posedge wdata_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_wdata <= '0;
+    end else begin
       access_wdata <= cfg_wdata;
     end
   end
@@ -55,4 +74,18 @@
     end
   end
 
+  // Assertions are judged once a reset has reached the partition, since
+  // its registers may start in any state.
+  logic checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checking <= 1'b1;
+    end
+  end
+
+  // The memory takes the write data only in the cycle after it loaded.
+  wdata_loaded: assert property (@(posedge clk) disable iff (!rst_n || !checking)
+    (access && access_write) |-> access_wdata == $past(cfg_wdata));
+
 endmodule
