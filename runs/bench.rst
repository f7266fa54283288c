Bench, coverage and mutants
===========================

The testbench was written from the interface note by someone other than the
RTL's author, and run against the RTL as it stood. Its first full run found
ten failing runs out of twelve, all from one cause: the bench was written
for 128 counters, and the design had just been resized to 96 (two banks of
48 words). Reads of counters 96 to 127 returned 0, and ECC injections aimed
at "bank 0" hit bank 1 for counters 48 to 63. The bench now takes its sizes
from ``COUNTERS`` and the bank size, and the workload's event codes are the
44 that the programmable counters select.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs
     - 12, about 14 s together in Verilator
   * - ``FIGURE slots_per_cycle``
     - 24.000
   * - ``FIGURE events_per_cycle``
     - 16.000
   * - ``FIGURE read_latency_max``
     - 8 ``reg_clk`` edges from ``reg_req`` to ``reg_ack``
   * - coverage
     - lines and branches at or above 90% (sign-off ``coverage`` 3 of 3)

The first mutant run caught 27 of 30 mutants over all modules but only 12 of
20 in control logic. Five of the eight control survivors were in the
interrupt-enable write of partitions 2, 3, 6 and 7: the register test wrote
only threads 0, 3 and 6, once each with random data, and read each word once,
so a bit that never took a 1, or a word that a read overwrote, went unseen.
Every thread's enables are now written, written inverted with a different
last value on the bus, and read twice. The run after that caught 27 of 30
and 17 of 20.

Survivors of the last run, each still a weakness of the bench:

- ``pmu_regport.sv:60``, ``request`` stuck at 1 in ``request & request_pin``:
  while ``reg_ack`` is high ``request`` is always 1, so this changes no
  output that any input can reach; the prover could not show it.
- ``pmu_part.sv:183``, the reset value of ``sum_valid`` stuck at 1, in two
  draws: a response pulse during reset, which the top masks with its own
  select, so it never reaches a port.
- ``pmu_part_regs.sv:95``, one interrupt enable stuck at 1 in the interrupt
  OR of partition 3: no run wraps counter 2 of thread 3 with its enable
  clear.
- ``pmu_fold_bank.sv:100`` and ``:232``, the bank phase stuck in the early
  take and the sum stage of partition 7: the bank phase cannot be seen at
  the pins, and these cases would need an access to that bank in the phase
  that the mutant breaks while the result still comes out right.
