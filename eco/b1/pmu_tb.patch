--- a/tb/pmu_tb.sv
+++ b/tb/pmu_tb.sv
@@ -478,6 +478,7 @@
   localparam bit [11:0] ENABLE_ADDR = 12'h8f0;
   localparam bit [11:0] ROUTE_ADDR = 12'h8f1;
   localparam bit [11:0] STATUS_ADDR = 12'h8f2;
+  localparam bit [11:0] FREEZE_ADDR = 12'h8f3;
   localparam int QUIET_GAP = 4;     // idle reg_clk cycles before an exactly timed request
 
   // transfer options
@@ -1950,6 +1951,7 @@
     check_read(ENABLE_ADDR);
     check_read(ROUTE_ADDR);
     check_read(STATUS_ADDR);
+    check_read(FREEZE_ADDR);
   endtask
 
   function automatic bit [11:0] unmapped_addr();
@@ -1963,7 +1965,7 @@
         t = 1 + rng.below(7);
         return control_addr(t, 'hf0 + rng.below(16));
       end
-      default: return control_addr(0, 'hf3 + rng.below(13));
+      default: return control_addr(0, 'hf4 + rng.below(12));
     endcase
   endfunction
 
@@ -2269,6 +2271,9 @@
   endtask
 
   // RANDOM MIX
+  int armed_writes = 0;
+  int freeze_writes = 0;
+
   task automatic test_random();
     profile_busy();
     map_all_threads(5, 3, 64);
@@ -2276,7 +2281,7 @@
     repeat (240) begin
       int t = rng.below(8);
       int i = rng.below(COUNTERS);
-      case (rng.below(16))
+      case (rng.below(18))
         0, 1, 2, 3: check_read(counter_addr(t, i));
         4: begin
           bit [63:0] data;
@@ -2294,7 +2299,8 @@
           preset(t, i, rng.below(40));
         end
         9: clear_ovf(t, i);
-        10: if (rng.chance(30)) set_route(24'(rng.next())); else check_read(ROUTE_ADDR);
+        10: if (rng.chance(30) && armed_latest() == 0) set_route(rng.chance(50) ? 24'(rng.next()) : permuted_route());
+            else check_read(ROUTE_ADDR);
         11: check_read(control_addr(t, rng.below(10)));
         12: check_read(control_addr(t, 'h10 + rng.below(24)));
         13: if (rng.chance(20)) inject_case(t, i, one_bit(rng.below(55)), 0);
@@ -2304,6 +2310,15 @@
           if (rng.chance(50)) profile_dense(8'(rng.next()) | 8'h10);
           occ_style = rng.below(3);
         end
+        16: begin
+          bit [7:0] armed = 8'(rng.next()) & alone_threads();
+          if (rng.chance(50)) armed = 8'h00;
+          set_freeze(8'(rng.next()) & 8'(rng.next()), armed);
+          if (armed != 0) armed_writes++;
+          else freeze_writes++;
+        end
+        17: if (rng.chance(50)) set_freeze(8'h00, armed_latest() & 8'(rng.next()));
+            else check_read(FREEZE_ADDR);
         default: if (rng.chance(15)) begin
           reset_in_transfer(0, 1, rng.below(transfer_span() - 4), 0, 1'b0, counter_addr(t, i), '0);
           check_read(counter_addr(t, CYCLE_COUNTER));
@@ -2311,6 +2326,781 @@
       endcase
     end
     for (int t = 0; t < 8; t++) check_read(control_addr(t, 0));
+    $display("NOTE random: %0d FREEZE writes with FRZ_ON_IRQ bits, %0d without, %0d threads frozen by their interrupts",
+             armed_writes, freeze_writes, model.irq_freezes);
+  endtask
+
+  // FREEZE
+
+  // Each thread's interrupt, as the irq lines show it, goes to the model's
+  // freeze on interrupt.
+  int irq_unsure_cycles = 0;
+
+  always @(negedge clk) begin
+    bit [7:0] lines;
+    bit [7:0] threads;
+    bit [7:0] unsure;
+    threads = 0;
+    unsure = 0;
+    for (int l = 0; l < 8; l++) lines[l] = irq[l] === 1'b1;
+    if (rst_n === 1'b1) threads = model.threads_from_lines(lines, cyc, unsure);
+    model.observe_irq(cyc, threads);
+    if ((unsure & model.freeze[15:8]) != 0) irq_unsure_cycles++;
+  end
+
+  // Bits 63:16 of every FREEZE write are random, which the write ignores.
+  task automatic set_freeze(bit [7:0] frozen, bit [7:0] armed);
+    wr(FREEZE_ADDR, {48'(rng.next()), armed, frozen});
+  endtask
+
+  task automatic read_cycles(bit [7:0] threads);
+    for (int t = 0; t < 8; t++)
+      if (threads[t]) check_read(counter_addr(t, CYCLE_COUNTER));
+  endtask
+
+  function automatic bit [7:0] frozen_latest();
+    bit [15:0] value = model.freeze_latest();
+    return value[7:0];
+  endfunction
+
+  function automatic bit [7:0] armed_latest();
+    bit [15:0] value = model.freeze_latest();
+    return value[15:8];
+  endfunction
+
+  task automatic wait_rise(int t, longint after, output longint rise);
+    int line = line_of(t);
+    int waited = 0;
+    while (irq_rise[line] <= after && waited < 600) begin
+      @(negedge clk);
+      waited++;
+    end
+    rise = irq_rise[line];
+    if (waited >= 600) mismatch($sformatf("irq line %0d of thread %0d did not rise after pin cycle %0d", line, t, after));
+  endtask
+
+  // Thread t's interrupt held high by its wrapped cycle counter.
+  task automatic raise_interrupt(int t);
+    set_irqen(t, CYCLE_COUNTER, 1'b1);
+    preset(t, CYCLE_COUNTER, 2);
+    wait_wrap(t, CYCLE_COUNTER);
+    cycles(FLAG_INTERVAL + IRQ_LAG + 4);
+    if (irq[line_of(t)] !== 1'b1) mismatch($sformatf("test error: interrupt of thread %0d not high", t));
+  endtask
+
+  task automatic lower_interrupt(int t);
+    clear_ovf(t, CYCLE_COUNTER);
+    set_irqen(t, CYCLE_COUNTER, 1'b0);
+    cycles(IRQ_LAG + 2);
+  endtask
+
+  // Threads that share their irq line with no other. Only these are armed in
+  // the random test, which writes no route while any thread is armed, so
+  // that each armed thread's line shows its own interrupt.
+  function automatic bit [7:0] alone_threads();
+    bit [7:0] alone = 0;
+    if (model.route_unsure) return 0;
+    for (int t = 0; t < 8; t++) begin
+      alone[t] = 1;
+      for (int u = 0; u < 8; u++)
+        if (u != t && model.route[3*u +: 3] == model.route[3*t +: 3]) alone[t] = 0;
+    end
+    return alone;
+  endfunction
+
+  // A line for each thread, in random order
+  function automatic bit [23:0] permuted_route();
+    int lines [8];
+    bit [23:0] route = 0;
+    for (int t = 0; t < 8; t++) lines[t] = t;
+    for (int t = 7; t > 0; t--) begin
+      int u = rng.below(t + 1);
+      int line = lines[t];
+      lines[t] = lines[u];
+      lines[u] = line;
+    end
+    for (int t = 0; t < 8; t++) route[3*t +: 3] = 3'(lines[t]);
+    return route;
+  endfunction
+
+  // SOFTWARE FREEZE
+  task automatic test_freeze();
+    longint closest = NEVER;
+    longint widest = 0;
+    profile_busy();
+    map_all_threads(1, 0, EVENT_COUNTERS);
+    code_high = EVENT_COUNTERS - 1;
+    set_enable(8'hff);
+
+    // freeze and release mid-traffic
+    repeat (40) begin
+      int t = rng.below(8);
+      bit [7:0] frozen = frozen_latest();
+      case (rng.below(6))
+        0: set_freeze(8'(rng.next()), 8'h00);
+        1: set_freeze(frozen ^ 8'(1 << t), 8'h00);
+        2: begin
+          int f = pick_thread(frozen);
+          int i = rng.below(COUNTERS);
+          check_read(counter_addr(f, rng.below(COUNTERS)));
+          write_counter(f, i, random_word());
+          check_read(counter_addr(f, i));
+        end
+        3: set_enable(model.enable_latest() ^ 8'(1 << t));
+        4: random_read(8'hff);
+        default: begin
+          check_read(FREEZE_ADDR);
+          check_read(ENABLE_ADDR);
+        end
+      endcase
+      check_read(counter_addr(t, CYCLE_COUNTER));
+    end
+
+    // ENABLE and FREEZE writes back to back, the closest that the port allows
+    set_enable(8'hff);
+    for (int k = 0; k < 16; k++) begin
+      int t = rng.below(8);
+      longint first;
+      bit [63:0] enable_word = {56'h0, model.enable_latest() ^ 8'(1 << t)};
+      bit [63:0] freeze_word = {48'h0, 8'h00, frozen_latest() ^ 8'(1 << t)};
+      if (k % 4 == 0) begin
+        reg_slip = longint'(1 + k / 4) * period_units;
+        repeat (2) @(posedge reg_clk);
+      end
+      if (k % 2 == 0) begin
+        wr_loose(ENABLE_ADDR, enable_word);
+        first = last_e0;
+        wr_loose(FREEZE_ADDR, freeze_word);
+      end else begin
+        wr_loose(FREEZE_ADDR, freeze_word);
+        first = last_e0;
+        wr_loose(ENABLE_ADDR, enable_word);
+      end
+      if (last_e0 - first < closest) closest = last_e0 - first;
+      if (last_e0 - first > widest) widest = last_e0 - first;
+      check_read(counter_addr(t, CYCLE_COUNTER));
+      check_read(counter_addr(t, 17 * rng.below(3) + rng.below(17)));
+    end
+    $display("NOTE ENABLE and FREEZE writes back to back: E0 %0d to %0d pin cycles apart", closest, widest);
+
+    // every count of two threads, one of them frozen
+    set_freeze(8'h10, 8'h00);
+    set_enable(8'hff);
+    cycles(50);
+    set_enable(8'h00);
+    cycles(8);
+    for (int i = 0; i < COUNTERS; i++) check_read(counter_addr(4, i));
+    for (int i = 0; i < 17; i++) check_read(counter_addr(1, i));
+    read_cycles(8'hff);
+    set_freeze(8'h00, 8'h00);
+  endtask
+
+  // THE FOUR WRITE CASES
+  // The set term takes FRZ_ON_IRQ after a write of the same cycle.
+  task automatic test_freeze_writes();
+    profile_busy();
+    set_enable(8'hff);
+    for (int round = 0; round < 2; round++) begin
+      int t = round == 0 ? 0 : 5;
+      int u = round == 0 ? 2 : 6;
+      bit [7:0] both = 8'(1 << t) | 8'(1 << u);
+      raise_interrupt(t);
+
+      // armed while high, next to a direct freeze: both from E0 + 2
+      set_freeze(8'(1 << u), 8'(1 << t));
+      check_read(FREEZE_ADDR);
+      read_cycles(both);
+
+      // FRZ cleared while armed and high: stays frozen
+      set_freeze(8'h00, 8'(1 << t));
+      check_read(FREEZE_ADDR);
+      read_cycles(both);
+
+      // disarmed and released in one write
+      set_freeze(8'h00, 8'h00);
+      check_read(FREEZE_ADDR);
+      read_cycles(both);
+      cycles(20);
+      read_cycles(both);
+
+      // software freeze with the interrupt high and nothing armed
+      set_freeze(8'(1 << t), 8'h00);
+      check_read(FREEZE_ADDR);
+      read_cycles(both);
+      set_freeze(8'h00, 8'h00);
+      read_cycles(both);
+
+      // the release in order: flag first, then FRZ
+      set_freeze(8'h00, 8'(1 << t));
+      read_cycles(both);
+      lower_interrupt(t);
+      check_read(FREEZE_ADDR);
+      set_freeze(8'h00, 8'(1 << t));
+      check_read(FREEZE_ADDR);
+      read_cycles(both);
+      set_freeze(8'h00, 8'h00);
+    end
+  endtask
+
+  // FREEZE ON INTERRUPT
+  // Counter i of thread t wraps on one event of code 24 + t in pin cycle
+  // wrap, which random traffic of codes 0 to 7 never sends.
+  task automatic event_wrap(int t, int i, longint wrap);
+    overrides[wrap] = single_event(t, 24 + t);
+  endtask
+
+  task automatic check_skid(int t, longint wrap, longint rise);
+    longint first = rise + longint'(FREEZE_LAG);
+    $display("NOTE thread %0d: wrap in pin cycle %0d, irq rose at %0d, first frozen pin cycle W + %0d",
+             t, wrap, rise, first - wrap);
+    if (first - wrap > longint'(FREEZE_BOUND))
+      mismatch($sformatf("thread %0d first frozen pin cycle %0d cycles after its wrap, bound %0d",
+                         t, first - wrap, FREEZE_BOUND));
+  endtask
+
+  task automatic release_frozen(int t, int i);
+    clear_ovf(t, i);
+    cycles(IRQ_LAG + 2);
+    set_freeze(frozen_latest() & ~8'(1 << t), armed_latest());
+    read_cycles(8'(1 << t));
+  endtask
+
+  task automatic test_freeze_irq();
+    longint wrap;
+    longint rise;
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+
+    // event wraps, one thread armed at a time, reset and permuted routes
+    for (int k = 0; k < 8; k++) begin
+      int t = (3 * k + 1) % 8;
+      int i = FIRST_EVENT + (7 * k) % EVENT_COUNTERS;
+      if (k == 4) set_route({3'd3, 3'd6, 3'd0, 3'd5, 3'd1, 3'd7, 3'd2, 3'd4});
+      set_evsel(t, i, 1'b1, 24 + t);
+      set_irqen(t, i, 1'b1);
+      set_freeze(frozen_latest(), armed_latest() | 8'(1 << t));
+      preset(t, i, 0);
+      wrap = cyc + 10 + rng.below(100);
+      event_wrap(t, i, wrap);
+      wait_rise(t, wrap, rise);
+      check_skid(t, wrap, rise);
+      check_read(counter_addr(t, CYCLE_COUNTER));
+      check_read(FREEZE_ADDR);
+      cycles(rng.below(60));
+      check_read(counter_addr(t, i));
+      read_cycles(8'(1 << t) | 8'(1 << ((t + 1) % 8)));
+      release_frozen(t, i);
+      set_freeze(8'h00, 8'h00);
+      set_irqen(t, i, 1'b0);
+    end
+    set_route(ROUTE_RESET);
+
+    // the cycle counter's own wrap, with two threads armed and one interrupt
+    for (int k = 0; k < 3; k++) begin
+      int t = 2 * k + 1;
+      set_irqen(t, CYCLE_COUNTER, 1'b1);
+      set_freeze(8'h00, 8'(1 << t) | 8'(1 << (t + 1)));
+      preset(t, CYCLE_COUNTER, 20 + 30 * k);
+      wrap = last_e0 + 21 + 30 * k;
+      wait_rise(t, wrap, rise);
+      check_skid(t, wrap, rise);
+      check_read(FREEZE_ADDR);
+      read_cycles(8'(3 << t));
+      release_frozen(t, CYCLE_COUNTER);
+      set_irqen(t, CYCLE_COUNTER, 1'b0);
+      set_freeze(8'h00, 8'h00);
+    end
+
+    // armed after the flag: the interrupt rises at the enable write
+    for (int k = 0; k < 2; k++) begin
+      int t = k == 0 ? 6 : 0;
+      int i = k == 0 ? 77 : 95;
+      set_evsel(t, i, 1'b1, 24 + t);
+      preset(t, i, 0);
+      event_wrap(t, i, cyc + 12);
+      cycles(FLAG_INTERVAL + 30);
+      check_read(control_addr(t, 1));
+      set_freeze(8'h00, 8'(1 << t));
+      set_irqen(t, i, 1'b1);
+      check_read(counter_addr(t, CYCLE_COUNTER));
+      check_read(FREEZE_ADDR);
+      release_frozen(t, i);
+      set_irqen(t, i, 1'b0);
+      set_freeze(8'h00, 8'h00);
+    end
+    if (irq_unsure_cycles > 0) mismatch($sformatf("test error: armed thread interrupt unknown in %0d cycles", irq_unsure_cycles));
+  endtask
+
+  // WRAP RIGHT AFTER A TAKE
+  // The irq rises of a bank's wraps fall on a grid of one take interval, 96
+  // cycles plus 2 for every counter access to the bank. A trial presets the
+  // counter, wraps it x cycles ahead of a grid point G and sees irq rise at
+  // G or one interval later. A binary search finds the least x that the take
+  // still holds, and x - 1 is a wrap in the pin cycle right after a take.
+  longint skid_grid;
+  int skid_misses = 0;
+  longint skid_worst = 0;
+
+  task automatic skid_trial(int t, int i, int x, bit arm, int enable_offset, int reads, output bit held);
+    longint target;
+    longint wrap;
+    longint rise;
+    bit sync = skid_grid < 0;
+    if (arm) set_freeze(8'h00, 8'(1 << t));
+    if (enable_offset != 0) set_enable(model.enable_latest() & ~8'(1 << ((t + 4) % 8)));
+    preset(t, i, 0);
+    if (sync) skid_grid = cyc;
+    skid_grid += 2;
+    target = skid_grid;
+    while (target - longint'(x) < cyc + 40) target += FOLD_ROUND;
+    wrap = target - longint'(x);
+    event_wrap(t, i, wrap);
+    if (enable_offset != 0) begin
+      // ENABLE lands enable_offset cycles from the freeze: thread t off, thread t + 4 on
+      bit [63:0] unused;
+      aimed(1'b1, ENABLE_ADDR, {56'h0, (model.enable_latest() & ~8'(1 << t)) | 8'(1 << ((t + 4) % 8))},
+            target + longint'(FREEZE_LAG) + longint'(enable_offset) - 2, unused);
+    end
+    if (reads > 0) begin
+      // reads of the bank between the wrap and the take, 2 cycles longer each
+      bit [63:0] unused;
+      while (cyc <= wrap) @(posedge clk);
+      for (int r = 0; r < reads; r++) rd_loose(counter_addr(t, i + 1 + r), unused);
+    end
+    wait_rise(t, wrap, rise);
+    held = rise == target;
+    if (!sync && rise != target && rise != target + FOLD_ROUND + 2 * reads) begin
+      skid_misses++;
+      $display("NOTE skid trial off the grid: x %0d, irq rose at %0d, grid points %0d and %0d", x, rise, target, target + FOLD_ROUND);
+    end
+    $display("NOTE skid trial x %0d: wrap %0d, irq %0d, %s", x, wrap, rise, held ? "held" : "next take");
+    skid_grid = rise;
+    if (arm) begin
+      check_skid(t, wrap, rise);
+      if (rise + longint'(FREEZE_LAG) - wrap > skid_worst) skid_worst = rise + longint'(FREEZE_LAG) - wrap;
+      check_read(FREEZE_ADDR);
+      read_cycles(8'(1 << t) | 8'(1 << ((t + 4) % 8)));
+      check_read(counter_addr(t, i));
+    end
+    clear_ovf(t, i);
+    cycles(IRQ_LAG + 2);
+    if (arm) begin
+      set_freeze(8'h00, 8'h00);
+      read_cycles(8'(1 << t));
+      if (enable_offset != 0) set_enable(8'hff);
+      skid_grid = -1;
+    end
+  endtask
+
+  task automatic test_freeze_skid();
+    int t = 3;
+    int i = 70;
+    int low = 0;
+    int high = FOLD_ROUND;
+    int offsets [4] = '{-2, -1, 1, 2};
+    bit held;
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+    set_evsel(t, i, 1'b1, 24 + t);
+    set_irqen(t, i, 1'b1);
+
+    // grid from a first wrap
+    skid_grid = -1;
+    skid_trial(t, i, FOLD_ROUND / 2, 0, 0, 0, held);
+
+    // least x that the take holds
+    while (high - low > 1) begin
+      int x = (low + high) / 2;
+      skid_trial(t, i, x, 0, 0, 0, held);
+      if (held) high = x;
+      else low = x;
+    end
+    $display("NOTE skid search: a take holds wraps up to %0d cycles ahead of its irq rise, %0d trials off the grid", high, skid_misses);
+    if (skid_misses > 0) mismatch($sformatf("test error: %0d skid trials off the take grid", skid_misses));
+
+    // worst case armed with 0 to 2 reads of the bank in the interval, then
+    // the take's last held cycle armed
+    for (int reads = 0; reads < 3; reads++) begin
+      skid_trial(t, i, high - 1, 0, 0, 0, held);
+      skid_trial(t, i, high - 1, 1, 0, reads, held);
+      if (held) mismatch("test error: the worst-case wrap was held by the take before it");
+      skid_trial(t, i, FOLD_ROUND / 2, 0, 0, 0, held);
+    end
+    $display("FIGURE freeze_skid_worst %0d", skid_worst);
+    skid_trial(t, i, high, 1, 0, 0, held);
+    if (!held) mismatch("test error: the wrap at the take's last held cycle missed it");
+
+    // ENABLE landing one and two cycles either side of the freeze
+    foreach (offsets[k]) begin
+      skid_trial(t, i, FOLD_ROUND / 2, 0, 0, 0, held);
+      skid_trial(t, i, high + 20, 1, offsets[k], 0, held);
+    end
+    set_irqen(t, i, 1'b0);
+  endtask
+
+  // TWO THREADS ON ONE LINE
+  // Threads 1 and 5 share line 1. A thread's own interrupt freezes it, and a
+  // wrap of the other thread only raises the line. Every case starts with
+  // the line low, so the rise shows the wrapping thread's interrupt.
+  task automatic shared_wrap(int t, int i, bit [7:0] threads);
+    longint wrap;
+    longint rise;
+    if (irq[line_of(t)] !== 1'b0) mismatch($sformatf("test error: irq line %0d high before a wrap", line_of(t)));
+    preset(t, i, 0);
+    wrap = cyc + 10 + rng.below(60);
+    event_wrap(t, i, wrap);
+    wait_rise(t, wrap, rise);
+    if (armed_latest()[t]) check_skid(t, wrap, rise);
+    cycles(rng.below(30));
+    check_read(FREEZE_ADDR);
+    read_cycles(threads);
+    check_read(counter_addr(t, i));
+    read_cycles(threads);
+  endtask
+
+  task automatic test_freeze_shared();
+    int a = 1;
+    int b = 5;
+    int i = FIRST_EVENT + 11;
+    bit [7:0] both = 8'(1 << a) | 8'(1 << b);
+    bit [23:0] lines = ROUTE_RESET;
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+    lines[3*b +: 3] = 3'(a);
+    set_route(lines);
+    set_evsel(a, i, 1'b1, 24 + a);
+    set_evsel(b, i, 1'b1, 24 + b);
+    set_irqen(a, i, 1'b1);
+    set_irqen(b, i, 1'b1);
+
+    // both armed: a wraps and a alone stops
+    set_freeze(8'h00, both);
+    shared_wrap(a, i, both);
+
+    // a's flag cleared and the line low again: b wraps and stops, a stays frozen
+    clear_ovf(a, i);
+    cycles(IRQ_LAG + 2);
+    shared_wrap(b, i, both);
+    clear_ovf(b, i);
+    cycles(IRQ_LAG + 2);
+    set_freeze(8'h00, 8'h00);
+    read_cycles(both);
+
+    // only b armed: a's wrap raises the shared line and stops neither
+    set_freeze(8'h00, 8'(1 << b));
+    shared_wrap(a, i, both);
+    cycles(60);
+    read_cycles(both);
+    clear_ovf(a, i);
+    cycles(IRQ_LAG + 2);
+
+    // only a armed: b's wrap stops neither
+    set_freeze(8'h00, 8'(1 << a));
+    shared_wrap(b, i, both);
+    clear_ovf(b, i);
+    set_freeze(8'h00, 8'h00);
+    set_irqen(a, i, 1'b0);
+    set_irqen(b, i, 1'b0);
+    set_route(ROUTE_RESET);
+    read_cycles(both);
+    if (irq_unsure_cycles > 0) mismatch($sformatf("test error: armed thread interrupt unknown in %0d cycles", irq_unsure_cycles));
+  endtask
+
+  // RESETS WITH FREEZE SET AND ARMED
+  // A register reset in every core cycle of a FREEZE write. The write moves
+  // FRZ only for the disabled threads 4 to 7, and no interrupt is high, so
+  // FREEZE alone shows whether it landed: never before edge r + 1, always
+  // from E0, and either way between.
+  task automatic reset_meets_freeze_write();
+    int landed [4];
+    int kept [4];
+    int window [4];
+    string names [4] = '{"before edge r + 1", "from r + 1 to E0", "from E0", "after reg_ack"};
+    set_enable(8'h0f);
+    for (int k = 0; k < 4; k++) begin
+      landed[k] = 0;
+      kept[k] = 0;
+      window[k] = -1;
+    end
+    for (int offset = 0; offset < transfer_span(); offset++) begin
+      bit [15:0] old_value = model.freeze_latest();
+      bit [15:0] new_value = {8'(rng.next()), 4'(rng.next()), old_value[3:0]};
+      bit [63:0] data;
+      int where;
+      if (new_value == old_value) new_value[7] = ~new_value[7];
+      reset_in_transfer(0, 1, offset, 0, 1'b1, FREEZE_ADDR, {48'(rng.next()), new_value});
+      where = reset_met;
+      rd(FREEZE_ADDR, data);
+      if (data[15:0] == new_value) landed[where]++;
+      else kept[where]++;
+      if (window[where] < 0) window[where] = offset;
+      read_cycles(8'h0f);
+    end
+    for (int k = 0; k < 4; k++)
+      $display("NOTE register reset against a FREEZE write, %s (from offset %0d): landed %0d, dropped %0d",
+               names[k], window[k], landed[k], kept[k]);
+    set_freeze(8'h01, 8'h90);
+    set_enable(8'hff);
+  endtask
+
+  task automatic test_freeze_reset();
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+    raise_interrupt(4);
+    set_freeze(8'h21, 8'h90);
+    check_read(FREEZE_ADDR);
+    read_cycles(8'hb1);
+
+    // the register reset leaves FREEZE and the frozen threads
+    off_edge();
+    pulse_reset(0, 1);
+    check_read(FREEZE_ADDR);
+    read_cycles(8'hff);
+    for (int offset = 0; offset < transfer_span() - 8; offset += 3) begin
+      reset_in_transfer(0, 1, offset, 0, 1'b0, FREEZE_ADDR, '0);
+      check_read(FREEZE_ADDR);
+    end
+    read_cycles(8'hb1);
+    lower_interrupt(4);
+    set_freeze(8'h01, 8'h90);
+    read_cycles(8'hb1);
+    reset_meets_freeze_write();
+
+    // the core reset clears it, with an armed thread's interrupt high
+    raise_interrupt(2);
+    set_freeze(8'h0b, 8'hf4);
+    check_read(FREEZE_ADDR);
+    off_edge();
+    pulse_reset(1, 0);
+    check_read(FREEZE_ADDR);
+    after_core_reset();
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+    cycles(40);
+    read_cycles(8'hff);
+
+    // both resets
+    set_freeze(8'haa, 8'h55);
+    check_read(FREEZE_ADDR);
+    both_resets(1, 3.0 * period);
+    after_core_reset();
+    set_enable(8'hff);
+    read_cycles(8'hff);
+  endtask
+
+  // IDLE AND WAKE
+  task automatic test_freeze_idle();
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+
+    // a wrap in the last counted cycle before a freeze still sets its flag
+    set_evsel(2, 52, 1'b1, 26);
+    set_irqen(2, 52, 1'b1);
+    preset(2, 52, 0);
+    fork
+      begin
+        @(e0_known);
+        overrides[last_e0 + 1] = single_event(2, 26);
+      end
+      set_freeze(8'h04, 8'h00);
+    join
+    cycles(FLAG_INTERVAL + 20);
+    check_read(control_addr(2, 0));
+    check_read(counter_addr(2, 52));
+    clear_ovf(2, 52);
+    set_irqen(2, 52, 1'b0);
+
+    // frozen long enough for the partitions to drain and stop their clocks
+    set_freeze(8'h0c, 8'h00);
+    cycles(700);
+    for (int k = 0; k < 8; k++) check_read(counter_addr(3, rng.below(COUNTERS)));
+    for (int k = 0; k < 8; k++) begin
+      int i = rng.below(COUNTERS);
+      write_counter(3, i, random_word());
+      check_read(counter_addr(3, i));
+    end
+    cycles(400);
+    for (int k = 0; k < 8; k++) check_read(counter_addr(3, rng.below(COUNTERS)));
+    read_cycles(8'h0c);
+
+    // woken by the release, counting from E0 + 2
+    set_freeze(8'h04, 8'h00);
+    check_read(counter_addr(3, CYCLE_COUNTER));
+    edge_read(3, FIRST_EVENT + 1);
+    edge_read(3, 17 + rng.below(17));
+    edge_read(3, CYCLE_COUNTER);
+
+    // frozen and disabled, enabled while frozen, released while disabled
+    set_enable(8'hfb);
+    set_freeze(8'h00, 8'h00);
+    cycles(300);
+    read_cycles(8'h04);
+    set_freeze(8'h04, 8'h00);
+    set_enable(8'hff);
+    cycles(300);
+    read_cycles(8'h04);
+    set_freeze(8'h00, 8'h00);
+    edge_read(2, CYCLE_COUNTER);
+    edge_read(2, FIRST_EVENT + 3);
+
+    // every partition idle at once, then woken together
+    set_freeze(8'hff, 8'h00);
+    cycles(700);
+    for (int t = 0; t < 8; t++) check_read(counter_addr(t, rng.below(COUNTERS)));
+    set_freeze(8'h00, 8'h00);
+    read_cycles(8'hff);
+    for (int t = 0; t < 8; t++) edge_read(t, FIRST_EVENT + rng.below(EVENT_COUNTERS));
+  endtask
+
+  // HOLDER RULE
+  // Slot sums with every thread frozen and released, and random sets frozen.
+  task automatic freeze_balance();
+    longint total [3];
+    bit [63:0] value;
+    restart_core();
+    profile_busy();
+    occ_style = 1;
+    structure_percent = 100;
+    used_percent = 50;
+    set_enable(8'hff);
+    repeat (4) begin
+      random_read(8'hff);
+      set_freeze(8'hff, 8'h00);
+      cycles(rng.below(100));
+      read_cycles(8'(rng.next()));
+      set_freeze(8'h00, 8'h00);
+      random_read(8'hff);
+      set_freeze(8'(rng.next()), 8'h00);
+      random_read(8'hff);
+    end
+    set_freeze(8'hff, 8'h00);
+    cycles(8);
+    for (int s = 0; s < 3; s++) total[s] = 0;
+    for (int t = 0; t < 8; t++)
+      for (int s = 0; s < 3; s++)
+        for (int c = 0; c < 7; c++) begin
+          bit acked;
+          transfer(1'b0, counter_addr(t, 17*s + c), '0, LOOSE, value, acked);
+          total[s] += value;
+        end
+    for (int s = 0; s < 3; s++) begin
+      $display("NOTE stage %0d: %0d slots counted with threads frozen and released", s, total[s]);
+      if (total[s] != model.counted_slots[s])
+        mismatch($sformatf("stage %0d: %0d slots counted over the threads, %0d slots charged to counting threads",
+                           s, total[s], model.counted_slots[s]));
+    end
+    read_cycles(8'hff);
+    set_freeze(8'h00, 8'h00);
+  endtask
+
+  task automatic test_freeze_holder();
+    bit [5:0] levels [8];
+    profile_busy();
+    set_enable(8'hff);
+
+    // a frozen holder keeps the slots from every other thread
+    for (int k = 0; k < 6; k++) begin
+      int h = rng.below(8);
+      for (int t = 0; t < 8; t++) levels[t] = 6'(rng.below(30));
+      levels[h] = 6'd50;
+      set_freeze(8'(1 << h), 8'h00);
+      hold_and_read(stall_pins(k, 8'hff, levels), 40, k, 8'(1 << h) | 8'(1 << ((h + 1) % 8)));
+      set_freeze(8'(1 << h), 8'(rng.next()));
+      if (k % 2 == 1) set_enable(~8'(1 << h));
+      hold_and_read(stall_pins(k, 8'hff, levels), 40, k, 8'(1 << h) | 8'(1 << ((h + 3) % 8)));
+      set_enable(8'hff);
+    end
+
+    // a frozen holder takes the slot from an unfrozen one that holds less
+    for (int t = 0; t < 8; t++) levels[t] = 6'd0;
+    levels[2] = 6'd60;
+    levels[5] = 6'd1;
+    set_freeze(8'h04, 8'h00);
+    hold_and_read(stall_pins(0, 8'h01, levels), 60, 0, 8'h25);
+    for (int s = 0; s < 3; s++) begin
+      check_read(counter_addr(5, 17*s + 1));
+      check_read(counter_addr(0, 17*s + 1));
+    end
+
+    // every holder zero, slot to its own frozen thread
+    for (int t = 0; t < 8; t++) levels[t] = 6'd0;
+    set_freeze(8'h61, 8'h00);
+    hold_and_read(stall_pins(3, 8'h63, levels), 40, 3, 8'h63);
+
+    // random occupancy with ties and zeros, holders frozen and disabled
+    profile_busy();
+    occ_style = 1;
+    structure_percent = 90;
+    repeat (12) begin
+      set_freeze(8'(rng.next()), 8'h00);
+      if (rng.chance(30)) set_enable(8'(rng.next()));
+      repeat (6) begin
+        int t = rng.below(8);
+        int s = rng.below(3);
+        check_read(counter_addr(t, 17*s + 1 + rng.below(6)));
+      end
+    end
+    set_enable(8'hff);
+    freeze_balance();
+  endtask
+
+  // FREEZE REGISTER
+  task automatic test_freeze_regs();
+    bit [7:0] near [6] = '{8'hf7, 8'hfb, 8'hff, 8'hb3, 8'h73, 8'he3};
+    profile_busy();
+    set_enable(8'hff);
+    check_read(FREEZE_ADDR);
+
+    // every bit of both fields takes both values, the others read 0
+    wr(FREEZE_ADDR, '1);
+    check_read(FREEZE_ADDR);
+    wr(FREEZE_ADDR, '0);
+    check_read(FREEZE_ADDR);
+    for (int b = 0; b < 16; b++) begin
+      wr(FREEZE_ADDR, 64'(1) << b);
+      check_read(FREEZE_ADDR);
+      wr(FREEZE_ADDR, ~(64'(1) << b));
+      check_read(FREEZE_ADDR);
+    end
+    for (int b = 16; b < 64; b += 7) begin
+      wr(FREEZE_ADDR, 64'(1) << b);
+      check_read(FREEZE_ADDR);
+    end
+    wr(FREEZE_ADDR, 64'h5555_5555_5555_5555);
+    check_read(FREEZE_ADDR);
+    check_read(ENABLE_ADDR);
+    wr(FREEZE_ADDR, 64'haaaa_aaaa_aaaa_aaaa);
+    check_read(FREEZE_ADDR);
+    check_read(ROUTE_ADDR);
+
+    // ENABLE reads back as written under a freeze
+    set_enable(8'h3c);
+    set_freeze(8'hf0, 8'h0f);
+    check_read(ENABLE_ADDR);
+    check_read(FREEZE_ADDR);
+
+    // neighbours of 0xF3 are unmapped and leave FREEZE alone
+    for (int t = 1; t < 8; t++) begin
+      wr(control_addr(t, 'hf3), '1);
+      check_read(control_addr(t, 'hf3));
+      check_read(FREEZE_ADDR);
+    end
+    foreach (near[k]) begin
+      wr(control_addr(0, near[k]), '0);
+      check_read(control_addr(0, near[k]));
+      check_read(FREEZE_ADDR);
+    end
+    wr(counter_addr(0, 'hf3), '1);
+    check_read(counter_addr(0, 'hf3));
+    check_read(FREEZE_ADDR);
+    set_freeze(8'h00, 8'h00);
+    set_enable(8'hff);
+    read_cycles(8'hff);
   endtask
 
   task automatic run_test(string name);
@@ -2328,6 +3118,15 @@
       "random": test_random();
       "irq_enable": test_irq_enable();
       "flag_bound": test_flag_bound();
+      "freeze": test_freeze();
+      "freeze_writes": test_freeze_writes();
+      "freeze_irq": test_freeze_irq();
+      "freeze_skid": test_freeze_skid();
+      "freeze_reset": test_freeze_reset();
+      "freeze_idle": test_freeze_idle();
+      "freeze_holder": test_freeze_holder();
+      "freeze_regs": test_freeze_regs();
+      "freeze_shared": test_freeze_shared();
       default: mismatch($sformatf("unknown test %s", name));
     endcase
   endtask
