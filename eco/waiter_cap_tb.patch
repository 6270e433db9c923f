# ============================================================
# waiter_cap_tb.patch : waiter cap in the partition testbench
# ============================================================
--- a/tb/rdc_chan_tb.sv
+++ b/tb/rdc_chan_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [5:0] WORD_VALID = 6'h03;
 
   localparam logic [31:0] CTRL_RESET  = 32'h0000_0003;
+  localparam logic [31:0] CTRL_BITS   = 32'h0000_0f03;
   localparam logic [31:0] BGMAP_RESET = 32'h0504_0302;
 
   typedef struct packed {
@@ -256,6 +257,7 @@
   int                stat_hits = 0;
   int                stat_allocs = 0;
   int                stat_holds = 0;
+  int                stat_capped = 0;
   int                stat_accepted [PORTS] = '{default: 0};
   pop_t              pop_log [$];
 
@@ -356,9 +358,11 @@
     bit [35:0] held_addrs [$];
     bit        merge_en;
     bit        combine_en;
+    bit [4:0]  cap;
 
     merge_en   = m_ctrl[0];
     combine_en = m_ctrl[1];
+    cap        = 5'(m_ctrl[11:8]);
     peak       = '0;
     m_held     = '0;
     m_applied  = '0;
@@ -400,6 +404,10 @@
         entry = m_table[found];
         hit = (entry.count[port] < 4) &&
               (((entry.mask | lookup.mask) == entry.mask) || (combine_en && !entry.issued));
+        if (hit && cap != 0 && entry.total >= cap) begin
+          hit = 1'b0;
+          stat_capped++;
+        end
         if (hit) begin
           entry.records[port][entry.count[port]] = {4'b0, lookup.mask, lookup.tag};
           entry.count[port] = entry.count[port] + 1;
@@ -566,7 +574,7 @@
     peak_register = (m_peak_pending > m_peak) ? m_peak_pending : m_peak;
     if (cfg_valid && cfg_write) begin
       case (cfg_addr)
-        WORD_CTRL:  m_ctrl = cfg_wdata & 32'h0000_0003;
+        WORD_CTRL:  m_ctrl = cfg_wdata & CTRL_BITS;
         WORD_BGMAP: m_bgmap = cfg_wdata & 32'h3f3f_3f3f;
         WORD_PEAK:  peak_register = '0;
         default:    ;
@@ -834,6 +842,17 @@
              wl_mask, wl_count, wl_record, cfg_rdata);
   endfunction
 
+  // waiter counts of the first list read of each entry since it was marked
+  bit [11:0] list_count [ENTRIES];
+  bit        list_read [ENTRIES];
+
+  always @(posedge clk) begin
+    if (wl_valid && int'(wl_entry) < ENTRIES && !list_read[wl_entry]) begin
+      list_count[wl_entry] = wl_count;
+      list_read[wl_entry]  = 1'b1;
+    end
+  end
+
   always @(posedge clk) begin
     cycle++;
     if (trace) begin
@@ -1368,9 +1387,11 @@
     cfg_expect(6'h04, 32'h0);
     cfg_expect(6'h3f, 32'h0);
     cfg_write_word(WORD_CTRL, 32'hffff_ffff);
-    cfg_expect(WORD_CTRL, 32'h3);
+    cfg_expect(WORD_CTRL, 32'h0000_0f03);
     cfg_write_word(WORD_CTRL, 32'h0000_0f02);
-    cfg_expect(WORD_CTRL, 32'h2);
+    cfg_expect(WORD_CTRL, 32'h0000_0f02);
+    cfg_write_word(WORD_CTRL, 32'h0000_5a01);
+    cfg_expect(WORD_CTRL, 32'h0000_0a01);
     cfg_write_word(WORD_BGMAP, 32'hffff_ffff);
     cfg_expect(WORD_BGMAP, 32'h3f3f_3f3f);
     cfg_write_word(WORD_VALID, 32'h5);
@@ -1651,6 +1672,108 @@
     end
   endtask
 
+  // Four lookups to one address in one cycle under each waiter cap, to a new
+  // address and to an open entry that holds two waiters. With a cap of 1 the
+  // open entry and four new ones would need five ways of one set, so the last
+  // lookup waits for a free way.
+  task automatic test_cap();
+    int caps [5];
+    int totals [10][$];
+    int peaks [10];
+    int waiting [10];
+    caps    = '{0, 1, 2, 3, 15};
+    totals  = '{'{4}, '{1, 1, 1, 1}, '{2, 2}, '{3, 1}, '{4},
+                '{6}, '{2, 1, 1, 1}, '{2, 2, 2}, '{3, 3}, '{6}};
+    peaks   = '{4, 1, 2, 3, 4, 6, 1, 2, 3, 6};
+    waiting = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 0};
+
+    // the field resets to no cap
+    cfg_write_word(WORD_CTRL, 32'h0000_0f03);
+    cfg_expect(WORD_CTRL, 32'h0000_0f03);
+    apply_reset(3);
+    next_cycle(3);
+    cfg_expect(WORD_CTRL, CTRL_RESET);
+
+    for (int variant = 0; variant < 10; variant++) begin
+      bit [35:0] addr;
+      int        cap;
+      int        entries [$];
+      int        model_totals [$];
+      int        list_totals [$];
+      int        expected [$];
+      addr = 36'h2_1000_0000 + 36'(variant * 4);
+      cap  = caps[variant % 5];
+      auto_return = 1'b0;
+      cfg_write_word(WORD_CTRL, CTRL_RESET);
+      if (variant >= 5) begin
+        send(2, addr, 2'b01);
+        next_cycle(1);
+        send(3, addr, 2'b01);
+        wait_lookups_done();
+        next_cycle(6);
+      end
+      cfg_write_word(WORD_CTRL, {20'd0, 4'(cap), 8'h03});
+      cfg_write_word(WORD_PEAK, '0);
+      for (int port = 0; port < PORTS; port++) begin
+        send(port, addr, 2'b01);
+      end
+      next_cycle(20);
+      if ($countones(m_held) != waiting[variant]) begin
+        fail($sformatf("cap %0d: %0d lookups held, expected %0d", cap, $countones(m_held), waiting[variant]));
+      end
+      cfg_expect(WORD_PEAK, 32'(peaks[variant]));
+
+      // totals in the model, then the counts of the lists read at the pins
+      for (int index = 0; index < ENTRIES; index++) begin
+        if (m_table[index].valid && m_table[index].addr == addr) begin
+          entries.push_back(index);
+          model_totals.push_back(int'(m_table[index].total));
+          list_count[index] = '0;
+          list_read[index]  = 1'b0;
+        end
+      end
+      release_returns();
+      drain();
+      foreach (entries[index]) begin
+        int sum;
+        sum = 0;
+        for (int port = 0; port < PORTS; port++) begin
+          sum += int'(list_count[entries[index]][port*3 +: 3]);
+        end
+        list_totals.push_back(sum);
+      end
+      expected = totals[variant];
+      expected.sort();
+      model_totals.sort();
+      list_totals.sort();
+      if (model_totals != expected || list_totals != expected) begin
+        fail($sformatf("cap %0d, %s entry: totals %p in the model, %p in the lists, expected %p", cap,
+                       (variant >= 5) ? "open" : "new", model_totals, list_totals, expected));
+      end
+      expect_pops(addr, 2'b01, expected.size() + waiting[variant], $sformatf("cap %0d", cap));
+    end
+
+    // caps changed while traffic runs, with slow returns so that entries fill
+    make_pool(12, 36'h5_8000_0000);
+    bq_mode = 1;
+    bq_rate = 30;
+    close_delay_max = 30;
+    for (int phase = 0; phase < 16; phase++) begin
+      fork
+        random_traffic(60, 70);
+        begin
+          next_cycle(int'(random_below(50)));
+          cfg_write_word(WORD_CTRL, {20'd0, 4'(caps[random_below(5)]), 6'd0, random_below(2) == 0, 1'b1});
+        end
+      join
+    end
+    drain();
+    $display("lookups over the cap %0d", stat_capped);
+    bq_rate = 70;
+    close_delay_max = 6;
+    cfg_write_word(WORD_CTRL, CTRL_RESET);
+  endtask
+
   // ------------------------------------------------------------
   // Sequence
   // ------------------------------------------------------------
@@ -1697,6 +1820,7 @@
       end
       "reset":            test_reset();
       "cfg":              test_cfg();
+      "cap":              test_cap();
       "random": begin
         max_cycles = 30000;
         make_pool(40, 36'h8_0000_0000 + 36'(seed << 12));
