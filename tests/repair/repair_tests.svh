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

  // Counter i of thread t, which must count one a cycle, is preset so that it
  // wraps in the first pin cycle that one of its takes misses, and is then
  // written gap cycles later, before the next take could carry the wrap.
  task automatic write_after_wrap(int t, int i, longint gap);
    int bank = i / BANK_WORDS;
    int word = i % BANK_WORDS;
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

    aimed_access(1'b1, t, i, {16'h0, preset_value}, preset_e0);
    if (take_of(t, bank, word, preset_e0 + 100) != take)
      mismatch($sformatf("test error: the grid moved the take of counter %0d thread %0d from %0d to %0d", i, t, take,
                         take_of(t, bank, word, preset_e0 + 100)));
    aimed_access(1'b1, t, i, 64'd5, write_e0);
    if (model.ovf[t][i] != FLAG_PENDING || model.ovf_due[t][i] != wrap + longint'(FLAG_INTERVAL))
      mismatch($sformatf("test error: counter %0d of thread %0d did not wrap in pin cycle %0d", i, t, wrap));

    // first read that must see the flag
    transfer_at(1'b0, control_addr(t, i / 64), '0, 0, flag_bound - 1, flags, acked);
    if (!flags[i % 64])
      mismatch($sformatf("OVF[%0d] of thread %0d read 0x%016h at E0 = wrap + %0d, counter %0d wrapped in pin cycle %0d and was written at wrap + %0d",
                         i / 64, t, flags, flag_bound - 1 - wrap, i, wrap, gap));

    if (irq_rise[line] <= wrap || irq_rise[line] > flag_bound + FLAG_TO_IRQ)
      mismatch($sformatf("irq line %0d did not rise from wrap + 1 to wrap + %0d, counter %0d of thread %0d written at wrap + %0d",
                         line, flag_bound + FLAG_TO_IRQ - wrap, i, t, gap));
    else
      $display("NOTE write after a wrap: counter %0d of thread %0d wrapped in %0d, written at wrap + %0d, irq rose at wrap + %0d",
               i, t, wrap, gap, irq_rise[line] - wrap);
    while (cyc < wrap + 280) begin
      @(negedge clk);
      if (irq[line] !== 1'b1 && irq_rise[line] > wrap) begin
        mismatch($sformatf("irq line %0d fell at wrap + %0d with the flag still set", line, cyc - wrap));
        break;
      end
    end

    // still set, and the count goes on from the written value
    rd(control_addr(t, i / 64), flags);
    if (!flags[i % 64])
      mismatch($sformatf("OVF[%0d] of thread %0d read 0x%016h at wrap + %0d", i / 64, t, flags, last_e0 - wrap));
    read_counter(t, i, value);
    if (value != 64'(5 + last_e0 - write_e0))
      mismatch($sformatf("counter %0d of thread %0d read %0d, %0d pin cycles after it was written to 5", i, t,
                         value, last_e0 - write_e0));
    clear_ovf(t, i);
    check_read(control_addr(t, i / 64));
  endtask

  task automatic wrap_write_case(int t, int i);
    set_enable(8'(1 << t));
    measure_grid(t, i / BANK_WORDS, 0);
    measure_grid(t, i / BANK_WORDS, 1);
    set_irqen(t, i, 1'b1);
    write_after_wrap(t, i, 16);
    write_after_wrap(t, i, 17);
    set_irqen(t, i, 1'b0);
  endtask

  // One used slot of thread t in lane 0 of the first stage, and nothing else
  // valid, so that counter 0 of thread t counts one a cycle.
  function automatic pin_cycle_t one_used_slot(int t);
    pin_cycle_t p = '0;
    p.slot_valid[0] = 1'b1;
    p.slot_thread[2:0] = 3'(t);
    return p;
  endfunction

  task automatic test_wrap_write();
    profile_busy();
    wrap_write_case(2, CYCLE_COUNTER);

    // bank 0 of thread 0
    traffic = TRAFFIC_HOLD;
    hold_pins = one_used_slot(0);
    wrap_write_case(0, 0);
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

  // OLDER FORWARD IN AN IDLE PARTITION
  // A core reset leaves both banks of an idle partition with the fold pointer
  // at word 0 and the first gated edge of every access a read edge. A counter
  // read then has R = E4, and the fold two slots later reads the stale word at
  // R + 4, forwards from the read's result and reports at E11, the last gated
  // edge. A duplicate report made there lands with the clear that follows.
  int idle_word [2];                // fold pointer of each bank at the start of the next access

  function automatic void idle_access(int bank);
    for (int b = 0; b < 2; b++) idle_word[b] = (idle_word[b] + (b == bank ? 4 : 5)) % BANK_WORDS;
  endfunction

  // The injection is a control access and a counter access of the bank. The
  // read's own access folds the pointer's word before the read and two more
  // after it, so the fold at R + 4 takes the word two past the pointer.
  task automatic older_forward(int t, int bank, int position);
    int i = BANK_WORDS * bank + (idle_word[bank] + 5 + 4 + 2) % BANK_WORDS;
    inject_error(t, i, position);
    idle_access(-1);
    idle_access(bank);
    check_read(counter_addr(t, i));
    idle_access(bank);
    wr(control_addr(t, 8), 64'h3);
    idle_access(-1);
    expect_ecc_status(t, 64'h0, $sformatf("after the clear that followed a read of counter %0d, whose stale word the fold at R + 4 read again",
                                          i));
    idle_access(-1);
  endtask

  task automatic test_ecc_forward();
    int t = 6;

    // thread 0 has had no access since the core reset that starts every test
    idle_word = '{0, 0};
    older_forward(0, 0, 5);
    older_forward(0, 1, 50);

    forward_sweep(t, 1, 45);
    shift_phase(t);
    forward_sweep(t, 1, 45);
  endtask
