  // WRITE AFTER A WRAP

  // First take of a word at or after pin cycle n, once a counter access of the
  // bank at e0 has delayed the later takes, as track_access will count them.
  function automatic longint take_past_access(int t, int bank, int word, longint e0, longint n);
    longint k = floor_half(e0 + 12 - grid_take[t][bank]) + 1;
    longint anchor = grid_take[t][bank] + 2 * k + 2;
    longint take = anchor + 2 * wrap_word(word - grid_word[t][bank] - k);
    while (take < n) take += FOLD_ROUND;
    return take;
  endfunction

  // The cycle counter of thread t is preset so that it wraps in the first pin
  // cycle that one of its takes misses, and is then written gap cycles later,
  // before the next take could carry the wrap.
  task automatic write_after_wrap(int t, longint gap);
    int bank = CYCLE_COUNTER / BANK_WORDS;
    int word = CYCLE_COUNTER % BANK_WORDS;
    int line = line_of(t);
    longint preset_e0 = earliest_e0() + 8;
    longint take = take_past_access(t, bank, word, preset_e0, preset_e0 + 100);
    longint wrap = take - TRACE_DEPTH;
    longint write_e0 = wrap + gap;
    longint flag_bound = wrap + TRACE_DEPTH + TAKE_INTERVAL + TAKE_TO_FLAG;
    bit [47:0] preset_value = COUNT_MASK - 48'(wrap - preset_e0) + 48'd1;
    bit [63:0] flags;
    bit [63:0] value;
    bit acked;
    if (irq[line] !== 1'b0) mismatch($sformatf("test error: irq line %0d high before the wrap", line));

    aimed_access(1'b1, t, CYCLE_COUNTER, {16'h0, preset_value}, preset_e0);
    if (take_of(t, bank, word, preset_e0 + 100) != take)
      mismatch($sformatf("test error: the grid moved the take of counter %0d thread %0d from %0d to %0d", CYCLE_COUNTER,
                         t, take, take_of(t, bank, word, preset_e0 + 100)));
    aimed_access(1'b1, t, CYCLE_COUNTER, 64'd5, write_e0);
    if (model.ovf[t][CYCLE_COUNTER] != FLAG_PENDING || model.ovf_due[t][CYCLE_COUNTER] != wrap + longint'(FLAG_INTERVAL))
      mismatch($sformatf("test error: counter %0d of thread %0d did not wrap in pin cycle %0d", CYCLE_COUNTER, t, wrap));

    // first read that must see the flag
    transfer_at(1'b0, control_addr(t, 0), '0, 0, flag_bound - 1, flags, acked);
    if (!flags[CYCLE_COUNTER])
      mismatch($sformatf("OVF[0] of thread %0d read 0x%016h at E0 = wrap + %0d, wrap in pin cycle %0d, counter written at wrap + %0d",
                         t, flags, flag_bound - 1 - wrap, wrap, gap));

    if (irq_rise[line] <= wrap || irq_rise[line] > flag_bound + FLAG_TO_IRQ)
      mismatch($sformatf("irq line %0d did not rise from wrap + 1 to wrap + %0d, counter %0d of thread %0d written at wrap + %0d",
                         line, flag_bound + FLAG_TO_IRQ - wrap, CYCLE_COUNTER, t, gap));
    else
      $display("NOTE write after a wrap: thread %0d wrap in %0d, written at wrap + %0d, irq rose at wrap + %0d",
               t, wrap, gap, irq_rise[line] - wrap);
    while (cyc < wrap + 280) begin
      @(negedge clk);
      if (irq[line] !== 1'b1 && irq_rise[line] > wrap) begin
        mismatch($sformatf("irq line %0d fell at wrap + %0d with the flag still set", line, cyc - wrap));
        break;
      end
    end

    // still set, and the count goes on from the written value
    rd(control_addr(t, 0), flags);
    if (!flags[CYCLE_COUNTER])
      mismatch($sformatf("OVF[0] of thread %0d read 0x%016h at wrap + %0d", t, flags, last_e0 - wrap));
    read_counter(t, CYCLE_COUNTER, value);
    if (value != 64'(5 + last_e0 - write_e0))
      mismatch($sformatf("counter %0d of thread %0d read %0d, %0d pin cycles after it was written to 5", CYCLE_COUNTER, t,
                         value, last_e0 - write_e0));
    clear_ovf(t, CYCLE_COUNTER);
    check_read(control_addr(t, 0));
  endtask

  task automatic test_wrap_write();
    int t = 2;
    profile_busy();
    set_enable(8'(1 << t));
    measure_grid(t, 1, 0);
    measure_grid(t, 1, 1);
    set_irqen(t, CYCLE_COUNTER, 1'b1);
    write_after_wrap(t, 16);
    write_after_wrap(t, 17);
    set_irqen(t, CYCLE_COUNTER, 1'b0);
  endtask

  // ECC ERROR REPORTED ONCE
  // The fold of a word that an access has just read starts before the access
  // writes the word back. An idle partition stops its clock with that fold in
  // flight, so a report from the stale word would land with the next access,
  // the clear of ECC_STATUS.

  // Each access runs the idle clock for ten cycles, in which the fold pointer
  // walks five words, less one for the slot of a counter access. A trial has
  // three control and two counter accesses, so the pointer moves 23 words a
  // trial. Stepping the word by 22 brings it one word nearer the pointer in
  // each trial, and BANK_WORDS trials meet every distance between the two.
  localparam int WALK_STEP = 22;
  localparam int SPAN = 100;        // enabled pin cycles the first time, one more the second

  task automatic inject_error(int t, int i, int position);
    wr(control_addr(t, 9), {1'b1, 6'h0, 1'(i / BANK_WORDS), 1'b0, one_bit(position)});
    write_counter(t, i, {16'h0, random_count()});
  endtask

  task automatic expect_ecc_status(int t, bit [63:0] want, string what);
    bit [63:0] status;
    rd(control_addr(t, 8), status);
    if (status != want)
      mismatch($sformatf("ECC_STATUS of thread %0d read 0x%016h %s, expected 0x%016h", t, status, what, want));
  endtask

  // The idle clock stops the fold pipeline, so the phase of each access
  // against the folds is set by the number of gated edges since the reset. Two
  // enables whose spans differ by one cycle move it by an odd number of edges,
  // whatever the drain adds.
  task automatic shift_phase(int t);
    for (int span = SPAN; span <= SPAN + 1; span++) begin
      bit [63:0] unused;
      bit acked;
      set_enable(8'(1 << t));
      transfer_at(1'b1, ENABLE_ADDR, '0, 0, last_e0 + span, unused, acked);
      cycles(2 * FOLD_ROUND);
    end
  endtask

  task automatic forward_sweep(int t, int bank, int start);
    int word = start;
    for (int k = 0; k < BANK_WORDS; k++) begin
      int i = BANK_WORDS * bank + word;
      inject_error(t, i, (7 * k) % 55);
      check_read(counter_addr(t, i));
      wr(control_addr(t, 8), 64'h3);
      expect_ecc_status(t, 64'h0, $sformatf("after the clear that followed a read of counter %0d", i));
      word = (word + WALK_STEP) % BANK_WORDS;
    end

    // the error is reported, and the clear holds
    inject_error(t, BANK_WORDS * bank + start, 11);
    check_read(counter_addr(t, BANK_WORDS * bank + start));
    expect_ecc_status(t, 64'h1, "after a read of a word with one inverted bit");
    wr(control_addr(t, 8), 64'h3);
    for (int k = 0; k < 3; k++) expect_ecc_status(t, 64'h0, "after its clear");
  endtask

  task automatic test_ecc_forward();
    int t = 6;
    forward_sweep(t, 1, 45);
    shift_phase(t);
    forward_sweep(t, 1, 45);
  endtask
