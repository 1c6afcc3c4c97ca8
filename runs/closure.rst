Closure
=======

This pass took the top from the first sign-off's fail (027d5ea) to closed
timing in every mode, and gave the engine a new sign-off on the changed flow.
Its main figures come from the release run (run record *Release 1.0*); this
record gives the causes and fixes in the order they were found. The flow's
timing was first brought into line with sign-off's (run record *Flow timing
against sign-off*), and the top's supply grid was redesigned beside it (run
record *Top supply grid*).

Padding that no check asked for
-------------------------------

With the flow's timing agreeing with sign-off's, the top's hold cells still
came to 9,675. Two behaviours of the layout tool's repairs made most of
them and of the other buffers:

- Hold repair keeps time in hand at ends that already meet the margin. In
  the capture-mode stage it found one end under the margin and inserted
  3,467 cells. Told to pad only the ends that miss, it inserted one.
- Slew repair on global routes also buffers against crosstalk, which no
  limit of the specification asks for and sign-off does not time: 6,533 of
  the 6,555 buffers it added to the top.

Both are turned off in the tools' repair hook (``tools/hooks/repair.tcl``).
The top went from 37,217 cells with 16,039 hold cells to about 19,600 with
about 1,700, and the engine from 2,162 hold cells to 732.

Clock structure
---------------

The tree builder balanced each engine's clock pin by the latest register in
the engine's view (279 ps at SS) rather than by its mean (241 ps), and padded
the top's registers to about 590 ps at SS to meet it. The engines' pins now
come off the tree and get repeated wires of their own, delayed so that the
engines' registers meet the top's mean, and the four shift phases get the
same (floorplan document, *Clock trees*). The balance stage sets both kinds of
wire again on extracted wires, since the placement's estimates left engine 0
about 23 ps early and engine 3 about 29 ps late at SS. The top's mean at SS
fell to about 500 ps, and its port registers lie within 15 ps of it, against
sign-off's 44.4 ps.

``scripts/clock_tree.py`` measures each clock's insertion delay and skew per
mode and corner for the engine alone and for the top flat with its engines,
where sign-off counts only one level's registers.

Test-mode ports
---------------

No top register shifts on phases 1 to 3, so the top can time an engine's
scan inputs only from the phase's edge, while the engine's registers take
that edge its insertion delay later: hold missed by 74.3 ps at FF. The
engine's scan inputs now count from the edge at its own pin, so the engine's
own hold repair takes up its insertion delay on them (285 cells), and the
top's paths need nothing. ``s_axil_rdata`` missed output hold by 89.3 ps in
shift and capture mode because the configuration tree ran 200 ps ahead of
the core tree, which sets the first phase's mean; with the delay chain set
on extracted wires the two trees' means lie within a few ps.

Slew
----

``shift_clk_p3`` ran 600 um from its port buffer with no repeater (330 ps
against 320 ps at engine 3); the phases' wires now have a repeater every
100 um. Sign-off also limits the slew of nets that case analysis holds still,
which the timer leaves unchecked: ``test_mode`` reached the engines and the
top's clock multiplexers' select at up to 460 ps. Slew repair now frees the
test controls from their case analysis while it runs.

Flat timing
-----------

The functional multicycles and the two-period bound on the engines' reset
pins named those pins as ends, which flat timing does not have, so flat
setup missed by 367.5 ps at an engine's scan input and then by 178.8 ps at
engine 3's reset synchronizer. The exceptions now name only the top's ports,
or the engines' pins as points passed, and hold alike in both.

After release 1.0
-----------------

The two items that release 1.0 left open are closed in release 1.1. The top's
IR drop lay at the engines' supply pins, which the IR analysis feeds at each
engine's centre line, up to 4.6 um from the nearest M7 strap of the net; the
engines now have M7 straps of their own either side of that line (run record
*Top supply grid*). Flat timing missed hold at the engines' inputs, because
the engine's timing views carried no derates in their checks, and at the
top's input ports, because flat timing counts the ports' budgets from a mean
over the engines' registers too (run record *Flat timing across the
hierarchy*).
