Release 1.5
===========

Defects at the ports
--------------------

Tests that drive release 1.4 (495431c) only at its ports found seven defects
in the top's RTL. Each now has a test in the top-level testbench, and each
test fails on release 1.4 and passes on release 1.5. The specification's
*RTL freeze* section lists every change with its reason.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.4
     - release 1.5
   * - ``window_kept_half``
     - 7 checks fail: an offset-4 read after a write to another word
       returned the first word's high half
     - passes
   * - ``restart_reports``
     - 0 reports for occasion 700 and 64 for 701; with a stalled stream 17
       for 724 and 13 for 725
     - passes: 64 and 64, then 30 and 30
   * - ``start_race``
     - the top and the lanes disagree at a CTRL write 3 cycles and a
       ``cfg_rst_n`` fall 5 and 6 cycles before the first beat; a re-arm in
       the lead hold prevents the start
     - passes at every offset; boundaries below
   * - ``late_context``
     - 0 reports for a peer made due after the scan, 1 for a peer made not
       due
     - passes
   * - ``reset_pins``
     - 44 of 56 accesses taken while ``cfg_rst_n`` was low, 38 never
       answered; 16 of 24 writes after a short pulse never answered;
       ``s_re_tready`` and ``m_rpt_tvalid`` high after ``rst_n`` fell in 8
       of 8 resets
     - passes
   * - ``format_one_beat``
     - FORMAT_COUNT adds 1 for a one-beat symbol with a wrong index
     - passes: adds 2
   * - ``report_order``
     - the first engine report leaves 19th, the last context error 26th
     - passes: 22 context errors, then the engine reports

The symbol 0 against a re-arm, measured by ``start_race`` on release 1.5 in
core cycles from the re-arm to the first beat's handshake: a symbol 0 acts
first up to 3 cycles after a CTRL write, 4 after a NEXT_OCCASION write, and
1 or 2 after the first core edge after ``cfg_rst_n`` falls (a core edge
that is also a cfg_clk edge, or one between two). The interface states
these figures.

Two existing checks changed with the mends. The ``arming`` test's
FORMAT_COUNT saturation step counted one for each one-beat symbol with a
repeated index, which the RE stream's rule makes two; it now counts two for
those and one for a one-beat symbol with the next index. The top unit
tests' decode check compared the assigner's ``active`` with the current
armed and enabled flags, and the assigner now takes the enable as it was
when the beat was accepted and holds ``active`` while a symbol 0 waits for
its lead; the check follows that. The port tests share the two COMPLETE
runs, since the design check allows twelve runs.

Reset synchronizers
-------------------

The synchronizers clear both flops when their pin falls, on the kit's
asynchronous-clear flop, and stay out of the scan chains, because test mode
passes the reset around them. Synthesis first merged the top's test-mode
bypass into one OA222 with a redundant term on ``rst_n``, and the crossings
check then found ``rst_n`` reaching ordinary flops and a clock gate in the
functional mode (``rst_n reaches u_report.u_out_gate.u_icg.ENA``). The two
terms of the bypass are now kept as separate nets, and the check passes at
both levels.

First layouts
-------------

Two development layouts of commit 2d6f7ea found two constraint faults. The
engine's sign-off failed setup in shift and capture on ``test_scan_en``, at
-36.4 ps on 64 of 19,111 ends, against the 1,000 ps given to the engine: the
enable's buffers run in series across the engine, 16 of them, and reached
its farthest flop at 992 ps. The engine now takes 1,200 ps of the 2,500 ps
bound. The top's sign-off failed ``rst_n`` to ``s_re_tready`` by 431 ps at
SS in both test modes, since the resets now hold READY and VALID low at the
outputs without a register between, and the outputs' 2,000 ps outside used
the whole 2,000 ps bound; these paths now count to the next edge of p0.

First layout of both levels
---------------------------

The engine comes from commit ae06ab6: ``make handoff`` and then ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in one build folder. The top was laid out
again in that folder from commit 176a3a3 (its test-mode constraints). In a
copy of the folder the new port register stage, the top's sign-off with
``--record`` and the project's checks ran at commit d7b160e (``make signoff
SIGNOFF_RUNS=pilica_prs``). No commit after ae06ab6 changes an input of the
engine's stages. A first sign-off of the top in the copy lacked the engine's
sign-off folder, so its levels check failed and its power left out the
engines (40.0 mW); it was run again with the folder in place.

::

   SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pilica_prs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before the port register stage the top's sign-off failed one item:

::

   fail port_skew/func/SS/core_clk: 0.044627 ns (at most 0.04444), u_broadcast_tap0.re_valid$_SDFF_PP0_/CLK at 0.5388, mean 0.4942; 1 of 254 port registers over

The taps are held at most 36 ps after the mean on placement estimates, and
routing moved this flop 8.6 ps further. The stage takes off the last delay
cell of its own clock chain (``u_broadcast_tap0_flops_clock_delay118``), which
moves it from +44.6 to +30.3 ps after the mean at SS and from +31.3 to
+22.6 ps at FF. The worst hold through the flop is 68.4 ps, so no hold
repair ran, and setup and hold elsewhere are unchanged.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - engine, release 1.4
     - engine, release 1.5
     - top, release 1.4
     - top, release 1.5
   * - cell area (um2)
     - 6,073.1
     - 6,037.9
     - 3,035.5
     - 3,084.5
   * - power (mW, workload)
     - 30.87
     - 30.81
     - 163.34
     - 163.27
   * - setup at SS, worst mode (ps)
     - +25.2
     - +25.1
     - +24.5
     - +22.3
   * - hold at FF, worst mode (ps)
     - +9.0
     - +6.4
     - +8.2
     - +8.0
   * - functional IR drop
     - 0.279%
     - 0.295%
     - 1.30%
     - 1.30% (VDD), 1.19% (VSS)
   * - synthesized cells
     - 36,889
     - 36,681
     - 13,220
     - 13,244
   * - placed cells
     - 38,718
     - 38,458
     - 18,325
     - 18,749
   * - hold cells, one count
     - 65
     - 191
     - 966
     - 1,179

The project's checks:

::

   FLAT TIMING FAIL: 2 misses or faults
   FAIL  hold/shift/fast: worst slack -4.1 ps at u_report.count[4]$_SDFF_PP0_/D
   FAIL  hold/capture/fast: worst slack -4.1 ps at u_report.count[4]$_SDFF_PP0_/D
   clock_offset: cfg_clk may arrive up to 30.4 ps after clk and 29.9 ps before it
   PASS  prs_engine/VSS: worst drop 2.98 mV, 0.426% of 0.7 V, limit 0.500%
   PASS  pilica_prs/VDD: worst drop 6.90 mV, 0.986% of 0.7 V, limit 1.900%
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   xcheck: 2 passed, 0 failed
   FAIL  prs_engine/hold_data_inputs: 128 hold cells on the re_* and ctx_* inputs, at most 40
   FAIL  pilica_prs/hold_cells: 1179 hold cells at the top, at most 800
   FAIL  design/hold_cells: 1943 hold cells in the design (4 engines of 191 and 1179 at the top), at most 1600
   PASS  chain_length: chains (14 of prs_engine, 11 of pilica_prs) of 433 to 448 flops, at most 450

Hold cells. The engine's shift-mode pass adds 192 cells (65 on release 1.4),
128 of them on ``re_data``; the functional closing adds none. Every
development layout of release 1.5 gave 173 to 192, one of them at four
threads and with release 1.4's constraints (176), so the count follows the
new RTL and layout rather than the thread count or the constraints. On the
layout before the shift pass, the shift constraints with and without
``test_scan_en``'s case analysis give the same 19 failing ends. At the
top the functional closing adds 523 (367 on release 1.4), among them the
crossing registers' padding for the 20 ps clock offset (61 ends missed it on
release 1.4's layout), and the shift pass 649 (595), most at engine 0's return
tap (132 ends), the ingress registers (152) and ``u_csr_core.ctx_write_word``
(63). The shift pass's total negative hold before repair was -17.3 ns on the
second development layout against -7.6 ns on release 1.4's. These causes
were read from the repair logs and from timing before the pass; the next
section traces them.

Hold closure
------------

Three misses of the first layout were each attacked until they closed or
three well-founded attempts had been made, counting the first layout as the
first attempt.

*The engine's data inputs.* Timing before the shift pass put the ``re_data``
registers 40 to 48 ps past the shift reference at FF (``beat_data[5]`` at
167.9 ps against the reference's 128.0 ps), while the inputs may change 45 ps
after it, and every one of them was padded. On the tree, the bin buffer of
lane 1 hung straight on ``clknet_leaf_2__1393_``, which also drives the
subtree of those registers' leaves; its load made that stage 34 ps and the
next 30 ps. With each bin buffer's clock pin on a ``BUFx6f`` of its own, as
the top already did, the registers came to 8 to 13 ps of hold, and the
repair, on its own estimate of the wires, still padded 62 inputs. On routed
wires those leaves clocked up to 16 ps past the mean at SS, where the inputs
count from the reference's early arrival and the registers capture on their
late one. The balance stage now lifts each such leaf one to three levels up
the tree on extracted wires; ten leaves rose, and no data input is padded.

*Flat hold in the test modes.* ``u_report.count[4]`` had no setup to spare,
so the test modes' pass left it. The closing now names, for such an end and
each port that reaches it, the first pin of the fastest path from the port
with 100 ps of setup to spare through it (``u_report._2862_/CI``, 168.8 ps),
and the cells go there. Flat timing then failed at other ends
(``beat_zero`` -7.6 ps, ``occasion_after`` -3.9 ps), because its reference
lay 16 to 18 ps before the top's own at FF, more than the 9.7 ps that the
port margin allowed for. Three estimates of flat timing's reference inside
the layout session, from the engine's view and its pin's arrival, asked for
24.5 to 27.2 ps, padded 175 to 222 ends and took the top to 1,353 to 1,401
cells, and flat timing still failed at ``occasion_after`` (-3.9 ps), whose
paths from the other user bits had no branch listed yet. The estimates put
engine 0's registers 10 ps earlier than flat timing finds them (272.2 against
282.3 ps at FF), and were dropped. The closing now lists a branch for every
port that reaches such an end, and the port register stage times the routed
top flat, with the engine's final netlist and wires, in shift and capture at
FF, and gives the 43 port paths under 1 ps one hold cell each. Flat hold
passes at +1.1 ps.

*Hold cells at the top.* The engine's change took the top's cells at the
engines' inputs from 246 to 55, but the top's count moved with each new
layout (1,179, 1,095, 1,176, 1,219), and its largest groups lie elsewhere:
the shift pass pads ``u_ingress.beat_data`` (264 on the final layout),
whose registers sit behind the ingress clock gate while ``s_re_tdata`` may
change at the top's mean, engine 0's return tap (86) and ``u_csr.w_data``
(64). A lead for the gate of ``w_data`` was tried on release 1.4 and added
cells, and ``beat_data`` feeds the broadcast taps, which have about 9 ps to
give. The count stays in signoff/pending.

.. list-table:: Layouts of the closure (THREADS=8)
   :header-rows: 1

   * - layout
     - engine hold cells (data inputs)
     - top hold cells
     - flat hold, test modes
   * - first layout
     - 191 (128)
     - 1,179
     - -4.1 ps
   * - bin buffers on own leaves
     - 125 (62)
     - 1,095
     - not run
   * - data input leaves lifted, branch cells
     - 67 (0)
     - 1,176
     - -7.6 ps
   * - estimated flat reference
     - 67 (0)
     - 1,353 to 1,401
     - -3.9 ps
   * - flat hold stage (final)
     - 67 (0)
     - 1,219
     - +1.1 ps

Final layout
------------

Both levels were laid out again from commit 58e951f, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran in the same build folder (121 min).
Every stage was built by make from committed files.

::

   SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pilica_prs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - engine, release 1.4
     - engine, release 1.5
     - top, release 1.4
     - top, release 1.5
   * - cell area (um2)
     - 6,073.1
     - 6,051.4
     - 3,035.5
     - 3,109.0
   * - power (mW, workload)
     - 30.87
     - 30.87
     - 163.34
     - 163.26
   * - setup at SS, worst mode (ps)
     - +25.2
     - +25.9
     - +24.5
     - +23.9
   * - hold at FF, worst mode (ps)
     - +9.0
     - +7.1
     - +8.2
     - +8.4
   * - synthesized cells
     - 36,889
     - 36,681
     - 13,220
     - 13,266
   * - placed cells
     - 38,718
     - 38,431
     - 18,325
     - 19,090
   * - hold cells, one count
     - 65
     - 67
     - 966
     - 1,219

The project's checks:

::

   FLAT TIMING PASS: 6 sessions
   PASS  hold/shift/fast: worst slack +1.1 ps at u_ingress.beat_data[79]$_DFF_P_/D
   PASS  setup/func/slow: worst slack +23.9 ps at u_context.g_file[1].u_file.u_macro/wdata_in[56]
   clock_offset: cfg_clk may arrive up to 32.0 ps after clk and 31.2 ps before it
   PASS  prs_engine/VSS: worst drop 2.63 mV, 0.376% of 0.7 V, limit 0.500%
   PASS  pilica_prs/VDD: worst drop 6.93 mV, 0.990% of 0.7 V, limit 1.900%
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   xcheck: 2 passed, 0 failed
   PASS  prs_engine/hold_data_inputs: 0 hold cells on the re_* and ctx_* inputs, at most 40
   PASS  design/hold_cells: 1487 hold cells in the design (4 engines of 67 and 1219 at the top), at most 1600
   FAIL  pilica_prs/hold_cells: 1219 hold cells at the top, at most 800

Flat timing of the shift mode at SS, in a session of its own, puts
``test_scan_en``'s last register at 2,032 ps from the pin, inside the 2,500 ps
bound.

The make target exits 1 on that last check, so ``make handoff-results``
was run after it by hand on the same layouts. ``make hold-census`` and ``make clock-tree`` ran on this
layout. In the functional mode the engines' registers sit at +0.3, -5.5, +1.1
and -4.7 ps against the top's mean at SS and at -25.6, -20.5, -6.4 and
-2.3 ps at FF; in shift mode engine 0's sit at -12.6 ps (SS) and -36.4 ps
(FF), and the mean over every register on ``shift_clk_p0`` at -7.1 and
-20.6 ps. ``make compare-lef`` against release 1.4's build finds both
outlines, the 326 and 483 pins in the released order and every pin's shapes
equal. Not run on this layout: ``make hold-causes`` and sign-off with
``--release``.
