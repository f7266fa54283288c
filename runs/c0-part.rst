C0 partition
============

The C0 partition is the partition's RTL synthesized again for the 0.909 ns
clock with the SLVT logic and buffer cells available, and laid out in the
B0 outline (102.060 x 77.760 um, core 100.98 x 76.68 um) with the B0 pins.
Its chains are stitched afresh, and its repairs may size, buffer, swap
thresholds and rebuild logic. Figures are the flow's own (SS setup, FF
hold) unless a line names the sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed
     - clock tree
     - global route
     - extracted
   * - c0-part-0
     - first budgets: fan-out 0.76, control and request 0.50, outputs 0.52 ns
     - +28.1 ps, 47.7%
     - 0.0 ps, 49.8% after the tree
     - -10.7 ps, hold TNS -1,556 ps; stopped at the 1% gate
     - not run
   * - c0-part-1
     - budgets from the measured shares (runs/c0-budgets.rst)
     - +64.9 ps, 47.6%
     - +21.0 ps, 50.5% after the tree
     - +16.5 ps, no overflow
     - +28.2 ps setup, +9.2 ps hold; the ECO passed it through

Synthesis
---------

Synthesis for 0.909 ns prices each SLVT cell 4% larger than its LVT twin,
so it takes SLVT only where time is short. The netlist has 21,171 cells,
848 of them SLVT, and 3,424 flops (A0's 21,274 cells). Its own estimate,
with wires by fan-out and no buffers yet, missed by up to 149 ps on
``req_sel`` (77 loads unbuffered); placement met every path.

Timing groups at placement
--------------------------

The plan's partition groups, written by the place stage of c0-part-1
(``build/pmu_part_c0/place.groups.rpt``)::

    increments          425 endpoints     0 failing  worst   +64.9 ps  u_decode.event_inc[98]$_DFF_P_/D
    request_stage        78 endpoints     0 failing  worst  +170.2 ps  access_count[3]$_SDFFE_PP0P_/D
    fold_sum            110 endpoints     0 failing  worst   +76.0 ps  g_bank[1].u_bank.sum_count[47]$_DFFE_PP_/D
    input_registers     384 endpoints     0 failing  worst  +125.6 ps  event_code_q[14]$_DFF_P_/D
    outputs              67 endpoints     0 failing  worst   +68.4 ps  rsp_data[21]
    all              worst   +64.9 ps

Area
----

At 47.6% before the clock tree (3,333.9 um2 of cells and 351.1 um2 of
SRAMs in the core) the partition keeps the B0 outline; the 48% that the
plan allows would have needed a core of 100.55 x 76.35 um. Nothing is
duplicated inside it. The tree and the hold repairs take it to 50.5%.

Sign-off
--------

``signoff run --record signoff/pmu_part_c0.toml`` on c0-part-1 (result
lines in `signoff-pmu_part_c0.txt <signoff-pmu_part_c0.txt>`_): SIGNOFF
PASS, setup +30.9 ps at SS, hold +7.1 ps at FF, static IR drop 0.72% (its
share is 1.0%), 22.49 mW on the workload at TT, 25,042 placed cells of
which 3.5% SLVT, 0 DRC violations; the B1 bench at 0.909 ns 15 of 15 items,
mutants 28 of 30 as on the released partition.
