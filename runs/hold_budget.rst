Hold budget at the engine's boundary and the trees
===================================================

Release 1.3 held 4,214 hold cells on the one count (every cell named
``hold*``, whatever its master now, and every other cell of a hold cell
master): 751 in each engine and 1,210 at the top. Most had a cause in the
constraints or the trees rather than in the logic. This record follows the
development runs of release 1.4, from synthesis to the final stage of both
levels at 6 threads in one build folder, that decided how each cause was
taken. The release's own figures are in *Release 1.4*.

Release 1.3 on the one count
----------------------------

``make hold-census`` on the release 1.3 build (clean run of d89c9b1):

.. list-table:: Engine
   :header-rows: 1

   * - class
     - cells
   * - data inputs (``re_*``, ``ctx_*``)
     - 388
   * - ``scan_in``
     - 64
   * - scan links (all between leaves further apart than siblings)
     - 286
   * - ``ret_ready``
     - 1
   * - other functional ends
     - 12
   * - all
     - 751

The engine's list named 718 of them; the 33 it missed were 7 ``hold*`` cells
now on buffer masters and 26 port buffers that the repair had made delay
cells. At the top the list named 1,195 of 1,210; the other 15 are cells of
other names on hold cell masters.

The engine's data inputs
------------------------

Every engine input register was padded, because its constraints gave the data
inputs a minimum input delay of 0 at the engine's mean. A tap launches through
its flop's QN pin and an inverter; on the development layout that stage took
at least 34.9 ps at FF and 65.3 ps at SS from the tap's clock pin to the
engine's pin, over all 210 data inputs of each engine.

.. list-table::
   :header-rows: 1

   * - minimum input delay
     - tap window at FF
     - engine hold cells
     - on data inputs
     - what bound
   * - 0 (release 1.3)
     - none
     - 751
     - 388
     - every input register at FF
   * - 35 ps
     - 5 ps
     - 246
     - 171
     - SS: the input registers sit 24 to 27 ps after the mean
   * - 40 ps
     - 7 ps
     - 212
     - 136
     - SS: 104 of 206 input ends under the 6 ps margin, 1.6 ps at worst
   * - 45 ps
     - 12 ps
     - 103
     - 24
     - a few ends at SS

One minimum input delay serves every corner, and the engine's input registers
sit 24 to 27 ps after its mean, where the skew at SS is larger than at FF. At
40 ps the registers kept 9.5 ps or more of hold at FF but as little as 1.6 ps
at SS, so the repair padded them for SS. At SS the taps' own stage is 30 ps
longer, so a 45 ps minimum is still met there with the taps up to 30 ps
ahead of their window.

The engine's chains were stitched again along its tree before any hold
repair (run record *Engine chains along its tree*), which took its scan link
cells from 286 to 0 or 1.

The taps
--------

Each tap's window is taken as a hold check sees it: the tap's early arrival
against the engine's late mean at FF. With taps on leaves of their own and
delay cells set to that window, the top first fell to 818 hold cells, but
sign-off's clock check failed: tap 3's flops sat 92 ps after the top's mean at
FF against the 44.4 ps that registers at ports may lie from it::

   fail port_skew/func/FF/core_clk: 0.091956 ns (at most 0.04444), u_broadcast_tap3.re_user[6]$_DFF_P_/CLK at 0.4343, mean 0.3424

Engine 3's wire arrived 35 ps after the top's mean at SS and 41 ps at FF in
release 1.3, and its taps followed it. A third of that wire's 290 ps at SS was
the resistance of its minimum-width wires, whose delay is the same at every
corner while the cells' shrinks by about 40% at FF. The wires now run on a
rule five times the minimum width, and each is set on extracted wires at both
corners against the top's mean. On the clock tree measurement of that layout
the engines stood, against the top's mean:

.. list-table::
   :header-rows: 1

   * - engine
     - release 1.3, SS
     - release 1.3, FF
     - wide rule, SS
     - wide rule, FF
   * - 0
     - +21.1
     - -0.2
     - +10.3
     - -13.8
   * - 1
     - +25.1
     - +12.7
     - +18.6
     - -0.6
   * - 2
     - +23.1
     - +23.4
     - +17.0
     - +8.7
   * - 3
     - +35.1
     - +41.0
     - +2.0
     - +9.0

The taps are now delayed to their window but never past 36 ps after the top's
mean at either corner. Between the two bounds there is no room for every tap:
a tap group spans its own gated subtree's skew and the derates on both clock
paths, and the groups stop 4 to 46 ps short of their window, most for engine
3, whose wire keeps no delay cell to remove. The top's repair pads the engine
inputs behind them instead (215 cells on the last development layout).

The top's trees at their crossings
----------------------------------

The configuration tree is balanced at the registers that cross between it
and the core tree, at SS and FF, and the memories hang on leaf nets of their
own that lead their launching registers by 45 ps. On the release 1.3 base
these took ``u_csr_core.ctx_write_word`` from 125 to 65 cells and the memory
inputs from 179 to 5.

A lead for the gated registers fed from input ports was tried on
``u_csr.w_data``: its gate moved to the configuration tree's root net brought
its registers 15 ps earlier against the 43 ps they need, and the top's hold
cells rose from 818 to 904 with the cell area from 3,082.8 to 3,096.4 um2,
so it was taken out. The registers these gates feed limit the lead as well:
``u_ingress.beat_data`` drives the broadcast taps, and tap 0 has about 9 ps
to give.

Development runs
----------------

.. list-table::
   :header-rows: 1

   * - step
     - engine hold cells
     - top hold cells
     - top cell area (um2)
     - result
   * - release 1.3
     - 751
     - 1,210
     - 3,067.6
     - signed off
   * - taps on leaves of their own, window 12 ps, minimum 45 ps
     - 103
     - 1,378
     - 3,091.5
     - configuration tree and memories as in release 1.3
   * - configuration tree at its crossings, memories on leaves of their own
     - 100
     - 818
     - 3,082.8
     - tap 3 92 ps after the top's mean, sign-off's clock check fails
   * - wide rule on the engines' wires, taps inside the port limit
     - 100
     - 1,014
     - 3,054.1
     - clock check passes
   * - engines' wires set at both corners against the top's mean
     - 100
     - 968
     - 3,050.5
     -
   * - new leaves fed from above the shared leaf, limit 36 ps
     - 100
     - 964
     - 3,047.9
     - sign-off slack and clocks pass; flat setup +14.3 ps, hold +5.5 ps

The release layout
------------------

The release layout differs from the last development layout in the
engine's supply grid (run record *Release 1.4*, *Engine supply grid*), and
both levels were laid out again from it in one clean run. On the one count:

.. list-table::
   :header-rows: 1

   * - class
     - first layout (908858e)
     - release layout (59d5124)
   * - engine, data inputs (``re_*``, ``ctx_*``)
     - 19
     - 0
   * - engine, ``scan_in``
     - 71
     - 64
   * - engine, scan links
     - 1
     - 0
   * - engine, ``ret_ready`` and other functional ends
     - 9
     - 1
   * - engine, all
     - 100
     - 65
   * - top, scan path
     - 17
     - 21
   * - top, engine inputs
     - 215
     - 328
   * - top, other functional ends
     - 732
     - 617
   * - top, all
     - 964
     - 966
   * - design
     - 1,364
     - 1,226

The engine's tree came out 18.7 ps shorter at SS (225.2 against 243.9 ps,
mean register arrival from its view) and 12.9 ps at FF, so the top's wires
aimed lower, and engine 3's wire, again without a delay cell to remove,
stayed furthest behind. Against the top's mean on the clock tree
measurement, per engine, functional mode:

.. list-table::
   :header-rows: 1

   * - engine
     - first layout, SS
     - first layout, FF
     - release layout, SS
     - release layout, FF
   * - 0
     - +15.2
     - -4.4
     - +13.8
     - -8.1
   * - 1
     - +13.6
     - +1.5
     - +16.2
     - +7.5
   * - 2
     - +3.0
     - +6.5
     - -8.9
     - -1.3
   * - 3
     - +9.6
     - +17.9
     - +27.6
     - +27.3

Engine 0 in shift mode stands at +0.4 ps (SS) and -22.2 ps (FF) against the
top's mean on p0, engines 1 to 3 on their own phases. The engine input cells
at the top serve the data inputs of engines 1 and 2 (groups of 126, 99, 54
and 49 cells), each end a few ps short of what the engine's fast view asks
at its pins.

The configuration tree met the core tree at their crossing registers within
the plan's 10 ps on the first layout (func -0.5 and +8.8 ps, shift -9.3 and
+4.3 ps at SS and FF) but not on the release layout (func -3.9 and +12.5 ps,
shift -11.8 and +9.8 ps): before the stage, the shift-mode difference spans
24.2 ps from SS to FF, and the delay chain held one cell of the kind whose
removal takes most delay off at SS against FF.

What was not done
-----------------

- The top misses its target of 800 hold cells. The taps cannot reach the
  engines' window inside the port register limit, engine 3's wire cannot be
  made earlier, and ``u_ingress.beat_data`` and ``u_csr.w_data`` take the
  port paths' shortfall.
- No lead for the gated registers fed from input ports stands in the flow.
- On the release layout, engine 3 stands 27 ps after the top's mean at both
  corners, and the configuration tree misses the core tree at their
  crossings by up to 2.5 ps beyond the plan's 10 ps; neither was taken
  further.
- The engine's minimum input delay is one figure for every corner; a
  smaller one at FF would need a constraint by corner, which the constraints
  cannot state.
- Memory figures rest on typical-only views and are estimates.
