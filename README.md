# Seamark-PMU

Seamark-PMU is the performance accounting unit of one SMT8 server core. Every
cycle it charges each of 24 dispatch, issue and retire slots to one of 17
categories of one thread, charging a stall on a full shared structure to the
thread that holds most of it, and counts 64 event codes on 16 channels. It
keeps 96 counters of 48 bits for each of the eight threads, and software reads
and writes them over a four-phase register port on its own clock. It is built
in ASAP7 at 1.0 GHz as a top, `pmu_top`, with eight copies of a hardened
partition, `pmu_part`, each with four SRAM macros (32 in all).

The block is delivered as revisions A0, B0, B1, C0, D0 and D1. B0 has the A0
width at 0.94 of the A0 height. B1 is the B0 block with a counter freeze,
made as an all-layer ECO of the routed B0 top. C0 is the 1.1 GHz grade of
B1, the same RTL synthesized and laid out again at both levels for a
0.909 ns core clock, in the B0 outline with B1's pins. D0 is C0 laid out
again at both levels with spare cells in the base layers (gate groups within
20 um of every cell, flop groups within 10 um of the control logic), so that
a later functional change can be made in the metal and via layers alone.
D1 is the first such change: an interrupt cause register (`IRQ_CAUSE`, top
offset 0xF4), made on the routed D0 top in M1 to M6 and V1 to V5 with 48 of
D0's spares.

![The routed D1 top with its eight D0 partitions](doc/images/pmu_top_d1.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers,
the cycle an access covers, resets) and [doc/plan.rst](doc/plan.rst) (structure,
pipeline, floorplan, clocks and power, with the sizes derived). Chip
integration reads [doc/integration.rst](doc/integration.rst). The review of the
plan is [doc/design_review.rst](doc/design_review.rst). Every run that decided
something is in [runs/](runs/index.rst). Which tool runs each step is in
[tools/README.rst](tools/README.rst).

## Status

Release 1.5 (commit 1624cfa) is signed off. One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with an empty
`build/` and an empty `HOME`, rebuilt all ten levels to GDS, B1's and D1's
ECOs included, gave `SIGNOFF PASS` at every level, passed every own check and
built every hand-off, in 187 minutes
([runs/release-1.5.rst](runs/release-1.5.rst)). Later commits change only
documents (`README.md`, `doc/`, `runs/`). Three of the project's own
targets are unmet: D0's spare cost at placement against C0, and D1's two
shift targets, each with its figure and cause under the known limitations.
[signoff/pending](signoff/pending) is empty.

The RTL was last changed in commit 94783a3. B1's and D1's changes to
`pmu_access` are patches in [eco/b1](eco/b1) and [eco/d1](eco/d1) that make
applies to copies, so `rtl/` and `tb/` stay as delivered, and D0 lays out
C0's netlists again. The tests of the three repairs that every revision
shares (the overflow flag on a write after a wrap, one report of an ECC
error on an idle thread, an access that a register reset just before E0
could split) are in [tests/repair](tests/repair): two bench tests that a
patch of their own adds to each lineage's sign-off bench, and unit tests of
the access unit and the register side (`make test-repairs`).

## Targets and results

The figures come from release 1.5 (commit 1624cfa): its sign-off runs
(result lines in [runs/signoff-release-1.5.txt](runs/signoff-release-1.5.txt)),
the own checks of the same run (flat timing, scan, pins, SLVT, spares, the
ECO reports), and the flow reports of its layouts (sizes and utilization).
The bench at other core periods is not part of `make signoff` and comes
from `make bench-periods` of A0, B1 and D1 on a working tree of the same
commit (D1's of 66a886e, which adds documents only), 24 of 24 each.
Closed: every sign-off check at every level, every own check, and every
target of the table but the rows marked unmet. Open: those three rows (D0's
spare cost at placement against C0, D1's two shift targets), each with its
cause under the known limitations.

| target | specification | A0 | B0 | B1 | C0 | D0 | D1 |
|---|---|---|---|---|---|---|---|
| outline | B0: A0 width, at most 0.94 of the A0 height; C0: as B1; D0 top: as C0 | die 445.284 x 197.640 um; partition 100.872 x 83.700 um | die 445.284 x 185.760 um (94.0%); partition 102.060 x 77.760 um | as B0 (sign-off `frozen` check) | as B1 (sign-off `frozen` check); partition 102.060 x 77.760 um as B0 | as C0 (sign-off `frozen` check against the routed C0 top); partition 103.140 x 77.760 um, 1.08 um wider than C0 for its spares | as D0 (sign-off `frozen`: base layers, clock tree, pins, pin order and outline of the routed D0 top); D0 partitions |
| partition utilization, before the clock tree | A0 45%, B0, C0 and D0 at most 48% | 44.7% (47.4% after the tree) | 47.7% (50.6% after the tree) | B0's partition | 47.6% (50.2% after the tree) | 47.7% with the spares (50.5% after the tree); 48.2% in C0's outline, so the partition widened | D0's partition |
| core clock, setup at SS 0.63 V 100 C | 1.0 ns (C0, D0 and D1: 0.909 ns), 30 ps uncertainty, 5% OCV | partition +69.3 ps, top +32.0 ps, flat +24.9 ps | partition +83.0 ps, top +27.6 ps, flat +21.4 ps | top +26.5 ps, flat +21.3 ps | partition +35.0 ps, top +65.8 ps, flat +35.8 ps | partition +26.4 ps, top +51.3 ps, flat +33.5 ps | top +51.3 ps, flat +33.5 ps |
| hold at FF | 8 ps uncertainty | partition +13.4 ps, top +11.9 ps, flat +8.2 ps | partition +12.1 ps, top +10.3 ps, flat +12.0 ps | top +9.9 ps, flat +12.0 ps | partition +4.4 ps, top +8.4 ps, flat +10.8 ps | partition +8.9 ps, top +11.1 ps, flat +11.4 ps | top +11.1 ps, flat +11.1 ps |
| register clock | 250 MHz, asynchronous | timed in func mode, crossings listed | same | same | same | same | same |
| scan shift | 100 MHz, full scan | 36 chains each return their pattern; flat shift slack +730.0 ps setup, +8.2 ps hold | same 36 chains; +689.0 ps setup, +12.0 ps hold | 36 chains, chain 34 with 436 flops; +688.9 ps setup, +12.0 ps hold | 36 chains, stitched afresh (top 423, 424, 425, 146 flops); +565.7 ps setup, +7.3 ps hold | 36 chains, stitched afresh with the spare flops (top 423, 424, 447, 160 flops); +545.6 ps setup, +11.4 ps hold | D0's 36 chains, the `CAUSE` flops in chain 34; +509.8 ps setup, +11.1 ps hold |
| port budgets | slot 450, event 500, occupancy 550 ps in; register port 1.6 ns; irq 500 ps | held from the mean clock arrival; port skew 8.4 ps at the top | port skew 6.9 ps at the top | port skew 6.6 ps at the top | port skew 5.9 ps at the top; partition budgets per port group (fan-out 0.68, control 0.70, request 0.50, outputs 0.58, `init_busy` 0.63 ns) | port skew 4.2 ps at the top; partition budgets as C0 | port skew 5.4 ps at the top; partition as D0 |
| throughput | 24 slots and 16 events a cycle | 24.000 and 16.000 | same netlist | 24.000 and 16.000, nothing frozen | 24.000 and 16.000 at 0.909 ns | 24.000 and 16.000 at 0.909 ns | 24.000 and 16.000 at 0.909 ns |
| counter read | at most 8 core cycles | 7 or 8 by the bank phase (RTL assertion); `reg_ack` 17 core cycles after E0 (bench) | same netlist | same | 7 or 8 (B1 RTL); `reg_ack` 19 or 20 core cycles after E0 at 0.909 ns, by the clock phase (bench) | as C0; `reg_ack` 19 or 20 core cycles after E0 at 0.909 ns, by the clock phase (bench) | as C0; `reg_ack` 19 or 20 core cycles after E0 at 0.909 ns, by the clock phase (bench); `IRQ_CAUSE` at E0 + 1 |
| power, for the record | at TT on the workload, SRAM at 0.5 mW each | partition 20.9 mW, top 179.0 mW | partition 20.9 mW, top 178.2 mW | top 178.2 mW | partition 22.5 mW, top 193.2 mW | partition 22.4 mW, top 192.4 mW | top 192.4 mW |
| static IR drop | 1.5% a level, 3% in all (C0 to D1: 1.0% partition, 2.0% top) | partition 0.67%, top 1.36% | partition 0.67%, top 1.39% | top 1.39% | partition 0.72%, top 1.49% | partition 0.72%, top 1.51% | top 1.51% |
| channels | at most 10 um | 5.83 um | 4.21 um | 4.21 um | 4.21 um | 2.70 um | 2.70 um |
| pins | B0: west and south as A0, north in A0 order; B1: as B0; C0: as B1; D0: as C0 | - | `make compare-pins`: 10 of 10 rules pass | `make compare-pins-b1`: 9 of 9 rules, every pin as in B0 | `make compare-pins-c0`: 9 of 9 rules, every pin as in B1 | `make compare-pins-d0`: 9 of 9 rules, every pin as in C0 | `make compare-pins-d1`: 9 of 9 rules, every pin as in D0 |
| routing layers | partition M1 to M6, top M1 to M7, a third of M6 left to the top | as stated | as stated | as stated | as stated | as stated | changed nets on M2 to M6; V6, M7 and above as D0 |
| SLVT share | at most 25% | 0% | 0% | 0% | partition 4.2%, top 4.3% in the final layouts (2.3% and 4.4% placed) | partition 4.8%, top 4.8% in the final layouts (3.3% and 8.3% placed) | top 4.8% (D0's cells) |
| size | estimate about 170,000 placed cells and 32 SRAMs | 194,269 placed before the clock tree (8 x 22,670 + 12,909, without taps), 224,040 in the final layouts (8 x 25,428 + 20,616), 176,574 synthesized; 32 SRAMs | 195,392 placed before the clock tree (8 x 22,742 + 13,456, without taps), 222,018 in the final layouts (8 x 25,374 + 19,026); 32 SRAMs | 222,115 in the final layouts (8 x 25,374 + 19,123) | 193,145 placed before the clock tree (8 x 22,596 + 12,377, without taps), 218,745 in the final layouts (8 x 24,898 + 19,561); 32 SRAMs | 197,138 placed before the clock tree (8 x 22,959 + 13,466, without taps), 225,335 in the final layouts (8 x 25,553 + 20,911), spares included; 32 SRAMs | D0's cells, 48 spares connected |
| ECO | B1: no B0 cell moved or removed, at most twice the plan's 80 cells added | - | - | 97 added (80 and 17 scan hold buffers), 0 moved, 0 removed | neither the functional nor the shift-mode pass found anything to repair | neither pass found anything to repair | metal-only: 0 cells added, removed, moved or resized; 93 nets rerouted, each with changed pins; M1 to M6 and V1 to V5 change |
| mutants | caught | 28 of 30, 18 of 20 in control logic at the top, 28 of 30, 20 of 20 at the partition; the survivors are listed under the known limitations | top 28 of 30, 18 of 20, partition 28 of 30, 20 of 20 | 28 of 30, 18 of 20 on the patched RTL | top 28 of 30, 18 of 20, partition 28 of 30, 20 of 20 on the B1 RTL at 0.909 ns | top 28 of 30, 18 of 20, partition 28 of 30, 20 of 20 on the B1 RTL at 0.909 ns | 28 of 30, 18 of 20 on the D1 RTL at 0.909 ns |
| bench at other core periods | C0: every run at 0.909 and 0.833 ns, `reg_clk` at 4.0 ns | `make bench-periods`: 24 of 24 | same RTL | `make REVISION=b1 bench-periods`: 24 of 24 | the B1 RTL's 24 of 24; the sign-off bench runs at 0.909 ns, 16 of 16 items at the top | C0's RTL; the sign-off bench runs at 0.909 ns, 16 of 16 items at the top | `make REVISION=d1 bench-periods`: 24 of 24; the sign-off bench, 16 of 16 items |
| spare gate groups | every standard cell within 20 um of a complete gate group | none | none | none | none | partition 20 on a 5 x 4 grid, worst 19.65 um; top 69 on a cover of the rows, worst 17.76 um | 60 of 69 complete; a cell 40.38 um from a complete group (reported) |
| spare flop groups | every cell of the control regions within 10 um of a flop group on the clock of the registers beside it | none | none | none | none | partition 22 (4 on `clk`, 18 on the gated clock), worst 8.12 um; top 18 (11 on `clk`, 7 on `reg_clk`), worst 7.64 um | 14 of 18 complete (7 on `clk`, 7 on `reg_clk`); control cells up to 10.07 um from one (reported) |
| spare insertion cost at placement | at most 5 ps of placed worst slack | - | - | - | - | unmet against C0: placed partition +46.8 ps (C0 +70.1), top +50.5 ps (C0 +82.8); at the insertion itself the partition keeps +53.2 ps | - |
| control-region slack | the worst SS setup slack of each region at least one insertion's cost (46.8 ps at 10 um, derived in [doc/spare_cost.txt](doc/spare_cost.txt)) | - | - | - | - | every region meets: top request +76.7 ps the least, partition regions +183.8 ps and more (flat, SS) | not reported |
| endpoints behind a changed net | within the shift computed before the tap (D1) | - | - | - | - | - | unmet: 112 of 194 move by more than that plus 1 ps (worst 104.7 ps against 6.8 ps computed, at a scan input) |
| other endpoints | within 1 ps of D0 (D1) | - | - | - | - | - | unmet: 996 of 6,595 move by more than 1 ps (worst 8.9 ps) |

The partition and flat setup and hold figures include the SRAM paths, and
`fakeram7_64x28` has a timing view only at the typical corner, so those
figures and every power figure are estimates. The kit ships no layout of the
SRAM, so DRC and LVS take the 32 SRAMs as black boxes at their LEF pins and
nothing inside the macros was checked. The plan's "Sizing" section
corrects the size estimate to the measured size. `COUNTERS` is 96, the
lowest value allowed, and nothing was padded or cut.

## Known limitations

- B0 lays out A0's netlists again, so the holder search keeps its
  synthesized form, and the B0 top meets setup only once the flow's setup
  repair after the clock tree has run.
- Only the functional and shift modes are timed. A scan capture cycle is not.
- Four mutants of the top's draw survive the bench. `make prove-survivors`
  proves that mutants 9, 16 and 92 change no output, mutant 9 only for a
  master that keeps the handshake and mutants 16 and 92 only under two rules
  of `pmu_access` that were read from its RTL, not proved
  ([runs/bench.rst](runs/bench.rst)). Mutant 109 (`drain_count[1]` of a
  partition inverted) lengthens the drain after a disable from 140 to 142
  cycles, which only keeps that partition's clock running two cycles
  longer; this was worked out from the RTL, not proved. Two survivors of the
  partition's draw (2, `enable_q` held at 1, and 8, the clock gate's test
  enable held at 1) keep the partition's clock running while its thread is
  idle, which the interface note allows ("Memory protection"), so no test of
  the note can catch them. Their miters in `make prove-survivors` fail, as
  expected for changes that show at the pins.
- Only one of the 30 mutants of the B1 run lies in the freeze logic, so the
  wrong-model runs of that record carry most of the evidence for the B1
  tests.
- The bench's twelve runs take more simulator time than the 40 s that
  sign-off asks for at some levels in release 1.5: 44 s for B1, 45 and
  50 s at the C0 and D0 partitions and 50 s at the C0 top (the other levels
  27 to 38 s). A register transfer spans more core cycles at 0.909 ns, and
  the B1 and D1 benches have more tests.
- In the B1 random test, only threads alone on their `irq` line are armed,
  and no route is written while a thread is armed, so that the model knows
  each armed thread's interrupt exactly.
- The freeze bound of W + 119 and the flag bound of W + 116 count seven
  counter accesses in one take interval, which the register port cannot
  bring about. The bench reaches W + 109 and checks the rule from the `irq`
  rise exactly.
- The B1 router moved 78 nets whose pins did not change (138 rerouted, 60
  with changed pins). The ECO report holds every endpoint's slack against
  B0: 882 of 6,721 lost more than 1 ps, and the least slack left at any of
  them is 12.4 ps (FF hold at `u_access.req_wdata[11]`'s scan input).
- The C0 partition meets hold at FF by 4.4 ps alone (10.8 ps inside the
  flat top), the least margin of any figure.
- C0's occupancy registers are not clocked at the early edge of the port
  registers' window, because the classifier group that this would serve
  meets without it. In flat timing at SS the
  top's port registers stand 0 to 11.2 ps after the mean of all registers,
  partitions' included, inside the 30 ps limit.
- The clock report gives the slew at the clock tree's buffer and gate pins
  as well, without judging it. A0's `reg_clk` root buffer input has 70.4 ps
  at TT, over the 60 ps that sign-off holds the registers' clock pins to.
- The D0 partition meets setup by 26.4 ps alone (C0 35.0 ps; flat +33.5 ps
  over the whole D0 block).
- D0 misses its own target for the spares' cost at placement against C0:
  the placed partition has +46.8 ps (C0 +70.1 ps) and the placed top
  +50.5 ps (C0 +82.8 ps). The two placements differ beyond the spares (D0's
  wider partition, its own global placement); at the insertion itself the
  partition's worst slack stays +53.2 ps, and the top's was not measured
  there.
- D0's control region for the clock-gate enable holds the registers that
  form the enable (`enable_q`, `rst_q`), not the gate itself, which the
  tree builder places after the spares stand. Flop groups are planned per
  clock over all regions of that clock, and a region counts every group on
  its clock.
- The spare check reads `dont_touch` from the spare list that the flow
  writes, because a DEF does not carry it.
- D1 misses both shift targets of its review (D1-1). Behind the changed
  nets, 112 of 194 endpoints move by more than their computed shift plus
  1 ps, the most at a scan input after a `CAUSE` flop (104.7 ps against
  6.8 ps computed at `spare_f01_c0`, with 662.8 ps of slack left),
  since the estimate of a changed net does not see its route's detours.
  Elsewhere, 996 of 6,595 endpoints move by more than 1 ps, by 8.9 ps at
  most: held wires now run beside and across new wires, whose coupling
  sign-off's extraction counts as grounded capacitance. Neither brought a
  new setup or hold failure (ECO report of the D1 layout; the spacings
  tried are in [runs/d1-eco.rst](runs/d1-eco.rst)).
- A split access needs the layout's spread, which zero-delay simulation does
  not have, and the sign-off bench may not reach inside the design, so the
  register reset's repair is shown by a unit test with a model of the spread
  (`tests/repair/access_split_tb.sv`), not by the sign-off bench, and by the
  reset-reach check on the netlists. That check does not follow a one-cycle
  split into the registers that read a register that the reset resets
  (`req_sel`, `top_pending`), and takes the outputs of macros and
  partitions as registers.
- The bench test of the ECC repair meets the fold that forwards from R - 4
  on thread 0 only in the access that it aims at after a core reset: one
  word off, mutants in partition 0 pass, and nothing in the test checks the
  aim. A second report from the R - 2 forward lands before software's clear
  and cannot be seen in `ECC_STATUS`, so a mutant that ignores `newer_hit`
  there would survive the bench (the draws above hold none).
- `IRQ_CAUSE`'s set-wins rule and the clear at E0 + 1 cannot be seen at the
  pins, so no bench test checks them: an RTL copy with the clear winning
  passes every test. Sign-off's `equiv` and `rtl` prove that the D1 layout
  implements the RTL's set-wins form.
- After D1 the spare rules of D0 no longer hold at the top: control cells
  lie up to 10.07 um from a complete `clk` flop group (10 um in D0) and
  some cells 40.38 um from a complete gate group (20 um). The spare check
  reports these distances and judges only that each region keeps a complete
  group. The gate groups beside the read block (`spare_g40`, `spare_g41`)
  and three flop-group cells are left out because the router could not
  reach their pins past the held wires.
- D1's write data taps share their nets with buffers of the write data
  tree, at a computed cost of 3.0 to 12.9 ps to those loads.
- The partition's hand-off shift SDC sets the clock gate's test enable to 0,
  because OpenSTA passes no rising edge through the kit's gate while it is 1.
  A plain session then times every register, and integration sees warning
  STA-1521.

## Releases

- [Release 1.0](runs/release-1.0.rst), commit 748f662, with A0 and B0.
- [Release 1.1](runs/release-1.1.rst), commit 1e4b2af, adds B1.
- [Release 1.2](runs/release-1.2.rst), commit 50a8f6a, adds C0.
- [Release 1.3](runs/release-1.3.rst), commit 29ec5c3, adds D0.
- [Release 1.4](runs/release-1.4.rst), commit 248a459, adds D1.
- [Release 1.5](runs/release-1.5.rst), commit 1624cfa, the six revisions
  laid out again on the repaired RTL.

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
| `make gds-part-d0`, `make gds-top-d0`, ... | the D0 copy with its spare cells, after the C0 netlists that it reads |
| `make REVISION=d0 own-checks`, `make REVISION=d0 check-spares` | D0's own checks (C0's and the spare check with its failure cases), and the spare check alone on both final layouts |
| `make gds-top-d1`, `make eco-report-d1`, `make REVISION=d1 own-checks` | the D1 copy after the D0 files that it reads: the patched sources, the metal-only ECO and GDS, the ECO report against D0, and D1's own checks |
| `make signoff` | the six revisions from the sources to GDS, the sign-off command on all ten levels, the own checks and the hand-off views |
| `make handoff`, `make handoff-b0`, ..., `make handoff-d1` | the hand-off views of one revision under `build/handoff/a0` to `d1` |
| `make slvt-share`, `make slvt-share-final-c0` | the SLVT share of each level's placed layout, and of C0's final layouts |
| `make handoff-sdc-check` | the stand-alone hand-off SDC read in a fresh session against the sign-off slack |
| `make doc-pictures` | the pictures in `doc/images` from the final DEFs |
| `make bench-periods`, `make REVISION=b1 bench-periods` | every sign-off bench run with `clk` at each of `BENCH_PERIODS` (0.909 and 0.833 ns) and `reg_clk` at 4.0 ns |
| `make test-bench-faults` | the bench and model copies with one deliberate error each, which must all fail |
| `make test-repairs` | the tests of the three repairs on the mended sources of the A0, B1 and D1 lineages, which must pass, and on the sources before the mends, which must fail |
| `make reset-reach`, `make REVISION=d1 reset-reach`, `make test-reset-reach` | the check that no asynchronously asserted reset reaches a register that it does not reset, on the synthesized netlists of a revision's two levels, and its failure cases |
| `make prove-survivors` | the equivalence proofs behind the reasons for the surviving mutants (about 25 minutes) |

The hand-off of each level (`pmu_top` and the `pmu_part` abstract) holds its
GDS (the top's with the partitions merged), LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner, an SDC per mode that stands alone, and the pin
order (edge, order, coordinates, layer and size of every signal pin). Its
Liberty and SPEF come from one OpenROAD extraction, while the tops' sign-off
reads the partition views that the layout flow writes from its own
extraction. The integration notes give how far the two differ, what the core
must provide and what changes from one revision to the next.

CI runs the sign-off bench at both levels with coverage and mutants at the
top, the B1 bench with coverage and mutants on the patched RTL, and the D1
bench with coverage on its patched RTL (its mutants are drawn by the whole
sign-off of `pmu_top_d1` in `make signoff`); the B1 bench with `clk` at
0.909 ns and the bench fault cases; the tests of the repairs on the mended
and pre-mend sources, and the cases of the reset-reach check; the
partition's flow through placement, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an open
supply; the equivalence of that placed netlist with the RTL; the early
sign-off of both levels of A0, C0 and D0 (the C0 and D0 legs build their
partition to its routed views and place their top on them); the floorplan,
SLVT and B0 outline checks; and the cases of the floorplan check and the B0
pin comparison, each seen to fail on its bad inputs. The legs run in four
lanes side by side with fixed shares of the 15 cores (sign-off of the tops,
the B1 bench, the D1 bench and the repair tests, the layouts), after the
patched sources and benches are made once; `build/ci/legs.txt` gives each
leg's wall and processor time. From a clean checkout of commit fbbc43b,
with no `HOME`, on an otherwise idle machine, the 22 legs passed in 818 s
(14 minutes). `build/` holds every output and is never committed.
