Fourth placement
================

This run took a clean export of b80f966 through ``make all`` into a build
folder of its own, in 88 s on eight threads. The only change since the third
placement is the assigner's RTL: the next dropped or context-error peer is
now picked in two registered steps, the first set bit of each group of eight
peers and then the first group, in place of a priority over all 64 peers.
The same commit registers the start and mismatch flags as a beat enters the
ingress register and stores each scanned peer's result a cycle later. Flow,
constraints and the engine are as in the third placement.

Both placed netlists are equal to the RTL. The scan shift simulation passed
through all 66 chains of the top with its engines, and the engine's netlist is
the same file as in the third placement, whose 14 chains passed. The target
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
   * - pilica_prs
     - 16,732
     - 2,862.0 um2
     - 82.2%, engines included
     - 6.5%
     - +77.6 ps
     - 0
     - 10 of 448 to 449

Both levels meet the placement goal of a WNS no worse than 5% of the period
(-44 ps). The engine's worst paths are those of the third placement: lane 1
at +14.8 ps, the search at +16.3 ps, the IFFT at +23.7 ps and lane 0 at
+23.9 ps, each a multiplier's partial product. At the top every unit now has
at least 77 ps:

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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - third placement (348427e)
     - fourth placement (b80f966)
   * - top WNS
     - +42.5 ps, the assigner's pick
     - +77.6 ps, the report's check bits
   * - assigner
     - +42.5 ps, 27 SLVT cells from ``pending[63]`` to ``report_peer_held[0]``
     - +94.0 ps
   * - report
     - +89.5 ps
     - +77.6 ps
   * - context
     - +113.4 ps
     - +89.3 ps
   * - top cells after placement
     - 17,026
     - 16,732
   * - top flops
     - 4,415
     - 4,486
   * - top chains
     - 10 of 441 to 442
     - 10 of 448 to 449
   * - top hold, ideal clocks, not repaired
     - -7.9 ps
     - -0.8 ps

The top's chains are now one flop under the limit of 450. The context taps
that follow this commit add 244 flops, which need an eleventh chain.

Not checked
-----------

Hold was reported but not repaired, since there is no clock tree (engine
-11.3 ps, top -0.8 ps with ideal clocks at SS). Nothing was routed, so the
only congestion figure is the placer's final overflow (0.0996 in the engine,
0.0984 at the top). Placement reads the functional mode alone.
