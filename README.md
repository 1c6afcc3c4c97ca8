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

The figures come from commit 348427e: the bench from
`signoff run --only lock,design,bench`, the layout from the third placement
(runs/third_placement.rst), timing at SS with ideal clocks, scan flops,
clock gates, 5% derates and the locked uncertainty.

| target | required | measured | status |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | placed WNS +14.8 ps engine, +42.5 ps top | met at placement; not routed |
| report time, last beat to last report | 12,000 cycles | 10,887 cycles (bench workload) | met |
| tracking loop, last RE to new phase | 40 cycles | 39 cycles, passes with exactly 40-cycle gaps | met |
| cells | about 127,000 | 167,542 placed (4 x 37,642 + 17,026); 159,184 synthesized | 25% over the plan, reported, not mended |
| SRAM macros | 12 | 12 | met |
| engine utilization | 53% | 53% at the floorplan, 54.1% after placement | met |
| die aspect, channels | 6:1, at most 12 um | 729.2 x 121.5 um (6.0:1), 4.03 um | met |
| SLVT share | at most 32% | 15.7% of all cells | met |
| scan chains | at most 450, balanced, one phase each | 66 chains of 438 to 442, each on its own phase | met |
| hold buffers | under 8% of cell area | not yet repaired | open |
| static IR drop | 3% at 1.25 x peak | not yet analysed | open |
| routing layers | engines M1 to M6, top to M7, M8 and M9 supply | set in the flow, not yet routed | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, a
bit-accurate reference model, the full RTL at its planned size parameter
(`LANES_PER_ENGINE = 2`), the self-checking testbench with its eight runs,
constraints for the functional, shift and capture modes of both levels, and
the flow of both levels through synthesis, floorplan, scan insertion,
placement and an equivalence check of the placed netlists.

Open: clock tree, routing, hold repair, power and IR analysis, the GDS and
its DRC and LVS, and therefore sign-off. The design is not signed off.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test suite: model self-test, sign-off front checks, the engine through placement with its equivalence check, early sign-off of both levels, floorplan and scan checks |
| `make all` | both levels through placement, equivalence checks and pictures |
| `python3 tb/run_bench.py` | the testbench's eight runs in the simulator |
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
