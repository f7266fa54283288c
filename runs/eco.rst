ECO stage
=========

The ECO stage reads a level's routed database with its extracted
parasitics, reports the worst paths and the limit violations
(``eco.before.rpt``), repairs only what misses (limits, then setup, then
hold to the level's margin: 3 ps in the partition, 5 ps at the top), keeps
every unchanged cell locked while the new and resized ones are legalized,
destroys and reroutes the wires of the nets whose pins changed, extracts
again, and reports the same paths after (``eco.after.rpt``, with a table in
``eco.summary.txt``). A layout with nothing to repair is passed through
unchanged.

Closure runs
------------

None of the four final layouts had a miss left for the stage. Each passed
through, and the final DEFs and GDS of A0 rebuilt byte for byte with the
stage in the flow.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS before and after
     - hold at FF before and after
     - changes
   * - pmu_part (A0)
     - +75.1 ps
     - +12.9 ps
     - none, passed through
   * - pmu_top (A0)
     - +26.7 ps
     - +9.3 ps
     - none, passed through
   * - pmu_part_b0
     - +75.1 ps
     - +12.9 ps (sign-off +8.4 ps)
     - none, passed through
   * - pmu_top_b0
     - +5.1 ps
     - +11.5 ps
     - none, passed through

Trials on copies of the A0 databases
------------------------------------

The stage was exercised on copies of the routed A0 databases, in a build
folder of their own, with the hold margin raised through
``ECO_HOLD_MARGIN``, with a margin it cannot reach and with a routing fault
forced in. Times are wall clock at four threads.

.. list-table::
   :header-rows: 1

   * - level, case
     - result
     - setup at SS
     - hold at FF
     - cells added, resized, nets rerouted
     - time
   * - partition, margin 20 ps
     - pass, 2 rounds, 0 routing and 0 antenna violations
     - +75.1 to +74.0 ps
     - +12.9 to +20.1 ps
     - 2,320, 115, 4,986
     - 10.1 s
   * - partition, margin 60 ps
     - stops: hold 13.5 ps after 5,292 buffers (buffer limit)
     - 
     - 
     - 
     - 3.8 s
   * - partition, M2 and M3 blocked over the cells
     - stops: 785 routing violations, 2 nets without wires
     - 
     - 
     - 
     - 87 s
   * - top, margin 20 ps
     - pass, 1 round, 0 routing and 0 antenna violations; port registers
       within 6.0 ps of their mean
     - +26.7 to +25.2 ps
     - +9.3 to +20.1 ps
     - 1,518, 220, 3,430
     - 9.7 s
   * - top, margin 60 ps
     - stops: hold 13.4 ps after 4,513 buffers
     - 
     - 
     - 
     - 3.9 s
   * - top, ten cells on the worst path made smaller
     - setup repaired in 1 round
     - -55.5 to +0.4 ps
     - +9.3 ps
     - 0, 6, 15
     - 7.3 s

In the top's 20 ps trial the worst hold ends before were occupancy inputs
(``occ_level[18]`` to ``sampled_occupancy[18]`` at +9.3 ps), and after it the
event input stage (``sampled_event_code[4]`` to ``sampled_event_code[9]``, a
scan path, at +20.1 ps).

Weak points
-----------

- The repair of slew and capacitance limits never ran on a real violation,
  since no layout broke a limit.
- A second round on the partition added 314 buffers to lift one or two ends
  by 0.2 ps.
- The router also moves the wiring of neighbours of the touched nets: in the
  top's trial 694 untouched nets changed by small jogs.
- The pass-through trusts the routing stage's DRC and antenna checks and
  checks nothing again.
- Setup is repaired to zero, not to a margin.
