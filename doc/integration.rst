Seamark-PMU integration notes
=============================

``pmu_top`` goes into the SMT8 core as one hard block. It holds the eight
hardened partitions ``u_part0`` to ``u_part7`` (one ``pmu_part`` per thread,
each with four ``fakeram7_64x28`` SRAMs) in two rows of four, the top's input
stage in a west column, and the occupancy registers, classifier, fan-out and
register port in a 28.08 um spine between the rows. We deliver it in two
outlines. A0 is the base outline. B0 is 0.94 of the A0 height at the A0
width, lays out the same synthesized netlists with the A0 scan chains flop
for flop, and its repairs only size and buffer. Ports, registers and access
timing are specified in the interface note. Measured slack, IR drop and power
are not repeated here. See the README table for them.

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - A0
     - B0
   * - die
     - 445.284 x 197.640 um
     - 445.284 x 185.760 um
   * - core inset from the die edge
     - 1.080 um
     - 1.080 um
   * - partition
     - 100.872 x 83.700 um
     - 102.060 x 77.760 um
   * - partition core
     - 1,848 sites x 306 rows
     - 1,870 sites x 284 rows
   * - partition utilization
     - sized for 45%
     - 47.7% at the A0 placed area
   * - spine
     - 28.080 um, y = 84.780 to 112.860 um
     - 28.080 um, y = 78.840 to 106.920 um
   * - channels between partitions
     - 5.832 um
     - 4.212 um
   * - partition columns (x)
     - 21.168, 127.872, 234.576, 341.280 um
     - 21.168, 127.440, 233.712, 339.984 um
   * - partition rows (y)
     - 1.080 um (R0), 112.860 um (MX)
     - 1.080 um (R0), 106.920 um (MX)
   * - east margin
     - 2.052 um
     - 2.160 um

The north row is mirrored so that every partition's pin edge faces the spine.
We place the block by its south-west corner. With the same origin, the B0 west
and south pins land exactly on their A0 places, the north edge comes 11.880 um
lower, and the east pins move 5.952 um down with the spine.

Pins
----

There are 965 signal pins: 450 west, 288 south, 153 north and 74 east. The
coordinates below are pin shape centres in die coordinates, as the pin order
file gives them. West and east pins alternate between M4 and M6, pin by pin.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - count
     - layer
     - A0 position
     - B0 position
   * - ``slot_dis_*``
     - west
     - 96
     - M4, M6
     - y = 1.308 to 41.872 um
     - as A0
   * - ``slot_iss_*``
     - west
     - 96
     - M4, M6
     - y = 42.348 to 82.960 um
     - as A0
   * - ``slot_ret_*``
     - west
     - 96
     - M4, M6
     - y = 83.340 to 124.624 um
     - as A0
   * - ``rst_n``
     - west
     - 1
     - M6
     - y = 97.808 um
     - as A0
   * - ``clk``
     - west
     - 1
     - M6
     - y = 99.792 um
     - as A0
   * - ``event_*``
     - west
     - 160
     - M4, M6
     - y = 125.004 to 184.592 um
     - as A0
   * - ``occ_level``
     - south
     - 288
     - M7
     - x = 22.160 to 227.216 um
     - as A0
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``
     - north
     - 4
     - M7
     - x = 186.192, 186.576, 186.960, 187.344 um
     - same x
   * - ``reg_addr``
     - north
     - 12
     - M7
     - x = 187.728 to 192.016 um
     - same x
   * - ``reg_wdata``
     - north
     - 64
     - M7
     - x = 192.400 to 223.824 um
     - same x
   * - ``reg_ack``
     - north
     - 1
     - M7
     - x = 224.272 um
     - same x
   * - ``reg_rdata``
     - north
     - 64
     - M7
     - x = 224.656 to 256.080 um
     - same x
   * - ``irq``
     - north
     - 8
     - M7
     - x = 256.464 to 259.152 um
     - same x
   * - ``scan_en``, ``test_mode``
     - east
     - 2
     - M4, M6
     - y = 85.452, 85.840 um
     - y = 79.500, 79.888 um
   * - ``scan_in``
     - east
     - 36
     - M4, M6
     - y = 86.172 to 99.024 um
     - y = 80.220 to 93.072 um
   * - ``scan_out``
     - east
     - 36
     - M4, M6
     - y = 99.372 to 112.208 um
     - y = 93.420 to 106.256 um

The pins sit on the die boundary. Their shapes, along x by along y, are:

.. list-table::
   :header-rows: 1

   * - layer
     - edge
     - shape
   * - M4
     - west, east
     - 0.084 x 0.024 um
   * - M6
     - west, east
     - 0.070 x 0.032 um
   * - M7
     - south, north
     - 0.032 x 0.070 um

Notes on the placement of the pins:

- The slot and event pins run lane by lane, and every west pin stays below
  the B0 die top, which is why the west edge is the same in both outlines.
  ``clk`` and ``rst_n`` sit 1 um either side of the middle of the spine.
- The occupancy pins run structure by structure under the two west
  partition columns. Their wires go north over the south row on M7 to
  registers at the south side of the spine, and the holder search shares a
  stage with the classifier at the west end, so these pins must not be moved
  east.
- The north pins are centred on the die width, above the middle of the
  spine, on a 0.384 um pitch (six M7 tracks). North and south pins skip the
  M7 straps with 0.128 um of room on each side.
- The east pins face the spine and keep 0.5 um clear of its edges.
- Status bits 6:4 of every slot lane (72 west pins) are read by nothing
  inside the block. Every other port except ``clk`` and ``reg_clk`` meets
  exactly one buffer next to its pin.

Power
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - supply pins of the top
     - ``VDD`` and ``VSS`` on M7, formed by the M7 straps
   * - M7 straps
     - 0.544 um wide, 0.384 um apart within a VSS and VDD pair, pitch
       8.64 um, offset 2.16 um from the west edge of the block's core area
       (x = 1.08 um)
   * - first pair (centres)
     - VSS at x = 3.240 um, VDD at x = 4.168 um
   * - full-height straps
     - 52 VSS and 51 VDD, at the same x in A0 and B0. A few shorter M7
       pieces over the partition rows stop at the spine and differ between
       the outlines. The LEF gives every shape.
   * - top grid below M7
     - M1 and M2 rails with M5 straps 0.12 um wide and M6 straps 0.288 um
       wide, both at a 4.32 um pitch, in the top's own rows only
   * - partition grid
     - M1 and M2 rails, M5 straps over the whole core, M6 straps
       (0.288 um wide, 5.4 um pitch) outside the M6 bands. The M6 straps are
       the partition's supply pins and join the M7 straps through V6.
   * - static drop
     - 3% per rail, 1.5% to the partition and 1.5% to the top
   * - SRAM power in the drop analysis
     - 0.5 mW each, 32 SRAMs

Sign-off feeds each supply net at the block's own pins on their top layer,
so the two 1.5% shares make up the whole 3% from the M7 pins down to the
cells. None of the 3% is left for the SMT8 core's grid. The SMT8 core must
deliver the supply at the M7 straps, and any drop above them is outside the
block's budget. The measured drop is in the README table.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - clock routing
     - supply
     - left to the level above
   * - ``pmu_part``
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6
     - a third of the M6 tracks, in three bands, for the top
   * - ``pmu_top``
     - M2 to M7
     - M4 to M7
     - M1, M2, M5 and M6 in its own rows, M7 over the whole die
     - M8 and M9 for the SMT8 core

The partition's M6 bands run across its whole width and lie symmetric about
its middle, so they stay in place when the north row is mirrored. In
partition coordinates they are:

.. list-table::
   :header-rows: 1

   * - band
     - A0 (y)
     - B0 (y)
   * - 1
     - 9.264 to 18.608 um
     - 8.688 to 17.328 um
   * - 2
     - 37.168 to 46.512 um
     - 34.608 to 43.248 um
   * - 3
     - 65.072 to 74.416 um
     - 60.528 to 69.168 um

Keep-outs:

- The top's LEF blocks M1 to M7 and the LVT and RVT implant layers over the
  whole outline. The SMT8 core routes over the block on M8 and M9 only.
- Inside the top, each partition has a 0.54 um halo. The channels and the
  east margin hold no cells, because row pieces narrower than 10 um are
  removed.
- Inside each partition, the SRAMs have a 1.08 um halo.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional
     - shift
     - drives
   * - ``clk``
     - west, M6
     - 1.0 GHz (1000 ps)
     - 100 MHz
     - trace inputs, classifier, partitions, core side of the register port,
       ``irq``
   * - ``reg_clk``
     - north, M7
     - 250 MHz (4000 ps), asynchronous to ``clk``
     - 100 MHz
     - register side of the port, ``reg_ack``, ``reg_rdata``

The two clocks have no phase or frequency relation. Every path between them
belongs to the synchronized handshake of the register port or to the resets
(see Clock domain crossings). The uncertainty is 30 ps for setup and 8 ps for hold on
both clocks, with a 5% derate on cells and wires. Setup is timed at SS
(0.63 V, 100 C) and hold at FF.

Each clock has its own tree, built to a 30 ps skew target. The port budgets
do not count from the clock pin. They count from the mean arrival of the
clock at the block's registers, which the sign-off SDC helper finds as the
clock pin of the register nearest that mean at every corner. The budgets
therefore assume that the SMT8 core's register at the other end of each
port is clocked at that mean arrival. The SMT8 core must balance its tree to
the block's insertion delay, and any offset of its register from the mean comes out of
the budget. The flow holds the block's port registers within 30 ps of the
mean at SS and FF. The insertion delays are measured figures. The Liberty
views give them as the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of ``clk`` and ``reg_clk``, and the header of the hand-off SDC gives the
early, late and mean arrival at each corner's reference register.

Resets
------

Both resets are active low, asserted asynchronously, and released through a
two-flop synchronizer in each clock domain. They may overlap or come in
either order.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - applied alone
   * - ``rst_n``
     - west, M6
     - Clears every count, flag, enable and selection, sets ``IRQ_ROUTE``
       to its reset value, drives ``irq`` low and clears the core side of
       the register port. A transfer in progress is abandoned without
       ``reg_ack``. After release the counter memory is initialized for 64
       core cycles and accesses wait for it.
   * - ``reg_rst_n``
     - north, M7
     - Clears the register side of the port and ``reg_ack``. Counting goes
       on and every count and register keeps its value, and ``irq`` keeps
       following the flags. A transfer that the core domain has not sampled
       is dropped. One that it has sampled completes inside and its result
       is discarded.

Each reset must be held low for at least 3 ``reg_clk`` periods and 8 ``clk``
periods, 12 ns at the specified clocks. Either reset also clears the other
domain's side of the handshake through a synchronizer, and no transfer is
accepted while either reset is asserted or its release is being
synchronized. After ``rst_n`` of the minimum length, ``irq``, ``reg_ack``
and ``reg_rdata`` are 0 and known from any start state.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_addr``, ``reg_we`` and ``reg_wdata``, then raises
   ``reg_req``, and holds all four until ``reg_ack`` rises.
2. ``reg_ack`` rises in the same cycle as valid ``reg_rdata``. ``reg_rdata``
   is 0 after a write and whenever ``reg_ack`` is low.
3. The master lowers ``reg_req``, and ``reg_ack`` falls after it.
4. The next transfer may start once ``reg_ack`` is low. One transfer is in
   progress at a time.

The request crosses into the core domain through a two-flop synchronizer.
The address, write strobe and data cross as held values, so they must be
stable from before ``reg_req`` rises until ``reg_ack`` rises. The port takes
them for the last time at the ``reg_clk`` edge that passes the request on,
and the core domain reads that copy. The core domain samples the request at
E0, the third ``clk`` edge after the ``reg_clk`` edge that passes it on (one
edge later in silicon if the synchronizer resolves late), and registers the
read data at E0 + 7 or E0 + 8 for a counter, E0 + 3 for a thread control
register and E0 + 1 for a top control register. ``reg_ack`` rises three to
four ``reg_clk`` edges later, after the result has crossed back.

Port budgets
------------

Every budget counts from the mean clock arrival described under Clocks. An
input budget is the time the SMT8 core's logic may take after that arrival,
an output budget the time it needs before the next one. All ports are timed
with a ``BUFx2_ASAP7_75t_L`` driving each input (from its Y pin) and a 5 fF
load on each output.

.. list-table:: Top ports
   :header-rows: 1

   * - ports
     - clock
     - direction
     - max
     - min
   * - ``slot_*``
     - ``clk``
     - in
     - 450 ps
     - 0 ps
   * - ``event_*``
     - ``clk``
     - in
     - 500 ps
     - 0 ps
   * - ``occ_*``
     - ``clk``
     - in
     - 550 ps
     - 0 ps
   * - ``irq``
     - ``clk``
     - out
     - 500 ps
     - 0 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - in
     - 1600 ps
     - 0 ps
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - out
     - 1600 ps
     - 0 ps

Shift mode keeps these budgets on the functional ports. The remaining ports
are bounded rather than budgeted:

.. list-table:: Bounds on the other ports
   :header-rows: 1

   * - ports
     - mode
     - constraint
   * - ``rst_n``, ``reg_rst_n``
     - func, shift
     - at most 2000 ps to every synchronizer and register reached, clock
       latency ignored, with no hold check
   * - ``scan_in``, ``scan_out``
     - func
     - at most 2000 ps, clock latency ignored, with no hold check
   * - ``scan_in``, ``scan_out``
     - shift
     - 2000 ps in and out of the 10 ns period, from ``clk`` for chains 0 to
       34 and from ``reg_clk`` for chain 35, min 0 ps
   * - ``scan_en``, ``test_mode``
     - func, shift
     - held constant by the mode (0 in func, 1 in shift), so not timed

The partitions' own ports are internal to the block. Their budgets hold in
the partition's sign-off and in its hand-off SDC, in both modes, with the
same driver and load:

.. list-table:: Partition ports
   :header-rows: 1

   * - ports
     - direction
     - max
     - min
   * - ``rst_n``, ``thread_id``, ``thread_enable``, the classifier fan-out
       (``slot_*``, ``event_*``, ``cycle_count``), the request bus, ``scan_in``
     - in
     - 550 ps
     - 0 ps
   * - ``rsp_valid``, ``rsp_data``, ``irq``, ``init_busy``, ``scan_out``
     - out
     - 500 ps
     - 0 ps

Clock domain crossings
----------------------

Each budgeted port is timed on one clock only. Inside the block the
crossings are the register-port handshake and the resets. Every path from
one clock to the other is bounded at 1000 ps with clock latency ignored and
has no hold check. From ``reg_clk`` to ``clk`` that leaves the held request values a
full core cycle inside their two-cycle window, and from ``clk`` to
``reg_clk`` it is a quarter of one register-port period against a window of
two.

.. list-table::
   :header-rows: 1

   * - from
     - scheme
     - to
     - why it is safe
   * - ``u_regport.request``
     - two-flop synchronizer
     - ``clk``
     - request level from the register side
   * - ``u_regport.request_write``, ``request_address``, ``request_data``
     - qualified
     - ``clk``
     - held while the request is up, loaded by the core only after the
       synchronized request
   * - ``u_access.done``
     - two-flop synchronizer
     - ``reg_clk``
     - done level from the core side
   * - ``u_access.read_data``
     - qualified
     - ``reg_clk``
     - held while done is up, loaded by the register side only after the
       synchronized done
   * - ``rst_n``, ``reg_rst_n`` (func)
     - reset
     - both
     - asserted asynchronously, released through a two-flop synchronizer in
       each domain
   * - ``rst_n``, ``reg_rst_n`` (shift)
     - other
     - both
     - ``test_mode`` bypasses the synchronizers and both resets are held
       high while the chains shift
   * - ``scan_in`` to ``u_part*.scan_in`` (func)
     - other
     -
     - ``scan_en`` holds every partition flop on its functional input

Test
----

The block is full scan. Every flop with a synchronous reset is a
``SDFHx1_ASAP7_75t_L`` scan flop. The reset synchronizers keep their
asynchronous flops and stay off the chains. The chains are stitched after
placement, so in the RTL every ``scan_out`` bit is 0 and ``scan_in`` is
unread.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - resets
   * - func
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``reg_clk`` 250 MHz
     - synchronized
   * - shift
     - 1
     - 1
     - both at 100 MHz
     - held high, with the synchronizers bypassed

In shift every flop takes its scan input, and each partition's clock gate
passes every edge through its test enable on ``scan_en``. There are 36
chains, ``scan_in[k]`` feeding chain k and ``scan_out[k]`` ending it:

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops each
   * - 4t to 4t + 3
     - partition t
     - ``clk``
     - 856 (chain 4t + 1 ends on 34 flops of the ungated clock, chain
       4t + 2 on 58)
   * - 32, 33, 34
     - top
     - ``clk``
     - 418, 418, 419
   * - 35
     - top
     - ``reg_clk``
     - 146

The longest chains are the partitions' 856 flops, so a full load takes 856
shift cycles. No chain crosses between the clocks. In the top chains a
synchronizer's second stage always follows its first.

B0 stitches its chains from the A0 chain report, flop for flop, and the B0
chain reports are copies of the A0 ones. With the same pins in the same order
on the east edge, patterns made for A0 apply to B0 unchanged. The hand-off
carries no test patterns.

Hand-off views
--------------

``make handoff`` writes the A0 views under ``build/handoff/a0/`` and
``make handoff-b0`` the B0 views under ``build/handoff/b0/``, one folder per
level. Each file is made from the layout of its own revision.

.. list-table::
   :header-rows: 1

   * - view
     - ``pmu_top``
     - ``pmu_part``
   * - layout
     - ``pmu_top.gds`` (holds the partitions' streams), ``pmu_top.lef``
     - ``pmu_part.gds``, ``pmu_part.lef``
   * - netlist
     - ``pmu_top.v``
     - ``pmu_part.v``
   * - timing views
     - ``pmu_top_SS.lib``, ``pmu_top_TT.lib``, ``pmu_top_FF.lib``
     - ``pmu_part_SS.lib``, ``pmu_part_TT.lib``, ``pmu_part_FF.lib``
   * - parasitics
     - ``pmu_top.ss.spef``, ``pmu_top.tt.spef``, ``pmu_top.ff.spef``
     - ``pmu_part.ss.spef``, ``pmu_part.tt.spef``, ``pmu_part.ff.spef``
   * - constraints
     - ``pmu_top.func.sdc``, ``pmu_top.shift.sdc``
     - ``pmu_part.func.sdc``, ``pmu_part.shift.sdc``
   * - pins
     - ``pmu_top.pin_order.tsv``
     - ``pmu_part.pin_order.tsv``

The pin order file lists every signal pin with its edge, its index along the
edge (counted from the south or west end), direction, layer, centre x and y,
and width and height. Supply pins are left out of it and are in the LEF.

Extraction
~~~~~~~~~~

Every hand-off file that depends on the wires rests on one extraction of the
final layout, which OpenROAD makes from the final DEF with the kit's rules and
via resistances, as sign-off extracts. The kit's rules hold a single model, so
one SPEF serves all three corners, and its total capacitance equals that of
sign-off's own extraction. The layout flow writes its own views from the
router's extraction, which gives about 9% more capacitance than the hand-off
SPEF at the partition and 7% more at the top, and sets no via resistance. We
keep the flow's views as they are, because the tops were laid out and signed
off on the partition's. The timing views hold the functional mode, and shift
timing is taken from the netlist, the SPEF and the shift SDC.

.. list-table::
   :header-rows: 1

   * - files
     - extraction
     - made by
   * - ``pmu_top.*.spef``, ``pmu_part.*.spef``
     - OpenROAD
     - the hand-off extraction
   * - ``pmu_part_SS.lib``, ``pmu_part_TT.lib``, ``pmu_part_FF.lib``
     - OpenROAD (the hand-off SPEF)
     - the flow's view session on the final database with the hand-off SPEF
       in place of the router's extraction, one corner per session, from the
       functional constraints without their driving cells
   * - ``pmu_top_SS.lib``, ``pmu_top_TT.lib``, ``pmu_top_FF.lib``
     - OpenROAD (the hand-off SPEF)
     - the same session for the top, with the partition's hand-off view of
       the same corner
   * - ``pmu_top.*.sdc``, ``pmu_part.*.sdc``
     - OpenROAD (the hand-off SPEF)
     - reference registers measured on the hand-off netlist and SPEF, at the
       top with the partition views that its sign-off read
   * - the top's sign-off
     - sign-off's own extraction for the top's wires, the router's extraction
       for the partitions
     - the partition views of the flow (``build/pmu_part/routed/`` for A0,
       ``build/pmu_part_b0/routed/`` for B0)

The two sets of timing views are written by the same session and differ in
the extraction that it reads. ``make handoff``
compares every arc of each hand-off view with the flow's view of the same
corner and writes ``build/handoff/<revision>/work/views/<level>.differences.txt``.
Each table is read at the middle point of the flow's table, and the
hand-off view is interpolated there. The table below gives the median of the
absolute differences and the largest difference, hand-off less flow, in ps,
from the ``make handoff`` and ``make b0-handoff`` runs on the signed-off A0
and B0 layouts. Insertion stands for the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and constraint for the setup, hold, pulse width
and period checks.

.. list-table:: Hand-off timing views against the flow's (ps)
   :header-rows: 1

   * - level
     - corner
     - insertion, A0
     - delay, A0
     - constraint, A0
     - insertion, B0
     - delay, B0
     - constraint, B0
   * - ``pmu_part``
     - SS
     - 0.52, +0.69
     - 3.35, -8.62
     - 0.99, -7.65
     - 0.56, -1.14
     - 4.54, -8.78
     - 0.93, -4.61
   * - ``pmu_part``
     - TT
     - 0.45, +0.77
     - 1.94, -5.32
     - 0.55, -3.30
     - 0.43, +0.57
     - 2.88, -5.50
     - 0.46, -2.91
   * - ``pmu_part``
     - FF
     - 0.46, +0.80
     - 1.01, -3.48
     - 0.29, -1.86
     - 0.39, +0.62
     - 1.80, -3.53
     - 0.23, -3.88
   * - ``pmu_top``
     - SS
     - 5.42, +13.98
     - 1.66, -30.57
     - 10.85, -42.04
     - 5.10, +11.59
     - 1.17, -15.85
     - 12.09, -24.94
   * - ``pmu_top``
     - TT
     - 5.26, +12.76
     - 0.97, -16.55
     - 10.07, -30.21
     - 4.88, +11.77
     - 1.68, +12.61
     - 9.82, +18.99
   * - ``pmu_top``
     - FF
     - 5.07, +11.46
     - 1.23, +10.44
     - 9.11, -22.96
     - 4.57, +11.04
     - 2.05, +11.40
     - 8.28, +15.09

At the partition the hand-off clock-to-output delays are shorter by about
3 to 5 ps at SS, in line with the lower capacitance, and the largest constraint
difference is the minimum period of ``clk``. At the top the partition's
difference adds to that of the top's own wires, whose via resistance the
router's extraction leaves out. The largest differences there are in the
setup and hold constraints of the ports (up to 42.0 ps at SS in A0) and in
the late ``max_clock_tree_path`` of ``clk``, up to 14.0 ps later in the
hand-off views.

Constraints
~~~~~~~~~~~

The hand-off SDC is the sign-off SDC with the budgets' reference written out
literally. Where sign-off calls its SDC helper to find the register clock pin
nearest the mean arrival, the hand-off SDC names that pin. If every corner
picks the same register it names one pin, else one per corner, and then the
variable ``corner`` must be set to ``ss``, ``tt`` or ``ff`` before the file is
read. The file also sets every clock propagated.

In shift mode ``scan_en`` holds the test enable (SE) of the partition's
clock gate at 1. The kit's gate carries the rising CLK to GCLK edge only in
its unconditional arc, and OpenROAD's timer disables that arc once the
condition ``(ENA) + (!ENA * SE)`` of the gate's falling arc is true, so a
plain session would leave 3,336 of the partition's 3,428 registers without a
clock edge. The partition's hand-off shift SDC therefore sets SE of
``u_clock_gate.u_icg`` to 0 after the mode's case analysis. With ENA left
unknown, the gate then passes both edges as the open gate does, the falling
edge takes the worse of the gate's falling arcs, and ENA is checked against
CLK, which the open gate does not need. No check of the session with SE at 1
is dropped. The timer warns that the value differs from the one propagated
from ``scan_en`` (STA-1521). The top has no clock gate of its own, and its
shift SDC needs no such line.

``make handoff-sdc-check`` reads each hand-off SDC as it stands in a fresh
OpenROAD session with the hand-off netlist and SPEF, and at the top with the
partition views that the top's sign-off read. Its worst setup slack at SS
and hold slack at FF, in each mode and at each level, must come within 2 ps
of the sign-off run of the same layout, and every register clock pin must
get a rising clock edge. In the ``make handoff-sdc-check`` and
``make b0-handoff-sdc-check`` runs on the same layouts, every one of these
figures equals sign-off's to 0.001 ps, shift mode included, and every
register is clocked.

From A0 to B0
-------------

.. list-table::
   :header-rows: 1

   * - item
     - B0 against A0
     - what integration redoes
   * - outline
     - 185.760 um high instead of 197.640 um, same width
     - the block's slot in the SMT8 core's floorplan
   * - west and south pins
     - identical coordinates, layers and shapes
     - nothing
   * - north pins
     - same x and layer, on the edge 11.880 um lower
     - the register port and ``irq`` routes
   * - east pins
     - all 74 moved 5.952 um down with the spine, same order and layers
     - the scan and test routes
   * - M7 straps
     - full-height straps at the same x, over the shorter height
     - the supply connection over the block
   * - partitions and channels
     - partitions of 102.060 x 77.760 um with their pins 0.576 um further
       east in the same order, channels of 4.212 um instead of 5.832 um, the
       same 28.08 um spine
     - nothing (inside the block)
   * - netlist
     - the same logic, with repairs that only size and buffer
     - take the B0 netlist for simulation and timing
   * - scan chains
     - the A0 chains flop for flop
     - nothing, A0 patterns apply
   * - constraints
     - the same SDC files, with a hand-off SDC that names the B0 layout's
       own reference registers
     - take the B0 hand-off SDC
   * - GDS, LEF, timing views, parasitics
     - made from the B0 layout
     - read the B0 views, since the A0 timing views and SPEF do not describe B0

From B0 to B1
-------------

B1 is the B0 block with the counter freeze of the interface note's "Counter
freeze (revision B1)" section. The change was made as an ECO on the routed
B0 top: new cells went into free sites of the spine beside the configuration
block and the touched nets were routed again, while every B0 cell kept its
place and the partitions are the B0 partition unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - B1 against B0
     - what integration redoes
   * - outline, pins, M7 straps
     - identical (``make compare-pins-b1`` holds every pin to B0's)
     - nothing
   * - partitions
     - the B0 partition's GDS, netlist and views, unchanged
     - nothing
   * - registers
     - ``FREEZE`` at top control offset 0xF3, cleared by ``rst_n``
     - software that uses it; 0xF3 no longer reaches partition 0
   * - netlist
     - 97 cells more at the top: 16 flops of ``FREEZE``, their logic, the
       read-back and enable gates, one clock leaf buffer and 17 buffers on
       the new scan hops
     - take the B1 netlist for simulation and timing
   * - scan chains
     - chain 34 takes the 16 new flops between ``u_access.enable[6]`` and
       ``u_access.enable[5]`` and is 435 flops long; every other chain is
       unchanged
     - patterns of chain 34
   * - constraints
     - the same SDC files; the B1 hand-off SDC names the B1 layout's
       reference registers
     - take the B1 hand-off SDC
   * - GDS, LEF, timing views, parasitics
     - the top's made from the B1 layout; the partition's equal B0's
     - read the top's B1 views

``make handoff-b1`` builds the B1 hand-off under ``build/handoff/b1/``. Its
partition files are made again from the B0 partition and equal B0's but for
the header lines.

From B1 to C0
-------------

C0 is the 1.1 GHz grade of B1: the same function, counter freeze included,
synthesized and laid out again at both levels for a core clock of 0.909 ns,
so that it drops into the place of B1 in the core's floorplan. Nothing
changes at the pins.

.. list-table::
   :header-rows: 1

   * - item
     - C0 against B1
     - what integration redoes
   * - outline, pins, M7 straps
     - identical (sign-off's ``frozen`` check and ``make compare-pins-c0``
       hold every pin to B1's)
     - nothing
   * - clocks
     - ``clk`` at 0.909 ns; ``reg_clk`` at 4.0 ns and the scan clocks at
       10 ns as before; the same uncertainty, derates and corners
     - the block's clock at the core's faster grade
   * - port budgets
     - the same absolute budgets on every port (slot 450, event 500 and
       occupancy 550 ps in, ``irq`` 500 ps out, 1.6 ns on the register port),
       counted from the mean clock arrival as before
     - nothing, if the neighbours' wires and flops stay as they are
   * - registers and latencies
     - B1's, cycle for cycle: a counter read is 7 or 8 core cycles from E0,
       24 slots and 16 events a cycle
     - nothing
   * - partitions
     - eight C0 partitions: a new netlist and layout in the B0 outline with
       the B0 pins, and new views
     - nothing (inside the block)
   * - netlist and cells
     - new at both levels, with SLVT cells for the logic and buffers that
       synthesis and the placement's repairs chose (about 3% of each
       level's cells); flops, latches and clock gates stay LVT
     - read the kit's SLVT Liberty as well, for simulation and timing of
       the C0 netlists; the GDS holds the SLVT cells' layouts
   * - scan chains
     - stitched afresh: chains 32 to 35 of the top hold 423, 423, 425 and
       146 flops (B1: 418, 418, 435, 146), and each partition chain 856 in a
       new order
     - new patterns
   * - constraints
     - the C0 functional SDC at 0.909 ns, whose bounds on the crossings and
       resets follow the clock (909 and 1,818 ps); the shift SDC as before;
       the C0 hand-off SDC names the C0 layout's reference registers
     - take the C0 hand-off SDC
   * - timing views and parasitics
     - made from the C0 layouts
     - read the C0 views
   * - power and drop
     - about 8% more power on the workload at TT, from the faster clock
       (measured figures in the README); the static drop is split 1.0% to
       the partition and 2.0% to the top, 3% in all as before
     - the supply that the faster grade draws at the M7 straps

``make handoff-c0`` builds the C0 hand-off under ``build/handoff/c0/``, with
the same files as the other revisions.

From C0 to D0
-------------

D0 is C0 laid out again at both levels with groups of spare cells in the
base layers, so that a functional change after tapeout can be made in the
metal and via layers alone. The function, netlists and constraints are
C0's, and nothing changes at the pins.

.. list-table::
   :header-rows: 1

   * - item
     - D0 against C0
     - what integration redoes
   * - outline, pins, M7 straps
     - identical (sign-off's ``frozen`` check and ``make compare-pins-d0``
       hold every pin to C0's)
     - nothing
   * - clocks, port budgets, registers and latencies
     - C0's
     - nothing
   * - partitions
     - eight D0 partitions, 1.08 um wider than C0's (103.14 x 77.76 um),
       so the channels of the top narrow from 4.21 to 2.70 um; pins in
       C0's order and layers, none more than 0.144 um from its C0 place
     - nothing (inside the block)
   * - netlist
     - C0's netlist with the spare cells added: per partition 20 gate groups
       and 22 flop groups (414 cells, 48.3 um2), at the top 69 gate groups
       and 18 flop groups (1,023 cells, 101.7 um2)
     - read the D0 netlists; spare gates have tied inputs and open outputs
   * - scan chains
     - stitched afresh, with the spare flops spliced in beside flops of
       their own clock: 44 spare flops in each partition's four chains, 22
       in the top's ``clk`` chains and 14 in its ``reg_clk`` chain
     - new patterns
   * - timing views, parasitics, hand-off SDC
     - made from the D0 layouts
     - read the D0 views
   * - power
     - the spare flops add about 1.3% of the sinks of each partition's tree
       and 2.5% of the top's; the spare gates only leak
     - nothing

The groups, their mix and the distances they keep are given in the plan's
"Revision D0". ``make handoff-d0`` builds the hand-off under
``build/handoff/d0/`` with the same files as C0, and adds each level's
spare list (``pmu_part.spares.tsv``, ``pmu_top.spares.tsv``): group, kind,
region, cell, master, position, tie net, clock of each spare flop and
whether it is ``dont_touch``. A later metal-only change starts from the
routed D0 databases (``build/pmu_part_d0/final.odb``,
``build/pmu_top_d0/final.odb``) and this list. It may connect spare pins and
cut and add wires and vias; it must move, resize or remove no cell, add no
buffer, and keep each spare flop in its chain and clock, connecting only its
D and QN.

From D0 to D1
-------------

D1 adds one top register, ``IRQ_CAUSE`` at top offset 0xF4, as a metal-only
change of the routed D0 top made with D0's spare cells. Software reads in
one transfer which threads raised their interrupt, where D0 needs the
``OVF`` and ``IRQEN`` registers of every thread on the line. The register,
its edges and the order a handler uses are in the interface note ("Interrupt
cause"). Before D1 a read of 0xF4 returns 0 at E0 + 3 from partition 0; in
D1 it returns ``CAUSE`` at E0 + 1. Nothing else changes for software, and
nothing changes at the pins.

.. list-table::
   :header-rows: 1

   * - item
     - D1 against D0
     - what integration redoes
   * - outline, pins, pin order
     - identical (sign-off's ``frozen`` check and ``make compare-pins-d1``)
     - nothing
   * - base layers (cells, places, fill, taps, clock tree)
     - identical: no cell added, removed, moved or resized
     - nothing
   * - masks
     - M1 to M6 and V1 to V5 change; V6, M7 and everything above are D0's
       (mask list in ``runs/repairs.rst``)
     - new M1 to M6 and V1 to V5 masks
   * - partitions
     - the eight D0 partitions, unchanged
     - nothing
   * - netlist
     - D0's cells, with 48 spares connected (8 SDFHx1 for ``CAUSE``, 40
       gates) and 93 nets changed
     - read the D1 netlist
   * - scan chains
     - D0's, spare flops in place; the ``CAUSE`` flops shift in chain 34
     - D0's patterns, with the eight ``CAUSE`` flops no longer constant
   * - timing views, parasitics, hand-off SDC
     - the top's are made from the D1 layout; the partition's are D0's
     - read the D1 top views

``make handoff-d1`` builds the hand-off under ``build/handoff/d1/`` with the
files of D0. The partition's files are copies of D0's hand-off. At the top
it adds ``pmu_top.used_spares.tsv``, the cells that D1 took with their
function, and ``pmu_top.spares.tsv`` is the list after D1. A later
metal-only change starts from ``build/pmu_top_d1/final.odb`` and that list.
D1 leaves four of the eleven ``clk`` flop groups incomplete, so the control
registers lie up to 10.1 um from a complete flop group, against 7.5 um in D0
(the plan's "Revision D1").

Which revision is built and signed off stands in the README.

What is not checked
-------------------

- The kit ships no layout for ``fakeram7_64x28``. The 32 SRAMs are empty
  cells of that name in the GDS, and DRC and LVS take them as black boxes,
  checked only at their LEF pins.
- The SRAM has a typical-only timing view, which the constraints derate by
  10% instead of 5%. Every timing and power figure that rests on it is an
  estimate, and so is the drop analysis, which counts each SRAM at 0.5 mW.
- Only the func and shift modes are timed. A scan capture cycle
  (``test_mode`` = 1, ``scan_en`` = 0) is covered by neither SDC.
- The block's drop budget ends at its M7 pins, and the SMT8 core's own grid
  is not part of it.
