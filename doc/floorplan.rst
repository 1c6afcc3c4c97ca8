Floorplan
=========

Pilica-PRS is a 6:1 die that holds the four engines in one row at its east
end. The top's own logic and its four memories fill a west zone beside the
clock, reset and test pins, a strip along the north edge carries the
broadcast to the engines, and a strip along the south edge carries the return
and context chains. Each engine places its two bin buffers at its west and
east edges with their pins facing inward, lane 0 beside the west buffer, lane
1 beside the east one, and the IFFT and search between them.

The outline, sizes and margins below are derived from the synthesized
netlists. The settings that you edit are in ``flow/prs_engine.json`` and
``flow/pilica_prs.json``. ``make floorplan-engine`` and ``make floorplan-top``
print the derivation again from the current netlist and write the resolved
floorplan to ``build/LEVEL/2_floorplan.plan.json``, which the floorplan check
reads together with the settings.

Grids
-----

Every size below is a whole number of these steps, so that rows, sites,
tracks and macro pins line up without snapping.

.. list-table::
   :header-rows: 1

   * - step
     - value
     - reason
   * - row
     - 0.27 um
     - height of the ASAP7 site
   * - site
     - 0.054 um
     - width of the site
   * - outline, x
     - 0.432 um
     - common multiple of the site and of the M1, M3 and M5 track pitches (0.036 and 0.048 um)
   * - macro origin, y
     - 2.16 um
     - common multiple of the row and of the M4 pitch (0.048 um), on which the memories' pins lie
   * - engine origin at the top, x
     - 0.576 um
     - common multiple of the M5 and M7 track pitches (0.048 and 0.064 um), so the engines' M5 pins meet the top's tracks
   * - core margin
     - 1.08 um
     - four rows and twenty sites between the die edge and the core, for the pins' access

Engine outline
--------------

The engine's outline is fixed at RTL freeze at 160.704 x 105.3 um. It follows
from the engine's cell area at 53% utilization, counting every flop at the
area of its scan twin, since the flow swaps them all before placement. The
frozen RTL synthesizes to these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 36,889
   * - flops
     - 6,271
   * - cell area as synthesized
     - 5,375.3 um2
   * - cell area with scan flops
     - 5,832.5 um2
   * - two ``fakeram_256x128`` (16.72 x 84 um)
     - 2,809.0 um2
   * - core area at 53%
     - (5,832.5 + 2,809.0) / 0.53 = 16,305 um2

The height of 105.3 um (390 rows) comes from the top's outline below, so the
core is 103.14 um tall and must be 158.1 um wide, 160.27 um with the margins
and rounded to the x step. The width is then rounded up once more, to
160.704 um, a multiple of 1.728 um, so that the engine plus a channel of
4.032 um is a whole number of the top's 0.576 um engine step. Without that the
top's channels would grow past the two halos that cover them. The utilization
at the floorplan is 52.8%, and 54.1% after placement, where taps, port
buffers and resized cells make up the difference.

``width`` in ``flow/prs_engine.json`` holds the frozen value. A later netlist
whose area moves the utilization more than three points from 53% fails the
floorplan check, and the outline then needs a reason to change.

The engine has 32% more cells than the 28,000 first estimated and 57% more
flops than the 4,000 estimated then, so it is wider and taller than the
143 x 94 um expected at that time.

Engine placement
----------------

The buffers are 84 um tall and keep their M4 pins and supply straps
horizontal, so they are mirrored, never rotated. Their pins lie on the left
edge of the LEF view, so the west buffer is mirrored about the y axis (MY) and
the east buffer stays R0. Both are centred in height (y = 10.8 um), which
leaves 9.7 um of rows above and below each of them.

A halo of 2.16 um (eight rows) around each buffer keeps rows, taps and the
placer away from its edge, so the read data and address buffers that hold time
at its pins have room beside them.

Lane ``k``'s logic and its buffer's read registers (instances under
``g_lane[k]``) are guided into a region at their buffer's side, as wide as
their share of the cell area (29%) plus 3%. Lane 0's region runs from the
west core edge to x = 57.9 um, and lane 1's from x = 100.7 um to the east core
edge. The IFFT, the path
search, the control and the input registers take the 43 um between them. The
placer closes a region to every cell outside it, repair buffers included, so
the regions shape only the first global placement and are removed before the
timing-driven placement that follows it.

Engine pins
-----------

Pins are on M5, spread evenly over each edge with 4 um kept free at the
corners, in the order of the table from west to east. No pin is on the east or
west edge. The scan pins stand on the north edge, at its west end, because the
top's scan ports for the engines are at the north end of its west edge. On the
south edge, global routing of the top overflowed where the 112 scan wires of
the four engines joined the return and context buses.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``scan_in`` and ``scan_out``, then ``re_valid``, ``re_last``, ``re_user`` and ``re_data``
     - 182
   * - south
     - ``ctx_valid``, ``ctx_lane``, ``ctx_data`` and ``lane_free``, then ``clk``, ``shift_clk``, ``rst_n``, ``test_mode`` and ``test_scan_en``, then ``ret_valid``, ``ret_ready``, ``ret_kind`` and ``ret_data``
     - 142

Engine supply
-------------

The rails on M1 and M2 meet straps of 0.12 um on M5 on a 4.32 um pitch,
and these meet straps of 0.288 um on M6 on a 5.4 um pitch. The M6 straps are
the engine's supply pins, to which the top's M7 straps connect. The M5 pitch
was 5.4 um up to release 1.4's first layout, whose shift-mode drop on VSS
(0.516%) exceeded the engine's 0.5% share under the densest cells of
``u_path_search``; the same placement with the grid rebuilt on 4.32 um read
0.396% (run record *Release 1.4*). The buffers' M4 supply straps are joined to the M5
straps above them. Signals route on M2 to M6.

Top outline
-----------

The top's height is the engine's plus the two strips and the margins, and its
width is six times its height. The engines are packed against the east core
edge with equal channels, and the west zone is what remains:

.. code-block:: text

   H = 2 m + s_north + s_south + h
   W = 6 H
   W = 2 m + z + 4 w(h) + 3 c,    w(h) = A / (h - 2 m) + 2 m

with the margin ``m`` = 1.08 um, strips ``s`` of 7.02 um (26 rows) each,
channels ``c`` of 4.03 um, the engine's core area ``A`` = 16,305 um2, and the
zone ``z`` that the top's own cells need at 55% utilization. The frozen RTL
gives the top 13,054 cells and 4,776 flops, 2,533.5 um2 with scan flops, and
its memories take 1,404.5 um2, so ``z`` = 60.5 um at the solved height. Solved
exactly, the engine is 104.4 um tall and the die 723 x 121 um.

The engine height of 105.3 um lies 0.9 um above that and leaves the zone
68.0 um wide, 7.6 um over the need. The flow stops with the solved height
when the zone becomes too narrow.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 729.22 x 121.5 um (6.0:1)
   * - engines
     - 160.704 x 105.3 um at x = 73.152 + 164.736 k um, y = 8.1 um
   * - channels
     - 4.03 um
   * - west zone
     - x from 1.08 to 69.12 um, 48.5% full if all the top's cells stood there
   * - strips
     - 7.02 um each, above and below the engines

The halos of 2.16 um around the engines cut the rows in the channels, so the
channels carry wires only.

Top memories and pins
---------------------

The memories stand in two columns at the east side of the west zone, R0, so
their pins face west into the zone's logic. The column beside the first
channel holds, from south to north, the report table next to the return strip
(y = 17.28 um), the ``ctx_track`` file (y = 47.52 um) and the ``ctx_cfg`` file
(y = 77.76 um), at x = 60.75 um. The profile buffer stands west of them at
x = 39.69 um, y = 38.88 um.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - ports
   * - north
     - west zone
     - ``s_re_*``
   * - south
     - west zone
     - ``m_rpt_*``, then ``irq`` and ``s_axil_*``
   * - west
     - whole edge, on M4
     - ``scan_in_top`` and ``scan_out_top``, then clocks, resets, ``test_mode`` and ``test_scan_en``, then ``scan_in_e*`` and ``scan_out_e*``

Top supply
----------

VDD and VSS bumps each sit on a 50 um square pitch, with the two nets 25 um
apart in x. VDD bumps stand at x = 25 + 50 i um and VSS bumps at
x = 50 + 50 i um, both at y = 35.75 and 85.75 um, and ``bumps`` in the
resolved floorplan lists all 58. The mesh under them is:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - joined to the layer below
   * - M9 (three straps under each bump column, 4.5 um apart within the 12 um pad; two at the
       east VDD column, where a third would leave the die)
     - 2.0 um each, the rule deck's widest
     - 50 um per net
     - cut pitch 0.114 um
   * - M8 (both nets under every bump, 2.5 um either side of its row)
     - 2.0 um, the layer's widest
     - 10 um per net
     - default cuts
   * - M7 (over the top's own rows)
     - 0.544 um
     - 10.8 um
     - cut pitch 0.078 um, to M6 straps
   * - M7 (over each engine, a VDD and a VSS strap 0.096 um apart either side of
       its centre line)
     - 0.544 um
     - 10.8 um per net
     - cut pitch 0.078 um, to the engine's M6 pins, and to every M8 strap
   * - M5, M6 (the top's own rows)
     - 0.12 um, 0.288 um
     - 5.4 um
     - as in the engine, whose M5 pitch is 4.32 um

The wider cut pitches keep V6 and V8 cuts at the spacing that the ASAP7 rule
deck wants, which is wider than the technology LEF's. Signals route on M2 to
M7, so M8 and M9 are sized for the supply alone.

The memories draw most of the top's own power (3 to 8 mW each in sign-off's
power runs, against about 10 mW for all of the top's logic), through M4 pins
0.096 um wide. Each memory therefore has a grid of its own within its outline,
which replaces the core's M5 to M7 straps there:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - placed
   * - M5
     - 0.312 um
     - 1.44 um
     - a pair flanking the memory's centre line, and across its width
   * - M6
     - 0.544 um
     - 2.16 um
     - across the memory's height
   * - M7
     - 0.544 um
     - 4.32 um
     - across the memory's width, joined to every M8 strap above

Where a row of cells ends at a memory's west halo, an extra M5 pair stands
0.1 um inside the row's end, so that no rail hangs beyond its last strap. A
memory's grid ends 0.1 um inside its halo to the south and north, so that a
rail on the halo's edge keeps its vias to the core's M5 straps.

Sign-off feeds each bump at five points along its pad on each strap that the
pad covers, and the shift-mode check does the same. The IR analysis feeds each
of an engine's M6 supply pins at the engine's centre line, so that is where
the engines' own M7 pair stands. With the core's M7 pattern over the engines
the top read 2.14% on VDD at engine 0, where the nearest VDD strap stood
4.6 um from that line; with the pair it reads 1.32% (run record *Top supply
grid*).

Clock trees
-----------

Both levels build their trees from SLVT buffers (``BUFx6f``, ``BUFx12f``,
``BUFx16f`` at the root) after placement, with leaf clusters of about 20 flops
within 30 um and a skew bound of 25 ps. SLVT cells cut the insertion delay by
about a sixth against LVT, and with it the 5% derates that every clock path
carries, for some 500 cells, well inside the 32% SLVT limit.

Memories are taken off their clock nets before the tree is built and hung on
it afterwards, so that they sit on the register tree rather than on a macro
tree of their own. Each memory's clock pins share an SLVT ``BUFx6f`` on a
leaf net of their own, so that no memory pin loads a net that drives
subtrees. In the engine a bin buffer hung straight on such a net put the data
input registers 40 to 48 ps past the shift reference at FF, and at the top
five such pins had once put 12 port registers up to 121 ps past the mean at
SS. The buffer's input goes on the tree net, inner nets included, that brings
the pins 45 ps ahead of the registers' mean in the engine, and at the top
ahead of the registers that launch into them. This advance covers the 50 ps
hold time that the memories' views ask at every input and lets their read
data leave early.

The engine's data inputs (``re_*``, ``ctx_*``) may change 45 ps after the
reference register's early clock arrival, while their registers capture on
their own late arrival, and at FF the derates alone part the two by about
14 ps. The tree builder's estimate puts these registers near the mean, but on
routed wires they came up to 16 ps past it at SS. After routing, the
balance stage therefore lifts each leaf of these registers that clocks after
the registers' mean at SS one to three levels up the tree, to the nearest
ancestor net whose driver leads the leaf's input by the excess, and routes the
changed nets again.

The engine's tree starts at its clock multiplexer, where ``test_mode`` selects
``clk`` or ``shift_clk``. The view stage writes the engine's mean register
arrival at SS and at FF beside its timing views (about 219 and 139 ps on
``clk``, 214 and 134 ps on ``shift_clk``), and the top sets its wires and its
taps from both.

At the top, the tree builder sees only the top's own registers: the west
zone, the taps in the two strips along the die, and the memories. The
engines' clock pins are taken off the ``clk`` net first, because the builder
balances a block's pin by the latest register in its view rather than by the
mean. Each engine's ``clk`` pin instead gets a wire of its own from the net
behind the tree's root buffer: down the west zone to the south strip and east
along it, with a ``BUFx12f`` repeater every 100 um, on a wide routing rule
(0.12 um on M4 and M5, 0.16 um on M6 and M7, 0.072 um from its neighbours).
On minimum-width wires a third of engine 3's 290 ps arrival at SS was the
wires' resistance, whose delay is the same at every corner while the cells'
shrinks by about 40% at FF, so the engines drifted against the top's tree
from SS to FF by up to 41 ps; the wide rule takes most of that resistance
away. The wire is first delayed with ``BUFx4`` cells at its head until the
pin leads the top's mean by the engine's own insertion delay. On extracted
wires it is then set again at both corners: whole ``BUFx4`` cells at its head
and SLVT ``BUFx2`` cells at the engine's pin, the pair of counts that brings
the engine's registers, on their late arrival, nearest the top's mean at FF
without passing it, and no more than 10 ps after it at SS.

The four shift phases get the same kind of wire from their ports on the west
edge to their engines' ``shift_clk`` pins, delayed so that each engine's
registers meet the top's registers on ``shift_clk_p0``, which reaches them
through the top's clock multiplexers and trees. Engine 0, which shares
``shift_clk_p0`` with the top, is set against its own taps instead, in the
same way as the functional wires (see *Taps*).

The top's configuration tree is delayed behind its clock multiplexer by a
chain until the configuration registers that exchange data with the core
tree meet the core registers they exchange data with, within 10 ps at SS and
at FF, in both modes. The crossing registers are found from the hold paths
between the two trees in both directions. The chain is mostly SLVT ``BUFx4``,
which slows from FF to SS nearly as the tree does, with up to six ``BUFx12f``
and six LVT ``BUFx4`` that set FF against SS, and a functional-only LVT
``BUFx2`` on the configuration clock port's own path, since the two modes'
roots differ by 18.6 ps at SS. The chain is set on global routes and again
on extracted wires.

``test_scan_en`` and ``test_mode`` reach their loads through buffer trees that
repair builds from slew and capacitance limits. The engines' ``test_scan_en``
pins are fed from a buffer of their own at the top's pin, since the top's
wire may take only 1,300 ps of the 2,500 ps bound, and the tree of the top's
own scan flops runs along the whole die.

Taps
~~~~

The broadcast and context taps of engine k launch into engine k's data
inputs. Each tap is guided into the strip over the middle of its own engine
for the first spread of placement (the broadcast tap north, the context and
return taps south), so that it sits over that engine. After the tree is
built, each tap's clock gate and its ungated flops get leaf buffers of their
own (SLVT ``BUFx2``), and more of the same cells until the tap's earliest
flop, on its early arrival, comes no earlier than the engine's registers'
mean on their late arrival plus a 12 ps window at FF. This is the frame of a
hold check, with the derates on both clock paths. A tap launches through its
flop's QN pin and an inverter in at least 34.9 ps at FF and 65.3 ps at SS, so
the engine's data inputs can take a minimum input delay of 45 ps (see the
integration notes). At SS a tap may lead its window by up to 30 ps. Sign-off
holds every register at a port, the taps among them, within 44.4 ps of the
clock's mean, so no tap group is delayed past 36 ps after the top's mean at
either corner; a tap held there stays short of its window, and the top's
hold repair pads the engine's inputs behind it.

Skew budget
~~~~~~~~~~~

The budget comes from the paths that cross between registers on different
branches, at FF, where clock-to-output is shortest:

.. list-table::
   :header-rows: 1

   * - path
     - what limits the skew
     - budget
   * - scan link, QN to SI of the next flop
     - clock-to-output (about 35 ps) less the hold time (about 6 ps) and the 8 ps hold
       uncertainty, beyond which a later capture clock needs a hold cell
     - 20 ps between neighbours in a chain
   * - port registers of the top
     - sign-off's rule for ASAP7, 5% of the core period from the mean
     - 44.4 ps
   * - configuration tree to core tree
     - the crossing into ``u_csr_core`` every configuration cycle, where each ps of
       gap is a ps of hold padding on 64 bits
     - 10 ps between the crossing registers, at SS and at FF
   * - taps to engine registers
     - hold into the engine at its 45 ps minimum input delay against the tap's
       clock to port (at least 34.9 ps at FF), with the derates on both clock
       paths, and sign-off's port register rule on the tap
     - the tap's early arrival at least 12 ps after the engine's late mean at
       FF (30 ps less at SS), and within 44.4 ps of the top's mean
   * - engines to the top's tree
     - the taps' room between their window and the port register rule
     - the engine's late mean at most the top's mean at FF, at most 10 ps after
       it at SS
   * - top to engine on other phases, capture mode
     - 1.25 ns of the quarter period, against which a few tens of ps are small
     - none beyond the above

The tree's own bound of 25 ps covers the first row between leaves of one
cluster. Registers on different branches may lie further apart, so the chains
of both levels are ordered along the tree (see *Scan order*), and a link that
still misses takes hold cells from the ordinary repair.

Scan order
~~~~~~~~~~

The flops of both levels become scan flops at the floorplan and are stitched
by location after global placement. Once the trees are balanced on extracted
wires, and before any hold repair, the engine's 14 chains on ``shift_clk`` and
the top's 11 chains on ``shift_clk_p0`` are stitched again along the tree. A
link's hold at FF depends on the two clock paths below the point where they
part: the 5% derates act on that unshared part, and common-path credit gives
back the rest. At the top a link leaves about 13 ps for the two clocks
(clock-to-output less the hold time, the 8 ps uncertainty and the flow's 8 ps
margin), and 130 ps of unshared path costs about that much.

Each level's settings (``scan.order`` in ``flow/LEVEL.json``) divide its flops
into regions, each with its own number of chains. The engine has one
region of all 6,271 flops in 14 chains of 447 and 448. Its shift clock enters
the functional tree at the root multiplexer, and each of the four branches
below the tree's first split spans 85 to 93 um of the engine's 160.7 um width
across its middle, so halves by location would cut every branch. The engine's
chains are the longest of both levels, so its settings cap them at 448, the
length that the top's chains are balanced against. At the top the regions
follow the floorplan:

.. list-table::
   :header-rows: 1

   * - region
     - chains
     - flops
   * - west zone
     - 6
     - about 436 each
   * - both strips, east of the zone
     - 4
     - about 436 each
   * - the zone's east edge and the strips' west ends
     - 1
     - the remainders, about 434

With the taps guided over their engines the zone holds about 2,920 flops and
the strips about 1,870, which chains kept to the south and north strips apart
could not cut within 5% of the longest.

Each region's flops are visited depth-first along the tree, so that
neighbouring leaves share their deepest parent, and each leaf's flops follow
one short path. At each branch point the order of the subtrees, and which
flop begins and ends each one, is chosen by the link's hold slack at FF with
derates and common-path credit: the two flops' early and late clock arrivals
and the credit at the branch point, plus the data path's share, which the
stage fits on the links within one leaf. The region's order is then cut into
its chains at the costliest link near each chain's length, with every chain
within 5% of the longest. No chain ends on a synchronizer's first stage, and
no lockup latch is used. The scan ports keep their pins and order, each
chain's first flop is fed from the net that fed the old first flop, and each
output port's own buffers move to the new last flop. The changed nets are
routed again, and the stage reports each link's slack on extracted wires.

The same stage takes out the hold cells that the layout tool's setup repair
added on its own in the tree and routing stages. They were sized against wire
estimates before the trees were balanced and the chains ordered, and the
repair after this stage judges every end again on extracted wires. Neither
level repairs hold before this stage, so every hold cell is sized on the
final chains.

Routing and closing
-------------------

Global routing keeps back 50%, 30% and 20% of M2, M3 and M4 in the engine and
30%, 20% and 10% at the top, whose strips carry every bus between the engines
and the west zone on the horizontal layers alone. Setup is repaired after the
tree and on global routes, with slew and capacitance only where a limit is
broken. No buffers go in against crosstalk, which no limit asks for. Every
stage after routing reads wires extracted in a session of their own, as
sign-off extracts the final layout, with the kit's via resistances, before
its constraints time anything. The layout tool's own extraction had put the
top's long clock nets about 4% under sign-off's and moved hold by up to 66 ps,
as the run record *Flow timing against sign-off* shows.

Hold is repaired in the shift mode, then the capture mode, each with its own
constraints, and then in the functional closing stage, which also mends the
setup that the test-mode cells cost. Each repair pads only the ends that miss
the hold margin beyond the constraints' 8 ps. The margin is 6 ps in the
engine, because flat timing reads hold inside an engine a few ps worse than
the engine alone. It is 8 ps at the top for two measured reasons. The
functional closing resizes cells on paths that the test modes' passes had
already repaired, and it took ends repaired to 7.6 ps in shift mode down to
3.2 ps at sign-off. Flat timing also reads the input ports' hold up to 3 ps
worse than the top alone. Hold repair may use the ``HB`` delay cells, which
the layout otherwise bars with the other narrow cells. The closing stage
repairs in rounds that each route and extract again. Every row is then
filled with decoupling cells and fillers of both threshold flavors.

The top's input ports need more than that in the test modes, because flat
timing counts their budgets from the mean over every register on
``shift_clk_p0``, engine 0's included, which lay 16 to 18 ps before the top's
own at FF on release 1.5's layouts. The test modes' second passes give every
input port end under 10.5 ps a hold cell, where the functional closing found
100 ps of setup to spare through it. Where the end itself has less, the cells
go on the branch from the port that the closing listed: the first input pin
on the fastest path from that port through which every path keeps the spare.
Last, the port register stage times the routed top flat, with the engine's
final netlist and wires, in shift and capture at FF, and gives each input
port path under 1 ps the hold cells it lacks in the same way.
