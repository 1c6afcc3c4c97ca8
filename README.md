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

<img src="runs/pilica_prs_eco_final.png" alt="pilica_prs release 1.2 routed: west zone with four memories, four engines in one row" width="720">

## Release 1.2

Release 1.2 adds the COMPLETE interrupt (IRQ bit 7 and COMPLETE_OCCASION at
0x040) as a functional ECO on the routed release 1.1 top (run records
*COMPLETE ECO* and *Release 1.2*). The RTL and testbench changes are patches
in eco/, which make applies to a copy, and make still rebuilds release 1.1
byte for byte. The ECO adds 262 cells to the routed top, moves and removes
none, and routes 553 nets again.

## Targets and results

The figures below come from one `make signoff` on a clean checkout of commit
77606f4 (run record *Release 1.2*): both levels built from the RTL to GDS,
the ECO on the routed top, sign-off of the engine, the release 1.1 top and the
release 1.2 ECO top with their figures recorded in runs/signoff.csv, and the
project's own checks on the engine and the ECO top. All three
configurations give SIGNOFF PASS in every mode at SS, TT and FF, and every
check of the project's own passes. Sign-off with its release bars
(`--release`) also passes for the ECO top on the same layouts, as it did for
the engine and the release 1.1 top in release 1.1. The RTL is frozen at
commit 027d5ea;
release 1.2's changes are the patches in eco/. The engine's figures are
release 1.1's, since its layout is unchanged.

| target | required | measured, release 1.2 | status |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup +28.7 ps engine, +7.3 ps ECO top (release 1.1 top +13.5 ps), extracted, propagated clocks | met |
| hold, 8 ps margin in the flow, also at FF | every mode at SS, TT, FF | engine +6.1 ps, ECO top +7.7 ps (FF) | met |
| port registers within 44.4 ps of the mean | every corner | met at both levels (sign-off's clock check) | met |
| slew, capacitance, fanout | Liberty and SDC | met at both levels | met |
| report time, last beat to last report | 12,000 cycles | 10,887 cycles (bench workload) | met |
| tracking loop, last RE to new phase | 40 cycles | 39 cycles, passes with exactly 40-cycle gaps | met |
| ECO: cells added, removed, moved | at most 450, 450, 0 | 262, 0, 0 (none resized) | met |
| ECO: nets rerouted | at most 800 | 553 | met |
| ECO: ports, pins, pin order, outline, placement of release 1.1 | kept | kept (sign-off's frozen check) | met |
| cells | 160,607 planned at the frozen synthesis (first estimate 127,000) | 160,609 synthesized (4 x 36,889 + 13,053; the ECO's patched top synthesizes to 13,188); 178,001 routed (4 x 39,366 + 20,537) | synthesized 26% over the first estimate, reported, not mended |
| SRAM macros | 12 | 12 | met |
| engine utilization | 53% | 52.8% at the frozen outline 160.704 x 105.3 um, 54.9% routed | met |
| die aspect, channels | 6:1, at most 12 um | 729.2 x 121.5 um (6.0:1), 4.03 um | met |
| SLVT share | at most 32% | 13.6% of all cells | met |
| scan chains | at most 450, balanced, one phase each | 67 chains of 434 to 448, each on its own phase, all pass the shift simulation on the final netlists | met |
| hold buffers | under 8% of cell area | 1.46% over the design; engine 0.87%, ECO top 5.98% | met |
| static IR drop, functional, at peak power | 0.5% engine, 1.9% top, their shares of 2.4% (3% at 1.25 x peak) | engine 0.375% (VSS); ECO top 1.32% (VDD), 1.19% (VSS) | met |
| static IR drop, shift, random fill, at its power, memories at their stated power | 0.5% engine, 1.9% top | engine 0.460% (VSS), ECO top 1.15% (VDD) | met |
| routing layers | engines M1 to M6, top to M7, M8 and M9 supply | as set; DRC and LVS pass at both levels | met |
| coverage | 90% of lines and branches | ECO top 99.7% and 99.4%, engine 100% and 99.8% | met |
| mutants by the design's own bench, all draw and control draw | 26 of 30 and 14 of 20 | ECO top 29 of 30 and 19 of 20; engine 27 of 30 and 19 of 20 | met |
| flat timing across the hierarchy | every mode at SS and FF | setup +6.2 ps (func, SS), hold +0.4 ps (shift and capture, FF), +6.1 ps (func, FF) | met |

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, a
bit-accurate reference model, the RTL, frozen with the engine outline, the
self-checking top-level testbench, an engine port testbench, unit tests,
probe benches, constraints for the functional, shift and capture modes of
both levels, the flow of both levels from synthesis to GDS, the release 1.2
ECO on the routed top, and the hand-off views (`make handoff`,
`make handoff-results`). The engine, the release 1.1 top and the
release 1.2 ECO top sign off, and signoff/pending holds no row. Release 1.1's
views stay buildable with `make handoff-1.1`.

Known weaknesses:

- The design synthesizes to 160,607 cells, 26% over the estimate of 127,000
  at LANES_PER_ENGINE = 2. Only two lanes an engine give the 12 macros, so
  the size parameter cannot bring it nearer, and the planned size is now the
  frozen synthesis.
- The path from `m_rpt_tready` to the report counter has to meet functional
  setup and shift-mode hold on the same logic. It sets flat timing's hold
  margin in the test modes, +0.4 ps on the ECO top against +1.5 ps in release
  1.1, and its functional setup (+6.2 ps). The ECO's new core leaf buffer
  shares its parent net with the counter's leaf, whose clock now arrives
  1.5 ps later at FF in shift mode. The flow leaves this path's hold at the
  top to the ordinary repair, because it has no setup to spare for a port
  hold cell (run records *Flat timing across the hierarchy* and *COMPLETE
  ECO*).
- The ECO top's sign-off hold at FF, +7.7 ps on a scan link of the report
  buffer whose clocks moved by under 1 ps, is 0.3 ps under the 8 ps margin
  that the flow keeps: the ECO's repair reopens a released end only where its
  hold slack is negative, so as to touch as few released nets as it can.
- Flat timing counts the input ports' budgets from the mean over every
  register, the engines' included, which lies up to 16.5 ps after the top's
  own at SS and 9.7 ps before it at FF, because the engines' clock wires and
  the top's tree scale differently between corners. The input ports' paths
  need that much more margin at the top than sign-off asks for.
- The top-level bench with the ECO's tests takes 49 to 56 s of simulation
  (50.8 s in the release run), over the 40 s that sign-off advises, so its
  gate-level simulation and mutant runs take longer.
- Four engine mutants survive the top-level testbench, which at a release is
  the engine's only bench; each is argued to change no output at the top's
  ports (the queue order with both lanes waiting, a reset value that the
  configuration beat overwrites, a held beat captured without its valid, and
  an extra rotation after the last symbol), without a proof. At the ECO top,
  two mutants inside the engines survive: the search queue's order
  (`prs_lane_queue.sv`, line 28) and the combiner's memory write with
  `read_now` held low (`prs_combine.sv`, line 120); one clock gate's enable
  held high is set aside by sign-off.
- Memory power and the paths through the memories rest on their typical-only
  views, so IR drop and those paths are estimates.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test suite, in groups that run side by side: model self-test, sign-off front checks with mutants and coverage, the ECO configuration's front check on its patched sources, unit tests, probe benches, the engine through its layout with its equivalence check, early sign-off of both levels, floorplan checks and the project's checks on their wrong cases |
| `make handoff` | the engine and the release 1.2 top to GDS, with LEF, Liberty and SPEF at SS, TT and FF, netlists, constraints by mode and the scan chain definitions traced in the ECO netlist, in build/handoff |
| `make handoff-1.1` | the same for release 1.1's top, in build/handoff-1.1 |
| `make signoff` | `make handoff`, then sign-off of the engine, the release 1.1 top and the release 1.2 ECO top, the checks outside sign-off on the engine and the ECO top, and the IR and hold summaries for hand-off |
| `make handoff-results` | the engine's and the ECO top's IR drop in functional and shift mode and hold slack in every mode at SS and FF, with the hold cell counts and the drop maps, in build/handoff/results, from the last sign-off and checks |
| `make endpoints-LEVEL` | the slack of every end in each mode and corner as the flow times it; `scripts/compare_timing.py LEVEL` compares it with sign-off's |
| `make checks` | the project's own checks on the engine and the ECO top: flat timing, shift-mode IR drop, scan shift through every chain, targets, the four-state check; `make checks-release-1.1` runs them with release 1.1's top |
| `make clock-tree` | each clock's insertion delay and skew at the registers and memories of the engine alone and of the top flat, for every mode at SS, FF and TT, in build/checks/clock_tree; a measurement, so not part of `make checks` |
| `make eco-arrivals` | clock arrival at every released register and memory of the release 1.1 top against the ECO top, in every mode at SS, TT and FF, with the sinks that moved by 1 ps or more in build/checks/arrivals_moved.csv; a measurement |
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
