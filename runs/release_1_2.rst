Release 1.2
===========

Release 1.2 is commit 77606f4, built once from a clean checkout with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (95 minutes on eight
threads): synthesis, layout and hand-off views of both levels, the ECO on the
routed release 1.1 top, sign-off of the engine, the release 1.1 top and the
ECO top, each recording its figures in ``runs/signoff.csv``, the project's own
checks on the engine and the ECO top, and the IR and hold summaries of
``make handoff-results``. Every release 1.2 figure in the README's table comes
from this run.

Layouts
-------

Both release 1.1 layouts came out byte for byte as released, and the ECO top
as in the two clean runs before it (commits a755d10 and d71184f):

.. list-table::
   :header-rows: 1

   * - layout
     - ``final.def`` MD5
   * - prs_engine (release 1.1 and 1.2)
     - a1c7c4a4a8933363dc58cd9115258234
   * - pilica_prs (release 1.1)
     - a969323821ec9daebb820991051b9b07
   * - pilica_prs_eco (release 1.2)
     - 0e27659cad3a3b255321eb9e25d6b3cc

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS prs_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pilica_prs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pilica_prs_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check has nothing to compare in a checkout outside the project's
own folder, and ``record`` only writes its figures in a recording run. The
run rewrote ``runs/signoff.csv`` with the same figures as committed.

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
   * - pilica_prs (release 1.1)
     - 20,275
     - 3,207.3 um2
     - +13.5 ps
     - +8.2 ps
     - 164.8 mW
     - 1.32% (VDD), 1.19% (VSS)
     - 2,493 (5.97% of area)
   * - pilica_prs_eco (release 1.2)
     - 20,537
     - 3,234.2 um2
     - +7.3 ps
     - +7.7 ps
     - 164.8 mW
     - 1.32% (VDD), 1.19% (VSS)
     - 2,514 (5.98% of area)

The ECO top's sign-off also gives:

- frozen: ports, pins, pin order, outline and placement of release 1.1 kept
  (0 changes each)
- goals: 262 cells added (at most 450), 0 removed (at most 450), 0 moved (at
  most 0), 553 nets rerouted (at most 800), report time 10,887 cycles (at
  most 12,000)
- equiv: 109 of 109 outputs, 4,794 of 4,794 registers' next states, clocks
  and resets, and 1,471 of 1,471 macro inputs proved equal to the patched
  RTL's synthesis (13,188 cells), with scan held off
- gatesim: each of the 12 bench runs passes on the synthesized and the final
  netlist from three random starts and from all ones
- bench 12 runs, coverage 99.7% of lines and 99.4% of branches, mutants 29 of 30 and 19 of 20 in control

Checks outside sign-off
-----------------------

.. code-block:: text

   FLAT TIMING PASS: 6 sessions
   PASS  setup/func/slow: worst slack +6.2 ps at u_report.count[4]$_DFF_P_/D
   PASS  hold/func/fast: worst slack +6.1 ps at u_engine1/g_lane[1].u_lane.u_combine.u_imag_imag.product[31]$_DFF_P_/SI
   PASS  hold/shift/fast: worst slack +0.4 ps at u_report.count[4]$_DFF_P_/D
   PASS  prs_engine/VSS: worst drop 3.22 mV, 0.460% of 0.7 V, limit 0.500%
   PASS  pilica_prs/VDD: worst drop 8.02 mV, 1.146% of 0.7 V, limit 1.900%
   PASS  pilica_prs/VSS: worst drop 6.14 mV, 0.877% of 0.7 V, limit 1.900%
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   PASS  design/hold_buffers: hold buffers (5386) take 405.3 um2, 1.46% of 27741.6 um2 of cells, under 8%
   PASS  design/slvt: 13.6% of 178001 cells are SLVT (L 153721, SL 24280), at most 32%
   PASS  chain_phases: 67 chains, each on its own phase in shift mode
   xcheck: 2 passed, 0 failed

The IR drop and scan shift lines of the top are of the ECO top (its layout
and netlist, with the chains traced again in that netlist). The hand-off
results give the ECO top's functional drop as 1.32% on VDD and 1.19% on VSS.
The top-level bench with the ECO's tests took 50.8 s of simulation in this
run (48.9 s and 55.7 s in the two before), over the 40 s
that sign-off advises for its gate-level and mutant runs.

Release bars
------------

The recording run cannot carry ``--release``, so ``signoff run
signoff/pilica_prs_eco.toml --release`` ran afterwards in the project's own
folder, on layouts identical to the clean run's (the same ``final.def`` and
reference netlist) and with the figures it recorded:

.. code-block:: text

   SIGNOFF PASS pilica_prs_eco: 31 passed; not applicable: antenna, rebuilt, faults

There the lock check compared the limits with the locked copies, and
``record`` compared every figure with ``runs/signoff.csv``. The engine and the
release 1.1 top passed their release bars on these same layouts in release
1.1 (run record *Release 1.1*) and were not run with them again.

A first ``--release`` run in that folder failed drc and lvs on their
``gds/wires`` and ``gds/cells`` items, because the command was started there
directly and read a GDS streamed from an earlier ECO layout. ``make``
streamed it again from the final layout, and the run above followed.

What was not run
----------------

The DRC deck ran on the windows that sign-off samples, not on the whole die.
The IR drop, the power and the paths through the memories rest on the
memories' typical-only views and stated power, and are estimates.

The run before
--------------

The clean run of commit d71184f gave the same three layouts and the same
figures. Its ECO verdict was SIGNOFF FAIL only because signoff/pending still
held rows for size, equiv and gatesim, under which nothing failed; those rows
were removed for this run. The clean run of commit a755d10 before it could not
run those three checks, since its signoff target did not yet build the ECO's
reference netlist.
