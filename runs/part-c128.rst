Partition at 128 counters
=========================

The first synthesis and placement of the full partition, with ``COUNTERS`` =
128 as planned.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 29,474 (4,301 flops)
   * - placed instances
     - 33,398, of which 1,480 taps and end caps
   * - utilization at the planned 92 x 76 um
     - 74.9%
   * - die for 45%
     - 116.1 x 96.1 um (45.1%)
   * - WNS, TNS at SS after placement
     - +105.9 ps, 0

A synthesis run with the hierarchy kept showed where the cells are:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - decode (event matching and population counts)
     - 13.6k
     - 585
   * - accumulators
     - 7.8k
     - 1,536
   * - each fold bank, SEC-DED included
     - 2.5k
     - 393
   * - control registers
     - 3.1k
     - 914

Each programmable counter compares its code with all sixteen channels and
counts the matches, about 180 cells a counter, so the plan's 20,000 cells
per partition were off by half. The plan lets ``COUNTERS`` go from 96 to 192
and asks for the value whose placed cells come nearest 20,000. That is the
lowest, 96, which cuts 32 programmable counters and takes the partition to
22,673 placed cells (run part-c96), still 13% over. The function was neither
padded nor cut to reach the number.

The only failing path before the change started at ``thread_id``, which the
decode used unregistered (-156 ps), and the first fix was a false path on a
tied input. It was replaced by a register on the ungated clock, so the
partition's constraints have no exception for it.
