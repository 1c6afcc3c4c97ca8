Third placement
===============

This run took a clean export of 348427e through ``make all`` into a build
folder of its own, in 84 s on eight threads for both levels, the engine's
views at three corners, both equivalence checks and the pictures. Both placed
netlists are equal to the RTL, and the scan shift simulation passed through
the engine's 14 chains and through all 66 chains of the top with its engines.
Timing is at SS with ideal clocks, scan flops and clock gates in place, 5%
derates and the locked uncertainty.

Three changes came after the second placement:

- The engine's timing views are written from the view constraints, which
  hold both the core clock and the shift clock and no input driver, in one
  session for each of SS, TT and FF. The top's synthesis and placement read
  the SS view. Before, there was an SS view alone, written from the
  functional constraints, so each arc also carried the input driver's delay.
- The top's constraints bound the engines' reset pins by two core periods,
  as an exception from ``rst_n`` to those pins, in place of one period.
- The RTL holds a symbol 0 of the armed occasion in the ingress until 16
  cycles after the last tracking beat (78e1155). The assigner's pick over
  the 64 peers is still written as a priority loop.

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
     - 17,026
     - 2,871.9 um2
     - 82.2%, engines included
     - 6.5%
     - +42.5 ps
     - 0
     - 10 of 441 to 442

Both levels meet the placement goal of a WNS no worse than 5% of the period
(-44 ps). The worst path of each unit:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - slack
     - path
   * - prs_engine
     - lane 1
     - +14.8 ps
     - ``u_derotate.derotated_real[1]`` to the combiner's multiplier ``partial_low[23]``
   * - prs_engine
     - search
     - +16.3 ps
     - squarer ``product[0]`` to ``power[1][31]``
   * - prs_engine
     - IFFT
     - +23.7 ps
     - twiddle ``imag_magnitude[2]`` to the butterfly multiplier's ``partial_low[22]``
   * - prs_engine
     - lane 0
     - +23.9 ps
     - CORDIC ``sine[12]`` to the derotation multiplier's ``partial_high[23]``
   * - pilica_prs
     - assigner
     - +42.5 ps
     - ``pending[63]`` through 27 cells of the first-set-bit chain to ``report_peer_held[0]``
   * - pilica_prs
     - report
     - +89.5 ps
     - return tap 0's ``out_data[27]`` to ``wb_word[63]``
   * - pilica_prs
     - context
     - +113.4 ps
     - ``u_csr.op_address[5]`` to the ``ctx_track`` file's ``wdata_in[63]``
   * - pilica_prs
     - broadcast
     - +116.7 ps
     - ingress ``beat_data[79]`` to broadcast tap 3

The assigner's path is the same chain as before, now built of SLVT OA331 and
AO331 cells:

.. code-block:: text

   Startpoint: u_assigner.pending[63]$_DFFE_PP_
   Endpoint: u_assigner.report_peer_held[0]$_DFF_P_
   ...
    784.1 ^ u_assigner.report_peer_held[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
    826.6   data required time
     42.5   slack (MET)

Before and after
----------------

Each row below is a separate placement of the top from a clean build, with
the engine as in this run. The reset bound took most of the miss away, with
the synthesized netlist unchanged. The remaining rows differ by up to 140 ps
on the same 27-cell chain, without a single change that explains them: the
assigner's cells lie along the strips (median x of 141 um, against a west
zone that ends at 76 um), and that chain follows where the placer puts them.

.. list-table::
   :header-rows: 1

   * - RTL
     - reset bound
     - engine view
     - top WNS
   * - d4e6da2
     - one period
     - functional, with the input driver
     - -393.6 ps (second placement)
   * - d4e6da2
     - two periods
     - functional, with the input driver
     - -82.5 ps
   * - d4e6da2
     - two periods
     - both clocks, no driver
     - +56.5 ps
   * - 348427e
     - two periods
     - functional, with the input driver
     - +59.2 ps
   * - 348427e
     - two periods
     - both clocks, no driver
     - +42.5 ps (this run)

A pick built as a tree, or split over two cycles with a registered group
result, would take the assigner out of this range and leave margin for the
clock tree and routing.

Not checked
-----------

Hold was reported but not repaired, since there is no clock tree: with ideal
clocks at SS the worst hold slack is -11.3 ps in the engine and -7.9 ps at the
top. Nothing was routed, so the only congestion figure is the placer's final
overflow (0.0996 and 0.0995). Placement reads the functional mode alone. At
placement the engine's clock is one unbuffered net, so its views carry a
minimum pulse width on ``clk`` of about 6.4 ns, which the clock tree will
remove.
