B1 counter-freeze ECO
=====================

B1 adds the ``FREEZE`` register to the routed B0 top by the script
``eco/b1/eco.tcl``, run by ``make REVISION=b1 eco-top`` on
``build/pmu_top_b0/eco.odb`` (the routed B0 top ahead of its fill) with that
stage's extraction. The RTL change is ``eco/b1/pmu_access.patch``, applied to
a copy under ``build/b1``; its synthesis with the A0 and B0 settings is the
reference of the sign-off equivalence. The figures below are from the run of
the script as in commit b84b36c at four threads, unless a row names a trial.

What the script does
--------------------

Everything is found by query from registers and partition pins, which keep
their names in the flat netlist.

- Decode: the gate of the ``top_hit`` decode that excludes index 3,
  ``(~a0 | ~a1) & ~a8 & ~a9``, has its first input moved to the ``~a8`` net,
  which makes it ``~a8 & ~a9``. No cell is added for it.
- ``FREEZE``: 16 scan flops named as synthesis names them
  (``u_access.freeze[t]``, ``u_access.freeze_on_irq[t]``), each with an
  inverter for true polarity and one gate for its next value (AO22 for
  ``FRZ_ON_IRQ``, AO222 for ``FRZ`` with the interrupt's set term on the new
  ``FRZ_ON_IRQ``), and six gates for the 0xF3 write and read selects.
- Enable output: an AND with ``~FRZ[t]`` at the head of each thread's buffer
  chain to its ``sampled_enable`` register, past the branch to the enable
  register's own hold and read-back logic.
- Read-back (ECO-3): for each of ``read_data[15:0]`` the gate that forms the
  register's next value is found, its input terms are sorted by what their
  cones reach, and the ``FREEZE`` bit is ORed into the term that carries the
  top registers (the OR3's third input at bit 0, the AO21's B input at bits 1
  to 7, the AO222's C pair or the AO332's B triple at bits 8 to 15). No cell
  is added on a term that reaches the partitions' ``rsp_data``. At bit 0 the
  initialized term is held to index 2.
- Clock leaf (ECO-1): one new BUFx4 drives the 16 flops. Two nets that drive
  leaf buffers within 120 um qualified (no partition under them); for each,
  the arrival shift at every flop under it was computed on placement
  estimates with and without the new buffer, against each flop's worst setup
  and hold slack from the start extraction (``eco.clock.txt``):

  .. list-table::
     :header-rows: 1

     * - parent
       - flops
       - shift SS
       - shift FF
       - slack left at the tightest flop
     * - ``clknet_8_5__f_clk`` (taken)
       - 63
       - 3.18 ps
       - 2.51 ps
       - 13.22 ps (``req_wdata[0]``)
     * - ``clknet_8_6__f_clk``
       - 187
       - 1.34 ps
       - 0.86 ps
       - 4.11 ps (``read_data[26]``)

- Scan (ECO-2): the flops go into chain 34 between ``u_access.enable[6]``
  and ``u_access.enable[5]``, the adjacent pair nearest the new flops, along
  a nearest-neighbour path; chain 34 is now 435 flops long and every other
  chain is as in B0. Each of the 17 new hops has a BUFx2 ahead of its SI
  (see the first attempt below).
- Placement: every new cell goes into free sites found from the rows and the
  placed cells, nearest its anchor (the gate it feeds, or the configuration
  block), outside the 5 rows that hold the 10 cells near the block with less
  than 10 ps of setup slack. No start cell is moved, and detailed placement
  is not run.
- Routing: the wires of the 158 nets whose pins changed are destroyed and
  routed again by incremental global routing and detailed routing, with the
  start extraction read back so that the router weighs nets by their routed
  slack.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - routing of the touched nets
     - setup at SS (flow extraction)
     - hold at FF
     - result
   * - 1 (eight threads)
     - a rule of double spacing on M2 to M7 for 139 of 141 touched nets, and
       no buffers on the scan hops
     - +2.4 ps (B0 +5.1)
     - +3.6 ps at the new hop ``enable[6]`` to ``freeze[0]`` SI
     - dropped
   * - 2 (stopped after global routing)
     - the rule only for touched nets whose pins' box meets that of a
       near-critical net (113 of 158)
     - not reached
     - not reached
     - dropped: global routing left an overflow of 327 tracks
   * - 3 (the script as committed)
     - no rule; the router's slack weighting on the start extraction; a
       buffer on each new scan hop
     - +5.0 ps
     - +11.5 ps
     - kept

In attempt 1 the rule took tracks in the spine, global routing left an
overflow of 379 and rerouted the nets around it, and 744 nets changed their
wires. The worst read path (``u_part0/rsp_data[26]`` to ``read_data[26]``)
lost 2.7 ps at two buffers near the read-back gates, whose nets the ECO never
touched: their load rose from 6.4 to 7.1 fF and from 6.5 to 6.8 fF. The new
scan hops ran between flops a few microns apart on a leaf of their own,
hence the buffers. Attempt 3 at four threads gave the same report as at
eight, byte for byte.

ECO report
----------

``make REVISION=b1 eco-report`` compares B1's final database with B0's, each
extracted for itself, one corner per session
(``build/pmu_top_b1/eco_report/report.txt``):

.. code-block:: text

   figure                        before   after
   worst setup at SS                5.1     5.0
   worst hold at FF                 9.2     9.4
   worst setup at FF              216.1   215.9
   worst hold at SS                29.7    29.7
   endpoints                       6719    6751
   registers on clk and reg_clk    1417    1433
   Endpoints compared: 6719, worsened by more than 1 ps at a check: 1306,
   new: 32, gone: 0. The least slack left at a worsened endpoint is 18.4 ps.
   Registers compared: 1417, new: 16. Largest clock shift 4.2 ps at
   u_access.req_wdata[6], smallest slack left after the shift 4.1 ps.
   Cells added: 97, removed: 0, moved: 0, resized: 0.
   Nets new: 97, rerouted: 559 (61 with changed pins), removed: 0.

The worst path is the same before and after, from ``u_part0/rsp_data[26]``
to ``read_data[26]`` at SS (``tables/before.ss.paths.rpt`` and
``after.ss.paths.rpt``):

.. code-block:: text

                  before            after
   rebuffer10896/Y   37.10 1275.34     37.47 1275.79
   load_slew17685/Y  37.27 1312.62     37.73 1313.53
   _07747_/Y         46.90 1359.52     47.07 1360.60
   data arrival            1359.58           1360.66
   clock network    396.47 1396.47    397.42 1397.42
   slack                      5.11              5.04

The two buffers that lost 2.7 ps in attempt 1 lose 0.4 and 0.5 ps here, and
the capture clock arrives 0.95 ps later.

- Clock (ECO-1): the 17 ``u_access.req_*`` flops under the new leaf's parent
  and the classifier's cycle counter arrive 4.2 ps later at SS and 3.0 ps at
  FF, against the 3.2 and 2.5 ps computed before routing. The
  smallest margin is at ``read_data[26]``, which shifts 0.99 ps against its
  5.1 ps. The port registers keep within 8.3 ps of the mean (B0 10.3 ps).
- Endpoints (ECO-2): the largest losses are on nets that the ECO loaded or
  rerouted: the scan hop into ``enable[5]`` (100 ps of 873), the
  partitions' ``req_index[0]`` and ``req_write`` inputs (63 to 69 ps, of
  which at least 224 ps are left; their fan-out starts at the QN nets that
  the new selects read), ``irq`` (19 ps of 240) and ``sampled_enable`` (18
  to 24 ps of 216). No endpoint within 18.4 ps of failing got worse by more
  than 1 ps.
- ``read_data[15:0]`` (ECO-3): setup changes by at most 5.9 ps (bit 2, from
  134.0 to 128.1 ps at SS); hold rises by about 10 ps at FF at bits 1 to 7.
- The router moved 498 nets whose pins did not change out of the way.

Sign-off
--------

``signoff run signoff/pmu_top_b1.toml`` with everything but the bench
groups, ahead of the bench patches, passed 20 checks (``build/so_b1_lt``),
and DRC and LVS passed on their own (``build/so_b1_decks``, 1,358 s):
setup +2.3 ps at SS (B0 +2.2), hold +8.8 ps at FF (B0 +8.6), frozen
placement, pins, pin order and outline, ``cells_added`` 97 (goal at most 160),
``cells_moved`` 0, ``cells_removed`` 0, ``nets_rerouted`` 656, equivalence with
the patched RTL's synthesis, IR 1.39%. The own checks passed on the same
layout: flat timing +5.9 ps setup and +8.4 ps hold (B0 +6.0 and +8.3), the
clock report, scan shift through all 36 chains (chain 34 with 435 flops),
the four-state run on the patched RTL and the netlist, the floorplan check,
SLVT 0% and the pin comparison against B0 (9 of 9 rules). The sign-off run
of the release is in ``release-1.1.rst``.

Not done
--------

- New routes are not kept off given tracks by a rule: attempts 1 and 2 show
  what the rule cost. The slack of every endpoint before and after is the
  check that no near-critical net was slowed.
- The shift of clock arrival was computed on placement estimates of the
  parent net; routing made it about 1 ps larger.
