Engine chains along its tree
============================

Release 1.3 stitched the engine's 14 chains by location after global
placement and repaired hold in the tree and routing stages, before the tree
was balanced on extracted wires. About 280 of its hold cells sat on scan links
between flops of different branches. The engine now goes through the top's
scan order stage (``5_order``, between the tree balance and the shift-mode
hold repair) and repairs hold only on routed wires. These runs rebuilt the
engine from the floorplan on the release 1.3 netlist. Its placement and first
stitch came out byte for byte as in release 1.3.

Plan and method
---------------

The engine's settings give one region of all 6,271 flops in 14 chains. The
four branches below the tree's first split each span 85 to 93 um of the
engine's width and overlap across its middle, so halves by location would cut
every branch. The chains are capped at 448, so that the longest chain of both
levels stays the 448 that the top's chains (431 to 446) are balanced against.
With 6,271 flops that leaves the cuts no room, and the estimate on placement
wires predicted 3 short links either way, with a cap of 448 or of 450.

The top's region plan moved into its settings with the same stage code. Run
on the release 1.3 top's own inputs (``scan_order_5_balance``), the stage
writes the same order and report byte for byte, and the same log lines.

The order stage on the engine's balanced layout:

.. code-block:: text

   scan_order: data path share of a link 15.9 ps (tenth percentile of 3647 links within a leaf, median 20.3 ps)
   scan_order: as stitched now, 250 of 6271 links under 6 ps; model minus measured -5.5 ps on average, -74.1 to +3.7 ps
   scan_order: predicted as stitched now: higher 1597 links, 818 short, 823 cells; leaf 3647 links, 0 short, 0 cells; sibling 1013 links, 0 short, 0 cells
   scan_order: predicted along the tree: higher 66 links, 5 short, 5 cells; leaf 5843 links, 0 short, 0 cells; sibling 348 links, 0 short, 0 cells
   scan_order: 14 chains of 447 to 448 flops in build/prs_engine/scan_order_5_balance/order.tsv
   scan order: 6 hold cells of the setup repair taken out
   scan order: 6346 nets changed, 6343 wires taken up, 0 buffers of old links removed
   scan order: 6257 links on extracted wires, 0 under the 6 ps margin, worst 7.1 ps

The engine's chain definitions are now traced in its final netlist, as the
top's are, and the stitch record stands apart in ``3_2_stitch_chains.json``.

Runs
----

1. The first run kept the closing stage's 5 ps setup margin. The shift-mode
   repair added 375 hold cells after routing, and the closing stage then found
   22.7 ps where routing had left 27.9 ps. The worst path, from
   ``g_lane[0].u_bin_ram.u_sram.rdata[115]`` to
   ``u_path_search.g_square[3].u_square_imag.partial_low[22]``, read 22.6 ps
   against 42.4 ps into the same end in release 1.3: the buffer behind the
   memory's output register drove 16.6 fF where release 1.3's drove 12.3 fF.
   The closing stage left it there:

   .. code-block:: text

      routed prs_engine: setup WNS 27.9 ps, TNS 0.0 ps at slow, hold WNS -32.0 ps at fast
      eco before repair: setup WNS 22.7 ps at slow, hold WNS 5.4 ps at fast, 3 slew and capacitance violations
      eco closed: setup WNS 22.6 ps at slow, hold WNS 6.3 ps at fast, 0 slew and capacitance violations

   Sign-off's slack check read +22.7 ps at SS, under the engine's lowest
   signed-off setup so far (+22.8 ps).
2. With a setup margin of 25 ps the closing stage needed one round, and the
   cell count stayed the same:

   .. code-block:: text

      eco round 1: setup WNS 27.1 ps at slow, hold WNS 6.3 ps at fast, 0 slew and capacitance violations
      final prs_engine: 39019 cells, 6114.0 um2, 375 hold cells

Before and after
----------------

Hold cells are counted on the one count: every instance named ``hold*`` and
every instance of an ``HB`` master. Each is placed by the chains traced in
the final layout: on a path from a ``scan_in`` port to its chain's first flop,
on a link between two flops, or elsewhere.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - along the tree
   * - hold cells, one count
     - 751 (725 ``hold*``, 26 port buffers resized to ``HB``)
     - 400 (375 ``hold*``, 25 port buffers)
   * - on scan links
     - 286
     - 0
   * - behind ``scan_in``
     - 64
     - 66
   * - on functional ends (``re_*``, ``ctx_*`` and others)
     - 401 (388 behind ``re_*`` and ``ctx_*``)
     - 334 (325 behind ``re_*`` and ``ctx_*``)
   * - cells, cell area
     - 39,366, 6,126.8 um2
     - 39,019, 6,114.0 um2
   * - flow setup at SS, hold at FF (final stage)
     - +28.4 ps, +6.1 ps
     - +27.1 ps, +6.3 ps in func, +7.1 ps in shift and capture
   * - sign-off slack, setup at SS and hold at FF, every mode
     - +28.7 ps, +6.1 ps
     - +28.2 ps, +7.0 ps
   * - chains
     - 14 of 447 to 448
     - 14 of 447 to 448
   * - wire
     - 228,499 um
     - 230,868 um

The cells behind ``scan_in`` pad the port paths for the tree's insertion
delay, which the order does not change. The release 1.3 counts come from its
final layout with the same script. The figures quoted for that release (744
cells, 59 behind ``scan_in``) leave out 7 ``hold*`` cells that its list
missed, 5 of them behind ``scan_in``. The new layout lists every one of its
375 ``hold*`` cells.

What was run and what was not
-----------------------------

The scan shift simulation passes through all 14 chains of the final netlist
(``make scan-sim-final-engine``, 88 s). ``make targets-final-engine`` passes
10 of 10, the chains 431 to 448 over both levels. The floorplan check passes
19 of 19 on the placed engine as CI runs it, and its chain checks pass on the
final layout too. The placed-engine cases (``case-scan-shift``,
``case-targets-chains``, ``case-targets-hold-list``) still fail for their
reasons. Sign-off ran only its slack check. The engine's views, GDS and the
whole sign-off were not rebuilt, and the top, whose synthesis reads the
engine's views, was not run again.
