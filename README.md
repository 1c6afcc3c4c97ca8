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

<img src="runs/pilica_prs_1_5_closed.png" alt="pilica_prs release 1.5 routed: west zone with four memories, four engines in one row, taps in the strips over each engine" width="720">

## Release 1.5

Release 1.5 mends defects that tests at the ports found in release 1.4, and
lays out both levels again. The changes to the RTL and their reasons are
listed in doc/specification.rst under *RTL freeze*: the kept high half of a
context window read, a second start while the first one's reports are still
made, the order of a symbol 0 and a re-arm, a context word stored after the
scan, the resets, FORMAT_COUNT for a one-beat symbol, and the order of
reports after a long stall. Each has a test in the top-level testbench that
fails on release 1.4. The reset synchronizers now assert with their pin, so
the engine's RTL changes in its synchronizer and the engine is laid out
again too. `test_scan_en` is now timed in shift and capture, bounded to
2,500 ps from the top's pin to every register, and the functional
constraints allow `cfg_clk` to arrive up to 20 ps before or after `clk`.
The pins, their order and the outlines of both levels are release 1.4's.
Release 1.4 is commit 495431c, 1.3 9c3d45a, 1.2 de6fbb7 and 1.1 d0a1e6e;
`git checkout COMMIT && make handoff` builds each. The top's flow now ends
with a scripted ECO stage on the routed layout (flow/port_skew.tcl), which
make runs like every other stage: it takes delay cells off port registers
that clock too late, and gives hold cells to the input port paths that flat
timing of the test modes, on the routed top and the engine's final layout,
holds by less than 1 ps. The engine hangs each bin buffer's clock on a leaf
of its own and lifts its data input registers' leaves on routed wires, so
that none of its data inputs is padded. The only functional ECO, release
1.2's COMPLETE on the routed release 1.1 top, left the main line with
release 1.3, which took it into the RTL; its scripts and patches run at
commit de6fbb7.

## Targets and results

The figures below come from one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` of commit 58e951f, which laid out both levels from
committed files and signed them off (run record *Release 1.5*, section
*Final layout*). Later commits change only documents and records.

Both levels give SIGNOFF PASS in every mode at SS, TT and FF: the engine with
28 checks and the top with 29, their goals among them. The design is not
signed off, because one of the project's own checks fails: the top holds
1,219 hold cells against 800. It stands in signoff/pending.

| target | required | release 1.4 | release 1.5 | status |
| --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup +24.5 ps top, +25.2 ps engine | setup +23.9 ps top, +25.9 ps engine, extracted, propagated clocks | met |
| hold, also at FF | every mode at SS, TT, FF | top +8.2 ps, engine +9.0 ps (FF) | top +8.4 ps, engine +7.1 ps (FF) | met |
| `test_scan_en` in shift and capture | 2,500 ps from the top's pin to every register, 1,200 ps inside the engine | not timed | met in sign-off at both levels; flat, the last register at 2,032 ps at SS | met |
| offset of `cfg_clk` against `clk` at the pins | 20 ps each way | not stated | timed in sign-off with 20 ps; the layout allows 32.0 ps late and 31.2 ps early (`make clock-offset`) | met |
| engine goals | cell area at most 6,100 um2, power at most 31.1 mW, setup at least +22.8 ps, hold at least +6.1 ps | 6,073.1 um2, 30.87 mW, +25.2 ps, +9.0 ps | 6,051.4 um2, 30.87 mW, +25.9 ps, +7.1 ps | met |
| top goals | setup at least +7.3 ps, hold at least +7.7 ps | +24.5 ps, +8.2 ps | +23.9 ps, +8.4 ps; cell area 3,109.0 um2 and power 163.26 mW (release 1.4: 3,035.5 um2, 163.34 mW) | met |
| hold cells in each engine, one count | at most 200, at most 40 on `re_*` and `ctx_*`, at most 60 on scan links | 65, 0, 0 | 67, 0, 2 (64 on `scan_in`) | met |
| hold cells at the top, every pass, one count | at most 800 | 966 | 1,219 (55 at the engines' inputs, 22 on scan inputs, 264 on `u_ingress.beat_data`) | missed |
| hold cells in the design, four engines and the top | at most 1,600 | 1,226 | 1,487 | met |
| flat timing across the hierarchy | setup at least +5.5 ps, hold at least +0.4 ps, every mode at SS and FF | setup +10.9 ps, hold +2.6 ps | setup +23.9 ps (func, SS); hold +1.1 ps in the test modes at FF at `u_ingress.beat_data[79]`, +7.1 ps in func; into the engines +10.3 ps, out of them +18.2 ps (func, FF) | met |
| pins, pin order, outline of both levels | release 1.4's | equal to release 1.3's | equal (`make compare-lef` against release 1.4's build) | met |
| port registers within 44.4 ps of the mean | every corner | met | met at both levels (sign-off's port register check) | met |
| slew, capacitance, fanout | Liberty and SDC | met | met at both levels | met |
| report time, last beat to last report | 12,000 cycles | 10,887 cycles | 10,887 cycles (bench workload) | met |
| tracking loop, last RE to new phase | 40 cycles | 39 cycles | 39 cycles, passes with exactly 40-cycle gaps | met |
| `s_re_tready` low | at most 3 cycles at a re-arm, 16 for a lane's lead | met | met (bench); where a re-arm meets a lead, the lead's stop and the re-arm's follow one another, and `start_race` allows 19 low cycles there | met |
| cells | about 127,000 (first estimate) | 160,776 synthesized, 173,197 routed | 159,990 synthesized (4 x 36,681 + 13,266); 172,814 (4 x 38,431 + 19,090) routed | synthesized 26% over the first estimate, reported, not mended |
| SRAM macros | 12 | 12 | 12 | met |
| engine utilization | 53% | 52.8% | 54.5% with taps, at the frozen outline 160.704 x 105.3 um | met |
| die aspect, channels | 6:1, at most 12 um | 729.2 x 121.5 um, 4.03 um | 729.2 x 121.5 um (6.0:1), 4.03 um | met |
| scan chains | at most 450, within 5% of the longest, one phase each | 430 to 448 | 67 chains of 432 to 448, each on its own phase; the 6 synchronizer flops outside scan | met |
| hold buffers | under 8% of cell area | 0.37% over the design | 0.46% over the design; engine 0.10%, top 3.24% | met |
| static IR drop, functional, at peak power | 0.5% engine, 1.9% top | engine 0.279%, top 1.30% | engine 0.301%, top 1.30% (worst rail) | met |
| static IR drop, shift, random fill | 0.5% engine, 1.9% top | engine 0.381% (VSS), top 0.993% (VDD) | engine 0.386% (VDD), 0.376% (VSS); top 0.990% (VDD), 0.934% (VSS) | met |
| routing layers | engines M1 to M6, top to M7, M8 and M9 supply | as set | as set; DRC and LVS pass at both levels | met |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | met | engine 100% and 99.8%, 90% and 100%; top 99.7% and 99.4%, 96.7% and 90% | met |

Memory power and the paths through the memories rest on their typical-only
views, so the IR drop, the power and those paths are estimates.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, a
bit-accurate reference model, the RTL with the mends of release 1.5, the
self-checking top-level testbench with a test for each mend, an engine port
testbench, unit tests, probe benches, constraints for the functional, shift
and capture modes of both levels, the flow of both levels from synthesis to
GDS with the top's ECO stage on the routed layout, and the hand-off views
(`make handoff`, `make handoff-results`). Both levels give SIGNOFF PASS, and
flat timing, IR drop, scan shift through all 67 chains, the four-state check
and every target but the top's hold cell count pass.

Open, in signoff/pending:

- The top holds 1,219 hold cells against 800 (the design's 1,487 meet its
  1,600). The shift-mode pass adds 822, 264 of them on
  `u_ingress.beat_data`: those registers clock behind the ingress clock
  gate, while `s_re_tdata` may change at the top's mean. It adds 86 at
  engine 0's return tap and 64 on `u_csr.w_data`. The functional closing
  adds 326 and the flat hold stage 41. Three layouts of release 1.5 did not
  reach the target (run record *Release 1.5*, *Hold closure*).

Known weaknesses:

- The queue of starts whose reports wait holds a run of consecutive
  numbers. A re-arm to another number while a start is queued, followed by
  another start before the queue drains, gives reports for occasions that
  did not start (specification, *Occasion arming*).
- An access whose address or data the block took before `cfg_rst_n` fell
  gets no response (integration notes, *Resets*).
- The core domain samples the configuration reset, which now asserts at
  any point of the core cycle, in one register before acting on it.
- `test_scan_en`'s buffers run in series in the engine (16 cells to its
  farthest flop), since no flow stage repairs its bound.
- The design synthesizes to 159,990 cells, 26% over the estimate of 127,000
  at LANES_PER_ENGINE = 2. Only two lanes an engine give the 12 macros, so
  the size parameter cannot bring it nearer.
- In the functional mode the engines' registers sit within 5.5 ps of the
  top's mean at SS, but 2.3 to 25.6 ps before it at FF. In shift mode
  engine 0's registers sit 36.4 ps before the top's at FF, which puts flat
  timing's reference 20.6 ps early and costs the top's input ports and
  engine 0's return tap hold cells (`make clock-tree` on this layout).
- The flat hold stage needs the engine's final layout, so the top's last
  stage is redone whenever the engine changes.
- The top-level bench takes about 106 s of simulation, over the 40 s that
  sign-off advises, so its gate-level simulation and mutant runs are slow.
- Mutants that survive the benches are listed in sign-off's mutant reports
  (three at each level); their count at both levels is within the limits.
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
| `make clock-offset` | the least setup and hold slack between `clk` and `cfg_clk` each way at SS and FF on the final top, and so the offset that the layout allows each way, in build/checks/clock_offset |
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
