Seamark-PMU plan
================

Seamark-PMU counts, for each of the eight threads of an SMT8 core, where
every dispatch, issue and retire slot went and how often each of 64 event
codes occurred. It is built in ASAP7 at 1.0 GHz as two levels: the top,
``pmu_top``, and eight copies of one hardened partition, ``pmu_part``, one per
thread (``u_part0`` to ``u_part7``). The top samples the trace, finds the
holder of each shared structure, classifies every slot and event and fans
the result out on shared nets. Each partition accumulates its own thread's
counts in flops and folds them into SRAM counters protected by SEC-DED.
What is seen at the ports and registers is specified in the interface note;
this note gives the structure, the timing and the floorplan behind it.

Names
-----

.. list-table::
   :header-rows: 1

   * - kind
     - names
   * - levels
     - ``pmu_top``, ``pmu_part``
   * - revisions
     - A0 (base outline), B0 (height 0.94 of A0), B1 (B0 with the counter
       freeze, by ECO), C0 (B1 at 0.909 ns), D0 (C0 with spare cells), D1
       (D0 with ``IRQ_CAUSE``, metal only)
   * - clocks
     - ``clk`` 1.0 ns (C0, D0 and D1: 0.909 ns), ``reg_clk`` 4.0 ns, both
       10 ns in scan shift
   * - resets
     - ``rst_n``, ``reg_rst_n``
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``COUNTERS``, 96 (see Sizing)
   * - SRAM
     - ``fakeram7_64x28`` behind ``pmu_sram``
   * - clock gate
     - ``pmu_clock_gate`` (``ICGx1_ASAP7_75t_R``)

Pipeline
--------

A slot or event of pin cycle s moves through these registers. Each row is one
core edge.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - s
     - top
     - input stage: slots, events and the ``ENABLE`` vector at the west
       column; occupancy in the spine
   * - s + 1
     - top
     - classifier: holders, category, charged thread and counted bit per slot;
       charged thread and counted bit per event; counted-cycle bit per thread
   * - s + 2
     - partition
     - input registers
   * - s + 3
     - partition
     - increments: population counts per counter
   * - s + 4
     - partition
     - accumulator: ``acc <= (take ? 0 : acc) + inc``

The holder search and the classifier share one stage. Each holder is an
8-way maximum of 6-bit values with its index, three levels of compare and
select, and the classifier is a 7:1 select by cause, so the stage holds about
450 ps of logic against 850 ps. Keeping them together makes the slot path
one cycle shorter, which is what lets a counter read cover its own sampling
cycle within the 8-cycle budget (see "Counter access" below). The fan-out
from the classifier to the partitions gets no extra register stage for the
same reason: any stage there would push the covered pin cycle back.

The classifier's fan-out is 24 slots x 9 bits, 16 events x 10 bits and 8
counted-cycle bits, 384 bits in all, on nets shared by all eight partitions.
Each partition compares the charged thread with its tied ``thread_id``.

Partition
---------

Ports of ``pmu_part``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top's synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` is 0 in the RTL
   * - ``thread_id``
     - in
     - 3
     - tied in the top to the partition's index
   * - ``thread_enable``
     - in
     - 1
     - this thread's enable from the top's input stage
   * - ``slot_cat``, ``slot_thread``, ``slot_count``
     - in
     - 120, 72, 24
     - per slot j = 8s + lane: category (5 bits), charged thread, counted
   * - ``event_code``, ``event_thread``, ``event_count``
     - in
     - 96, 48, 16
     - per event channel: code, thread, counted
   * - ``cycle_count``
     - in
     - 8
     - counted-cycle bit per thread
   * - ``req_sel``
     - in
     - 1
     - one-cycle request to this partition
   * - ``req_write``, ``req_control``, ``req_index``, ``req_wdata``
     - in
     - 1, 1, 8, 64
     - shared request bus: write, control space, counter or register index,
       write data
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 64
     - one-cycle response, registered
   * - ``irq``
     - out
     - 1
     - OR of enabled overflow flags, registered
   * - ``init_busy``
     - out
     - 1
     - memory initialization running

Per cycle the partition registers its inputs, decodes and counts, and
accumulates:

- Slot counter 17s + c gets the number of lanes of stage s whose slot is
  counted, charged to this thread and in category c (0 to 8, 4 bits).
- Counter 51 gets this thread's counted-cycle bit.
- Event counter i gets the number of channels that are counted, charged to
  this thread and carry the code of ``EVSEL`` byte i, if its enable is set
  (0 to 16, 5 bits). ``EVSEL`` is read at the increment register.
- The accumulators are 12 bits. The longest interval between two takes of
  one counter is 110 cycles: 96 for the fold round of a 48-word bank plus 2
  for each of at most 7 accesses that can fall inside it, since accesses are
  at least 16 cycles apart. After a reset the 64-cycle initialization comes
  on top, 174 cycles, and 16 x 174 = 2,784 fits in 12 bits. At 128 counters
  the same sums give 148, 212 and 3,392.

Fold banks
~~~~~~~~~~

Counters are folded into banks of at most 64 words: ceil(``COUNTERS`` / 64)
banks with the counters spread evenly, two banks of 48 in this build.
Counter i lies in bank i / 48 at word i mod 48. A bank is one single-port memory of 56-bit words, two
``fakeram7_64x28`` side by side (bits 27:0 and 55:28), with the count in bits
47:0, the check bits in 54:48 and bit 55 written 0. A phase bit, common to
both banks, alternates from reset: read edges are even, write edges odd.

An operation read at edge R moves through these stages:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - R
     - SRAM read (address, ``ce_in``)
   * - R + 1
     - raw word registered
   * - R + 2
     - corrected word registered; first level of the accumulator mux
       registered at the take edge, R + 1 or R + 2
   * - R + 3
     - sum registered: base + taken accumulator, carry sets the overflow flag
       (a write's too, since the accumulator holds counts up to its E0); for
       a read this is the response
   * - R + 4
     - encoded word registered
   * - R + 5
     - SRAM write

The accumulator reaches the add through a two-level 64:1 mux: eight 8:1
selects by index bits 2:0, registered at the take edge, then an 8:1 select by
index bits 5:3 ahead of the adder. A fold takes at R + 2. The take edge
clears the accumulator: ``acc <= 0 + inc``.

Forwarding. The word read at R misses the writes of the operations read at
R - 2 and R - 4, which land at R + 3 and R + 1. The sum register and one
older copy of it hold exactly those two results, with their indices, while
the operation at R adds. The base is the newer matching result, else the
older matching one, else the corrected word. A write's result is its data.
Only an operation whose base is the corrected word reports the decoder's
error flags: with a forwarded base its own read was stale, and the operation
that it forwards from has reported that word's errors.
A forwarded result that carried an ``ECC_INJECT`` mask carries the mask along:
the next operation that takes it sets the ECC status by the mask's weight and,
for two or more bits, uses the count bits inverted as stored. Without this a
fold that follows the injected write within four cycles would overwrite the
injected word with clean data and the injection would be lost.

A round-robin pointer per bank walks the words, one fold every two cycles,
and stands still in a slot that a software access takes.

Counter access
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - step
   * - E0
     - top
     - request register loads (the sampled request)
   * - E1
     - partition
     - request input registers (ungated clock)
   * - E2
     - partition
     - request stage: bank and word decoded; control registers written or
       read here
   * - R = E3 or E4
     - partition
     - the bank's next read edge
   * - T = E5
     - partition
     - take edge, in both phases (R + 2 or R + 1)
   * - R + 3 = E6 or E7
     - partition
     - sum register, ``rsp_valid``
   * - E7 or E8
     - top
     - read register

The taken value holds the counts of pin cycles up to T - 5 = E0, which is
the covered cycle. A write takes and drops the accumulator at T, so counts of
pin cycles after E0 add to the written value. In the phase where R = E4 the
first mux level loads at R + 1 and holds at R + 2; the previous operation's
sum loads at R + 1 from the value loaded at R, so nothing is overwritten.
The latency, 7 or 8 cycles, is bounded by an assertion in the top.

Control registers of the partition (``OVF``, ``IRQEN``, ``ECC_STATUS``,
``ECC_INJECT``, ``EVSEL``) are written at E2 and answered at E2
(``rsp_valid`` at E2), so the top loads the read register at E3.

An ``OVF`` write of 1 clears a flag unless a carry sets it on the same edge.
``ECC_INJECT`` armed for bank b inverts the mask bits of the encoded word of
the next software counter write in bank b, then clears bit 63.

Initialization
~~~~~~~~~~~~~~

After reset each bank writes zero (whose check bits are zero) to words 0 to
63, one a cycle, then starts folding at the next read edge. ``init_busy`` is
high from reset until then. Accumulators count from reset. The top holds
every access until no partition is busy.

SEC-DED
~~~~~~~

A Hsiao code: data bit i < 35 has the i-th 7-bit value of weight 3 (in
increasing order) as its column, data bit i >= 35 the (i - 35)-th value of
weight 5. Check bit j is the XOR of the data bits whose column has bit j set.
A syndrome equal to a data column flips that bit; a syndrome of weight one is
a check-bit error; both set the corrected flag. Any other non-zero syndrome
sets the uncorrectable flag and leaves the data as read.

Clock gate
~~~~~~~~~~

``pmu_clock_gate`` sits at the root of the partition's clock, with its test
enable on ``scan_en``. Its enable is the OR of:

- ``thread_enable``, registered on the ungated clock, so that the gate opens
  one edge before the first counted slot arrives;
- a drain count on the ungated clock, reloaded while that register is high
  to the longest take interval plus the fold pipeline and the flag register
  (110 + 8 cycles in this build), so that after a disable every accumulator
  is folded once, even with accesses in between, and a wrap caught in the
  last counts sets its flag;
- an access count on the ungated clock, loaded to 10 when a request arrives,
  so that the clock runs until the response and the write-back are done,
  even if the top has stopped waiting;
- the registered reset and the initialization.

The input registers for ``thread_enable``, ``req_sel`` and the request bus,
and for ``rst_n``, are on the ungated clock.

Top
---

- Input stage at the west column, occupancy registers in the spine.
- Classifier: holders from unmasked occupancy, categories, charged threads
  and counted bits, one stage.
- Register port: ``reg_clk`` input registers and output registers
  (``reg_ack``, ``reg_rdata``); a request level and a done level cross through
  two-flop synchronizers; address, write strobe and data cross as held
  values, qualified by the synchronized request. They load while no request
  is up and hold while it is, a reset included, since the core side may
  still start the access at the first two ``clk`` edges after a reset
  falls.
- Core-side access control: loads the request register at E0 once the
  synchronized request is seen, no access is in flight and no partition is
  initializing; sends ``req_sel`` to one partition; masks each ``rsp_valid``
  and ``rsp_data`` with its own select register, ORs them column by column
  and loads the read register once. After a register reset it finishes an
  access already sent and drops its result. The synchronized register reset
  reaches the access start and the drop through one more register, so that
  every register loaded at E0 sees it change at the same edge.
- ``ENABLE``, ``IRQ_ROUTE`` and ``STATUS``; ``irq`` output registers.
- Reset synchronizers for each reset in each domain (four), bypassed by
  ``test_mode``. Core-domain flops use the synchronized core reset ORed with
  the synchronized register reset only where the handshake needs it.

Resets and clocks
-----------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each domain; every other flop with a reset has a synchronous
one, because ASAP7 scan flops have no asynchronous reset. A synchronizer
output falls with no relation to its clock, so where it reaches the data or
load enable of flops that it does not reset it goes through one more flop
first (the partitions' reset register and the access unit's register reset).
The minimum reset length is 3 ``reg_clk`` periods and 8 ``clk`` periods (12
ns): the core reset needs one edge for the partitions' reset register, one for
the gate latch and two gated edges, the register reset one edge for its
register and one for the drop of an access in flight, and a ``reg_clk`` edge
clears the other side of the handshake.

Scan
----

Full scan. After the floorplan every flop with a synchronous reset is
swapped for ``SDFHx1_ASAP7_75t_L``, and chains are stitched by location
after global placement: 4 per partition, 3 on ``clk`` and 1 on ``reg_clk`` at
the top. The reset synchronizers keep their asynchronous flops and are
bypassed by ``test_mode``.

Sizing
------

The planned size is the measured one. The first estimate, about 20,000
cells a partition and 170,000 placed cells in all, counted the event
matching short. Each programmable counter compares its code with all sixteen
channels and adds up the matches, and with its accumulator and its share of
the fold bank that comes to about 260 cells, about 180 of them in the match.
The 32 programmable counters between ``COUNTERS`` = 128 and 96 took 8,336
synthesized cells. ``COUNTERS`` is 96, the lowest value that the plan
accepts, which leaves 44 programmable counters beside the 52 fixed ones.

.. list-table::
   :header-rows: 1

   * - ``COUNTERS``
     - synthesized cells
     - placed cells (no taps)
     - flops
   * - 128
     - 29,164
     - 31,918
     - 4,301
   * - 96
     - 20,828
     - 22,673
     - 3,424

The A0 layouts at 96 (cells without taps and fill):

.. list-table::
   :header-rows: 1

   * - level
     - placed before the clock tree
     - in the final layout
   * - partition
     - 22,670
     - 25,428
   * - top alone
     - 12,909
     - 20,616
   * - whole design
     - 194,269 and 32 SRAMs
     - 224,040 and 32 SRAMs

The final figures hold the clock trees and the port and hold buffers.
Nothing was added or removed to move these numbers.

B1 adds to the routed B0 top what the counter freeze needs, counted from its
logic before the layout:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - ``FRZ`` and ``FRZ_ON_IRQ`` flops
     - 16
   * - next-state logic, a gate and an inverter for each flop
     - 32
   * - 0xF3 write and read selects
     - 6
   * - 16 more bits on the top-register side of the read mux
     - 16
   * - AND of ``ENABLE`` and ``~FRZ`` on the enable output, one a thread
     - 8
   * - initialized bit held to index 2, new clock leaf buffer
     - 2
   * - estimate
     - 80

The ECO may add at most twice the estimate (160 cells, a goal of the B1
sign-off). The hold buffers that the new scan hops need come on top of the
logic; the figure that the ECO reached is in the B1 run record.

Partition port budgets
----------------------

Every partition input is registered at the partition's input registers, and
every output comes from a register. The top's classifier and request
registers sit in the spine, at most about 230 um of wire and buffers from the
farthest partition pin. The partition's inputs get 550 ps of the 1,000 ps
cycle from the mean clock arrival, which leaves about 420 ps after the
uncertainty and derates for the pin-to-register path inside the partition.
Its outputs (``rsp_valid``, ``rsp_data``, ``irq``, ``init_busy``) get 500 ps,
which leaves the top the rest of the cycle for the masked column OR and the
hop to its read register. These budgets are held in the partition's own
sign-off configuration and its SDC.

Floorplan
---------

- Partition: 22,669 placed cells (3,339 um2) and four macros of 87.8 um2,
  3,690 um2 in all, at 45% give a core of 99.8 x 82.6 um and an outline of
  100.872 x 83.700 um. Pins on the edge that faces the spine, on M5 and M3.
  The four macros against the far edge, bank 0 under the slot counters and
  bank 1 under the event counters, pin edges facing the logic.
- Top: a west column of about 20 um for the slot and event pins and the input
  stage; a 28 um spine between the rows for the occupancy registers, the
  classifier, the fan-out, the register port and the gather; rows of four
  partitions, the south row R0 and the north row MX, with channels of 5.8 um
  that hold no cells. Die 445.3 x 197.6 um.
- Occupancy pins on the south edge under the two west columns, register port
  and ``irq`` pins on the north edge above the middle of the spine, slot and
  event pins on the west edge below 0.94 of the die height.

Floorplan numbers
-----------------

The sizes follow from the placed partition at ``COUNTERS`` = 96 and from the
B0 outline, which keeps the A0 width and cuts the height to 0.94. B0 keeps
the spine and the margins, so its partitions are shorter, and they get wider
at the same placed area. At exactly 48% the B0 core would be 1,859 sites
wide (``make b0-outline`` derives it); the B0 partition takes 1,870 sites, so
that its own repairs do not lift it over 48%, and the channels take up the
difference. The A0 die width was set so that four 48% partitions and three
channels of at least 5 um fit between the west column and the east margin.
Columns stand on a 0.432 um grid, which puts the partitions' M3 and M5 pins
on the top's tracks.

.. list-table::
   :header-rows: 1

   * - quantity
     - A0
     - B0
     - from
   * - partition placed area
     - 3,690 um2
     - 3,693 um2
     - cells and macros of the placed partition
   * - partition
     - 100.872 x 83.700 um
     - 102.060 x 77.760 um
     - A0 at 45% (44.8% placed); B0 284 rows and 1,870 sites (47.7% placed);
       0.54 um around the core
   * - spine
     - 28.08 um
     - 28.08 um
     - wires across its middle
   * - channels
     - 5.83 um
     - 4.21 um
     - at most 10 um
   * - die
     - 445.284 x 197.640 um
     - 445.284 x 185.760 um
     - B0 at 94.0% of the A0 height

In B0 the columns stand at x = 21.168, 127.440, 233.712 and 339.984 um, the
south row at y = 1.08 um and the north row at y = 106.92 um. B0 takes every
pin from the A0 floorplan (the partition's moved 0.576 um east to stay
centred), its chains from the A0 chain lists, and its occupancy registers
keep to the spine over the first column, because its repairs may not
rebuild the holder search's logic as the A0 repairs did (run record
``runs/top-b0.rst``).

In A0 the partitions are placed at x = 21.168, 127.872, 234.576 and 341.280 um,
the south row at y = 1.08 um (R0) and the north row at y = 112.86 um (MX).
Outside the partitions and their halos the placed top's cells and taps take
1,598 um2 of 17,474 um2 (9.1%).

The spine width is set by the wires that cross it. A global route of the
placed top carries about 870 nets across the middle of the spine, on M2, M4
and M6. At 24 um these take 75% of the M4 tracks and 73% of the M6 tracks
between the straps, 3.5% of the die is above what detailed routing can fill,
and the worst slack after global routing is -0.4 ps. At 28 um the shares are
69% and 62%, 2.5% of the die is above, and the worst slack is +53.5 ps.

Each occupancy pin reaches its register at the south side of the spine on M7
over the south row, about 85 um. The pins are kept under the two west columns
because the holder search and the classifier share a stage and the classifier
sits by the slot input stage at the west end. With the pins under the whole
south row the holder results of the east structures arrive 63 ps late after
placement. Under the two west columns the stage has 63 ps to spare.

Power
-----

Partition: M1 and M2 rails, M5 and M6 straps, supply pins on M6. Top: rails
and M5/M6 straps in its own area, M7 straps over the die joining the
partitions. Each SRAM counts 0.5 mW. The 3% static drop is split 1.5% to the
partition and 1.5% to the top.

Timing budgets
--------------

1.0 ns at SS 0.63 V 100 C, 30 ps setup uncertainty and 5% OCV leave about
0.85 ns of logic and wire a stage. The stages that the RTL has to meet as
written: SRAM clock-to-output (218 ps, 240 with the 10% derate on a
typical-only view) into the raw register; SEC-DED correction; the 48-bit add
with the second mux level; the classifier; the fan-out across up to 400 um;
the response hop from the partition's sum register through the masked
column OR to the top's read register.

Revision C0
-----------

C0 is the B1 block, counter freeze included, built again at both levels
(``pmu_part_c0``, ``pmu_top_c0``) for a 1.1 GHz core clock, 0.909 ns at SS
0.63 V 100 C, in the B0 outline with B1's pins. ``reg_clk`` stays at
4.0 ns. Ports, registers, latencies, pipeline and throughput are those of
B1, cycle for cycle. The top's port budgets (slot 450, event 500 and
occupancy 550 ps in, ``irq`` 500 ps out, 1.6 ns on the register port) keep
their absolute values, because they are the neighbours' wires and flops,
which do not get faster with our clock. SLVT cells may be used, at most 25%
of the cells of each level. Both levels are synthesized again from the
patched B1 RTL with the SLVT views read by the flow, and the holder search
may be restructured, since C0 does not keep the A0 logic.

The measures below come from the B0 layouts timed at 0.909 ns with the
sign-off SDC and extraction, where every path between registers of one
clock loses 91 ps. There the B0 partition kept +0.3 ps and the B0 top
missed by 88.8 ps, without SLVT. In the B0 top the masked column OR into
the read register lay 212 um off the straight route, and the classifier had
30 cells of holder search and select, 182 um of transport and 60 ps of skew
from launch to capture. The occupancy inputs took 241 um of route for 90 um,
because no buffer can sit over ``u_part0``, into an early capture clock. The
fan-out to ``u_part3`` and ``u_part7`` ran 411 um through 17 buffers, and
the request registers failed too.

Partition port budgets in C0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port group gets a budget between what the placed top needs at the
partition pins and what the partition needs inside, and the two shares add
up to the 909 ps period. Both count from the mean clock arrival at their
own registers. The top's figures come from the C0 trial placement, with
ideal clocks and the partition's placed views, and the partition's from its
clock tree stage at the first budgets, so its clock insertion (180.7 ps in
its view) is in neither share. For an input the top's share is the latest
arrival at the pin, and the partition's need is the period less the first
budget and its worst slack from the group. For an output the top's share is
the period less the latest departure that the top allows at the pin, and
the partition's need is the time from its mean clock arrival to the pin.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - top's share (ps)
     - partition's need (ps)
     - budget (ps)
     - margin, top (ps)
     - margin, partition (ps)
   * - fan-out
     - ``slot_*``, ``event_*``, ``cycle_count*``
     - 608.3 at ``event_*`` (``slot_*`` 589.7, ``cycle_count`` 436.7)
     - 149.0
     - 680
     - 71.7
     - 80.0
   * - control
     - ``rst_n``, ``thread_*``
     - 676.1 at ``rst_n`` (``thread_enable`` 504.7)
     - 189.4
     - 700
     - 23.9
     - 19.6
   * - request
     - ``req_*``
     - 395.6
     - 322.0
     - 500
     - 104.4
     - 87.0
   * - outputs
     - ``rsp_valid``, ``rsp_data``, ``irq``
     - 575.0 at ``rsp_valid`` (``rsp_data`` 561.1, ``irq`` 376.4)
     - 304.1 at ``rsp_data`` (``rsp_valid`` 162.1, ``irq`` 157.9)
     - 580
     - 5.0
     - 24.9
   * - initialization
     - ``init_busy``
     - 616.3
     - 256.8
     - 630
     - 13.7
     - 22.2

Every minimum delay is 0, as the specification's limits hold it, and the
scan ports take the request and output budgets, all held in the partition's
sign-off configuration and SDC. Each level's own check takes the 30 ps setup
uncertainty off its share, so the margins above are before it on either
side. Flat timing of the C0 top with its eight partitions is the check that
the two shares agree. The top's tree clocks the partitions' clock pins
ahead of its own registers by about the partition's insertion.

At a minimum input delay of 0, hold at FF needs about 34 ps from pin to
input register, because the reference register is clocked early and the
capture register late by the derates, with 8 ps of uncertainty and 7 ps of
hold time on top. The fan-out budget leaves the partition room for the
three hold buffers that this puts on each fan-out input. The placed top
needs its responses early and delivers ``rst_n`` late, which sets the
output and control budgets. ``init_busy`` has a budget of its own because
the top needs it earliest, to start an access. The derivation from the
first budgets is in runs/c0-budgets.rst.

Partition area and SLVT
~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps the B0 core of 100.98 x 76.68 um and may fill 48% of it
before the clock tree. To gain speed it takes SLVT before upsizing and
duplicates nothing, and it widens into the 4.21 um channels only if it
passes 48%. With the budgets above it places at 47.6% (50.2% after the
tree), so the outline stays as in B0.

The flow chooses SLVT by slack. Synthesis prices an SLVT cell 4% larger
than its LVT twin, and the placement's repairs swap a cell's threshold
where its paths are short of slack. From the clock tree on, the top's
repairs may add only LVT buffers and inverters, because with SLVT allowed
the rebuffers and slew buffers of long wires took the top from 6.2% SLVT
placed to 24.4% final (run c0-top-2), next to the 25% limit, for little
time per cell.

Top floorplan and placement in C0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps the B0 floorplan and B1's pins. Three groups are placed by
rule:

- The 64 bits of the read register stand in the eight middle rows of the
  spine under the register port's pins, from x = 186.2 to 256.1 um.
- The combinational cells between the partitions' response pins
  (``rsp_data``, ``rsp_valid``, ``init_busy``) and the read and request
  registers are placed on the straight lines between their pins after the
  timing-driven placement and before any repair. Each cell goes to the mean
  place of the pins on its nets of at most eight loads, so that a select or
  start net does not pull it, and legalization follows.
- The occupancy registers keep to a band of the spine's south rows over the
  whole width, each above its own pin. Their nets run straight north on M7,
  about 80 um over the south partitions, which stop at M6, and no buffer
  stands in a channel.

The occupancy registers and the gates ahead of them stand above their pins,
and each pin's net is kept from the repairs, so that no buffer is
legalized into the west column or a channel. From the clock tree on the net
ends at the port's buffer, placed above the pin in the spine. Without this
rule the nets of the pins under ``u_part0`` were buffered through the west
column, and the occupancy group placed 122 ps worse (runs c0-top-1 and
c0-top-2).

The holder search and the classifier get no placement region, since the
repairs may rebuild the holder search in C0 and the classifier group meets
without one.

The occupancy registers are clocked with the other port registers, not at
the early edge of the 30 ps window, because the classifier group that the
early edge would serve meets without it, and the early edge would take its
time from the occupancy inputs. No hold buffers stand beside them.

Escalation
~~~~~~~~~~

When a C0 top places with less than +50 ps of slack, we escalate, because
the B0 top lost 43.6 ps between placement and extraction (+48.7 to +5.1 ps,
b0-top-3). The first measure is to mirror the east-half partitions, the
second an RTL change that keeps every port cycle, as a patch that make
applies to a copy. Duplicated classifier output registers are not a measure,
since they only move the long wire ahead of them. The C0 top places at
+82.8 ps, so no escalation is taken, and no RTL changes for timing.

Power and bench in C0
~~~~~~~~~~~~~~~~~~~~~

The 3% static drop of each rail is split 1.0% to the partition and 2.0% to
the top, where A0 and B0 gave 1.5% to each. At SS 100 C an SLVT cell leaks
about six times as much as its LVT twin, and with about 5% of the cells
SLVT that adds little.

The bench runs ``reg_clk`` at its own period at any core period from 0.8 to
1.0 ns, and the C0 sign-off runs the B1 bench at 0.909 ns at both levels.

Revision D0
-----------

D0 is C0 laid out again at both levels (``pmu_part_d0``, ``pmu_top_d0``)
with spare cells designed into the base layers. The RTL, clocks,
constraints, port budgets and top pins are those of C0. C0 is the
revision that tapes out, and after tapeout a functional change would need
new base layers. With spares in place, a later change can be made in the
metal and via layers alone.

Spare groups
~~~~~~~~~~~~

Spares stand in groups of two kinds, each with one tie cell that holds every
input of the group. The mix of each kind is taken from the cell histogram of
its level:

- Gate group: two each of INVx1, NAND2x1 and NOR2x1 as universal gates, the
  two most-used complex gates of the level (AO32x1 and AO221x1 in the
  partition, AO32x1 and AO33x2 at the top), XOR2x2, AND2x2, OR2x2, a BUFx4
  to drive a longer new net, and a TIELOx1.
- Flop group: two SDFHx1, INVx1, NAND2x1, NOR2x1, AO22x1 (a 2:1 mux with
  the inverter) and a TIELOx1.

The areas come from the cell LEF (``python3 scripts/spare_cost.py``). They
are the same at both levels, because AO33x2 and AO221x1 have the same
width.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - row length
     - area
   * - gate
     - 13
     - 4.374 um
     - 1.181 um2
   * - flop
     - 7
     - 4.158 um
     - 1.123 um2

Spare gates are ``dont_touch``, with their inputs on the group's tie net and
their outputs open. No repair sizes, moves or removes them, and no timing
path runs through them.

Spare flops are not ``dont_touch``, because that would keep the clock tree
builder from taking them as sinks. Each is stitched into the scan chain of
the flops beside it, has its D on the tie net, and is an ordinary balanced
sink of the tree that clocks the registers beside it. In the partition the
request stage, the access and drain counts and the clock-gate enable take
the ungated ``clk``, since they must capture while the gate is shut. An
access to a frozen thread is sampled on ``clk`` at edge n, and the first
gated edge is n + 1, so a register added there on the gated clock would
miss it.

The control regions are given per level with the registers that define
them:

.. list-table::
   :header-rows: 1

   * - level
     - region
     - clock of its spare flops
     - registers
   * - partition
     - request
     - ``clk``
     - request stage (``request_q``, ``write_q``, ``wdata_q``,
       ``index_q``, ``thread_q``, ``control_q``), access and drain counts
   * - partition
     - gate_enable
     - ``clk``
     - ``enable_q`` and the registered reset ``rst_q``, which with the
       counts form the clock gate's enable
   * - partition
     - status
     - gated clock
     - overflow, interrupt enable and ECC status registers
   * - partition
     - evsel
     - gated clock
     - ``EVSEL`` registers
   * - top
     - configuration
     - ``clk``
     - the access unit's ``ENABLE``, ``IRQ_ROUTE`` and ``FREEZE``
   * - top
     - request
     - ``clk``
     - the access unit's request decode, read mux and request
       synchronizer
   * - top
     - interrupt
     - ``clk``
     - interrupt routing
   * - top
     - register_port
     - ``reg_clk``
     - the register port, spare flops in the ``reg_clk`` chain

Insertion cost
~~~~~~~~~~~~~~

A metal-only change can add no buffer. Its commonest form puts a spare gate
on an existing net, which costs the wire from the existing driver to the
spare, the spare gate itself and the wire from the spare to its load. We
price one insertion at distance L (the spare L um from the driver, the load
L um from the spare) from the kit at SS:

- Wire: the mean of M2, M3 and M4 in the kit's RC settings, 0.0343 kOhm/um
  and 0.176 fF/um.
- Existing driver: NAND2x1 at 40 ps input slew. Its delay grows by
  7.2 ps/fF rising and 5.9 ps/fF falling, 1.27 and 1.04 ps per um of wire.
- Load pin: 0.548 fF, the mean input pin of the spare gates.
- Spare: the worst arc of its worst pin for the edge that the driver sends,
  at the slew that the driver gives it, into wire L and the load pin.
- Both wires as Elmore delays, and 5% OCV on the sum. The old direct wire
  from driver to load is taken as short and not subtracted.

.. list-table::
   :header-rows: 1

   * - L
     - NAND2x1 spare
     - slowest partition spare
     - slowest top spare
   * - 0 um
     - 23.4 ps
     - 46.6 ps (XOR2x2)
     - 51.8 ps (AO33x2)
   * - 10 um
     - 46.8 ps
     - 68.0 ps (AO221x1)
     - 72.3 ps (AO33x2)
   * - 20 um
     - 69.7 ps
     - 94.0 ps (AO221x1)
     - 91.0 ps (AO33x2)

These are well above the rough figures of the first plan (about 35 ps at
10 um and 55 ps at 20 um). An insertion at no distance at all already costs
half of one at 10 um, and each um adds about 2.3 ps. At 20 ps of driver
input slew
the NAND2x1 figures drop to 41.9 and 64.3 ps, at 80 ps they rise to 54.2
and 79.3 ps.

Gate groups stand within 20 um of every cell of a level, where one NAND2x1
insertion costs 69.7 ps. Halving that distance would save 23 ps and take
four times the groups (80 in the partition, 94.5 um2, three times the room
left under 48%). Flop groups stand within 10 um of every register of a
control region, where a change is most likely and C0's tightest groups
run. There one NAND2x1 insertion costs 46.8 ps, and this is the figure that
each region's slack is compared with.

Placement
~~~~~~~~~

The groups are created after the timing-driven global placement and before
the repairs and detailed placement. A group's cells go on free sites next
to each other around its point, clear of fixed cells, macros and
blockages, and stay there (``FIRM``) while the placed cells under them are
legalized away. Gates and ties are ``dont_touch``, and every stage checks
that each group still holds its mix.

- Partition gate groups stand on a 5 x 4 grid over the core. On the
  102.06 x 76.68 um D0 core the pitch is 20.41 x 19.17 um, so no point of
  the core is more than 19.8 um from a grid point.
- Top gate groups are set by a greedy cover of a 1.5 um lattice on every
  row, planned 2.5 um inside the rule, because the repairs add some 5,000
  buffers at the top, and a cover of the placed cells alone left some of
  them 29.5 um from a group (run d0-top-1).
- Flop groups are set by a greedy cover of the registers of the regions of
  each clock, planned 2.5 um inside the 10 um, so that a register that
  legalization moves stays within the rule. A flop group serves every
  region of its clock.
- A group in a placement region of C0's top rules joins the region.
- A group whose point falls in the rows of a path within 20 ps of failing
  in D0's own placement moves to the nearest point on a 0.54 um lattice that
  still keeps the rule.

Inserting the groups may cost at most 5 ps of placed worst slack at each
level, measured as D0's placed slack against C0's at the same stage. The
placed D0 partition must therefore reach +65.1 ps (C0 +70.1 ps) and the
placed D0 top +77.8 ps (C0 +82.8 ps).

Area
~~~~

C0 places 3,333.9 um2 of cells and 351.1 um2 of SRAM in the partition's
100.98 x 76.68 um core, 47.6%, which leaves 31.7 um2 under 48%. The 20 gate
groups take 23.6 um2 of it and the flop groups that the rule needs another
24.7 um2, so C0's outline placed at 48.2% (run d0-part-0). The plan allows
an outline of its own in that case, wider by what is needed and taken from
the 4.21 um channels: the D0 partition is 20 sites (1.08 um, about 83 um2
of core) wider, 103.14 x 77.76 um, and places at 47.7%. The top's die and
every top pin stay as in C0, and its channels narrow to 2.70 um. Groups
are never thinned below the distance rule to stay under 48%.

Timing and power
~~~~~~~~~~~~~~~~

We expect the spare flops to add about 1% of the sinks of each tree. Spare
gates leak and draw nothing else, since their inputs are tied and their
outputs open. The final D0 layout reports the worst SS setup slack of the
endpoints of each control region against one insertion at that region's
distance, and a region whose slack is below it is listed in the run record.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later change on a D0 layout keeps the base layers frozen:

- No cell is added, moved, resized or removed, fill cells included, and no
  buffer is added.
- It may connect pins of spare gates and spare flops, and cut and add wires
  and vias on M1 to M6 in the partition and M1 to M7 at the top.
- A spare flop stays in its scan chain and its clock domain. Only its D and
  its output are connected (SDFHx1 has the inverted output QN only).

Checks
~~~~~~

The spare check (``make REVISION=d0 check-spares``) runs on each final DEF.
It checks that every group is complete, that every spare gate has its inputs
tied and its output open, that every spare flop has D tied and stands in a
chain on its region's clock, the distance of every region, and the spare
area in the placed utilization. Its cases (``make REVISION=d0
test-check-spares``) must fail on a group cell removed, a spare gate output
connected and a spare flop on the wrong clock. The floorplan check, the pin
comparison of the D0 top, the scan shift through every chain and the
sign-off of both levels run as in C0.

D0 figures
~~~~~~~~~~

From the final layouts of release 1.5 (``spares.tsv`` of each level and
``make REVISION=d0 check-spares``):

.. list-table::
   :header-rows: 1

   * - level
     - gate groups
     - flop groups
     - spare cells
     - spare area
     - placed utilization
     - placed worst slack (C0, D0)
   * - partition
     - 20
     - 22 (4 on ``clk``, 18 on the gated clock)
     - 414, 44 of them flops
     - 48.32 um2, 0.62% of the core
     - 47.7%
     - +70.1 ps, +46.8 ps
   * - top
     - 69
     - 18 (11 on ``clk``, 7 on ``reg_clk``)
     - 1,023, 36 of them flops
     - 101.70 um2, 0.12% of the core
     - 
     - +82.8 ps, +50.5 ps

The worst distances in the final layouts are 19.65 um (partition) and
17.76 um (top) to a gate group, and 8.12 um (partition) and 7.64 um (top)
to a flop group of the right clock. D0's placed worst slack is 23.3 ps
(partition) and 32.3 ps (top) below C0's, so the 5 ps target is missed,
but the two placements differ beyond the spares: at the insertion itself
the partition keeps +53.2 ps. Flat over the whole block at SS, every
control region meets the cost of one insertion (46.8 ps), the top's request
region by the least, +76.7 ps (``make REVISION=d0 flat-timing``).

Revision D1
-----------

D1 (``pmu_top_d1``) adds the top register ``IRQ_CAUSE`` at offset 0xF4 as a
metal-only change of the routed D0 top, made with D0's spares. The eight D0
partitions, every cell of the D0 top, its fill, taps, clock tree, pins and
the masks from V6 up stay as they are. The register and its edges are in
the interface note ("Interrupt cause").

Function and cones
~~~~~~~~~~~~~~~~~~

The RTL change (``eco/d1/pmu_access.patch`` on B1's access unit) touches
four cones of the D0 netlist, and the patch is written at named pins of
each rather than by remapping the cones:

- Top hit. The address compare in ``top_pending``'s D cone takes address
  bit 2 inverted, straight from its register's QN, as the "address bit 2 =
  0" input of an AND5. That input gets ``~(a2 & (a1 | a0))`` instead, so
  0xF4 hits and 0xF5 to 0xF7 still miss. Two NAND2, one of the two QNs of
  bits 1 and 0 and one of ``a2`` (from the inverter on its QN) and that,
  off ``start``.
- ``ENABLE``'s load enable. The AND3 of index bits 1:0 = 00 and the pending
  write that every ``ENABLE`` bit's AO32 loads from gets ``~index[2]``
  ANDed on its index-0 input. One AND2.
- Read data. On each of ``read_data[7:0]``, the pin where ``ENABLE`` enters
  the top-register term is moved to a select of ``ENABLE`` (index bit 2 =
  0) or ``CAUSE`` (index bit 2 = 1): an AO33 with its paired inputs tied,
  or an AO22. No term that carries ``rsp_data`` is touched.
- ``CAUSE``. Per bit, ``next = reset & (irq | cause & ~clear)`` in one
  AO32, ``cause`` in true polarity from an inverter of the flop's QN, and
  ``~clear`` from a NAND2 of the write of 0xF4 and the write data bit.
  The write of 0xF4 is one AND2 of the pending top write and index bit 2,
  since 0xF4 is the only top offset with index bit 2 set.

Index bit 2 comes to the patch behind a BUFx4 on the buffered branch of
``req_index[2]``, and inverted from a spare INV and a second BUFx4 behind
it. The core reset for the 16 AO32 inputs comes from a BUFx4 on a branch of
the reset tree in the access block. Sign-off ``equiv`` proves the result
against the D1 RTL synthesized with C0's settings (6,455 cells), and ``rtl``
against the patched RTL.

Spares
~~~~~~

The patch takes 48 spares: 8 SDFHx1 and 40 gates. ``CAUSE`` takes both
flops of four ``clk`` flop groups. Of the 210 ways to choose four of the
ten, the stage takes the one that leaves the configuration, request and
interrupt registers nearest a complete group (``spare_f01``, ``f04``,
``f08``, ``f09``), then the one nearest the read data registers. Each bit
goes to the flop that keeps the distances to its read data register and
its partition's interrupt least.

The read selects hang on ``ENABLE``'s wires, which RVT INVx1s drive and
which also feed the input stage, so they are placed first, pair by pair,
nearest first: five AO33 of gate groups and three AO22 of the ``CAUSE`` flop
groups, whose farthest loads lie 4.2 to 33.0 um away. Each bit's
NAND2 and AO32 come from the nearest gate group that still holds both.
Its inverter is the INV of the flop's own group where that is free, so
that the chain's QN wire stays short, and the gate group's INV otherwise.

Some spares' pins could not all be reached on M2 past the held wires: the
router ended with 3 to 14 violations at them in every pin order. The patch
leaves out the gate groups ``spare_g40`` and ``spare_g41`` on the row at
y = 101.5 um for every cell, and the AO22s of ``spare_f02`` and
``spare_f04`` and the INV of ``spare_f04``.

The full list, with each cell's position, function and the distance to its
farthest load, is ``pmu_top.used_spares.tsv`` of the hand-off. The farthest loads lie up to 81.6 um
from a cell (``CAUSE[7]``'s inverter in ``spare_g42``), where a bit's flop
and gate groups stand at opposite ends of the access block. In the ECO
report (each patch cell's worst inputs on the top's own extraction), the
least setup slack at a patch cell is +43.9 ps at SS (index bit 2 and
``ENABLE``'s load enable, on the request register's paths) and the least
hold slack +17.6 ps at FF (``CAUSE[0]``'s flop).

Taps
~~~~

Every existing net that the patch reads is tapped on one net of its
source's buffer tree, and index bit 2 and the core reset behind a BUFx4.
For each candidate net of the tree, the stage connects the new pins, times
the setup
slack at SS at every other load of the net, and disconnects them again.
The timing uses D0's own extraction for every net but the candidate, which
the layout tool estimates afresh from the placement once its pins change.
The candidate with the least loss at its other loads is taken, then the
nearest. The loss that this computes is the shift that the report compares
with the routed result. Nets that D0 routes on V6 or above are left out,
since a changed net is routed again on M2 to M6 alone. The write data taps
cost the other loads of their nets 3.0 to 12.9 ps (computed), and the fixed
taps on ``ENABLE``'s wires up to 104.8 ps.

Routing
~~~~~~~

Only the 93 changed nets are routed: 40 new nets and 53 whose pins the patch
changes (the taps, the moved read pins, the spare flops' QNs and the tie
nets that lose loads). In a scratch session read from the patched DEF,
every other signal net becomes a special net whose wires are special shapes,
so the router keeps clear of them and cannot move them. The changed nets are
routed on M2 to M6, and their wires are spliced into the patched DEF
(``eco/d1/splice.py``). Sign-off extraction counts coupling as grounded
capacitance, so new wires slow their neighbours without touching them: the
new nets keep five times the layers' spacing. Where a route ends with
violations at a patch cell, that cell takes the next order of its like pins
(inputs of one AND term, or whole terms of equal size) and the changed nets
are routed again.

Timing and hold repair
~~~~~~~~~~~~~~~~~~~~~~

Metal alone could repair with other spares (BUFx4, inverter pairs), other
routes or layers. None was needed: sign-off timing of D1 gives setup
+51.3 ps at SS and hold +11.1 ps at FF, as D0's.

What D1 leaves
~~~~~~~~~~~~~~

975 spares stay unused, in 60 complete gate groups and 14 complete flop
groups (7 on ``clk``, 7 on ``reg_clk``). Each control region keeps seven
complete ``clk`` flop groups, and its registers lie up to 9.2 um
(configuration), 10.1 um (request) and 7.4 um (interrupt) from one, where
D0's rule was 10 um, and some top cells are 40.4 um from a complete gate
group, where D0's rule was 20 um. A next change in the access block pays
accordingly: about 69.7 ps for a NAND2x1 insertion at 20 um, against
46.8 ps at 10 um. The D1 spare list (``pmu_top.spares.tsv`` of the
hand-off) and the list of the cells D1 took (``pmu_top.used_spares.tsv``)
are the start of that change, with ``build/pmu_top_d1/final.odb``.
