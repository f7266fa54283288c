Release 1.5
===========

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean checkout of
commit 1624cfa, with an empty ``build/``, on 15 cores, with a fresh empty
``HOME``. It rebuilt the ten levels from the RTL to GDS (A0 and B0 from
``rtl/``, B1 by the ECO of the routed B0 top, C0 from the patched RTL for
0.909 ns, D0 from C0's netlists with spare groups, D1 by the metal-only ECO
of the routed D0 top), ran the sign-off command with ``--release`` on each,
then every own check and the hand-off views of the six revisions. It
started at 07:03 UTC on 2026-12-28, took 11,209 s (187 min) and ended
with exit status 0. These are the first layouts of the repaired RTL to pass
a whole run (the repairs are in `repairs.rst <repairs.rst>`_).

Only the simulator runs of ``make bench-periods`` (below) shared the
machine, for its first three minutes. A 16 GB swap file had been added to
the machine after the attempt below. A monitor sampled memory every 30 s:
at most 32.5 GB was in use (at 09:01, in the sixth phase), and the swap
file was not used beyond 1 MB.

The first attempt
-----------------

The same command on a clean checkout of 4db98c3 lost the sign-off of
``pmu_top_b1`` in its fifth phase, about an hour in. That phase ran three
sign-off runs (``pmu_top_b1``, ``pmu_part_c0``, ``pmu_part_d0``), B0's own
checks and the D0 top's layout side by side, and the kernel killed the B1
run's main process::

    Out of memory: Killed process 5226 (python3) total-vm:8233796kB, anon-rss:4221428kB
    make[2]: *** [Makefile:423: signoff-top-full] Killed
    make[1]: *** [Makefile:480: b1-signoff-top-full] Error 2

Just after the kill, the B1 run's six timing sessions still held about
1.6 GB each, and each partition run a routing tile of 4.4 GB beside its own
3 to 4 GB, next to the layout and the checks. A failed phase ends ``make
signoff``, so the attempt was stopped there, and the ``pmu_part`` and
``pmu_part_b0`` runs that had passed by then do not count. Commit 1624cfa
lets a phase run at most two sign-off runs: the fifth phase now signs off
the B1 top and the C0 partition beside the D0 top's layout, the sixth the
C0 top and the D0 partition beside B0's own checks and D1's layout, the
seventh the D0 and D1 tops beside the A0 to C0 hand-offs, and B1's own
checks (which read B0's extraction) run with D0's hand-off before D1's.
The whole run of 1624cfa took 187 minutes, against release 1.4's 218.

Verdicts
--------

The result line of every check is in `signoff-release-1.5.txt
<signoff-release-1.5.txt>`_, written by ``scripts/signoff_lines.py`` from
each level's ``report.json``::

    pmu_part: verdict PASS, release true, not run: none
    pmu_part_b0: verdict PASS, release true, not run: none
    pmu_part_c0: verdict PASS, release true, not run: none
    pmu_part_d0: verdict PASS, release true, not run: none
    pmu_top: verdict PASS, release true, not run: none
    pmu_top_b0: verdict PASS, release true, not run: none
    pmu_top_b1: verdict PASS, release true, not run: none
    pmu_top_c0: verdict PASS, release true, not run: none
    pmu_top_d0: verdict PASS, release true, not run: none
    pmu_top_d1: verdict PASS, release true, not run: none

Each ``report.json`` has ``"release": true`` and no check left unrun. The
``record`` check of every level compared the main figures with
``signoff.csv``, which the sign-off runs of `repairs.rst <repairs.rst>`_
wrote, and passed. The final DEFs of all ten levels equal those of that
working build byte for byte (sha256 2d09ad60a12e, e0e21904026f,
6ece24ddc0a3, c87952824d27, a0c29b69daec, 8cdb07fd8255, fa94a250632e,
fa40da5eb58f, 09865c75408f and d6fb120efa41 for ``pmu_part``,
``pmu_part_b0``, ``pmu_part_c0``, ``pmu_part_d0``, ``pmu_top``,
``pmu_top_b0``, ``pmu_top_b1``, ``pmu_top_c0``, ``pmu_top_d0`` and
``pmu_top_d1``).

.. list-table:: Sign-off figures of release 1.5 (setup at SS, hold at FF, power at TT)
   :header-rows: 1

   * - level
     - setup
     - hold
     - power
     - IR drop
     - mutants caught (all, control logic)
     - bench simulator time
   * - ``pmu_part``
     - +69.3 ps
     - +13.4 ps
     - 20.9 mW
     - 0.67%
     - 28 of 30, 20 of 20
     - 37 s
   * - ``pmu_part_b0``
     - +83.0 ps
     - +12.1 ps
     - 20.9 mW
     - 0.67%
     - 28 of 30, 20 of 20
     - 29 s
   * - ``pmu_part_c0``
     - +35.0 ps
     - +4.4 ps
     - 22.5 mW
     - 0.72%
     - 28 of 30, 20 of 20
     - 45 s
   * - ``pmu_part_d0``
     - +26.4 ps
     - +8.9 ps
     - 22.4 mW
     - 0.72%
     - 28 of 30, 20 of 20
     - 50 s
   * - ``pmu_top``
     - +32.0 ps
     - +11.9 ps
     - 179.0 mW
     - 1.36%
     - 28 of 30, 18 of 20
     - 27 s
   * - ``pmu_top_b0``
     - +27.6 ps
     - +10.3 ps
     - 178.2 mW
     - 1.39%
     - 28 of 30, 18 of 20
     - 38 s
   * - ``pmu_top_b1``
     - +26.5 ps
     - +9.9 ps
     - 178.2 mW
     - 1.39%
     - 28 of 30, 18 of 20
     - 44 s
   * - ``pmu_top_c0``
     - +65.8 ps
     - +8.4 ps
     - 193.2 mW
     - 1.49%
     - 28 of 30, 18 of 20
     - 50 s
   * - ``pmu_top_d0``
     - +51.3 ps
     - +11.1 ps
     - 192.4 mW
     - 1.51%
     - 28 of 30, 18 of 20
     - 36 s
   * - ``pmu_top_d1``
     - +51.3 ps
     - +11.1 ps
     - 192.4 mW
     - 1.51%
     - 28 of 30, 18 of 20
     - 37 s

The figures equal those of the repairs sign-off but for the bench's
simulator time, which depends on the machine's load. The mutant survivors
are those of the README (tops 9, 16, 92 and 109; partitions 2 and 8).

Own checks
----------

Each revision's own checks ran as make targets with ``-k``, and make's
status was 0 for each, so every target below passed:

.. list-table::
   :header-rows: 1

   * - revision
     - targets
     - figures
   * - A0
     - ``flat-timing clock-report scan-shift-part scan-shift-top xprop-top
       check-floorplan slvt-share reset-reach``, and the failure cases
       ``test-flat-timing test-xprop test-check-floorplan b0-outline
       test-compare-pins test-handoff-sdc-check test-repairs
       test-reset-reach``
     - flat +24.9 ps setup at SS and +8.2 ps hold at FF, shift +730.0 and +8.2 ps; scan shift 4 and 36 chains; four-state run 0 unknowns in 883 samples (RTL and netlist); floorplan 7 of 7 and 8 of 8; SLVT 0%; reset-reach 0 findings; B0 outline 8 of 8; repair tests 30 of 30
   * - B0
     - A0's eight and ``compare-pins``
     - flat +21.4 / +12.0 ps, shift +689.0 / +12.0 ps; floorplan 7 of 7 and 8 of 8 (partition 47.7%); pins 10 of 10 rules
   * - B1
     - A0's but the partition's scan shift, and ``compare-pins eco-report
       test-eco-report``
     - flat +21.3 / +12.0 ps; pins 9 of 9; ECO report pass (97 cells added, none moved or removed, largest clock shift 3.7 ps, least slack left at a worsened endpoint 12.4 ps)
   * - C0
     - A0's eight and ``slvt-share-final compare-pins handoff-sdc-check``
     - flat +35.8 / +10.8 ps, shift hold +7.3 ps; SLVT 2.3% and 4.4% placed, 4.2% and 4.3% final; pins 9 of 9
   * - D0
     - C0's and ``check-spares test-check-spares``
     - flat +33.5 / +11.4 ps; SLVT 3.3% and 8.3% placed, 4.8% and 4.8% final; spare check 18 of 18 rules at each level
   * - D1
     - ``flat-timing clock-report scan-shift-top xprop-top reset-reach
       slvt-share-final compare-pins handoff-sdc-check check-spares
       test-check-spares eco-report test-eco-report``
     - flat +33.5 / +11.1 ps; spare check with the used spares 19 of 19 rules at the top; ECO report pass, both shift targets unmet as listed (`d1-eco-report-release-1.5.txt <d1-eco-report-release-1.5.txt>`_)

The hand-off of every revision was built under ``build/handoff/a0`` to
``d1``, and each hand-off SDC check passed.

Not part of this run
--------------------

- ``make bench-periods`` (every sign-off bench run at 0.909 and 0.833 ns
  with ``reg_clk`` at 4.0 ns) ran on a working tree of 1624cfa for A0 and
  B1 and of 66a886e, which adds documents only, for D1: 24 of 24 each.
- ``make prove-survivors`` was not run again; its last run is in
  `repairs.rst <repairs.rst>`_.
- CI is not part of ``make signoff``.
