Runs
====

One row per run that decided something. Slack is at SS (0.63 V, 100 C) with
5% OCV and 30 ps setup uncertainty; hold at FF with 8 ps. "Placed" figures
use placement estimates and an ideal clock; "routed" figures use extracted
parasitics and the built clock tree. Cells are placed standard cells without
taps and fill. Each record beside this table gives the paths and the reasons.
The partition's and flat slack include the SRAM paths, and the SRAM has a
timing view only at the typical corner, so those slack figures and every
power figure are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `part-c128 <part-c128.rst>`_
     - pmu_part, COUNTERS 128
     - placement
     - +105.9
     - 0
     - not run
     - not run
     - not run
     - 31,918 cells, die 116.1 x 96.1 um
   * - `part-c96 <part-c96.rst>`_
     - pmu_part, COUNTERS 96
     - placement
     - +117.1
     - 0
     - not run
     - not run
     - not run
     - 22,673 cells, core 99.8 x 82.6 um (44.8%)
   * - `top-wide <top-placement.rst>`_
     - pmu_top on 116 x 96 um partitions
     - placement
     - -249.5 (global), +26.9 (after repair)
     - -17,421 (global), 0
     - not run
     - not run
     - not run
     - die 509.8 x 218.4 um
   * - `top-c96 <top-placement.rst>`_
     - pmu_top on 100.9 x 83.7 um partitions
     - placement
     - +56.5
     - 0
     - not run
     - 2.5% of the die above capacity at a trial global route
     - not run
     - die 445.3 x 197.6 um, 15,817 instances
   * - `part-route <part-route.rst>`_
     - pmu_part
     - routed, filled, GDS
     - +82.3 (sign-off timing)
     - 0
     - +11.4
     - 0
     - 0 (router)
     - 47.5% utilization after the tree and repairs
   * - `top-route <top-route.rst>`_
     - pmu_top with routed partition views
     - routed, filled, GDS
     - +37.6 (sign-off timing)
     - 0
     - +4.2
     - 0
     - 0 (router)
     - 15,817 instances before the tree
   * - `flat <top-route.rst>`_
     - pmu_top with eight routed partitions, flat
     - timing only
     - +26.7 (func, SS)
     - 0
     - +1.0 (func, FF)
     - 
     - 
     - 
   * - `bench <bench.rst>`_
     - testbench, coverage, mutants
     - function
     - 
     - 
     - 
     - 
     - 
     - 12 runs, 24.2 s; mutants 28/30 and 19/20 at the top (third run)
   * - `signoff-pmu_part <signoff-pmu_part.txt>`_
     - pmu_part, sign-off
     - SIGNOFF PASS
     - +82.3
     - 0
     - +11.4
     - 0
     - 0 beyond stock markers
     - 25,315 placed cells, 47.5%
   * - `signoff-pmu_top <signoff-pmu_top.txt>`_
     - pmu_top, sign-off
     - SIGNOFF PASS
     - +37.6
     - 0
     - +4.2
     - 0
     - 0 beyond stock markers
     - 20,245 placed cells, die 445.3 x 197.6 um
   * - `own-checks <own-checks.rst>`_
     - both levels, routed
     - scan shift, four-state, clocks, CI
     - 
     - 
     - 
     - 
     - 
     - 36 chains pass; CI 10 of 10 legs in 15.5 min
   * - `b0-part-1 <part-b0.rst>`_
     - pmu_part_b0, chains by location
     - routed
     - +85.1
     - 0
     - not judged
     - 0
     - 0
     - ``frozen`` logic: 3,055 registers differ from A0
   * - `b0-part-2 <part-b0.rst>`_
     - pmu_part_b0, A0 chains
     - global route
     - not reached
     - 
     - 
     - 1 gcell edge
     - not run
     - 206,124 um of global routes
   * - `b0-part-3 <part-b0.rst>`_
     - pmu_part_b0, A0 chains, routability-driven
     - sign-off
     - +91.3
     - 0
     - +8.4
     - 0
     - 0 beyond stock markers
     - die 102.1 x 77.8 um, 47.7% placed
   * - `b0-top-1 <top-b0.rst>`_
     - pmu_top_b0, first floorplan
     - global route
     - -14.2 (global)
     - 
     - 
     - 0
     - not run
     - stopped at the 1% gate
   * - `b0-top-2 <top-b0.rst>`_
     - pmu_top_b0, occupancy over the first column
     - global route
     - -29.6 (global)
     - 
     - 
     - 0
     - not run
     - stopped at the 1% gate
   * - `b0-top-3 <top-b0.rst>`_
     - pmu_top_b0, 3% gate
     - sign-off
     - +2.2
     - 0
     - +8.6
     - 0
     - 0 beyond stock markers
     - die 445.3 x 185.8 um, flat hold +8.35
   * - `eco <eco.rst>`_
     - both levels, both revisions
     - ECO on the routed databases
     - unchanged
     - 0
     - unchanged
     - 0
     - 0
     - nothing left to repair; trials on A0 copies reach a 20 ps hold margin
   * - `release-1.0 <release-1.0.rst>`_
     - all four levels, clean checkout of 748f662
     - SIGNOFF PASS with --release, all own checks
     - A0 +37.6, B0 +2.2 (tops)
     - 0
     - A0 +4.2, B0 +8.6 (tops)
     - 0
     - 0 beyond stock markers
     - 65 min from an empty build folder
   * - `eco-b1 <eco-b1.rst>`_
     - pmu_top_b1, counter freeze on the routed B0 top
     - sign-off
     - +2.3
     - 0
     - +8.8
     - 0
     - 0 beyond stock markers
     - 97 cells added, none moved or removed; flat +5.9 setup, +8.4 hold
   * - `release-1.1 <release-1.1.rst>`_
     - all five levels, clean checkout of 1e4b2af
     - SIGNOFF PASS with --release, all own checks
     - A0 +37.6, B0 +2.2, B1 +2.3 (tops)
     - 0
     - A0 +4.2, B0 +8.6, B1 +8.8 (tops)
     - 0
     - 0 beyond stock markers
     - 116 min from an empty build folder
   * - `bench, register clock at its own period <bench.rst>`_
     - bench of 25266bd at all five levels
     - bench, coverage and mutants groups
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 at every level; mutants 28/30 and 19/20; 24 of 24 at 0.909 and 0.833 ns on each RTL; result lines in `signoff-bench-25266bd <signoff-bench-25266bd.txt>`_
   * - `c0-part-0 <c0-part.rst>`_
     - pmu_part_c0, first budgets (fan-out 0.76 ns)
     - global route
     - -10.7 (global)
     - -1,023
     - TNS -1,556
     - 0
     - not run
     - 47.7% placed; stopped at the 1% gate (`c0-budgets <c0-budgets.rst>`_)
   * - `c0-part-1 <c0-part.rst>`_
     - pmu_part_c0, budgets from the measured shares
     - sign-off
     - +30.9
     - 0
     - +7.1
     - 0
     - 0 beyond stock markers
     - 25,042 cells, 47.6% placed, 3.5% SLVT, IR 0.72%
   * - `c0-top-1 <c0-top.rst>`_
     - pmu_top_c0, read register and response cones by rule
     - sign-off (stopped)
     - +43.7 (flow)
     - 0
     - -6.0 in shift mode
     - 0
     - not run
     - placed +49.6 on the occupancy inputs
   * - `c0-top-2 <c0-top.rst>`_
     - pmu_top_c0, straight occupancy nets, shift-mode ECO
     - sign-off (stopped, superseded by c0-top-3)
     - +53.4 (flow)
     - 0
     - +11.1
     - 0
     - not run
     - placed +85.6; 24.4% SLVT final
   * - `c0-top-3 <c0-top.rst>`_
     - pmu_top_c0, LVT buffers from the clock tree on
     - sign-off
     - +56.6
     - 0
     - +11.7
     - 0
     - 0 beyond stock markers
     - 19,449 cells, 2.6% SLVT, IR 1.49%; flat +42.0 setup, +13.2 hold
   * - `release-1.2 <release-1.2.rst>`_
     - all seven levels, clean checkout of 50a8f6a
     - SIGNOFF PASS with --release, all own checks
     - A0 +37.6, B0 +2.2, B1 +2.3, C0 +56.6 (tops)
     - 0
     - A0 +4.2, B0 +8.6, B1 +8.8, C0 +11.7 (tops)
     - 0
     - 0 beyond stock markers
     - 152 min from an empty build folder
   * - `d0-part-0 <d0-part.rst>`_
     - pmu_part_d0, C0's outline, spare groups legalized with the rest
     - placement
     - +64.9
     - 0
     - not run
     - not run
     - not run
     - 48.2% placed, over 48%; a region 11.4 um from its flop groups
   * - `d0-part-1 <d0-part.rst>`_
     - pmu_part_d0, 1.08 um wider, groups held in place
     - final layout
     - +11.0 (flow)
     - 0
     - not run
     - 0
     - not run
     - 47.7% placed; the clock gate moved 14.5 um from its flop groups
   * - `d0-part-2 <d0-part.rst>`_
     - pmu_part_d0, gate-enable region without the clock gate
     - sign-off (stopped)
     - +19.7 (flow)
     - 0
     - +10.9
     - 0
     - not run
     - groups spread up to 9.7 um; tie cell and net of one name
   * - `d0-part-3 <d0-part.rst>`_
     - pmu_part_d0, compact groups
     - sign-off
     - +10.6
     - 0
     - +12.1
     - 0
     - 0 beyond stock markers
     - 25,860 cells, 47.7% placed, 414 spare cells (48.3 um2), 2.3% SLVT, IR 0.72%
   * - `d0-top-0 <d0-top.rst>`_
     - pmu_top_d0, cover of the placed cells, no group in a region
     - placement (stopped)
     - 
     - 
     - not run
     - not run
     - not run
     - 40 cells beyond every candidate
   * - `d0-top-1 <d0-top.rst>`_
     - pmu_top_d0, groups may join regions
     - placement
     - +83.4
     - 0
     - not run
     - not run
     - not run
     - a cell 29.5 um from a gate group after the repairs
   * - `d0-top-2 <d0-top.rst>`_
     - pmu_top_d0, cover of every row
     - sign-off (stopped)
     - +57.1 (flow)
     - 0
     - +12.7
     - 0
     - not run
     - placed +87.3; groups spread up to 8.7 um
   * - `d0-top-3 <d0-top.rst>`_
     - pmu_top_d0, compact groups, on d0-part-3
     - sign-off
     - +62.7
     - 0
     - +10.6
     - 0
     - 0 beyond stock markers
     - 20,763 cells, 1,009 spare cells (99.5 um2), 3.3% SLVT, IR 1.51%; flat +34.3 setup, +13.1 hold
   * - `d1-eco-0 <d1-eco.rst>`_
     - pmu_top_d1, metal-only patch on the D0 top, 47 spares
     - sign-off
     - +62.7
     - 0
     - +9.6
     - 0
     - 0 beyond stock markers
     - SIGNOFF FAIL: equiv and rtl on thread_enable[7], gatesim (thread 7's enable cut by the read pin query)
   * - `d1-eco-1 <d1-eco.rst>`_
     - pmu_top_d1, 48 spares, new nets at five times the spacing on M2 to M6
     - sign-off
     - +62.7
     - 0
     - +9.9
     - 0
     - 0 beyond stock markers
     - SIGNOFF PASS; 0 cells added, moved, removed or resized, 92 nets rerouted; M1 to M6 and V1 to V5 change
   * - `release-1.3 <release-1.3.rst>`_
     - all nine levels, clean checkout of 29ec5c3
     - SIGNOFF PASS with --release, all own checks; C0 hand-off failed on a race (fixed in 68dcbc9)
     - A0 +37.6, B0 +2.2, B1 +2.3, C0 +56.6, D0 +62.7 (tops)
     - 0
     - A0 +4.2, B0 +8.6, B1 +8.8, C0 +11.7, D0 +10.6 (tops)
     - 0
     - 0 beyond stock markers
     - 183 min from an empty build folder; A0 to C0 layouts equal release 1.2's
   * - `release-1.4 <release-1.4.rst>`_
     - all ten levels, clean checkout of 248a459
     - SIGNOFF PASS with --release, all own checks and hand-offs, exit 0
     - A0 +37.6, B0 +2.2, B1 +2.3, C0 +56.6, D0 +62.7, D1 +62.7 (tops)
     - 0
     - A0 +4.2, B0 +8.6, B1 +8.8, C0 +11.7, D0 +10.6, D1 +9.9 (tops)
     - 0
     - 0 beyond stock markers
     - 218 min from an empty build folder; A0 to D0 layouts equal release 1.3's
   * - `repair-0 <repairs.rst>`_
     - pmu_part, the mended fold bank
     - global route
     - not reached
     -
     -
     - 4 gcell edges after four padding rounds
     - not run
     - stopped before detailed routing; A0's placement now aims at 90% of the routing capacity
   * - `repair-1 <repairs.rst>`_
     - all levels on the mended RTL
     - routed partitions and A0, C0, D0 tops
     - partition A0 +56.8, B0 +78.3, C0 +27.9, D0 +22.4 (flow)
     - 0
     -
     - 0 after spreading
     -
     - B0 top stopped at its port-buffer check after the tree; D1 stopped at a query
   * - `repair-2 <repairs.rst>`_
     - the six tops again after the register side lost its reset
     - routed, B1 and D1 ECOs
     - A0 +24.9, B0 +31.4, B1 +31.4, C0 +54.9, D0 +37.5, D1 +37.5 (flow)
     - 0
     - A0 +12.1, B0 +10.0, B1 +10.0, C0 +11.3, D0 +10.8, D1 +11.5 (flow)
     - 0
     - 0 beyond stock markers
     - D1: 48 spares, 93 nets, M1 to M6 and V1 to V5 change
   * - `repairs sign-off <repairs.rst>`_
     - all ten levels, working build of 3eb9eae, with --record
     - SIGNOFF PASS at every level
     - A0 +32.0, B0 +27.6, B1 +26.5, C0 +65.8, D0 +51.3, D1 +51.3 (tops)
     - 0
     - A0 +11.9, B0 +10.3, B1 +9.9, C0 +8.4, D0 +11.1, D1 +11.1 (tops)
     - 0
     - 0 beyond stock markers
     - every own check and hand-off; no release cut
   * - `release-1.5, first attempt <release-1.5.rst>`_
     - all ten levels, clean checkout of 4db98c3
     - stopped in the fifth phase: ``pmu_top_b1``'s sign-off killed for memory
     - not judged (stopped run)
     - not judged
     - not judged
     - not judged
     - not judged
     - three sign-off runs, an own check and a top layout in 47 GB; 1624cfa allows two sign-off runs a phase
   * - `release-1.5 <release-1.5.rst>`_
     - all ten levels, clean checkout of 1624cfa
     - SIGNOFF PASS with --release at all ten levels, all own checks and hand-offs, exit 0
     - A0 +32.0, B0 +27.6, B1 +26.5, C0 +65.8, D0 +51.3, D1 +51.3 (tops)
     - 0
     - A0 +11.9, B0 +10.3, B1 +9.9, C0 +8.4, D0 +11.1, D1 +11.1 (tops)
     - 0
     - 0 beyond stock markers
     - 187 min from an empty build folder; every final DEF equals the repairs sign-off's
