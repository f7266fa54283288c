# Seamark-PMU

Seamark-PMU is the performance accounting unit of one SMT8 server core. Every
cycle it charges each of 24 dispatch, issue and retire slots to one of 17
categories of one thread, charging a stall on a full shared structure to the
thread that holds most of it, and counts 64 event codes on 16 channels. It
keeps 96 counters of 48 bits for each of the eight threads, and software reads
and writes them over a four-phase register port on its own clock. It is built
in ASAP7 at 1.0 GHz as a top, `pmu_top`, with eight copies of a hardened
partition, `pmu_part`, each with four SRAM macros (32 in all).

![The routed top with its eight partitions](doc/images/pmu_top.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers,
the cycle an access covers, resets) and [doc/plan.rst](doc/plan.rst) (structure,
pipeline, floorplan, clocks and power, with the sizes derived). The review of
the plan is [doc/design_review.rst](doc/design_review.rst). Every run that
decided something is in [runs/](runs/index.rst). Which tool runs each step is
in [tools/README.rst](tools/README.rst).

## Status

Base outline (A0) only: routed, filled and streamed to GDS at both levels.
The reduced outline (B0) is derived (`make b0-outline`) but not built.
Both levels are signed off in A0: `SIGNOFF PASS pmu_part` (commit 449f214)
and `SIGNOFF PASS pmu_top` (commit b448988, which changed only `runs/`). What the sign-off command does not measure and is not
met stands in [signoff/pending](signoff/pending): the size, and B0.

RTL freeze: commit 6aa7cf7, the last change under `rtl/`. The A0 outlines
at freeze are a partition of 100.872 x 83.700 um and a die of 445.284 x
197.640 um; B0 derives a die of 445.284 x 185.760 um (0.94 of A0) with
partitions of 101.466 x 77.760 um at 48.0%. Later RTL changes need a reason
from a report, a review or a failing test.

`make signoff` from a clean clone of commit 404a9ab rebuilt both levels to
GDS in 38 minutes, gave `SIGNOFF PASS` for both, with every figure within 2%
of [runs/signoff.csv](runs/signoff.csv), and passed every own check (flat
timing, clock report, scan shift, four-state run, floorplan, SLVT and B0).

Figures are from those two sign-off runs (`build/signoff/NAME/report.json`,
result lines in [runs/](runs/index.rst)) unless the row names another run.
The flat timing and the own scripts ran on the same layouts, which rebuild
byte for byte from the current commit.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +82.3 ps, top +37.6 ps, flat +26.7 ps | sign-off slack; `make flat-timing` |
| hold at FF | 8 ps uncertainty | partition +11.4 ps, top +4.2 ps, flat +1.0 ps | sign-off slack; `make flat-timing` |
| register clock | 250 MHz, asynchronous | timed in both levels' func mode, crossings bounded | sign-off slack, crossings |
| scan shift | 100 MHz, full scan | 36 chains, each returns its pattern; shift slack flat +645 ps setup, +1.0 ps hold | `make scan-shift-part scan-shift-top flat-timing` |
| port budgets | slot 450, event 500, occupancy 550 ps in; register port 1.6 ns; irq 500 ps | held by the SDC from the mean clock arrival; port registers within 5.5 ps of their mean (limit 30) | sign-off sdc, clocks |
| throughput | 24 slots and 16 events a cycle, none lost | 24.000 and 16.000 | `FIGURE` lines of `test=workload` |
| power | for the record | partition 20.9 mW, top 178.5 mW with its eight partitions, at TT on the workload; SRAM power from its Liberty view plus the 0.5 mW each that the specification counts | sign-off power (estimate: typical-only SRAM view) |
| counter read | at most 8 core cycles from sampled request to the top's register | 7 or 8 by the bank phase, bounded by an RTL assertion | bench, all runs |
| partition utilization | 45% | 44.8% placed (47.5% after the clock tree and repairs) | run part-c96; sign-off placement |
| channels | at most 10 um | 5.83 um | `make check-floorplan` |
| routing layers | partition M1 to M6, top M1 to M7, a third of M6 left to the top | as stated; M6 bands free in the partition's abstract | `make check-floorplan`; sign-off routing |
| SLVT share | at most 25% | 0% | `make slvt-share` |
| static IR drop | 3% per rail, 1.5% a level, SRAM at 0.5 mW | partition 0.67%, top 1.35%, 2.02% together | sign-off ir |
| size | about 170,000 placed cells and 32 SRAMs | 176,277 synthesized; 194,886 placed before the clock tree (8 x 22,673 + 13,502); 222,765 in the final layouts (8 x 25,315 + 20,245, with clock trees, port and hold buffers); 32 SRAMs; `COUNTERS` at 96, the smallest allowed | sign-off figures; runs part-c96, top-c96 |
| B0 outline | height at most 0.94 of A0, partition utilization at most 48% | derived: 445.3 x 185.8 um, partitions at 48.0%; not built | `make b0-outline` |

What is open is listed, with its figure and cause, in
[signoff/pending](signoff/pending).

## Building

The project needs the machine's `signoff` command (the project's sign-off),
the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform
under `$FLOW_HOME`, Verilator, KLayout and OpenROAD.

| command | does |
|---|---|
| `bash .ci/run` | the test command: the CI legs, ending in a line `N passed, M failed` |
| `make ci` | the same legs without the environment set-up |
| `make place-part`, `make gds-part`, `make views-part` | the partition to placement, to GDS, and its routed views |
| `make place-top`, `make gds-top` | the top to placement and to GDS |
| `make signoff` | both levels from the sources to GDS, the sign-off command on each, then the project's own checks (38 minutes on this machine) |
| `make handoff` | each level's GDS, netlist, parasitics per corner and SDC, the partition's LEF and timing views, and the pin order, under `build/handoff` |
| `make doc-pictures` | the pictures in `doc/images` from the final DEFs |

CI runs the sign-off bench at both levels with coverage and mutants at the
top; the partition's flow through placement, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an open
supply; the equivalence of that placed netlist with the RTL; the early
sign-off of both levels; and the floorplan, SLVT and B0 checks, one of them
seen to fail on its bad cases. `build/` holds every output and is never
committed.
