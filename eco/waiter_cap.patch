# ============================================================
# waiter_cap.patch : revision B waiter cap in the match loop
# ============================================================
--- a/rtl/rdc_chan.sv
+++ b/rtl/rdc_chan.sv
@@ -75,6 +75,7 @@
 
   logic                                   merge_en;
   logic                                   combine_en;
+  logic [3:0]                             waiter_cap;
   logic [4*6-1:0]                         bgmap;
 
   logic [NUM_BG*3-1:0]                    bg_room;
@@ -140,6 +141,7 @@
     .head_take   (head_take),
     .merge_en    (merge_en),
     .combine_en  (combine_en),
+    .waiter_cap  (waiter_cap),
     .bg_room     (bg_room),
     .issue_valid (issue_valid),
     .issue_entry (issue_entry),
@@ -227,6 +229,7 @@
     .entry_valid (entry_valid),
     .merge_en    (merge_en),
     .combine_en  (combine_en),
+    .waiter_cap  (waiter_cap),
     .bgmap       (bgmap)
   );
 
--- a/rtl/rdc_chan_regs.sv
+++ b/rtl/rdc_chan_regs.sv
@@ -23,6 +23,7 @@
   // settings
   output logic                  merge_en,
   output logic                  combine_en,
+  output logic [3:0]            waiter_cap,
   output logic [4*6-1:0]        bgmap
 );
 
@@ -45,9 +46,11 @@
     if (!rst_n) begin
       merge_en   <= 1'b1;
       combine_en <= 1'b1;
+      waiter_cap <= '0;
     end else if (write && cfg_addr == WORD_CTRL) begin
       merge_en   <= cfg_wdata[0];
       combine_en <= cfg_wdata[1];
+      waiter_cap <= cfg_wdata[11:8];
     end
   end
 
@@ -106,7 +109,7 @@
 
   always_comb begin
     case (cfg_addr)
-      WORD_CTRL:          word = {30'd0, combine_en, merge_en};
+      WORD_CTRL:          word = {20'd0, waiter_cap, 6'd0, combine_en, merge_en};
       WORD_BGMAP:         word = bgmap_word;
       WORD_PEAK_WAITERS:  word = 32'(peak_waiters);
       WORD_VALID_ENTRIES: word = 32'(valid_entries);
--- a/rtl/rdc_match.sv
+++ b/rtl/rdc_match.sv
@@ -20,6 +20,7 @@
   output logic [NUM_PORTS-1:0]                 head_take,
   input  logic                                 merge_en,
   input  logic                                 combine_en,
+  input  logic [3:0]                           waiter_cap,
   input  logic [NUM_BG-1:0][2:0]               bg_room,
   input  logic [NUM_BG-1:0]                    issue_valid,
   input  logic [NUM_BG-1:0][ENTRY_W-1:0]       issue_entry,
@@ -59,6 +60,10 @@
     return ENTRY_W'({set, way});
   endfunction
 
+  function automatic logic below_cap(logic [3:0] cap, logic [TOTAL_W-1:0] position);
+    return (cap == '0) | (position < TOTAL_W'(cap));
+  endfunction
+
   // ============================================================
   // Table
   // ============================================================
@@ -179,6 +184,31 @@
   end
 
   // ============================================================
+  // Waiter cap on the open entry
+  // ============================================================
+  // The merge position shares its adder with the peak total. Only the first
+  // lookup of an address over the cap may allocate, and the later ones join
+  // its new entry or are held.
+  logic                                no_cap;
+  logic [NUM_PORTS-1:0][1:0]           rank;
+  logic [NUM_PORTS-1:0][TOTAL_W-1:0]   position;
+  logic [NUM_PORTS-1:0]                cap_open;
+  logic [NUM_PORTS-1:0]                cap_turn;
+
+  always_comb begin
+    no_cap = waiter_cap == '0;
+    for (int q = 0; q < NUM_PORTS; q++) begin
+      rank[q] = '0;
+      for (int r = 0; r < NUM_PORTS; r++) begin
+        rank[q] = rank[q] + 2'(earlier_same[q][r]);
+      end
+      position[q] = view_total[q] + TOTAL_W'(rank[q]);
+      cap_open[q] = below_cap(waiter_cap, position[q]);
+      cap_turn[q] = no_cap | (rank[q] == '0) | (position[q] <= TOTAL_W'(waiter_cap));
+    end
+  end
+
+  // ============================================================
   // Open entry: own test, then every earlier lookup of the address
   // ============================================================
   logic [NUM_PORTS-1:0] close_now;
@@ -191,16 +221,17 @@
       open_ok[q]   = merge_en & view_open[q] & ~close_now[q] & ~view_count[q][CNT_W-1] & ((combine_en & ~view_issued[q]) | covers(view_mask[q], match_mask[q]));
     end
     for (int q = 0; q < NUM_PORTS; q++) begin
-      hit_open[q] = match_valid[q] & open_ok[q] & (&(~earlier_same[q] | open_ok));
-      want_new[q] = match_valid[q] & ~open_ok[q] & (&(~earlier_same[q] | open_ok));
+      hit_open[q] = match_valid[q] & open_ok[q] & cap_open[q] & (&(~earlier_same[q] | open_ok));
+      want_new[q] = match_valid[q] & ~(open_ok[q] & cap_open[q]) & cap_turn[q] & (&(~earlier_same[q] | open_ok));
     end
   end
 
   // ============================================================
   // New entry: which later lookups join the entry a allocates
   // ============================================================
-  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] new_ok;
-  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] new_path;
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              new_ok;
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              new_path;
+  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][TOTAL_W-1:0] new_position;
 
   always_comb begin
     for (int q = 0; q < NUM_PORTS; q++) begin
@@ -210,10 +241,13 @@
     end
     for (int q = 0; q < NUM_PORTS; q++) begin
       for (int a = 0; a < NUM_PORTS; a++) begin
-        new_path[q][a] = earlier_same[q][a] & new_ok[q][a];
+        new_path[q][a]     = earlier_same[q][a] & new_ok[q][a];
+        new_position[q][a] = TOTAL_W'(1);
         for (int r = 0; r < NUM_PORTS; r++) begin
-          new_path[q][a] = new_path[q][a] & (~(earlier_same[q][r] & ahead[r][a]) | new_ok[r][a]);
+          new_path[q][a]     = new_path[q][a] & (~(earlier_same[q][r] & ahead[r][a]) | new_ok[r][a]);
+          new_position[q][a] = new_position[q][a] + TOTAL_W'(earlier_same[q][r] & ahead[r][a]);
         end
+        new_path[q][a] = new_path[q][a] & below_cap(waiter_cap, new_position[q][a]);
       end
     end
   end
@@ -245,7 +279,6 @@
   // ============================================================
   logic [NUM_PORTS-1:0][MASK_W-1:0]  new_mask;
   logic [NUM_PORTS-1:0][2:0]         new_total;
-  logic [NUM_PORTS-1:0][1:0]         rank;
 
   always_comb begin
     for (int q = 0; q < NUM_PORTS; q++) begin
@@ -267,11 +300,9 @@
     for (int a = 0; a < NUM_PORTS; a++) begin
       new_mask[a]  = match_mask[a];
       new_total[a] = 3'd1;
-      rank[a]      = '0;
       for (int q = 0; q < NUM_PORTS; q++) begin
         new_mask[a]  = new_mask[a] | ({MASK_W{new_path[q][a]}} & match_mask[q]);
         new_total[a] = new_total[a] + 3'(new_path[q][a]);
-        rank[a]      = rank[a] + 2'(earlier_same[a][q]);
       end
     end
   end
@@ -593,7 +624,7 @@
   // a short thermometer.
   always_comb begin
     for (int q = 0; q < NUM_PORTS; q++) begin
-      open_total[q] = view_total[q] + TOTAL_W'(rank[q]) + TOTAL_W'(1);
+      open_total[q] = position[q] + TOTAL_W'(1);
     end
     open_peak = '0;
     for (int q = 0; q < NUM_PORTS; q++) begin
