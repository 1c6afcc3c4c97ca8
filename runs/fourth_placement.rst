Fourth placement
================

Two clean exports went through ``make all``, each into a build folder of its
own: b80f966 in 88 s and bba2c2d in 73 s on eight threads. The first change
since the third placement is the assigner's RTL: the next dropped or context-error peer is
now picked in two registered steps, the first set bit of each group of eight
peers and then the first group, in place of a priority over all 64 peers.
The same commit registers the start and mismatch flags as a beat enters the
ingress register and stores each scanned peer's result a cycle later. The
second is a context tap beside each engine, one register for ``ctx_valid``,
``ctx_lane`` and ``ctx_data`` in the south strip (fd5c7f1 lists it and gives
the top 11 chains for its 4,730 flops). Flow, constraints and the engine are
as in the third placement.

In both runs the placed netlists are equal to the RTL. The scan shift
simulation passed through all 66 chains of the top with its engines at
b80f966 and all 67 at bba2c2d, and the engine's netlist is the same file as in
the third placement, whose 14 chains passed. The target
checks pass at both levels. Timing is at SS with ideal clocks, scan flops and
clock gates in place, 5% derates and the locked uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - cell area
     - utilization
     - SLVT
     - WNS
     - TNS
     - chains
   * - prs_engine
     - 37,642
     - 5,899.4 um2
     - 54.1%
     - 16.9%
     - +14.8 ps
     - 0
     - 14 of 438 to 439
   * - pilica_prs (b80f966)
     - 16,732
     - 2,862.0 um2
     - 82.2%, engines included
     - 6.5%
     - +77.6 ps
     - 0
     - 10 of 448 to 449
   * - pilica_prs (bba2c2d)
     - 16,718
     - 2,935.6 um2
     - 82.2%, engines included
     - 1.9%
     - +70.7 ps
     - 0
     - 11 of 430

Both levels meet the placement goal of a WNS no worse than 5% of the period
(-44 ps). The engine's worst paths are those of the third placement: lane 1
at +14.8 ps, the search at +16.3 ps, the IFFT at +23.7 ps and lane 0 at
+23.9 ps, each a multiplier's partial product. At the top of b80f966 every
unit has at least 77 ps:

.. list-table::
   :header-rows: 1

   * - unit
     - slack
     - path
   * - report
     - +77.6 ps
     - return tap 0's ``out_data[56]`` through the SEC-DED encoder's full adders to ``wb_word[63]``
   * - context
     - +89.3 ps
     - ``stage3_word[0][4]`` to ``stage1_cancel[0]``
   * - assigner
     - +94.0 ps
     - ``phase[0]`` through 14 cells to ``context_error[4]``
   * - ingress
     - +124.8 ps
     - ``s_re_tuser[5]`` to ``beat_zero``
   * - broadcast
     - +158.8 ps
     - ingress ``beat_data[102]`` to broadcast tap 3

.. code-block:: text

   Startpoint: u_return_tap0.out_data[56]$_DFF_P_
   Endpoint: u_report.wb_word[63]$_DFF_P_
    207.5 ^ load_slew588/Y (BUFx3_ASAP7_75t_L)
    314.1 v u_report._2234_/SN (FAx1_ASAP7_75t_SL)
   ...
    750.6   data arrival time
    828.2   data required time
     77.6   slack (MET)

With the context taps, the report unit's count path from ``m_rpt_tready``
(400 ps outside) is the top's worst at +70.7 ps, the taps themselves have
+197.9 ps from the assigner's context register, and the assigner has +94.1
ps.

.. code-block:: text

   Startpoint: m_rpt_tready (input port clocked by core_clk)
   Endpoint: u_report.count[4]$_DFF_P_
    421.9 ^ m_rpt_tready (in)
   ...
    768.5   data arrival time
    839.3   data required time
     70.7   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - third placement (348427e)
     - assigner pick (b80f966)
     - context taps (bba2c2d)
   * - top WNS
     - +42.5 ps, the assigner's pick
     - +77.6 ps, the report's check bits
     - +70.7 ps, the report's count
   * - assigner
     - +42.5 ps, 27 SLVT cells from ``pending[63]`` to ``report_peer_held[0]``
     - +94.0 ps
     - +94.1 ps
   * - report
     - +89.5 ps
     - +77.6 ps
     - +70.7 ps
   * - context
     - +113.4 ps
     - +89.3 ps
     - +76.7 ps
   * - top cells after placement
     - 17,026
     - 16,732
     - 16,718
   * - top flops
     - 4,415
     - 4,486
     - 4,730
   * - top chains
     - 10 of 441 to 442
     - 10 of 448 to 449
     - 11 of 430
   * - top hold, ideal clocks, not repaired
     - -7.9 ps
     - -0.8 ps
     - -7.7 ps

At b80f966 the top's chains were one flop under the limit of 450. The
context taps add 244 flops, and the eleventh chain brings every chain of the
top to 430, within 9 flops of the engine's.

Not checked
-----------

Hold was reported but not repaired, since there is no clock tree (engine
-11.3 ps, top -0.8 and -7.7 ps with ideal clocks at SS). Nothing was routed,
so the only congestion figure is the placer's final overflow (0.0996 in the
engine, 0.0984 and 0.0996 at the top). Placement reads the functional mode
alone.
