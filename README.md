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
with a counter freeze, made as an all-layer ECO of the routed B0 top.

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

All five levels are routed, filled and streamed to GDS and signed off:
`SIGNOFF PASS` with `--release` for `pmu_part`, `pmu_top`, `pmu_part_b0`,
`pmu_top_b0` and `pmu_top_b1`, in the release 1.1 run of commit 1e4b2af
below. Every own check passed on the same layouts (flat timing at SS and FF
in both modes, clock report, scan shift through all 36 chains, four-state run
after reset, floorplan check, SLVT share, the pin comparisons, the B1 ECO
report and the hand-off SDC check). Nothing is open:
[signoff/pending](signoff/pending) is empty.

RTL freeze: commit 6aa7cf7, the last change under `rtl/`. A0 and B0 lay out
the netlists that synthesis makes from it. B0 keeps the A0 scan chains flop
for flop and its repairs only size and buffer, so the sign-off `frozen` check
finds its logic and pin order equal to A0's placement start at both levels.
B1 changes `pmu_access` alone, by a patch in [eco/b1](eco/b1) that make
applies to a copy, so `rtl/` and `tb/` stay as released; its `frozen` check
finds no B0 cell moved or removed and the pins, pin order and outline as B0
has them.

## Targets and results

Figures are from the release 1.1 run of commit 1e4b2af (`make signoff`
from a clean checkout; sign-off figures in `build/signoff/NAME/report.json`,
result lines in [runs/](runs/index.rst)), unless the row names another run.
A0 and B0 rebuilt in that run to the same final DEFs as release 1.0 (commit
748f662), so their figures are those of both releases. Flat timing and the
other own checks ran on the same layouts. The commits after the release
merge duplicated script code and change no result: rebuilt from 80a8c6d, the
final DEFs, netlists and timing views of the three tops and the B1 ECO
report equal the release run's, and the flat-timing and ECO-report cases
fail for their reasons again.

The bench, coverage and mutant figures come from the bench of commit
25266bd (tidied since, every run printing the same lines), which runs `reg_clk` at its own period at any core period from 0.8
to 1.0 ns ([runs/bench.rst](runs/bench.rst), "Register clock at its own
period"). It changes no pass or fail of release 1.1 and only one figure:
`bench_read_latency_max` now counts core cycles from E0 to the read register
(17 at 1.0 ns), where the release counted `reg_clk` edges (8, one edge too
many). The five levels' record rows were written again by `--record` runs of
the bench group on that commit (result lines in
[runs/signoff-bench-25266bd.txt](runs/signoff-bench-25266bd.txt)). CI from a clean checkout of 0a2e2f0, with no
`HOME`: 14 of 14 legs in 20 min.

| target | specification | A0 | B0 | B1 |
|---|---|---|---|---|
| outline | B0: A0 width, at most 0.94 of the A0 height | die 445.284 x 197.640 um; partition 100.872 x 83.700 um | die 445.284 x 185.760 um (94.0%); partition 102.060 x 77.760 um | as B0 (the sign-off `frozen` check holds outline, pins and pin order) |
| partition utilization, before the clock tree | A0 45%, B0 at most 48% | 44.8% (47.5% after the tree) | 47.7% (50.5% after the tree) | B0's partition |
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +82.3 ps, top +37.6 ps, flat +26.7 ps | partition +91.3 ps, top +2.2 ps, flat +6.0 ps | top +2.3 ps, flat +5.9 ps |
| hold at FF | 8 ps uncertainty | partition +11.4 ps, top +4.2 ps, flat +1.0 ps at the occupancy inputs | partition +8.4 ps, top +8.6 ps, flat +8.35 ps at the occupancy inputs | top +8.8 ps, flat +8.4 ps |
| register clock | 250 MHz, asynchronous | timed in func mode, crossings listed | same | same |
| scan shift | 100 MHz, full scan | 36 chains each return their pattern; flat shift slack +645 ps setup, +1.0 ps hold | same 36 chains; +656.6 ps setup, +8.4 ps hold | 36 chains, chain 34 with 435 flops; +650.0 ps setup, +8.4 ps hold |
| port budgets | slot 450, event 500, occupancy 550 ps in; register port 1.6 ns; irq 500 ps | held from the mean clock arrival; port skew 6.2 ps at the top | port skew 7.6 ps at the top | port skew 6.2 ps at the top |
| throughput | 24 slots and 16 events a cycle | 24.000 and 16.000 | same netlist | 24.000 and 16.000, nothing frozen |
| counter read | at most 8 core cycles | 7 or 8 by the bank phase (RTL assertion); `reg_ack` 17 core cycles after E0 (bench) | same netlist | same |
| power, for the record | at TT on the workload, SRAM at 0.5 mW each | partition 20.9 mW, top 178.5 mW | partition 20.9 mW, top 178.9 mW | top 179.0 mW |
| static IR drop | 1.5% a level, 3% in all | partition 0.67%, top 1.35% | partition 0.67%, top 1.39% | top 1.39% |
| channels | at most 10 um | 5.83 um | 4.21 um | 4.21 um |
| pins | B0: west and south as A0, north in A0 order; B1: as B0 | | `make compare-pins`: 10 of 10 rules pass | `make compare-pins-b1`: 9 of 9 rules, every pin as in B0 |
| routing layers | partition M1 to M6, top M1 to M7, a third of M6 left to the top | as stated | as stated | as stated |
| SLVT share | at most 25% | 0% | 0% | 0% |
| size | estimate about 170,000 placed cells and 32 SRAMs | 194,834 placed before the clock tree (8 x 22,685 + 13,354, without taps), 222,765 in the final layouts (8 x 25,315 + 20,245), 176,277 synthesized; 32 SRAMs | 195,130 placed before the clock tree (8 x 22,710 + 13,450, without taps), 223,481 in the final layouts (8 x 25,342 + 20,745); 32 SRAMs | 223,578 in the final layouts (8 x 25,342 + 20,842) |
| ECO | B1: no B0 cell moved or removed, at most twice the plan's 80 cells added | | | 97 added (80 and 17 scan hold buffers), 0 moved, 0 removed |
| mutants | caught | 28 of 30, 19 of 20 in control logic; the three survivors proved harmless under stated rules | same bench | 28 of 30, 19 of 20 on the patched RTL |
| bench at other core periods | C0: every run at 0.909 and 0.833 ns, `reg_clk` at 4.0 ns | 24 of 24 (`make bench-periods` on e725be7) | same RTL | 24 of 24 (`make REVISION=b1 bench-periods` on e725be7) |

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

`make handoff`, `make handoff-b0` and `make handoff-b1` build the views that
integration takes, under `build/handoff/a0/`, `b0/` and `b1/`: for `pmu_top`
and for the `pmu_part` abstract, the GDS (the top's with the partitions
merged), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, an SDC per
mode that needs no helper, and the pin order. The hand-off Liberty and SPEF
of each level come from one OpenROAD extraction; the tops' sign-off read the
partition views that the layout flow writes from its own extraction, and
[doc/integration.rst](doc/integration.rst) gives how far the two differ, what
the core must provide, and what changes from A0 to B0 and from B0 to B1.

Known limitations:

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
| `make signoff` | the three revisions from the sources to GDS, the sign-off command on all five levels, the own checks and the hand-off views |
| `make handoff`, `make handoff-b0`, `make handoff-b1` | the hand-off views of one revision under `build/handoff/a0`, `b0` or `b1` |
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
sign-off of both levels; the floorplan, SLVT and B0 outline checks; and the
cases of the floorplan check and the B0 pin comparison, each seen to fail on
its bad inputs. `build/` holds every output and is never committed.
