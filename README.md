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

<img src="runs/pilica_prs_placed.png" alt="pilica_prs placed: west zone with four memories, four engines in one row" width="720">

## Targets and results

The layout figures come from commit 86c3f14 and its fifth placement
(runs/fifth_placement.rst), with timing at SS, ideal clocks, scan flops,
clock gates, 5% derates and the locked uncertainty. The bench and mutant
figures come from `signoff run --only lock,design,bench,mutants` at both
levels on commit ff4e63d.

| target | required | measured | status |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | placed WNS +14.8 ps engine, +107.2 ps top | met at placement; not routed |
| report time, last beat to last report | 12,000 cycles | 10,887 cycles (bench workload) | met |
| tracking loop, last RE to new phase | 40 cycles | 39 cycles, passes with exactly 40-cycle gaps | met |
| cells | about 127,000 | 167,412 placed (4 x 37,642 + 16,844); 159,466 synthesized | 25% over the plan, reported, not mended |
| SRAM macros | 12 | 12 | met |
| engine utilization | 53% | 53% at the floorplan, 54.1% after placement | met |
| die aspect, channels | 6:1, at most 12 um | 729.2 x 121.5 um (6.0:1), 4.03 um | met |
| SLVT share | at most 32% | 15.8% of all cells | met |
| scan chains | at most 450, balanced, one phase each | 67 chains of 430 to 439, each on its own phase, all pass the shift simulation | met |
| mutants, all draw and control draw | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20; engine 26 of 30 and 19 of 20 | met; the engine needs its port testbench |
| hold buffers | under 8% of cell area | not yet repaired | open |
| static IR drop | 3% at 1.25 x peak | not yet analysed | open |
| routing layers | engines M1 to M6, top to M7, M8 and M9 supply | set in the flow, not yet routed | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, a
bit-accurate reference model, the full RTL at its planned size parameter
(`LANES_PER_ENGINE = 2`), the self-checking top-level testbench with its ten
runs, an engine port testbench with four runs, unit tests of the lane, the
IFFT, the engine, the path search and the top around stand-in engines, probe
benches, constraints for the functional, shift and capture modes of both
levels, and the flow of both levels through synthesis, floorplan, scan
insertion, placement and an equivalence check of the placed netlists.

Open: clock tree, routing, hold repair, power and IR analysis, the GDS and
its DRC and LVS, and therefore sign-off. The design is not signed off.

Known weaknesses:

- The design is 25% over the planned 127,000 cells. Only two lanes an
  engine give the 12 macros, so the size parameter cannot bring it nearer.
- The engine meets its mutant bars only with its port testbench, which
  sign-off counts as an extra bench but not at a release. The top-level
  testbench alone is credited with 24 of the engine's 30 mutants. Four
  survivors are left in the engine's all draw: three that no input sequence
  is known to reach, and the tracking loop's clock gate moved to the falling
  edge, whose flops are read a cycle later either way.
- The top's draw leaves three survivors inside the engines: the search
  queue's order with both lanes waiting, engine 1's clock multiplexer
  inverted (the engine port testbench catches it at the engine level), and
  a bin buffer write enable that ignores a read in the same cycle. That
  cycle comes only with a pause of exactly 3 cycles after a fourth RE of a
  second-visit word, and the engine testbench now makes it, but the stray
  write is overwritten before any read and the buffer returns the old word
  in a write cycle, so no output changes.
- The lane's assertion that the new phase is in place arms on a flag that
  a random start can set before the first reset, so a simulation that starts
  every flop at random can fail at time zero. Runs from a zero start and
  netlists, which carry no assertions, are not affected.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test suite: model self-test, sign-off front checks with mutants, unit tests, probe benches, the engine through placement with its equivalence check, early sign-off of both levels, floorplan checks |
| `make all` | both levels through placement, equivalence checks and pictures |
| `python3 tb/run_bench.py` | the testbench's ten runs in the simulator |
| `make scan-sim-engine`, `make scan-sim-top`, `make targets-engine`, `make targets-top`, `make xcheck` | the project's own checks: scan shift through every chain, targets that sign-off does not measure, outputs known after reset |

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
