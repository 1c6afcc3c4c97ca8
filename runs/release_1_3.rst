Release 1.3
===========

Release 1.3 is commit d89c9b1, built once from a clean checkout with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (4,528 s, 75 minutes, on
eight threads): synthesis, layout and hand-off views of both levels, sign-off
of the engine and the top, each recording its figures in ``runs/signoff.csv``,
the project's own checks on both levels, and the IR and hold summaries of
``make handoff-results``. Every release 1.3 figure in the README's table comes
from this run. The commits after it change tests, documents and records only.

Sources
-------

``rtl/`` equals the copy that release 1.2's patch produced. The patched copy
was made by ``make eco-sources`` in a checkout of de6fbb7 and compared with
``diff -r -q``: no file differs, 41 files. The testbench and its cases equal
release 1.2's patched testbench the same way (``diff -r -q tb``), and the
design file's bench has release 1.2's twelve runs.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - ``final.def`` MD5
   * - prs_engine (as released in 1.1 and 1.2)
     - a1c7c4a4a8933363dc58cd9115258234
   * - pilica_prs (release 1.3)
     - 675290ff61ca7097c0fa29dd08177b43

The top's layout equals the last development run's byte for byte. Its
abstract against release 1.2's, built from de6fbb7 on this machine
(``make compare-lef RELEASED_LEF=...``):

.. code-block:: text

   PASS  outline: 729.216 BY 121.5
   PASS  pin order: 483 pins in the released order
   PASS  pin shapes: every pin's direction, use, layers and rectangles as released

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS prs_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pilica_prs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a checkout outside the project's
own folder, and ``record`` only writes its figures in a recording run. The
top's five goals pass: cell area, power, setup, hold and the report time.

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
     - 718
   * - pilica_prs
     - 18,538
     - 3,067.6 um2
     - +30.8 ps
     - +8.2 ps
     - 164.3 mW
     - 1.31% VDD, 1.19% VSS
     - 1,195

The top's power includes the engines from the engine's run. Its wire is
390,240 um. Memory power and the paths through the memories rest on
typical-only views, so those figures are estimates.

The project's checks
--------------------

.. code-block:: text

   FLAT TIMING PASS: 6 sessions
   PASS  setup/func/slow: worst slack +10.7 ps at u_report.count[4]$_DFF_P_/D
   PASS  hold/func/fast: worst slack +6.1 ps at u_engine1/g_lane[1].u_lane.u_combine.u_imag_imag.product[31]$_DFF_P_/SI
   PASS  pilica_prs/VDD: worst drop 6.97 mV, 0.996% of 0.7 V, limit 1.900%
   PASS  pilica_prs/VSS: worst drop 6.14 mV, 0.877% of 0.7 V, limit 1.900%
   PASS  prs_engine/VSS: worst drop 3.22 mV, 0.460% of 0.7 V, limit 0.500%
   SCAN SHIFT PASS: 14 chains
   SCAN SHIFT PASS: 67 chains
   PASS  pilica_prs/hold_scan_links: 21 hold cells drive a scan input (21 alone, 0 with logic), at most 250
   PASS  pilica_prs/hold_functional: 1174 hold cells drive functional ends (517 D pin, 221 engine input, 174 logic input, 173 memory input, 54 port, 29 D pin and logic input, 6 logic input and memory input), at most 1223
   PASS  pilica_prs/hold_cells: 1195 hold cells at the top, at most 1470
   PASS  chain_balance: 431 to 448 flops over both levels, within 5% of the longest (22 flops)
   xcheck: 2 passed, 0 failed

Flat hold is worst inside the engines in every mode at FF (+6.1 ps), and
+8.6 ps at the top's own ends. The top's chains hold 431 to 446 flops.

Release bars
------------

After the clean run, ``signoff run signoff/LEVEL.toml --release -j 8`` ran in
the project's own folder on the same build (its layouts as listed above), the
engine first:

.. code-block:: text

   SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pilica_prs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the project's copies with the locked files, and the
record check found every main figure as ``runs/signoff.csv`` holds it (18
and 19 items). The top's five goals and its check of levels passed.

Continuous integration
----------------------

``.ci/run`` on a clean clone of c669e7a with an empty ``HOME``: 25 passed,
0 failed, in 936 s. The top's front check with its mutants takes most of it
(935 s, run beside the other groups), since the bench now has release 1.2's
twelve runs. An earlier run on d89c9b1 failed the top unit test and the
AXI4-Lite probe, which still took 0x040 as unmapped and lacked
``prs_complete``; both were brought to the RTL with COMPLETE in 02295c3.

What failed or was not checked
------------------------------

- Nothing failed in this run. The development runs and their faults are in
  the run record *Scan order along the tree*.
- Sign-off's DRC ran on a draw of the die's windows, as it always does, with
  the markers of the rules that stock blocks break too left unjudged.
