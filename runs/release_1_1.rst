Release 1.1
===========

Release 1.1 is commit d0a1e6e, built once from a clean checkout with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, layout and
hand-off views of both levels, sign-off of the engine and then of the top,
each recording its figures in ``runs/signoff.csv``, the project's own checks,
and the IR and hold summaries of ``make handoff-results``. The run took 63
minutes on eight threads. Every figure in the README's table comes from it.
Both final layouts are identical, byte for byte in their DEF, to the builds
that the run records *Top supply grid* and *Flat timing across the
hierarchy* judged.

Against release 1.0 the changes are three. The top's grid gives each engine a
VDD and a VSS M7 strap either side of its centre line. The timing views carry
the modes' derates in their checks. The top's closing passes in the test
modes delay the input ports' paths that flat timing would read under its
hold, where the functional closing lists setup to spare. The engine's layout
did not change.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS prs_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pilica_prs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a checkout outside the project's
own folder, and ``record`` only writes its figures in a recording run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - setup (SS)
     - hold (FF)
     - power
     - IR drop
     - hold cells
   * - prs_engine
     - 39,366
     - 6,126.8 um2
     - +28.7 ps
     - +6.1 ps
     - 31.1 mW
     - 0.375%
     - 718 (0.87% of area)
   * - pilica_prs
     - 20,275
     - 3,207.3 um2
     - +13.5 ps
     - +8.2 ps
     - 164.8 mW
     - 1.32% (VDD), 1.19% (VSS)
     - 2,493 (5.97% of area)

Checks outside sign-off
-----------------------

.. code-block:: text

   FLAT TIMING PASS: 6 sessions
   PASS  setup/func/slow: worst slack +5.5 ps at u_report.count[3]$_DFF_P_/D
   PASS  hold/shift/fast: worst slack +1.5 ps at u_report.count[4]$_DFF_P_/D
   PASS  prs_engine/VSS: worst drop 3.22 mV, 0.460% of 0.7 V, limit 0.500%
   PASS  pilica_prs/VDD: worst drop 7.99 mV, 1.141% of 0.7 V, limit 1.900%
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   PASS  design/hold_buffers: hold buffers (5365) take 403.5 um2, 1.46% of 27714.7 um2 of cells, under 8%
   PASS  design/slvt: 13.6% of 177739 cells are SLVT (L 153526, SL 24213), at most 32%
   PASS  chain_phases: 67 chains, each on its own phase in shift mode
   xcheck: 2 passed, 0 failed

The functional drop map of this run is ``pilica_prs_ir_engines.png`` (VDD
above VSS, red at 2%), and the layout pictures in runs/ are drawn from its
final layouts.

Release bars
------------

The recording run cannot carry ``--release``, so ``signoff run NAME.toml
--release`` ran afterwards in the project's own folder, on layouts identical
to the clean run's and with the figures it recorded:

.. code-block:: text

   SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pilica_prs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

There the lock check compared the limits with the locked copies, and
``record`` compared every figure with ``runs/signoff.csv``.

What was not run
----------------

The DRC deck ran on the windows that sign-off samples, not on the whole die.
The IR drop, the power and the paths through the memories rest on the
memories' typical-only views and stated power, and are estimates.
