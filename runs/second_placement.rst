Second placement
================

This run repeated the first placement on a clean checkout of d4e6da2 with
``make all``, which took 64 s on eight threads for both levels, the
equivalence checks and the pictures included. Three changes came between the
runs: the placement repairs may now size the scan flops, which synthesis alone
keeps out; the constraints give the scan ports a token budget of 1 ps in
functional mode, since the chains carry nothing there; and the top registers
the tracking write-back word before the context macro. The scan shift
simulation passed on both placed netlists, through the engine's 14 chains and
through all 66 chains of the top with its engines.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (2195151)
     - second placement (d4e6da2)
   * - engine WNS
     - +7.2 ps
     - +14.8 ps
   * - engine utilization after placement
     - 53.9%
     - 54.1%
   * - top WNS
     - -148.3 ps, ``u_engine3/scan_out[12]`` to ``scan_out_e3[12]``
     - -393.6 ps, the assigner
   * - top TNS
     - -3,389.6 ps
     - -923.3 ps
   * - top, context
     - -66.0 ps
     - +115.1 ps
   * - top, assigner
     - -142.3 ps
     - -393.6 ps
   * - top, report
     - +84.0 ps
     - +63.3 ps

The engine and every top unit but one meet the placement goal. The
assigner's pick grew with the RTL change that cancels loads overtaken by
stores: the path from ``pending[61]`` to ``report_peer_held[0]`` now runs
through 38 cells, 1,226 ps against 833 ps required.

.. code-block:: text

   Startpoint: u_assigner.pending[61]$_DFFE_PP_
   Endpoint: u_assigner.report_peer_held[0]$_DFF_P_
   ...
   1226.0   data arrival time
   -393.6   slack (VIOLATED)

Synthesis took this path for the latest one and its estimate of the layout
met the clock with 2 ps to spare, while its own timing report, without the
estimate, read -116 ps for the top. The priority over the 64 peers must become
a tree or be split over two cycles in the RTL. The flow's settings cannot
recover 394 ps.

Not checked
-----------

As in the first placement: no hold, no routing, only the functional mode.
