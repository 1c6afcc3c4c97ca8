First synthesis
===============

The first synthesis of each level was run as soon as its RTL had landed, to
check the plan's size estimates and to redo the outline arithmetic. Both
levels were synthesized at the slow corner with LVT flops and clock gates and
SLVT allowed for combinational cells, with every register kept and every flop
given a scan twin.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - first synthesis
     - at 2195151
   * - prs_engine
     - 28,000 cells, about 4,000 flops
     - 33,915 cells, 5,478 flops
     - 36,636 cells, 6,136 flops
   * - pilica_prs
     - 15,000 cells
     - 12,389 cells, 4,235 flops
     - 12,640 cells, 4,270 flops
   * - total, four engines and the top
     - 127,000 cells, 12 macros
     - 148,049 cells
     - 159,184 cells, 12 macros

At 2195151 the block is 25% over the plan. The engine is 31% over its
estimate and the top 16% under it. The lanes hold 1,571 flops each in the
first synthesis, and the path search's squaring added about 640 flops after
it. Tie cells are not counted.

Lane count
----------

Each lane owns one bin buffer macro (``fakeram_256x128``), and the top holds
four macros of its own (the two context register files, the report table
and the profile buffer), so the block has ``4 * LANES_PER_ENGINE + 4``
macros. Only ``LANES_PER_ENGINE = 2`` gives the 12 macros of the plan. One
lane would give 8 macros, and three lanes 16 macros and, by the design
review's count, 16,600 cycles to the last report against the limit of
12,000. The parameter therefore stays at 2 although 159,184 cells are further
from 127,000 than the plan expected, and neither 1 nor 3 was synthesized.
The overshoot is reported, not mended.

Scan chains
-----------

The engine's 5,478 flops, and later 6,136, would have made chains of 548 and
614 flops with the package's ten engine chains, and the top's 4,235 flops
chains of 530 with its eight, all over the 450-flop limit. The stitch refused
them::

   scan_stitch: 6136 flops need chains of 614, over 450

The package now has 14 engine chains and 10 top chains, and the stitch
makes chains of 438 to 439 flops in the engine and 427 at the top.

Outline
-------

The plan's outline (engines of 143 x 94 um in a 650 x 108 um die) rested on
28,000 cells of 0.155 um2 each. At the first synthesis's area the 6:1 die with
four engines in a row has no room left for the west zone:

.. code-block:: text

   floorplan: the west zone is -68.5 um wide, the top needs 57.56 um; at this
   engine area the 6.0:1 die wants engines 103.88 um tall

The engine height was raised from 94.5 to 105.3 um. With the synthesis at
2195151 the engine is 158.98 x 105.3 um at 53% and the die 729.2 x 121.5 um.
The floorplan document gives the derivation.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - 2195151
   * - engine
     - 143 x 94 um
     - 158.98 x 105.3 um
   * - die
     - 650 x 108 um
     - 729.2 x 121.5 um
   * - west zone
     - 65 um
     - 75 um
   * - channels
     - 4 um
     - 4.03 um

Not checked
-----------

The top was synthesized against a timing view of the placed engine with ideal
clocks, not of a routed one. The first top synthesis ran on files that were
still being written, so its count is a snapshot.
