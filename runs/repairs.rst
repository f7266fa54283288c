Repairs in every revision
=========================

Three faults lay in sources that every revision shares: the partition's fold
bank (A0 to D1 through the partition) and the top's access unit with the
register side of the port (A0 to D1 through the top). We mended them in the
RTL and laid out every level again from the mended sources, B1 and D1 again
as ECOs of the new B0 and D0 tops, then signed off all ten levels.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - a counter write after a wrap loses the overflow flag
     - the wrap register took the carry of the stored count plus the taken
       accumulator only for reads and folds, ``!add_write & carry``, though
       a write's accumulator holds the counts up to its E0
     - every operation's carry sets the flag (``wrap <= !phase & add_valid
       & carry``)
   * - one ECC error is reported twice on a disabled or frozen thread
     - a fold that forwarded its base from an access (``newer_hit`` or
       ``older_hit``) still reported the error flags of its own, stale SRAM
       read; in a gated partition the report waited for the next access,
       the clear of ``ECC_STATUS``
     - the decoder's flags count only when the base is the SRAM word
       (``sram_base``); the forwarded injection term is unchanged
   * - a register reset asserted in the cycle before E0 can split an access
     - ``start`` took ``reg_rst_n``, the output of a synchronizer cleared
       asynchronously, and loads about 90 registers that only ``rst_n``
       resets
     - ``reg_rst_n`` registered once more (``reg_rst_q``, no reset) before
       it qualifies ``start`` and the drop; the register side's address,
       strobe and data load only while no request is up and hold while it
       is, with no reset

The second half of the third mend follows from the first. With ``start``
qualified one ``clk`` edge later, the core side may take the register side's
word at the first (or, if ``reg_rst_q`` resolves late, second) ``clk`` edge
after the reset falls, while the register side used to clear that word at the
next ``reg_clk`` edge. A first form held the word while the request was up
and cleared it once the request had fallen. The reset-reach check below then
found its 77 registers (``D = request ? Q : rst_n & pin``), whose bits a reset
falling at a ``reg_clk`` edge could split while no request was up. Nothing
reads them then, but they need no reset, so the final form has none.

Tests
-----

Each test was seen to fail on the sources before the mends and to pass after
them (``make test-repairs``, 30 of 30 cases as expected):

.. list-table::
   :header-rows: 1

   * - test
     - where
     - before the mends
   * - ``wrap_write``: thread 2's cycle counter wraps in the first pin cycle
       that a measured take misses and is written to 5 at wrap + 16 and
       + 17; ``OVF[0]`` must read 1 at wrap + 115 and ``irq`` rise by
       wrap + 118 and stay up
     - sign-off bench run 5 of every level
     - fails in every lineage (A0 at 1.0 ns, B1 at 1.0 and 0.909 ns, D1 at
       0.909 ns): ``irq 0x00, lines 0x04 disagree with the flags``
   * - ``ecc_forward``: on an idle thread, ``ECC_INJECT``, a write, a read
       and a clear of ``ECC_STATUS`` for every word of a bank, the word
       stepping so that the fold pointer meets it at every distance, then
       a read that must give 0
     - sign-off bench run 6 of every level
     - fails in every lineage: ``ECC_STATUS`` reads 1 after the clear
   * - ``access_split_tb``: ``pmu_access`` alone, ``reg_rst_n`` falling
       5%, 50% and 95% of a period before an edge; where ``start`` changes
       between the fall and the edge, the layout's spread is modelled by
       holding ``req_sel``, or ``req_index`` and ``req_wdata``, at their old
       values for that edge
     - ``make test-repairs`` on the A0, B1 and D1 access units at 1.0 and
       0.909 ns
     - 18 of 72 cases fail on each: ``select`` 0x08 with no ``req_sel``
       pulse and the next read never answered, or a mixed request word
   * - ``regport_hold_tb``: the register side's word must stay unchanged for
       2 ns after a reset falls during a transfer, and follow the pins once
       the request has fallen
     - ``make test-repairs``
     - 12 of 14 cases fail, 6 of them on the 2 ns hold (the word changed
       0.11 to 1.51 ns after the fall)

The sign-off bench may not reach inside the design, and in zero-delay
simulation every register sees the same ``start``, so the split itself can
only be shown by the unit test's model of the spread. The unit test forces
nothing where ``start`` does not change between a reset's fall and the next
edge, which is the mended form.

``make reset-reach`` reads each level's synthesized netlist with the kit's
Liberty functions and fails on any register, clock-gate enable or macro input
whose data or enable cone holds a net that falls with a reset pin, unless the
reset resets it or the register samples that net alone. On the top netlist
synthesized from the sources before the mends it gave 83 findings, all from
``reg_rst_n`` in ``pmu_access`` (the request register, ``select`` and the
drop). Every revision now gives 0. ``req_sel`` and ``top_pending`` are not
among the 83: the register reset resets them through ``start``, and the
check does not follow a one-cycle split into the registers that read them.

Layout runs
-----------

repair-0, the A0 partition on the mended RTL, stopped before detailed
routing: the global routes overflowed by one track on 4 gcell edges at a
cluster of AO32, AO221 and OR5 cells (the read multiplexers), and the route
stage's four padding rounds moved the crowding around (3, 5, 8, 8 and 4
edges). These remedies of the placement were tried, the last two in scratch
runs:

.. list-table::
   :header-rows: 1

   * - A0 partition placement
     - result
   * - routability-driven at the default aim (1.0)
     - placement unchanged, since its estimate stayed below the aim
   * - one site of padding for AO32, AO221 and OR5 cells at legalization
     - 8 edges over capacity
   * - target density 0.5
     - 1 edge over capacity
   * - routability-driven aiming at 90% of capacity
     - no overflow; +45.3 ps on global routes, +56.8 ps routed (SS)

A0 now aims at 90%; B0, C0 and D0 keep the default aim. In repair-1 every
level was laid out on the mended RTL:

- The B0 top missed setup by 75 ps at the occupancy inputs after the clock
  tree, and its setup repair took out 4,122 buffers, the port buffer of
  ``occ_level[160]`` among them, so the stage's port check stopped it. The
  port buffers now stay untouched while setup is repaired. A0, C0 and D0 run
  no setup repair there and do not change; B0 then met setup after the tree
  (+23.3 ps on the placement estimate). B1, which starts from B0, did not
  run.
- D1's stage stopped on its first query: the repairs had put buffers on the
  cone of ``ENABLE``'s load enable, deeper than the query followed it.

Before repair-2 the register side's word lost its reset (above), so the six
tops were synthesized and laid out again on the same partitions:

- The B1 stage stopped at ``read_data[0]``, whose top-register term now lies
  one gate deeper, behind a one-pin term of an AO21, with the partitions'
  ``init_busy`` on one pin of a two-pin term. The search now follows
  one-pin terms through buffers into the gate behind them, and masks the
  ``init_busy`` pin alone. The address registers of the register side are
  now ``$_DFFE_PP_``.
- The D1 stage stopped at the top hit, which now takes address bit 2
  inverted, straight from its register's QN, into an AND5; the 0xF4 term is
  then a NAND2 of ``a2`` and ``a1 | a0``. The core reset's tree had no net
  within 30 um of the ``CAUSE`` cells, so the four nearest are priced.
- D1's top-hit NAND2 then landed in spare group ``spare_g40`` and kept 3
  violations in both pin orders, as g40's cells had in the first D1 work.
  The groups and cells left out for that reason are now left out of the
  shared gates too, and the 93 changed nets routed with no violation in the
  first round.

.. list-table:: Flow figures of repair-2 (SS setup, FF hold, after each level's ECO stage)
   :header-rows: 1

   * - level
     - setup
     - hold
     - notes
   * - ``pmu_part`` (A0)
     - +56.8 ps
     - +13.8 ps
     - no overflow at the first global route
   * - ``pmu_part_b0``
     - +78.3 ps
     - +12.5 ps
     - two padding rounds (2, 1, 0 edges)
   * - ``pmu_part_c0``
     - +27.9 ps
     - +9.5 ps
     -
   * - ``pmu_part_d0``
     - +22.4 ps
     - +11.4 ps
     -
   * - ``pmu_top`` (A0)
     - +24.9 ps
     - +12.1 ps
     -
   * - ``pmu_top_b0``
     - +31.4 ps
     - +10.0 ps
     -
   * - ``pmu_top_b1``
     - +31.4 ps
     - +10.0 ps
     - 97 cells added (80 and 17 scan hold buffers), 157 nets touched
   * - ``pmu_top_c0``
     - +54.9 ps
     - +11.3 ps
     -
   * - ``pmu_top_d0``
     - +37.5 ps
     - +10.8 ps
     -
   * - ``pmu_top_d1``
     - +37.5 ps
     - +11.5 ps
     - 48 spares, 93 changed nets (ECO report, before and after)

The first D1 layout of repair-2 took three write data taps on nets that the
new D0 routes on M7, and its mask count found 6 V6 and 9 M7 shapes removed,
where the frozen limits keep V6 and above as D0 has them: a changed net is
routed again on M2 to M6 alone. The stage now leaves out of every tap's
candidates the nets that D0 routes on V6 or above, and the final D1 changes
M1 to M6 and V1 to V5 only.

D1 against D0
-------------

From ``make REVISION=d1 eco-report`` on the final layouts::

    cells: 455501 in both layouts, 0 added, 0 removed, 0 moved, 0 resized
    nets: 93 changed (40 new, 53 with pins added or moved), 93 with new wires, 0 rerouted without a change of pins
    endpoints: 6797, 194 behind a changed net, 6595 others, 8 new (used spare flops); worst setup at SS 37.5 -> 37.5 ps, worst hold at FF 11.5 -> 11.5 ps
    pass  no cell changed, only changed nets rerouted, no new setup or hold failure
    UNMET behind: 82 of 194 endpoints behind a changed or tapped net within their computed setup shift plus 1 ps; worst 104.7 ps against 6.8 computed at spare_f01_c0/SI
    UNMET others: 5599 of 6595 other endpoints within 1 ps of D0 at SS and FF; worst 8.9 ps at u_part6/cycle_count[1]

.. list-table:: Masks (``eco/d1/masks.py``, shapes of regular nets, D0 to D1)
   :header-rows: 1

   * - layer
     - added
     - removed
     - nets
   * - M1, V1
     - 240
     - 200
     - 93
   * - M2
     - 1,381
     - 772
     - 93
   * - V2
     - 604
     - 219
     - 93
   * - M3
     - 1,497
     - 517
     - 93
   * - V3, M4
     - 347, 978
     - 86, 224
     - 65
   * - V4, M5
     - 273, 693
     - 52, 127
     - 46
   * - V5, M6
     - 111, 170
     - 18, 29
     - 34
   * - V6, M7, V7, M8, V8, M9, V9, Pad
     - 0
     - 0
     - 0

The 48 spares used (8 SDFHx1 in ``spare_f01``, ``f04``, ``f08`` and
``f09``, and 40 gates in 9 gate groups and those four flop groups) are listed
with their place, function and farthest load in ``pmu_top.used_spares.tsv``
of the D1 hand-off. The least setup slack at a patch cell is +43.9 ps at SS
and the least hold slack +17.6 ps at FF.

Sign-off
--------

Each level was signed off with ``--record`` on the working build, so that
``runs/signoff.csv`` holds the figures of these layouts (the ``record``
check of the old figures had failed on the C0 partition's wire length, 6%
longer). The partitions and the A0, B0 and D0 tops ran at commit 50fe8a3,
B1, C0 and D1 at 3eb9eae, which differs only in D1's ECO stage. The C0 top's
first run was killed by the kernel when six sign-off runs shared the
machine's memory, and ran again alone. The result line of every check is in
`signoff-repairs.txt <signoff-repairs.txt>`_.

.. list-table:: Sign-off with --record on the working build
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - power
     - IR drop
     - mutants caught
     - bench simulator time
   * - ``pmu_part``
     - PASS
     - +69.3 ps
     - +13.4 ps
     - 20.9 mW
     - 0.67%
     - 28 of 30, 20 of 20
     - 32 s
   * - ``pmu_part_b0``
     - PASS
     - +83.0 ps
     - +12.1 ps
     - 20.9 mW
     - 0.67%
     - 28 of 30, 20 of 20
     - 35 s
   * - ``pmu_part_c0``
     - PASS
     - +35.0 ps
     - +4.4 ps
     - 22.5 mW
     - 0.72%
     - 28 of 30, 20 of 20
     - 44 s
   * - ``pmu_part_d0``
     - PASS
     - +26.4 ps
     - +8.9 ps
     - 22.4 mW
     - 0.72%
     - 28 of 30, 20 of 20
     - 43 s
   * - ``pmu_top``
     - PASS
     - +32.0 ps
     - +11.9 ps
     - 179.0 mW
     - 1.36%
     - 28 of 30, 18 of 20
     - 27 s
   * - ``pmu_top_b0``
     - PASS
     - +27.6 ps
     - +10.3 ps
     - 178.2 mW
     - 1.39%
     - 28 of 30, 18 of 20
     - 26 s
   * - ``pmu_top_b1``
     - PASS
     - +26.5 ps
     - +9.9 ps
     - 178.2 mW
     - 1.39%
     - 28 of 30, 18 of 20
     - 41 s
   * - ``pmu_top_c0``
     - PASS
     - +65.8 ps
     - +8.4 ps
     - 193.2 mW
     - 1.49%
     - 28 of 30, 18 of 20
     - 55 s
   * - ``pmu_top_d0``
     - PASS
     - +51.3 ps
     - +11.1 ps
     - 192.4 mW
     - 1.51%
     - 28 of 30, 18 of 20
     - 35 s
   * - ``pmu_top_d1``
     - PASS
     - +51.3 ps
     - +11.1 ps
     - 192.4 mW
     - 1.51%
     - 28 of 30, 18 of 20
     - 56 s

The bench of every level now holds the repair tests. The mutant draws of the
tops leave four survivors: 9, 16 and 92, whose proofs ``make
prove-survivors`` ran again (each as expected), and 109, a partition's
``drain_count[1]`` inverted, which lengthens the drain after a disable from
140 to 142 cycles (worked out from the RTL, not proved). The partitions'
draws leave 2 and 8, which keep an idle partition's clock running; their
miters fail, as expected for a change that the interface note allows and
that shows at the pins. Every own check of the six revisions passed on these
layouts, and the hand-off of each revision was built, with the hand-off
SDC checks passing. C0's hand-off SDC check first ran before its top's
second sign-off had written a report and failed for that alone; it passed
once the report stood.

Scripts that the new layouts no longer need: none. B1 is still the ECO of
the routed B0 top (``eco/b1``) and D1 the metal-only ECO of the routed D0 top
(``eco/d1``), each now on the repaired start.
