Integration notes
=================

Pilica-PRS sits in the channel between the demodulator to the north and the
positioning DSP to the south. Its die is 729.216 x 121.5 um, with the four
engines in one row at the east end and the top's own logic in a west zone
beside the clock, reset and test pins. Ports and registers are given in
:doc:`interface`, and the outline is derived in :doc:`floorplan`.

Pins
----

The RE stream enters on the north edge and the reports leave on the south
edge, both within the west zone (x from 1.08 to 69.12 um). Clocks, resets and
test pins use the whole west edge, and the east edge has no pins. On each
edge the pins are spread evenly in the order of the table, west to east on
the north and south edges and south to north on the west edge, with 4 um
kept free at the ends of the span.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - layer
     - ports
   * - north
     - west zone
     - M5
     - ``s_re_*``
   * - south
     - west zone
     - M5
     - ``m_rpt_*``, then ``irq`` and ``s_axil_*``
   * - west
     - whole edge
     - M4
     - ``scan_in_top`` and ``scan_out_top``, then ``clk``, ``rst_n``,
       ``cfg_clk``, ``cfg_rst_n``, ``shift_clk_p0`` to ``shift_clk_p3``,
       ``test_mode`` and ``test_scan_en``, then ``scan_in_e*`` and
       ``scan_out_e*``

Clocks
------

Drive ``clk`` at 1.125 GHz and ``cfg_clk`` at half that rate from the same
source, rising together. The block times every path between them as a
synchronous single-cycle path at the core period, with 20 ps added to the
capturing clock's uncertainty for setup and for hold. So ``cfg_clk`` may
reach its pin up to 20 ps before or after ``clk`` reaches its own, and the
hand-off constraints (``pilica_prs_func.sdc``) carry that figure. The timing
views keep port arcs only, so a chip's timing cannot see this limit, and
your clock tree must hold it. On release 1.6's layout the crossing paths'
slack at SS and FF allows 30.0 ps late and 31.3 ps early (``make clock-
offset``). There are no asynchronous functional clocks.

The four shift phases ``shift_clk_p0`` to ``shift_clk_p3`` run at 200 MHz in
test only, rising at 0, 1.25, 2.5 and 3.75 ns. The top's own chains shift on
p0 and engine ``k``'s on ``pk``, which spreads the shift current over the
period.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``test_scan_en``
     - clocks running
     - clocks held low
   * - func
     - 0
     - 0
     - ``clk``, ``cfg_clk``
     - ``shift_clk_p0`` to ``shift_clk_p3``
   * - shift
     - 1
     - 1
     - ``shift_clk_p0`` to ``shift_clk_p3``
     - ``clk``, ``cfg_clk``
   * - capture
     - 1
     - 0
     - ``shift_clk_p0`` to ``shift_clk_p3``
     - ``clk``, ``cfg_clk``

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. A domain enters
reset as soon as its pin falls and leaves it at the second edge of its own
clock after the pin rises. The READY and VALID outputs of its ports, and
``irq``, fall with the pin, so no handshake completes while a pin is low. An
access whose address or data the block took before ``cfg_rst_n`` fell gets
no response, so reset the AXI4-Lite master with the configuration domain.
After ``rst_n`` rises the block clears its context files, report table and
profile buffer, which takes 256 core cycles. STATUS.ready rises when it is
done, and ``s_re_tready`` stays low until then. Either reset can be applied
alone, and :doc:`specification` says under *Clocks and resets* what each one
does to the other domain.

A pulse of 50 ps or more on either pin resets its domain, the engines
included, since each synchronizer flop needs its clear pin low for 40.3 ps
at SS with a 40 ps transition (the kit's Liberty). Hold a pin low for two
cycles of its clock or more in normal use, so that the reset does not
depend on the pulse's shape at the flops.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers,
input and output alike.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
   * - RE stream (``s_re_*``)
     - clk
     - 360 ps
   * - report stream (``m_rpt_*``)
     - clk
     - 400 ps
   * - AXI4-Lite and ``irq``
     - cfg_clk
     - 800 ps
   * - scan data, shift and capture
     - own phase
     - 40% of the 5 ns period

Every input is characterized with a ``BUFx2_ASAP7_75t_L`` driver and every
output with a 4 fF load.

The engine's boundary
~~~~~~~~~~~~~~~~~~~~~

If you place the engine again, the taps that launch into its data inputs
must meet the window that its constraints and timing views assume. Every
budget counts from the engine's mean register arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - minimum
     - maximum
     - what the minimum assumes
   * - ``re_*``, ``ctx_*``
     - 45 ps
     - 444.4 ps (4,375 ps in shift and capture)
     - The launching register's early clock arrival is at least 12 ps after
       the engine's late mean at FF (at most 30 ps less at SS), and its clock
       to the port takes at least 34.9 ps at FF and 65.3 ps at SS.
   * - ``ret_ready``
     - 0
     - 444.4 ps (4,375 ps)
     - none
   * - ``ret_*``, ``lane_free*`` (outputs)
     - 0
     - 444.4 ps (4,375 ps)
     - none; no late bound on the capturing register is stated
   * - ``scan_in*``, ``scan_out*``
     - 0
     - 2,800 and 2,500 ps in shift and capture
     - the inputs count from the clock's edge at the port

In shift and capture the window binds only the engine that shares its phase
with the registers that launch into it (engine 0 at the top); the others have
1.25 ns or more. The engine's mean register arrival is about 219 ps at SS and
139 ps at FF on ``clk``, and 214 and 134 ps on ``shift_clk``; the view stage
writes the figures of each build beside its views.

Test protocol
-------------

Hold ``test_mode`` high in shift and capture. Change ``test_scan_en`` only
in tester cycles in which no shift phase pulses, because one edge of it
cannot be timed against four phases 1.25 ns apart, and drive it to its pin
within 2,000 ps of that cycle's start. The block carries it to every
register within 2,500 ps (the last register at 1,727 ps at SS on release
1.6's layout, flat), so it has settled before the next cycle's first edge.
The SRAMs are disabled while ``test_scan_en`` is high. In test mode the
reset synchronizers are bypassed, so the tester drives ``rst_n`` and
``cfg_rst_n`` directly and changes them only in cycles that pulse no phase
as well.

The top has 11 chains (``scan_in_top``, ``scan_out_top``) and each engine 14
(``scan_in_eK``, ``scan_out_eK``), all balanced to one length of at most 450
flops. The chain definitions give each chain's phase, ports, length and
polarity (ASAP7's scan flop has only an inverted output), and list its flops
in shift order. The flow writes them to ``build/LEVEL/scan_chains.json``,
traced in each level's final netlist, since both levels' chains are stitched
again after the clock tree, and, for both levels together with each engine's
chains under its own phase and ports, to ``build/handoff/scan_chains.txt``.

Power
-----

The top's supply mesh is on M8 and M9 and is fed from 58 VDD and VSS bumps,
each net on a 50 um square pitch. VDD bumps stand at x = 25 + 50 i um and
VSS bumps at x = 50 + 50 i um, both in rows at y = 35.75 and 85.75 um, over
three M9 straps of 2.0 um under each pad. The engines connect to the mesh
through M7 straps of their own on their M6 supply pins, a VDD and a VSS strap
either side of each engine's centre line and every 10.8 um from it.

The static drop allowed is 3% at 1.25 times peak power, shared as 0.5% for
the engine and 1.9% for the top at the power of the window in which all
eight lanes ingest. Sign-off reads 0.38% in the engine, and 1.32% on VDD at
the top, at engine 0's supply pins, and 1.19% on VSS at the context memories,
which have a grid of their own from their M4 pins to M8 (run record *Release
1.1*).

Hand-off views
--------------

``make handoff`` writes the views of each level (``prs_engine`` and
``pilica_prs``) into ``build/handoff/LEVEL``. Each Liberty view and SPEF file
comes from a session with that corner alone. The timing views are written with
the modes' 5% derates, so their setup and hold checks at the inputs already
carry the derated paths inside the level. Their delay arcs are not derated,
and take your own derate once. Do not derate the checks again.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - one file for each
   * - layout (GDS)
     - ``LEVEL.gds``
     - level
   * - abstract (LEF)
     - ``LEVEL.lef``
     - level
   * - timing view (Liberty)
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - corner, SS, TT and FF
   * - final netlist
     - ``LEVEL.v``
     - level
   * - parasitics (SPEF)
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - corner, SS, TT and FF
   * - constraints (plain SDC)
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - mode, func, shift and capture
   * - scan chain definitions with their phases
     - ``build/handoff/scan_chains.txt``
     - both levels together

The engine's views carry its clock insertion delay as
``max_clock_tree_path``, which the top's tree balances against.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - top
     - commit and command
   * - 1.1
     - laid out from the frozen RTL, without COMPLETE
     - ``git checkout d0a1e6e && make handoff``
   * - 1.2
     - release 1.1's routed top with COMPLETE added as an ECO
     - ``git checkout de6fbb7 && make handoff``
   * - 1.3
     - laid out again from the RTL with COMPLETE, chains ordered along the
       shift clock tree
     - ``git checkout 9c3d45a && make handoff``
   * - 1.4
     - both levels laid out again from the same RTL, with the hold budget at
       the engine's boundary, the engine's chains along its tree and the
       top's trees balanced at their crossings
     - ``git checkout 495431c && make handoff``
   * - 1.5
     - both levels laid out again from the RTL with the mends listed in
       :doc:`specification` under *RTL freeze*, with ``test_scan_en`` bounded
       in the test modes and a 20 ps offset allowed between ``clk`` and
       ``cfg_clk``
     - ``git checkout e8ac580 && make handoff``
   * - 1.6
     - the top laid out again from the RTL with the assigner's mends listed
       in :doc:`specification` under *RTL freeze*, with the engines'
       ``test_scan_en`` pins fed from a buffer of their own; the engine is
       release 1.5's
     - this checkout, ``make handoff``

The function is the same in releases 1.2 to 1.4, bit for bit. Release 1.5
and 1.6 mend the defects that *RTL freeze* lists, and the engine differs
from release 1.4's only in the reset synchronizer. Release 1.6's engine,
its layout and its views are release 1.5's. The pins, their order and the
outlines of both levels are the same in releases 1.2 to 1.6 (each abstract
compared with the previous release's by ``make compare-lef``). Release 1.4's
engine is a new layout with new views: its data inputs take a 45 ps minimum
input delay. The
scan ports are unchanged in every release, but every chain holds other flops
in another order, so take every length, order and polarity from the
release's own chain definitions. Tags do not travel with the repository, so
the table names commits.

IR and hold results
-------------------

``make handoff-results`` writes one summary for each level,
``build/handoff/results/LEVEL.rst``, with its drop maps beside it.
``make signoff`` runs it last, so the results belong to the layout that was
signed off. Functional mode comes from sign-off's run and shift mode from the
project's own IR check. The target fails if either is missing, cannot be read
or was taken on an earlier layout than ``build/LEVEL/final.def``.

.. list-table::
   :header-rows: 1

   * - table
     - contents
   * - static IR drop
     - worst drop on VDD and VSS in functional and shift mode, the level's
       share of the limit, the power analyzed, and the feed points by layer,
       count and pitch
   * - hold
     - worst hold slack to registers and to outputs in every mode at SS and
       FF, its endpoint, and the number of endpoints that miss
   * - hold cells
     - count, area and share of cell area, at the top also over the top with
       its four engines

Functional mode is analyzed at the power of the workload's peak window. Shift
mode has random-fill activity on every scan flop, and the memories keep their
analysis power although shift disables them, so its drop is an upper bound.
At the top each engine draws the power of the engine's own run in both modes.

Each drop map shows VDD above VSS, with every pin coloured by its drop and
each macro or engine filled with its own worst pin. Both maps of a level
share one scale, with red at the larger of the level's limit and its worst
drop, rounded up to the next half percent.

Estimates
---------

The memories (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeregfile_64x64``) have a typical view only, which every corner's timing
uses. Paths into and out of the memories at SS and FF, in sign-off and in the
hand-off timing views alike, are therefore estimates. The memories' power in
every IR analysis is the stated analysis power (5 mW for each 256x128, 3 mW
for each 256x64 and 2 mW for each 64x64), so the IR drop figures that rest
on it are estimates too, as the summary's notes from sign-off say.
