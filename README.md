# Pilica-PRS

Pilica-PRS is the sidelink positioning reference signal (PRS) processor of a
vehicle-to-everything modem. It takes the demodulator's resource elements
over a 128-bit AXI4-Stream, correlates each scheduled peer's comb against its
Gold sequence, tracks the peer's frequency offset, combines the two visits
of each comb, transforms the spectrum into a delay profile with a
1,024-point IFFT, and reports the first path of up to 64 peers with sub-bin
precision. Four identical hardened engines of two lanes each sit in one row
under the top level `pilica_prs`, in ASAP7 at 1.125 GHz, with 12 SRAM
macros.

<img src="runs/pilica_prs_1_3_final.png" alt="pilica_prs release 1.3 routed: west zone with four memories, four engines in one row" width="720">

## Release 1.3

Release 1.3 lays the top out again from the RTL, with the COMPLETE interrupt
of release 1.2 folded in (``rtl/`` equals the copy that release 1.2's patch
produced), and stitches the top's 11 scan chains again along the shift clock
tree once the tree is balanced on extracted wires (run record *Scan order
along the tree*). The top's hold cells fall from 2,514 to 1,195 and its cell
area from 3,234.2 to 3,067.6 um2. The engine, its layout and its views are
those of releases 1.1 and 1.2. The top's pins, their order and its outline
equal release 1.2's. Release 1.1 is tag v1.1 (commit d0a1e6e) and release
1.2 tag v1.2 (commit de6fbb7); `git checkout TAG && make handoff` builds
either.

## Targets and results

The figures below come from one `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
on a clean checkout of commit d89c9b1 (run record *Release 1.3*): both levels
from the RTL to GDS, sign-off of the engine and the top with their figures
recorded in runs/signoff.csv, and the project's own checks on both. Both
configurations give SIGNOFF PASS in every mode at SS, TT and FF, and every
check of the project's own passes. Sign-off with its release bars
(`--release`) then passes for both levels on the same layouts. The engine's
figures are release 1.1's, since its layout is unchanged.

| target | required | release 1.2 | release 1.3 | status |
| --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup +7.3 ps top, +28.7 ps engine | setup +30.8 ps top, +28.7 ps engine, extracted, propagated clocks | met |
| hold, 8 ps margin in the flow, also at FF | every mode at SS, TT, FF | top +7.7 ps, engine +6.1 ps (FF) | top +8.2 ps, engine +6.1 ps (FF) | met |
| sign-off goals of release 1.3 | setup at least +7.3 ps, hold at least +7.7 ps, cell area at most 3,175 um2, power at most 164.8 mW | +7.3 ps, +7.7 ps, 3,234.2 um2, 164.8 mW | +30.8 ps, +8.2 ps, 3,067.6 um2, 164.3 mW | met |
| hold cells on scan links at the top | at most 250 | 1,291 | 21 | met |
| hold cells on functional ends at the top | at most 1,223, groups of 50 or more traced | 1,223, and 269 more outside the flow's list | 1,174, none outside the list; 8 groups traced (*Scan order along the tree*) | met |
| hold cells at the top, every pass | at most 1,470 | 2,514 listed, 2,789 in all | 1,195 | met |
| flat timing across the hierarchy | setup at least +5.5 ps, hold at least +0.4 ps, every mode at SS and FF | +6.2 ps, +0.4 ps | setup +10.7 ps (func, SS, at `u_report.count[4]`), hold +6.1 ps (every mode at FF, inside the engines; +8.6 ps at the top's own ends) | met |
| pins, pin order, outline | release 1.2's | | equal (`make compare-lef` against release 1.2's abstract) | met |
| port registers within 44.4 ps of the mean | every corner | met | met at both levels (sign-off's clock check) | met |
| slew, capacitance, fanout | Liberty and SDC | met | met at both levels | met |
| report time, last beat to last report | 12,000 cycles | 10,887 cycles | 10,887 cycles (bench workload) | met |
| tracking loop, last RE to new phase | 40 cycles | 39 cycles | 39 cycles, passes with exactly 40-cycle gaps | met |
| cells | 160,744 planned at synthesis (first estimate 127,000) | 178,001 routed | 160,744 synthesized (4 x 36,889 + 13,188); 176,002 routed (4 x 39,366 + 18,538) | synthesized 27% over the first estimate, reported, not mended |
| SRAM macros | 12 | 12 | 12 | met |
| engine utilization | 53% | 52.8% | 52.8% at the frozen outline 160.704 x 105.3 um, 54.9% routed | met |
| die aspect, channels | 6:1, at most 12 um | 729.2 x 121.5 um, 4.03 um | 729.2 x 121.5 um (6.0:1), 4.03 um | met |
| SLVT share | at most 32% | 13.6% | 13.7% of all cells | met |
| scan chains | at most 450, within 5% of 448, one phase each | 434 to 448 | 67 chains of 431 to 448, each on its own phase, all pass the shift simulation on the final netlists | met |
| hold buffers | under 8% of cell area | 1.46% over the design, top 5.98% | 1.10% over the design; engine 0.87%, top 3.01% | met |
| static IR drop, functional, at peak power | 0.5% engine, 1.9% top, their shares of 2.4% (3% at 1.25 x peak) | top 1.32% (VDD), 1.19% (VSS) | engine 0.375% (VSS); top 1.31% (VDD), 1.19% (VSS) | met |
| static IR drop, shift, random fill, at its power, memories at their stated power | 0.5% engine, 1.9% top | top 1.15% (VDD), 0.88% (VSS) | engine 0.460% (VSS), top 0.996% (VDD), 0.877% (VSS) | met |
| routing layers | engines M1 to M6, top to M7, M8 and M9 supply | as set | as set; DRC and LVS pass at both levels | met |
| coverage | 90% of lines and branches | | top 99.7% and 99.4%, engine 99.8% and 99.3% (the design's own bench) | met |
| mutants by the design's own bench, all draw and control draw | 85% and 70% | | top 29 of 30 and 19 of 20; engine 27 of 30 and 19 of 20 | met |

Memory power and the paths through the memories rest on their typical-only
views, so the IR drop, the power and those paths are estimates.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, a
bit-accurate reference model, the RTL with COMPLETE, the self-checking
top-level testbench, an engine port testbench, unit tests, probe benches,
constraints for the functional, shift and capture modes of both levels, the
flow of both levels from synthesis to GDS with the top's scan order stage,
and the hand-off views (`make handoff`, `make handoff-results`). Both levels
sign off, and signoff/pending holds no row.

Known weaknesses:

- The design synthesizes to 160,744 cells, 27% over the estimate of 127,000
  at LANES_PER_ENGINE = 2. Only two lanes an engine give the 12 macros, so
  the size parameter cannot bring it nearer.
- Engine 2's inputs take 169 of the top's functional hold cells in the
  functional closing: its clock wire is set against the top's mean at SS,
  and at FF its inputs' hold is tight against the broadcast and context taps.
  Engines 0, 1 and 3 take none. Setting the wires at FF too is untried.
- The flow's hold WNS at FF ends at +7.7 ps, under its 8 ps margin, at the
  input port end `u_ingress.beat_zero` in the test modes, which lacks the
  functional setup to spare that a port hold cell needs. Sign-off's worst
  hold is +8.2 ps (functional mode at FF), +8.3 ps in the test modes.
- Flat timing counts the input ports' budgets from the mean over every
  register, the engines' included, which lay up to 16.5 ps after the top's
  own mean at SS and 9.7 ps before it at FF when measured in release 1.1
  (not measured again), so the input ports' paths need more margin at the
  top than sign-off asks for.
- The top-level bench takes 47 to 53 s of simulation (53 s in the release
  run), over the 40 s that sign-off advises, so its gate-level simulation and
  mutant runs are slow.
- Four engine mutants survive the top-level testbench, which at a release is
  the engine's only bench (the queue order with both lanes waiting, a reset
  value that the configuration beat overwrites, a held beat captured without
  its valid, and an extra rotation after the last symbol), each argued to
  change no output at the top's ports, without a proof. At the top two
  mutants inside the engines survive: the search queue's order
  (`prs_lane_queue.sv`, line 28) and the combiner's memory write with
  `read_now` held low (`prs_combine.sv`, line 120).
- The layout tool's setup repair pads badly missed hold ends by itself in
  the tree and routing stages, outside the flow's hold cell list. The scan
  order stage takes those cells out (732 in the release run), and the
  project's targets count every hold cell of the layout.
- The hold cell list (`hold_buffers.txt`) is written by the tree stage and
  appended by each repair stage after it. When the tree stage runs again with
  an equal result, the stages after it are not redone and the list loses
  their entries: a development run that redid the engine's tree stage left
  613 of its 718 hold cells listed. A clean build lists them all. The hold
  census and the targets of both levels count the hold cells from the layout
  itself and only compare the list with that count.
- Memory power and the paths through the memories rest on their typical-only
  views, so IR drop, power and those paths are estimates.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test suite, in groups that run side by side: model self-test, sign-off front checks with mutants and coverage, unit tests, probe benches, the engine through its layout with its equivalence check, early sign-off of both levels, floorplan checks and the project's checks on their wrong cases |
| `make handoff` | the engine and the top to GDS, with LEF, Liberty and SPEF at SS, TT and FF, netlists, constraints by mode and the scan chain definitions, the top's traced in its final netlist, in build/handoff |
| `make signoff` | `make handoff`, then sign-off of the engine and the top, the checks outside sign-off on both, and the IR and hold summaries for hand-off |
| `make handoff-results` | the engine's and the top's IR drop in functional and shift mode and hold slack in every mode at SS and FF, with the hold cell counts and the drop maps, in build/handoff/results, from the last sign-off and checks |
| `make checks` | the project's own checks: flat timing, shift-mode IR drop, scan shift through every chain, targets, the four-state check |
| `make scan-order-estimate`, `make scan-order-estimate-engine` | the top's or the engine's scan order judged after the tree on placement estimates, changing nothing |
| `make hold-census`, `make hold-causes` | the hold cells of the engine and the top on one count (every cell named hold*, whatever its master now, and every other cell of a hold cell master) by class, by pass and on scan links by kind, the cells that layout added by class, and each group of 30 or more functional hold cells timed before the pass that added it, with its cause, in build/checks; measurements that never start a layout stage |
| `make compare-lef RELEASED_BUILD=path` | both levels' abstracts against a release's build folder: outline, pins, their order and shapes |
| `make endpoints-LEVEL` | the slack of every end in each mode and corner as the flow times it; `scripts/compare_timing.py LEVEL` compares it with sign-off's |
| `make clock-tree` | each clock's insertion delay and skew at the registers and memories of the engine alone and of the top flat, for every mode at SS, FF and TT, in build/checks/clock_tree; a measurement |
| `python3 tb/run_bench.py` | the testbench's runs in the simulator |

`signoff` is a required tool: it is the project's sign-off, configured in
signoff/ for each level, and only its SIGNOFF PASS counts as signed off. The
tools that run each step, with their versions, are listed in
tools/README.rst.

## Documents

- doc/specification.rst: how the block works, its numerics and clocking
- doc/interface.rst: ports, registers, formats and the order of requests
- doc/floorplan.rst: the outline, sizes and margins derived from synthesis
- doc/design_review.rst: the review's findings and the runs that cover them
- runs/: the record of each run that decided something
