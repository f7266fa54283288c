Own checks on the routed layouts
================================

The project's own scripts, run on the routed layouts of both levels that the
sign-off runs read.

Scan shift (``make scan-shift-part scan-shift-top``), in the simulator from an
unknown start, with ``test_mode`` and ``scan_en`` high and both clocks at
10 ns. Each chain must return its pattern after exactly its listed length.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - result
   * - partition 0 to 3
     - 856 each
     - pass
   * - top 0 to 31, through the partitions
     - 856 each
     - pass
   * - top 32 and 33 (``clk``)
     - 418 each
     - pass
   * - top 34 (``clk``)
     - 419
     - pass
   * - top 35 (``reg_clk``)
     - 146
     - pass

A chain entered one stage short failed, and so did a run with ``scan_en``
low.

Four-state run after reset (``make xprop-top``): both resets held for their
minimum 12 ns from an unknown start with both clocks running, then a few
accesses and an interrupt. Of 883 samples after reset, none of ``reg_ack``,
``reg_rdata`` or ``irq`` was unknown, in the RTL and in the routed netlist.
``make test-xprop`` removes the reset of the partitions' overflow flags in a
copy of the RTL and is seen to fail with unknown ``reg_rdata`` and ``irq``.
Removing the reset of the ``irq`` output registers alone was not seen: their
inputs are known a few edges into reset.

Clock report (``make clock-report``), clock arrival at register clock pins:

.. list-table::
   :header-rows: 1

   * - level
     - mean at SS / TT / FF
     - skew at SS
     - port registers from their mean (limit 30 ps)
     - clock-pin slew at TT (limit 60 ps)
   * - partition alone
     - 221 / 158 / 123 ps
     - 22.2 ps
     - -12.8 to +8.5 ps
     - 48.1 ps (SRAM clock pin)
   * - top alone, with the views
     - 422 / 315 / 252 ps
     - 11.8 ps
     - -5.2 to +5.8 ps
     - 32.7 ps
   * - flat
     - 421 / 312 / 250 ps
     - 27.7 ps
     - -6.8 to +8.8 ps
     - 48.1 ps

The SDC sets no slew limit on clock paths, so no further clock-slew check
applies. Flat timing is in the top-route record. The floorplan check passes
7 of 7 items on the partition and 8 of 8 on the top, SLVT share is 0% at both
levels, and the B0 outline script passes 8 of 8.

CI from a clean clone (``bash .ci/run`` with no HOME), run beside a
``make signoff`` in another clone: 10 legs passed, 0 failed, in 15 min 33 s.
