Bench, coverage and mutants
===========================

The testbench and its reference model were written from the interface note
and run against the RTL as it stood. The first full run found ten failing runs
out of twelve, all from one cause: the bench was written for 128 counters,
and the design had just been resized to 96 (two banks of 48 words). Reads of
counters 96 to 127 returned 0, and ECC injections aimed at "bank 0" hit bank 1
for counters 48 to 63. The bench now takes its sizes from ``COUNTERS`` and the
bank size, and the workload's event codes are the 44 that the programmable
counters select.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs
     - 12, the most that sign-off takes; ``test=overflow,irq_enable`` runs
       the overflow test and then, after both resets, the interrupt-enable
       test
   * - simulation
     - 630,522 pin cycles over the twelve runs, 24.2 s of simulator CPU time
       (438,482 cycles and 16.6 s before the tests below, the two benches run
       side by side on the same machine load)
   * - ``FIGURE slots_per_cycle``
     - 24.000
   * - ``FIGURE events_per_cycle``
     - 16.000
   * - ``FIGURE read_latency_max``
     - 8 ``reg_clk`` edges from ``reg_req`` to ``reg_ack``
   * - coverage
     - lines 476 of 476, branches 163 of 163 (sign-off ``coverage`` 3 of 3,
       coverage run of the current bench)

Mutant runs
-----------

The first mutant run caught 27 of 30 mutants over all modules but only 12 of
20 in control logic. Five of the eight control survivors were in the
interrupt-enable write of partitions 2, 3, 6 and 7: the register test wrote
only threads 0, 3 and 6, once each with random data, and read each word once,
so a bit that never took a 1, or a word that a read overwrote, went unseen.
Every thread's enables are now written, written inverted with a different
last value on the bus, and read twice. The second run caught 27 of 30 and
17 of 20.

Three survivors of the second run were reachable and now have tests. The third
run (``signoff run signoff/pmu_top.toml -j 3 --only lock,design,bench,mutants``
on the current bench, same draw) catches all three.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - caught over all modules
     - 27 of 30
     - 28 of 30
   * - caught in control logic
     - 17 of 20
     - 19 of 20

Interrupt enables (``pmu_part_regs.sv:95``, enable 2 of partition 3 stuck at
1 in the interrupt OR). No run wrapped that counter with its enable clear.
The new test ``irq_enable`` presets every counter of every thread to
2^48 - 1 while no thread is enabled, enables all eight, and checks that
``irq`` is 0 on every cycle until the model has every flag set (448 cycles).
It reads every ``OVF`` word back as all ones, then sets each of the 96
enables of each thread alone and checks that exactly that thread's line is
high, and ends by setting every enable and clearing every flag. The mutant
now fails at once::

    MISMATCH overflow,irq_enable ... irq 0x08 while counters wrap with every enable clear, expected 0x00

Sign-off takes at most twelve runs, and the list already held twelve, so the
test cannot be a run of its own. The bench now takes a comma list in
``+test``, and the overflow run became ``+test=overflow,irq_enable +seed=5``.
The partition's own bench list (``designs/pmu_part.json``) was left as it was
and does not run ``irq_enable``.

Bank phase (``pmu_fold_bank.sv:100``, the early take forced for every request
in bank 1 of partition 7, and ``:232``, the sum register of bank 0 of
partition 7 loading on every edge). Two changes to the bench were needed.

- The race test's two passes met the same bank phase. A partition's phase
  runs on its gated clock, which stops after the initialization and restarts
  in step with ``reg_clk`` at the first access or ``ENABLE`` write, so
  releasing the core reset on the other cycle parity and moving ``reg_clk``
  before the threads were enabled changed nothing. A probe of the partition's
  phase, in a simulation outside the bench, showed every request of both
  passes decoded on a read edge. ``reg_clk`` is now moved by one core period
  after every thread is enabled, and the second pass of ``test=race`` and
  ``test=overflow`` meets the other phase in every partition. Review item
  DR-1, which cites ``test=race`` for both phases, held for one phase only
  until this change.
- Each pass of ``test=race`` now sweeps every partition and both banks with
  48 reads, one at each offset from the background pointer, and each read
  gets a burst into its counter in pin cycles E0 - 2 to E0 + 1. The read must
  equal the model's count at E0.

The third run shows the two mutants from the two phases::

    race ... read 0x72a (counter 42 of thread 7) at E0 = pin cycle 78472 returned 2030, expected 2022
    race ... read 0x730 (counter 48 of thread 7) at E0 = pin cycle 160969 returned 1930, expected 1938

In the first pass the sum register reloads on a read edge and counts the burst
of pin cycle E0 twice. In the second pass the early take misses it.

Moving the bank phase changed the overflow test's clear-against-wrap trials.
In the second pass the clear now lands an odd number of cycles from the set
(offsets -1, +1, +3 and +5), which no trial reached before, and the exact
meet of a clear and a set is reached in the first pass only, in 6 trials
instead of 12.

Survivors of the third run (``pmu_regport.sv:60`` and ``pmu_part.sv:183``
twice) are settled in "Surviving mutants" below.

Revision B1
-----------

The B1 bench adds the counter freeze of the interface note ("Counter freeze
(revision B1)") to the reference model and eight tests to the testbench. Both
changes are patches in the ECO folder, which the Makefile applies to copies
of the released bench, so the released files stay as they are. The model and
the tests were written from the interface note, and the patched RTL was only
run.

The model keeps ``FREEZE`` as it stands after each core edge. A write sampled
at E0 lands at edge E0 + 1, and the set term ORs the armed bits after that
write with the thread interrupts of the same edge. A thread counts when
``ENABLE`` and not ``FRZ`` hold for its pin cycle, so every count, the slot
sums and counter 51 follow from one mask. The thread interrupts are not
known exactly in the model, because a flag may be set anywhere inside its
bound. The bench therefore takes each armed thread's interrupt from its
``irq`` line, which carries it one edge later, when no other thread may drive
that line. The irq check that the released bench already makes keeps the
line honest against the flags. The first frozen pin cycle is then the rise
plus one, and every counter read after it is exact.

Offset 0xF3 is a register in B1, so the released register test no longer
draws it as an unmapped address (its draws start at 0xF4), and every read of
the top registers reads ``FREEZE`` as well.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it checks
   * - ``freeze``
     - ``enable,freeze``
     - software freeze and release in random traffic, frozen counters read and
       written, 16 ``ENABLE`` and ``FREEZE`` writes back to back in both orders
   * - ``freeze_writes``
     - ``reg_reset,freeze_writes``
     - the four write cases: armed while the interrupt is high next to a
       direct freeze of another thread, ``FRZ`` cleared while armed and high,
       disarm and release in one write, software freeze, then the documented
       release order
   * - ``freeze_irq``
     - ``random,freeze_irq``
     - freeze on eight event wraps (reset and permuted routes), on three wraps
       of counter 51 with a second thread armed, and on two ``IRQEN`` writes
       after the flag
   * - ``freeze_skid``
     - ``random,freeze_skid``
     - wrap in the pin cycle right after a take, with 0, 1 and 2 reads of the
       bank in the interval, the take's last held cycle, and ``ENABLE``
       landing 2 and 1 cycles before and 1 and 2 cycles after an interrupt
       freeze
   * - ``freeze_reset``
     - ``core_reset,freeze_reset``
     - register reset alone (also inside 15 ``FREEZE`` reads) with threads
       frozen and armed and one interrupt high, core reset, both resets
   * - ``freeze_idle``
     - ``ecc,freeze_idle``
     - a wrap in the last counted cycle, partitions frozen for 700 cycles and
       accessed while idle, edge reads after the release, freeze combined
       with disable, all eight idle and woken together
   * - ``freeze_holder``
     - ``holder,freeze_holder``
     - frozen holders per structure, frozen and disabled holders, all-zero
       occupancy, then the slot sums of every stage with all eight threads
       frozen and released and random sets frozen
   * - ``freeze_regs``
     - ``regs,freeze_regs``
     - read-back of every bit of both fields with both values, bits 63:16
       read 0, ``ENABLE`` as written under a freeze, 0xF3 of threads 1 to 7
       and neighbours of 0xF3 unmapped

The sign-off list keeps all twelve released runs and adds the B1 tests to
them, since sign-off takes at most twelve.

Results
~~~~~~~

The figures come from ``signoff run signoff/pmu_top_b1.toml --only
bench,coverage,mutants -j 2`` on the patched RTL with the current patches.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs
     - 12 of 12 pass, 754,147 pin cycles, 28.8 s of simulator time (41 s
       in an earlier run on a loaded machine, over the 40 s that sign-off
       notes)
   * - ``FIGURE slots_per_cycle``, ``events_per_cycle``
     - 24.000 and 16.000, every thread enabled and none frozen
   * - ``FIGURE read_latency_max``
     - 8 ``reg_clk`` edges
   * - ``FIGURE freeze_skid_worst``
     - 109 (first frozen pin cycle W + 109, bound W + 119)
   * - coverage
     - lines 485 of 485, branches 168 of 168
   * - mutants
     - 28 of 30 over all modules, 19 of 20 in control logic

The search in ``freeze_skid`` finds that a take holds a wrap up to 9 cycles
ahead of its irq rise, with every trial on the expected take grid. The wrap
one cycle later (pin cycle T - 4 of the take at edge T) freezes the thread
from W + 105, W + 107 and W + 109 with 0, 1 and 2 reads of the bank in the
take interval, and the wrap in the take's last held cycle from W + 10::

    NOTE thread 3: wrap in pin cycle 27823, irq rose at 27931, first frozen pin cycle W + 109
    NOTE thread 3: wrap in pin cycle 28796, irq rose at 28805, first frozen pin cycle W + 10

The bound of W + 119 needs a take interval of 110 cycles, which takes seven
counter accesses to the bank between two takes. One register transfer takes
at least 44 pin cycles, so no more than three fit, and the bench checks the
bound without reaching it (it tries up to two). Back-to-back ``ENABLE`` and ``FREEZE`` writes were
44 pin cycles apart in every one of the 16 pairs, so the writes cannot meet
one or two cycles apart. The ``freeze_skid`` trials bring an ``ENABLE``
change within one and two cycles of an interrupt freeze instead.

Wrong models
~~~~~~~~~~~~

Each directed case was run in the simulator against a copy of the model (or,
for the register reset, of the bench) with one deliberate error, on the
patched RTL, with the seed of its sign-off run. Every one failed:

.. list-table::
   :header-rows: 1

   * - error
     - test
     - first mismatch
   * - set term uses ``FRZ_ON_IRQ`` before the write, or no set term at
       the edge of a write
     - ``freeze_writes``
     - counter 51 of thread 0 at E0 = 608 returned 170, expected 171 (armed
       while high)
   * - a write of ``FRZ`` = 0 clears a set bit for one edge while armed and
       high
     - ``freeze_writes``
     - counter 51 of thread 0 at E0 = 848 returned 170, expected 171
   * - disarm keeps the old ``FRZ_ON_IRQ`` for the set term
     - ``freeze_writes``
     - ``FREEZE`` returned 0x0, expected 0x1 after the disarming write
   * - ``FREEZE`` write effect one cycle early, one cycle late
     - ``freeze``, ``freeze_writes``, ``freeze_idle``
     - counter 51 of thread 5 at E0 = 3320 returned 176, expected 175 and
       177
   * - freeze one cycle after the irq rise
     - ``freeze_irq``, ``freeze_skid``
     - counter 51 of thread 1 at E0 = 3444 returned 343, expected 344
   * - freeze bound 108 instead of 119
     - ``freeze_skid``
     - first frozen pin cycle 109 cycles after its wrap, bound 108
   * - slots of a frozen holder given to the own thread
     - ``freeze_holder``
     - counter 1 of thread 6 returned 0, expected 180
   * - slot sum counts slots of frozen threads
     - ``freeze_holder``
     - stage 0: 7262 slots counted over the threads, 92576 charged
   * - ``rst_n`` leaves ``FREEZE``
     - ``freeze_reset``
     - ``FREEZE`` returned 0x0, expected 0xf40f
   * - ``reg_rst_n`` clears ``FREEZE``
     - ``freeze_reset``
     - ``FREEZE`` returned 0x9031, expected 0x0
   * - bit 15 not stored
     - ``freeze_regs``
     - ``FREEZE`` returned 0xffff, expected 0x7fff
   * - ``ENABLE`` reads back masked by ``FRZ``
     - ``freeze_regs``
     - ``ENABLE`` returned 0xff, expected 0xaa

The released bench's own check of the interrupt lines also failed on the
early write in ``freeze_idle``, because the lost event never wrapped its
counter in the model. With the late irq freeze and ``+max_errors`` raised,
the four ``ENABLE`` trials of ``freeze_skid`` mismatch as well, but part of
each error is carried over from the earlier trials of the same thread, so
those trials were not seen to fail alone.

Mutants
~~~~~~~

The draw is the released one. Three of its 30 mutants lie in the patched
``pmu_access.sv``, and all three are caught, the one in the freeze logic
(bit 3 of ``~freeze`` stuck at 0 in ``thread_enable & ~freeze``) by
``enable,freeze``. The survivors are the three of the released record
(``pmu_regport.sv:60`` and ``pmu_part.sv:183`` twice), whose reasons are in
"Surviving mutants" below. The
draw puts a single mutant in the B1 freeze logic, so the wrong models above
carry most of the evidence for the B1 tests.

Not covered
~~~~~~~~~~~

The three cases that this section listed (two threads on one ``irq`` line, a
register reset meeting a ``FREEZE`` write, ``FREEZE`` in the random test) are
tested since the bench change below.

Register clock at its own period
--------------------------------

Revision C0 runs the core clock at 0.909 ns while the register port keeps
its 4.0 ns clock, and its bench is this bench, held unchanged. The released
bench could not serve it. It derived ``reg_clk`` as four core periods, aimed
E0 and chose the bank phase by slipping ``reg_clk`` by whole core periods,
covered the fold offsets only at a 4:1 ratio, held every reset for 12 core
periods, and at 1 ps precision its 454.5 ps half period drifted the clocks
into each other. We rewrote those parts from the interface note, so that the
bench runs at any core period from 0.8 to 1.0 ns with ``reg_clk`` at its own
period (``+reg_period_ns``, 4.0 ns by default).

- Time runs on a 100 fs grid. Every ``clk`` edge falls on a whole half
  picosecond and every ``reg_clk`` edge 0.3 ps past one, so the two clocks
  never meet for periods given in whole picoseconds, and reset edges fall on
  a third track. The bench fails if two edges ever meet.
- Every reset pulse is at the minimum of "Reset behaviour", the longer of 3
  ``reg_clk`` and 8 ``clk`` periods, and the release of each reset checks
  how long it was held. Delays of the register side count ``reg_clk``
  periods.
- An aimed request computes, from the measured edge times, the stretch of
  one ``reg_clk`` low phase that puts edge r + 1 0.3 of a core period past
  ``clk`` edge E0 - 3, and checks that E0 was reached.
- The bank phase of an access is the parity of its E0 against the takes of
  its partition, which a wrap shows on ``irq``. The race and overflow tests
  measure a take in each partition that they use and then raise every
  counter access in the wanted phase, checking each one.
- The fold-offset sweep keeps a take grid per bank (one word every other
  cycle, two cycles later after each counter access), measured from a wrap
  before each sweep and checked against another wrap after it. Each access
  is aimed at an E0 and addresses the word that many words past the pointer,
  so all 48 offsets are met in both phases, by reads and writes (DR-1) and by
  edge reads with a burst in pin cycles E0 - 2 to E0 + 1 (DR-7).
- The reset sweeps run over 13 ``reg_clk`` periods of core cycles from the
  ``reg_req`` rise and must outlast the longest transfer seen.
- The read latency is counted in core cycles from E0 to the edge that
  raises ``reg_ack`` and loads ``reg_rdata``, and every access is held to
  the interface note's rule: ``reg_ack`` at the third or fourth ``reg_clk``
  edge after the core edge that registers the result (E0 + 7 or 8, E0 + 3,
  E0 + 1). ``FIGURE read_latency_max`` keeps its name and now gives those
  core cycles.

Two faults of the released bench showed on the way. It counted one
``reg_clk`` edge too many in its latency, because the serving process read
the edge counter before the edge's own process had moved it, so its
"8 ``reg_clk`` edges" was 7, and the new count shows every exact counter
read answered 17 core cycles after E0 at 1.0 ns, in both bank phases. And it
told the model that a register reset might drop a write only at the next
falling ``reg_clk`` edge, which at 0.833 ns came after E0, so the model had
already applied a write that the RTL dropped (``test=reg_reset`` at 0.833 ns
failed on it). The model is now told at the reset.

The new timing moved the random stream of every run, and two mutants of the
released draw that the ``ecc`` run had caught by chance survived the first
sign-off run of the new bench (bit 41 of a check-bit generator in partition 4,
the check-bit error test of a decoder in partition 7). The ``ecc`` test now
stores all ones and all zeros in every bank of every partition and inverts
each check bit alone there, and both mutants fail at once::

    MISMATCH ecc ... read 0xc08 (REG_ECC_STATUS[0] of thread 4) returned 0x0000000000000001, expected 0x0000000000000000
    MISMATCH ecc ... read 0xf08 (REG_ECC_STATUS[0] of thread 7) returned 0x0000000000000002, expected 0x0000000000000001

B1 adds three tests to its patch.

- ``freeze_shared`` (joined to ``both_reset``): threads 1 and 5 share
  ``irq`` line 1. With both armed, a wrap of thread 1 freezes thread 1 alone;
  with its flag cleared, a wrap of thread 5 freezes thread 5 and thread 1
  stays frozen; with one thread armed, a wrap of the other freezes neither.
  Each case starts with the line low, so the rise is the wrapping thread's
  interrupt, and the cycle counters of both threads are read exactly.
- A register reset in every core cycle of a ``FREEZE`` write, in
  ``freeze_reset``. The write moves ``FRZ`` only for disabled threads and no
  interrupt is high, so ``FREEZE`` read back shows the outcome, which the
  bench holds to the window that the reset hit: dropped before edge r + 1,
  landed from E0, either between (the model keeps both until the read). At
  1.0 ns the reset dropped the write at offsets 0 to 8 and landed it from
  offset 9, the three trials between r + 1 and E0 all dropped.
- ``FREEZE`` writes in the random test, half of them with ``FRZ_ON_IRQ``
  bits. Only threads that share their line with no other are armed, and no
  route is written while any thread is armed (half of the route writes are
  permutations), so each armed thread's line shows its own interrupt.
  Seeds 11 and 12 made 10 and 4 writes with ``FRZ_ON_IRQ``, 11 and 8
  without, and 6 and 13 threads were frozen by their interrupts.

Every case that breaks a new rule fails (``make test-bench-faults``, which
CI runs; ``tests/cases/bench_faults.txt`` holds the copies):

.. list-table::
   :header-rows: 1

   * - case
     - run
     - first mismatch
   * - ``reg_clk`` phase moved onto a ``clk`` edge
     - ``workload`` at 1.0 ns
     - a ``reg_clk`` edge meets a ``clk`` edge
   * - every reset one ``reg_clk`` period short
     - ``core_reset`` at 0.909 ns
     - ``rst_n`` held for 8.0000 ns, under its minimum of 12.0000 ns
   * - no slip for the bank phase
     - ``race`` at 0.909 ns
     - read of counter 48 of thread 6 at E0 27056 missed bank phase 0
   * - take grid not moved by accesses
     - ``race`` at 0.909 ns
     - thread 3 bank 0 took counter 0 at 9625, the grid gives 9623
   * - model: ``ENABLE`` one cycle early
     - ``enable`` at 0.833 ns
     - counter 51 of thread 4 returned 67, expected 68
   * - model: freeze one cycle late
     - ``both_reset,freeze_shared`` at 0.909 ns
     - counter 51 of thread 1 returned 557, expected 558
   * - model: every armed thread on a high line frozen
     - ``both_reset,freeze_shared`` at 0.909 ns
     - ``FREEZE`` returned 0x2202, expected 0x2222
   * - model: a reset that keeps the write
     - ``core_reset,freeze_reset`` at 0.909 ns
     - ``FREEZE`` returned 0x9001, expected 0xbd81

Surviving mutants
~~~~~~~~~~~~~~~~~

The three survivors of the released draw change no output under the
conditions below, which ``make prove-survivors`` shows by equivalence miters
of the RTL against a mutated copy (``tests/mutants``), from a zero start as
sign-off assumes, with SymbiYosys on the register port and ABC's property
engine on the partition. Each miter also fails on a mutant that does change
an output.

- ``pmu_regport.sv:60``, ``request`` stuck at 1 in ``request & request_pin``.
  The two differ only with ``reg_ack`` high, ``request`` low and ``reg_req``
  high, that is, when the master raises ``reg_req`` again before ``reg_ack``
  has fallen, which "Register port protocol" forbids. The miter of
  ``pmu_regport`` with every input free but that rule holds. Without the
  rule it fails at step 5, and a simulation of ``pmu_top``
  (``tests/mutants/request_rise_tb.sv``) shows the mutant holding ``reg_ack``
  high and never answering the early request. The bench keeps the protocol,
  so no test of it was added.
- ``pmu_part.sv:183`` in partition 7, drawn as ``sum_valid`` forced to 1 in
  and out of reset (its description names only the reset value, and both
  were proved), and ``pmu_part.sv:183`` in partition 2, ``sum_valid`` loaded
  with 1 instead of ``add_valid``. The miter of ``pmu_part`` (SRAMs and
  accumulators cut open and shared by both copies, which the miter checks)
  holds for both under two rules that ``pmu_access`` enforces and that were
  read from its RTL, not proved: no select while the memory initialization
  runs, and one access at a time. The mutants differ only during
  initialization, when the memory port is forced, and in two writes at its
  end to words 60 and 62, which hold no counter and which the next
  initialization clears. ``sum_valid`` stuck at 0 fails the same miter at
  core cycle 69.

The partition's own draw (``signoff/pmu_part.toml``) keeps two survivors of
its own, unchanged since release 1.0: ``pmu_part.sv:117`` (``enable_q``
loaded with 1) and ``pmu_clock_gate.sv:9`` (the clock gate's test enable held
at 1). Both keep the gated clock running while the thread is disabled and
idle. No count changes, because the top clears every slot, event and cycle of
a disabled thread, but the bank phase and the fold pointer keep moving, so a
read that reaches a partition whose gate had been closed for an odd number
of cycles is answered one cycle earlier or later. The partition miter fails
on both at frame 65 (``tests/mutants/run.sh mutant2 mutant8``, 217 and 224 s).
The change stays between the two latencies that the interface note allows
(E0 + 7 or E0 + 8 by the bank phase, without saying which phase gives
which), so no test written from the note can catch it. This is the reason we
record; it is not a proof, and the two stay survivors.

``make prove-survivors`` on commit 02995f2 (one thread, under load) proved
mutant 9 in under a second and mutants 16 (as described), 92 and 16 (as
drawn) in 351, 474 and 454 s, found the counterexamples of the free-master
run, of the opposite stuck value and of ``sum_valid`` stuck at 0, and the
early-request bench passed on the RTL and failed on the copy with mutant 9.

Results
~~~~~~~

The figures after the change come from ``signoff run signoff/pmu_top.toml
--only lock,design,bench,coverage,mutants -j 5``, the same for
``pmu_top_b1.toml``, and ``signoff run signoff/pmu_part.toml --only
lock,design,bench -j 3``, all on the bench of commit 25266bd, and from the
``--record`` runs of the bench group at all five levels; their result lines
are in `signoff-bench-25266bd <signoff-bench-25266bd.txt>`_. The periods
runs are ``make bench-periods`` and ``make REVISION=b1 bench-periods`` on
commit e725be7, in four states; its bench only tidies 25266bd's and prints
the same lines in every run at 1.0, 0.909 and 0.833 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this bench
   * - ``pmu_top`` bench
     - 12 of 12, 630,522 pin cycles
     - 12 of 12, 719,714 pin cycles, 32.6 s of simulator wall time on a
       loaded machine (release record: 25.8 s)
   * - ``pmu_part`` bench
     - 12 of 12
     - 12 of 12
   * - ``pmu_part`` coverage and mutants (its own draw)
     - lines 277 of 277, branches 89 of 89; 28 of 30, 20 of 20
     - the same, with the same two survivors (``signoff run
       signoff/pmu_part.toml --only lock,design,bench,coverage,mutants -j 3``
       on d422ca3)
   * - ``pmu_top_b1`` bench
     - 12 of 12, 754,147 pin cycles
     - 12 of 12, 861,819 pin cycles, 41.1 s (release record: 40.9 s), over
       the 40 s that sign-off asks for
   * - ``FIGURE slots_per_cycle``, ``events_per_cycle``
     - 24.000 and 16.000
     - 24.000 and 16.000
   * - ``FIGURE read_latency_max``
     - 8 ``reg_clk`` edges from ``reg_req`` to ``reg_ack`` (one edge
       miscounted)
     - 17 core cycles from E0 to the read register, at 1.0 ns; 19 at
       0.909 ns and 21 at 0.833 ns
   * - ``FIGURE freeze_skid_worst`` (B1)
     - 109
     - 109
   * - coverage, ``pmu_top``
     - lines 476 of 476, branches 163 of 163
     - lines 476 of 476, branches 163 of 163
   * - coverage, ``pmu_top_b1``
     - lines 485 of 485, branches 168 of 168
     - lines 485 of 485, branches 168 of 168
   * - mutants, ``pmu_top`` and ``pmu_top_b1``
     - 28 of 30, 19 of 20 in control logic
     - 28 of 30, 19 of 20, the same three survivors
   * - runs at 0.909 and 0.833 ns with ``reg_clk`` at 4.0 ns
     - not possible
     - 24 of 24 on the released RTL, 24 of 24 on the B1 RTL

The first sign-off run of the new bench (commit 4c9893e, before the ``ecc``
change) caught 26 of 30; the two that it lost are the ECC mutants above. With
``BENCH_PERIODS="0.8 0.877 0.95 0.999"`` the periods target passed 48 of 48
on the released RTL and 48 of 48 on the B1 RTL, on the bench of 25266bd.

The bench does not reach the freeze and flag bounds at any period, as
before. The grid of takes rests on the rule that each counter access of a
bank delays its later takes by two cycles and control accesses none; the
check after every sweep holds it, and a grid that ignores the accesses fails
it (table above).
