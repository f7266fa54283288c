Release 1.4
===========

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean checkout of
commit 248a459, with an empty ``build/``, on 15 cores, with a fresh empty
``HOME``. It rebuilt the ten levels from the RTL to GDS (A0 and B0 from
``rtl/``, B1 by the ECO of the routed B0 top, C0 from the patched RTL for
0.909 ns, D0 from C0's netlists with spare groups, D1 by the metal-only ECO
of the routed D0 top), ran the sign-off command with ``--release`` on each,
then every own check and the hand-off views of the six revisions. It took
13,101 s (218 min) and ended with exit status 0. Three CI
runs from other clean checkouts (of 248a459, 43b5ffc and 17288ea) shared
the machine for about 28 minutes each during its first two hours, as did
the D1 bench at two core periods, D1's own checks and its ECO report in the
working build. The ``--release`` runs are the sign-off steps of this run.

Every sign-off run and every own check passed, and every hand-off was
built. D1 added about 35 minutes to release 1.3's 183: its layout in the
sixth phase, its sign-off beside the hand-offs, and a last phase for its
hand-off (the partition's files copied from D0's) and own checks.

Before it, one whole sign-off run of ``pmu_top_d1`` with ``--record``
wrote its rows in ``signoff.csv`` (result lines in `signoff-pmu_top_d1.txt
<signoff-pmu_top_d1.txt>`_, run d1-eco-1 of `d1-eco.rst <d1-eco.rst>`_).

Verdicts (the result line of every check is in `signoff-release-1.4.txt
<signoff-release-1.4.txt>`_, written by ``scripts/signoff_lines.py`` from each
level's ``report.json``)::

    SIGNOFF PASS pmu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmu_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pmu_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pmu_part_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pmu_part_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pmu_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pmu_top_c0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pmu_top_d0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pmu_top_d1: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` has ``"release": true`` and no check left unrun. The
final DEFs of the nine released levels equal release 1.3's byte for byte
(f9bff28ab6a4, c8d63bace96b, 4ead0c6b15d4, 9c8d61b41ee1, 3702e7e9a052,
a77badf703b7, 143d1478e8ec, 14942c9e5e59 and f22246e97010 for ``pmu_part``,
``pmu_top``, ``pmu_part_b0``, ``pmu_top_b0``, ``pmu_top_b1``,
``pmu_part_c0``, ``pmu_top_c0``, ``pmu_part_d0`` and ``pmu_top_d0``), so
their figures are release 1.3's. D1's (c057517cf88a for ``pmu_top_d1``)
equals that of the working build on which the D1 record was made.

Revision D1
-----------

D1 adds the top register ``IRQ_CAUSE`` at offset 0xF4, which tells software
in one read which threads raised their interrupt, as a metal-only change of
the routed D0 top made with D0's spare cells: the plan's "Revision D1", its
review table and ``runs/d1-eco.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - D1
   * - sign-off of ``pmu_top_d1`` with ``--release``
     - SIGNOFF PASS; setup +62.7 ps at SS, hold +9.9 ps at FF (D0 +62.7,
       +10.6 ps), static IR drop 1.51%, 192.65 mW at TT
   * - ``[frozen]`` against the routed D0 top
     - 13 of 13 items: base layers, clock tree, pins, pin order, outline,
       and V6, M7, V7, M8, V8, M9, V9 and Pad unchanged; cells added,
       removed, moved and resized 0; 92 nets rerouted, the 92 changed nets
   * - equivalence
     - ``equiv`` against the D1 RTL synthesized with C0's settings, and
       ``rtl`` against the patched RTL, both pass
   * - bench, gate simulation, coverage, mutants
     - 16 of 16 (56 s of simulator time), 24 of 24, 100% of lines and
       branches, 28 of 30 and 19 of 20 caught
   * - own checks
     - flat timing, clock report, scan shift, four-state reset, final SLVT
       share, pins against D0, hand-off SDC check, spare check with the used
       spares and its cases, ECO report and its cases: all pass; flat
       +34.3 ps setup at SS and +13.2 ps hold at FF in func mode, +637.6
       and +12.1 ps in shift mode; port-register skew 7.1 ps
   * - no new setup or hold failure
     - none (ECO report)
   * - endpoints behind a changed net within their computed shift
     - unmet: 36 of 148 (plus 1 ps), worst 106.2 ps against 6.7 ps computed
   * - every other endpoint within 1 ps of D0
     - unmet: 5,496 of 6,635, worst 8.2 ps
   * - a complete ``clk`` flop group in the configuration, request and
       interrupt regions
     - six in each
