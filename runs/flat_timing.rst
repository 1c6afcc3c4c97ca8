Flat timing across the hierarchy
================================

The release 1.0 run signed off both levels' timing, but the project's flat
timing check (``make flat-timing``: the top's and the engines' final netlists
and parasitics in one session, with the top's constraints) failed on hold at
FF in two places:

.. code-block:: text

   FAIL  hold/func/fast: worst slack -4.5 ps at u_engine2/context_data[29]$_DFF_P_/D
   FAIL  hold/shift/fast: worst slack -2.9 ps at u_ingress.beat_user[3]$_DFF_P_/D

The first path runs from a register of the top into an engine, the second
from an input port of the top. The two have different causes.

Engine inputs
-------------

The top reads an engine through its timing view, whose setup and hold checks
at each input fold in the clock and data paths inside the engine. The views
were written from ``constraints/prs_engine/views.sdc``, which had no derates,
so those inside paths entered the checks underated, while flat timing derates
them by 5% as the modes do. On the 160 ps of clock tree inside the engine that
is about 8 ps, the whole of the miss. The views are now written with the
modes' derates. OpenSTA's view writer carries them into the checks but not
into the delay arcs, which the top derates once with its own wires. Writing
the FF view of the release's engine both ways gave (first entry of each
table, ps):

.. list-table::
   :header-rows: 1

   * - pin, arc
     - view without derates
     - view with derates
   * - ``ctx_data[29]``, hold to ``clk``
     - 108.61
     - 119.06
   * - ``ctx_data[29]``, setup to ``clk``
     - -81.07
     - -71.40
   * - ``re_data[5]``, hold to ``clk``
     - 103.94
     - 114.70
   * - ``ret_data[3]``, ``clk`` to output
     - 200.70
     - 200.70

With the derated views the top's closing repair sees these ends as flat
timing does, and flat timing's functional hold at FF rose to +6.1 ps, at an
engine's own scan link (+6.1 ps in the engine's sign-off too).

Input ports
-----------

The SDC counts each port's budget from the mean clock arrival over the
level's registers. At the top, sign-off's mean covers the top's own
registers. Flat, the same SDC's mean covers the engines' registers too,
25,084 of them against the top's 4,776, so the flat reference follows the
engines. ``make clock-tree`` on the build of this pass measured the
difference (all registers against the top's own, ps):

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +15.0
     - +4.1
     - -4.0
   * - shift
     - +16.5
     - +1.3
     - -9.7

The engines' clock wires are balanced to the top's mean at SS, but the wires
and the trees inside scale differently from the top's tree between corners,
so engine 0 reads +25.1 ps at SS and -17.1 ps at FF. A port's flat hold at FF
is thus up to about 10 ps worse than the top's, and its flat setup at SS up to
17 ps worse. For ``s_re_tuser[23]``, the top's sign-off took its reference
at 320.6 ps (a register of ``u_report``) and flat timing at 311.0 ps, so the
same path read +5.4 ps at the top and -4.2 ps flat.

The top's closing passes in the test modes repair only ends that miss,
because no stage repairs functional setup after them. The first attempt gave
them a port margin as well: a hold cell (``HB1xp67``) went before every end of
an input port with less than 10.5 ps of hold at FF. Flat hold then passed
(+5.3 ps), but one cell stood before ``u_assigner.occasion_after``, whose
functional setup from ``s_re_tuser[0]`` it cut to +4.6 ps at the top, and to
-12.4 ps flat. The second attempt, now in the flow, has the functional
closing list the input ports' ends with at least 100 ps of setup to spare at
SS (314 of 324), and the test modes' closing passes delay only those. The
three ends left out are reported in the stage's log:

.. code-block:: text

   eco shift: no setup to spare at u_report.count[4]$_DFF_P_/D, left at 8.7 ps from m_rpt_tready
   eco shift: no setup to spare at u_report.count[3]$_DFF_P_/D, left at 9.4 ps from m_rpt_tready
   eco shift: no setup to spare at u_assigner.occasion_after$_DFF_P_/D, left at 6.8 ps from s_re_tuser[9]

Results
-------

Flat timing's worst slacks in ps, at FF for hold and SS for setup. Each build
below was made with ``make THREADS=8 gds-top`` on the same engine; the top's
sign-off ran every check on the builds marked so.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - derated views
     - port cells at every end
     - port cells where setup is spare
   * - flat hold, func
     - -4.5
     - +5.9
     - +6.1
     - +6.1
   * - flat hold, shift and capture
     - -2.9
     - -4.2
     - +5.3
     - +1.5
   * - flat setup, func
     - +3.9
     - +5.5
     - -12.4
     - +5.5
   * - top's sign-off, setup and hold
     - +14.2, +3.6
     - +13.5, +3.2 (every check)
     - +4.6, +8.2 (slack only)
     - +13.5, +8.2 (every check)
   * - top's cells, hold cells
     - 19,318, 1,588
     - 20,266, 2,484
     - 20,284, 2,502
     - 20,275, 2,493

The derated views and the new top grid came in the same build, with the top's
hold margin raised from 4 to 8 ps, so the growth in hold cells is not
separated between them. Flat hold in the test modes now passes by 1.5 ps at
``u_report.count[4]``, one of the ends left out, so the margin there rests on
the build and not on the flow. The path from ``m_rpt_tready`` to the report
counter has to meet functional setup and shift-mode hold on the same logic,
and sets both figures. Flat timing was run at SS and FF only, as the check
asks.
