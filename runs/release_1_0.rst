Release 1.0
===========

Release 1.0 is commit 305a1e8, built once from a clean checkout with
``make signoff SIGNOFF_FLAGS=--record``: synthesis, layout and hand-off views
of both levels, sign-off of the engine and then of the top, each recording
its figures in ``runs/signoff.csv``, the project's own checks, and the IR and
hold summaries of ``make handoff-results``. The run took 64 minutes on eight
threads. Every figure in the README's table comes from it.

The engine signs off. The top passes every check but its static IR drop, so
the design is not signed off, and the release is made with that miss and the
flat timing miss listed in signoff/pending.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS prs_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pilica_prs (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 2.1434 % (at most 1.9), 15 mV at u_engine0 (153.504, 58.677)
   fail drop/VSS: 1.9516 % (at most 1.9), 13.7 mV at u_engine2 (482.976, 60.993)

Sign-off ran without ``--release``, which cannot be given in the same run as
``--record``. The release bars that sign-off reports in a normal run were
met: the design's own bench alone catches 27 of the engine's 30 drawn mutants
and 29 of the top's (19 of 20 in each control draw), and covers 100% and
99.8% of the engine's lines and branches and 99.7% and 99.4% of the top's.
A run with ``--release`` would fail on the open items.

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
     - 19,318
     - 3,132.5 um2
     - +14.2 ps
     - +3.6 ps
     - 164.5 mW
     - 2.14% (VDD)
     - 1,588 (4.10% of area)

Checks outside sign-off
-----------------------

.. code-block:: text

   FAIL  hold/func/fast: worst slack -4.5 ps at u_engine2/context_data[29]$_DFF_P_/D
   FAIL  hold/shift/fast: worst slack -2.9 ps at u_ingress.beat_user[3]$_DFF_P_/D
   FLAT TIMING FAIL: 3 misses or faults
   PASS  prs_engine/VSS: worst drop 3.22 mV, 0.460% of 0.7 V, limit 0.500%
   PASS  pilica_prs/VDD: worst drop 12.00 mV, 1.714% of 0.7 V, limit 1.900%
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   PASS  design/hold_buffers: hold buffers (4460) take 340.6 um2, 1.23% of 27639.9 um2 of cells, under 8%
   PASS  chain_phases: 67 chains, each on its own phase in shift mode
   xcheck: 2 passed, 0 failed

Flat timing passes setup in every mode; its hold misses lie at the boundary
between the levels, where flat timing counts the port budgets from the mean
over the engines' registers as well.

What was not run
----------------

No ``--release`` run was made on this commit. The DRC deck ran on the
windows that sign-off samples, not on the whole die. The layout pictures in
runs/ are drawn from this run's final layouts. The IR drop, the power and the paths
through the memories rest on the memories' typical-only views and stated
power, and are estimates.
