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

<img src="runs/pilica_prs_1_4_final.png" alt="pilica_prs release 1.4 routed: west zone with four memories, four engines in one row, taps in the strips over each engine" width="720">

## Release 1.4

Release 1.4 lays out both levels again from release 1.3's RTL, with the hold
cells taken at their causes (run record *Hold budget at the engine's
boundary and the trees*). The engine's data inputs take a 45 ps minimum
input delay from the window in which the top clocks the taps that launch
them, and its chains are stitched again along its tree before any hold
repair. At the top the taps sit over their own engines on leaves of their
own, the engines' clock wires run on a wide rule and are set at both
corners, the configuration tree is balanced against the core tree at the
registers that cross between them, and the memories hang on leaf nets of their own. The
engine's M5 supply straps stand closer (4.32 um), which keeps its shift-mode
IR drop inside its share. On one count (every cell named `hold*`, whatever
its master now, and every other cell of a hold cell master) the design's
hold cells fall from 4,214 to 1,226. The function, the RTL, the testbench, both levels' pins, their order
and their outlines are release 1.3's. Release 1.3 is commit 9c3d45a, 1.2
de6fbb7 and 1.1 d0a1e6e; `git checkout COMMIT && make handoff` builds each.

## Targets and results

The figures below come from one `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
on a clean checkout of commit 59d5124 (run record *Release 1.4*): both levels
from the RTL to GDS, sign-off of the engine and the top with their figures
recorded in runs/signoff.csv, and the project's own checks on both. Later
commits add the `make ir-regrid` measurement and touch documents and
records; the clock tree and hold cause figures come from `make clock-tree`
and `make hold-causes` on the same build.

Both levels give SIGNOFF PASS in every mode at SS, TT and FF: the engine with
27 checks and the top with 28, their goals among them. Every check of the
project's own passes but one: the targets check of the top, on its hold
cell count (see below), which stands in signoff/pending. Sign-off with its
release bars (`signoff run --release`) passes for both levels on the same
layouts: the engine with 28 checks and the top with 29.

| target | required | release 1.3 | release 1.4 | status |
| --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup +30.8 ps top, +28.7 ps engine | setup +24.5 ps top, +25.2 ps engine, extracted, propagated clocks | met |
| hold, also at FF | every mode at SS, TT, FF | top +8.2 ps, engine +6.1 ps (FF) | top +8.2 ps, engine +9.0 ps (FF) | met |
| engine goals of release 1.4 | cell area at most 6,100 um2, power at most 31.1 mW, setup at least +22.8 ps, hold at least +6.1 ps | 6,126.8 um2, 31.1 mW, +28.7 ps, +6.1 ps | 6,073.1 um2, 30.87 mW, +25.2 ps, +9.0 ps | met |
| top goals of release 1.4 | cell area at most 3,067.6 um2, power at most 164.3 mW, setup at least +7.3 ps, hold at least +7.7 ps | 3,067.6 um2, 164.3 mW, +30.8 ps, +8.2 ps | 3,035.5 um2, 163.34 mW, +24.5 ps, +8.2 ps | met |
| hold cells in each engine, one count | at most 200, at most 40 on `re_*` and `ctx_*`, at most 60 on scan links | 751, 388, 286 | 65, 0, 0 | met |
| hold cells at the top, every pass, one count | at most 800 | 1,210 | 966 (328 of them at the engines' inputs) | missed, see below |
| hold cells in the design, four engines and the top | at most 1,600 | 4,214 | 1,226 | met |
| functional hold cell groups | every group of 30 or more traced, both levels | groups of 50 or more, top only | traced by `make hold-causes` at both levels (*Release 1.4*) | met |
| flat timing across the hierarchy | setup at least +5.5 ps, hold at least +0.4 ps, every mode at SS and FF, every boundary path among them | +10.7 ps, +6.1 ps | setup +10.9 ps (func, SS, at `u_report.count[4]`), hold +2.6 ps (test modes at FF, at `u_report.count[3]`); into the engines +10.2 ps, out of them +18.4 ps, `return_allowed` +25.6 ps, `lane_free_seen` +60.9 ps (func, FF) | met |
| the flow's own hold at the top | its 8 ps margin at FF in every mode | +7.7 ps at `u_ingress.beat_zero` | +8.2 ps in the functional closing and in both test modes | met |
| pins, pin order, outline of both levels | release 1.3's | | equal (`make compare-lef` against release 1.3's build) | met |
| port registers within 44.4 ps of the mean | every corner | met | met at both levels (sign-off's clock check); the taps are held 36 ps after the top's mean | met |
| slew, capacitance, fanout | Liberty and SDC | met | met at both levels | met |
| report time, last beat to last report | 12,000 cycles | 10,887 cycles | 10,887 cycles (bench workload) | met |
| tracking loop, last RE to new phase | 40 cycles | 39 cycles | 39 cycles, passes with exactly 40-cycle gaps | met |
| cells | about 127,000 (first estimate) | 160,744 synthesized, 176,002 routed | 160,776 synthesized (4 x 36,889 + 13,220); 173,197 routed (4 x 38,718 + 18,325) | synthesized 27% over the first estimate, reported, not mended |
| SRAM macros | 12 | 12 | 12 | met |
| engine utilization | 53% | 52.8% | 52.8% at the frozen outline 160.704 x 105.3 um | met |
| die aspect, channels | 6:1, at most 12 um | 729.2 x 121.5 um, 4.03 um | 729.2 x 121.5 um (6.0:1), 4.03 um | met |
| scan chains | at most 450, within 5% of the longest, one phase each | 431 to 448 | 67 chains of 430 to 448, each on its own phase | met |
| hold buffers | under 8% of cell area | 1.10% over the design | 0.37% over the design; engine 0.10%, top 2.47% | met |
| static IR drop, functional, at peak power | 0.5% engine, 1.9% top | engine 0.375%, top 1.31% (VDD), 1.19% (VSS) | engine 0.279%, top 1.30% | met |
| static IR drop, shift, random fill | 0.5% engine, 1.9% top | engine 0.460%, top 0.996% (VDD), 0.877% (VSS) | engine 0.363% (VDD), 0.381% (VSS); top 0.993% (VDD), 0.873% (VSS) | met |
| routing layers | engines M1 to M6, top to M7, M8 and M9 supply | as set | as set; DRC and LVS pass at both levels | met |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | met | met at both levels (sign-off's coverage and mutants checks) | met |

Memory power and the paths through the memories rest on their typical-only
views, so the IR drop, the power and those paths are estimates.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, a
bit-accurate reference model, the RTL with COMPLETE, the self-checking
top-level testbench, an engine port testbench, unit tests, probe benches,
constraints for the functional, shift and capture modes of both levels, the
flow of both levels from synthesis to GDS with the scan order stage at both
levels, and the hand-off views (`make handoff`, `make handoff-results`). Both
levels give SIGNOFF PASS.

Open, in signoff/pending:

- The top holds 966 hold cells on the one count against its target of 800.
  Sign-off holds the taps, as registers at the engines' ports, within
  44.4 ps of the top's mean, and the flow keeps them 36 ps inside it; there
  the taps stop short of the engines' window at FF, and the top pads 328
  input ends of engines 1 and 2, each a few ps short of what the engine's
  fast view asks. `u_ingress.beat_data` and `u_csr.w_data` take their port
  paths' shortfall; a lead for `u_csr.w_data`'s gate was tried and taken
  out. Four development layouts were tried (run record *Hold budget at the
  engine's boundary and the trees*) and two clean ones (964 and 966).

Known weaknesses:

- The design synthesizes to 160,776 cells, 27% over the estimate of 127,000
  at LANES_PER_ENGINE = 2. Only two lanes an engine give the 12 macros, so
  the size parameter cannot bring it nearer.
- The engine's minimum input delay is one figure for every corner. Its input
  registers sit 24 to 27 ps after its mean, and SS, where the taps' own stage
  is 30 ps longer, sets the 45 ps figure; the taps' window follows from it.
- Engine 3 sits 27.6 ps (SS) and 27.3 ps (FF) after the top's mean in the
  functional mode on the clock tree measurement of the release layout: its
  wire keeps no delay cell to remove, and the engine's tree, 18.7 ps shorter
  at SS than on the first layout, lowered every wire's target. The first
  layout had engine 3 at +9.6 and +17.9 ps.
- The configuration tree meets the core tree at their crossing registers at
  -3.9 and +12.5 ps (func, SS and FF) and -11.8 and +9.8 ps (shift), up to
  2.5 ps outside the plan's 10 ps; the first layout met it. In shift the two
  trees' difference spans 24.2 ps from SS to FF before the balance stage.
- Flat timing counts the input ports' budgets from the mean over every
  register, the engines' included, which lies 12.6 ps before the top's own
  mean at FF in the test modes on the release layout, more than the 10.5 ps
  port hold margin that the test modes' closing gives ends with setup to
  spare. Flat hold still passes: +2.6 ps at `u_report.count[3]` from
  `m_rpt_tready`, an end with no setup to spare.
- The top-level bench takes about 50 s of simulation, over the 40 s that
  sign-off advises, so its gate-level simulation and mutant runs are slow.
- Mutants that survive the benches are listed in sign-off's mutant reports;
  their count at both levels is within the limits.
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
| `make ir-regrid PITCH=um` | the engine's final layout with its grid built again at another M5 strap pitch, and the shift-mode IR drop check on it, in build/checks/ir_regrid; a measurement that changes no stage |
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
