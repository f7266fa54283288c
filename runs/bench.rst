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

Survivors of the third run, each still a weakness of the bench:

- ``pmu_regport.sv:60``, ``request`` stuck at 1 in ``request & request_pin``:
  while ``reg_ack`` is high ``request`` is always 1, so this changes no
  output that any input can reach. The prover could not show it.
- ``pmu_part.sv:183`` in partition 7, the reset value of ``sum_valid`` stuck
  at 1: a response pulse during reset, which the top masks with its own
  select, so it never reaches a port.
- ``pmu_part.sv:183`` in partition 2, the non-reset value of ``sum_valid``
  stuck at 1, so the sum stage counts as valid from the first cycle after
  reset. The second run's record grouped it with the one above as a reset
  value, which it is not. Why no run sees it was not analysed in this round.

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
(``pmu_regport.sv:60`` and ``pmu_part.sv:183`` twice), with the reasons given
there, and the second ``pmu_part.sv:183`` mutant is still not analysed. The
draw puts a single mutant in the B1 freeze logic, so the wrong models above
carry most of the evidence for the B1 tests.

Not covered
~~~~~~~~~~~

- Freeze on interrupt with two threads on one ``irq`` line. The model would
  then fall back on the flags, which are not exact inside their bound, so the
  tests route every armed thread to a line of its own.
- A register reset that meets a ``FREEZE`` write. The model applies any write
  that the core domain may have sampled, so only reads of ``FREEZE`` meet the
  reset.
- The random test writes no ``FREEZE``.
