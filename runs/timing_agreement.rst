Flow timing against sign-off
============================

At the first sign-off the top's closing repair read 28 functional hold ends
as met that sign-off failed by up to 55.6 ps at FF, so before any more repair
the flow's own timing of the top was compared with sign-off's on the same
layout. ``make endpoints-pilica_prs`` writes the slack of every end in each
mode and corner, one session each, as the flow times them, and
``scripts/compare_timing.py`` compares them with sign-off's slacks of the
same ends (``timing/MODE/CORNER/sta.tsv`` in its run folder), over sign-off's
worst 100 ends of each check.

Causes
------

Four differences were found, in this order of weight:

- Every stage after routing timed on parasitics that sign-off does not use.
  The layout tool's own extraction put the long clock nets about 4% under
  sign-off's, and the balance and constraint stages extracted without
  bringing the result to timing, since the SDC's port budgets had already
  timed the tree on no wires at all. The balance stage thus read the core
  tree's mean at 308 ps against sign-off's 590 ps, cut the configuration
  tree's delay chain from 15 cells to 7, and left the configuration
  registers about 200 ps ahead of the core registers.
- Sign-off reads a copy of the sequential library whose clock gates carry no
  enable condition on their gated clock arc. The flow read the kit's library,
  in which no rising edge passes a gate while ``test_scan_en`` is held high,
  so in shift and capture mode it left every gated register untimed.
- The closing repair judged its rounds on the layout tool's own extraction.
- Sessions that load the slow and the fast corner agree with sign-off's one
  corner a session, to 2 ps, once each corner reads its own parasitics, so
  they were kept for the repairs, which need both corners.

The fix: a routed stage is extracted in a session of its own with the kit's
rules and via resistances, as sign-off extracts it (``flow/extract.tcl``), and
every later stage reads those wires for both corners before its constraints.
The closing repair routes and extracts so again after each round. Layout and
the project's timing checks read run-time copies of the sequential libraries
made as sign-off makes its own, identical to sign-off's copies.

Comparison
----------

Before: the first sign-off's layout (027d5ea), the flow's timing on its own
extraction, one session a mode and corner. After: run r4 of this pass, built
from the flow as committed in 3b48493 without that commit's later changes to
the shift phases' wires and to the buffering of held inputs; sign-off's
``--only timing`` on the same layout. Worst slack in ps, and the largest
difference over sign-off's worst 100 ends (flow less sign-off).

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - sign-off before
     - flow before
     - largest difference before
     - sign-off after
     - flow after
     - largest difference after
   * - func SS setup
     - +21.5
     - +1.9
     - -43.8
     - +8.2
     - +7.5
     - -13.0
   * - func FF hold
     - -55.6
     - -30.3
     - +27.1
     - +4.2
     - +4.2
     - -0.1
   * - func TT hold
     - -10.1
     - +16.7
     - +26.8
     - +8.1
     - +8.1
     - -0.1
   * - shift SS setup
     - +379.4
     - +373.1
     - +26.9
     - +364.4
     - +364.3
     - -3.4
   * - shift SS hold
     - -65.3
     - -129.2
     - -66.0
     - +9.7
     - +7.4
     - -4.2
   * - shift FF hold
     - -89.3
     - -130.6
     - -42.4
     - +1.5
     - -2.0
     - -3.5

Capture mode reads as shift mode at every corner, since both run on the
shift phases with the same trees. Over all 18 checks after the change, 93 to
100 of sign-off's worst 100 ends agree within 5 ps, and the largest
difference is 16.2 ps, on a setup end at FF with 200 ps of slack. Hold,
which the repairs act on, agrees within 4.2 ps, so the top's hold margin of
4 ps keeps the flow's repairs on sign-off's side.
