COMPLETE ECO
============

Release 1.2 adds the COMPLETE interrupt to the routed release 1.1 top as a
functional ECO. The RTL change (``eco/rtl.patch``) is synthesized as the
reference netlist (13,188 cells). The netlist patch is the module
``eco/pilica_prs_patch.sv``, written on the release 1.1 registers' pins: each
changed register's new next state is its old one, corrected only where
release 1.2 differs. Synthesis maps it alone (221 cells), and the ECO stage
(``flow/eco_edit.py``, ``flow/eco_close.tcl``) splices it into
``build/pilica_prs/final.def``. The figures below are of the final ECO layout
(``final.def`` MD5 0e27659cad3a3b255321eb9e25d6b3cc), built by commit a755d10
and by every later commit to this record, and judged by the whole
``signoff run signoff/pilica_prs_eco.toml`` of the clean run of release 1.2
(run record *Release 1.2*). The section "How the splice was found" gives
figures of earlier layouts, each named there.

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
     - 21 (20 in functional mode, 1 in shift mode)
   * - cells added (sign-off's frozen check)
     - 262
   * - cells removed, resized, moved
     - 0, 0, 0
   * - D pins rewired
     - 74 (56 released registers, 18 new)
   * - taps on released nets
     - 215
   * - nets rerouted (frozen check)
     - 553
   * - fill and decoupling cells taken out
     - 286 in the splice and 659 beside the repair's cells (593 in
       functional mode, 66 in shift mode), put back by the fill in the touched
       rows

Every goal of the configuration holds: at most 450 cells added and removed, no
cell moved, at most 800 nets rerouted. The goals came from the estimate before
the first ECO run, which counted fill cells among those added and removed. The
frozen check counts no fill, so its ``placement`` item needs no exception, and
the figures came out well under the estimate.

.. image:: eco_complete_cells.png
   :alt: added cells in red over the released cells of the west zone

The added cells (red) lie in the west zone between the register units and
the profile memory. The splice placed its 239 cells within 6.5 um of the
point that balances what each joins; the 21 repair cells took free sites
beside the ends that they mend.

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

The new registers hang on two leaf buffers of their own, each beside the
buffer of an existing leaf and on the same parent net: the leaves of
``u_csr.irq_status[6]`` (2 flops) and ``u_csr_core.cause_held[6]`` (16
flops). ``make eco-arrivals`` runs the project's clock tree measurement
(``scripts/clock_tree.py``) on the release 1.1 top and on the ECO top, with
each layout's own parasitics, and ``scripts/compare_arrivals.py`` compares
the arrival of every released register and memory, midway between its early
and late arrival:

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
     - 1,629
     - 0.31
     - 2.38
   * - func
     - TT
     - 29,875
     - 1,387
     - 0.23
     - 1.85
   * - func
     - FF
     - 29,875
     - 497
     - 0.19
     - 1.61
   * - shift and capture
     - SS
     - 29,875
     - 7,817
     - 0.57
     - 2.25
   * - shift and capture
     - TT
     - 29,875
     - 7,490
     - 0.48
     - 1.78
   * - shift and capture
     - FF
     - 29,875
     - 6,646
     - 0.41
     - 1.55

The largest shift is at ``u_report.m_rpt_tvalid``, whose leaf buffer
(``clkbuf_leaf_44__03271_``, with ``u_report.count``) shares its parent net
``clknet_11_1__f__03271_`` with the core leaf buffer that the ECO added: that
net now drives 12 leaf buffers in place of 11, and the 217 registers of its
other leaves arrive 1.9 to 2.4 ps later at SS and 1.1 to 1.6 ps later at FF. The sources of the smaller shifts elsewhere, most of them
under 1 ps, were not traced sink by sink. In the layouts before commit b1d9861, whose
new leaf buffers stood at the centre of the flops that they drive, the
largest shift was 3.70 ps (func, SS, layout of commit 58d0bae), the core
leaf's sibling leaves had moved later by up to that much, and flat timing's
hold at ``u_report.count[4]`` read -1.0 ps. Standing beside the existing buffers, they add a pin and next to no
wire to the parent net.

Timing before and after
-----------------------

Worst slack in ps from sign-off, release 1.1 against the ECO top, both from
the clean run of release 1.2:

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
     - 7.3
     - 17.4
     - 17.4
   * - func
     - TT
     - 146.0
     - 146.4
     - 10.7
     - 10.7
   * - func
     - FF
     - 210.1
     - 210.8
     - 8.2
     - 7.7
   * - shift, capture
     - SS
     - 466.0
     - 465.8
     - 13.0
     - 16.8
   * - shift, capture
     - TT
     - 638.6
     - 638.4
     - 10.7
     - 10.7
   * - shift, capture
     - FF
     - 733.3
     - 733.1
     - 8.2
     - 7.7

Setup at SS is set by the ECO's path from ``u_csr.op_address[11]`` into
``u_csr_core.resp_data[7]``, the read data of the new register. Hold at FF is
set in every mode by a released scan link, from ``u_report.g_entry[12].word[62]``
into ``u_report.g_entry[14].word[10]``: the capture register's clock arrives
0.8 ps later at FF than in release 1.1 and the launch register's 0.4 ps later
(section "Clock arrival at released sinks"). That end is 0.3 ps under the 8 ps margin that
the flow keeps, and 7.7 ps over sign-off's bar. Shift-mode hold at SS is set by a new scan link, into
``u_csr.irq_enable[7]``.

Frozen check
------------

``frozen`` passes 5 of 5 items: ports, pins, pin order and outline as in
release 1.1, and no start cell moved or removed; its figures are 262 cells
added, 0 removed, 0 resized, 0 moved and 553 nets rerouted, against the goals
of at most 450, 450, 0 and 800. ``equiv`` proves the ECO netlist equal to the
patched RTL's synthesis (6 of 6 items, scan held off). The verdict of each
configuration is in the run record *Release 1.2*.
