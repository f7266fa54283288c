Seamark-PMU interface
=====================

Seamark-PMU is the performance accounting unit of one SMT8 core. Every core
cycle it takes a trace of 24 pipeline slots, 16 event channels and the
occupancy of six shared structures, and keeps, for each of the eight threads,
``COUNTERS`` 48-bit counters (96 in this build). Software reads and writes
the counters and the control registers over a four-phase register port on its
own clock. This note gives everything that is visible at the ports, in enough
detail to build a testbench from it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - function
   * - ``clk``
     - core clock, 1.0 GHz; every slot, event, occupancy and ``irq`` port is
       sampled or driven on its rising edge
   * - ``reg_clk``
     - register-port clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asserted asynchronously
   * - ``reg_rst_n``
     - register-port reset, active low, asserted asynchronously
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional mode; ``test_mode`` = 1 bypasses the reset
       synchronizers for scan

In scan shift both clocks run at 100 MHz, ``test_mode`` = 1 and ``scan_en`` = 1.
``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. Chains 4t to 4t+3
run through partition t, chains 32 to 34 through the top's ``clk`` registers,
and chain 35 through the ``reg_clk`` registers. Chains are stitched after
placement, so in the RTL every ``scan_out`` bit is 0 and ``scan_in`` is unread.

Port list
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``slot_dis_valid``, ``slot_iss_valid``, ``slot_ret_valid``
     - in
     - 8 each
     - clk
     - slot lane j of dispatch, issue, retire holds an instruction
   * - ``slot_dis_thread``, ``slot_iss_thread``, ``slot_ret_thread``
     - in
     - 24 each
     - clk
     - lane j's thread at bits 3j+2:3j
   * - ``slot_dis_status``, ``slot_iss_status``, ``slot_ret_status``
     - in
     - 64 each
     - clk
     - lane j's status at bits 8j+7:8j
   * - ``event_valid``, ``event_thread``, ``event_code``
     - in
     - 16, 48, 96
     - clk
     - event channel c: valid bit c, thread at 3c+2:3c, code at 6c+5:6c
   * - ``occ_level``
     - in
     - 288
     - clk
     - entries of structure k held by thread t, at bits 36t+6k+5:36t+6k
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - reg_clk
     - request and write strobe of the register port
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 12, 64
     - reg_clk
     - address and write data, stable from before ``reg_req`` rises until
       ``reg_ack`` rises
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 64
     - reg_clk
     - acknowledge and read data; ``reg_rdata`` is valid while ``reg_ack`` is
       high, is 0 after a write and is 0 whenever ``reg_ack`` is low
   * - ``irq``
     - out
     - 8
     - clk
     - interrupt lines, routed from the threads by ``IRQ_ROUTE``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - shift
     - scan chains

The slot, event and occupancy ports have no backpressure: every value is
taken in every cycle.

Pin cycles
----------

Pin cycle n is the set of values on the slot, event and occupancy ports that
the rising edge n of ``clk`` samples. Every rule below that names a cycle
means a pin cycle, counted in core clock edges.

Slot accounting
---------------

Each slot of each pin cycle is charged to exactly one category of exactly one
thread. The category comes from the slot's valid bit and status byte.

.. list-table:: Slot categories
   :header-rows: 1

   * - condition
     - category
     - meaning
   * - valid = 1 and status[7] = 0
     - 0
     - used slot
   * - otherwise, status[3:0] = k, k = 0 to 5
     - 1 + k
     - stalled or empty because shared structure k is full
   * - otherwise, status[3:0] = 6
     - 7
     - instruction fetch miss
   * - otherwise, status[3:0] = 7
     - 8
     - branch mispredict recovery
   * - otherwise, status[3:0] = 8
     - 9
     - dispatch serialization
   * - otherwise, status[3:0] = 9
     - 10
     - operand dependency
   * - otherwise, status[3:0] = 10
     - 11
     - execution unit busy
   * - otherwise, status[3:0] = 11
     - 12
     - load data miss
   * - otherwise, status[3:0] = 12
     - 13
     - store data wait
   * - otherwise, status[3:0] = 13
     - 14
     - slot taken by another thread
   * - otherwise, status[3:0] = 14
     - 15
     - pipeline flush
   * - otherwise, status[3:0] = 15
     - 16
     - other

Status bits 6:4 are ignored. "Otherwise" covers an empty slot (valid = 0)
and a stalled one (valid = 1, status[7] = 1) alike. The shared structures
are 0 reorder buffer, 1 issue queue, 2 load queue, 3 store queue, 4 rename
registers and 5 miss buffers; the names are only labels.

A slot in categories 1 to 6 (structure k full) is charged to the holder of k
in the same pin cycle. The holder is the thread with the largest
``occ_level`` for k over all eight threads, whatever their enables, with the
lowest thread index on a tie. If every thread holds zero entries of k, the
slot is charged to its own thread. Every other slot is charged to its own
thread.

A slot is counted when its charged thread is enabled in that pin cycle. A
slot charged to a disabled thread is counted nowhere, even if its own thread
is enabled.

Counter map
-----------

.. list-table::
   :header-rows: 1

   * - index
     - counts
   * - 17s + c, s = 0 to 2, c = 0 to 16
     - slots of stage s (0 dispatch, 1 issue, 2 retire) in category c charged
       to this thread; up to 8 a cycle
   * - 51
     - pin cycles in which this thread is enabled
   * - 52 to ``COUNTERS`` - 1
     - events on any of the 16 channels whose code equals the counter's
       ``EVSEL`` code, whose thread is this thread, while the thread is
       enabled and the counter's ``EVSEL`` enable is set; up to 16 a cycle

Counters are 48 bits and wrap modulo 2^48. The wrap sets the counter's
overflow flag. For each stage and pin cycle, the slot counts added over the
enabled threads equal the number of slots of that stage whose charged thread
is enabled, and with every thread enabled that is 8 per stage and 24 per
cycle.

Register map
------------

Addresses are 12 bits. Data is 64 bits. An unmapped address reads 0 and
ignores writes. Bits that a register's table does not name read 0 and ignore
writes.

.. list-table:: Counter space (address bit 11 = 0)
   :header-rows: 1

   * - address
     - access
     - function
   * - {0, t[2:0], i[7:0]}, i < ``COUNTERS``
     - read, write
     - counter i of thread t in data bits 47:0; bits 63:48 read 0 and are
       ignored on a write
   * - {0, t, i}, i >= ``COUNTERS``
     - 
     - unmapped

.. list-table:: Thread control space (address bit 11 = 1, bits 10:8 = thread t)
   :header-rows: 1

   * - offset (bits 7:0)
     - name
     - access
     - reset
     - function
   * - 0x00 + w, w = 0 to 2
     - ``OVF[w]``
     - read, write 1 to clear
     - 0
     - bit b is the overflow flag of counter 64w + b
   * - 0x04 + w, w = 0 to 2
     - ``IRQEN[w]``
     - read, write
     - 0
     - bit b enables counter 64w + b's flag onto the thread's interrupt
   * - 0x08
     - ``ECC_STATUS``
     - read, write 1 to clear
     - 0
     - bit 0: a single-bit error was corrected; bit 1: an uncorrectable error
       was detected
   * - 0x09
     - ``ECC_INJECT``
     - read, write
     - 0
     - bits 54:0 flip mask, bit 56 bank, bit 63 armed
   * - 0x10 + w, w = 0 to 23
     - ``EVSEL[w]``
     - read, write
     - 0
     - byte j (bits 8j+7:8j) selects for counter 8w + j: bit 6 enable, bits
       5:0 event code

Bits of ``OVF``, ``IRQEN`` and ``EVSEL`` that name no counter (index at or
above ``COUNTERS``), and the ``EVSEL`` bytes of counters 0 to 51, read 0 and
ignore writes. Bit 7 of every ``EVSEL`` byte reads 0.

.. list-table:: Top control space (address bit 11 = 1, bits 10:8 = 0)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - function
   * - 0xF0
     - ``ENABLE``
     - read, write
     - 0
     - bit t enables accounting for thread t
   * - 0xF1
     - ``IRQ_ROUTE``
     - read, write
     - 0xFAC688
     - bits 3t+2:3t give the ``irq`` line of thread t's interrupt (reset:
       thread t to line t)
   * - 0xF2
     - ``STATUS``
     - read
     - 
     - bit 0: memory initialization has finished; since every access
       waits for that, it reads 1
   * - 0xF3
     - ``FREEZE``
     - read, write
     - 0
     - revisions B1 to D1: bits 7:0 ``FRZ[t]``, bits 15:8 ``FRZ_ON_IRQ[t]``
       (see "Counter freeze")
   * - 0xF4
     - ``IRQ_CAUSE``
     - read, write 1 to clear
     - 0
     - revision D1 only: bits 7:0 ``CAUSE[t]``, set while thread t's
       interrupt is 1 (see "Interrupt cause")

Offsets 0xF0 to 0xFF with bits 10:8 other than 0 are unmapped, as are all
other offsets. In A0 and B0 offset 0xF3 is not a top register. The access is
sent to partition 0 as thread control offset 0xF3, which holds no register,
so it reads 0, ignores writes and is answered at E0 + 3 like a thread control
register. Before D1 offset 0xF4 is not a top register either: it goes to
partition 0 as thread control offset 0xF4, which holds no register, so it
reads 0, ignores writes and is answered at E0 + 3. ``irq[l]`` is the OR of the interrupts of every thread t whose
``IRQ_ROUTE`` field is l. Thread t's interrupt is the OR over its counters of
each counter's ``OVF`` bit ANDed with its ``IRQEN`` bit.

Register port protocol
----------------------

The port is a four-phase handshake on ``reg_clk``. The master sets
``reg_addr``, ``reg_we`` and ``reg_wdata``, then raises ``reg_req``. The
address, strobe and data must be stable from before ``reg_req`` rises until
``reg_ack`` rises, and ``reg_req`` stays high until then. ``reg_ack`` rises in
the same cycle as valid ``reg_rdata``. The master then lowers ``reg_req``, and
``reg_ack`` falls after it. The master may raise ``reg_req`` for the next
transfer once ``reg_ack`` is low. One transfer is in progress at a time.

The request crosses into the core domain through a two-flop synchronizer. Let
r be the ``reg_clk`` edge that first samples ``reg_req`` high while the port
is idle (the previous transfer's ``reg_ack`` has fallen) and out of reset. The
port passes the request on at edge r+1 of ``reg_clk``, and the core domain
samples it at E0, the third rising edge of ``clk`` after that edge. The port
takes the address, strobe and data for the last time at edge r+1 and holds
them, and the core domain reads that copy at E0, so nothing is sampled after
``reg_ack`` rises. Without metastability (in simulation) E0 is exactly that
edge; in silicon it may be one core edge later. While the memory
initialization after a core reset runs, E0 waits for its end.

.. list-table:: Access timing in core cycles after E0, without contention
   :header-rows: 1

   * - access
     - read data registered in the core domain
   * - counter read or write
     - E0 + 7 or E0 + 8, depending on the bank phase; at most 8
   * - thread control register
     - E0 + 3
   * - top control register
     - E0 + 1
   * - unmapped address
     - E0 + 3

A read of a top register returns its value as it stands after edge E0.

``reg_ack`` and ``reg_rdata`` then rise at the third or fourth rising
``reg_clk`` edge after the core edge that registers the result, once it has
crossed back through a synchronizer. In simulation it is the third; the fourth
occurs only when the synchronizer resolves late. The read latency from E0 in
core cycles therefore depends on both periods; with ``clk`` at 1.0 ns and
``reg_clk`` at 4.0 ns a counter read is answered 17 core cycles after E0 in
simulation.

What a counter access covers
----------------------------

A counter read returns the exact count as of pin cycle E0: every counted
slot and event of pin cycles up to and including E0, and none of later
cycles. A counter write sets the counter to the written value as of pin
cycle E0: counts of pin cycles up to E0 are replaced, and counts of later
cycles add to the written value. A read includes the carry of its own add,
so a counter that wrapped reads as the count modulo 2^48.

An ``ENABLE`` write takes effect from pin cycle E0 + 2: cycles up to E0 + 1
use the old value. An ``IRQ_ROUTE`` write moves each thread's interrupt to its
new ``irq`` line from edge E0 + 2. An ``EVSEL`` write takes effect from pin
cycle E0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a counter read or write meets the counter's background update
     - the access sees every count up to pin cycle E0; no count is lost or
       counted twice, whatever the phase of the background update
   * - a write of 1 to an ``OVF`` bit meets a wrap of the same counter
     - the flag stays set
   * - an access while the memory initialization runs
     - the access waits for the end of the initialization, then proceeds
   * - an ``ENABLE`` change meets traffic
     - each pin cycle is counted under one value, as above; a thread that is
       disabled keeps its counts, which stay readable and writable
   * - an ``EVSEL`` change meets traffic
     - each pin cycle is counted under one selection
   * - ``ECC_INJECT`` armed, then a counter write of the selected bank
     - the write stores its word with the masked bits inverted, and disarms
       ``ECC_INJECT``
   * - a ``FREEZE`` write meets thread t's interrupt, which the ``irq``
       output register loads as 1 at edge E0 + 1, the edge that applies the
       write (B1)
     - ``FRZ[t]`` is set if the written or kept ``FRZ_ON_IRQ[t]`` is 1, and
       is the written ``FRZ[t]`` otherwise, from pin cycle E0 + 2
   * - an ``ENABLE`` write and a ``FREEZE`` write one or two cycles apart (B1)
     - each applies from its own E0 + 2, whatever the spacing, and each pin
       cycle is counted under one pair of values (for thread t only with
       ``ENABLE[t]`` = 1 and ``FRZ[t]`` = 0). Because one transfer is in
       progress at a time, the two E0 are in fact never that close
   * - a register reset while ``FREEZE`` is set (B1)
     - ``FREEZE`` keeps its value and frozen threads stay frozen. A
       ``FREEZE`` write that the core domain has sampled takes effect
   * - a register reset during a ``FREEZE`` write (B1)
     - the write lands whole or not at all. Asserted before edge r + 1 of
       the write, the reset drops it. Asserted at or after E0, the write
       takes effect from pin cycle E0 + 2. In between, either outcome is
       allowed

Thread t's counters 0 to 47 lie in bank 0 and counters 48 to 95 in bank 1.

Memory protection
-----------------

Counters are stored with a SEC-DED code of 7 check bits over the 48 count
bits. A single inverted bit is corrected when the counter is next read or
updated, and sets ``ECC_STATUS`` bit 0. A write reads the word that it
replaces, so it reports that word's errors too. Two inverted bits are detected, set
``ECC_STATUS`` bit 1, and the 48 count bits are used as stored, so the count
is off by the inverted count bits. The corrected or detected word is written
back re-encoded. A set and a clear of an ``ECC_STATUS`` bit in the same
cycle leave the bit set. The flip mask of ``ECC_INJECT`` covers bits 47:0
(count) and 54:48 (check) of the stored word. Outcomes for three or more
inverted bits are not specified.

The background update of a disabled or frozen thread may stop. An error in a
word that it has not corrected is then reported by the next access to that
word, or within one take interval after the thread counts again.

Overflow and interrupts
-----------------------

A counter's overflow flag is set when its count wraps, and stays set until
software writes 1 to it. A set and a clear in the same cycle leave it set.

The partition adds each pin cycle's counts into an accumulator per counter,
and a background update takes every accumulator in turn and adds it into the
counter, so the wrap is found at the first take that holds the wrapping
count. A take at core edge T holds the counts of pin cycles up to T - 5. Let
W be the pin cycle whose count wraps the counter. The flag register is set at
core edge W + 116 at the latest:

.. list-table:: Flag latency from pin cycle W, worst case
   :header-rows: 1

   * - term
     - cycles
     - from
   * - trace depth
     - 4
     - the count of pin cycle W is in the accumulator after edge W + 4 (input
       stage, classifier, partition input, increment, accumulator)
   * - take interval
     - 110
     - the take at edge W + 4 just misses that count, and the next take of
       the same counter comes at most 110 cycles later (a fold round of 96
       cycles and 2 for each of up to 7 counter accesses to the same bank)
   * - take to flag
     - 2
     - sum register with the carry, then the flag register
   * - flag register
     - W + 116
     - 

The bound is reached when the wrap falls in pin cycle T - 4 of a take at edge
T, the first pin cycle that this take misses, and the next take comes after
the longest interval. A wrap earlier in the interval sets the flag sooner. A
read or write of the counter with E0 at or after W sets the flag by edge
E0 + 8, if that comes first.

A read of ``OVF`` returns the flag registers as they stand after edge E0 + 1,
so every read with E0 at or after W + 115 returns the flag set. ``irq``
follows the flags and enables within 3 core cycles of the first pin cycle
from which a read returns them. After a wrap it rises two core edges after
the flag register, at edge W + 118 at the latest. The flag of a thread that
is disabled right after its wrap is still set within this bound.

Counter freeze (revision B1)
----------------------------

Revision B1 adds a counter freeze, which stops a thread's counting on a
register write or on the thread's own interrupt. A0 and B0 do not have it.
Nothing else changes in B1: pins, partitions, the other registers, access
latencies, and throughput with every thread enabled and none frozen are as
in A0 and B0.

.. list-table:: ``FREEZE`` (top control space, offset 0xF3, revision B1)
   :header-rows: 1

   * - bits
     - name
     - access
     - function
   * - 7:0
     - ``FRZ[t]``
     - read, write
     - thread t is frozen
   * - 15:8
     - ``FRZ_ON_IRQ[t]``
     - read, write
     - thread t's interrupt sets ``FRZ[t]``
   * - 63:16
     - 
     - 
     - read 0, ignored on a write

``rst_n`` clears ``FREEZE`` and ``reg_rst_n`` leaves it alone. As a top
control register it is answered at E0 + 1.

Thread t counts in a pin cycle only if ``ENABLE[t]`` = 1 and ``FRZ[t]`` = 0.
A frozen thread is treated exactly as a disabled one. It counts no
slot, event or cycle (counter 51), slots charged to it are counted nowhere,
its counts stay readable and writable, and the flag of a wrap in its last
counted cycles is still set within the flag bound. ``ENABLE`` reads back as
written, whatever ``FRZ``. The holder rule is unchanged and uses the
occupancy of all eight threads, whatever their enables and freezes.

A ``FREEZE`` write takes effect from pin cycle E0 + 2, as an ``ENABLE`` write
does.

Freeze on interrupt
~~~~~~~~~~~~~~~~~~~

While ``FRZ_ON_IRQ[t]`` and thread t's interrupt are both 1, ``FRZ[t]`` is set
at the next ``clk`` edge. Thread t's interrupt is the OR of its enabled
flags, taken before ``IRQ_ROUTE``, so a wrap can freeze only its own
thread, whatever other threads share its ``irq`` line. The set uses ``FRZ_ON_IRQ`` as a write in
the same cycle leaves it, so:

- a write that clears ``FRZ_ON_IRQ[t]`` and ``FRZ[t]`` together unfreezes the
  thread, even while its interrupt is high;
- a write that sets ``FRZ_ON_IRQ[t]`` while the interrupt is high freezes the
  thread from pin cycle E0 + 2, as a write of ``FRZ[t]`` = 1 does;
- a write of 0 to ``FRZ[t]`` that leaves ``FRZ_ON_IRQ[t]`` set, while the
  interrupt is high, leaves ``FRZ[t]`` set.

To resume counting, software clears the flag (or its ``IRQEN`` bit) first and
then writes ``FRZ[t]`` = 0.

``FRZ[t]`` is set at the core edge Q at which the ``irq`` output register
loads thread t's interrupt, so ``irq`` rises at Q unless its line was already
high. Pin cycle Q is still counted, and pin cycle Q + 1 is the first that is
not. With ``FRZ_ON_IRQ[t]`` and the counter's ``IRQEN`` bit set, the first
uncounted pin cycle after the pin cycle W whose count wraps the counter is
at most W + 119:

.. list-table:: Freeze latency from pin cycle W, worst case
   :header-rows: 1

   * - term
     - cycles
     - reaches
   * - trace depth, take interval, take to flag
     - 4 + 110 + 2
     - flag register at edge W + 116 (see "Overflow and interrupts")
   * - interrupt
     - 2
     - the partition's interrupt register, then the ``irq`` output register
       and ``FRZ[t]`` at edge W + 118
   * - freeze
     - 1
     - the input stage samples the frozen enable with pin cycle W + 119
   * - first uncounted pin cycle
     - W + 119
     - 

Counts of pin cycles W + 1 to W + 118 can therefore land in the frozen
thread's counters. The take interval of 110 cycles allows for seven counter
accesses to one bank between two takes. A transfer on the register port
takes about 44 core cycles, so at most three fall into one interval, and the
latest first uncounted pin cycle that the port can bring about is W + 105
plus 2 for each access to the bank in that interval (W + 111 with three).

Interrupt cause (revision D1)
-----------------------------

An ``irq`` line may carry the interrupts of several threads (``IRQ_ROUTE``).
Revision D1 adds ``IRQ_CAUSE``, which tells software in one read which
threads raised their interrupt. A0 to D0 do not have it. Nothing else
changes in D1: pins, partitions, the other registers, access latencies,
throughput and the counter freeze are as in D0.

.. list-table:: ``IRQ_CAUSE`` (top control space, offset 0xF4, revision D1)
   :header-rows: 1

   * - bits
     - name
     - access
     - function
   * - 7:0
     - ``CAUSE[t]``
     - read, write 1 to clear
     - thread t's interrupt has been 1 since the bit was last cleared
   * - 63:8
     -
     -
     - read 0, ignored on a write

Thread t's interrupt is the one that ``irq`` and the freeze on interrupt
use: the OR of thread t's enabled flags, taken before ``IRQ_ROUTE``. It does
not depend on ``ENABLE`` or ``FREEZE``, and neither does ``CAUSE``.

- Set: at every ``clk`` edge at which thread t's interrupt is 1, ``CAUSE[t]``
  is set. It is sampled at the same edge as the ``irq`` output register, so
  ``CAUSE[t]`` is 1 from the core edge Q at which ``irq`` first shows thread
  t's interrupt (``irq`` rises at Q unless its line was already high), and
  stays 1 after the interrupt falls.
- Clear: a write to ``IRQ_CAUSE`` takes effect at core edge E0 + 1, as every
  top register write does. Each ``CAUSE[t]`` whose written bit t is 1 is
  cleared at that edge, unless thread t's interrupt is 1 at that edge: the
  set wins, and the bit stays 1. Written bits of 0 leave their bits as they
  are.
- Read: a read returns ``CAUSE`` as it stands after edge E0, so it includes
  every set up to and including edge E0, and is answered at E0 + 1 as the
  other top registers are.
- Reset: ``rst_n`` clears ``IRQ_CAUSE``, and ``reg_rst_n`` leaves it, as it
  leaves the other top registers.

A write to 0xF4 changes no other register: ``ENABLE``, ``IRQ_ROUTE`` and
``FREEZE`` keep their values, and no partition sees the access. Offset 0xF4
with address bits 10:8 other than 0 (thread control offset 0xF4 of threads
1 to 7), and offsets 0xF5 to 0xFF of any thread, stay unmapped: they read 0,
ignore writes, and are answered at E0 + 3 as thread control registers are.

A handler for an ``irq`` line reads ``IRQ_CAUSE``. For each thread t on the
line whose ``CAUSE[t]`` is 1, it clears the source first (the ``OVF`` bits
by writing 1 to them, or the ``IRQEN`` bits), and then writes 1 to
``CAUSE[t]``. Written in the other order, the clear meets the interrupt
still at 1 and leaves the bit set.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - clears every count, flag, enable and selection, sets ``IRQ_ROUTE`` to
       its reset value, drives ``irq`` low, and clears the core side of the
       register port. A transfer in progress is abandoned without
       ``reg_ack``. After release the counter memory is initialized for 64
       cycles, and accesses wait for it.
   * - ``reg_rst_n``
     - clears the register side of the port and ``reg_ack``. Counting goes
       on and every count and register keeps its value. A transfer that the
       core domain has not sampled is dropped. One that it has sampled
       completes inside (a write takes effect), and its result is discarded.
       No new transfer is accepted before that completes.

Either reset also clears the other domain's side of the handshake, through a
synchronizer. No transfer is accepted while either reset is asserted or its
release is being synchronized, and ``reg_ack`` and ``reg_rdata`` fall at the
first ``reg_clk`` edge after either reset is asserted. If ``reg_req`` is high
when the port leaves reset, it starts a new transfer. Its edge r is the third
``reg_clk`` edge after the later release, and its E0 follows from r as usual,
but after ``rst_n`` never comes before the 68th ``clk`` edge after that
release, where the memory initialization ends. In silicon either may be one
edge later.

Each reset must be held low for at least the longer of 3 ``reg_clk`` periods
and 8 ``clk`` periods. The ``reg_clk`` term covers the register side's
synchronizer and the clear of ``reg_ack``, and the ``clk`` term covers the
core side's synchronizer and the register after it, the reset's pipeline into
the partitions, the clock-gate latch and two gated edges. The ``reg_clk`` term
is the longer one whenever ``reg_clk`` is slower than 8/3 of the ``clk``
period, so the minimum is 12 ns at the specified clocks and with ``clk`` at
0.909 or 0.833 ns and ``reg_clk`` at 4.0 ns. The resets may overlap or come in
either order.

Interrupt and output values after reset
---------------------------------------

After ``rst_n`` has been applied for its minimum length, ``irq``,
``reg_ack`` and ``reg_rdata`` are 0 and known, from any start state. After
``reg_rst_n`` alone, ``reg_ack`` and ``reg_rdata`` are 0 and ``irq`` keeps
following the flags, which that reset leaves alone.
