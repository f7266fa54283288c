D1 ECO
======

D1 adds ``IRQ_CAUSE`` to the routed D0 top in the metal and via layers
alone, with D0's spares (the plan's "Revision D1"). The stage is
``eco/d1``: the patch at queried pins (``patch.tcl``), the changed nets
routed with every other net held as special wires (``route.tcl``), their
wires spliced into the patched DEF (``splice.py``), and the final database
(``finish.tcl``). It reads the final D0 top and its spare list, and runs in
about 1.5 minutes. Figures are the flow's own (SS setup, FF hold, each
layout's own extraction) unless a line names the sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - d1-eco-0 (commit 40a5531)
     - 47 spares, taps priced on placement estimates, the changed nets
       routed on M2 to M7 at three times the spacing
     - routed clean in 4 s; sign-off FAIL: ``equiv`` and ``rtl`` on
       ``u_access.thread_enable[7]`` and ``u_input_stage.sampled_enable[7]``,
       ``gatesim`` 12 of 24 (thread 7 counts wrong), ``power`` and ``ir``
       (their workload run fails on the netlist)
   * - routing trials on the d1-eco-0 patch
     - M2 to M5 with the default spacing; then the spacing rule
     - 9 to 17 violations at the pins of the gate groups on the row at
       y = 101.5 um and of two AO22s, in every pin order; the spacing
       figures are in the table below
   * - d1-eco-1 (commit aab87ac; final DEF c057517cf88a)
     - read pin found over ``ENABLE``'s buffer tree; taps priced on D0's
       extraction; read selects placed first; ``CAUSE``'s inverter in the
       flop's own group; index bit 2 inverted from the buffered copy; new
       nets at five times the spacing on M2 to M6; the unreachable spares
       left out; 48 spares
     - routed clean in one round (9 s); ``equiv``, ``rtl``, ``frozen``
       pass; whole sign-off with ``--record``: SIGNOFF PASS

In d1-eco-0 ``ENABLE[7]`` reaches its read pin through a buffer
(``load_slew11129``), which also feeds ``ENABLE[7]``'s own D gate and the
input stage. The query took the one load of ``ENABLE[7]``'s net whose
fan-out reaches ``read_data[7]``, which was that buffer, and moved it to
the read select, cutting thread 7's enable. The query now looks over the
whole buffer tree for the load whose fan-out ends at ``read_data[t]/D``
alone, and equivalence holds.

Commits after aab87ac change the final database only: the kit's layer
resistances and capacitances are set on it again, since the technology read
from the DEF had none (commits 30fd968 and 248a459). The final DEF, and so
sign-off, are the same (c057517cf88a in every run since).

Sign-off of d1-eco-1 (``runs/signoff-pmu_top_d1.txt``)::

    pmu_top_d1: verdict PASS, release false, not run: none
    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
        nets_rerouted=92 setup_slack_ns=0.062664 hold_slack_ns=0.009906
        power_mw=192.65 ir_drop_pct=1.51

.. list-table:: D1 against D0 at sign-off
   :header-rows: 1

   * - figure
     - D0
     - D1
   * - setup at SS
     - +62.7 ps
     - +62.7 ps
   * - hold at FF
     - +10.6 ps
     - +9.9 ps
   * - static IR drop
     - 1.51%
     - 1.51%
   * - power at TT, workload
     - 192.65 mW
     - 192.65 mW

Patch
-----

48 spares: 8 SDFHx1 in ``spare_f00``, ``f02``, ``f04`` and ``f06``, and
40 gates: 8 AO32x1, 6 AO33x2, 2 AO22x1, 9 INVx1, 9 NAND2x1, 3 AND2x2 and
3 BUFx4. The whole ECO report, with every patch cell's position, function,
distance to its farthest load and the worst setup and hold slack at its
inputs, is `d1-eco-report.txt <d1-eco-report.txt>`_, a copy of
``build/pmu_top_d1/eco_report/report.txt`` from ``make REVISION=d1
eco-report`` (the per-endpoint table ``endpoints.tsv`` stays in the build
folder). Excerpt:

::

    cell           group      master               function                          output             load_um
    spare_g40_c11  spare_g40  BUFx4_ASAP7_75t_L    index bit 2                       d1_index2            70.71
    spare_g40_c1   spare_g40  INVx1_ASAP7_75t_L    index bit 2, inverted             d1_index2_inverted   12.64
    spare_g22_c11  spare_g22  BUFx4_ASAP7_75t_L    index bit 2, inverted, buffered   d1_index2_n          57.81
    spare_g06_c11  spare_g06  BUFx4_ASAP7_75t_L    core reset                        d1_reset             57.16
    spare_g06_c9   spare_g06  AND2x2_ASAP7_75t_L   IRQ_CAUSE write                   d1_cause_write       55.84
    spare_g51_c9   spare_g51  AND2x2_ASAP7_75t_L   ENABLE load, index bit 2 = 0      d1_enable_index      19.49
    spare_g40_c2   spare_g40  NAND2x1_ASAP7_75t_L  address bit 1 or 0                d1_address_low        0.27
    spare_g40_c9   spare_g40  AND2x2_ASAP7_75t_L   top hit, address 0xF4             d1_top_index          2.73
    spare_f00_c5   spare_f00  AO22x1_ASAP7_75t_L   read data bit 5, ENABLE or CAUSE  d1_enable_read_5      1.49
    spare_g06_c7   spare_g06  AO33x2_ASAP7_75t_L   read data bit 1, ENABLE or CAUSE  d1_enable_read_1      3.78
    spare_f02_c0   spare_f02  SDFHx1_ASAP7_75t_L   CAUSE[0]                          spare_f02_c0_scan_out 2.59
    spare_f02_c2   spare_f02  INVx1_ASAP7_75t_L    CAUSE[0] true                     d1_cause_0           55.32
    spare_g06_c2   spare_g06  NAND2x1_ASAP7_75t_L  CAUSE[0] clear, inverted          d1_clear_n_0          0.76
    spare_g06_c6   spare_g06  AO32x1_ASAP7_75t_L   CAUSE[0] next state               d1_cause_next_0      18.01

.. image:: ../doc/images/pmu_top_d1_spares.png
   :alt: The access block of the D1 top with the 48 used spares in magenta

The 92 changed nets are 40 new nets and 52 whose pins changed: the 29 tapped
nets (among them the ``ENABLE`` nets that lose their read pins, and the nets
that lose the top hit and load enable inputs), the two QNs of request
address bits 1 and 0, the 8 used flops' QN, and the tie nets of the 13
groups that lost loads. ``frozen`` counts 92
nets rerouted, and the report finds no net whose wires changed without a
change of its pins.

Masks
-----

Shapes of regular nets, D1 against D0 (``eco/d1/masks.py``, a via counted
on each of its layers)::

    layer     added  removed   nets  mask
    M1          242      202     91  changes
    V1          242      202     91  changes
    M2         1433      757     92  changes
    V2          626      213     92  changes
    M3         1557      537     92  changes
    V3          362      103     66  changes
    M4          974      261     66  changes
    V4          261       58     50  changes
    M5          706      163     51  changes
    V5          120       27     32  changes
    M6          184       42     32  changes
    unchanged: V6 M7 V7 M8 V8 M9 V9 Pad

The changed nets are routed below M7, which the wires they replace do not
use, so V6 and everything above keep their masks. Sign-off ``frozen`` holds
exactly these eight layers, with the base layers, clock tree, pins, pin
order and outline.

Shift at the endpoints
----------------------

The computed shift of each tap is the loss of setup slack at the other loads
of its net, on D0's extraction with only the candidate estimated (taps
table of the report). The routed result is compared endpoint by endpoint
with D0, each layout on its own extraction at SS and FF::

    endpoints: 6791, 148 behind a changed net, 6635 others, 8 new (used spare flops);
        worst setup at SS 51.9 -> 51.9 ps, worst hold at FF 13.4 -> 13.4 ps
    pass  no cell changed, only changed nets rerouted, no new setup or hold failure
    UNMET behind: 36 of 148 endpoints behind a changed or tapped net within their
        computed setup shift plus 1 ps; worst 106.2 ps against 6.7 computed at spare_f02_c0/SI
    UNMET others: 5496 of 6635 other endpoints within 1 ps of D0 at SS and FF;
        worst 8.2 ps at u_part7/slot_count[2]

Both shift targets are missed:

- Behind the changed nets, the largest misses are the scan inputs after the
  ``CAUSE`` flops (106.2 ps at ``spare_f02_c0/SI``, 770 ps of slack in
  func mode), where a weak SDFHx1 QN now drives an inverter up to 55 um
  away, the input stage's sampled enables (up to 18.8 ps against 0.6 ps
  computed, 129 ps of slack left) and the request bus behind the write data
  taps (up to 9.8 ps against 1.5 ps, 185 ps left). The estimate of a
  changed net is taken from the placement and does not see its route's
  detours or the coupling of its new neighbours.
- Elsewhere, 1,139 endpoints move by more than 1 ps. The mean ``clk``
  arrival at the top's registers is 2.4 ps later at SS (427.7 to 430.1 ps,
  1,303 registers later by 1 to 4 ps), because the held clock wires in the
  spine now have new wires beside and across them, and sign-off's
  extraction counts that coupling as grounded capacitance. The request bus
  and the classifier's outputs lose up to 8.2 ps the same way.

The spacing of the new wires was the handle tried on the coupling. Each
trial was measured on the same patch with a timing session on each final
DEF against D0's, counting endpoints that move by more than 1 ps:

.. list-table::
   :header-rows: 1

   * - routing of the changed nets
     - setup > 1 ps
     - hold > 1 ps
     - worst setup, hold
   * - M2 to M6, three times the spacing
     - 1,324
     - 742
     - 12.3, 6.2 ps
   * - M2 to M6, five times, every changed net
     - 780
     - 139
     - 7.8, 3.8 ps
   * - M2 to M6, eight times, every changed net
     - 904
     - 220
     - 5.3, 2.4 ps
   * - M2 to M6, five times, new nets only
     - 1,048
     - 222
     - 6.3, 3.0 ps
   * - the same, d1-eco-1 patch (taken)
     - 1,126
     - 208
     - 8.2, 3.9 ps

Wider spacing on every changed net lengthened the tapped nets' own routes
(the scan inputs after the ``CAUSE`` flops lost up to 104 ps and the
request bus 33 ps), so the taken run keeps the tapped nets on the plain
rule. No spacing kept every other endpoint within 1 ps, and no new setup
or hold failure came with any of them.

Spares left
-----------

``make REVISION=d1 check-spares`` (the used spares named, 19 of 19 rules)::

    pass  used_spares        48 cells named in build/pmu_top_d1/patch_cells.tsv, 40 gates and 8 flops in 13 groups
    ----  distance_level     worst 41.13 um at _07097_ to the nearest complete group (limit 20)
    pass  remaining_level    60 of 69 gate groups still complete, 9 used
    ----  distance_configuration worst 10.67 um at u_access.freeze_on_irq[6]$_SDFF_PP0_ (limit 10)
    pass  remaining_configuration 6 of 10 flop groups clocked from port:clk still complete, 4 used
    ----  distance_request   worst 12.73 um at u_access.req_sel[6]$_SDFF_PP0_ (limit 10)
    ----  distance_interrupt worst 14.08 um at u_access.irq[5]$_SDFF_PP0_ (limit 10)
    ----  distance_register_port worst 7.52 um (limit 10)

Its cases fail as they must: a used spare left out of the list (on its tie, output
and ``dont_touch`` rules), a cell named as used that is untouched, a used
flop cut from its chain, a region emptied of complete groups, and a cell
that is no spare.

Not checked
-----------

- The set-wins rule and the clear at E0 + 1 cannot be seen at the pins:
  under the register port protocol no read can land on the one cycle that
  a clear winning over a high interrupt would drop the bit. An RTL copy
  with the clear winning passes every bench test. Sign-off ``equiv`` and
  ``rtl`` prove that the layout implements the RTL's set-wins form.
- The spare distance rules of D0 are reported, not judged, after D1.
