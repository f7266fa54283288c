--- a/tb/pmu_model.sv
+++ b/tb/pmu_model.sv
@@ -20,6 +20,8 @@
   localparam int FLAG_INTERVAL = TRACE_DEPTH + TAKE_INTERVAL + TAKE_TO_FLAG - 2;
   localparam int READ_SETTLE = 8;       // a read has set its flag by E0 + 8
   localparam int IRQ_LAG = 3;
+  localparam int FREEZE_LAG = 1;        // irq rise to the first frozen pin cycle
+  localparam int FREEZE_BOUND = 119;    // wrap to the first frozen pin cycle, at most
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
   localparam bit [47:0] COUNT_MASK = 48'hffff_ffff_ffff;
   localparam bit [23:0] ROUTE_RESET = 24'hfac688;
@@ -39,7 +41,7 @@
 
   typedef enum int {KIND_COUNTER, KIND_THREAD, KIND_TOP, KIND_UNMAPPED} access_kind_e;
   typedef enum int {REG_NONE, REG_OVF, REG_IRQEN, REG_ECC_STATUS, REG_ECC_INJECT,
-                    REG_EVSEL, REG_ENABLE, REG_ROUTE, REG_STATUS} register_e;
+                    REG_EVSEL, REG_ENABLE, REG_ROUTE, REG_STATUS, REG_FREEZE} register_e;
   typedef enum bit [1:0] {FLAG_CLEAR, FLAG_SET, FLAG_PENDING, FLAG_EITHER} flag_e;
 
   // PSEUDO-RANDOM SOURCE
@@ -93,6 +95,9 @@
     bit [47:0] trace[$];
     bit [47:0] trace_alt[$];
     bit trace_has_alt[$];
+    bit [63:0] top_value;       // FREEZE as read, and bits that may read either way
+    bit [63:0] top_dont_care;
+    bit top_sampled;
 
     function new(int id, bit write, bit [11:0] addr, bit [63:0] wdata);
       this.id = id;
@@ -130,6 +135,8 @@
         kind = KIND_TOP; register = REG_ROUTE;
       end else if (thread == 0 && offset == 'hf2) begin
         kind = KIND_TOP; register = REG_STATUS;
+      end else if (thread == 0 && offset == 'hf3) begin
+        kind = KIND_TOP; register = REG_FREEZE;
       end
     endfunction
 
@@ -178,6 +185,19 @@
     longint enable_at[$];
     bit [7:0] enable_value[$];
 
+    // FREEZE after the last finished core edge, writes waiting for their
+    // edge, and each thread's interrupt as irq showed it after edge n
+    bit [15:0] freeze;
+    bit [7:0] frozen;
+    longint freeze_at[$];
+    bit [15:0] freeze_value[$];
+    bit [7:0] irq_seen [8];
+    bit [7:0] freeze_history [8];
+    longint freeze_edge;
+    int irq_freezes;                  // FRZ bits that interrupts have set
+    bit freeze_either;                // a register reset met a FREEZE write, which may or may not land
+    bit [15:0] freeze_other;
+
     // EVSEL and the counters that each code feeds
     bit [6:0] evsel [THREADS][COUNTERS];
     byte code_list [THREADS][CODES][EVENT_COUNTERS];
@@ -243,6 +263,15 @@
       enable_written = 0;
       enable_at.delete();
       enable_value.delete();
+      freeze = 0;
+      frozen = 0;
+      freeze_either = 0;
+      freeze_at.delete();
+      freeze_value.delete();
+      for (int k = 0; k < 8; k++) begin
+        irq_seen[k] = 0;
+        freeze_history[k] = 0;
+      end
       route = ROUTE_RESET;
       route_before = ROUTE_RESET;
       route_unsure = 0;
@@ -319,19 +348,19 @@
         for (int j = 0; j < LANES; j++) begin
           int cat = category(pins.slot_valid[8*s + j], pins.slot_status[64*s + 8*j +: 8]);
           int t = charged_thread(pins, s, j);
-          if (enable[t]) begin
+          if (enable[t] && !frozen[t]) begin
             add(t, 17*s + cat, 1, n);
             counted_slots[s]++;
           end
         end
       end
       for (int t = 0; t < THREADS; t++)
-        if (enable[t]) add(t, CYCLE_COUNTER, 1, n);
+        if (enable[t] && !frozen[t]) add(t, CYCLE_COUNTER, 1, n);
       for (int c = 0; c < CHANNELS; c++) begin
         if (pins.event_valid[c]) begin
           int t = int'(pins.event_thread[3*c +: 3]);
           int code = int'(pins.event_code[6*c +: 6]);
-          if (enable[t]) begin
+          if (enable[t] && !frozen[t]) begin
             for (int k = 0; k < code_size[t][code]; k++) begin
               add(t, int'(code_list[t][code][k]), 1, n);
               counted_events++;
@@ -341,8 +370,9 @@
       end
     endfunction
 
-    // One pin cycle: the ENABLE in force, control writes sampled at E0, the
-    // counts, then counter accesses sampled at E0 and the read traces.
+    // One pin cycle: the ENABLE and FREEZE in force, control writes sampled
+    // at E0, the counts, then counter accesses sampled at E0 and the read
+    // traces.
     function void step(longint n, pin_cycle_t pins);
       last_cycle = n;
       while (enable_at.size() > 0 && enable_at[0] <= n) begin
@@ -350,6 +380,8 @@
         void'(enable_at.pop_front());
         void'(enable_value.pop_front());
       end
+      freeze_step(n - 1);
+      frozen = freeze[7:0];
       foreach (active[k])
         if (active[k].e0 == n && active[k].kind != KIND_COUNTER) sample_control(active[k], n);
       count_cycle(pins, n);
@@ -367,6 +399,68 @@
       envelope(n);
     endfunction
 
+    // FREEZE as it stands after core edge m. A write sampled at E0 lands at
+    // edge E0 + 1, and the set term takes the armed bits after that write.
+    function void freeze_step(longint m);
+      bit [7:0] raised;
+      if (m <= freeze_edge) return;
+      freeze_edge = m;
+      while (freeze_at.size() > 0 && freeze_at[0] <= m) begin
+        freeze = freeze_value[0];
+        void'(freeze_at.pop_front());
+        void'(freeze_value.pop_front());
+      end
+      raised = freeze[15:8] & irq_seen[int'((m + 9 - longint'(FREEZE_LAG)) % 8)];
+      irq_freezes += $countones(raised & ~freeze[7:0]);
+      freeze[7:0] |= raised;
+      freeze_history[int'(m % 8)] = freeze[7:0];
+      foreach (active[k]) begin
+        pmu_access a = active[k];
+        if (a.register == REG_FREEZE && !a.write && a.e0 <= m) begin
+          bit [63:0] value = {48'h0, freeze[15:8], freeze_history[int'(a.e0 % 8)]};
+          if (!a.top_sampled && m >= a.e0 + 1) begin
+            // read as after edge E0, either way where the bit moved at E0 - 1 to E0 + 1
+            a.top_value = value;
+            a.top_dont_care[7:0] = (freeze_history[int'((a.e0 + 7) % 8)] ^ freeze_history[int'(a.e0 % 8)]) |
+                                   (freeze_history[int'(a.e0 % 8)] ^ freeze[7:0]);
+            a.top_sampled = 1;
+          end else if (a.top_sampled && !a.exact) begin
+            a.top_dont_care[7:0] |= a.top_value[7:0] ^ freeze[7:0];
+          end
+        end
+      end
+    endfunction
+
+    // Interrupts of the threads as irq carried them after core edge n.
+    function void observe_irq(longint n, bit [7:0] threads);
+      irq_seen[int'(n % 8)] = threads;
+    endfunction
+
+    // A thread's interrupt from the irq lines: its own line when no other
+    // thread may drive it, else the flags as far as they are known. Only an
+    // armed thread, or one that a FREEZE write in flight may arm, needs it.
+    function bit [7:0] threads_from_lines(bit [7:0] irq, longint n, output bit [7:0] unsure);
+      bit [7:0] threads = 0;
+      int level [THREADS];
+      unsure = 0;
+      if (freeze[15:8] == 0 && freeze_at.size() == 0) return 0;
+      for (int t = 0; t < THREADS; t++) level[t] = thread_interrupt(t, n);
+      for (int t = 0; t < THREADS; t++) begin
+        int line = int'(route[3*t +: 3]);
+        bit alone = !route_unsure || route_before[3*t +: 3] == route[3*t +: 3];
+        for (int u = 0; u < THREADS; u++)
+          if (u != t && level[u] != 0 &&
+              (int'(route[3*u +: 3]) == line || (route_unsure && int'(route_before[3*u +: 3]) == line)))
+            alone = 0;
+        if (alone) threads[t] = irq[line];
+        else begin
+          threads[t] = level[t] == 1;
+          unsure[t] = level[t] == 2;
+        end
+      end
+      return threads;
+    endfunction
+
     function void settle_flags(longint n);
       for (int t = 0; t < THREADS; t++) begin
         if (ovf_live[t] > 0)
@@ -400,6 +494,12 @@
       int t = a.thread;
       if (!a.write) return;
       a.applied = 1;
+      if (a.maybe && a.register == REG_FREEZE) begin
+        // the next read of FREEZE tells which
+        freeze_either = 1;
+        freeze_other = a.wdata[15:0];
+        return;
+      end
       if (a.maybe) begin
         $display("MODEL WARNING control %s may have been dropped by a reset; applied", a.describe());
       end
@@ -451,6 +551,10 @@
           route = a.wdata[23:0];
           route_unsure = 1;
         end
+        REG_FREEZE: begin
+          freeze_at.push_back(n + 1);
+          freeze_value.push_back(a.wdata[15:0]);
+        end
         default: ;
       endcase
     endfunction
@@ -651,6 +755,22 @@
         REG_ENABLE: expect_value = {56'h0, enable_written};
         REG_ROUTE: expect_value = {40'h0, route};
         REG_STATUS: expect_value = 64'h1;
+        REG_FREEZE: begin
+          expect_value = a.top_value;
+          dont_care = a.top_dont_care;
+          if (!a.top_sampled) dont_care = 64'hffff;
+          if (freeze_either) begin
+            freeze_either = 0;
+            if (rdata[63:16] == 0 && ((rdata[15:0] ^ freeze_other) & ~dont_care[15:0]) == 0) begin
+              freeze = freeze_other;
+              for (int k = 0; k < 8; k++) freeze_history[k] = freeze_other[7:0];
+              return "";
+            end
+            if (((rdata ^ expect_value) & ~dont_care) != 0)
+              return $sformatf("%s returned 0x%016h, expected 0x%04h or 0x%04h after a register reset met a FREEZE write",
+                               a.describe(), rdata, expect_value[15:0], freeze_other);
+          end
+        end
         default: ;
       endcase
       if (((rdata ^ expect_value) & ~dont_care) != 0)
@@ -743,6 +863,11 @@
       return enable_written;
     endfunction
 
+    // FREEZE after the last write sent, without the bits that interrupts set
+    function bit [15:0] freeze_latest();
+      return freeze_value.size() > 0 ? freeze_value[$] : freeze;
+    endfunction
+
     // The ECC flag of an injected error must be set by cycle due (background update).
     function void ecc_deadline(int t, int b, longint due);
       if (ecc_flag[t][b] == FLAG_PENDING && ecc_due[t][b] > due) ecc_due[t][b] = due;
