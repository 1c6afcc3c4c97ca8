Scan order along the tree
=========================

Release 1.3 lays the top out again from the RTL, with COMPLETE folded in, and
stitches its 11 chains on ``shift_clk_p0`` again once the clock tree is
balanced on extracted wires, in the order of the tree. This record gives the
release 1.2 top's hold cells as measured before the change, the stage's
method, the development runs and their faults, and the figures before and
after. The release 1.3 figures come from the clean run of commit d89c9b1
(run record *Release 1.3*), whose layout equals the last development run's
byte for byte (``final.def`` MD5 675290ff61ca7097c0fa29dd08177b43).

Release 1.2, measured
---------------------

``scripts/hold_census.py`` was run on the release 1.2 top, built from commit
de6fbb7 on this machine (its ``final.def`` has the released MD5
0e27659cad3a3b255321eb9e25d6b3cc), with the stage layouts of the release 1.1
top and of the ECO in order, so that each hold cell counts in the first pass
that added it.

.. list-table:: Hold cells of the release 1.2 top by what they drive
   :header-rows: 1

   * - class
     - 6_shift
     - 6_capture
     - 6_close
     - 7_shift
     - ECO
     - all
     - um2
   * - scan input only
     - 1,132
     - 11
     - 62
     - 0
     - 17
     - 1,222
     - 83.9
   * - scan input and logic
     - 67
     - 0
     - 2
     - 0
     - 0
     - 69
     - 6.0
   * - D pin
     - 526
     - 1
     - 167
     - 7
     - 0
     - 701
     - 60.0
   * - logic input
     - 189
     - 0
     - 100
     - 0
     - 4
     - 293
     - 23.8
   * - memory input
     - 70
     - 4
     - 24
     - 0
     - 0
     - 98
     - 7.8
   * - port
     - 86
     - 0
     - 0
     - 0
     - 0
     - 86
     - 8.3
   * - engine input
     - 6
     - 0
     - 0
     - 2
     - 0
     - 8
     - 0.6
   * - mixed functional ends
     - 29
     - 0
     - 8
     - 0
     - 0
     - 37
     - 2.9
   * - all listed
     - 2,105
     - 16
     - 363
     - 9
     - 21
     - 2,514
     - 193.3

The flow's list holds 2,514 cells. The census also found 275 more cells named
``hold*`` that the list leaves out: the layout tool's setup repair pads ends
that miss hold badly by itself, 66 cells in the tree stage and 209 on global
routes. They drive 6 scan inputs, 56 D pins, 152 logic inputs and 61 memory
inputs, so the release 1.2 top holds 2,789 hold cells, of which 1,297 sit on
scan links. The logic input count reads 293 where the plan has 285, because
the census follows the buffers that repair resized into hold cells.

.. list-table:: Scan links of the release 1.2 top by where the two clocks part
   :header-rows: 1

   * - link
     - links
     - links with hold cells
     - hold cells
   * - within one leaf
     - 1,465
     - 0
     - 0
   * - between sibling leaves
     - 911
     - 6
     - 6
   * - higher in the tree
     - 2,407
     - 1,078
     - 1,272
   * - scan input port to first flop
     - 11
     -
     - 13

The 59 links whose clocks meet only at the port took 253 cells.

.. list-table:: Cells that layout added to the release 1.2 top (the synthesized netlist lacks them; taps and fill left out)
   :header-rows: 1

   * - class
     - cells
     - um2
   * - hold cells, listed and not
     - 2,768 + 21 of the ECO
     - 215.8
   * - buffers and inverters of timing-driven placement, the long buses' repeaters among them
     - 2,493
     - 197.8
   * - clock tree
     - 681 + 2
     - 115.8
   * - slew, capacitance and fanout repair
     - 717
     - 58.8
   * - scan enable tree
     - 166
     - 36.9
   * - port buffers
     - 319
     - 23.6
   * - tie cells
     - 218
     - 9.5
   * - others (logic rebuilt by setup repair, the ECO's logic and registers)
     - 32 + 239
     - 28.5

The hold cells are the largest class, and the scan links' share of them is
the part that an order can avoid.

The stage
---------

``flow/scan_order.tcl`` reads the balanced layout (``5_balance``) with its
extracted wires in shift mode at SS and FF, finds the top's scan flops and
the tree above each one by query, and writes each flop's and tree cell's
early and late arrival at FF and each current link's hold slack.
``flow/scan_order.py`` orders the chains: five in the west zone, three in the
south strip, two in the north strip and an eleventh of the 434 remainders
from the zone's east edge and the strips' west ends, each region depth-first
along the tree and cut near 436 flops at its costliest link. A step between
flops is judged as the early clock arrival at the launch less the late one at
the capture, plus the common-path credit at the node where the two part, plus
the data path's share, fitted as the tenth percentile over the links within
one leaf (16.0 ps, median 19.7 ps). The model lies within +3.3 ps of the
measured slack on the links as first stitched, and under it where long wires
add delay.

The stage then takes out the hold cells of the setup repair, connects the new
links, moves each output port's own branch to its chain's new last flop,
removes the buffers left driving nothing, and routes the changed nets again.
Its log on the release layout:

.. code-block:: text

   scan_order: as stitched now, 995 of 4794 links under 8 ps; model minus measured -7.7 ps on average, -97.0 to +3.3 ps
   scan_order: predicted as stitched now: higher 2372 links, 1738 short, 2464 cells; leaf 1462 links, 0 short, 0 cells; sibling 949 links, 12 short, 12 cells
   scan_order: predicted along the tree: higher 136 links, 43 short, 50 cells; leaf 4332 links, 0 short, 0 cells; sibling 315 links, 0 short, 0 cells
   scan order: 732 hold cells of the setup repair taken out
   scan order: 5048 nets changed, 4898 wires taken up, 21 buffers of old links removed
   scan order: 4783 links on extracted wires, 8 under the 8 ps margin, worst 2.8 ps

``make scan-order-estimate`` judges the same order after the tree, before
routing, on placement estimates: 45 cells predicted along the tree against
3,034 for the location order (36 short links of 137 higher ones). Routing the
changed nets cut the top's wire from 405,028 to 387,043 um.

Development runs
----------------

Each run restarted from the stage that changed.

1. The first order moved each output port's branch from the first load of the
   old last flop's net that led to the port. On two chains that load was an
   inverter of setup repair that also drove functional loads, so those loads
   moved to another flop. Sign-off's power check failed the workload on the
   final netlist:

   .. code-block:: text

      ERROR power        0 of 1 items passed, 220 s
              error run: the workload test=workload fails on the final netlist: BENCH FAIL in test workload at 22779.500 ns (cycle 25629)

   The branch now starts at the last cell that serves the port alone, found
   backwards from the port. The next run passed equivalence.
2. That run gave 1,168 listed hold cells (27 on scan links), 3,093.0 um2 and
   sign-off setup +21.6 ps and hold +8.4 ps, but failed the port registers'
   clock check, and the census found 224 hold cells of the setup repair
   outside the list:

   .. code-block:: text

      FAIL  clocks       15 of 18 items passed, 317 s
              fail port_skew/func/SS/core_clk: 0.12089 ns (at most 0.04444), u_ingress.beat_valid$_DFF_P_/CLK at 0.6406, mean 0.5197; 12 of 253 port registers over

   The tree stage had hung five memory clock pins on ``clknet_leaf_2``, a
   net that also drove two subtrees, which then arrived 106 ps late at SS.
   At the top the memories now hang on leaf nets only
   (``plan_memory_leaf_nets``); the engine's tree came out byte for byte as
   before. The order stage now also takes out the setup repair's hold cells.
3. Taking those cells out before the output branches were found destroyed a
   branch's first cell (``dbITerm_connect: the object was destroyed``); the
   chains are now walked again after the removal.
4. The last run is the release layout. The setup repair had added 732 hold
   cells on this tree, all taken out; the routed repairs then added 1,195,
   all listed.

Before and after
----------------

.. image:: pilica_prs_1_3_final.png
   :width: 100%
   :alt: the routed release 1.3 top: the west zone with its four memories, the strips and the four engines


.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - hold cells on scan links (listed)
     - 1,291
     - 21
   * - hold cells on functional ends (listed)
     - 1,223
     - 1,174
   * - hold cells outside the list
     - 275
     - 0
   * - hold cells by pass: 6_shift, 6_capture, 6_close, 7_shift, ECO
     - 2,105, 16, 363, 9, 21
     - 805, 6, 380, 4, none
   * - links within a leaf, between siblings, higher (hold cells)
     - 1,465 (0), 911 (6), 2,407 (1,272)
     - 4,332 (0), 315 (0), 136 (10)
   * - cells, cell area
     - 20,537, 3,234.2 um2
     - 18,538, 3,067.6 um2
   * - wire length (sign-off)
     - 407,895 um
     - 390,240 um
   * - power at the workload
     - 164.8 mW
     - 164.3 mW
   * - chain lengths
     - 434 to 443
     - 431 to 446

.. list-table:: Sign-off slack of the top by mode and corner, ps (release 1.2 timed again on its layout built from de6fbb7, with ``--only slack``)
   :header-rows: 1

   * - mode
     - setup SS, 1.2
     - setup SS, 1.3
     - hold FF, 1.2
     - hold FF, 1.3
     - hold TT, 1.2
     - hold TT, 1.3
     - hold SS, 1.2
     - hold SS, 1.3
   * - func
     - +7.3
     - +30.8
     - +7.7
     - +8.2
     - +10.7
     - +15.2
     - +17.4
     - +18.7
   * - shift
     - +465.8
     - +401.3
     - +7.7
     - +8.3
     - +10.7
     - +15.2
     - +16.8
     - +16.4
   * - capture
     - +465.8
     - +401.3
     - +7.7
     - +8.3
     - +10.7
     - +15.2
     - +16.8
     - +16.4

Setup at TT and FF in functional mode reads +146.4 and +210.8 ps in release
1.2 and +151.9 and +212.2 ps in release 1.3.

Functional hold cells by cause
------------------------------

``make hold-causes`` times each group of 50 or more functional hold cells on
the layout before the pass that added it, in that pass's mode at FF. Slacks
are before the pass. It ran, as did ``make hold-census`` for the tables above,
on the last development build, whose stage layouts the release run repeated
(the DEFs of 5_order to 7_shift and the final one equal byte for byte).

.. list-table:: Release 1.3
   :header-rows: 1

   * - group
     - pass
     - cells
     - start
     - slack (ps)
     - cause
   * - ``u_csr_core.ctx_write_word[*]/D``
     - 6_shift
     - 125
     - ``u_csr`` registers on the configuration tree
     - -45.9 to -16.1
     - The configuration tree clocks ``u_csr`` at 274 to 276 ps and the core
       tree ``u_csr_core`` at 350 to 355 ps at FF; 73 to 78 ps of skew
       against 44 to 71 ps of data path. Functional mode misses as much.
   * - ``u_ingress.beat_data[*]/D``
     - 6_shift
     - 83
     - ``s_re_tdata``
     - -17.3 to +7.7
     - The flops behind the data clock gate capture 40 to 44 ps after the
       register that the port budget counts from, against 34 to 59 ps of
       path from the port.
   * - ``u_return_tap0.g_entry[*].data[*]/D``
     - 6_shift
     - 76
     - ``u_engine0/ret_data``
     - -26.1 to +6.5
     - Engine 0's return data arrives at 339 to 372 ps, launched from its
       own clock wire, and the tap's gated flops capture at 347 to 356 ps
       with 4 to 5 ps of hold time.
   * - ``u_csr.w_data[*]/D``
     - 6_shift
     - 64
     - ``s_axil_wdata``
     - -27.0 to -25.1
     - The flops sit behind the configuration tree's data gate, 24 to 25 ps
       after the port's reference register, with an 11 to 12 ps path.
   * - ``u_context.g_file[1]`` and ``[0]`` ``wdata_in[*]``
     - 6_shift
     - 62 and 52
     - registers of both trees
     - -27.5 to +8.0
     - The memories' view asks 50 ps of hold at every input, and their
       write clock (367 to 369 ps) comes 60 to 90 ps after the launching
       registers (276 to 309 ps) on the shortest paths.
   * - ``u_engine2/re_data[*]`` and ``ctx_data[*]``
     - 6_close
     - 116 and 53
     - the broadcast and context taps of engine 2
     - -7.7 to +8.1
     - Engine 2's clock pin arrives at 202.3 ps at FF and its view asks 118
       to 129 ps of hold at these inputs, while the taps launch at 290 to
       300 ps with 35 to 45 ps of path: 64 of the 169 cells mend a miss, the
       rest only the 8 ps margin.

The same sources dominate release 1.2 (measured on its own stages the same
way): ``ctx_write_word`` 184 cells (skew 105 to 110 ps), ``beat_data`` 122
plus 60 outside the list, ``u_return_tap0`` 89, ``u_return_tap1`` 62,
``u_context.g_file[1]`` 69 and ``g_file[0]`` 62 outside the list,
``s_axil_rdata`` 64 and ``w_data`` 64. Release 1.3's engine 2 groups are new;
the balance stage sets each engine's clock wire to the top's mean at SS, and
engine 2's lands where its inputs' hold is tight at FF.

What failed or was not checked
------------------------------

- The engine 2 groups (169 cells) were traced, not mended; a clock wire set
  also at FF could save most of them.
- The data path share of the model is one figure for the whole design; long
  links take more delay, so the model is pessimistic there, never more than
  3.3 ps optimistic on the links measured.
- The release 1.2 groups outside the list were timed through the cells that
  setup repair added, on the layout of the stage that added them, with their
  own delays taken off; those slacks are estimates.
- Memory timing rests on typical-only views, so the memory groups' slacks are
  estimates.
