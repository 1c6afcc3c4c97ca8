Design review
=============

The specification was reviewed against the requirements before design work
began, by reviewers who had no part in it. Each finding below was shown with
a concrete failing case. The table gives the fix now in the specification
and the testbench run or layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Occasion 100 is armed and eight lanes are loaded, but the next symbol 0
       carries 101. Lanes were freed only by an accepted report, so the
       loaded lanes stayed loaded and every later due peer was dropped until
       reset. A NEXT_OCCASION rewrite or a configuration reset while armed
       did the same.
     - serious
     - Every re-arm releases the lanes that are loaded but not started,
       without a write-back, and rescans.
     - Testbench run ``test=arming``: a skipped number, a rewrite and a
       configuration reset while armed, each followed by an occasion that
       must be processed.
   * - R2
     - Period-1 peers in occasions a slot apart: a lane was free once its
       report was accepted, so a peer could be reloaded from ``ctx_track``
       before its write-back was stored, losing that update. A software
       write in the gap got OKAY and was then overwritten.
     - serious
     - A lane is free only after its write-back is stored and its profile
       read out. A loaded or draining peer is not picked again, and software
       writes to its ``ctx_track`` get SLVERR.
     - Testbench run ``test=period1``: period-1 peers at the minimum
       spacing, tracking state against the model across occasions, and a
       write to a draining peer that must get SLVERR.
   * - R3
     - The assigner reads ``ctx_cfg[5]`` with a single error, software
       disables peer 5 two cycles later, and the correction written back
       after it re-enables the peer.
     - serious
     - A correction is dropped when a write to the same address is in
       flight. :doc:`interface` states the order under *Where requests
       meet*.
     - Testbench run ``test=ecc``: a single error injected into a word, then
       that word written during the correction window. The read-back must
       be the new word.
   * - R4
     - One ``test_scan_en`` drives flops on four phases 1.25 ns apart. With a
       2 ns input delay against one phase the next phase fails setup by
       0.9 ns.
     - serious
     - The test protocol changes ``test_scan_en`` only in tester cycles
       that pulse no phase, and drives it within 2,000 ps of the cycle's
       start. The shift and capture constraints bound its path from the
       top's pin to every register to 2,500 ps (1,200 ps inside the
       engine), so it settles before the next cycle's first edge. The 40%
       budget applies to scan data ports.
     - Sign-off timing in shift and capture at both levels, which times
       that bound, the flat timing check across the hierarchy, and the
       shift simulation of the final netlist, which follows the protocol.
   * - R5
     - The Gold sequence's initial value needs the slot and the symbol in
       the slot, but the stream carried only a 12-bit occasion count and a
       3-bit index, so an occasion in slot 7 starting at symbol 4 could not
       be descrambled.
     - serious
     - The user field is 24 bits: occasion 12, slot 5, first PRS symbol 4,
       symbol index 3. The lane's RE path is longer than its seed
       computation and jump.
     - Model-generated cases with varied slots and first symbols, compared
       with the model in ``test=workload`` and ``test=slots``.
   * - R6
     - With 4,000 scan flops of 0.36 um2 in a 28,000-cell engine, the other
       cells were left 0.091 um2 each, too little for multipliers. At a
       realistic 0.155 um2 the die came to 680 x 104 um, 6.6:1.
     - serious
     - The outline is solved with 0.155 um2 a cell, which gives engines of
       about 143 x 94 um, a die of about 650 x 108 um and strips of about
       14 um.
     - First synthesis and floorplan, with the outline derived again in
       :doc:`floorplan`. The floorplan check in CI holds 6:1, the engine
       utilization and the channels.
   * - R7
     - The ceilings of 56,000 cells an engine and 30,000 for the top let
       synthesis pass at 1.5 times those, far above the planned 127,000 cells.
     - serious
     - None in the limits, which are ceilings against synthesis settings.
       The outline is held by the utilization check and the die-area goal
       at RTL freeze, and the count against 127,000 is reported.
     - First synthesis count in ``runs/`` and the README, and the
       utilization check in CI.
   * - R8
     - Choosing the lane count only by nearness to 127,000 cells could pick
       three lanes, which take 16,600 cycles to the last report and 16
       macros.
     - minor
     - The lane count is chosen among values that keep the 12,000-cycle
       report time and the 12 macros, which leaves 2.
     - First synthesis record in ``runs/``.
   * - R9
     - ``ctx_track`` was never written before a peer's first occasion, and
       a random word decodes as a bad correction or a double error half the
       time.
     - minor
     - Both context files, the report table and the profile buffer are
       cleared to zero words after a core reset.
     - Gate-level runs from random and all-ones starts, and ``test=resets``,
       which reads every window after reset.
   * - R10
     - Positions 1 to 3 of word ``64c + 38`` (bins 612 to 623) hold whatever
       the lane's assembly register held, which adds false lines to the
       spectrum if the IFFT zeroes only unwritten words.
     - minor
     - The first IFFT stage reads every bin at or above 612 as zero, by
       index.
     - Directed model case with nonzero leftovers in those positions in
       ``test=slots``. The reports must equal the model's.
   * - R11
     - In capture mode the path from the top (p0) to engine 1 (p1) has
       1.25 ns in all, while the engine's own 40% budgets would allow
       2.85 ns inside it.
     - minor
     - The engine's capture-mode port budgets are set from the worst phase
       offset, and flat timing judges these paths.
     - Flat timing of both levels in every mode.
   * - R12
     - Two 20-bit CORDIC iterations a cycle need about 0.89 ns at SS in LVT
       against 0.82 ns available, and one iteration a cycle made the loop
       44 cycles.
     - minor
     - The loop runs one CORDIC iteration a cycle on a datapath shared by
       vectoring and rotation, which avoids the two-iteration path. It still
       fits because the last angle step is zero, so vectoring needs 14
       iterations, and rotation's first iteration folds into the quadrant
       step. The new phase is ready 39 cycles after a symbol's last RE
       reaches the derotator, 2 cycles inside the budget.
     - Placed timing of the lane at SS, and ``test=gap40`` with exactly
       40-cycle gaps between symbols.
   * - R13
     - Peer 5 has period 1, so it is loaded for the next occasion soon after
       its last one ends. Software gives entry 5 to another vehicle by
       rewriting ``ctx_cfg``, which was accepted, but the lane kept the old
       sequence ID, so the old vehicle's range was reported for the new one
       and its frequency offset written back as the new one's. A peer that
       was only disabled still reported.
     - serious
     - A ``ctx_cfg`` write to a loaded peer re-arms, which releases the lane,
       and is stored before the rescan. A write to a running peer, or one
       that a symbol 0 overtakes, gets SLVERR.
     - Top unit test ``cfgwrite``: a loaded peer rewritten and another
       disabled, a write to a running peer, and writes swept across the
       start of an occasion.
   * - R14
     - Software reads peer 5's report through the 32-bit port as two reads,
       and the next occasion's report for peer 5 is written between them, so
       the high half belongs to another report than the low half. A
       ``ctx_track`` read split by a write-back tears alike. Writes were
       already whole, since offset 0 is staged and offset 4 stores all 64
       bits.
     - minor
     - A read at offset 0 keeps the word's high half, and the next read at
       offset 4 of the same word returns it. :doc:`interface` gives the
       order under *Where requests meet*.
     - Top unit test ``halves``: report table and ``ctx_track`` read across
       a new report and a write-back, and lone high halves read afresh.
   * - R15
     - Windows returned SLVERR only during the core reset, while the clear
       after it takes one word a cycle. A ``ctx_cfg`` write to peer 60 as
       soon as the reset ended got OKAY at about cycle 15, and the clear
       zeroed it at cycle 60. A test that wrote peer 0 passed.
     - serious
     - Core registers and windows return SLVERR until the clear is complete
       (STATUS.ready), and the assigner waits for it too.
     - Top unit test ``clear``: writes from peer 63 down, from the first
       cycle after four core resets. Every write that got OKAY must read
       back and every refused one must read zero.
   * - R16
     - All eight lanes start on occasion 10 and the demodulator restarts
       after symbol 3, so the next beat is symbol 0 of occasion 11. The
       ingress counted a format error but nothing followed from it. The
       lanes took symbols 0 to 3 of occasion 11 as their symbols 4 to 7,
       combined two occasions, reported a false range and wrote back a false
       frequency offset, which spoiled the peers' later occasions.
     - serious
     - A running lane checks each symbol's index and occasion. A symbol out
       of order ends its occasion without a report, and the lane writes
       back the word it was loaded with and is free for the next occasion.
     - An engine unit test with a restart after symbol 3 and a skip to
       another occasion's symbol 4, the top unit test ``abort``, and the
       probe ``malformed`` with a lost ``s_re_tlast``.
   * - R17
     - One path at bin 100 at 10 dB SNR per combined RE leaks through the
       untapered 612-bin spectrum. With a threshold 10 dB over a noise floor
       taken from the noise alone, sidelobes about ten bins early cross it,
       and a search that takes the first crossing reports one of them. The
       search here takes the mean of all powers as its floor, so at ``T`` = 160 the
       first crossing is bin 98 or 99 and the window of eight reports 100.00.
       With ``T`` below 64 a sidelobe eight or more bins early crosses and
       the report is early (12.7 bins at ``T`` = 16).
     - minor
     - No change to the search. The specification gives 64 as the least
       ``T`` and derives it from the sidelobe levels and the window.
     - Path search unit test: one path at 100.0, 100.25, 100.5 and 100.75
       at 10 dB, ``T`` of 64 and 160. The model's report must lie within
       half a bin of the path and the search must match the model.
   * - R18
     - Peers 1 to 8 are loaded for occasion 10 and software rewrites
       NEXT_OCCASION to 20, for which only peer 1 is due. The top releases
       eight lanes and reloads one, but the engine port could only load, so
       seven lanes kept their peers and started on occasion 20's symbol 0.
       A release sent on the context path could also arrive after that
       symbol 0, which travels on the broadcast path.
     - serious
     - The context port carries a release beat, and a lane starts only on a
       symbol 0 of the occasion it was loaded for. The ingress holds the
       stream while a re-arm sends its releases, and the context path to
       each engine is no longer than the broadcast path, so a release
       reaches a lane before any beat accepted after it.
     - Top unit test ``rewrite``: six rewrites to an occasion with one due
       peer, each of which must start one lane and report one peer. The
       tests ``rearm`` and ``finish`` and the stand-in engine's checks of a
       release or a load beside a start cover it too. Testbench run
       ``start_race`` (release 1.5): a symbol 0 swept against a CTRL write,
       a NEXT_OCCASION write and a ``cfg_rst_n`` fall, with a lane loaded
       long before and in its lead hold, where the top and the lanes must
       agree at every offset. Release 1.4 failed it.

The COMPLETE interrupt
----------------------

The COMPLETE interrupt of release 1.2, an ECO on the routed release 1.1 top,
was reviewed in the same way against the requirements and the released
specification and interface. The testbench runs named ``complete_*`` run in
the ECO configuration, on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO hung the new registers on the nearest core leaf. Beside the
       report unit nearly every leaf is gated, and the leaf of
       ``m_rpt_tdata`` is gated off whenever the report buffer is empty, so COMPLETE_OCCASION, loaded in the cycle after the drain,
       saw no clock edge and read valid 0. IRQ_STATUS[7] and IRQ_ENABLE[7]
       on a core leaf ran at the core rate, and their clocks failed the
       equivalence check.
     - serious
     - Each new register takes the clock of its own domain as the patched
       RTL has it. The two configuration bits sit on the configuration tree
       beside bits 6:0, and the core registers on an ungated leaf or behind
       a clock gate whose enable is their own.
     - Testbench run ``test=complete_drain``, which reads COMPLETE_OCCASION
       after a drain with the report buffer empty, the equivalence check of
       the ECO netlist with the patched RTL, and the gate-level run of the
       ECO netlist.
   * - E2
     - About 27 new flops on one released leaf (BUFx12f) doubled its load
       and delayed it by about 7.6 ps at SS and 4.1 ps at FF. The 20
       released flops on that leaf lost as much hold on paths from other
       leaves, against a top margin of a few ps, at endpoints whose nets the
       ECO did not touch and was not allowed to repair.
     - serious
     - The new flops get leaf buffers of their own on an existing parent
       net. Clock arrival at every released sink is compared before and
       after the ECO, and repair reaches every endpoint whose clock or data
       arrival moved.
     - The clock tree measurement before and after the ECO (run record
       *COMPLETE ECO*), and ECO sign-off hold at FF in every mode.
   * - E3
     - The ECO's sign-off configuration included the top's limits, but the
       lock check asks each configuration to include the locked limits of
       its own name. The lock check would have failed on every landing, so
       the ECO could never pass.
     - serious
     - ``signoff/pilica_prs_eco.limits.toml`` is locked as a copy of the
       top's limits with nothing eased. The ECO's own targets stay goals in
       its configuration.
     - ``signoff run --only lock`` of the ECO configuration in CI.
   * - E4
     - Occasion 101 starts in the cycle in which occasion 100 drains. If the
       drain's clear of the started flag won, 101 never got a COMPLETE, and
       if the register took the starting number, it showed 101 as done.
       IRQ_STATUS, set at a configuration edge, also could not be set in
       the cycle after the drain, as first written.
     - minor
     - An occasion that starts in the drain cycle belongs to the next drain.
       COMPLETE_OCCASION loads in the core cycle after the drain, together
       with the core's cause, and IRQ_STATUS[7] is set at the next
       configuration edge.
     - Testbench run ``test=complete_start_edge``, with a symbol 0 accepted
       in the drain cycle and one cycle either side of it.
   * - E5
     - Engine 3's lane finishes last with the selected profile. The lane is
       free about five cycles after its last profile beat leaves the engine,
       but the beat still crosses four return taps and reaches the profile
       buffer about ten cycles later, so COMPLETE came before PROFILE.
     - minor
     - The drain also waits for the profile writer to be idle.
     - Testbench run ``test=complete_profile``, in which engine 3's lane
       finishes last with the selected profile and PROFILE must come no
       later than COMPLETE.
   * - E6
     - The handler reads COMPLETE_OCCASION (100), occasion 101 drains onto
       the bit that is still set, and the handler's clear then wipes 101's
       COMPLETE.
     - minor
     - :doc:`interface` tells software to clear IRQ_STATUS[7] first and then
       read COMPLETE_OCCASION.
     - Testbench run ``test=complete_clear_read``, with a drain between the
       clear and the read.
   * - E7
     - The frozen check's placement item counts every cell of the release
       1.1 database that is gone, and the ECO must take fill and decoupling
       cells out of rows that release 1.1 filled completely.
     - minor
     - The fill taken out and the cells replaced are listed as exceptions,
       each with its reason, or the item is left out and no moved cell is a
       goal.
     - The frozen check of the ECO sign-off.
   * - E8
     - With the project's own checks run only on the ECO top, a clean
       ``make signoff`` never ran the engine's shift-mode IR check, so the
       hand-off results failed on a missing input. The top's results would
       have come from the release 1.1 sign-off, and the chain definitions
       kept the old lengths, order and polarity, while each inserted ASAP7
       scan flop inverts.
     - minor
     - The checks run on the engine and on the ECO top, the top's results
       come from the ECO's own sign-off and checks, and the chain
       definitions are written again from the ECO database.
     - One clean ``make signoff`` with the ECO, and the scan shift
       simulation through every chain of the ECO netlist.

The review also worked through the room in the top's chains (11 x 450 less
4,776 leaves 174 places for about 30 flops), engine reports that cannot pass
the drain, a normal occasion, each reset alone in mid-traffic with an access
in the first cycle after it, ``m_rpt_tready`` held low, a re-arm after a
start and an occasion with only dropped peers, and found them sound. Besides
the runs above, ``test=complete_resets`` applies each reset alone in
mid-occasion with an access to 0x040 and to IRQ_ENABLE in the first cycle
after it, and ``test=complete_overlap``, ``test=complete_backpressure`` and
``test=complete_rearm`` cover overlapping occasions, ``m_rpt_tready`` held
low and a re-arm after a start.

Release 1.3: the top laid out again
-----------------------------------

The plan's section on release 1.3, a new layout of the top from the RTL with
the COMPLETE change folded in and its chains ordered along the shift clock
tree, was read against the release 1.2 records and counted from the release
1.2 top's final DEF, hold cell list and chain file. No flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The targets took the 2,105 cells of the shift-mode repair to sit on
       scan links. Of release 1.2's 2,514 listed hold cells at the top only
       1,291 (89.9 um2) drive a scan input, and 1,223 drive functional ends;
       the shift repair's worst end (-93.9 ps) is a context memory's address
       pin. A perfect chain order leaves about 1,223 cells, and a count by
       pass can be met by moving cells from one pass to the next.
     - serious
     - Targets on the cells of scan links (at most 250) and of functional
       ends (at most 1,223, each group of 50 or more traced to its cause),
       with at most 1,470 in all and 3,175 um2, counted over every pass.
       The project's count takes every hold cell of the layout, also those
       that the setup repair adds by itself outside the list.
     - The project's targets check (``hold_scan_links``,
       ``hold_functional``, ``hold_cells``, seen to fail on
       ``tests/cases/targets/scan_link_holds*``) and the tables by class,
       pass and cause in the run record *Scan order along the tree*.
   * - H2
     - A lockup latch on a chain fails sign-off's structure check unless
       listed, and the project's chain tracer and phase check stop at a cell
       with a clock input, so the chain definitions, the scan shift
       simulation and the targets check would all fail.
     - serious
     - No lockup latch. A link that still misses takes ordinary hold cells.
     - Sign-off's structure check and the scan shift simulation through
       every chain of the final netlist.
   * - H3
     - Ordering by nominal arrival on estimated wires ignores the derated,
       unshared part of the two clock paths: a link keeps about 13 ps at FF,
       and 130 ps of unshared path costs about that much, while estimated
       wires left engine 0 23 ps early and engine 3 29 ps late against
       extracted ones.
     - serious
     - Leaves are visited depth-first along the tree, each step between
       leaves is judged by its hold slack at FF with derates and common-path
       credit, and the order is set after the balance stage on extracted
       wires, before the hold repair.
     - The scan order stage's report, and the links by kind before and after
       in the run record *Scan order along the tree*.
   * - H4
     - Chains that each keep to one region cannot be balanced: the zone, the
       south strip and the north strip hold 2,440, 1,409 and 945 flops, and
       no whole number of chains of 426 to 450 divides any of them.
     - serious
     - Five, three and two chains of about 436 flops in the zone and the
       south and north strips, and an eleventh from the remainders at the
       zone's east edge and the strips' west ends.
     - The targets check of chain lengths and balance, and sign-off's slew
       check.
   * - H5
     - Goals of +8.0 ps sign-off hold and +1.5 ps flat hold had no flow step
       behind them: the flow leaves setup-limited port ends under its 8 ps
       margin, and the flat pair is set by one path from ``m_rpt_tready`` to
       the report counter, where a delay costs about twice as much setup at
       SS as it gains hold at FF.
     - serious
     - Sign-off goals at release 1.2's figures (+7.3 ps setup, +7.7 ps
       hold) and flat goals at the worse of the two releases (+5.5 ps setup,
       +0.4 ps hold).
     - Sign-off's goals on the top, and the flat timing check.

The review also noted that each chain's latest leaf now meets its scan input
port and its earliest one its scan output, which the ports' 2 ns budgets
cover; that scan input loads added after the tree move the arrivals that the
order was built from, so the order is checked again on the routed layout;
and that release 1.2's abstract is built from its commit for the comparison
of pins and outline, and not committed.

Release 1.4: hold at its causes
-------------------------------

The plan's section on release 1.4, a new implementation of both levels from
the same RTL with the hold budget at the engine's boundary, the engine's
chains along its tree and the top's trees balanced at their crossings, was
read against the release 1.3 constraints, floorplan, flow and records, and
counted from a clean rebuild of release 1.3 (the engine's timing at FF, both
levels' timing views, the top's final netlist, DEF, hold cell list and
balance logs). No flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The engine's input registers need a minimum input delay of about
       30 ps to go without hold cells, and a tap launches through QN and an
       inverter in 31 to 36 ps at FF with the early derate, so the window the
       plan's formula allows is a few ps, not the 70 ps of the floorplan's
       skew table; engine 2's taps launched 65 to 75 ps before its mean at FF
       and the top still took 169 cells.
     - serious
     - The broadcast and context taps are clocked no earlier than the
       engine's mean plus a window at FF, on the taps' early and the
       engine's late arrival, and the engine's data inputs take the minimum
       input delay that the window and the taps' measured clock to port give.
       The skew table is corrected.
     - Flat timing of the paths into and out of the engines in every mode at
       SS and FF; the engine's data input cells in the census and the
       targets check.
   * - K2
     - One delay chain per engine wire cannot meet the top at both corners:
       engine 0 sat +25.1 ps at SS and -17.1 ps at FF against the flat mean,
       and engine 3's wire arrived 22 ps late at SS with no delay cell to
       remove.
     - serious
     - The engines' clock wires run on a wide rule, which takes most of the
       resistance whose delay does not scale between corners, and each wire
       is set on extracted wires at both corners with whole delay cells at
       its start and fine cells at the engine's pin; the taps sit over their
       own engines on leaves of their own with their own delay cells.
     - The balance stage's report per engine, mode and corner; the clock
       tree measurement; flat timing; sign-off's port register check.
   * - K3
     - ``ret_ready`` comes from the return tap's register and ``lane_free``
       goes straight to ``u_assigner.lane_free_seen``, so a raised minimum
       delay on either has nothing behind it.
     - serious
     - Both keep a minimum of 0, and the engine's outputs keep a minimum
       output delay of 0, since no late bound is stated on the return taps.
     - Flat timing at ``return_allowed`` and ``lane_free_seen`` in every
       session.
   * - K4
     - The engine was counted by master and the top by its list, so about
       186 cells of progress at the top would have come from the definition.
     - moderate
     - One count at both levels: every cell named ``hold*``, whatever its
       master now, and every other cell of a hold cell master, read from the
       layout at each stage's end; release 1.3 restated on it.
     - The census of both levels and the targets check, which fails on a
       wrong case in ``tests/cases/targets``.
   * - K5
     - The ``u_csr.w_data`` flops are fed from ``s_axil_wdata``, not from
       ungated registers, so aligning them with the reference register
       leaves their hold at -3 to 0 ps against the 8 ps margin.
     - moderate
     - Tried on the development layout: the gate's branch moved to the
       configuration tree's root net brought its registers 15 ps earlier
       against the 43 ps they need, the registers they drive limit the lead,
       and the top's hold cells rose, so the gate stays on its own leaf and
       its hold cells are listed.
     - The census by cause and sign-off's port register check.

The review also noted that the engine's mean insertion delays at FF are to
be written beside the SS ones, that the engine's port budgets in its sign-off
configuration are split to match the new minimums, and that in shift and
capture the window binds engine 0 alone.
