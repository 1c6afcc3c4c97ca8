Release 1.6
===========

Defects at the ports
--------------------

Tests that drive release 1.5 (e8ac580) only at its ports found three defects
in the assigner. Each now has a test in the top-level testbench, written
from the specification and the interface, and each test fails on release
1.5 and passes on release 1.6. The specification's *RTL freeze* section
lists every change with its reason.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.5
     - release 1.6
   * - ``queued_rearm``
     - re-armed to N + 10 with N + 1 queued: 330 reports in place of 90,
       every number from N + 2 to N + 9 among them; re-armed back to
       N - 20: 690 reports within 9,000 cycles, counting up towards the
       wrap; with three runs queued the fourth symbol 0 goes through and
       450 reports come in place of 150
     - passes: 30 context-error reports for each started number, in start
       order, and the fourth symbol 0 waits after its first beat until the
       report stream is released
   * - ``restart_reads``
     - a start after a ``ctx_track`` store, while the scan runs, reports
       the next peer (not enabled) as dropped in 15 of 24 starts, and in 6
       of 6 after a ``ctx_cfg`` write to a loaded peer
     - passes: the due peer alone, once, as a context error, in every start
   * - ``store_after_start``
     - ``ctx_cfg`` words stored 12 and 32 cycles after the first beat
       decide the start's verdicts: Y (due at the start) is not reported
       and Z is, in 5 of 5; a write behind a queued start is answered at
       once and its peer reported for that start
     - passes: Y reported, Z not, both words read back and used by the
       next occasion; the queued write waits for the report stream
   * - ``held_zero_store``
     - a ``ctx_cfg`` store from 3 cycles before symbol 0's first beat to
       the end of its lead hold decides the start: 105 of 308 trials miss,
       all of them held starts (Z reported in 70 of the 131 held starts in
       which the store made it due, and missing in 35 of the 66 in which
       the store made it not due)
     - passes: 308 trials, 197 of them held, 48 stores 4 or more cycles
       before the first beat used, none after it

Causes and mends
----------------

The queue of starts whose reports wait kept only its first number and
counted up to the latest start, so it took every number between two starts
for a start. It now holds up to four runs of consecutive numbers, and a
symbol 0 of the armed number waits after its first beat while three runs
are queued, which can last as long as ``m_rpt_tready`` holds reports back.

A start that restarts the scan (after a software store, or for a queued
occasion) took up peer 0 while reads of the interrupted scan were still in
the context store's three-stage pipeline, among them the prefetch of the
next peer's ``ctx_cfg``. Each word was then taken for the peer before it
until a due verdict read ``ctx_track``. A scan that starts again while reads
are in flight now waits three cycles.

The scans that judge a started occasion (the rest of a scan cut short by
the start, a scan restarted after a store, a queued occasion's scan) read
each peer's words when they reach it. A software store to a context word
now waits while a started occasion's due peers are judged, which is up to
one scan after the start, or until a queued occasion's own scan has ended.

That store hold left out the cycles in which the ingress holds an accepted
symbol 0 of the armed number for a lane's lead (``zero_waiting``). A store
granted then made the start at the let-through judge every peer again with
the new word. ``zero_waiting`` now holds the store as well, which also
covers a symbol 0 held while three runs of starts are queued. The
``held_zero_store`` test sweeps the store from 6 cycles before the first
beat to 9 after it at both phases of ``cfg_clk``, and fails unless at least
half of its starts were held and every store offset from -3 to +9 met a
held start. All twelve bench runs on the mended RTL
pass, and ``held_zero_store`` alone fails on the RTL before it (9a924a1).

The boundary at the ports, measured by ``store_after_start`` at both phases
of ``cfg_clk``: a ``ctx_cfg`` write whose AW and W handshakes complete 4 or
more core cycles before the handshake of symbol 0's first beat is used by
that occasion, although its response comes 8 cycles after the handshake,
and one at 3 cycles or less waits and is not used. The interface states it.
The first version of the test judged the write by its response and failed
at 4 to 7 cycles before the beat; the rule is the handshake's.

In the shared bench run ``queued_rearm`` follows ``complete_backpressure``,
whose 6-cycle lead hold was still in the stall tracker, so the first full
bench failed the re-arm stall check (``s_re_tready low for 6 cycles up to
cycle 48068, at most 3 expected``). Each of the three tests now measures
stalls from its own start.

Layout
------

Only the top's RTL changed. Its synthesis gives 13,720 cells (release 1.5:
13,266), and ``make handoff THREADS=8`` laid it out again from committed
files; the engine's stages did not run, so its layout and views are release
1.5's. ``make compare-lef`` against release 1.5's build finds the outline,
pins, pin order and pin shapes of both levels equal.

A ``make clock-offset`` with ``THREADS=4`` in the same build folder found
every stage key changed, since the keys hold the thread count, and laid out
both levels again at four threads before it was stopped. The engine's
folder was restored from release 1.5's build, and the top laid out again at
eight threads gave the same figures as its first layout at eight threads
(17,739 placed cells, 19,686 final, 1,353 hold cells).

.. list-table:: Layout and project checks
   :header-rows: 1

   * - figure
     - top, release 1.5
     - top, release 1.6
   * - synthesized cells
     - 13,266
     - 13,720
   * - final cells, cell area
     - 19,090, 3,109.0 um2
     - 19,686, 3,185.2 um2
   * - hold cells, one count
     - 1,219
     - 1,353 (design 1,621)
   * - flat setup (func, SS), flat hold (test modes, FF)
     - +23.9 ps, +1.1 ps
     - +18.9 ps, +1.1 ps
   * - ``test_scan_en``, last register (flat, SS)
     - 2,032 ps
     - 1,896 ps
   * - clock offset allowed, late and early
     - 32.0 ps, 31.2 ps
     - 31.6 ps, 31.5 ps
   * - shift IR drop, VDD and VSS
     - 0.990%, 0.934%
     - 0.989%, 0.870%

``make checks`` on this layout:

::

   FLAT TIMING PASS: 6 sessions
   clock_offset: cfg_clk may arrive up to 31.6 ps after clk and 31.5 ps before it
   IR DROP PASS: prs_engine
   IR DROP PASS: pilica_prs
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   xcheck: 2 passed, 0 failed
   FAIL  design/hold_cells: 1621 hold cells in the design (4 engines of 67 and 1353 at the top), at most 1600
   FAIL  pilica_prs/hold_functional: 1333 hold cells drive functional ends (...), at most 1223
   FAIL  pilica_prs/hold_cells: 1353 hold cells at the top, at most 800

The hold census (``make hold-census``) puts the growth at the engines'
inputs: the functional closing adds 244 cells there (``u_engine1/re_data``
118, ``u_engine2/re_data`` 91, ``u_engine2/ctx_data`` 35), where release
1.5's third layout had 55. The shift pass adds 844, as before mostly on
``u_ingress.beat_data`` (273) and ``u_csr_core.ctx_write_word`` (117). This
layout is one attempt at the functional and design counts; the cause at the
engines' inputs has not been traced.

Second layout: the engines' scan enable
---------------------------------------

With the store hold of ``held_zero_store`` the top synthesizes to 13,783
cells, and ``make handoff THREADS=8`` laid it out again (19,082 cells,
1,143 hold cells, 1,122 of them on functional ends). Flat timing of the
test modes then failed inside engine 3:

::

   FAIL  setup/shift/slow: worst slack -64.3 ps at u_engine3/g_lane[1].u_lane.u_derotate.u_real_sin.product[27]$_DFF_P_/SE
   FAIL  setup/capture/slow: worst slack -64.3 ps at u_engine3/g_lane[1].u_lane.u_derotate.u_real_sin.product[27]$_DFF_P_/SE

The path shows the cause. Global placement had hung the four engines'
``test_scan_en`` pins at the end of the buffer chain that serves the top's
4,908 scan flops, 27 buffers in series with fanouts of up to 65, so engine
3's pin saw the enable at 1,670.6 ps, where the first layout had 1,046.2
ps. The shift constraints leave the top 1,300 ps of the 2,500 ps bound, and
the engine took another 850 ps to its last register. The top's own sign-off
does not see this: the engine's view counts its internal clock latency
into the pin's setup time, and no stage repairs the enable's bound.

The placement stage now moves the blocks' ``test_scan_en`` pins onto the
port's own net behind one ``BUFx12f`` at the pin (``enable_feed``), and
repair spaces that wire. The engine's placement is unchanged byte for byte,
so its later stages did not run.

.. list-table:: The two layouts of release 1.6's final RTL
   :header-rows: 1

   * - figure
     - scan enable from the shared chain
     - own scan enable feed (final)
   * - final cells, cell area
     - 19,082, 3,176.6 um2
     - 19,352, 3,185.2 um2
   * - hold cells: top, functional ends, design
     - 1,143, 1,122, 1,411
     - 1,147, 1,127, 1,415
   * - flat setup in shift and capture (SS)
     - -64.3 ps (``test_scan_en`` in engine 3)
     - +430.2 ps
   * - ``test_scan_en``, last register (flat, SS)
     - 2,520.8 ps, in engine 3
     - 1,726.9 ps, in ``u_return_tap3``
   * - flat setup (func, SS), flat hold (test modes, FF)
     - +22.4 ps, +1.0 ps
     - +25.9 ps, +0.8 ps
   * - clock offset allowed, late and early
     - not measured
     - 30.0 ps, 31.3 ps

``make checks`` on the final layout:

::

   FLAT TIMING PASS: 6 sessions
   clock_offset: cfg_clk may arrive up to 30.0 ps after clk and 31.3 ps before it
   IR DROP PASS: prs_engine
   IR DROP PASS: pilica_prs
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   xcheck: 2 passed, 0 failed
   PASS  design/hold_cells: 1415 hold cells in the design (4 engines of 67 and 1147 at the top), at most 1600
   PASS  pilica_prs/hold_functional: 1127 hold cells drive functional ends (843 D pin, 123 logic input, 94 engine input, ...), at most 1223
   FAIL  pilica_prs/hold_cells: 1147 hold cells at the top, at most 800

The shift-mode IR drop of the top is 0.990% on VDD and 0.870% on VSS.
``make compare-lef`` against release 1.5's build finds both levels' outline,
pins, pin order and pin shapes equal, and ``make clock-tree`` measured all 18
sessions. The hold census puts 770 cells in the shift-mode pass (150 on
``u_ingress.beat_data``, 128 at engine 0's return tap, 108 on
``u_csr_core.ctx_write_word``) and 330 in the functional closing, 94 of
them at the engines' data inputs, where the first layout had 244. Between
the layouts the count at the engines' inputs moved by 150 cells with no
change to their constraints or the engine, so it follows where placement
puts the taps' launching cells and the clock tree's arrival at them, which
the hold census does not trace further. The top's count of 800 was missed
by three layouts of release 1.5 and both of release 1.6, and stays pending.

Sign-off
--------

The engine's run at fa3b35b (``signoff run signoff/prs_engine.toml -j 8
--record``) gives the figures of release 1.5's layout:

::

   SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run at fa3b35b was started beside the engine's, to save time, and
failed:

::

   fail registers: 27 of 4816 registers' next states differ from the RTL: u_assigner.report_occasion[0], ...
   note: 96 registers of the RTL have no partner: u_assigner.run_first[46], ...
   note: 96 registers of the final netlist have no partner: u_assigner.run_first[0][0], ...
   fail prs_engine: no run of its own has judged this GDS
   SIGNOFF FAIL pilica_prs (not signed off): 27 passed; failed: rtl, levels

The queue's registers were assigned as whole arrays, which the RTL reader
flattens while synthesis names them by entry. Commit ffbc04a assigns each
entry in its own process, as ``lane_peer`` is, and synthesis then gives the
same netlist byte for byte. The levels check needs the engine's finished
run, and the power of that run (40.09 mW) left out the engines. Its other
figures: setup +23.3 ps, hold +8.1 ps, cell area 3,185.2 um2, coverage
99.5% of lines and 99.2% of branches, mutants 96.7% and 90%. ``make handoff-results``, ``make clock-tree`` and
``make hold-causes`` were not run on this layout, nor sign-off with
``--release``. The new
queue's run extension and first-number step are among the uncovered
branches. The top's sign-off was started again at ffbc04a after the
engine's run had ended:

::

   PASS  rtl          6 of 6 items passed
   fail prs_engine: build/signoff/prs_engine/report.json says PASS, but changed since: rtl/prs_assigner.sv
   SIGNOFF FAIL pilica_prs (not signed off): 28 passed; failed: levels

The engine's bench is the top's testbench around the whole top RTL, so the
engine's run of fa3b35b does not count for ffbc04a. The engine must be
signed off again at ffbc04a, and the top after it; neither run was made.
This run's figures: power 163.56 mW (release 1.5: 163.26 mW), functional
IR drop 1.30% on VDD and 1.19% on VSS, setup +23.3 ps, hold +8.1 ps, cell
area 3,185.2 um2, coverage 99.5% of lines and 99.2% of branches, mutants
96.7% and 90%.

CI (``.ci/run`` on a clean clone with an empty HOME) passed 27 of 27 on
fa3b35b in 5,180 s and on ffbc04a in 4,980 s, beside sign-off. The testbench's build now takes about
40 minutes, since the simulator inlines every task call into one initial
block (15 MB of C++, 11 MB on release 1.5).

Sign-off of the final layout
----------------------------

With ``held_zero_store`` in the testbench the engine's bench changed again,
so the engine was signed off at 42c65de and the top after it, each with
``signoff run ... -j 8 --record`` and its own output folder. ``.ci/run`` on
a clean clone of 42c65de with an empty HOME ran beside the engine's run and
passed 27 of 27 in 5,510 s.

::

   SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  rtl          5 of 6 items passed, 5222 s
           fail registers: 27 of 4816 registers' next states differ from the RTL: u_assigner.report_occasion[0], ...
           note: 96 registers of the RTL have no partner: u_assigner.run_first[46], ...
           note: 96 registers of the final netlist have no partner: u_assigner.run_first[0][0], ...
   SIGNOFF FAIL pilica_prs (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record

The engine's figures are release 1.5's again: 6,051.4 um2, 30.87 mW, setup
+25.9 ps, hold +7.1 ps, coverage 100% of lines and 99.8% of branches,
mutants 90% and 100%. The top's run passes every other check:

.. list-table::
   :header-rows: 1

   * - figure
     - top at ffbc04a (first layout)
     - top at 42c65de (final layout)
   * - setup (SS), hold (FF)
     - +23.3 ps, +8.1 ps
     - +28.1 ps, +8.2 ps
   * - cell area, power (TT, workload)
     - 3,185.2 um2, 163.56 mW
     - 3,185.2 um2, 163.72 mW
   * - functional IR drop, VDD and VSS
     - 1.30%, 1.19%
     - 1.30%, 1.19%
   * - coverage, lines and branches
     - 99.5%, 99.2%
     - 99.5%, 99.2%
   * - mutants, all and control
     - 96.7%, 90%
     - 96.7%, 90%
   * - rtl
     - passed, 7 items
     - failed, 6 items

The rtl check failed on the start queue's run registers, whose processes
and names are those that passed at ffbc04a. This run's rtl folder holds a
second reading of the RTL, ``read_slang-optimised``, written about 80 minutes
after the first. It flattens each unpacked array into one vector, so
``run_first`` and ``run_last`` found no partner in the netlist, and the 27
registers that read them (``report_occasion``, ``scan_occasion``,
``run_count``) were reported as differing. The run at ffbc04a has no such
folder. The rtl check alone, run afterwards on the same files with
``--only rtl -j 8`` and its own output folder, passes without a second
reading:

::

   PASS  rtl          7 of 7 items passed, 112 s
           note: not a full proof: 139 of 16316 compare points rest on 20000 random cycles (...)
   SIGNOFF PARTIAL pilica_prs (not signed off): 1 passed; not run: ...

So inside the whole run the first reading was given up, and the reason was
not found; the whole run's log says nothing of it. A partial run does not
sign off, so the top needs a whole run again. The uncovered branches of
``rtl/prs_assigner.sv`` still include the queue's run extension (lines 804
and 818).

``make handoff-results`` ran on this layout and its sign-off report.
``make hold-causes`` and sign-off with ``--release`` were not run.

Sign-off of the top with doubled time-outs
------------------------------------------

In the two whole runs whose rtl check failed (the layout of 427ff4b, and
42c65de), the check wrote its first reading of the RTL in the run's first
minutes and its second reading, ``read_slang-optimised``, about 80 minutes
later, just after gate simulation had ended. In the run at ffbc04a, which
passed, the check ended after 54 minutes. Alone it takes 2 minutes. In a
whole run the testbench's builds, about 40 minutes each and two at a time
with four jobs each, hold the run's eight jobs, and in every run the rtl
check ended soon after a group of those builds had. A time-out that counts
that wait is therefore the likely cause. It was not proven, since the
check reports no time-out. signoff/pilica_prs.toml now sets
``patience = 2``, which doubles every tool's time-out at the top, with that
reason.

The top's run at 01235af (``signoff run signoff/pilica_prs.toml -j 8
--record``, 99 minutes), after the engine's run at 42c65de and with no
other work on the machine:

::

   PASS  rtl          7 of 7 items passed, 3646 s
           note: not a full proof: 139 of 16316 compare points rest on 20000 random cycles (u_context.stage3_double[0], ...)
   PASS  gatesim      24 of 24 items passed, 5165 s
   PASS  mutants      2 of 2 items passed, 5963 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pilica_prs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This time the rtl check used only its first reading, and ended 12 s
before the bench check. Its figures are those
of the run at 42c65de, since the layout and the files it reads are the
same: setup +28.1 ps, hold +8.2 ps, cell area 3,185.2 um2, 163.7 mW (TT,
workload), IR drop 1.30% on VDD and 1.19% on VSS, coverage 99.47% of lines
and 99.18% of branches, mutants 96.7% and 90%. The uncovered branches
still include the start queue's run extension (``rtl/prs_assigner.sv``
lines 804 and 818). Sign-off with ``--release`` was not run. It adds only
the release bars of listed faults, and this configuration lists none.

Causes of the top's hold cells
------------------------------

``make hold-causes`` timed each group of 30 or more functional hold cells
on the layout before the pass that added it, at FF. It traced all 12
groups (903 of the top's 1,147 cells):

.. list-table::
   :header-rows: 1

   * - pass, group
     - cells
     - start
     - slack before the pass (ps)
     - capture clock after launch (ps)
   * - shift, ``u_ingress.beat_data``
     - 150
     - ``s_re_tdata``
     - -33.0 to 5.1
     - 54.0 to 59.3
   * - shift, ``u_return_tap0`` entries
     - 128
     - engine 0's ``ret_data``
     - -52.8 to -20.2
     - 206.5 to 209.2
   * - shift, ``u_csr_core.ctx_write_word``
     - 108
     - ``u_csr.inject``, ``u_csr.staging``
     - -30.9 to -5.3
     - 57.2 to 62.5
   * - shift, ``u_csr.w_data``
     - 64
     - ``s_axil_wdata``
     - -36.4 to -31.0
     - 33.9 to 34.6
   * - shift, ``u_broadcast_tap0.re_data``
     - 41
     - ``u_ingress.beat_data``
     - -7.0 to 8.1
     - 28.8 to 34.1
   * - shift, ``u_ingress.beat_user``
     - 38
     - ``s_re_tuser``
     - -49.9 to -7.0
     - 54.1 to 58.3
   * - shift, ``s_axil_rdata``
     - 32
     - ``u_csr.s_axil_rdata``
     - -16.5 to -11.3
     - 57.5 to 59.1
   * - functional, ``u_csr_core.ctx_write_word``
     - 72
     - ``u_csr.inject``, ``u_csr.staging``
     - -10.1 to 1.8
     - 59.5 to 65.7
   * - functional, ``u_return_tap2`` and ``u_return_tap1`` entries
     - 87
     - engines 2 and 1's ``ret_data``
     - -12.9 to 8.1
     - 172.0 to 176.3
   * - functional, ``ctx_data`` of engines 1 and 2
     - 77
     - ``u_context_tap1``, ``u_context_tap2``
     - -3.6 to 8.8
     - hold requirement 147 to 159 at the engine's pin

Every group has the same cause: the capturing register's clock arrives
later than the launching one, by 34 to 66 ps between the core and
configuration trees and at the ports, and by about 175 to 209 ps from an
engine's return output, whose launch is the engine's internal clock. The
scan flops' data pins keep their hold checks in shift mode, so the
shift-mode pass, which runs first, pads these functional paths. The three
largest groups of release 1.5 (``u_ingress.beat_data``, engine 0's return
tap and ``u_csr.w_data``) are among them again, and the count stays
pending.
