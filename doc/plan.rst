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
     - A0 (base outline), B0 (height 0.94 of A0)
   * - clocks
     - ``clk`` 1.0 ns, ``reg_clk`` 4.0 ns, both 10 ns in scan shift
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
     - sum registered: base + taken accumulator, carry sets the overflow flag;
       for a read this is the response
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
  values, qualified by the synchronized request.
- Core-side access control: loads the request register at E0 once the
  synchronized request is seen, no access is in flight and no partition is
  initializing; sends ``req_sel`` to one partition; masks each ``rsp_valid``
  and ``rsp_data`` with its own select register, ORs them column by column
  and loads the read register once. After a register reset it finishes an
  access already sent and drops its result.
- ``ENABLE``, ``IRQ_ROUTE`` and ``STATUS``; ``irq`` output registers.
- Reset synchronizers for each reset in each domain (four), bypassed by
  ``test_mode``. Core-domain flops use the synchronized core reset ORed with
  the synchronized register reset only where the handshake needs it.

Resets and clocks
-----------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each domain; every other flop has a synchronous reset,
because ASAP7 scan flops have no asynchronous one. The minimum reset length
is 3 ``reg_clk`` periods and 8 ``clk`` periods (12 ns): the core reset needs
one edge for the partitions' reset register, one for the gate latch and two
gated edges, and a ``reg_clk`` edge clears the other side of the handshake.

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

The planned size at 96 is therefore:

.. list-table::
   :header-rows: 1

   * - level
     - placed before the clock tree
     - in the final layout
   * - partition
     - 22,673
     - 25,315
   * - top alone
     - 13,502
     - 20,245
   * - whole design
     - 194,886 and 32 SRAMs
     - 222,765 and 32 SRAMs

The final figures hold the clock trees and the port and hold buffers (A0
sign-off runs). Nothing was added or removed to move these numbers.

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
Outside the partitions and their halos the top's cells and taps take
1,832 um2 of 17,474 um2 (10.5%).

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
