Fifth placement
===============

This run took 86c3f14 through ``make all`` on eight threads in 52 s for both
levels. The only change since the fourth placement is in the assigner: a
re-arm that follows a started symbol 0 while the scan is still looking for
that occasion's unplaced due peers now pauses the scan and lets it finish,
where it used to give the scan up and lose those peers' reports. The engine
is unchanged, and its placement is that of the third and fourth runs.

Both placed netlists are equal to the RTL. The scan shift simulation
(``make scan-sim-top``, 282 s) passed through all 67 chains of the top with
its engines, and the target checks (``make targets-engine``,
``make targets-top``) pass at both levels. Timing is at SS with ideal
clocks, scan flops and clock gates in place, 5% derates and the locked
uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - cell area
     - utilization
     - SLVT
     - WNS
     - TNS
     - chains
   * - prs_engine
     - 36,636
     - 37,642
     - 5,899.4 um2
     - 54.1%
     - 16.9%
     - +14.8 ps
     - 0
     - 14 of 438 to 439
   * - pilica_prs
     - 12,922
     - 16,844
     - 2,943.1 um2
     - 82.2%, engines included
     - 5.5%
     - +107.2 ps
     - 0
     - 11 of 430

The whole design has 167,412 placed cells (4 x 37,642 + 16,844), 15.8% of
them SLVT. Both levels keep the placement goal of a WNS no worse than -44 ps.
The top's worst path is now the report unit's check bits, from return tap 0
through the SEC-DED encoder's full adders:

.. code-block:: text

   Startpoint: u_return_tap0.out_data[40]$_DFF_P_
   Endpoint: u_report.wb_word[63]$_DFF_P_
    164.6 v rebuffer1588/Y (BUFx3_ASAP7_75t_L)
    363.7 v u_report._2271_/SN (FAx1_ASAP7_75t_L)
   ...
    717.2   data arrival time
    824.3   data required time
    107.2   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - fourth placement (bba2c2d)
     - fifth placement (86c3f14)
   * - report
     - +70.7 ps, the count from ``m_rpt_tready``
     - +107.2 ps, the check bits
   * - context
     - +76.7 ps
     - +114.8 ps
   * - ingress
     - not listed
     - +130.2 ps
   * - assigner
     - +94.1 ps
     - +144.7 ps, ``phase[0]`` to ``ctx_valid[3]``
   * - broadcast
     - not listed
     - +150.4 ps
   * - top cells after placement
     - 16,718
     - 16,844
   * - top flops
     - 4,730
     - 4,731
   * - top hold, ideal clocks, not repaired
     - -7.7 ps
     - -8.0 ps

The assigner gains one flop (``scan_cut``) and about 50 cells. The other
units did not change, so their gains come from a different placement of
the same logic rather than from a fix, and a later run may give some of them
back.

Not checked
-----------

Hold was reported but not repaired, since there is no clock tree. Nothing
was routed, so the only congestion figure is the placer's final overflow
(0.0996 in the engine, 0.0986 at the top). Placement reads the functional
mode alone.
