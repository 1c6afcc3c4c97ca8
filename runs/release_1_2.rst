Release 1.2
===========

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit a755d10 (79 min). It rebuilt both levels from the RTL and then the
ECO on the routed top.

Both release 1.1 layouts came out byte for byte as released: ``final.def``
of the engine (MD5 a1c7c4a4a8933363dc58cd9115258234) and of the top
(a969323821ec9daebb820991051b9b07). The ECO top's ``final.def``
(0e27659cad3a3b255321eb9e25d6b3cc) equals the one of the development build.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - prs_engine
     - SIGNOFF PASS, 27 checks
   * - pilica_prs (release 1.1)
     - SIGNOFF PASS, 28 checks
   * - pilica_prs_eco
     - SIGNOFF FAIL: 26 checks passed (frozen with 262 cells added, none moved
       or removed and 553 nets rerouted, slack with setup +7.3 ps and hold +7.7 ps, routing, drc, lvs, bench,
       coverage, mutants, ir and the rest); size, equiv and gatesim failed
       because the run had no ``build/pilica_prs_eco/1_synth.v``

The signoff target did not ask for the ECO's reference netlist, so the three
checks that read it could not run. The Makefile now asks for it. Those rows
stand in signoff/pending until a whole run passes them.

The project's checks on the engine and the ECO top all passed in that run:

- flat timing: setup +6.2 ps (func, SS) and hold +0.4 ps (shift and capture,
  FF), both at ``u_report.count[4]`` from ``m_rpt_tready``
- shift-mode IR drop: engine passes, ECO top 1.15% on VDD and 0.88% on VSS
- scan shift through all 67 chains of the ECO netlist and the engines
- targets and the four-state check
- hand-off results: the ECO top's functional IR drop 1.32% on VDD and 1.19%
  on VSS, with 2,514 listed hold cells
