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
