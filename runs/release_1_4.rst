Release 1.4
===========

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit 908858e: both levels from the RTL to GDS, sign-off of the engine and
the top with their figures recorded in runs/signoff.csv, the project's own
checks and the hand-off results. It took 79 minutes.

::

   SIGNOFF PASS prs_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pilica_prs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - engine
     - top
   * - cell area (um2)
     - 6,087.5
     - 3,047.9
   * - power (mW, workload)
     - 31.08
     - 164.29
   * - setup at SS, worst mode (ps)
     - +28.0
     - +21.0
   * - hold at FF, worst mode (ps)
     - +7.6
     - +8.2
   * - functional IR drop
     - 0.394%
     - 1.31%
   * - placed cells
     - 38,705
     - 18,596
   * - hold cells, one count
     - 100
     - 964

Every goal of both configurations passed. The project's checks:

::

   FLAT TIMING PASS: 6 sessions
   FAIL  prs_engine/VSS: worst drop 3.61 mV, 0.516% of 0.7 V, limit 0.500%
   IR DROP PASS: pilica_prs
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   PASS  prs_engine/hold_cells: 100 hold cells in the engine (19 data inputs (re_*, ctx_*), 71 scan_in, 1 scan link higher, 1 ret_ready, 8 other functional ends), at most 200
   PASS  design/hold_cells: 1364 hold cells in the design (4 engines of 100 and 964 at the top), at most 1600
   FAIL  pilica_prs/hold_cells: 964 hold cells at the top, at most 800
   xcheck: 2 passed, 0 failed

Flat timing read setup +14.3 ps (func, SS) and hold +5.5 ps (test modes,
FF); into the engines +10.2 ps, out of them +18.4 ps, ``return_allowed``
+25.6 ps and ``lane_free_seen`` +60.5 ps at FF. The two misses stand in
signoff/pending. The engine's shift power is release 1.3's (26.1 mW); its
drop rose from 0.460% to 0.516% on VSS with the new layout after placement,
at a cell of ``u_path_search``.

Both abstracts compare equal with release 1.3's (clean run of d89c9b1) by
``make compare-lef``: outline, 326 and 483 pins in the released order, and
every pin's shapes.

On the clock tree measurement of this layout the engines' registers stand,
against the top's mean, at +15.2, +13.6, +3.0 and +9.6 ps at SS and -4.4,
+1.5, +6.5 and +17.9 ps at FF in the functional mode; engine 0 in shift mode
at -0.0 ps at SS and -16.9 ps at FF. The taps' earliest flops, on their early
arrival, sit from +2.1 ps (engine 0) to -39.1 ps (engine 3) against their
engine's late mean at FF, short of the 12 ps window, because every tap group
is held 36 ps inside the port register limit.

CI: ``.ci/run`` on a clean clone of 908858e with an empty HOME passed 26 of
26 steps in 1,087 s, beside the sign-off run.

Not done here: ``signoff run --release`` of both levels on these layouts was
started after the run and had not finished when this record was written.
