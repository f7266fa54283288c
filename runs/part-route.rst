Partition to GDS
================

The partition at ``COUNTERS`` = 96 taken through the clock tree, routing,
fill and the GDS stream, then the sign-off command's layout and timing
checks on the result (``--only slack,electrical,clocks,placement,macros,
grid,routing,antenna``), followed by its logic, decks and timing groups.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS
     - hold at FF
     - other
   * - clock tree
     - +68.5 ps
     - +15.0 ps
     - skew 15.9 ps, insertion 240 ps at SS, 132 ps at FF; 1,899 hold
       buffers, mostly on the 470 inputs
   * - global route
     - +40.7 ps
     - +13.7 ps
     - no overflow, tightest edge 99%
   * - detailed route, extracted
     - +75.1 ps
     - +12.9 ps
     - 0 router violations after six passes (2,347 after the first)
   * - sign-off
     - +82.3 ps
     - +11.4 ps
     - clock skew 21.6 ps, port skew 12.3 ps, clock slew 37.7 ps at TT

Three causes were found and fixed on the way:

- Left on the gated clock net, the SRAMs got a macro branch of their own and
  their inputs missed hold by 35 ps. Their clock pins are now taken off
  before the tree and hung on one buffer per bank after it, which clocks them
  20 to 40 ps ahead of the registers.
- Sign-off's electrical check failed on 166 ports without a buffer of their
  own; the tree stage now buffers every switching port.
- An earlier run had one overflowing edge in the event-select logic. The
  routing stage pads the cells around any overflowing edge and routes again;
  in the final run no edge overflowed.

The sign-off command's ``logic``, ``timing``, ``layout`` and ``decks`` groups
then passed on this layout except ``power`` and ``ir``, which need the
workload to pass on the final netlist, and the bench was still being written
(excerpt)::

    PASS  lvs          7 of 7 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  rtl          7 of 7 items passed, 424 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  clocks       10 of 10 items passed, 432 s
    PASS  drc          3 of 3 items passed, 700 s
            note: 12617 markers lie in 9 rules that stock blocks break too, and are not judged

The kit ships no GDS for ``fakeram7_64x28``, so the four SRAMs stay empty
cells in the GDS, and DRC and LVS take them as black boxes at their LEF
pins.
