# ============================================================
# waiter_cap_formal.patch : waiter cap in the match proof
# ============================================================
--- a/formal/rdc_match_proof.sv
+++ b/formal/rdc_match_proof.sv
@@ -25,6 +25,7 @@
   input logic [NUM_PORTS-1:0][BANK_W-1:0] head_bank,
   input logic                             merge_en,
   input logic                             combine_en,
+  input logic [3:0]                       waiter_cap,
   input logic [NUM_BG-1:0][2:0]           bg_room,
   input logic [NUM_BG-1:0]                issue_valid,
   input logic [NUM_BG-1:0][ENTRY_W-1:0]   issue_entry,
@@ -161,6 +162,7 @@
     logic [1:0]                         first,
     logic                               merge,
     logic                               combine,
+    logic [3:0]                         cap,
     logic [NUM_BG-1:0][2:0]             room,
     logic [NUM_BG-1:0]                  issue,
     logic [NUM_BG-1:0][ENTRY_W-1:0]     issue_at,
@@ -221,7 +223,7 @@
           end
         end
 
-        hit = !blocked && found && merge && t.count[e][p] < 3'd4 && ((!t.issued[e] && combine) || (look.mask[p] & ~t.mask[e]) == '0);
+        hit = !blocked && found && merge && t.count[e][p] < 3'd4 && (cap == '0 || total_of(t, e) < TOTAL_W'(cap)) && ((!t.issued[e] && combine) || (look.mask[p] & ~t.mask[e]) == '0);
 
         if (hit) begin
           out.joined_open[p] = !fresh[e];
@@ -337,6 +339,7 @@
     .head_take   (head_take),
     .merge_en    (merge_en),
     .combine_en  (combine_en),
+    .waiter_cap  (waiter_cap),
     .bg_room     (bg_room),
     .issue_valid (issue_valid),
     .issue_entry (issue_entry),
@@ -379,7 +382,7 @@
     look.set     = dut.match_set;
     look.bg      = dut.match_bg;
     look.bank    = dut.match_bank;
-    now = one_at_a_time(state, look, dut.first_port, merge_en, combine_en, bg_room, issue_valid, issue_entry, close_valid, close_entry, free_valid, free_entry);
+    now = one_at_a_time(state, look, dut.first_port, merge_en, combine_en, waiter_cap, bg_room, issue_valid, issue_entry, close_valid, close_entry, free_valid, free_entry);
   end
 
   // ============================================================
