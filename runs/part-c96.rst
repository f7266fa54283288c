Partition at 96 counters
========================

``COUNTERS`` = 96: two banks of 48 words, a 110-cycle update interval and a
drain count of 118 derived from it.

.. list-table::
   :header-rows: 1

   * - figure
     - 128 counters
     - 96 counters
   * - synthesized cells
     - 29,164
     - 20,828
   * - flops
     - 4,301
     - 3,424
   * - placed cells (no taps)
     - 31,918
     - 22,673
   * - core for 45%
     - 115.0 x 95.0 um
     - 99.8 x 82.6 um (44.8%)
   * - WNS at SS after placement
     - +105.9 ps
     - +117.1 ps

The core was set from this placement: 3,339 um2 of cells and taps and
351 um2 of SRAM at 45%, rounded to 1,848 sites by 306 rows. The eight
partitions hold 181,384 placed cells. With the top's 13,502 (run top-c96,
7,047 of them fan-out buffers) the design comes to about 194,900 against the
planned 170,000, 15% over.
