First placement
===============

Both levels were taken through synthesis, floorplan, scan swap, global
placement, scan stitch, repair and detailed placement, and the placed
netlists were proved equal to the RTL, from a clean checkout of 2195151 on
eight threads. The engine ran as ``make ci-flow`` and the top as ``make
place-top equivalence-top picture-top``, with the top's RTL list taken from
``rtl/`` because ``design.json`` did not yet list the top's own modules.
Timing is at the slow corner with ideal clocks, the SDC's uncertainty and 5%
derates.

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
     - run time
   * - prs_engine
     - 37,572
     - 5,868.5 um2
     - 53.9%
     - 17.8%
     - +7.2 ps
     - 0
     - 14 of 438 to 439
     - 43 s, with the equivalence check
   * - pilica_prs
     - 17,192
     - 2,818.3 um2
     - 82.1%, engines included
     - 9.9%
     - -148.3 ps
     - -3,389.6 ps
     - 10 of 427
     - 34 s, with the equivalence check

The engine meets the placement goal of a WNS no worse than 5% of the period
(-44 ps). The top misses it: its WNS is set by engine 3's scan output, and
its own logic misses by up to 142 ps in two units.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - slack
     - path
   * - prs_engine
     - lane 1
     - +7.2 ps
     - CORDIC ``sine[9]`` to the derotation multiplier's partial product
   * - prs_engine
     - lane 0
     - +9.9 ps
     - CORDIC ``sine[3]`` to the derotation multiplier's partial product
   * - prs_engine
     - IFFT
     - +11.2 ps
     - twiddle magnitude to the butterfly multiplier's partial product
   * - prs_engine
     - search
     - +11.3 ps
     - squarer product to the power register
   * - pilica_prs
     - engine 3 scan output
     - -148.3 ps
     - ``u_engine3/scan_out[12]`` over 650 um of buffered wire to ``scan_out_e3[12]`` on the west edge
   * - pilica_prs
     - assigner
     - -142.3 ps
     - ``pending[63]`` through 28 levels of a first-set-bit chain over the 64 peers to ``report_peer_held[0]``
   * - pilica_prs
     - context
     - -66.0 ps
     - return tap's write-back word through the SEC-DED encoder to ``ctx_track``'s ``wdata_in[63]``
   * - pilica_prs
     - report
     - +84.0 ps
     - ``m_rpt_tready`` to the report count

The scan output path is timed in functional mode against the 40% budget that
the constraints at 2195151 give the scan ports on the core clock, 355.6 ps,
which leaves 506 ps for 145 ps of the engine's clock to output and the die's
length of wire:

.. code-block:: text

   Startpoint: u_engine3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out_e3[12] (output port clocked by core_clk)
    145.5  145.5 v u_engine3/scan_out[12] (prs_engine)
   ...
    654.5   data arrival time
   -355.6  506.2   output external delay
   -148.3   slack (VIOLATED)

The chains carry nothing in functional mode, so the constraints are being
changed to give these ports no functional budget, which removes the path. The
assigner's pick is written as a priority over the 64 peers, which synthesis
built as a chain. A tree-shaped pick, or a registered half-way result, would
remove most of its 975 ps. The context path encodes the write-back word in the
cycle that writes it, and a register before the macro write would remove it.
Both were passed to the RTL's authors.

Before and after
----------------

Two changes that this run needed came from the first synthesis
(``first_synthesis.rst``):

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - engine height
     - 94.5 um: the top's floorplan stops, the west zone would be -68.5 um wide
     - 105.3 um: west zone 75 um wide, 6.0:1
   * - scan chains in the package
     - 10 in the engine, 8 at the top: the stitch stops at chains of 614 and 530
     - 14 and 10: chains of 438 to 439 and 427

Pictures
--------

``prs_engine_placed.png`` and ``pilica_prs_placed.png`` in this folder are
reduced copies of ``build/LEVEL/3_place.png``. In the engine, lane 0's cells
lie around a median x of 43 um, lane 1's around 116 um, and the IFFT's and
search's around 85 to 88 um, as the floorplan intends.

Not checked
-----------

Hold was not timed, since there is no clock tree yet. Nothing was routed, so
there is no congestion, DRC or IR figure beyond the placer's final overflow of
0.099. Only the functional mode's constraints were read. The engine's view at
the top is from its placement with ideal clocks.
