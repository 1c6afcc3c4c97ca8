Top supply grid
===============

The first sign-off read a static drop of 4.13% on VDD and 5.44% on VSS at the
top, against the top's share of 1.9%, worst at the context memory
``u_context.g_file[1].u_file.u_macro``. This pass redesigned the top's grid in
``flow/pilica_prs_grid.tcl`` alone, judged each step with sign-off's ``ir``
item (with ``power``, which it reads), and rebuilt the top from its floorplan
with ``make THREADS=4 build/pilica_prs/final.gds``. Steps 1 to 6 left the
bump plan, the sources in the sign-off configuration, the limits and the
engines unchanged.

Note that steps 1 to 10 ran sign-off's ``ir`` without the engine's own
sign-off run in place, so each engine drew only what its timing view states,
which is nothing, and the top's power was about 41 mW in place of 164.5 mW.
Their figures hold for the memories and the top's own cells, not for the
engines' supply pins. The first run with the engines at their own 31.1 mW was
the release run, which read 2.14% on VDD at engine 0. Section *The engines'
supply pins* below takes it from there.

Cause
-----

The drop map (``pilica_prs_ir_before.png``, VDD above VSS, red at 6%) and the
current in each segment of sign-off's ``ir/NET.current.csv`` showed two
parts. The memories drew 8.2 mW each (6.2 mW for the profile buffer) of the
top's own 40.8 mW, and their pins climbed to the mesh through the core's
0.12 um M5 straps. Only one VSS strap landed on the report and context
memories' pins, since the other missed the pin's end by 6 nm, so each VSS
pin had one two-cut V4 via, and each M5 strap met M6 through two-cut V5
vias carrying 2.5 mA each. The memory's own node stood 28 mV below the cells
beside it. The rest, about 10 mV at those cells, came from the mesh: the M8
straps, 20 um apart per net, crossed no VSS bump of the lower row, so the
3.2 um M9 strap there carried 18 mA to the next M8 strap outside the pad.

.. code-block:: text

   fail drop/VDD: 4.1257 % (at most 1.9), 28.9 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)
   fail drop/VSS: 5.4427 % (at most 1.9), 38.1 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)

Steps
-----

Steps 1, 2 and 4 replaced only the supply wires of a routed layout, its
placement and signal wires kept (the first sign-off's for steps 1 and 2,
step 3's for step 4), and ran ``power`` and ``ir`` on that copy. Steps 3 and
5 are whole builds of the top. In the power runs on steps 3 to 5 the
memories drew 6.2 mW each and the profile buffer 3.2 mW, against 8.2 and
6.2 mW on the first sign-off's layout, so part of the gain from step 2 to
step 5 is theirs.

.. list-table::
   :header-rows: 1

   * - step
     - grid
     - VDD
     - VSS
     - worst at
   * - 0
     - first sign-off's grid
     - 4.13%
     - 5.44%
     - context memory
   * - 1
     - M8 2.0 um, 10 um per net, 2.5 um either side of each bump row; M9
       6.4 um; each memory's own M5 (0.312 um, 1.44 um) and M6 (0.544 um,
       2.16 um)
     - 1.73%
     - 1.83%
     - context memory
   * - 2
     - step 1, each memory's own M7 (0.544 um, 2.16 um) to M8, its M5 pair
       flanking the memory's centre line
     - 1.28%
     - 1.19%
     - context memory
   * - 3
     - step 2 built whole
     - 1.84%
     - 1.82%
     - clock leaf buffer at the end of a row beside a memory's halo
   * - 4
     - step 3, the memories' M7 on 4.32 um, an M5 pair inside each row end
       at a memory's west halo (on step 3's layout)
     - 1.40%
     - 1.32%
     - context memory
   * - 5
     - step 4 built whole
     - 1.40%
     - 1.32%
     - context memory
   * - 6
     - step 5 with M9 2.0 um wide, built whole, the final grid
     - 1.97%
     - 1.63%
     - context memory

In step 3 the worst pin moved to ``clkbuf_leaf_0__03271_`` (``BUFx12f``,
0.09 mW) at x = 57.7 um, at the east end of a row that stops at the context
memories' halo. The rails there ran 3 um past the last M5 strap, since the
core's straps end where a memory's grid begins. Step 4 closed those row ends.
Step 3's build also left five shorts in the north strip at x = 217 um, which
sign-off's routing check found. Step 5, with the memories' M7 at half the
density to give signals more M7 tracks over them, routed clean; whether that
or the new placement removed the shorts was not separated.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - step 3
     - step 5
     - step 6
   * - IR drop, VDD and VSS
     - 4.13%, 5.44%
     - 1.84%, 1.82%
     - 1.40%, 1.32%
     - 1.97%, 1.63%
   * - gcell edges over the adjusted capacity (tracks)
     - 589 (695)
     - 1,111 (1,643)
     - 900 (1,085)
     - 426 (668)
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - router violations after the closing repair
     - 0
     - 5 shorts
     - 0
     - 0
   * - sign-off routing check
     - pass
     - 5 shorts
     - pass
     - pass
   * - sign-off DRC
     - pass (190 windows)
     - not run
     - M9.W.5, 26 markers
     - not finished
   * - setup slack at the closing repair's end (SS)
     - +1.8 ps
     - +7.4 ps
     - +6.2 ps
     - +7.9 ps
   * - cells, hold cells
     - 37,217, 16,039
     - 29,817, 9,352
     - 28,382, 7,167
     - 37,871, 16,305
   * - sign-off setup slack, every mode and corner
     - +21.5 ps
     - not run
     - +20.3 ps
     - not run
   * - sign-off worst hold (FF)
     - -55.6 ps func, -89.3 ps shift
     - not run
     - -47.2 ps func (331 endpoints), -101.2 ps shift
     - not run

The layout moves with each grid, since placement and repair read it, so the
cell counts and slacks differ from build to build. The edges over the
adjusted capacity all lie in the north strip, where the
supply wires below M8 did not change, and every one still has free tracks.
The change in cells and hold cells follows the new placement, and was not
studied further. Hold stays open as signoff/pending lists it: in step 5 the
functional misses at FF grew from 28 to 331 endpoints, though shallower, and
the engines' scan inputs miss by up to 101.2 ps.

Sign-off's DRC on step 5 then found the 6.4 um M9 straps too wide for the
rule deck, which allows 2 um (the technology LEF gives M9 no maximum):

.. code-block:: text

   fail rule/M9.W.5: 26 of 'Max. width of M9 : 2000nm' at (50.00, 60.75) in pilica_prs, (175.00, 60.75) in pilica_prs, (225.00, 60.75) in pilica_prs and 23 more; stock blocks have none

The first sign-off's 3.2 um straps break the same rule; its DRC passed on
190 of the die's 949 windows, none of which measured an M9 strap. Step 6 sets
M9 to 2.0 um. Sign-off feeds each bump over a box as wide as the strap under
its point (6.4, 3.2 or 2.0 um), so the narrower strap raises the drop at the
memories from 9.8 to 13.8 mV on VDD with the same power (41.4 mW), and the
top misses its share by 0.07%. Feeding the pads over more M8 and M9 metal
within the deck's widths (two or three 2 um M9 straps under each bump
column, M8 straps closer than 10 um) is the next step; the project's
shift-mode script would need its bump sources to follow such a column.

From step 5's report:

.. code-block:: text

   drop/VDD 1.4026 % (at most 1.9), 9.82 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)
   drop/VSS 1.3201 % (at most 1.9), 9.24 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)

The after picture, ``pilica_prs_ir_after.png`` on the same scale, is step 6's.
The worst drop is still at the memories.

Shift mode
----------

The project's shift-mode script scaled the power by 1.25 and held the result
to the shares of 0.5% and 1.9%, which hold at 1.0 times the power (3% at 1.25
times is 2.4% at 1.0). It now judges the computed power at 1.0 times against
the shares in ``signoff/LEVEL.limits.toml``, and scales the limit with
``--scale`` when another multiple is asked for, so that both sides match. The
memories are disabled while ``test_scan_en`` is high, but the analysis keeps
their stated power (5, 3 and 2 mW) as a conservative bound, and the script
says so. ``make THREADS=4 ir-drop`` on step 5 passed at both levels:

.. code-block:: text

   PASS  prs_engine/VDD: worst drop 3.17 mV, 0.453% of 0.7 V, limit 0.500%; average 0.57 mV, worst cell u_path_search._13983_ at (106.7040, 24.5700 um)
   PASS  prs_engine/VSS: worst drop 3.26 mV, 0.466% of 0.7 V, limit 0.500%; average 0.55 mV, worst cell u_path_search._14088_ at (106.2990, 24.3000 um)
   PASS  pilica_prs/VDD: worst drop 13.00 mV, 1.857% of 0.7 V, limit 1.900%; average 1.87 mV, worst cell u_engine0 at (153.5040, 58.6770 um)
   PASS  pilica_prs/VSS: worst drop 12.40 mV, 1.771% of 0.7 V, limit 1.900%; average 2.55 mV, worst cell u_engine2 at (482.9760, 60.9930 um)

The top's run counts each engine at 26.3 mW from the engine's own run, so its
worst point lies at an engine's supply pins. On step 6 the engine's figures
are unchanged and the top reads 3.40% on VDD and 2.27% on VSS, since the
script feeds each bump at one point as wide as the 2 um strap, so the
engines' current crowds into it. The must-fail case of the script
still fails (``make case-ir-drop``, 16.4% on its weak grid).

Straps under the pads
---------------------

Steps 7 to 10 ran on the flow that main now has (fewer buffers, new clock
wires, extraction as sign-off does it). Each is a whole build of the top with
``make THREADS=8 gds-top``, judged with sign-off's ``ir``, ``grid`` and
``routing`` items and with the shift-mode script. The bumps did not move.

Each bump's pad covers 12 um, so from step 8 three 2 um M9 straps of the net
lie under it, on the bump's centre line and 4.5 um to either side (2.5 um
apart, against the deck's 1 um). The east VDD column has two, since the third
would lie off the die. Sign-off's ``[power]`` sources feed every strap under a
pad at the same five points along it (440 points on VDD, 420 on VSS, against
150 and 140). The shift-mode script now reads the bumps from the floorplan's
plan file and feeds every strap of the net that lies wholly under a pad, at
five points spread over the pad's 12 um as sign-off does (``--pad-points 1``
gives one point a strap at the bump's centre, as before).

Step 8 left one fault of its own. Where a memory's grid halo ended exactly on a
rail (VSS at y = 36.72 um beside the profile buffer, and y = 15.12 um beside
the report table), the core's M5 straps stopped a row short, so that rail had
no via over the memory's width. The floorplan's grid step warned of it, and
in step 8's placement a clock buffer sat on it. Steps 9 and 10 end the
memories' grid 0.1 um short of the halo to the south and north, and the
warnings are gone.

Step 9 also set M8 to 6.25 um per net (1.125 um between neighbours). The
grid generator dropped every VSS M8 strap without a message, so VSS reached
the cells only through the memories' own grids. A first try of step 9, with
the memories' grid a whole row short of the halo, was stopped after 16
minutes of detailed routing that stayed at 8 to 55 violations on M2 to M6.
Step 10 keeps M8 at 10 um per net.

.. list-table::
   :header-rows: 1

   * - step
     - grid
     - VDD
     - VSS
     - shift VDD, VSS (five points)
     - shift VDD, VSS (one point)
   * - 7
     - step 6 on the new flow
     - 1.97%
     - 1.63%
     - not measured
     - not measured
   * - 8
     - three M9 straps under each pad
     - 1.35%
     - 3.15%
     - 1.74%, 1.59%
     - 2.30%, 1.80%
   * - 9
     - step 8, M8 6.25 um per net, memories' grid 0.1 um inside the halo
     - 0.94%
     - 53.4%
     - 1.49%, 24.7%
     - not run
   * - 10
     - step 8, memories' grid 0.1 um inside the halo
     - 1.35%
     - 1.26%
     - 1.74%, 1.59%
     - 2.30%, 1.80%

In step 7 the shift-mode run read parasitics of the layout before it and was
rejected, and the layout was rebuilt before it could be repeated. Before this
pass the script read 3.40% and 2.27% on the old flow with one point a bump.

.. code-block:: text

   fail drop/VSS: 3.1451 % (at most 1.9), 22 mV at clkbuf_5_0_0__03271_ (57.996, 36.72)

From step 10's report and the shift-mode script (``make ir-drop``, engine
0.449% and 0.450% against 0.5%):

.. code-block:: text

   drop/VDD 1.3507 % (at most 1.9), 9.45 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)
   drop/VSS 1.2574 % (at most 1.9), 8.80 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)
   PASS  pilica_prs/VDD: worst drop 12.20 mV, 1.743% of 0.7 V, limit 1.900%; average 1.40 mV, worst cell u_engine0 at (153.5040, 58.6770 um)
   PASS  pilica_prs/VSS: worst drop 11.10 mV, 1.586% of 0.7 V, limit 1.900%; average 1.37 mV, worst cell u_engine2 at (482.9760, 60.9930 um)

The three straps took the memories' drop from 13.8 to 9.45 mV on VDD. In
shift mode they took the top from 3.40% (old flow) to 2.30% on VDD with one
point a strap, and the feed along the pad, as sign-off models it, to 1.74%.
With one point a strap the engines' current still crowds into the bump's
centre. Step 9 showed what closer M8 straps are worth on VDD (6.6 mV at
the memories), so M8 at 7 to 8 um per net, with both nets kept, is the next
thing to try.

.. list-table::
   :header-rows: 1

   * - figure
     - step 7
     - step 8
     - step 9
     - step 10
   * - closing repair (setup at SS, hold at FF)
     - +5.6 ps, +4.1 ps
     - +5.8 ps, +4.2 ps
     - +5.1 ps, +4.3 ps
     - +5.0 ps, +4.2 ps
   * - cells, hold cells
     - 19,676, 1,740
     - 19,583, 1,835
     - 19,358, 1,445
     - 18,852, 1,314
   * - gcell edges over the adjusted capacity (tracks)
     - 1,022 (1,363)
     - 1,699 (2,385)
     - 1,382 (1,725)
     - 1,196 (1,729)
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - sign-off grid and routing checks
     - pass
     - pass
     - pass
     - pass
   * - sign-off DRC
     - not run
     - not run
     - not run
     - pass (190 windows, 187 of them with M9)

Not done
--------

Only sign-off's ``power``, ``ir``, ``routing``, ``grid``, ``macros``,
``slack`` and ``drc`` items ran on step 5, and ``power``, ``ir``, ``routing``,
``grid`` and ``macros`` on step 6, not a whole sign-off. On step 5 ``slack``
failed on hold alone and ``drc`` on M9.W.5. Step 6's DRC had not finished when
this record was written, and its slack was not run. On steps 7 to 10 only
``ir``, ``grid`` and ``routing`` ran, and ``drc`` on step 10; slack and hold
at sign-off were not run on the new flow. Step 10's DRC passed on 190 of the
die's 949 windows, 187 of which hold M9. The floorplan document's supply table
and the integration notes' power figures still describe one M9 strap a column
and the 1.97% reading. The memories' power rests on their typical-only views
and ``power.macro_mw``, so the IR figures are estimates.

The engines' supply pins
------------------------

Cause
~~~~~

In the release run (step 10's grid, the engines at 31.1 mW each) the worst
drop lay at the engines. Sign-off's ``ir/VDD.current.csv`` and
``VDD.voltage.csv`` show that the analysis feeds each of an engine's M6 supply
pins at one point, on the engine's centre line (x = 153.504 um for engine 0),
with about 2.3 mA a pin. The core's M7 straps, 0.544 um every 10.8 um a net,
fall at a different place over each engine, because the engines stand
164.736 um apart. Over engine 0 the nearest VDD strap lay 4.6 um from the
centre line, so each pin's current ran up to 4.6 um along the 0.288 um M6
pin. The drop at each engine's centre grew with that distance:

.. list-table::
   :header-rows: 1

   * - engine and net
     - nearest strap of the net
     - drop at the centre line
   * - engine 2, VDD
     - 0.70 um
     - 7.8 mV
   * - engine 0, VSS
     - 0.78 um
     - 6.0 mV
   * - engine 1, VSS; engine 3, VDD
     - 2.0 um
     - 11.4 mV, 12.8 mV
   * - engine 1, VDD
     - 3.4 um
     - 11.1 mV
   * - engine 0, VDD
     - 4.6 um
     - 15.0 mV (2.14%)
   * - engine 2, VSS
     - 4.7 um
     - 13.7 mV (1.95%)

Fix
~~~

Step 11 gives the engines a grid of their own in ``flow/pilica_prs_grid.tcl``:
M7 straps of 0.544 um every 10.8 um a net, as in the core, placed so that a
VDD and a VSS strap stand either side of each engine's centre line, 0.096 um
apart, joined to the engines' M6 pins and to every M8 strap above. The
grid generator cuts the core's M7 straps over the engines, as it does over the
memories. Three patterns were judged first on the release layout with only
its supply wires replaced, by sign-off's ``ir`` with the engine's run in
place:

.. list-table::
   :header-rows: 1

   * - pattern over the engines
     - VDD
     - VSS
     - worst at
   * - release grid
     - 2.14%
     - 1.95%
     - engines 0 and 2
   * - A: 0.544 um pair every 10.8 um
     - 1.31%
     - 1.19%
     - engine 0; context memory
   * - B: 0.544 um pair every 5.4 um
     - 1.27%
     - 1.18%
     - engine 0; context memory
   * - C: 0.608 um pair every 10.8 um
     - 1.42%
     - 1.25%
     - engines 3 and 1

Pattern B gains 0.04% for twice the M7 over the engines, so step 11 uses A.
Why C, with wider straps, reads worse was not looked into. The top built whole
with A (``make THREADS=8 gds-top``) and its sign-off
(``signoff run signoff/pilica_prs.toml``, every check) read:

.. code-block:: text

   drop/VDD 1.3151 % (at most 1.9), 9.21 mV at u_engine0 (153.504, 58.677)
   drop/VSS 1.1859 % (at most 1.9), 8.3 mV at u_context.g_file[1].u_file.u_macro (64.93, 61.44)

Every other check of that run passed but ``record``, whose figures came from
the release run, and DRC found no marker. The IR row leaves signoff/pending.
The release 1.1 run repeated these figures on the same layout, and its drop
map is ``pilica_prs_ir_engines.png`` (VDD above VSS, red at 2%, on the scale
of the release's hand-off results rather than that of the pictures above).
The memories' power still rests on their typical-only views and
``power.macro_mw``, so these figures are estimates.
