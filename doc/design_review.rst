Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it. A second set of cases came from a
later reading of the plan and the requirements, with nothing run. Each row
below gives the failing case, its severity, what the plan does about it, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Software writes counter c while the background update is at c or c+1.
       The next update of c reads the SRAM before the write lands (read at R,
       write at R + 5, slots two cycles apart) and writes old value plus
       accumulator over the written value. A read that takes the accumulator
       loses counts the same way.
     - serious
     - Every operation compares its index with the two operations in flight
       in its bank and takes the newer matching result. A write takes and
       drops the accumulator at its own take edge.
     - ``test=race``: reads and writes swept against the background update
       in both phases under full-rate traffic
   * - DR-2
     - Only thread 0 enabled; disabled thread 5 holds 40 entries of structure
       2, thread 0 holds 10. With unmasked maxima the stall goes to thread 5
       and is dropped.
     - revised
     - The first fix (maxima over masked occupancy) was withdrawn after SR-4:
       the requirements charge the thread that holds most of the structure,
       whatever its enable. The holder is found from unmasked occupancy, and a
       slot whose holder is disabled is not counted anywhere.
     - ``test=holder``
   * - DR-3
     - A disabled, clock-gated partition during a core reset gets no edge, so
       its synchronous-reset flops keep old state: ``irq`` stays high, a
       frozen update writes over initialized words, stale counts fold later.
     - serious
     - The gate is forced open while the partition's registered reset is
       asserted; the initialization keeps it open; the minimum reset length
       covers the reset register, the gate latch and two gated edges.
     - ``test=core_reset``; the four-state run after reset (``make
       xprop-top``)
   * - DR-4
     - Partition sized from synthesized area lands at 49 to 55% after
       placement growth. In B0 the partition loses 7% of its height and would
       reach 48.4% at the same width.
     - serious
     - Size from placed area; B0 partitions about 4% wider, taken from the
       channels and the west column; die width fixed from the B0 need.
     - ``make check-floorplan`` on the placed partition (44.7%) and
       ``make b0-outline`` (48.0%), both in CI
   * - DR-5
     - The busiest spine cut carried about 1,146 wires against about 840
       tracks.
     - moderate
     - Charged thread sent on shared nets with a tied ``thread_id``;
       responses ORed column by column; about 540 wires at the busiest cut.
     - top global and detailed route with no overflow and no router
       violation (run top-route)
   * - DR-6
     - A read of disabled thread 3 leaves its response frozen behind the
       stopped gate; the next read of thread 0 returns both ORed.
     - moderate
     - The top masks each response with its own select register and loads
       its read register once. The partition's access count also keeps the
       gate open until its response has gone (SR-1).
     - ``test=enable``
   * - DR-7
     - A take before the SRAM read made one bank phase 9 cycles, and the
       covered pin cycle moved with the phase.
     - moderate
     - One take edge, E0 + 5, in both phases; no register stage on the
       request and response hops.
     - ``test=race``; the latency assertion in the top; ``FIGURE
       read_latency_max``
   * - DR-8
     - The enable was read at four places: disabling the holder between
       stages dropped a slot, and on enable the first counted cycle was lost
       before the first gated edge.
     - moderate
     - The enable vector is sampled once at the input stage and carried with
       the slots; the gate opens from that sample, one edge before the first
       count.
     - ``test=enable``
   * - DR-9
     - An access accepted during the post-reset initialization was held in
       the partition; a register reset then let a second access reach
       another partition, and both answered in one cycle.
     - moderate
     - The top holds every access until no partition is initializing; a
       register reset drops an access that was not yet sent.
     - ``test=reg_reset``
   * - DR-10
     - Balancing the port registers to the partitions' insertion delay
       seemed to break the 500 ps ``irq`` budget.
     - not a fault
     - Budgets count from the mean clock arrival at the port registers,
       which stay within 30 ps of that mean.
     - sign-off ``clocks`` check on the routed top (port skew 8.4 ps) and
       ``make clock-report``
   * - DR-11
     - "Enabled threads see every slot exactly once" is false with a thread
       disabled.
     - minor
     - Stated per stage and cycle over the enabled threads; 24 a cycle only
       with all enabled.
     - ``test=holder``, ``test=workload``
   * - DR-12
     - The fold interval is 148 cycles, and 212 after reset with the
       initialization.
     - minor
     - Numbers corrected; 16 x 212 = 3,392 fits the 12-bit accumulator.
     - ``test=race`` (longest interval)
   * - DR-13
     - A flag set and a write-one-to-clear on the same edge were unordered.
     - minor
     - The set wins; any operation's carry sets the flag.
     - ``test=overflow``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Thread 3 disabled; a read of counter A is in the partition's pipeline
       when a register reset clears the access. The gate closes with A's
       response still inside; the next read of counter B of thread 3
       restarts the clock and takes A's response as B's.
     - serious
     - The partition keeps its clock running for ten cycles after every
       request arrives, which covers its response and write-back, whatever
       the top does. After a register reset the top lets an access already
       sent finish, drops its result, and accepts nothing new before that.
     - ``test=reg_reset``
   * - SR-2
     - A counter wraps in the last counts before its thread is disabled. The
       gate closes a few cycles later, the next update never comes, and the
       flag and ``irq`` stay low.
     - serious
     - After the enable falls the gate stays open for 140 cycles, one full
       update round of every bank plus the pipeline, so every accumulator is
       folded once and any carry sets its flag.
     - ``test=overflow``
   * - SR-3
     - An event sampled one or two cycles before the request was missing
       from the read, because the accumulator was taken before the event
       reached it; any register stage on the fan-out makes it worse.
     - serious
     - The holder search and the classifier share one stage, so a slot
       reaches its accumulator at s + 4 and the take at E0 + 5 covers pin
       cycle E0 exactly. No register stage is allowed on the fan-out.
     - every counter read of every run is checked against the model's
       count at E0; ``test=race`` aims reads at the update
   * - SR-4
     - Thread 2 disabled holds 60 entries of structure 0, thread 5 holds 1.
       With masked maxima thread 5 is charged with thread 0's stalls.
     - serious
     - Holders from unmasked occupancy; a slot charged to a disabled holder
       is not counted (DR-2 revised).
     - ``test=holder``

Found during implementation
---------------------------

These came up while the RTL and the layout were written, and changed the
plan in the same way as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - IM-1
     - A counter write armed by ``ECC_INJECT`` is followed within four
       cycles by the update of the same word. The update takes the write's
       clean result by forwarding and overwrites the injected word, so
       neither the status bit nor the corrupted count is ever seen.
     - moderate
     - A forwarded result carries the injection mask, and the operation that
       takes it sets the ECC status by the mask's weight and, for two or
       more bits, inverts the count bits.
     - ``test=ecc``
   * - IM-2
     - A drain count of 140 ignored the slots that accesses take: with more
       than four accesses to one bank during the drain, the last update's
       flag came after the gate closed.
     - minor
     - The drain count is the longest update interval plus the pipeline and
       the flag register, computed from the bank size (118 at 48 words).
     - ``test=overflow`` (disable right after a wrap)
   * - IM-3
     - With occupancy pins along the whole south edge, the shared holder and
       classifier stage missed by 63 ps after placement: each structure's
       maximum gathers inputs from the whole die, and the classifier sits at
       the west end by the slot inputs.
     - moderate
     - Occupancy pins under the two west columns, ordered by structure, and
       their registers at the south side of the spine; the spine is 28 um,
       since about 870 nets cross its middle against the planned 540.
     - run top-c96 (+56.5 ps after placement); routed top with no overflow
   * - IM-4
     - Mapped as a mux, the reset synchronizers' scan bypass kept a
       consensus term, so the raw reset reached 1,310 functional reset
       inputs with ``test_mode`` held low.
     - moderate
     - The bypass is an inverter and an AO22 instantiated from the kit and
       kept as drawn.
     - sign-off ``crossings`` check of the top

Revision B1
-----------

The counter freeze was reviewed as a change to the routed B0 top before the
ECO script was written, with the same method.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - The new flops hang on the nearest existing leaf buffers, which also
       clock the request-hop launch, the read register and the ``irq`` port
       registers. About 12 fF more on a leaf delays every flop on it by some
       10 ps at SS, more than the B0 top's +2.2 ps, and the frozen placement
       allows no repair by moving.
     - serious
     - One new leaf buffer. Its parent is the candidate whose computed
       arrival shift leaves the most slack at every flop under it.
     - ECO report (largest clock shift 3.7 ps, smallest slack left after it
       11.0 ps); sign-off ``clocks`` (port skew 6.6 ps) and ``slack`` of
       ``pmu_top_b1``
   * - ECO-2
     - Appending the flops at the end of a chain routes a new 200 um net
       along the spine beside classifier and fan-out nets. Coupling counted
       as grounded capacitance slows a worst-path net that the ECO never
       touched, and a list of rerouted nets does not show it.
     - serious
     - The flops go between ``enable[6]`` and ``enable[5]`` of chain 34.
       New cells stay out of the rows of near-critical cells. A rule of
       double spacing on the touched nets was tried and took 2.7 ps from the
       worst read path through the nets that global routing moved, so the
       touched nets are routed with the router's slack weighting instead.
     - ECO report (the least slack left at an endpoint that lost more than
       1 ps is 12.4 ps; worst setup 31.4 ps before and after); scan shift
       of chain 34 (436 flops)
   * - ECO-3
     - The cheapest read-back edit puts a gate after the gathered OR at the
       read register's input, on the critical response hop.
     - moderate
     - ``FREEZE`` enters on the top-register term of the gate that forms
       each ``read_data`` bit; no cell on a term that reaches ``rsp_data``.
     - ECO report for ``read_data[15:0]``; ``test=freeze_regs``
   * - ECO-4
     - A wrap in the pin cycle after the counter's take sets the flag about
       122 cycles after that pin cycle, and the freeze starts at about 125,
       not the 115 of the plan. The released flag bound of 110 cycles has
       the same omission.
     - moderate
     - The bound is derived once from the wrapping pin cycle W in the
       interface note: the flag register by W + 116 (trace 4, take interval
       110, take to flag 2) and the first uncounted pin cycle by W + 119.
       The review's 8 cycles from take to flag count the write-back stages,
       which the flag does not wait for.
     - ``test=flag_bound`` on the released RTL; ``test=freeze_skid``
   * - ECO-5
     - ``FRZ_ON_IRQ[0]`` = 1, interrupt high, ``FRZ[0]`` = 1: a write of 0
       to the whole register is overridden by the set term's old
       ``FRZ_ON_IRQ``, and the thread stays frozen with nothing left to
       clear it. Arming while the interrupt is high freezes one cycle later
       than a direct freeze.
     - minor
     - The set term uses ``FRZ_ON_IRQ`` as the same cycle's write leaves it;
       set still wins over a write of ``FRZ`` = 0 that leaves
       ``FRZ_ON_IRQ`` set.
     - ``test=freeze_writes`` (the four write cases against the model)


Revision C0
-----------

The plan of revision C0, the B1 block laid out again at both levels for a
0.909 ns core clock, was reviewed with the same method. Where the layouts
take another course than the fix, the row says so.

.. list-table:: Review of revision C0
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C0-1
     - The bench derived ``reg_clk`` as four core periods, so at 0.909 ns it
       would run the register port at 3.636 ns instead of its own 4.0 ns.
     - serious
     - The bench runs ``reg_clk`` at its own period at any core period from
       0.8 to 1.0 ns, unchanged from B1.
     - run "bench, register clock at its own period" (sign-off bench of A0,
       B0 and B1 at 1.0 ns, 12 of 12 each; ``make bench-periods`` 24 of 24
       at 0.909 and 0.833 ns on each RTL); ``make test-bench-faults``, every
       case failing; the sign-off bench of ``pmu_part_c0`` and
       ``pmu_top_c0`` at 0.909 ns (runs/c0-part.rst, runs/c0-top.rst)
   * - C0-2
     - The fallback acted only below -5% of the period at placement, while
       the B0 top lost 43.6 ps from placement to extraction.
     - serious
     - Escalate when the top's placed slack is under +50 ps. The C0 top
       places at +82.8 ps, so no escalation is taken.
     - runs/c0-top.rst; the placed C0 top (+82.8 ps) and sign-off of
       ``pmu_top_c0`` (+65.8 ps)
   * - C0-3
     - Cutting the partition's output delays gave the partition more of the
       cycle without asking what the top's response hop needs.
     - serious
     - Budgets per port group from the top's placed arrivals and the
       partition's need, with the partition's clock insertion counted and
       room for three hold buffers on each fan-out input: fan-out 0.68,
       control 0.70, request 0.50, outputs 0.58 and ``init_busy`` 0.63 ns,
       every minimum 0.
     - runs/c0-budgets.rst; ``make REVISION=c0 flat-timing``: func +35.8 ps
       setup at SS and +10.8 ps hold at FF, shift +7.3 ps hold, all four
       runs passing; sign-off of ``pmu_part_c0`` (+35.0 ps, +4.4 ps)
   * - C0-4
     - The B0 partition at 47.7% left 24 um2 below 48% for the repairs
       that 0.909 ns asks for.
     - serious
     - SLVT before upsizing, nothing duplicated, widening into the channels
       only if the partition passes 48%. Not needed: the C0 partition
       places at 47.6% in the B0 outline.
     - ``make REVISION=c0 check-floorplan`` (partition 7 of 7 rules at
       47.6%, top 8 of 8); ``make compare-pins-c0`` (9 of 9 rules, every
       pin as in B1); sign-off ``frozen`` of ``pmu_top_c0`` (pins, pin
       order and outline as the routed B1 top)
   * - C0-5
     - In the B0 top at 0.909 ns the occupancy inputs took 241 um of route
       for 90 um into an early capture clock, and the classifier behind
       them failed.
     - serious
     - Straight M7 nets: the registers above their pins, the pins' nets kept
       from the repairs, the port buffers above the pins. The registers are
       not clocked at the early edge, because the classifier group meets
       without it and the early edge would take the inputs' time. No hold
       buffers stand beside them.
     - ``make REVISION=c0 clock-report`` (port registers of the top within
       5.8 ps of its mean at every corner); sign-off ``clocks`` of
       ``pmu_top_c0`` (16 of 16); flat timing, hold at FF +10.8 ps at worst
       over the whole top, the occupancy inputs included
   * - C0-6
     - Duplicating the classifier's output registers, as a fallback, only
       moves the long wire ahead of the registers.
     - moderate
     - Dropped. The fallback is to mirror the east-half partitions, then
       RTL changes that keep every port cycle.
     - no fallback is taken; the RTL of C0 is B1's
   * - C0-7
     - The plan allowed SLVT without saying where it goes first.
     - minor
     - SLVT where paths are short of time: synthesis prices it 4% larger,
       the placement's repairs choose it by slack, and from the clock tree
       on the repairs add LVT buffers only (with SLVT buffers allowed there,
       c0-top-2 reached 24.4%).
     - ``make REVISION=c0 slvt-share slvt-share-final``: partition 2.3%
       placed and 4.2% final, top 4.4% and 4.3%
   * - C0-8
     - The IR estimate left out SLVT leakage, about six times LVT's at SS
       100 C.
     - minor
     - The split of 1.0% to the partition and 2.0% to the top is kept; with
       about 3% SLVT cells the leakage adds little.
     - sign-off ``ir``: 0.72% in ``pmu_part_c0``, 1.49% in ``pmu_top_c0``
   * - C0-9
     - The request registers' group had no step of its own.
     - minor
     - Joined to the response step. The cones from ``rsp_valid`` and
       ``init_busy`` into the request registers are placed by rule with the
       read register's.
     - sign-off ``slack`` of ``pmu_top_c0``, 42 of 42 items, setup
       +65.8 ps


Revision D0
-----------

The plan of revision D0, C0 laid out again at both levels with spare cells
in the base layers, was reviewed with the same method.

.. list-table:: Review of revision D0
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D0-1
     - The first plan's spare group of two SDFHx1 and twelve gates takes
       1.59 um2, or 1.87 um2 at x1 drive, where the plan counted 1.4 um2.
       An x1 driver at SS costs about 0.9 ps per um of M2 to M4 wire, so
       20 ps allows about 20 um, but a 4 x 4 grid over the 101 x 76.7 um
       core leaves cells 22.2 um from a group. A 5 x 4 grid of full groups
       takes 37.3 um2 and puts the partition at 48.07%, over 48% before any
       group over the control logic.
     - serious
     - Two kinds of group. Gate groups (1.18 um2) stand on a 5 x 4 grid,
       flop groups (1.12 um2) only over the control logic, and both
       distances are derived from the kit. If the placed partition passes
       48%, it widens into the 4.21 um channels with the die and every top
       pin unchanged. Groups are never thinned below the rule.
     - ``make REVISION=d0 check-spares`` (distance per region, spare area
       in the utilization); the placed utilization of ``pmu_part_d0``;
       ``make REVISION=d0 check-floorplan`` and the pin comparison of
       ``pmu_top_d0``
   * - D0-2
     - With every spare flop of the partition on its gated clock, none can
       serve the request stage or the clock-gate enable. An access to a
       frozen thread is sampled on the ungated clock at edge n and the first
       gated edge is n + 1, so a register added there would miss it. At the
       top no spare flop is on ``reg_clk`` for a change on the register
       side of the handshake.
     - serious
     - Each spare flop is clocked by the tree of the registers beside it
       and balanced like any other sink. The partition's request stage,
       counts and gate enable get ungated ``clk``, the top's register port
       gets ``reg_clk`` and its spare flops join the ``reg_clk`` chain.
     - ``make REVISION=d0 check-spares`` (each spare flop's clock against
       its region), whose case with a flop on the wrong clock must fail;
       ``make REVISION=d0 scan-shift-part scan-shift-top`` through every
       chain; sign-off ``crossings`` of ``pmu_top_d0``
   * - D0-3
     - A 20 ps rule priced one wire only. A spare gate put on an existing
       net costs the wire in, the gate and the wire out, about 35 ps at
       10 um and 55 ps at 20 um with 5% OCV. The densest spares stand over
       the request stage, ``EVSEL`` and the read mux, among C0's tightest
       groups, where the partition signs off at +35.0 ps. Keeping off C0's
       worst rows named a placement that D0 does not reuse.
     - moderate
     - The distance is set by the whole insertion, priced from the kit
       (one NAND2x1 at 46.8 ps for 10 um and 69.7 ps for 20 um). The final
       layout reports the worst setup slack of each control region against
       one insertion at its distance and lists the regions that miss.
       Groups keep off D0's own rows of paths within 20 ps of failing, and
       inserting them may cost at most 5 ps of placed worst slack.
     - the region slack of ``make REVISION=d0 flat-timing`` (every region
       meets, +76.7 ps the least); placed worst slack of D0 against C0 at
       both levels, unmet (partition +46.8 against +70.1 ps, top +50.5
       against +82.8 ps)

Revision D1
-----------

The plan of revision D1, an interrupt cause register made on the routed D0
top in the metal and via layers alone, was reviewed the same way, and the
plan was corrected.

.. list-table:: Review of revision D1
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1-1
     - The patch reads nets that also drive the request bus to all eight
       partitions (``req_wdata[7:0]``, ``req_index[2]``, ``req_write``,
       ``top_pending``) and ``thread_irq``, which feeds the ``irq`` routing
       and ``FREEZE``. A new pin slows every other load of its net, so
       "every endpoint off a changed path within 1 ps" cannot hold, and a
       60 ps shift on a request-bus path would use most of the top's
       +51.3 ps.
     - serious
     - Every net of the source's buffer tree is priced before the tap is
       chosen, on D0's extraction with the candidate estimated, and the one
       that costs its other loads least is taken. Index bit 2 and the core
       reset are taken behind a spare BUFx4, and index bit 2 inverted from
       the buffered copy, not from a tap on the register's QN. No net of
       the write data trees serves the access block alone (each copy that
       the top registers load also feeds a request-bus buffer or partition
       pins), so those taps go on the net that costs least; a BUFx4 of the
       same gate group would put the same pin and wire on it. Target: no
       new failure; endpoints behind a changed or tapped net within their
       computed shift, and listed; every other endpoint within 1 ps.
     - ``make REVISION=d1 eco-report`` (every endpoint before and after,
       the tapped nets and their loads, the computed shift) and its failure
       cases: no new failure, both shift targets unmet (112 of 194 and 996
       of 6,595 endpoints over); sign-off ``slack`` of ``pmu_top_d1``
   * - D1-2
     - Mapping the difference of the changed registers' next-state cones
       rebuilds whole cones, because a fresh synthesis keeps no D0 gate or
       net name: over 150 gates against 40 spare gates near the access
       block, and a three-level OR tree of spares costs about 140 ps
       against the request region's +76.7 ps.
     - serious
     - The patch is written at pins found by query from register names
       (``eco/d1/patch.tcl``): the 0xF4 term on the address side of the
       top hit, index bit 2 = 0 on ``ENABLE``'s load enable alone, ``CAUSE``
       in place of ``ENABLE`` on its term of the read data input, and three
       gates a ``CAUSE`` bit. 40 gates and 8 flops.
     - sign-off ``equiv`` (against the D1 RTL synthesized with C0's
       settings) and ``rtl`` of ``pmu_top_d1``; the patch cell list
       (``pmu_top.used_spares.tsv`` of the D1 hand-off)
   * - D1-3
     - AO22 exists only in the 16 flop groups, and a direct mapping takes
       two a bit; taking cells from all ten ``clk`` flop groups leaves the
       configuration, request and interrupt regions with no complete group,
       so the next change there pays 70 to 90 ps an insertion instead of
       46.8 ps.
     - moderate
     - Gates from the gate groups first, with the AO22 and INV of the four
       flop groups that hold ``CAUSE`` where they sit nearer; ``CAUSE`` on
       both flops of four ``clk`` flop groups, chosen so that the regions
       stay nearest a complete group; seven complete ``clk`` groups left in
       each region, and the distance on what is left reported.
     - ``make REVISION=d1 check-spares`` (the used spares named, one
       complete group judged per region, distances reported) and its
       failure cases
