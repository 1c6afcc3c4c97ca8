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

<img src="runs/pilica_prs_final.png" alt="pilica_prs routed: west zone with four memories, four engines in one row" width="720">

## Targets and results

Layout and sign-off figures come from commit 027d5ea: `make handoff`, then
`signoff run ... --record` at each level, and the checks of
`scripts/checks.mk` on the same layouts (runs/first_signoff.rst). The RTL is
frozen at that commit. The engine signs off; the top does not.

| target | required | measured | status |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup +22.8 ps engine, +21.5 ps top, extracted, propagated clocks | met |
| hold, 8 ps, also at FF | every mode | engine +14.2 ps; top -55.6 ps func, -89.3 ps shift and capture (FF) | engine met, top missed |
| port registers within 44.4 ps of the mean | every corner | engine met; top 41 of 244 over, worst +45.5 ps (SS) | top missed |
| slew, capacitance, fanout | Liberty and SDC | engine met; top two pins at 327 and 330 ps against 320 ps | top missed |
| report time, last beat to last report | 12,000 cycles | 10,887 cycles (bench workload) | met |
| tracking loop, last RE to new phase | 40 cycles | 39 cycles, passes with exactly 40-cycle gaps | met |
| cells | about 127,000 | 200,773 routed (4 x 40,889 + 37,217); 160,607 synthesized (4 x 36,889 + 13,051) | synthesized 26% over the plan, reported, not mended |
| SRAM macros | 12 | 12 | met |
| engine utilization | 53% | 52.8% at the frozen outline 160.704 x 105.3 um, 55.5% routed | met |
| die aspect, channels | 6:1, at most 12 um | 729.2 x 121.5 um (6.0:1), 4.03 um | met |
| SLVT share | at most 32% | 13.2% of all cells | met |
| scan chains | at most 450, balanced, one phase each | 67 chains of 434 to 448, each on its own phase, all pass the shift simulation on the final netlists | met |
| hold buffers | under 8% of cell area | 5.7% over the design; engine 2.2%, top 25.8% | top missed |
| static IR drop, functional, at peak power | 0.5% engine, 1.9% top, their shares of 2.4% (3% at 1.25 x peak) | engine 0.39%; top 1.97% (VDD), 1.63% (VSS) | top missed |
| static IR drop, shift, random fill, at its power, memories at their stated power | 0.5% engine, 1.9% top | engine 0.466% (VSS), top 3.40% (VDD) | top missed |
| routing layers | engines M1 to M6, top to M7, M8 and M9 supply | as set; DRC and LVS pass at both levels | met |
| coverage | 90% of lines and branches | top 99.7% and 99.4%, engine 100% and 99.8% | met |
| mutants, all draw and control draw | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20; engine 26 of 30 and 19 of 20 | met |
| flat timing across the hierarchy | every mode | func setup -367.5 ps at an engine scan input, hold misses as at the top | missed |

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, a
bit-accurate reference model, the RTL, frozen with the engine outline, the
self-checking top-level testbench with its ten runs, an engine port
testbench, unit tests, probe benches, constraints for the functional, shift
and capture modes of both levels, and the flow of both levels through
synthesis, floorplan, scan insertion, placement, clock trees, routing, tree
balance, closing repair, fill, GDS and hand-off views (`make handoff`). The
engine signs off in every mode: SIGNOFF PASS with 27 checks.

Open, each in signoff/pending with its figure: the top's hold in every mode,
its port skew, two slews, its IR drop in both modes, flat timing, and the
top's hold cells. The design is not signed
off. The causes found so far are in runs/first_signoff.rst: the top's core
tree has large skew, so hold repair pads thousands of scan links and port
inputs; the engines' scan inputs are timed from an ideal shift edge against
the engines' insertion delay; the context memories meet the top's grid only
through M5 straps.

Known weaknesses:

- The design is 26% over the planned 127,000 cells as synthesized, and the
  top's hold cells bring the routed count to 200,773. Only two lanes an
  engine give the 12 macros, so the size parameter cannot bring it nearer.
- The engine meets its mutant bars only with its port testbench, which
  sign-off counts as an extra bench but not at a release. The top-level
  testbench alone is credited with 24 of the engine's 30 mutants.
- The top's draw leaves survivors inside the engines: the search queue's
  order with both lanes waiting, engine 1's clock multiplexer inverted (the
  engine port testbench catches it at the engine level), and a bin buffer
  write enable that ignores a read in the same cycle, which changes no
  output.
- Memory power and the paths through the memories rest on their typical-only
  views, so IR drop and those paths are estimates.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test suite: model self-test, sign-off front checks with mutants and coverage, unit tests, probe benches, the engine through its layout with its equivalence check, early sign-off of both levels, floorplan checks and the project's checks on their wrong cases |
| `make handoff` | both levels to GDS, with LEF, Liberty and SPEF at SS, TT and FF, netlists, constraints by mode and the scan chain definitions in build/handoff |
| `make signoff` | `make handoff`, then sign-off of the engine and the top, the checks outside it, and the IR and hold summaries for hand-off |
| `make handoff-results` | each level's IR drop in functional and shift mode and its hold slack in every mode at SS and FF, with the hold cell counts and the drop maps, in build/handoff/results, from the last sign-off and checks |
| `make endpoints-LEVEL` | the slack of every end in each mode and corner as the flow times it; `scripts/compare_timing.py LEVEL` compares it with sign-off's |
| `make checks` | the project's own checks on the final layouts: flat timing, shift-mode IR drop, scan shift through every chain, targets, the four-state check |
| `make clock-tree` | each clock's insertion delay and skew at the registers and memories of the engine alone and of the top flat, for every mode at SS, FF and TT, in build/checks/clock_tree; a measurement, so not part of `make checks` |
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
