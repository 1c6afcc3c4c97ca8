Release 1.4
===========

Release layout
--------------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit 59d5124: both levels from the RTL to GDS, sign-off of the engine and
the top with their figures recorded in runs/signoff.csv, the project's own
checks and the hand-off results. It took 91 minutes, with the continuous
integration run and a sign-off power run of the engine beside it. The commit
differs from the first layout's (908858e, below) in the engine's supply grid
alone: its M5 straps stand 4.32 um apart in place of 5.4.

::

   SIGNOFF PASS prs_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pilica_prs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - engine
     - top
   * - cell area (um2)
     - 6,073.1
     - 3,035.5
   * - power (mW, workload)
     - 30.87
     - 163.34
   * - setup at SS, worst mode (ps)
     - +25.2
     - +24.5
   * - hold at FF, worst mode (ps)
     - +9.0
     - +8.2
   * - functional IR drop
     - 0.279%
     - 1.30%
   * - synthesized cells
     - 36,889
     - 13,220
   * - placed cells
     - 38,718
     - 18,325
   * - hold cells, one count
     - 65
     - 966

Every goal of both configurations passed. The top synthesizes against the
placed engine's view, so its netlist follows the engine's new layout (13,220
cells, against 13,241 on the first layout). The project's checks:

::

   FLAT TIMING PASS: 6 sessions
   PASS  prs_engine/VDD: worst drop 2.54 mV, 0.363% of 0.7 V, limit 0.500%
   PASS  prs_engine/VSS: worst drop 2.67 mV, 0.381% of 0.7 V, limit 0.500%
   PASS  pilica_prs/VDD: worst drop 6.95 mV, 0.993% of 0.7 V, limit 1.900%
   PASS  pilica_prs/VSS: worst drop 6.11 mV, 0.873% of 0.7 V, limit 1.900%
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   PASS  prs_engine/hold_cells: 65 hold cells in the engine (64 scan_in, 1 ret_ready), at most 200
   PASS  prs_engine/hold_data_inputs: 0 hold cells on the re_* and ctx_* inputs, at most 40
   PASS  prs_engine/hold_scan_links: 0 hold cells on scan links between flops (none), at most 60
   PASS  design/hold_cells: 1226 hold cells in the design (4 engines of 65 and 966 at the top), at most 1600
   FAIL  pilica_prs/hold_cells: 966 hold cells at the top, at most 800
   xcheck: 2 passed, 0 failed

``make signoff`` exits 1 on the one failing check, which stands in
signoff/pending. Flat timing read setup +10.9 ps (func, SS, at
``u_report.count[4]``) and hold +2.6 ps (test modes, FF, at
``u_report.count[3]``). Into the engines hold is +10.2 ps, out of them
+18.4 ps, ``return_allowed`` +25.6 ps and ``lane_free_seen`` +60.9 ps in func
at FF; in the test modes at FF +28.1, +19.7, +76.6 and +45.7 ps. The flow's
own hold at the top closed at +8.2 ps at FF in the functional closing and in
both test modes, over its 8 ps margin.

Both abstracts compare equal with release 1.3's (clean run of d89c9b1) by
``make compare-lef``: outlines 160.704 by 105.3 and 729.216 by 121.5 um, 326
and 483 pins in the released order, and every pin's shapes.

Hold cells on the one count (``make hold-causes`` on this layout):

- Engine: 65, of which 64 behind ``scan_in`` and 1 on ``ret_ready``; none on
  the data inputs or on scan links. Two were added by the routing stage's
  repair and 63 by the shift-mode pass. No functional group reaches 30.
- Top: 966 = 21 on the scan path and 945 on functional ends (514 D pins, 328
  engine inputs, 49 logic inputs, 42 ports, 4 memory inputs, 8 on two kinds
  of end). By pass, the shift-mode pass added 592, the functional closing
  370 and the second shift pass 4. Ten groups of 30 or more are traced to
  their cause: ``u_ingress.beat_data`` (104) and ``u_ingress.beat_user`` (31)
  and ``u_csr.w_data`` (64) from input ports, ``u_return_tap0`` data (82)
  from engine 0 on its wire in shift, ``u_csr_core.ctx_write_word`` (67)
  from the configuration tree, ``s_axil_rdata`` (32), and at the engine
  inputs ``u_engine1`` ``re_data`` (126) and ``ctx_data`` (54) and
  ``u_engine2`` ``re_data`` (99) and ``ctx_data`` (49). At those inputs the
  engine's fast view asks for 156 ps of hold, the engine's clock pin is
  reached 122 to 132 ps before the tap's, and the median path has 36 to
  37 ps against the 32 to 42 ps that it needs with the 8 ps margin, so each
  end is a few ps short. On the first layout 215 engine inputs were padded.

On the clock tree measurement of this layout (``make clock-tree``) the
engines' registers stand, against the top's mean, at +13.8, +16.2, -8.9 and
+27.6 ps at SS and -8.1, +7.5, -1.3 and +27.3 ps at FF in the functional
mode; engine 0 in shift mode at +0.4 ps at SS and -22.2 ps at FF. The mean
over every register lies +10.3 ps (SS) and +5.4 ps (FF) from the top's own
in func, and +0.2 and -12.6 ps in shift. Engine 3's shift wire arrived at
237.0 ps against its 226.0 ps target with no delay cell left to remove; the
engine's own tree is 18.7 ps shorter at SS than on the first layout, which
lowered every wire's target.

The balance stage set the configuration tree against the core tree at their
crossing registers to -3.9 ps (SS) and +12.5 ps (FF) in func and -11.8 and
+9.8 ps in shift: outside the plan's 10 ps by up to 2.5 ps. In shift the two
trees' difference spans 24.2 ps from SS to FF before the stage, and the
chain held only one of the cells whose removal gives the most delay at SS
against FF; the first layout's stage ended within the plan (-0.5 and +8.8,
-9.3 and +4.3 ps).

CI: ``.ci/run`` on a clean clone of 59d5124 with an empty HOME passed 26 of
26 steps in 1,183 s, beside the sign-off run.

Engine supply grid
------------------

On the first layout the engine's shift-mode drop on VSS was 3.61 mV, 0.516%
of the supply against its 0.5% share, at cells of ``u_path_search`` where
the cells draw about twice the engine's mean power density. ``make ir-regrid``
rebuilt the grid on that layout's placement and wiring at other M5 pitches and
ran the shift-mode check on each (VSS; the 5.4 um row repeats the check
itself):

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - VDD
     - VSS
   * - 5.4 um
     - 0.493%
     - 0.516%
   * - 4.32 um
     - 0.391%
     - 0.396%
   * - 3.6 um
     - 0.369%
     - 0.334%
   * - 2.7 um
     -
     - 0.260%

4.32 um was taken, for a quarter more M5 straps and via stacks. The engine's
placement changed with the grid; on the release layout the check reads
0.363% (VDD) and 0.381% (VSS), and sign-off's functional drop 0.279%.

First layout
------------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 908858e, 79 minutes, gave SIGNOFF PASS for both levels (engine
6,087.5 um2, 31.08 mW, setup +28.0 ps, hold +7.6 ps; top 3,047.9 um2,
164.29 mW, +21.0 ps, +8.2 ps) with 100 hold cells in the engine, 964 at the
top and 1,364 in the design. Its engine failed the shift-mode IR drop on VSS
(0.516% against 0.5%), which the grid above mends. Flat timing read +14.3 ps
setup and +5.5 ps hold, and the engines stood at +15.2, +13.6, +3.0 and
+9.6 ps at SS and -4.4, +1.5, +6.5 and +17.9 ps at FF against the top's mean.
``signoff run --release`` of its engine was stopped unfinished when the
session that ran it ended. Its layout picture is runs/pilica_prs_1_4_first.png.

Release bars
------------

``signoff run --release`` ran on the release layout in the same build, the
engine first (1,694 s to its mutants) and then the top (1,791 s)::

   SIGNOFF PASS prs_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pilica_prs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clean checkout that they ran in has no locked copy beside it, so the
lock item stood not applicable there; ``signoff run --only lock`` in the
repository's own checkout passed for both configurations (3 of 3 items
each), and copying the locked files over it changes nothing.

CI: ``.ci/run`` on a clean clone of f25efd3, which adds this record's first
part and ``make ir-regrid`` to 59d5124, with an empty HOME passed 26 of 26
steps in 1,159 s, beside the top's release run.
