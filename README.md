# Seamark-PMU

Seamark-PMU is the performance accounting unit of one SMT8 server core. Every
cycle it charges each of 24 dispatch, issue and retire slots to one of 17
categories of one thread, charging a stall on a full shared structure to the
thread that holds most of it, and counts 64 event codes on 16 channels. It
keeps 96 counters of 48 bits for each of the eight threads, and software reads
and writes them over a four-phase register port on its own clock. It is built
in ASAP7 at 1.0 GHz as a top, `pmu_top`, with eight copies of a hardened
partition, `pmu_part`, each with four SRAM macros (32 in all). It is delivered
in two outlines: A0, and B0 at 0.94 of the A0 height. B1 is the B0 block
with a counter freeze, made as an all-layer ECO of the routed B0 top. C0 is
the 1.1 GHz grade of B1: the same RTL synthesized and laid out again at both
levels for a 0.909 ns core clock, in the B0 outline with B1's pins.

![The routed C0 top with its eight C0 partitions](doc/images/pmu_top_c0.png)

![The routed B1 top with its eight partitions](doc/images/pmu_top_b1.png)

![The B1 ECO in the spine, new cells in magenta](doc/images/pmu_top_b1_eco.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers,
the cycle an access covers, resets) and [doc/plan.rst](doc/plan.rst) (structure,
pipeline, floorplan, clocks and power, with the sizes derived). Chip
integration reads [doc/integration.rst](doc/integration.rst). The review of the
plan is [doc/design_review.rst](doc/design_review.rst). Every run that decided
something is in [runs/](runs/index.rst). Which tool runs each step is in
[tools/README.rst](tools/README.rst).

## Status

All seven levels are routed, filled and streamed to GDS and signed off:
`SIGNOFF PASS` with `--release` for `pmu_part`, `pmu_top`, `pmu_part_b0`,
`pmu_top_b0`, `pmu_top_b1`, `pmu_part_c0` and `pmu_top_c0`, in the release
1.2 run of commit 50a8f6a below. Every own check passed on the same layouts
(flat timing at SS and FF in both modes, clock report, scan shift through
all 36 chains, four-state run after reset, floorplan check, SLVT share, the
pin comparisons, the B1 ECO report and the hand-off SDC check). Nothing is
open: [signoff/pending](signoff/pending) is empty. C0 meets the 1.1 GHz
grade at both levels: setup +30.9 ps in the partition and +56.6 ps at the
top, +42.0 ps flat.

RTL freeze: commit 6aa7cf7, the last change under `rtl/`. A0 and B0 lay out
the netlists that synthesis makes from it. B0 keeps the A0 scan chains flop
for flop and its repairs only size and buffer, so the sign-off `frozen` check
finds its logic and pin order equal to A0's placement start at both levels.
B1 changes `pmu_access` alone, by a patch in [eco/b1](eco/b1) that make
applies to a copy, so `rtl/` and `tb/` stay as released; its `frozen` check
finds no B0 cell moved or removed and the pins, pin order and outline as B0
has them.
C0 synthesizes and lays out that patched RTL again; no RTL changed for it,
and its `frozen` check finds the pins, pin order and outline as B1 has them.

## Targets and results

Figures are from the release 1.2 run of commit 50a8f6a (`make signoff`
from a clean checkout; sign-off figures in `build/signoff/NAME/report.json`,
result lines in [runs/](runs/index.rst)), unless the row names another run.
A0, B0 and B1 rebuilt in that run to the same final DEFs as release 1.1
(commit 1e4b2af), so their figures are those of both releases; C0's final
DEFs equal those of the working build that its records come from
([runs/c0-part.rst](runs/c0-part.rst), [runs/c0-top.rst](runs/c0-top.rst)).
Flat timing and the other own checks ran on the same layouts. After
50a8f6a, fb47443 moves C0's rule for the repairs' buffers into one
procedure; rebuilt from it, the final DEFs of the four tops equal the
release run's. The other commits since change documents only.

The bench, coverage and mutant figures come from the bench of commit
25266bd (tidied since, every run printing the same lines), which runs `reg_clk` at its own period at any core period from 0.8
to 1.0 ns ([runs/bench.rst](runs/bench.rst), "Register clock at its own
period"). It changes no pass or fail of release 1.1 and only one figure:
`bench_read_latency_max` now counts core cycles from E0 to the read register
(17 at 1.0 ns), where the release counted `reg_clk` edges (8, one edge too
many). The five levels' record rows were written again by `--record` runs of
the bench group on that commit (result lines in
[runs/signoff-bench-25266bd.txt](runs/signoff-bench-25266bd.txt)). The C0
bench figures are those of its sign-off runs at 0.909 ns in release 1.2.
CI: see Release 1.2.

| target | specification | A0 | B0 | B1 | C0 |
|---|---|---|---|---| --- |
| outline | B0: A0 width, at most 0.94 of the A0 height; C0: as B1 | die 445.284 x 197.640 um; partition 100.872 x 83.700 um | die 445.284 x 185.760 um (94.0%); partition 102.060 x 77.760 um | as B0 (the sign-off `frozen` check holds outline, pins and pin order) | as B1 (sign-off's `frozen` check holds outline, pins and pin order to the routed B1 top); partition 102.060 x 77.760 um as B0 |
| partition utilization, before the clock tree | A0 45%, B0 and C0 at most 48% | 44.8% (47.5% after the tree) | 47.7% (50.5% after the tree) | B0's partition | 47.6% (50.5% after the tree) |
| core clock, setup at SS 0.63 V 100 C | 1.0 ns (C0: 0.909 ns), 30 ps uncertainty, 5% OCV | partition +82.3 ps, top +37.6 ps, flat +26.7 ps | partition +91.3 ps, top +2.2 ps, flat +6.0 ps | top +2.3 ps, flat +5.9 ps | 0.909 ns: partition +30.9 ps, top +56.6 ps, flat +42.0 ps |
| hold at FF | 8 ps uncertainty | partition +11.4 ps, top +4.2 ps, flat +1.0 ps at the occupancy inputs | partition +8.4 ps, top +8.6 ps, flat +8.35 ps at the occupancy inputs | top +8.8 ps, flat +8.4 ps | partition +7.1 ps, top +11.7 ps, flat +13.2 ps |
| register clock | 250 MHz, asynchronous | timed in func mode, crossings listed | same | same | same |
| scan shift | 100 MHz, full scan | 36 chains each return their pattern; flat shift slack +645 ps setup, +1.0 ps hold | same 36 chains; +656.6 ps setup, +8.4 ps hold | 36 chains, chain 34 with 435 flops; +650.0 ps setup, +8.4 ps hold | 36 chains, stitched afresh (top 423, 423, 425, 146 flops); flat shift slack +627.1 ps setup, +13.2 ps hold |
| port budgets | slot 450, event 500, occupancy 550 ps in; register port 1.6 ns; irq 500 ps | held from the mean clock arrival; port skew 6.2 ps at the top | port skew 7.6 ps at the top | port skew 6.2 ps at the top | port skew 6.1 ps at the top; partition budgets per port group (fan-out 0.68, control 0.70, request 0.50, outputs 0.58, `init_busy` 0.63 ns) |
| throughput | 24 slots and 16 events a cycle | 24.000 and 16.000 | same netlist | 24.000 and 16.000, nothing frozen | 24.000 and 16.000 at 0.909 ns |
| counter read | at most 8 core cycles | 7 or 8 by the bank phase (RTL assertion); `reg_ack` 17 core cycles after E0 (bench) | same netlist | same | 7 or 8 (B1 RTL); `reg_ack` 19 core cycles after E0 at 0.909 ns (bench) |
| power, for the record | at TT on the workload, SRAM at 0.5 mW each | partition 20.9 mW, top 178.5 mW | partition 20.9 mW, top 178.9 mW | top 179.0 mW | partition 22.5 mW, top 192.8 mW |
| static IR drop | 1.5% a level, 3% in all (C0: 1.0% partition, 2.0% top) | partition 0.67%, top 1.35% | partition 0.67%, top 1.39% | top 1.39% | C0 shares 1.0% and 2.0%: partition 0.72%, top 1.49% |
| channels | at most 10 um | 5.83 um | 4.21 um | 4.21 um | 4.21 um |
| pins | B0: west and south as A0, north in A0 order; B1: as B0; C0: as B1 | | `make compare-pins`: 10 of 10 rules pass | `make compare-pins-b1`: 9 of 9 rules, every pin as in B0 | `make compare-pins-c0`: 9 of 9 rules, every pin as in B1 |
| routing layers | partition M1 to M6, top M1 to M7, a third of M6 left to the top | as stated | as stated | as stated | as stated |
| SLVT share | at most 25% | 0% | 0% | 0% | partition 3.5%, top 2.6% in the final layouts (1.6% and 6.2% placed) |
| size | estimate about 170,000 placed cells and 32 SRAMs | 194,834 placed before the clock tree (8 x 22,685 + 13,354, without taps), 222,765 in the final layouts (8 x 25,315 + 20,245), 176,277 synthesized; 32 SRAMs | 195,130 placed before the clock tree (8 x 22,710 + 13,450, without taps), 223,481 in the final layouts (8 x 25,342 + 20,745); 32 SRAMs | 223,578 in the final layouts (8 x 25,342 + 20,842) | 192,556 placed before the clock tree (8 x 22,545 + 12,196, without taps), 219,785 in the final layouts (8 x 25,042 + 19,449); 32 SRAMs |
| ECO | B1: no B0 cell moved or removed, at most twice the plan's 80 cells added | | | 97 added (80 and 17 scan hold buffers), 0 moved, 0 removed | functional pass found nothing to repair; the shift-mode pass added 7 cells for the hold of the scan inputs |
| mutants | caught | 28 of 30, 19 of 20 in control logic; the three survivors proved harmless under stated rules | same bench | 28 of 30, 19 of 20 on the patched RTL | 28 of 30, 19 of 20 on the B1 RTL at 0.909 ns |
| bench at other core periods | C0: every run at 0.909 and 0.833 ns, `reg_clk` at 4.0 ns | 24 of 24 (`make bench-periods` on e725be7) | same RTL | 24 of 24 (`make REVISION=b1 bench-periods` on e725be7) | the B1 RTL's 24 of 24 (e725be7); the sign-off bench runs at 0.909 ns, 16 of 16 items at the top |

The size estimate of the requirements was corrected to the measured size in
the plan (its Sizing section gives the cells each programmable counter takes);
`COUNTERS` is 96, the lowest value allowed, and nothing was padded or cut.

The setup and hold figures of the partition and of flat timing include the
SRAM paths, and `fakeram7_64x28` has a timing view only at the typical corner,
so those figures are estimates; so is the power, which rests on the same view.
The kit ships no layout of the SRAM, so DRC and LVS take the 32 SRAMs as black
boxes at their LEF pins: nothing inside the macros was checked.

What is open is listed, with its figure and cause, in
[signoff/pending](signoff/pending).

## Release 1.2

Release 1.2 is commit 50a8f6a. `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout with an empty `build/` rebuilt all seven levels to GDS,
gave `SIGNOFF PASS` with `--release` for every one of them, passed every own
check of the four revisions and built their hand-off views, in 152 minutes
on 15 cores, a CI run sharing the machine for the first 37
([runs/release-1.2.rst](runs/release-1.2.rst)). CI from a clean checkout of 50a8f6a, with no `HOME`, beside that run:
16 of 16 legs; from a clean checkout of b56482d on an idle machine,
16 of 16 in 23 min, of which the two C0 early sign-off legs took 3 min.

C0 is the B1 block for a 0.909 ns core clock at SS, in B1's place in the
core floorplan: the plan's "Revision C0" ([doc/plan.rst](doc/plan.rst)),
its review table ([doc/design_review.rst](doc/design_review.rst)) and the
integration notes' "From B1 to C0" ([doc/integration.rst](doc/integration.rst))
describe it. Both levels were synthesized again with the SLVT logic and
buffer cells available; the partition port budgets were set per port group
from the placed top's arrivals and the partition's own needs
([runs/c0-budgets.rst](runs/c0-budgets.rst)); the top places its read
register under the register port's pins, the cones into the read and
request registers on their straight lines, and each occupancy register
above its pin with an unbuffered net north over the south partition; its
ECO stage adds a pass in shift mode for the hold of the scan inputs.

## Release 1.1

Release 1.1 is commit 1e4b2af. `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout with an empty `build/` rebuilt all five levels to GDS, the
B1 ECO included, gave `SIGNOFF PASS` with `--release` for `pmu_part`,
`pmu_top`, `pmu_part_b0`, `pmu_top_b0` and `pmu_top_b1`, passed every own
check of the three revisions and built their hand-off views, in 116
minutes on 15 cores, a CI run sharing the machine for the first 32
([runs/release-1.1.rst](runs/release-1.1.rst)). CI from a clean checkout of
the same commit, with no `HOME`: 12 of 12 legs; from a clean checkout of
714cc61 on an idle machine, 12 of 12 in 18 min.

B1 adds the `FREEZE` register (top control offset 0xF3) of the interface
note's "Counter freeze (revision B1)" section: a thread's counters stop, by
software or by the thread's own overflow interrupt, so that a handler reads a
consistent set. It was made on the routed B0 top by
[eco/b1/eco.tcl](eco/b1/eco.tcl): 97 new cells in free sites of the spine
beside the configuration block, the 16 new flops in scan chain 34, one new
clock leaf, 158 touched nets routed again, no B0 cell moved
([runs/eco-b1.rst](runs/eco-b1.rst)). The review of the change is the B1
table of [doc/design_review.rst](doc/design_review.rst).

Release 1.0 is commit 748f662 ([runs/release-1.0.rst](runs/release-1.0.rst)).
A0 and B0 rebuild from this release to the same final DEFs.

`make handoff`, `make handoff-b0`, `make handoff-b1` and `make handoff-c0`
build the views that integration takes, under `build/handoff/a0/`, `b0/`,
`b1/` and `c0/`: for `pmu_top`
and for the `pmu_part` abstract, the GDS (the top's with the partitions
merged), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, an SDC per
mode that needs no helper, and the pin order. The hand-off Liberty and SPEF
of each level come from one OpenROAD extraction; the tops' sign-off read the
partition views that the layout flow writes from its own extraction, and
[doc/integration.rst](doc/integration.rst) gives how far the two differ, what
the core must provide, and what changes from A0 to B0, from B0 to B1 and
from B1 to C0.

## Known limitations

- The kit has no layout of `fakeram7_64x28`, so the SRAMs are black boxes in
  DRC and LVS, and their typical-only timing view makes the partition's and
  the flat slack, and every power figure, estimates.
- The B0 and B1 tops meet setup by 2.2 and 2.3 ps at sign-off (flat +6.0 and
  +5.9 ps). B0's repairs keep the A0 logic, so the holder search keeps its
  synthesized form.
- Only the functional and shift modes are timed; a scan capture cycle is not.
- Three mutants of the top's draw survive the bench. `make prove-survivors`
  proves that they change no output, mutant 9 only for a master that keeps
  the handshake and mutants 16 and 92 only under two rules of `pmu_access`
  that were read from its RTL, not proved. Two mutants of the partition's
  draw survive too: they move a read's answer between the two latencies that
  the interface note allows, which no test of the note can catch, and the
  miter fails on them ([runs/bench.rst](runs/bench.rst)).
  One of the 30 mutants of the B1 run lies in the freeze logic, so the
  wrong-model runs of that record carry most of the evidence for the B1
  tests.
- The B1 bench takes 41 s of simulator time for its twelve runs on a loaded
  machine, over the 40 s that sign-off asks for.
- In the B1 random test, only threads alone on their `irq` line are armed,
  and no route is written while a thread is armed, so that the model knows
  each armed thread's interrupt exactly.
- The freeze bound of W + 119 and the flag bound of W + 116 count seven
  counter accesses in one take interval, which the register port cannot
  bring about; the bench reaches W + 109 and checks the rule from the `irq`
  rise exactly.
- The B1 router moved 498 nets whose pins did not change; the ECO report
  holds every endpoint's slack against B0, and none within 18.4 ps of failing
  lost more than 1 ps.
- C0: the partition meets hold at FF by 7.1 ps alone (13.3 ps inside the
  flat top), the least margin of any C0 figure.
- C0: the bench's twelve runs at 0.909 ns take 53 to 54 s of simulator time
  at each level, over the 40 s that sign-off asks for, because a register
  transfer spans more core cycles at the faster clock.
- C0: the plan clocks the occupancy registers at the early edge of the port
  registers' window; that was not applied, since the classifier group that
  it serves met without it (doc/plan.rst, "Revision C0"). In flat timing at
  SS the top's port registers stand 14 to 21 ps before the mean of all
  registers, partitions' included, inside the 30 ps limit.
- C0: the partition budgets are not the plan's first values: they were set
  again from the measured shares of both levels (runs/c0-budgets.rst).
- The clock report gives the slew at the clock tree's buffer and gate pins
  as well, without judging it: A0's `reg_clk` root buffer input has 76.0 ps
  at TT, over the 60 ps that sign-off holds the registers' clock pins to.
- The partition's hand-off shift SDC sets the clock gate's test enable to 0,
  because OpenSTA passes no rising edge through the kit's gate while it is 1;
  a plain session then times every register, and integration sees warning
  STA-1521.

## Building

The project needs the machine's `signoff` command (the project's sign-off),
the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform
under `$FLOW_HOME`, Verilator, KLayout and OpenROAD.

| command | does |
|---|---|
| `bash .ci/run` | the test command: the CI legs, ending in a line `N passed, M failed` |
| `make ci` | the same legs without the environment set-up |
| `make place-part`, `make gds-part`, `make views-part` | the A0 partition to placement, to GDS, and its routed views |
| `make place-top`, `make gds-top` | the A0 top to placement and to GDS |
| `make gds-part-b0`, `make gds-top-b0`, ... | any target with `-b0` appended builds the B0 copy, after the A0 files that it reads |
| `make gds-top-b1`, `make eco-report-b1`, ... | the B1 copy, after the B0 files that it reads: the patched sources, the ECO, fill and GDS, the ECO report |
| `make gds-part-c0`, `make gds-top-c0`, `make own-checks-c0`, ... | the C0 copy, after the A0 floorplans and the patched sources that it reads |
| `make signoff` | the four revisions from the sources to GDS, the sign-off command on all seven levels, the own checks and the hand-off views |
| `make handoff`, `make handoff-b0`, `make handoff-b1`, `make handoff-c0` | the hand-off views of one revision under `build/handoff/a0`, `b0`, `b1` or `c0` |
| `make slvt-share`, `make slvt-share-final-c0` | the SLVT share of each level's placed layout, and of C0's final layouts |
| `make handoff-sdc-check` | the stand-alone hand-off SDC read in a fresh session against the sign-off slack |
| `make doc-pictures` | the pictures in `doc/images` from the final DEFs |
| `make bench-periods`, `make REVISION=b1 bench-periods` | every sign-off bench run with `clk` at each of `BENCH_PERIODS` (0.909 and 0.833 ns) and `reg_clk` at 4.0 ns |
| `make test-bench-faults` | the bench and model copies with one deliberate error each, which must all fail |
| `make prove-survivors` | the equivalence proofs behind the reasons for the surviving mutants (about 25 minutes) |

The hand-off of each level holds its GDS (the top's with the partitions
merged), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, an SDC per
mode that stands alone, and the pin order (edge, order, coordinates, layer and
size of every signal pin).

CI runs the sign-off bench at both levels with coverage and mutants at the
top, and the B1 bench with coverage and mutants on the patched RTL; the B1
bench with `clk` at 0.909 ns and the bench fault cases; the partition's flow through placement, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an open
supply; the equivalence of that placed netlist with the RTL; the early
sign-off of both levels, and of both C0 levels (which builds the C0
partition to its routed views and places the C0 top on them); the
floorplan, SLVT and B0 outline checks; and the
cases of the floorplan check and the B0 pin comparison, each seen to fail on
its bad inputs. `build/` holds every output and is never committed.
