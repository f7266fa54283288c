B0 top
======

The B0 top lays out the A0 top netlist on eight B0 partitions, in the A0
width and 0.94 of its height (445.284 x 185.760 um). Its pins are the A0
pins (``make compare-pins``: west and south in place, north in order at
their A0 x, east moved down 5.952 um with the spine), its chains are the A0
chains, and its repairs only size and buffer, so that the sign-off
``frozen`` check can compare it with the A0 placement's start. Three runs
decided the layout. Figures are the flow's own, at SS for setup and FF for
hold, unless a line names another run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement
     - clock tree
     - global route
     - extracted
   * - b0-top-1
     - first B0 floorplan, occupancy band along the whole spine
     - +26.8 ps
     - +0.5 ps
     - -14.2 ps, stopped at the 1% gate
     - not run
   * - b0-top-2
     - occupancy band over the first column only
     - +48.7 ps
     - +21.2 ps
     - -29.6 ps, stopped at the 1% gate
     - not run
   * - b0-top-3
     - global-route gate at 3% of the period
     - +48.7 ps
     - +21.2 ps
     - -29.6 ps
     - +5.1 ps setup, +11.5 ps hold, 0 routing violations

Holder search without rebuilt logic
-----------------------------------

The A0 top reached +64.8 ps after placement because its setup repair
rebuilt 304 cones of logic and swapped pins on 153 cells, most of them in the
holder search. B0 may only size and buffer. In b0-top-1 the worst paths ran
from the occupancy registers of the east structures to the classifier's
slot counters at the west end, for example::

    540.6 ^ u_input_stage.sampled_occupancy[68]$_SDFF_PP0_/CLK
    ... 25 cells of holder search and classifier ...
   1492.7 v u_classifier.slot_count[21]$_SDFF_PP0_/D
    -14.2   slack (VIOLATED)

``sampled_occupancy[68]`` stood at x = 203 um, above its pin, and the
classifier at x = 48 um. In b0-top-2 the region of the occupancy registers
ends over the first partition column (x = 123.8 um), so the registers and
the holder search sit by the classifier and the occupancy inputs carry the
run from the east pins. Placement gained 22 ps and the clock tree 21 ps.

Fan-out on the second global route
----------------------------------

In b0-top-2 the repair on the first global routes left -2.6 ps, and the
routes after legalization read -29.6 ps. The worst ends were the fan-out to
the east partitions (``u_part3`` and ``u_part7``)::

    u_part3/event_code[42] (pmu_part)    1300.32 1329.92  -29.60 (VIOLATED)
    u_part7/event_code[42] (pmu_part)    1300.37 1328.21  -27.84 (VIOLATED)
    u_part3/slot_thread[38] (pmu_part)   1301.22 1326.14  -24.92 (VIOLATED)
    u_part3/cycle_count[0] (pmu_part)    1303.77 1326.68  -22.91 (VIOLATED)

The B0 partition's timing view also asks 7.6 ps more setup at its event
pins than A0's (``event_code[42]``: -59.0 against -66.6 ps at the smallest
slew). In A0 extraction after detailed routing read 32 ps better than the
global routes (-5.5 to +26.7 ps), so in b0-top-3 the gate before detailed
routing allows 3% of the period, and what extraction leaves goes to the ECO
stage. Extraction read +5.1 ps, and the ECO found nothing to repair (hold
+11.5 ps against its 5 ps margin) and passed the layout through.

Hold at the occupancy inputs
----------------------------

``make flat-timing`` with eight B0 partitions, on b0-top-3 (excerpt of
``build/checks_b0/flat_timing/summary.txt``)::

    mode   corner  check     worst       total  endpoints  in partitions
    func   ss      setup       6.0         0.0          0           50.0
    func   ff      hold        8.3         0.0          0           13.1
    shift  ff      hold        8.4         0.0          0           13.1

The worst flat hold path is an occupancy input, ``occ_level[110]`` to
``sampled_occupancy[110]``, at +8.35 ps (A0: +1.0 ps). Its data takes 56 ps
from the reference arrival to the register, through two buffers, against the
register clock's 32.5 ps lag and 7.1 ps of hold time. The longer runs from
the east pins to the registers over the first column add that delay without
hold buffers. The slack figures include the SRAM paths, whose timing view
exists only at the typical corner, so they are estimates.
