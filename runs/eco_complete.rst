COMPLETE ECO
============

Release 1.2 adds the COMPLETE interrupt to the routed release 1.1 top as a
functional ECO. The RTL change (``eco/rtl.patch``) is synthesized as the
reference netlist (13,188 cells). The netlist patch is the module
``eco/pilica_prs_patch.sv``, written on the release 1.1 registers' pins: each
changed register's new next state is its old one, corrected only where
release 1.2 differs. Synthesis maps it alone (221 cells), and the ECO stage
(``flow/eco_edit.py``, ``flow/eco_close.tcl``) splices it into
``build/pilica_prs/final.def``. The figures below come from the ECO layout of
commit 58d0bae, judged by ``signoff run signoff/pilica_prs_eco.toml`` (a whole
run on the layout before the last hold change, then frozen, equiv, slack,
electrical, clocks and routing on the final one).

Netlist difference
------------------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - patch cells
     - 221
   * - new registers, scan flops SDFHx1
     - 18 (COMPLETE_OCCASION 12, valid, the drain flag, cause bit 7 held and
       previous, IRQ_STATUS[7], IRQ_ENABLE[7])
   * - clock leaf buffers
     - 2
   * - hold and repair cells of the ECO's repair
     - 18
   * - cells added (sign-off's frozen check)
     - 259
   * - cells removed, resized, moved
     - 0, 0, 0
   * - D pins rewired
     - 74 (56 released registers, 18 new)
   * - taps on released nets
     - 215
   * - nets rerouted (frozen check)
     - 555
   * - fill and decoupling cells taken out
     - 286 in the splice, about 480 more beside the repair's endpoints, put
       back by the fill in the touched rows

Every goal of the configuration holds: at most 450 cells added and removed, no
cell moved, at most 800 nets rerouted. The goals came from the estimate before
the first ECO run, which counted fill cells among those added and removed. The
frozen check counts no fill, so its ``placement`` item needs no exception, and
the figures came out well under the estimate.

.. image:: eco_complete_cells.png
   :alt: added cells in red over the released cells of the west zone

The added cells (red) lie in the west zone between the register units and
the profile memory, within 6.5 um of the point that balances what each joins.

How the splice was found
------------------------

The first splice put each correction at the register's D pin. The functional
closing then read setup -8.0 ps at ``u_csr_core.resp_data[7]``, whose old
path already ends in five hold buffers, and the new path from
``u_csr.op_write`` missed hold by 62 ps at FF. The correction now enters ahead
of the hold cells on the D pin, so that they delay the new path as they did
the old one, and the patch maps its old next states through its fastest cells.
Sign-off's setup went from +1.2 ps to +8.6 ps at that end.

The new registers first went two to a chain in every chain. Most chains lie
far east of the west zone, so the links ran to the engines' taps and broke the
slew limit (722 ps at ``u_csr_core.cause_held[7]/SI``). They now go into the
nearest pair of neighbouring flops with at most 10 new flops in one chain. The
chains hold 434 to 443 flops (chain 2 and chain 3 gained 9 each), within 450
and within 5% of the engines' 448.

The repair may reach only the new nets and the released endpoints that a
mode finds short of hold. A first try that opened every touched net let the
slew repair rebuffer the scan enable trees, whose buffers were legalized far
away with every released cell held: setup fell to -79.6 ps. A first hold
repair looked only at FF, and sign-off read +0.8 ps in shift mode at SS on a
new scan link. It now looks at both corners.

Clock arrival at released sinks
-------------------------------

The new registers hang on two leaf buffers of their own, on the parent nets of
the leaves of ``u_csr.irq_status[6]`` (2 flops) and
``u_csr_core.cause_held[6]`` (16 flops). The project's clock tree measurement
(``scripts/clock_tree.py``) ran on the release 1.1 top and on the ECO top, and
``scripts/compare_arrivals.py`` compared every register's and memory's
arrival:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - released sinks
     - moved by 1 ps or more
     - mean shift, ps
     - largest shift, ps
   * - func
     - SS
     - 29,875
     - 1,518
     - 0.28
     - 3.70
   * - func
     - FF
     - 29,875
     - 200
     - 0.17
     - 2.87
   * - shift and capture
     - SS
     - 29,875
     - 7,783
     - 0.51
     - 3.59
   * - shift and capture
     - FF
     - 29,875
     - 6,472
     - 0.37
     - 2.82

The largest shift is at ``u_report.m_rpt_tvalid``, whose leaf lies beside
clock nets that the router moved. The measurement was run on the layout before
the last hold change, which added one hold cell and touched no clock net.

Timing before and after
-----------------------

Worst slack in ps from sign-off, release 1.1 (its release run) against the
ECO top:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - SS
     - 13.5
     - 8.6
     - 17.4
     - 17.4
   * - func
     - TT
     - 146.0
     - 146.8
     - 10.7
     - 10.7
   * - func
     - FF
     - 210.1
     - 212.1
     - 8.2
     - 5.5
   * - shift, capture
     - SS
     - 466.0
     - 465.8
     - 13.0
     - 17.4
   * - shift, capture
     - TT
     - 638.6
     - 638.4
     - 10.7
     - 10.7
   * - shift, capture
     - FF
     - 733.3
     - 733.0
     - 8.2
     - 5.5

Setup at SS is set by the ECO's path into ``u_csr_core.resp_data[7]``. Hold
at FF is set by a new scan link, from ``u_csr_core.capture_data[0]`` into
``u_complete.complete_occasion[3]``, 2.5 ps under the 8 ps margin that the
flow keeps, because the flow's own timing of it read 4.1 ps at FF in shift
mode and its repair found no room (``RSZ-9913``) before fill was freed there.

Frozen check
------------

``frozen`` passes 5 of 5 items: ports, pins, pin order and outline as in
release 1.1, and no start cell moved or removed. ``equiv`` proves the ECO
netlist equal to the patched RTL's synthesis (6 of 6 items, scan held off),
and the whole sign-off run passed 30 checks, the record among them failing
only for the missing row of the new configuration.

Not checked here
----------------

The ECO's routing was judged by sign-off's routing, DRC and LVS checks in the
whole run, not after the last hold change, which the final run of release 1.2
covers.
