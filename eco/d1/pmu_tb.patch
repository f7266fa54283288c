--- a/tb/pmu_tb.sv
+++ b/tb/pmu_tb.sv
@@ -479,6 +479,7 @@
   localparam bit [11:0] ROUTE_ADDR = 12'h8f1;
   localparam bit [11:0] STATUS_ADDR = 12'h8f2;
   localparam bit [11:0] FREEZE_ADDR = 12'h8f3;
+  localparam bit [11:0] CAUSE_ADDR = 12'h8f4;
   localparam int QUIET_GAP = 4;     // idle reg_clk cycles before an exactly timed request
 
   // transfer options
@@ -1952,6 +1953,7 @@
     check_read(ROUTE_ADDR);
     check_read(STATUS_ADDR);
     check_read(FREEZE_ADDR);
+    check_read(CAUSE_ADDR);
   endtask
 
   function automatic bit [11:0] unmapped_addr();
@@ -1965,7 +1967,7 @@
         t = 1 + rng.below(7);
         return control_addr(t, 'hf0 + rng.below(16));
       end
-      default: return control_addr(0, 'hf4 + rng.below(12));
+      default: return control_addr(0, 'hf5 + rng.below(11));
     endcase
   endfunction
 
@@ -2273,6 +2275,7 @@
   // RANDOM MIX
   int armed_writes = 0;
   int freeze_writes = 0;
+  int cause_clears = 0;
 
   task automatic test_random();
     profile_busy();
@@ -2317,6 +2320,10 @@
           if (armed != 0) armed_writes++;
           else freeze_writes++;
         end
+        15: if (rng.chance(40)) begin
+          clear_cause(8'(rng.next()));
+          cause_clears++;
+        end else check_read(CAUSE_ADDR);
         17: if (rng.chance(50)) set_freeze(8'h00, armed_latest() & 8'(rng.next()));
             else check_read(FREEZE_ADDR);
         default: if (rng.chance(15)) begin
@@ -2326,8 +2333,11 @@
       endcase
     end
     for (int t = 0; t < 8; t++) check_read(control_addr(t, 0));
+    check_read(CAUSE_ADDR);
     $display("NOTE random: %0d FREEZE writes with FRZ_ON_IRQ bits, %0d without, %0d threads frozen by their interrupts",
              armed_writes, freeze_writes, model.irq_freezes);
+    $display("NOTE random: %0d IRQ_CAUSE clears, %0d IRQ_CAUSE reads with bits that the model could not tell",
+             cause_clears, model.cause_unsure_reads);
   endtask
 
   // FREEZE
@@ -2345,6 +2355,7 @@
     for (int l = 0; l < 8; l++) lines[l] = irq[l] === 1'b1;
     if (rst_n === 1'b1) threads = model.threads_from_lines(lines, cyc, unsure);
     model.observe_irq(cyc, threads);
+    model.observe_cause(cyc, lines, rst_n === 1'b1);
     if ((unsure & model.freeze[15:8]) != 0) irq_unsure_cycles++;
   end
 
@@ -3103,6 +3114,373 @@
     read_cycles(8'hff);
   endtask
 
+  // INTERRUPT CAUSE
+  // A read of IRQ_CAUSE carries random write data, which a read ignores.
+  task automatic read_cause(output bit [7:0] value);
+    bit [63:0] data;
+    bit acked;
+    transfer(1'b0, CAUSE_ADDR, rng.next(), 0, data, acked);
+    value = data[7:0];
+  endtask
+
+  // Bits 63:8 of every IRQ_CAUSE write are random, which the write ignores.
+  task automatic clear_cause(bit [7:0] threads);
+    wr(CAUSE_ADDR, {56'(rng.next()), threads});
+  endtask
+
+  // The model checks every read. The bits in mask are also held to want
+  // here, from the test's own sequence.
+  task automatic expect_cause(bit [7:0] mask, bit [7:0] want, string what);
+    bit [7:0] value;
+    read_cause(value);
+    if (((value ^ want) & mask) != 0)
+      mismatch($sformatf("IRQ_CAUSE read 0x%02h %s, expected 0x%02h in bits 0x%02h", value, what, want & mask, mask));
+  endtask
+
+  // Interrupts of several threads held high by their wrapped cycle counters
+  task automatic raise_interrupts(bit [7:0] threads);
+    for (int t = 0; t < 8; t++)
+      if (threads[t]) begin
+        set_irqen(t, CYCLE_COUNTER, 1'b1);
+        preset(t, CYCLE_COUNTER, 2);
+      end
+    for (int t = 0; t < 8; t++) if (threads[t]) wait_wrap(t, CYCLE_COUNTER);
+    cycles(FLAG_INTERVAL + IRQ_LAG + 4);
+    for (int t = 0; t < 8; t++)
+      if (threads[t] && irq[line_of(t)] !== 1'b1) mismatch($sformatf("test error: interrupt of thread %0d not high", t));
+  endtask
+
+  // Reads whose bits the model left open, from the start of the test
+  function automatic void check_cause_known(string what);
+    if (model.cause_unsure_reads > 0)
+      mismatch($sformatf("test error: %0d IRQ_CAUSE reads %s had bits that the model could not tell", model.cause_unsure_reads, what));
+  endfunction
+
+  task automatic test_cause();
+    model.cause_unsure_reads = 0;
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    expect_cause(8'hff, 8'h00, "after both resets");
+    set_enable(8'hff);
+
+    // set by a wrap with its interrupt enable, held after the flag is cleared
+    raise_interrupt(2);
+    expect_cause(8'hff, 8'h04, "with the interrupt of thread 2 high");
+    lower_interrupt(2);
+    expect_cause(8'hff, 8'h04, "after the flag of thread 2 was cleared");
+
+    // writes elsewhere with bit 2 of the offset and the low data byte set leave it
+    wr(control_addr(2, 'h14), '1);
+    write_counter(2, 4, {16'hffff, 48'h0000_0000_00ff});
+    wr(control_addr(0, 'h04), 64'h0000_0000_0000_00ff);
+    wr(control_addr(0, 'h04), '0);
+    expect_cause(8'hff, 8'h04, "after other writes");
+
+    // a written 0 leaves its bit, a written 1 clears it
+    clear_cause(8'hfb);
+    expect_cause(8'hff, 8'h04, "after a write of 0 to bit 2");
+    clear_cause(8'h04);
+    expect_cause(8'hff, 8'h00, "after a write of 1 to bit 2");
+
+    // a flag without its interrupt enable sets nothing, and the enable then raises the interrupt
+    preset(5, CYCLE_COUNTER, 2);
+    wait_wrap(5, CYCLE_COUNTER);
+    cycles(FLAG_INTERVAL + IRQ_LAG + 4);
+    check_read(control_addr(5, 0));
+    expect_cause(8'hff, 8'h00, "with a flag of thread 5 set and its enable clear");
+    set_irqen(5, CYCLE_COUNTER, 1'b1);
+    expect_cause(8'hff, 8'h20, "after the enable of thread 5's flag");
+
+    // cleared in the wrong order: the clear meets the interrupt at 1 and the bit stays
+    clear_cause(8'hff);
+    expect_cause(8'hff, 8'h20, "after a clear with the interrupt of thread 5 high");
+    lower_interrupt(5);
+    expect_cause(8'hff, 8'h20, "after the flag of thread 5 was cleared");
+    clear_cause(8'h20);
+    expect_cause(8'hff, 8'h00, "after the clear in the right order");
+
+    // neither ENABLE nor FREEZE: thread 6 disabled, thread 3 frozen by a
+    // write and thread 1 by its own interrupt
+    preset(6, CYCLE_COUNTER, 2);
+    preset(3, CYCLE_COUNTER, 2);
+    wait_wrap(6, CYCLE_COUNTER);
+    wait_wrap(3, CYCLE_COUNTER);
+    cycles(FLAG_INTERVAL + IRQ_LAG + 4);
+    set_enable(8'hbf);
+    set_freeze(8'h08, 8'h02);
+    set_irqen(6, CYCLE_COUNTER, 1'b1);
+    set_irqen(3, CYCLE_COUNTER, 1'b1);
+    raise_interrupt(1);
+    check_read(FREEZE_ADDR);
+    expect_cause(8'hff, 8'h4a, "with threads 1 and 3 frozen and thread 6 disabled");
+    read_cycles(8'h4a);
+    lower_interrupt(1);
+    lower_interrupt(3);
+    lower_interrupt(6);
+    clear_cause(8'h0a);
+    expect_cause(8'hff, 8'h40, "after the clear of bits 1 and 3 while frozen");
+    set_freeze(8'h00, 8'h00);
+    set_enable(8'hff);
+    clear_cause(8'h40);
+    expect_cause(8'hff, 8'h00, "at the end");
+    check_cause_known("with every thread on a line of its own");
+  endtask
+
+  // EDGES OF THE SET
+  // The bit is set at the edge Q at which irq rises, so a read with E0 =
+  // Q - 1 misses it and one with E0 = Q has it. The take grid of the flag
+  // bound gives Q ahead. A clear landing at Q - 1, Q or Q + 1 leaves the bit
+  // set in each case, so those trials show only that. No read can see the
+  // edge of a clear, because one transfer at a time keeps every E0 far from
+  // the fall of an interrupt, which only a write brings about.
+  task automatic cause_edge_trial(int t, int i, bit write, int offset);
+    int line = line_of(t);
+    longint take;
+    longint wrap;
+    longint rise;
+    bit [63:0] data;
+    bit acked;
+    if (irq[line] !== 1'b0) mismatch($sformatf("test error: irq line %0d high before the wrap", line));
+    bank_access(1'b1, t, i, {16'h0, COUNT_MASK}, cyc + 40);
+    take = take_after(last_e0 + 70);
+    wrap = take - TRACE_DEPTH - 6;
+    overrides[wrap] = single_event(t, 20);
+    rise = take + TAKE_TO_FLAG + FLAG_TO_IRQ;
+    if (write) transfer_at(1'b1, CAUSE_ADDR, {56'(rng.next()), 8'(1 << t)}, 0, rise + offset - 1, data, acked);
+    else transfer_at(1'b0, CAUSE_ADDR, rng.next(), 0, rise + offset, data, acked);
+    while (cyc < rise + 10) @(negedge clk);
+    if (irq_rise[line] != rise)
+      mismatch($sformatf("test error: irq line %0d rose at pin cycle %0d, the take grid gives %0d", line, irq_rise[line], rise));
+    $display("NOTE IRQ_CAUSE %s Q %s %0d, irq rose at Q = %0d", write ? "clear landing at edge" : "read with E0 =",
+             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, rise);
+    if (!write && data[t] != (offset >= 0))
+      mismatch($sformatf("IRQ_CAUSE bit %0d read %0d with E0 = Q %s %0d, irq rose at Q = %0d", t, data[t],
+                         offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, rise));
+    expect_cause(8'(1 << t), 8'(1 << t), "after the interrupt rose");
+    clear_ovf(t, i);
+    cycles(IRQ_LAG + 2);
+  endtask
+
+  task automatic test_cause_edges();
+    int t = 4;
+    int i = 70;
+    longint wrap;
+    model.cause_unsure_reads = 0;
+    profile_dense(8'hff);
+    set_enable(8'hff);
+    access_parity = 0;
+    set_evsel(t, i, 1'b1, 20);
+    set_irqen(t, i, 1'b1);
+
+    // first wrap, which gives a take
+    preset(t, i, 0);
+    wrap = cyc + 30;
+    overrides[wrap] = single_event(t, 20);
+    while (cyc < wrap + 2 * FOLD_ROUND) @(posedge clk);
+    if (irq_rise[line_of(t)] <= wrap) mismatch("test error: the first wrap raised no interrupt");
+    take_anchor = irq_rise[line_of(t)] - FLAG_TO_IRQ - TAKE_TO_FLAG;
+    clear_ovf(t, i);
+
+    // reads either side of the set
+    for (int k = 0; k < 2; k++) begin
+      clear_cause(8'(1 << t));
+      expect_cause(8'hff, 8'h00, "before the trial");
+      cause_edge_trial(t, i, 1'b0, k - 1);
+    end
+
+    // clears next to the set, with the bit still set from the last trial
+    for (int k = 0; k < 3; k++) cause_edge_trial(t, i, 1'b1, k - 1);
+    clear_cause(8'(1 << t));
+    expect_cause(8'hff, 8'h00, "at the end");
+    set_irqen(t, i, 1'b0);
+    check_cause_known("next to the set");
+  endtask
+
+  // THREADS THAT SHARE A LINE
+  // The line shows the first interrupt, and IRQ_CAUSE each thread's.
+  task automatic test_cause_shared();
+    bit [23:0] lines = ROUTE_RESET;
+    bit [7:0] value;
+    model.cause_unsure_reads = 0;
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+
+    // threads 1 and 5 on line 1
+    lines[3*5 +: 3] = 3'd1;
+    set_route(lines);
+    raise_interrupt(1);
+    expect_cause(8'hff, 8'h02, "with thread 1 high on line 1");
+    raise_interrupt(5);
+    expect_cause(8'hff, 8'h22, "with threads 1 and 5 high on line 1");
+    lower_interrupt(1);
+    if (irq[1] !== 1'b1) mismatch("irq line 1 low with the interrupt of thread 5 high");
+    clear_cause(8'h02);
+    expect_cause(8'hff, 8'h20, "after thread 1 was served");
+    raise_interrupt(1);
+    expect_cause(8'hff, 8'h22, "after thread 1 rose again under thread 5");
+
+    // thread 5 moved to line 6 while high
+    lines[3*5 +: 3] = 3'd6;
+    set_route(lines);
+    clear_cause(8'h22);
+    expect_cause(8'hff, 8'h22, "after a clear with both interrupts high");
+    lower_interrupt(5);
+    lower_interrupt(1);
+    clear_cause(8'h22);
+    expect_cause(8'hff, 8'h00, "after both threads were served");
+
+    // every thread on line 3; a handler serves each bit it reads
+    set_route(24'h6d_b6db);
+    raise_interrupts(8'h91);
+    read_cause(value);
+    if (value != 8'h91) mismatch($sformatf("IRQ_CAUSE read 0x%02h with threads 0, 4 and 7 high on line 3, expected 0x91", value));
+    for (int t = 0; t < 8; t++)
+      if (value[t]) begin
+        if (irq[3] !== 1'b1) mismatch($sformatf("irq line 3 low before thread %0d was served", t));
+        lower_interrupt(t);
+        clear_cause(8'(1 << t));
+        check_read(CAUSE_ADDR);
+      end
+    if (irq[3] !== 1'b0) mismatch("irq line 3 high after every thread was served");
+    expect_cause(8'hff, 8'h00, "after every thread was served");
+    set_route(ROUTE_RESET);
+    check_cause_known("on shared lines");
+  endtask
+
+  // REGISTER AND DECODE
+  task automatic test_cause_regs();
+    model.cause_unsure_reads = 0;
+    profile_busy();
+    set_enable(8'hff);
+    expect_cause(8'hff, 8'h00, "after both resets");
+
+    // every bit set, then each cleared alone with the others set
+    raise_interrupts(8'hff);
+    expect_cause(8'hff, 8'hff, "with every interrupt high");
+    for (int t = 0; t < 8; t++) lower_interrupt(t);
+    wr(CAUSE_ADDR, 64'hffff_ffff_ffff_ff00);
+    expect_cause(8'hff, 8'hff, "after every flag was cleared");
+    for (int t = 0; t < 8; t++) begin
+      clear_cause(8'(1 << t));
+      expect_cause(8'hff, ~8'((2 << t) - 1), $sformatf("after the clear of bit %0d", t));
+    end
+
+    // some bits set for the rest of the test, and other top registers off their reset values
+    raise_interrupts(8'h96);
+    lower_interrupt(1);
+    lower_interrupt(2);
+    lower_interrupt(7);
+    set_route(permuted_route());
+    set_freeze(8'h21, 8'h48);
+    set_enable(8'h6d);
+
+    // offset 0xF4 of threads 1 to 7 and offsets 0xF5 to 0xFF hold no register
+    for (int t = 1; t < 8; t++) begin
+      wr(control_addr(t, 'hf4), '1);
+      check_read(control_addr(t, 'hf4));
+    end
+    for (int k = 'hf5; k <= 'hff; k++) begin
+      wr(control_addr(0, k), '1);
+      check_read(control_addr(0, k));
+    end
+    for (int t = 1; t < 8; t++) begin
+      int k = 'hf5 + rng.below(11);
+      wr(control_addr(t, k), '1);
+      check_read(control_addr(t, k));
+    end
+    wr(counter_addr(0, 'hf4), '1);
+    check_read(counter_addr(0, 'hf4));
+    read_top_registers();
+    expect_cause(8'hff, 8'h96, "after writes to the offsets around it");
+
+    // a write to 0xF4 leaves ENABLE, IRQ_ROUTE and FREEZE
+    for (int k = 0; k < 4; k++) begin
+      bit [63:0] word = rng.next();
+      word[7:0] = k == 3 ? 8'hff : 8'h00;
+      wr(CAUSE_ADDR, word);
+      check_read(ENABLE_ADDR);
+      check_read(ROUTE_ADDR);
+      check_read(FREEZE_ADDR);
+    end
+    read_cycles(8'hff);
+    expect_cause(8'hff, 8'h10, "after a clear of every bit with thread 4 high");
+    lower_interrupt(4);
+    wr(FREEZE_ADDR, '0);
+    set_enable(8'hff);
+    clear_cause(8'hff);
+    read_top_registers();
+    set_route(ROUTE_RESET);
+    check_cause_known("around the register");
+  endtask
+
+  // RESETS
+  // A register reset in every other core cycle of a clear of bit 0, re-armed
+  // each time by the interrupt enable of thread 0's set flag: dropped before
+  // edge r + 1, landed from E0, either way between.
+  task automatic reset_meets_cause_write();
+    int landed [4];
+    int kept [4];
+    string names [4] = '{"before edge r + 1", "from r + 1 to E0", "from E0", "after reg_ack"};
+    for (int k = 0; k < 4; k++) begin
+      landed[k] = 0;
+      kept[k] = 0;
+    end
+    for (int offset = 0; offset < transfer_span(); offset += 2) begin
+      bit [7:0] value;
+      int where;
+      set_irqen(0, CYCLE_COUNTER, 1'b1);
+      set_irqen(0, CYCLE_COUNTER, 1'b0);
+      reset_in_transfer(0, 1, offset, 0, 1'b1, CAUSE_ADDR, {56'(rng.next()), 8'h01});
+      where = reset_met;
+      read_cause(value);
+      if (value[0]) kept[where]++;
+      else landed[where]++;
+      if (where == 0 && !value[0]) mismatch($sformatf("an IRQ_CAUSE clear landed, reset at offset %0d before edge r + 1", offset));
+      if (where >= 2 && value[0]) mismatch($sformatf("an IRQ_CAUSE clear was dropped, reset at offset %0d %s", offset, names[where]));
+    end
+    for (int k = 0; k < 4; k++)
+      $display("NOTE register reset against an IRQ_CAUSE clear, %s: landed %0d, dropped %0d", names[k], landed[k], kept[k]);
+  endtask
+
+  task automatic test_cause_reset();
+    model.cause_unsure_reads = 0;
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+    raise_interrupts(8'h41);
+    set_irqen(0, CYCLE_COUNTER, 1'b0);
+    expect_cause(8'hff, 8'h41, "with thread 6 high and the flag of thread 0 set");
+
+    // the register reset leaves it, also in the middle of a read
+    off_edge();
+    pulse_reset(0, 1);
+    expect_cause(8'hff, 8'h41, "after a register reset");
+    for (int offset = 0; offset < transfer_span() - 8; offset += 5) begin
+      reset_in_transfer(0, 1, offset, 0, 1'b0, CAUSE_ADDR, '0);
+      expect_cause(8'hff, 8'h41, "after a register reset in a read");
+    end
+    check_cause_known("around register resets");
+    reset_meets_cause_write();
+
+    // the core reset clears it, with the interrupt of thread 6 high
+    expect_cause(8'h40, 8'h40, "before the core reset");
+    off_edge();
+    pulse_reset(1, 0);
+    expect_cause(8'hff, 8'h00, "after a core reset");
+    after_core_reset();
+
+    // both resets, the register reset released last
+    profile_dense(8'hff);
+    map_all_threads(1, 0, 8);
+    set_enable(8'hff);
+    raise_interrupt(3);
+    lower_interrupt(3);
+    expect_cause(8'hff, 8'h08, "before both resets");
+    both_resets(1, 3.0 * period);
+    expect_cause(8'hff, 8'h00, "after both resets");
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -3127,6 +3505,11 @@
       "freeze_holder": test_freeze_holder();
       "freeze_regs": test_freeze_regs();
       "freeze_shared": test_freeze_shared();
+      "cause": test_cause();
+      "cause_edges": test_cause_edges();
+      "cause_shared": test_cause_shared();
+      "cause_regs": test_cause_regs();
+      "cause_reset": test_cause_reset();
       default: mismatch($sformatf("unknown test %s", name));
     endcase
   endtask
