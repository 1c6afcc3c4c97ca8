First sign-off
==============

This pass took both levels from placement through clock trees, routing,
closing repair, fill and GDS, and ran sign-off on each in every mode at SS,
TT and FF. The figures below come from commit 027d5ea, built with
``make handoff`` on eight threads (about four minutes for both levels), and
from ``signoff run ... --record`` on that commit: 16 minutes for the engine,
25 minutes for the top.

The engine signs off. The top has a GDS, passes DRC, LVS, the testbench on
its netlists, coverage, mutants, crossings and the check of levels, and fails
on hold, port skew, two slews and IR drop. Each miss stands in
``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - setup (SS, func)
     - worst hold
     - power
     - IR drop
     - hold cells
     - verdict
   * - prs_engine
     - 40,889
     - 6,212.9 um2
     - +22.8 ps
     - +14.2 ps (FF)
     - 31.1 mW
     - 0.39%
     - 2,162 (2.2% of area)
     - SIGNOFF PASS, 27 checks
   * - pilica_prs
     - 37,217
     - 4,371.6 um2
     - +21.5 ps
     - -89.3 ps (shift, FF)
     - 165.4 mW
     - 5.50% (VSS)
     - 16,039 (25.8% of area)
     - SIGNOFF FAIL: ir, slack, clocks, electrical

From the top's report:

.. code-block:: text

   fail hold/func/FF: -0.055603 ns, u_csr.inject[63]$_DFFE_PP_/QN to u_csr_core.ctx_write_word[63]$_DFFE_PP_/D; 28 of 10801 endpoints miss
   fail output_hold/shift/FF: -0.089348 ns, u_csr.s_axil_rdata[24]$_DFFE_PP_/QN to s_axil_rdata[24]; 34 of 176 endpoints miss
   fail hold/shift/FF: -0.074332 ns, scan_in_e1[13] to u_engine1/scan_in[13]; 156 of 10794 endpoints miss
   fail port_skew/func/SS/core_clk: 0.045538 ns (at most 0.04444), u_ingress.beat_data[120]$_DFF_P_/CLK; 41 of 244 port registers over
   fail slew/func/SS: u_engine3/shift_clk 0.3303 ns (at most 0.32), wire23812/A 0.3271 ns
   fail drop/VDD: 4.1739 % (at most 1.9), 29.2 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)
   fail drop/VSS: 5.4984 % (at most 1.9), 38.5 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)
   SIGNOFF FAIL pilica_prs (not signed off): 25 passed; failed: ir, slack, clocks, electrical

Runs that decided something
---------------------------

**Congestion in the south strip.** The first global route of the top
overflowed (1,766 gcells, all in the south strip from x = 50 to 150 um)
where the four engines' return, context and 112 scan wires converge on the
west zone. Lowering the top's layer adjustments did not clear it. The
engines' scan pins moved to their north edge, beside the top's scan ports at
the north end of its west edge, and the top then routed with no overflow.

**Hold repair at every stage.** With hold repaired after the tree, on global
routes and in the closing repair, the top collected 13,800 hold cells, since
each estimate of its long trees moved hold by tens of picoseconds and every
stage padded again. Repaired once, on extracted wires, it took 5,159.

**Estimates against extraction.** The placement estimate put the top's core
tree at a mean register arrival of 494 ps, and extraction at 290 ps. Timing
in a layout session also keeps the first parasitics it is given, so a later
extraction in the same session changed nothing. The configuration tree,
delayed to the estimate, came out 174 ps late. The delay chain is now set
again in a stage that extracts before it times anything: 24.2 ps a buffer, 15
buffers cut to 7, after which the core and configuration trees' means are
314.6 and 317.9 ps.

**Test modes.** The first top sign-off found hold misses in shift and capture
mode, which the flow had not timed, the M9 straps of VDD and VSS swapped
against the bump plan (no feed point lay on its net), the raw reset meeting
the engines' pins, and the lane's phase assertion firing from a random start
in every gate-level run. The flow now repairs hold in each test mode with its
own constraints ahead of the functional closing; the straps are placed by net
under their own bumps, the crossing is listed, and the assertion's arming
flag starts cleared. The test-mode repair brought the top's hold cells from
10,252 to 16,039.

.. list-table::
   :header-rows: 1

   * - top run
     - hold cells
     - setup (SS)
     - hold (FF, flow's view)
   * - hold repaired at every stage
     - 13,800
     - +8.3 ps
     - +7.7 ps
   * - hold repaired once, on extracted wires
     - 5,159
     - +11.3 ps
     - +6.4 ps
   * - configuration tree set on extracted wires
     - 10,252
     - +3.2 ps
     - +4.3 ps
   * - test modes repaired too (signed-off layout)
     - 16,039
     - +21.5 ps (sign-off)
     - -89.3 ps (sign-off)

The hold figures of the flow's own view agree with sign-off's at the engine
(+14.9 against +14.2 ps) but not at the top, where sign-off finds 28
functional endpoints that the closing repair read as met.

Checks outside sign-off
-----------------------

Run on the same layouts with the scripts of ``scripts/checks.mk``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain, final netlists, four phases
     - pass: 14 chains in the engine, 67 at the top
   * - four-state check after reset, final netlists
     - pass at both levels
   * - targets
     - pass but for the top's hold cells (25.8% of its cell area; 5.7% over the whole design)
   * - static IR drop in shift mode, random fill, 1.25 times the power against the shares at 1.0 times
     - fail: engine 0.510% and 0.524% (limit 0.5%), top 3.74% and 3.76% (limit 1.9%)
   * - flat timing, every mode, SS and FF
     - fail: func setup -367.5 ps at engine 3's scan input, whose multicycle names the engine's pins and so does not apply flat; func hold -28.4 ps, shift hold -55.4 ps, capture hold -87.8 ps at FF

Not done
--------

The top's hold cells, port skew and IR drop need the tree and grid work that
this pass found the cause of; the IR figures of the memories rest on their
typical-only views and are estimates. The top's own shift-mode IR script
reads a typical corner, as sign-off's power does.
