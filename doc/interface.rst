Pilica-PRS interface
====================

``pilica_prs`` takes the demodulator's REs on a 128-bit AXI4-Stream,
returns reports on a 64-bit AXI4-Stream and in a report table, and is
configured and read over AXI4-Lite. Its four engines are hardened copies of
``prs_engine``, whose ports are given here as well. How the block computes
its results is described in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, half of ``clk``, edge-aligned
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``shift_clk_p0`` .. ``shift_clk_p3``
     - in
     - 1
     -
     - scan shift clock phases, test only
   * - ``test_mode``, ``test_scan_en``
     - in
     - 1
     - static
     - test mode, scan enable
   * - ``scan_in_top``, ``scan_out_top``
     - in, out
     - ``TOP_SCAN_CHAINS``
     - p0
     - top scan chains
   * - ``scan_in_e0`` .. ``scan_in_e3``, ``scan_out_e0`` .. ``scan_out_e3``
     - in, out
     - ``ENGINE_SCAN_CHAINS``
     - p0 .. p3
     - engine scan chains
   * - ``s_re_tvalid``, ``s_re_tready``
     - in, out
     - 1
     - clk
     - RE stream handshake
   * - ``s_re_tdata``
     - in
     - 128
     - clk
     - four REs
   * - ``s_re_tlast``
     - in
     - 1
     - clk
     - last beat of a symbol
   * - ``s_re_tuser``
     - in
     - 24
     - clk
     - symbol fields
   * - ``m_rpt_tvalid``, ``m_rpt_tready``
     - out, in
     - 1
     - clk
     - report stream handshake
   * - ``m_rpt_tdata``
     - out
     - 64
     - clk
     - one report
   * - ``m_rpt_tlast``
     - out
     - 1
     - clk
     - high on every beat
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[15:0]``
     - in, out, in
     -
     - cfg_clk
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - cfg_clk
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - cfg_clk
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[15:0]``
     - in, out, in
     -
     - cfg_clk
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - cfg_clk
     - read data
   * - ``irq``
     - out
     - 1
     - cfg_clk
     - interrupt, active high, level

RE stream
---------

Each beat holds four REs. RE ``m`` (0 to 3) is ``s_re_tdata[32m + 31:32m]``
with I in the lower 16 bits and Q in the upper 16, both signed. A symbol is
153 beats, and ``s_re_tlast`` marks its last beat. The user field is the same on
every beat of a symbol.

.. list-table:: ``s_re_tuser``
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - occasion number
   * - 16:12
     - slot in the frame
   * - 20:17
     - first PRS symbol in the slot
   * - 23:21
     - symbol index in the occasion (0 to 7)

The ingress counts a format error (FORMAT_COUNT, interrupt cause FORMAT)
when a symbol is not 153 beats long, when ``s_re_tlast`` falls elsewhere, or
when a symbol's index is not the previous one plus one (after 7, or after a
symbol 0 that was not processed, any index 0 is accepted). A symbol 0 is
processed when it starts an occasion. FORMAT_COUNT
adds one for each symbol of the wrong length (a short symbol at its
``s_re_tlast``, a long one at its 153rd beat, whose late ``s_re_tlast`` adds
nothing) and one for each symbol with a wrong index. The first symbol after
a core reset is not checked for its index. Beats are still forwarded, and
a lane always ends a symbol at ``s_re_tlast``. A running lane checks the
first beat of every symbol it takes after its symbol 0, whose symbol index
must be the next one and whose occasion number must be its own. A symbol
that fails the check (for example a symbol 0 when the demodulator restarts,
or the symbol after one that lost its ``s_re_tlast``) ends the lane's
occasion. The lane sends no report for it, writes back the ``ctx_track``
word it was loaded with, and is free again. Its peer is then neither
reported nor changed for that occasion, and FORMAT_COUNT shows the error
when it breaks the index order. For an occasion with a symbol of the wrong
length, but every index in order, what a lane reports, writes back to
``ctx_track`` and writes to the profile is not specified.

``s_re_tready`` is high except during a core reset and the memory clear
after it, for 3 cycles at every re-arm, while it releases loaded lanes, and for
up to 16 cycles when a symbol 0 carrying the armed number arrives less than
16 cycles after a lane was loaded, because a lane needs that long to prepare
the cosine and sine of its loaded phase. The symbol's first beat is taken
before the stream stops, so it is the second beat that waits. A load whose
tracking beat had not yet left when that symbol 0 was taken is given up,
and its peer is reported as dropped.

``s_re_tready`` is also held low after the first beat of a symbol 0 of the
armed number while three runs of consecutive occasion numbers are queued
behind the occasion whose reports are being made, until the first run has
been taken for its scans (specification, *Occasion arming*). This can last as
long as ``m_rpt_tready`` holds reports back.

Report stream and report word
-----------------------------

Every report is one beat of ``m_rpt_tdata`` with ``m_rpt_tlast`` high. The
same word is written into the report table at the peer's index. Reports of
one occasion leave in the order in which they were produced. The reports
of dropped and skipped peers leave first, when the occasion starts. When
``m_rpt_tready`` is low, reports queue in a 16-entry buffer (17 with the
output register) and then hold the engines' return path, so no report is
lost.

.. list-table:: Report word
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - peer
   * - 17:6
     - occasion number
   * - 35:18
     - delay in 1/256 of a bin, mod 2^18 (status 0)
   * - 51:36
     - peak power, ``min(p >> 11, 65535)`` (status 0)
   * - 61:52
     - noise floor, ``min(noise >> 5, 1023)`` (status 0 and 1)
   * - 63:62
     - status, 0 found, 1 no path above the threshold, 2 dropped (no free lane) or 3 context error (double error)

Fields that a status doesn't give are zero. Every report, dropped and
context-error ones included, is written to the report table and counted in
REPORT_COUNT.

Context words
-------------

.. list-table:: ``ctx_cfg`` data bits
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 4:1
     - period exponent ``p``, for a period of ``2^p`` occasions (``p`` above 12 is taken as 12)
   * - 16:5
     - offset, due when ``occasion mod 2^p = offset``
   * - 18:17
     - comb offset
   * - 30:19
     - sequence ID ``n_ID``
   * - 38:31
     - threshold factor ``T``, in 1/16 of the mean power, at least 64
   * - 39
     - profile select
   * - 56:40
     - reserved, stored as written

.. list-table:: ``ctx_track`` data bits
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - loop integrator, whose bits 23:8 are the frequency offset in 2^-16 turn per symbol
   * - 39:24
     - phase for the next symbol, in 2^-16 turn
   * - 51:40
     - last occasion that this peer completed
   * - 56:52
     - reserved, zero when a lane writes the word

Registers
---------

Registers are 32 bits wide at byte addresses, and address bits 1:0 are ignored.
The configuration registers live in the cfg_clk domain and the core
registers in the core domain. ``wstrb`` selects the bytes written in every
register; a window write with ``wstrb`` other than ``4'b1111`` gets SLVERR
and writes nothing. Writes to read-only registers get OKAY and change
nothing, and writes to the report table and profile windows get SLVERR.
Accesses to unmapped addresses get SLVERR, and reads return zero with it.
Bits outside the fields read as zero, and writes to them are ignored. Every
register but ID and STATUS resets to zero, and NEXT_OCCASION is not armed.
A write to a configuration register takes effect at the first cfg_clk edge
after its handshake, the edge that raises BVALID.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields
   * - 0x000
     - ID
     - cfg
     - RO
     - 0x50525331
   * - 0x004
     - CTRL
     - cfg
     - RW
     - [0] enable
   * - 0x008
     - NEXT_OCCASION
     - core
     - RW
     - [11:0] occasion number, [16] armed (RO), and a write arms
   * - 0x00C
     - STATUS
     - core
     - RO
     - [0] ready, [15:8] loaded lanes, [23:16] busy lanes, one bit a lane;
       a lane is loaded from its load until it starts or is released
   * - 0x010
     - IRQ_STATUS
     - cfg
     - W1C
     - causes, below
   * - 0x014
     - IRQ_ENABLE
     - cfg
     - RW
     - one enable for each cause
   * - 0x018
     - ECC_INJECT_LO
     - cfg
     - RW
     - flips for stored bits 31:0
   * - 0x01C
     - ECC_INJECT_HI
     - cfg
     - RW
     - flips for stored bits 63:32
   * - 0x020
     - ECC_SINGLE_COUNT
     - core
     - RO
     - corrected single errors, 16 bits, saturating
   * - 0x024
     - ECC_DOUBLE_COUNT
     - core
     - RO
     - double errors, 16 bits, saturating
   * - 0x028
     - ECC_LAST
     - core
     - RO
     - last error, [5:0] peer, [8] file (0 ctx_cfg, 1 ctx_track), [9] double
   * - 0x02C
     - MISMATCH_COUNT
     - core
     - RO
     - symbols 0 with another number, 16 bits, saturating
   * - 0x030
     - FORMAT_COUNT
     - core
     - RO
     - format errors, 16 bits, saturating
   * - 0x034
     - DROP_COUNT
     - core
     - RO
     - dropped peers, 16 bits, saturating
   * - 0x038
     - PROFILE_STATUS
     - core
     - RO
     - [5:0] peer, [17:6] occasion, [24] valid, [25] busy, [31:28] sequence.
       Valid falls at a profile's first beat and rises, with the sequence
       incremented, at its last.
   * - 0x03C
     - REPORT_COUNT
     - core
     - RO
     - reports written, 32 bits, wrapping
   * - 0x040
     - COMPLETE_OCCASION
     - core
     - RO
     - [11:0] occasion, [16] valid, zero after a core reset
       (release 1.2)

.. list-table:: Interrupt causes (IRQ_STATUS and IRQ_ENABLE)
   :header-rows: 1

   * - bit
     - cause
     - set when
   * - 0
     - REPORT
     - a report was written
   * - 1
     - ECC_DOUBLE
     - a context read found a double error
   * - 2
     - FORMAT
     - the stream had a format error
   * - 3
     - MISMATCH
     - a symbol 0 carried another number than the armed one
   * - 4
     - DROPPED
     - a due peer was dropped
   * - 5
     - ECC_SINGLE
     - a context read corrected a single error
   * - 6
     - PROFILE
     - a profile was completely written
   * - 7
     - COMPLETE
     - the block drained after an occasion started (release 1.2)

A write to NEXT_OCCASION arms the block (bytes merge by ``wstrb``) and
starts a scan of the 64 peers, which takes 3 core cycles a peer and about 4
more for each due peer, so 200 to 450 cycles in all. STATUS shows the lanes
as they are loaded. If the armed symbol 0 arrives before the scan has ended,
every due peer that was not yet placed is reported as dropped or as a
context error before any engine's report. This holds also when a re-arm
(a NEXT_OCCASION write, CTRL.enable falling or a configuration reset)
follows that symbol 0 before the scan has ended. The scan then pauses while
the re-arm releases loaded lanes, goes on from the peer it had reached with
the started occasion's number, and the re-arm's own scan begins after it.
Symbol 0 events (start and mismatch) count only while the block is armed
and CTRL.enable is set.

The order of a symbol 0 and a re-arm is set at the ports as in the table.
Count core cycles from the core edge that completes a write's AW and W
handshakes, or from the first core edge after ``cfg_rst_n`` falls, to the
edge that completes the handshake of the symbol's first beat. Up to the
last offset in the table the symbol 0 acts first: it starts the armed
occasion, or counts as a mismatch, and the re-arm follows. A later beat
waits while the re-arm releases the lanes, and is then judged by the new
state, so a fall of CTRL.enable or a configuration reset prevents the start
and a NEXT_OCCASION write gives the number the beat is judged against.

.. list-table::
   :header-rows: 1

   * - re-arm
     - last offset at which the symbol 0 acts first
   * - CTRL write that clears CTRL.enable
     - 3 cycles
   * - NEXT_OCCASION write
     - 4 cycles
   * - ``cfg_rst_n`` falling before a core edge that is also a cfg_clk edge
     - 1 cycle
   * - ``cfg_rst_n`` falling before a core edge between two cfg_clk edges
     - 2 cycles

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. A cause that
occurs in the cycle in which software clears it stays set.

COMPLETE_OCCASION loads at the core edge that ends a drain cycle, with the
number of the latest occasion that started before it, and IRQ_STATUS[7]
reads 1 one or two core cycles later, at the next cfg_clk edge. The drain
cycle and the occasions it covers are defined in :doc:`specification` under
*Occasion complete*. To serve COMPLETE, write 1 to IRQ_STATUS[7] first and
then read COMPLETE_OCCASION. Release 1.1 has no COMPLETE. There 0x040 is
unmapped and IRQ_STATUS and IRQ_ENABLE hold bits 6:0 only.

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - addresses
     - window
     - access
   * - 0x0800 to 0x09FF
     - ``ctx_cfg``: peer ``p`` at ``0x800 + 8p`` (data bits 31:0) and ``+ 4`` (data bits 56:32)
     - RW
   * - 0x0A00 to 0x0BFF
     - ``ctx_track``, laid out alike
     - RW
   * - 0x0C00 to 0x0DFF
     - report table: peer ``p`` at ``0xC00 + 8p`` (bits 31:0) and ``+ 4`` (bits 63:32)
     - RO
   * - 0x1000 to 0x17FF
     - profile: word ``n`` holds delays ``2n`` (bits 15:0) and ``2n + 1`` (bits 31:16)
     - RO

A context window write to offset 0 is held in a staging register, one for
both windows and every peer. A write to offset 4 writes the word
``{wdata[24:0], staging}`` with its check bits, XORed with ECC_INJECT, which
clears once the word is stored. A refused write leaves ECC_INJECT and the
staging register unchanged. A read at
offset 0 reads and decodes the stored word, returns bits 31:0 corrected,
and keeps the high half. A read at offset 4 returns that kept half if the
last read at offset 0 of any window was of the same word and no read at
offset 4 has come since. Otherwise it reads and decodes the word afresh.
Read offset 0 and then offset 4, so that both halves come from one version
of the word even when a write-back lands between the two reads. Writes and
register reads between them change nothing. A read that finds a double
error returns the stored bits with SLVERR, stored bits 31:0 at offset 0
and bits 63:32 at offset 4, check bits included, and the kept half carries
the SLVERR too. Every read of the file that finds an error counts it, so a
double error is counted again by each read (assigner, software or scrub)
that meets it, but a high half returned from the kept copy is no read.
When both files report an error in one cycle, ECC_LAST shows ``ctx_track``.

The scrub reads one word of each file every 4,096 core cycles, peers in
turn, so a pass over all 64 peers takes 262,144 cycles.

Where requests meet
-------------------

Software against lane write-back on ``ctx_track``
   A software write to a peer that is loaded in a lane, or whose write-back
   is on its way, gets SLVERR and writes nothing. Otherwise it is stored.
   Read STATUS and the ``last occasion`` field to tell whether a write-back
   has landed.

Software against loaded and running lanes on ``ctx_cfg``
   A write to a peer that is running (from the start of its occasion until
   its write-back is stored) gets SLVERR and writes nothing. A write to a
   peer that is loaded for an occasion that has not started re-arms the
   block without changing NEXT_OCCASION. The loaded lanes are released and
   the peers rescanned, and the response comes once the word is stored,
   a few cycles later. If that occasion's symbol 0 arrives first, the write
   gets SLVERR. So a word that gets OKAY is used by every occasion that
   starts after the response, and a refused one by none. Note that a symbol
   0 that arrives during the rescan reports the due peers not yet placed as
   dropped, so rewrite loaded peers well before an occasion.

Software against the verdicts of a started occasion
   An occasion's due peers are judged by the words stored before its symbol
   0 is accepted. A write to ``ctx_cfg`` or ``ctx_track`` that comes while a
   started occasion's due peers are being judged waits, and is stored and
   answered once they have been. That is up to one scan after the start,
   and, for an occasion queued behind the reports of an earlier one, until
   its own scan ends. The port serves one access at a time, so every
   access behind a waiting store waits too. Count core cycles from the core edge that completes
   the write's AW and W handshakes to the edge that completes the handshake
   of the symbol's first beat. At 4 cycles or more the word is stored first
   and the occasion uses it, although the response may come after the beat.
   At 3 cycles or less the write waits, and the occasion does not use it.

Context reads by the assigner, software and the scrub
   Each file has one read port. The assigner goes first, then software, then
   the scrub. The order changes only latency, never data.

SEC-DED correction against a write in flight
   A correction is written back only if no write to the same address was
   accepted between the read and the correction's turn at the write port.
   Otherwise the later write stands, and a read after it returns the new
   word.

Report table write against software read
   A read in the cycle of a write to the same peer returns the old word. The
   report table window keeps the high half at a read of offset 0 as the
   context windows do, so a read of offset 0 and then offset 4 returns one
   report, and its occasion field tells which one you have.

Profile write against software read
   A profile is written over at least 256 cycles. PROFILE_STATUS.busy is
   high meanwhile, and the sequence field increments when it completes. A
   read during a write may return old and new entries, so read
   PROFILE_STATUS before and after to tell. The last profile to complete
   wins when two selected peers finish close together.

Drain against an occasion start
   An occasion that starts in the drain cycle belongs to the next drain.
   COMPLETE_OCCASION shows the latest occasion that started before the drain
   cycle, and the new occasion gets a COMPLETE of its own when the block
   drains again.

Drain against the clear of IRQ_STATUS[7] and the read of COMPLETE_OCCASION
   A drain in the cycle of the clear leaves IRQ_STATUS[7] set. A drain
   between the clear and the read sets the bit again, so the read shows the
   later occasion and the next interrupt may show the same number again, but
   no drain is lost. In the other order a drain between the read and the
   clear is wiped by the clear.

During and after a reset
   During a core reset and the clear after it (STATUS.ready low, 256
   cycles), core registers and windows return SLVERR with zero data and
   writes to them have no effect. ``s_re_tready`` and ``m_rpt_tvalid`` are
   low. An access that arrives in the first cycle after the clear completes
   normally. During a configuration reset no AXI4-Lite handshake completes
   and ``irq`` is low. An access presented in the first cycle after
   ``cfg_rst_n`` rises waits until the synchronizer releases the domain and
   then completes normally.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``shift_clk``
     - in
     - 1
     - core clock, reset (async, active low), this engine's shift phase
   * - ``test_mode``, ``test_scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``ENGINE_SCAN_CHAINS``
     - scan chains
   * - ``re_valid``, ``re_data``, ``re_last``, ``re_user``
     - in
     - 1, 128, 1, 24
     - broadcast beat, no back-pressure
   * - ``ctx_valid``, ``ctx_lane``, ``ctx_data``
     - in
     - 1, 2, 64
     - context beat for one lane
   * - ``lane_free``
     - out
     - ``LANES_PER_ENGINE``
     - lane idle (not loaded, not running, nothing left to return)
   * - ``ret_valid``, ``ret_ready``, ``ret_kind``, ``ret_data``
     - out, in, out, out
     - 1, 1, 2, 64
     - return beat

.. list-table:: Context beats (``ctx_data[63:62]``)
   :header-rows: 1

   * - kind
     - content
   * - 0 (configuration)
     - [5:0] peer, [17:6] armed occasion, [19:18] comb offset, [31:20] ``n_ID``, [39:32] ``T``, [40] profile select
   * - 1 (tracking)
     - [56:0] the ``ctx_track`` data word, after which the lane is loaded
   * - 2 (release)
     - a loaded lane that has not started drops its load
   * - 3
     - ignored

A loaded lane starts on the first beat of a symbol whose index is 0 and
whose occasion number equals its armed occasion.

.. list-table:: Return beats (``ret_kind``)
   :header-rows: 1

   * - kind
     - content
   * - 0 (report)
     - the report word, status 0 or 1
   * - 1 (write-back)
     - [56:0] the new ``ctx_track`` data word, [62:57] peer
   * - 2 (profile)
     - four profile entries of one buffer word, entry ``i`` in bits ``16i + 15:16i``
   * - 3 (last profile beat)
     - as 2, for word 255

Both sides of the return port are registered, so its handshake counts
ahead. Every cycle in which ``ret_valid`` is high is a transfer that the top
must take. The engine raises ``ret_valid`` in cycle ``n`` only if
``ret_ready`` was high at its port in cycle ``n - 2``, so up to two beats
can still arrive after ``ret_ready`` falls. ``lane_free`` is registered on
both sides too. It stays high for up to 4 cycles after a tracking beat
reaches the engine, and rises about 3 cycles after a lane's last return
beat, so the top marks a lane taken when it loads it.

A lane returns its report, its write-back and, when its peer selects the
profile, buffer words 0 to 255 in order. A lane that gave up its occasion
returns its write-back alone, carrying the word it was loaded with, before
any lane that waits for the search. While ``ret_ready`` stays high, the
report and the write-back leave in consecutive cycles, and the 256
profile beats follow within 8 cycles of the write-back, one in each cycle,
so a lane with a profile is done within 265 cycles of its report.

The entry at position ``i`` of word ``w = 64c + j`` is the power of
location ``k = 16j + 4i + c``, which is delay ``rev10(k)``. The top writes
word ``w`` of the profile buffer, and the profile window reorders by delay.
