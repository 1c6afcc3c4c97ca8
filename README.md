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

<img src="runs/pilica_prs_1_6_final.png" alt="pilica_prs release 1.6 routed: west zone with four memories, four engines in one row, taps in the strips over each engine" width="720">

## Release 1.6

Release 1.6 mends defects of the assigner that tests at the ports found: a
re-arm while a start was queued gave reports for occasions that never
started, a start during a scan after a software store gave each verdict to
the next peer, and a context word stored after a start, or while its symbol
0 was held for a lane's lead, decided that start's verdicts. The queue of
starts now holds their numbers as runs, a restarted scan waits for the
reads in flight, and a software store to a context word waits from the
acceptance of a symbol 0 until its occasion's due peers are judged. The
changes and their reasons are listed in doc/specification.rst under *RTL
freeze*, and each has a test in the top-level testbench that fails on the
RTL before it (run record *Release 1.6*).

Only the top's RTL changed, so the top was synthesized and laid out again.
Its placement stage now feeds the engines' `test_scan_en` pins from a
buffer of their own at the top's pin (doc/floorplan.rst). The engine's RTL
and constraints are release 1.5's, and so is its layout: its placement,
run again with that stage, is the same byte for byte, so its later stages
did not run and its views are release 1.5's. Both levels went through
sign-off again (below). The pins, their order and the outlines of both
levels are release 1.4's. Release 1.5 is commit e8ac580, 1.4 495431c, 1.3 9c3d45a,
1.2 de6fbb7 and 1.1 d0a1e6e; `git checkout COMMIT && make handoff` builds
each. The top's flow ends with a scripted ECO stage on the routed layout
(flow/port_skew.tcl), which make runs like every other stage: it takes delay
cells off port registers that clock too late, and gives hold cells to the
input port paths that flat timing of the test modes holds by less than 1 ps.
The only functional ECO, release 1.2's COMPLETE on the routed release 1.1
top, left the main line with release 1.3, which took it into the RTL; its
scripts and patches run at commit de6fbb7.

## Targets and results

The figures come from commit 01235af. `make handoff THREADS=8` laid the top
out at 6452412, whose layout later commits keep, since they add a test,
records and a sign-off setting. The engine's layout is release 1.5's.
Sign-off of the engine at 42c65de gives SIGNOFF PASS with 28 checks, and of
the top at 01235af, after it, SIGNOFF PASS with 29 checks, levels and goals
among them, in every mode at SS, TT and FF (run record *Release 1.6*). The
commits after 42c65de change no file that the engine's bench reads. The
project's target check misses one hold cell count (signoff/pending).

| target | required | release 1.5 | release 1.6 | status |
| --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup +23.9 ps top, +25.9 ps engine | setup +28.1 ps top, +25.9 ps engine, extracted, propagated clocks | met |
| hold, also at FF | every mode at SS, TT, FF | top +8.4 ps, engine +7.1 ps (FF) | top +8.2 ps, engine +7.1 ps (FF) | met |
| `test_scan_en` in shift and capture | 2,500 ps from the top's pin to every register, 1,200 ps inside the engine | met; flat, the last register at 2,032 ps at SS | met in sign-off at both levels; flat, the last register at 1,727 ps at SS | met |
| offset of `cfg_clk` against `clk` at the pins | 20 ps each way | the layout allows 32.0 ps late and 31.2 ps early | timed in sign-off with 20 ps; the layout allows 30.0 ps late and 31.3 ps early (`make clock-offset`) | met |
| engine goals | cell area at most 6,100 um2, power at most 31.1 mW, setup at least +22.8 ps, hold at least +6.1 ps | 6,051.4 um2, 30.87 mW, +25.9 ps, +7.1 ps | the same layout: 6,051.4 um2, 30.87 mW, +25.9 ps, +7.1 ps | met |
| top goals | setup at least +7.3 ps, hold at least +7.7 ps | +23.9 ps, +8.4 ps; 3,109.0 um2, 163.26 mW | +28.1 ps, +8.2 ps; cell area 3,185.2 um2, power 163.72 mW (TT, workload) | met |
| hold cells in each engine, one count | at most 200, at most 40 on `re_*` and `ctx_*`, at most 60 on scan links | 67, 0, 2 | the same layout: 67, 0, 2 (64 on `scan_in`) | met |
| hold cells at the top, every pass, one count | at most 800 | 1,219 | 1,147 (770 from the shift-mode pass, 330 from the functional closing; 20 on scan inputs) | missed |
| functional hold cells at the top | at most 1,223 (release 1.3's count) | met | 1,127 (94 at the engines' data inputs) | met |
| hold cells in the design, four engines and the top | at most 1,600 | 1,487 | 1,415 | met |
| flat timing across the hierarchy | setup at least +5.5 ps, hold at least +0.4 ps, every mode at SS and FF | setup +23.9 ps, hold +1.1 ps | setup +25.9 ps (func, SS), +430.2 ps in the test modes; hold +0.8 ps in the test modes at FF at `u_report.read_pointer[1]`, +7.1 ps in func | met |
| pins, pin order, outline of both levels | release 1.4's | equal | equal (`make compare-lef` against release 1.5's build) | met |
| port registers within 44.4 ps of the mean | every corner | met | met at both levels (sign-off's port register check) | met |
| slew, capacitance, fanout | Liberty and SDC | met | met at both levels | met |
| report time, last beat to last report | 12,000 cycles | 10,887 cycles | 10,887 cycles (bench workload) | met |
| tracking loop, last RE to new phase | 40 cycles | 39 cycles | 39 cycles, passes with exactly 40-cycle gaps | met |
| `s_re_tready` low | at most 3 cycles at a re-arm, 16 for a lane's lead | met | met (bench); a symbol 0 held while three runs of starts are queued waits for the report stream (`queued_rearm`) | met |
| cells | about 127,000 (first estimate) | 159,990 synthesized; 172,814 routed | 160,499 synthesized (4 x 36,681 + 13,775); 173,076 (4 x 38,431 + 19,352) routed | synthesized 26% over the first estimate, reported, not mended |
| SRAM macros | 12 | 12 | 12 | met |
| engine utilization | 53% | 54.5% | 54.5% with taps, at the frozen outline 160.704 x 105.3 um | met |
| die aspect, channels | 6:1, at most 12 um | 729.2 x 121.5 um, 4.03 um | 729.2 x 121.5 um (6.0:1), 4.03 um | met |
| scan chains | at most 450, within 5% of the longest, one phase each | 67 chains of 432 to 448 | 67 chains of 440 to 450, each on its own phase; the synchronizer flops outside scan | met |
| hold buffers | under 8% of cell area | 0.46% over the design | 0.42% over the design; engine 0.10%, top 2.84% | met |
| static IR drop, functional, at peak power | 0.5% engine, 1.9% top | engine 0.301%, top 1.30% | engine 0.301%, top 1.30% (VDD), 1.19% (VSS) | met |
| static IR drop, shift, random fill | 0.5% engine, 1.9% top | engine 0.386%, top 0.990% | engine 0.386% (VDD), 0.376% (VSS); top 0.990% (VDD), 0.870% (VSS) | met |
| routing layers | engines M1 to M6, top to M7, M8 and M9 supply | as set | as set; DRC and LVS pass at both levels | met |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | met | engine 100% and 99.8%, 90% and 100%; top 99.5% and 99.2%, 96.7% and 90% | met |

Memory power and the paths through the memories rest on their typical-only
views, so the IR drop, the power and those paths are estimates.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, a
bit-accurate reference model, the RTL with the mends of release 1.6, the
self-checking top-level testbench with a test for each mend, an engine port
testbench, unit tests, probe benches, constraints for the functional, shift
and capture modes of both levels, the flow of both levels from synthesis to
GDS with the top's ECO stage on the routed layout, and the hand-off views
(`make handoff`, `make handoff-results`). Both levels give SIGNOFF PASS.
Flat timing, IR drop, scan shift through all 67 chains, the four-state
check, the clock offset and every target but the top's hold cell count
pass.

In signoff/pending:

- The top holds 1,147 hold cells against 800. The shift-mode pass adds 770,
  150 of them on `u_ingress.beat_data`: those registers clock behind the
  ingress clock gate, while `s_re_tdata` may change at the top's mean. The
  functional closing adds 330, 94 of them at the engines' data inputs. The
  count was missed by three layouts of release 1.5 (run record *Release
  1.5*, *Hold closure*) and by both of release 1.6 (1,353 and 1,147, run
  record *Release 1.6*). The functional count (1,127 of at most 1,223) and
  the design's (1,415 of at most 1,600) are met.

Known weaknesses:

- While three runs of started occasions are queued behind the reports of an
  earlier one, a symbol 0 of the armed number waits after its first beat, so
  `s_re_tready` can stay low as long as `m_rpt_tready` holds reports back.
- A software write to a context word waits from the acceptance of a symbol 0
  until its occasion's due peers are judged: up to one scan after the start,
  but behind a queued start until its own scan ends, so its AXI4-Lite
  response, and every access behind it, can wait as long as `m_rpt_tready`
  holds reports back.
- No bench test stores a context word while a symbol 0 waits behind three
  queued runs of starts; `held_zero_store` covers the store during a lane's
  lead hold only.
- An access whose address or data the block took before `cfg_rst_n` fell
  gets no response (integration notes, *Resets*).
- The core domain samples the configuration reset, which now asserts at
  any point of the core cycle, in one register before acting on it.
- `test_scan_en`'s buffers run in series in the engine (16 cells to its
  farthest flop), since no flow stage repairs its bound.
- The design synthesizes to 160,499 cells (4 x 36,681 + 13,775), 26% over
  the estimate of 127,000 at LANES_PER_ENGINE = 2. Only two lanes an engine
  give the 12 macros, so the size parameter cannot bring it nearer.
- On release 1.6's layout the engines' registers sit 15.5 ps before to 9.5
  ps after the top's mean at SS in the functional mode, and 22.3 ps before
  to 0.4 ps after it at FF. In shift mode engine 0's registers sit 36.5 ps
  before the top's at FF (`make clock-tree`).
- The flat hold stage needs the engine's final layout, so the top's last
  stage is redone whenever the engine changes.
- The top-level testbench's simulator build takes about 40 minutes, most of
  it compiling one initial block into which every task call is inlined, and
  its runs about 104 s of simulation (sign-off's bench check), so its gate-level simulation,
  coverage and mutant runs are slow.
- Mutants that survive the benches are listed in sign-off's mutant reports
  (three at each level); their count at both levels is within the limits.
- No bench test queues two consecutive occasion numbers behind a third's
  reports, so the start queue's run extension and the step of its first
  number are not exercised (sign-off's coverage report lists those branches
  of `rtl/prs_assigner.sv`).
- In two whole runs of the top's sign-off the rtl check compared a second
  reading of the RTL after about 80 minutes and failed on the start queue's
  register names. With doubled time-outs (`patience = 2`) it passed on its
  first reading. A time-out is the likely cause, not a proven one.
- Every make call in one build folder must use the same THREADS, since the
  stages' keys hold it and a different count lays both levels out again.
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
