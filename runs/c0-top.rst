C0 top
======

The C0 top is the B1 RTL synthesized again for the 0.909 ns core clock and
laid out on eight C0 partitions in the B0 outline, with B1's pins (the
floorplan script of B0 makes the same outline and pins from the A0
floorplan; sign-off's ``frozen`` check holds them to the routed B1 top).
Its repairs may size, buffer, swap thresholds and rebuild logic. Three runs
decided the layout. Figures are the flow's own, at SS for setup and FF for
hold, unless a line names the sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed
     - clock tree
     - global route
     - extracted
     - SLVT
   * - c0-top-1
     - read register under the register port's pins, response and request
       cones placed by rule, occupancy band over the whole spine
     - +49.6 ps
     - +2.0 ps
     - +15.8 ps
     - +43.7 ps setup, +10.1 ps hold; sign-off: hold in shift mode -6.0 ps
     - 3.8% placed
   * - c0-top-2
     - occupancy registers above their pins, pin nets kept from the
       repairs, port buffers above the pins; a shift-mode ECO pass
     - +85.6 ps
     - +59.7 ps
     - +46.9 ps
     - +53.4 ps setup, +11.1 ps hold
     - 6.2% placed, 24.4% final
   * - c0-top-3
     - SLVT buffers and inverters barred from the tree on
     - +85.6 ps
     - +59.7 ps
     - +22.4 ps
     - +46.9 ps setup, +12.9 ps hold; shift hold -17.2 to +13.2 ps by the
       ECO (7 cells)
     - 2.6% final

Synthesis
---------

Synthesis for 0.909 ns, with SLVT priced 4% larger than LVT, reads the
placed C0 partition's slow view. On the view of c0-part-1 it gave 6,390
cells and 1,425 flops (B1's: 6,269), 199 of them SLVT; on that of the first
budgets it had given 6,472 cells. Its own estimate, before buffers, missed
by up to 133 ps from ``u_access.req_index`` into the ``FREEZE`` register
(wires by fan-out only; placement met it).

Timing groups at placement
--------------------------

The plan's groups, written by the place stage
(``build/pmu_top_c0/place.groups.rpt``). c0-top-1::

    read_register              64 endpoints     0 failing  worst  +216.3 ps  u_access.read_data[48]$_SDFFE_PP0P_/D
    classifier                384 endpoints     0 failing  worst   +85.1 ps  u_classifier.slot_count[8]$_SDFF_PP0_/D
    occupancy_registers       288 endpoints     0 failing  worst   +49.6 ps  u_input_stage.sampled_occupancy[51]$_SDFF_PP0_/D
    fanout_column0            768 endpoints     0 failing  worst  +425.6 ps  u_part0/event_code[55]
    fanout_column1            768 endpoints     0 failing  worst  +424.9 ps  u_part1/event_code[27]
    fanout_column2            768 endpoints     0 failing  worst  +274.4 ps  u_part6/event_count[9]
    fanout_column3            768 endpoints     0 failing  worst  +167.6 ps  u_part3/event_count[9]
    request_registers         151 endpoints     0 failing  worst  +122.2 ps  u_access.req_sel[3]$_SDFF_PP0_/D
    all                    worst   +49.6 ps

c0-top-2 and c0-top-3::

    read_register              64 endpoints     0 failing  worst  +169.1 ps  u_access.read_data[8]$_SDFFE_PP0P_/D
    classifier                384 endpoints     0 failing  worst   +85.6 ps  u_classifier.slot_thread[9]$_SDFF_PP0_/D
    occupancy_registers       288 endpoints     0 failing  worst  +171.4 ps  u_input_stage.sampled_occupancy[275]$_SDFF_PP0_/D
    fanout_column0            768 endpoints     0 failing  worst  +445.6 ps  u_part4/cycle_count[2]
    fanout_column1            768 endpoints     0 failing  worst  +425.6 ps  u_part1/event_count[13]
    fanout_column2            768 endpoints     0 failing  worst  +312.4 ps  u_part2/event_code[54]
    fanout_column3            768 endpoints     0 failing  worst  +166.4 ps  u_part3/event_count[9]
    request_registers         151 endpoints     0 failing  worst  +112.5 ps  u_access.req_sel[3]$_SDFF_PP0_/D
    all                    worst   +85.6 ps

The partition pins' figures count from an ideal clock at the partitions'
pins through their routed views, which the tree then balances (the
partitions' clock pins stand 187 ps ahead of the top's registers at SS, for
an insertion of 180.7 ps in the view).

Occupancy inputs (c0-top-1 to c0-top-2)
---------------------------------------

c0-top-1 placed at +49.6 ps, under the +50 ps at which the plan escalates.
Its worst paths were occupancy inputs, each pin's net buffered through the
west column on its way north::

    550.0  550.0 ^ input external delay
     33.5  583.5 ^ occ_level[51] (in)
     62.1  645.6 ^ max_length7795/Y (BUFx2_ASAP7_75t_SL)      at x = 19.7, y = 1.4 um
     47.6  693.2 ^ max_length7796/Y (BUFx2_ASAP7_75t_SL)      at x = 20.0, y = 48.1 um
     43.3  736.5 ^ max_length7797/Y (BUFx3_ASAP7_75t_SL)      at x = 34.0, y = 82.1 um
     42.0  778.5 ^ rebuffer6024/Y (BUFx2_ASAP7_75t_L)
     22.7  801.1 ^ remap7366/Y (AND2x2_ASAP7_75t_L)
           801.2 ^ u_input_stage.sampled_occupancy[51]$_SDFF_PP0_/D   at x = 99.5 um
     49.6   slack (MET)

The pin is at x = 96.5 um on the south edge, under ``u_part0``, where no
buffer can stand, so the repair's buffers were legalized into the west
column. That is step 4 of the plan not yet done, so c0-top-2 did it before
any escalation: each occupancy register and the gate ahead of it go above
the pin, the pin's net is kept from the repairs at placement, and from the
clock tree on it ends at the port's buffer, placed above the pin in the
spine, with the net again kept from the repairs. The nets then run north
over the south partitions on M7. The occupancy group went to +171.4 ps and
the top to +85.6 ps placed, so no escalation was needed (plan step 7), and
the clock-tree stage from +2.0 to +59.7 ps. The occupancy registers were
not clocked early (plan step 4): the classifier group, which that would
serve, has +85.6 ps placed, and the port registers stay within 5 ps of the
mean.

Hold of the scan inputs (c0-top-1 to c0-top-2)
----------------------------------------------

The sign-off run on c0-top-1 failed two items of its ``slack`` check, in
shift mode only::

    fail hold/shift/TT: -0.001905 ns (at least 0), scan_in[15] to u_part3/scan_in[3]; 1 of 6548 endpoints miss
    fail hold/shift/FF: -0.005971 ns (at least 0), scan_in[15] to u_part3/scan_in[3]; 2 of 6548 endpoints miss

The top's scan inputs reach the partitions' scan inputs through one port
buffer, and the C0 partition's view asks 79.9 ps of hold at that pin at FF
(its clock insertion less its short path to the first flop). The layout
stages repair hold in the functional mode, where these inputs are bounded
but not held. The top's ECO stage now ends with a pass in shift mode
(``flow/pmu_top/eco_shift.tcl``), after the functional one, on the routed
database: in c0-top-2 it took shift hold from -13.7 to +11.1 ps with 7
cells and 13 nets rerouted, and the functional figures did not move.

SLVT of the repairs (c0-top-2 to c0-top-3)
------------------------------------------

c0-top-2 placed with 6.2% SLVT and ended at 24.4% (4,800 of 19,663 cells),
next to the 25% limit: the tree's, the routes' and the ECO's repairs had
added 2,015 rebuffers and 1,610 slew buffers, mostly SLVT, where SLVT buys
little per cell. c0-top-3 bars SLVT buffers and inverters from the clock
tree on, so that SLVT stays on the cells that synthesis and the
placement's repairs chose. It ends at 2.6% (498 cells); setup after
extraction went from +53.4 to +46.9 ps.

Sign-off
--------

``signoff run --record signoff/pmu_top_c0.toml`` on c0-top-3 (result lines
in `signoff-pmu_top_c0.txt <signoff-pmu_top_c0.txt>`_): SIGNOFF PASS, setup
+56.6 ps at SS, hold +11.7 ps at FF (in both modes; shift hold +20.0 ps at
TT), static IR drop 1.49% (its share is 2.0%), 192.8 mW on the workload at
TT, 19,449 placed cells, 0 DRC violations, port registers within 6.1 ps of
the mean; pins, pin order and outline equal to the routed B1 top
(``frozen``); the B1 bench at 0.909 ns 16 of 16 items, mutants 28 of 30 and
19 of 20 in control logic, as for B1. The flow's own extraction read
+46.9 ps, sign-off +56.6 ps.
