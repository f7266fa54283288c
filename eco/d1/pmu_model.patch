--- a/tb/pmu_model.sv
+++ b/tb/pmu_model.sv
@@ -41,7 +41,7 @@
 
   typedef enum int {KIND_COUNTER, KIND_THREAD, KIND_TOP, KIND_UNMAPPED} access_kind_e;
   typedef enum int {REG_NONE, REG_OVF, REG_IRQEN, REG_ECC_STATUS, REG_ECC_INJECT,
-                    REG_EVSEL, REG_ENABLE, REG_ROUTE, REG_STATUS, REG_FREEZE} register_e;
+                    REG_EVSEL, REG_ENABLE, REG_ROUTE, REG_STATUS, REG_FREEZE, REG_CAUSE} register_e;
   typedef enum bit [1:0] {FLAG_CLEAR, FLAG_SET, FLAG_PENDING, FLAG_EITHER} flag_e;
 
   // PSEUDO-RANDOM SOURCE
@@ -95,7 +95,7 @@
     bit [47:0] trace[$];
     bit [47:0] trace_alt[$];
     bit trace_has_alt[$];
-    bit [63:0] top_value;       // FREEZE as read, and bits that may read either way
+    bit [63:0] top_value;       // FREEZE or IRQ_CAUSE as read, and bits that may read either way
     bit [63:0] top_dont_care;
     bit top_sampled;
 
@@ -137,6 +137,11 @@
         kind = KIND_TOP; register = REG_STATUS;
       end else if (thread == 0 && offset == 'hf3) begin
         kind = KIND_TOP; register = REG_FREEZE;
+      end else if (thread == 0 && offset == 'hf4) begin
+        kind = KIND_TOP; register = REG_CAUSE;
+      end else if (offset >= 'hf4) begin
+        // no register, but answered at E0 + 3 by the thread's partition
+        kind = KIND_THREAD;
       end
     endfunction
 
@@ -144,7 +149,8 @@
       string what;
       case (kind)
         KIND_COUNTER:  what = $sformatf("counter %0d of thread %0d", index, thread);
-        KIND_THREAD:   what = $sformatf("%s[%0d] of thread %0d", register.name(), index, thread);
+        KIND_THREAD:   what = register == REG_NONE ? $sformatf("no register of thread %0d", thread) :
+                              $sformatf("%s[%0d] of thread %0d", register.name(), index, thread);
         KIND_TOP:      what = register.name();
         default:       what = "unmapped";
       endcase
@@ -198,6 +204,20 @@
     bit freeze_either;                // a register reset met a FREEZE write, which may or may not land
     bit [15:0] freeze_other;
 
+    // IRQ_CAUSE after the last finished core edge, with the bits that may
+    // be either value, the clears waiting for their edge, and each thread's
+    // interrupt at core edge n as far as irq and the flags tell it
+    bit [7:0] cause;
+    bit [7:0] cause_unsure;
+    longint cause_at[$];
+    bit [7:0] cause_clear[$];
+    bit cause_clear_maybe[$];
+    bit [7:0] interrupt_seen [8];
+    bit [7:0] interrupt_unsure [8];
+    bit [7:0] thread_high [8];        // per pin cycle, threads whose interrupt may be 1
+    bit [7:0] thread_low [8];         // and may be 0
+    int cause_unsure_reads;
+
     // EVSEL and the counters that each code feeds
     bit [6:0] evsel [THREADS][COUNTERS];
     byte code_list [THREADS][CODES][EVENT_COUNTERS];
@@ -272,6 +292,17 @@
         irq_seen[k] = 0;
         freeze_history[k] = 0;
       end
+      cause = 0;
+      cause_unsure = 0;
+      cause_at.delete();
+      cause_clear.delete();
+      cause_clear_maybe.delete();
+      for (int k = 0; k < 8; k++) begin
+        interrupt_seen[k] = 0;
+        interrupt_unsure[k] = 0;
+        thread_high[k] = 8'h00;
+        thread_low[k] = 8'hff;
+      end
       route = ROUTE_RESET;
       route_before = ROUTE_RESET;
       route_unsure = 0;
@@ -381,6 +412,7 @@
         void'(enable_value.pop_front());
       end
       freeze_step(n - 1);
+      cause_step(n - 1);
       frozen = freeze[7:0];
       foreach (active[k])
         if (active[k].e0 == n && active[k].kind != KIND_COUNTER) sample_control(active[k], n);
@@ -436,6 +468,100 @@
       irq_seen[int'(n % 8)] = threads;
     endfunction
 
+    // IRQ_CAUSE as it stands after core edge m. A bit is set at the first
+    // edge of a high interrupt, and a clear written at E0 lands at edge
+    // E0 + 1 unless the interrupt is 1 there. The set needs no other term:
+    // an interrupt that was surely 1 at the edge before has set the bit
+    // already, and kept it through any clear since.
+    function void cause_step(longint m);
+      bit [7:0] clear = 0;
+      bit [7:0] maybe = 0;
+      bit [7:0] high = interrupt_seen[int'(m % 8)];
+      bit [7:0] unsure = interrupt_unsure[int'(m % 8)];
+      bit [7:0] earlier = interrupt_seen[int'((m + 7) % 8)] & ~interrupt_unsure[int'((m + 7) % 8)];
+      bit [7:0] rise = high & ~unsure & ~earlier;
+      bit [7:0] may_rise = unsure & ~earlier;
+      while (cause_at.size() > 0 && cause_at[0] <= m) begin
+        if (cause_clear_maybe[0]) maybe |= cause_clear[0];
+        else clear |= cause_clear[0];
+        void'(cause_at.pop_front());
+        void'(cause_clear.pop_front());
+        void'(cause_clear_maybe.pop_front());
+      end
+      for (int t = 0; t < THREADS; t++) begin
+        if (clear[t]) begin
+          cause[t] = high[t];
+          cause_unsure[t] = unsure[t];
+        end else if (rise[t]) begin
+          cause[t] = 1'b1;
+          cause_unsure[t] = 1'b0;
+        end else if (may_rise[t] && !(cause[t] && !cause_unsure[t])) begin
+          cause_unsure[t] = 1'b1;
+        end else if (maybe[t] && !high[t] && (cause[t] || cause_unsure[t])) begin
+          // a clear that a register reset may have dropped
+          cause_unsure[t] = 1'b1;
+        end
+      end
+      foreach (active[k]) begin
+        pmu_access a = active[k];
+        if (a.register == REG_CAUSE && !a.write && a.e0 <= m) begin
+          if (!a.top_sampled) begin
+            a.top_value = {56'h0, cause};
+            a.top_dont_care = {56'h0, cause_unsure};
+            a.top_sampled = 1;
+          end else if (!a.exact) begin
+            a.top_dont_care[7:0] |= (a.top_value[7:0] ^ cause) | cause_unsure;
+          end
+        end
+      end
+    endfunction
+
+    // Each thread's interrupt at core edge n, sampled by the irq output
+    // register and IRQ_CAUSE alike. The flags give it within the irq lag.
+    // Where they leave it open, the thread's line tells it when it is low,
+    // or when no other thread on the line may be high. While a route write
+    // is in flight both routes must agree.
+    function void observe_cause(longint n, bit [7:0] irq, bit running);
+      bit [7:0] high = 0;
+      bit [7:0] low = 0;
+      bit [7:0] value;
+      bit [7:0] unsure;
+      if (!running || n < longint'(IRQ_LAG)) begin
+        interrupt_seen[int'(n % 8)] = 0;
+        interrupt_unsure[int'(n % 8)] = 0;
+        return;
+      end
+      for (longint m = n - longint'(IRQ_LAG); m <= n; m++) begin
+        high |= thread_high[int'(m % 8)];
+        low |= thread_low[int'(m % 8)];
+      end
+      value = high & ~low;
+      unsure = high & low;
+      for (int t = 0; t < THREADS; t++) begin
+        if (unsure[t]) begin
+          int found = -1;
+          for (int variant = 0; variant < (route_unsure ? 2 : 1); variant++) begin
+            bit [23:0] lines = variant == 0 ? route : route_before;
+            int line = int'(lines[3*t +: 3]);
+            int level = 2;
+            bit others = 0;
+            for (int u = 0; u < THREADS; u++)
+              if (u != t && high[u] && int'(lines[3*u +: 3]) == line) others = 1;
+            if (!irq[line]) level = 0;
+            else if (!others) level = 1;
+            if (variant == 0) found = level;
+            else if (level != found) found = 2;
+          end
+          if (found != 2) begin
+            unsure[t] = 0;
+            value[t] = found == 1;
+          end
+        end
+      end
+      interrupt_seen[int'(n % 8)] = value;
+      interrupt_unsure[int'(n % 8)] = unsure;
+    endfunction
+
     // A thread's interrupt from the irq lines: its own line when no other
     // thread may drive it, else the flags as far as they are known. Only an
     // armed thread, or one that a FREEZE write in flight may arm, needs it.
@@ -500,6 +626,12 @@
         freeze_other = a.wdata[15:0];
         return;
       end
+      if (a.register == REG_CAUSE) begin
+        cause_at.push_back(n + 1);
+        cause_clear.push_back(a.wdata[7:0]);
+        cause_clear_maybe.push_back(a.maybe);
+        return;
+      end
       if (a.maybe) begin
         $display("MODEL WARNING control %s may have been dropped by a reset; applied", a.describe());
       end
@@ -771,6 +903,20 @@
                                a.describe(), rdata, expect_value[15:0], freeze_other);
           end
         end
+        REG_CAUSE: begin
+          if (!a.top_sampled) return $sformatf("%s answered before the model reached its E0 %0d", a.describe(), a.e0);
+          expect_value = a.top_value;
+          dont_care = a.top_dont_care;
+          if (dont_care != 0) begin
+            cause_unsure_reads++;
+            // a bit read as 1 stays 1 until a later clear, which none can be yet
+            if (a.exact && ((rdata ^ expect_value) & ~dont_care) == 0) begin
+              bit [7:0] seen = rdata[7:0] & dont_care[7:0] & cause_unsure;
+              cause |= seen;
+              cause_unsure &= ~seen;
+            end
+          end
+        end
         default: ;
       endcase
       if (((rdata ^ expect_value) & ~dont_care) != 0)
@@ -806,6 +952,10 @@
       bit [7:0] high = 0;
       bit [7:0] low = 0;
       for (int t = 0; t < THREADS; t++) level[t] = thread_interrupt(t, n);
+      for (int t = 0; t < THREADS; t++) begin
+        thread_high[int'(n % 8)][t] = level[t] != 0;
+        thread_low[int'(n % 8)][t] = level[t] != 1;
+      end
       for (int variant = 0; variant < (route_unsure ? 2 : 1); variant++) begin
         bit [23:0] lines = variant == 0 ? route : route_before;
         for (int l = 0; l < 8; l++) begin
