Release 2.3: clock gating of the scoring partition, for less power at the
same function, cycle for cycle, as release 2.1. Applied over the sources
with the release 2.1 patch. The shares are those of one partition copy in
the sign-off power run of the routed 2.1 partition at the typical corner
on the workload, 25.29 mW in all.

Center flags, lane clocks and their assertions (trg_part). The register
stages from the pair terms to the merge's local key are clocked only in
the cycles that carry a center, 61.7% of the workload's cycles. A flag for
each stage follows the hop's center flag, and each stage's gate opens on
its flag. One gate for each stage of the tree serves all eight lanes,
since a lane's registers spread over most of the partition and a gate in
each lane took 3.6 mW more clock buffers and 4,100 um2 more cells. The
assertions hold that every stage loads only from a stage that loaded at
the edge before.

--- a/rtl/trg_part.sv
+++ b/rtl/trg_part.sv
@@ -51,6 +51,17 @@
   output logic [7:0]            scan_out
 );
 
+  logic [6:1]                       center_stage;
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
@@ -90,23 +101,73 @@
     .col_out_pass       (col_out_pass)
   );
 
+  // Center flags, one for each register stage from the pair terms to the
+  // merge's local key. Those stages are clocked only for a center.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      center_stage <= '0;
+    end else begin
+      center_stage <= {center_stage[5:1], col_out_center};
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
+  // Each stage reads only what the stage before it loaded at the last edge.
+  first_reads_fresh:  assert property (@(posedge clk) disable iff (!rst_n) first_enable  |-> $past(terms_enable));
+  second_reads_fresh: assert property (@(posedge clk) disable iff (!rst_n) second_enable |-> $past(first_enable));
+  score_reads_fresh:  assert property (@(posedge clk) disable iff (!rst_n) score_enable  |-> $past(second_enable));
+  stage_reads_fresh:  assert property (@(posedge clk) disable iff (!rst_n) stage_enable  |-> $past(score_enable));
+  local_reads_fresh:  assert property (@(posedge clk) disable iff (!rst_n) local_enable  |-> $past(stage_enable));
+
   // Window and pair sums
   part_window u_window (
     .clk           (clk),
     .test_mode     (test_mode),
     .newest        (col_out_data),
     .newest_valid  (col_out_valid),
+    .terms_enable  (terms_enable),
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
       .test_mode     (test_mode),
+      .first_clk     (first_clk),
+      .second_clk    (second_clk),
+      .score_clk     (score_clk),
       .swap          (swap),
       .shadow        (shadow[l]),
       .center        (center),
@@ -122,6 +183,9 @@
   part_merge u_merge (
     .clk             (clk),
     .rst_n           (rst_n),
+    .test_mode       (test_mode),
+    .stage_enable    (stage_enable),
+    .local_enable    (local_enable),
     .lane_score      (lane_score),
     .lane_tnum       (lane_tnum),
     .chain_in_score  (chain_in_score),
@@ -165,6 +229,7 @@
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
@@ -10,6 +10,7 @@
 
   input  logic [COL_BITS-1:0] newest,
   input  logic                newest_valid,
+  input  logic                terms_enable,
 
   output logic [7:0]          center,
   output logic [9:0]          center_triple,
@@ -28,6 +29,7 @@
                                     -3, -2, -1,  0};
 
   logic                window_clk;
+  logic                terms_clk;
   logic [COL_BITS-1:0] history [6];
   logic [COL_BITS-1:0] window [7];
   logic [8:0]          sum [1:18];
@@ -66,8 +68,15 @@
                   + {1'b0, window[MINUS_COLUMN][8*MINUS_ROW +: 8]};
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
     for (int k = 1; k <= 18; k++) begin

Adder tree stages (part_lane). The first and second sums and the score,
each with its template number, 1,048 registers in the eight lanes and
7.64 mW, clocked every cycle. They now take the gated stage clocks.

--- a/rtl/part_lane.sv
+++ b/rtl/part_lane.sv
@@ -8,6 +8,11 @@
   input  logic                  clk,
   input  logic                  test_mode,
 
+  // Tree stage clocks, gated for a center
+  input  logic                  first_clk,
+  input  logic                  second_clk,
+  input  logic                  score_clk,
+
   // Weights
   input  logic                  swap,
   input  logic [44:0]           shadow,
@@ -78,20 +83,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge first_clk) begin
     first_sum  <= quad_level;
     first_tnum <= active[44:38];
   end
 
   // Tree levels 3 and 4
-  always_ff @(posedge clk) begin
+  always_ff @(posedge second_clk) begin
     second_major <= {1'b0, {1'b0, first_sum[0]} + {1'b0, first_sum[1]}} + {2'b00, first_sum[4]};
     second_minor <= {1'b0, first_sum[2]} + {1'b0, first_sum[3]};
     second_tnum  <= first_tnum;
   end
 
   // Score
-  always_ff @(posedge clk) begin
+  always_ff @(posedge score_clk) begin
     score <= {1'b0, second_major} + {2'b00, second_minor};
     tnum  <= second_tnum;
   end

Key stages (part_merge). The stage keys and the local key, 69 registers
and 0.51 mW, clocked every cycle. The chain takes the local key only in a
cycle with chain_in_valid, so the assertion ties chain_in_valid to a
local key loaded at the edge before.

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
@@ -42,6 +47,8 @@
   logic [KEY_BITS-1:0] local_key;
   logic [KEY_BITS-1:0] chain_key;
   logic                take_local;
+  logic                stage_clk;
+  logic                local_clk;
 
   // Keys, lower template number wins a tie
   for (genvar i = 0; i < LANES; i++) begin : g_key
@@ -61,11 +68,26 @@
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
+  always_ff @(posedge local_clk) begin
     local_key <= (stage_key[0] > stage_key[1]) ? stage_key[0] : stage_key[1];
   end
 
@@ -73,6 +95,9 @@
   assign chain_key  = {chain_in_score, ~chain_in_tnum};
   assign take_local = chain_in_valid && (local_key > chain_key);
 
+  // The chain takes a local key only in the cycle after it was loaded.
+  local_key_fresh: assert property (@(posedge clk) disable iff (!rst_n) chain_in_valid |-> $past(local_enable));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       chain_out_score <= '0;

Configuration registers (part_cfg). The write data and the read response,
128 registers and 0.78 mW, clocked every cycle while they change only on
a write or a read. The write data is now loaded only for a write, and the
response only when it is loaded or cleared. The assertions hold that the
memory takes the write data only after a write loaded it, and that a held
response is zero, as the ungated register would load.

--- a/rtl/part_cfg.sv
+++ b/rtl/part_cfg.sv
@@ -5,6 +5,7 @@
 module part_cfg (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   // Spine
   input  logic        cfg_sel,
@@ -23,6 +24,10 @@
 );
 
   logic read_pending [2];
+  logic wdata_enable;
+  logic wdata_clk;
+  logic rdata_enable;
+  logic rdata_clk;
 
   // Request register
   always_ff @(posedge clk or negedge rst_n) begin
@@ -30,29 +35,67 @@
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
 
+  // The memory takes the write data only in the cycle after it was loaded.
+  wdata_fresh: assert property (@(posedge clk) disable iff (!rst_n) (access && access_write) |-> $past(wdata_enable));
+
   // Read response, cfg_rvalid four cycles after cfg_sel
-  // Read data is zero outside the cfg_rvalid cycle, so the spine can OR the partitions' buses.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_pending[0] <= 1'b0;
       read_pending[1] <= 1'b0;
       cfg_rvalid      <= 1'b0;
-      cfg_rdata       <= '0;
     end else begin
       read_pending[0] <= access & ~access_write;
       read_pending[1] <= read_pending[0];
       cfg_rvalid      <= read_pending[1];
-      cfg_rdata       <= read_pending[1] ? mem_rdata : '0;
     end
   end
 
+  // Read data is zero outside the cfg_rvalid cycle, so the spine can OR the
+  // partitions' buses. It is clocked only to load a response and to clear it.
+  assign rdata_enable = read_pending[1] | cfg_rvalid;
+
+  clk_gate u_rdata_gate (
+    .clk       (clk),
+    .enable    (rdata_enable),
+    .test_mode (test_mode),
+    .gated_clk (rdata_clk)
+  );
+
+  always_ff @(posedge rdata_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_rdata <= '0;
+    end else begin
+      cfg_rdata <= read_pending[1] ? mem_rdata : '0;
+    end
+  end
+
+  // A held response is zero, as the ungated register would load.
+  rdata_held_zero: assert property (@(posedge clk) disable iff (!rst_n) !rdata_enable |-> cfg_rdata == '0);
+
 endmodule
