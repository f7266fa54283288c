B0 partition
============

The B0 partition lays out the A0 netlist (synthesis is shared, from the
frozen RTL) in the 284 rows that the top's 0.94 height leaves it. Three runs
decided the layout. All figures are from the flow's own reports at SS with
5% OCV and 30 ps setup uncertainty, and hold at FF with 8 ps, unless a line
names the sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - placement
     - result
   * - b0-part-1
     - stitched by location
     - timing-driven
     - routed, 0 violations, +85.1 ps setup; ``frozen`` logic fails
   * - b0-part-2
     - A0 order
     - timing-driven
     - global routes overflow on 1 gcell edge after four spreading rounds
   * - b0-part-3
     - A0 order
     - timing- and routability-driven
     - routed, 0 violations, +78.9 ps setup, SIGNOFF figures below

Outline
-------

At the A0 placed area (3,342 um2 of cells and 351 um2 of SRAMs) the 284 rows
need 1,859 sites for exactly 48%, which leaves nothing for B0's own repairs.
The core is 1,870 sites wide instead (100.98 x 76.68 um, die 102.060 x
77.760 um), which placed at 47.7% in every run. After the clock tree and the
repairs it reads 50.5% (cells 3,558.6 um2).

Chains and the frozen check
---------------------------

In b0-part-1 the chains were stitched by location, as in A0. The sign-off
``frozen`` check, run alone against the A0 placement's start, then found
3,055 changed registers (``access_count[0] (its cell or an input differs)``
and the rest): each flop's scan input came from another flop. The same
check passes on A0's own final layout against that start (2 of 2 items), so
the partition's repairs change no logic. B0 therefore stitches its chains
from the A0 chain list, flop for flop, which also keeps the A0 test patterns
valid for B0.

Congestion at the middle M6 band
--------------------------------

With the A0 chain order the scan nets are longer in the B0 placement, and
the global routes grew from 197,472 um (A0) to 206,124 um in a core 6%
smaller. b0-part-2 overflowed on one edge just below the middle M6 band,
where M6 is closed to the partition::

    violation type: Horizontal congestion
        comment: capacity:18 usage:15 congestion:1
        bbox = (75.8100, 34.2000) - (76.3800, 34.7700) on Layer -
    global route: 1 gcell edges over capacity, 424 cells spread

Padding the cells around the edge, four times, moved the crowding but did
not remove it. In b0-part-3 the second, timing-driven placement is also
routability-driven in B0, so cells leave the regions that the routes
crowd. The first global route after the repairs had no overflow.

.. list-table::
   :header-rows: 1

   * - stage (b0-part-3)
     - WNS at SS
     - other
   * - placement
     - +98.4 ps
     - 47.7%, 23,904 cells with taps
   * - clock tree
     - +77.8 ps
     - 50.5%; mean arrival 235.2 ps at SS, 129.6 ps at FF
   * - global route
     - +54.0 ps
     - no overflow
   * - detailed route, extracted
     - +78.9 ps
     - 0 routing and 0 antenna violations
   * - ECO
     - +75.1 ps before and after
     - nothing to repair (hold above the 3 ps margin), passed through

Sign-off
--------

``signoff run signoff/pmu_part_b0.toml`` on b0-part-3 passed every check but
``record``, which has no row before the first ``--record`` run (excerpt)::

    PASS  frozen       2 of 2 items passed, 78 s
    PASS  slack        36 of 36 items passed, 193 s
    PASS  drc          3 of 3 items passed, 972 s
    figures: ... die_area_um2=7936.2 core_area_um2=7743.1 cell_area_um2=3533.1
        wire_length_um=1.5242e+05 power_mw=20.926 period_ns=1
        setup_slack_ns=0.091252 hold_slack_ns=0.00841 ...
    SIGNOFF FAIL pmu_part_b0 (not signed off): 29 passed; failed: record

Hold at FF is +8.4 ps against A0's +11.4 ps. The partition's ECO margin is
3 ps, so the ECO did not act on it. The setup and hold figures include the
SRAM paths, whose timing view exists only at the typical corner, so they are
estimates.
