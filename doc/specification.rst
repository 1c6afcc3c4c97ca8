Pilica-PRS specification
========================

Pilica-PRS measures the time of arrival of sidelink positioning reference
signals (PRS) from up to 64 peers. It takes the demodulator's resource
elements (REs) over a 128-bit AXI4-Stream, correlates each scheduled peer's
comb against its Gold sequence, tracks the peer's frequency offset, combines
the two visits of each comb, transforms the combined spectrum into a delay
profile, and reports the first path with sub-bin precision.

The block is one top level, ``pilica_prs``, that holds four hardened copies
of one partition, ``prs_engine``. Each engine runs ``LANES_PER_ENGINE`` lanes
(2) that share one IFFT and one path search. The top assigns peers to the
eight lanes, keeps the peers' context in two SEC-DED protected register
files, and returns reports over a 64-bit AXI4-Stream, a report table and an
AXI4-Lite register interface. Ports, registers and formats are given in
:doc:`interface`.

Occasions and symbols
---------------------

An occasion is eight PRS symbols on a comb of 4. Symbol ``l`` of an occasion
(``l`` = 0 to 7) uses comb

.. code-block:: text

   c(l) = (comb_offset + pattern[l]) mod 4,   pattern = {0, 2, 1, 3, 0, 2, 1, 3}

so symbols ``l`` and ``l + 4`` visit the same subcarriers. A symbol arrives
as 153 beats of four REs (612 subcarriers, 51 resource blocks of a 20 MHz,
30 kHz carrier). Beat ``b`` carries subcarriers ``4b`` to ``4b + 3``, and RE
``m`` of the beat (bits ``32m + 31`` to ``32m``) lies on comb ``m``. A lane on
comb ``c`` therefore takes RE ``c`` of every beat, one RE a cycle, and the RE
of beat ``b`` is element ``b`` of the peer's PRS sequence in that symbol. The
demodulator leaves at least 40 idle cycles between symbols.

Gold sequence
-------------

The PRS sequence follows 3GPP TS 38.211, *NR; Physical channels and
modulation*, clause 5.2.1 (pseudo-random sequence generation) and the PRS
sequence of clause 7.4.1.7.2, with the sidelink slot and symbol numbering
carried in the stream's user field:

.. code-block:: text

   r(m)   = ((1 - 2 c(2m)) + j (1 - 2 c(2m + 1))) / sqrt(2)
   c(n)   = (x1(n + 1600) + x2(n + 1600)) mod 2
   x1(n + 31) = (x1(n + 3) + x1(n)) mod 2,                     x1(0) = 1, x1(1..30) = 0
   x2(n + 31) = (x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n)) mod 2,  sum x2(i) 2^i = c_init
   c_init = (2^22 floor(n_ID / 1024)
             + 2^10 (14 n_slot + l_slot + 1) (2 (n_ID mod 1024) + 1)
             + (n_ID mod 1024)) mod 2^31

``n_ID`` is the peer's 12-bit sequence ID, ``n_slot`` the slot in the frame
and ``l_slot`` the symbol in the slot, which is the first PRS symbol in the
slot plus the symbol index of the occasion. Each lane computes ``c_init``
from the first beat of every symbol and jumps both registers by 1,600 steps
with a fixed GF(2) matrix, then steps them by two for each beat. The lane's
RE path is a few cycles longer than the seed and the jump, so the first RE of
symbol 0 meets a ready sequence.

Lane numerics
-------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat16`` clamps to -32768 to 32767.

Descrambling
   For an RE ``a + jb`` and ``x = 1 - 2c(2m)``, ``y = 1 - 2c(2m + 1)``:
   ``d_I = (a x + b y) >>> 1`` and ``d_Q = (b x - a y) >>> 1``, kept to 16
   bits. Only an RE with I = Q = -32768 can wrap.

Derotation
   By the symbol's phase ``phi`` (16 bits, a full turn is 65,536) with
   ``C = cos phi`` and ``S = sin phi`` from the sine and cosine generator:
   ``r_I = sat16((d_I C + d_Q S + 2^14) >>> 15)`` and
   ``r_Q = sat16((d_Q C - d_I S + 2^14) >>> 15)``.

Combining
   Bin ``k = 16j + 4i + c`` is held in word ``64c + j`` of the lane's buffer,
   at position ``i`` (bits ``32i + 31`` to ``32i``, I in the lower half). A
   symbol on comb ``c`` fills words ``64c`` to ``64c + 38`` in order, one word
   every four beats. Symbols 0 to 3 write the derotated value ``V1``. Symbols
   4 to 7 read ``V1``, and write ``(V1 + V2) >>> 1`` for each of I and Q,
   where ``V2`` is the derotated value of the second visit. Positions 1 to 3
   of word ``64c + 38`` (bins 612 and above) hold whatever the lane's
   assembly register held, and no later step reads them.

Residual
   For each second-visit symbol, over its 153 REs and starting from zero,
   ``R_I += (V1_I V2_I + V1_Q V2_Q) >>> 10`` and
   ``R_Q += (V1_I V2_Q - V1_Q V2_I) >>> 10``, in 32-bit accumulators, which
   can't overflow.

Tracking loop
-------------

The loop keeps a 24-bit integrator ``integ`` (its bits 23 to 8 are the
frequency offset ``freq`` in 2^-16 of a turn per symbol) and the 16-bit
phase ``phi``. Both come from the peer's ``ctx_track`` word when the lane is
loaded, and symbol 0 is derotated by that phase. After each symbol the lane
computes the phase of the next one:

.. code-block:: text

   symbols 0 to 3:  phi = phi + freq                          (mod 2^16)
   symbols 4 to 7:  e     = angle(R_I, R_Q)                   (signed 16 bits)
                    integ = clamp24(integ + (e << 4))
                    freq  = integ[23:8]
                    phi   = phi + freq + (e >>> 3)            (mod 2^16)

After symbol 7 the lane writes back ``integ``, the phase for a ninth symbol
and the occasion number.

The new phase, with its cosine and sine, must be in place before the next
symbol's first RE reaches the derotator. The demodulator's gap between
symbols allows at most 40 cycles from the last RE of a symbol, and the
vectoring and the filter can't be pipelined away. The lane runs one CORDIC
iteration a cycle on one datapath shared by both directions, because two
20-bit iterations a cycle don't fit the period at the slow corner. Since
``A[15]`` is 0, vectoring needs only iterations 0 to 13 and takes the last
angle step from the sign of ``y``, and rotation's iteration 0 folds into the
quadrant step.

.. list-table:: Loop latency
   :header-rows: 1

   * - step
     - cycles
   * - derotation
     - 3
   * - multiply and accumulate the last residual term
     - 3
   * - normalization shift and load
     - 2
   * - vectoring
     - 14
   * - filter, quadrant fold and rotation iteration 0
     - 2
   * - rotation and clamp
     - 15
   * - total, last RE at the derotator to the new phase
     - 39

At the minimum gap the next symbol's first RE reaches the derotator 41
cycles after the last one, so 2 cycles are spare. An assertion in the lane
fails if a symbol's first RE reaches the derotator before its phase is in
place.

Angle (vectoring CORDIC)
   Let ``s`` be the least shift that brings both ``R_I >>> s`` and
   ``R_Q >>> s`` into -2^17 to 2^17 - 1, and ``x = R_I >>> s``,
   ``y = R_Q >>> s``. If ``x = y = 0`` the angle is 0. If ``x < 0``, negate
   both and start with ``z = 32768``, else ``z = 0``. Then for ``i`` = 0 to
   15, with ``d = +1`` if ``y >= 0`` else ``-1``::

      x, y, z = x + d (y >>> i),  y - d (x >>> i),  z + d A[i]

   with 20-bit ``x`` and ``y``, and ``A[i] = round(65536 atan(2^-i) / 2 pi)``
   (rounded half away from zero). The angle is ``z`` taken as a signed 16-bit
   number.

Sine and cosine (rotation CORDIC)
   Take ``phi`` as a signed 16-bit ``z``. If ``z > 16384``, set
   ``z = z - 32768`` and ``x = -19898``. If ``z < -16384``, set
   ``z = z + 32768`` and ``x = -19898``. Otherwise ``x = 19898``. Start with
   ``y = 0`` and for ``i`` = 0 to 15, with ``d = +1`` if ``z >= 0`` else
   ``-1``::

      x, y, z = x - d (y >>> i),  y + d (x >>> i),  z - d A[i]

   in 18-bit ``x`` and ``y``. Then ``C`` and ``S`` are ``x`` and ``y``
   clamped to -32767 to 32767. 19,898 is 32,767 times the CORDIC gain's
   inverse.

IFFT
----

The engine's IFFT transforms one lane's buffer in place, radix 2 with
decimation in frequency, one butterfly a cycle. The first stage reads every
bin ``k >= 612`` as zero, by bin index, whatever the word holds. Stage ``s``
(0 to 9) pairs bins ``k`` and ``k + h``, with ``h = 512 >> s`` and
``k mod 2h < h``:

.. code-block:: text

   a, b        = X[k], X[k + h]
   n           = (k mod h) << s
   X[k]        = (a + b) >>> 1                     (I and Q each)
   t           = (a - b) >>> 1
   X[k + h].I  = sat16((t.I W_r[n] - t.Q W_i[n] + 2^14) >>> 15)
   X[k + h].Q  = sat16((t.I W_i[n] + t.Q W_r[n] + 2^14) >>> 15)
   W_r[n]      = round(32767 cos(2 pi n / 1024)),  W_i[n] = round(32767 sin(2 pi n / 1024))

Rounding of the table is half away from zero. After ten stages location
``k`` holds delay ``rev10(k)``, the ten-bit reversal of ``k``, scaled by
1/1024. Because bits 9 to 4 and 1 to 0 of ``k`` select the word and bits 3
to 2 the position, every stage pairs either two words or two positions of
one word. The transform therefore reads and writes each of the 256 words
once a stage, which keeps the single port busy every cycle, and a transform
takes 5,120 cycles and the pipeline's fill.

Path search
-----------

The search reads the transformed buffer. The power of location ``k`` is
``p = I^2 + Q^2`` (unsigned, 32 bits) and its delay is ``d = rev10(k)``.

.. code-block:: text

   noise  = (sum of p over all 1,024 locations) >> 10
   thr    = (noise T) >> 4                 T: the peer's 8-bit threshold, in 1/16
   d1     = least d with p(d) > thr         no such d: status "no path"
   dpk    = d in d1 .. d1 + 7 (mod 1024) with the largest p, the first on a tie
   pm, p0, pp = p(dpk - 1), p(dpk), p(dpk + 1)     (mod 1024)
   num    = pm - pp,   den = 2 p0 - pm - pp
   q      = min(127, floor(128 |num| / den))   if den > 0, else 0
   frac   = -q if num > 0, else q
   delay  = (256 dpk + frac) mod 2^18        in 1/256 of a bin

The report carries ``delay``, ``min(p0 >> 11, 65535)`` as the peak and
``min(noise >> 5, 1023)`` as the noise floor. A profile entry is
``min(p(d) >> 11, 65535)``.

Because 612 of the 1,024 bins are occupied and the spectrum has no taper, a
path leaks into sidelobes that reach about 17 dB below its peak two bins
early and about 24 dB below it eight bins early. The mean power ``noise``
includes the path and so stays within about 28 dB of a lone peak. With
``T`` of at least 64 (6 dB over the mean) only sidelobes inside the window
of eight before the peak can cross the threshold, and the window then takes
the report to the peak. Set ``T`` to 64 or more, because lower factors let a
sidelobe more than seven bins early start the window. In model runs of one
path at 10 dB SNR per combined RE, ``T`` of 16 reported up to 12.7 bins
early and ``T`` of 48 up to 5.7, while 64 and 160 stayed within 0.12 bins.

Engine schedule
---------------

A lane finishes ingesting after its symbol 7. Finished lanes queue for the
IFFT in the order they finished, lane 0 first when they finish together.
The search of a lane runs on its own buffer while the IFFT serves the next
lane. Each lane then returns its report, its tracking write-back and, when
its peer selects the profile, the 256 profile beats, in that order, and
becomes free after its last beat has been accepted.

.. list-table:: Report time of one engine
   :header-rows: 1

   * - step
     - cycles
   * - lane 0 IFFT
     - 5,200
   * - lane 1 IFFT (lane 0 searches meanwhile)
     - 5,200
   * - lane 1 search (two passes over 256 words, peak window, divide)
     - about 560
   * - return to the report stream
     - about 30
   * - last symbol to the second report
     - about 11,000 of 12,000

Occasion arming
---------------

A lane must hold its peer's context before the first RE of symbol 0 reaches
it, and the block learns the occasion number only from that beat, so the
assigner prepares each occasion ahead of time. Writing NEXT_OCCASION arms
the block for that number. While armed and enabled, the assigner scans the
64 peers in ascending order. A peer is due when its ``ctx_cfg`` word is
enabled and ``occasion mod 2^p = offset``, with ``p`` its period exponent.
A peer whose ``ctx_cfg`` word has a double error is judged due from its
stored bits.
Each due peer that is neither loaded nor has a write-back on its way, and
whose two context words decode without a double error, is loaded into the
lowest-numbered free lane (engine 0 lane 0 is lane 0, engine 0 lane 1 is
lane 1, and so on). The scan repeats whenever a lane becomes free.

A lane is free only when its buffer is idle, its profile has been read out
and its tracking write-back has been stored in ``ctx_track``. When a symbol
0 carrying the armed number is accepted, the loaded lanes start and
NEXT_OCCASION advances by one. Due peers that found no lane by then are
reported with status *dropped*, and those with a double error with status
*context error*.

A re-arm is a symbol 0 with another number, a write to NEXT_OCCASION, a
reset of the configuration domain, the global enable falling, or a
``ctx_cfg`` write to a loaded peer. Any re-arm releases every lane that is
loaded but not started, without a write-back, and starts a new scan. A
symbol 0 with another number is not processed, increments MISMATCH_COUNT,
and re-arms NEXT_OCCASION to its number plus one. While the block is not
armed, symbols are accepted and dropped.

A re-arm that follows a start while the scan is still finding that
occasion's unplaced due peers only pauses that scan for the releases. The
scan then ends with the started occasion's number, so each of those peers
is still reported once, and the new scan comes after it.

A start that comes while the dropped and context-error reports of an
earlier start are still being found, or wait for the report stream, is
queued. Each occasion's reports carry its own number, and a queued
occasion's due peers are judged by a scan of their own, with no lane left
for them, once the earlier reports have gone. The queue keeps the numbers
of the starts as up to four runs of consecutive numbers. A start whose
number follows the last queued one extends that run, and any other start
opens a run of its own. The occasion whose reports are being made is not
in the queue. While three runs are queued, a symbol 0 of the armed number
is held after its first beat, as for a lane's lead, until the first run
has been taken for its scans, so ``s_re_tready`` can stay low for as long
as ``m_rpt_tready`` holds reports back.

An occasion's due peers are judged by the words stored before its symbol 0
is accepted. A start that follows a software store to a context word, or
comes before a requested scan has begun, judges every peer again. A
software store that comes while a symbol 0 of the armed number is held
after its first beat, or while a started occasion's due peers are being
judged, waits until they have been, which is up to one scan after the
start, or longer for a queued start. A store in the cycle of a start
counts as after it. A scan that starts again while the reads of the scan
before it are in flight waits three cycles for them. An occasion's dropped
and context-error reports leave before its engines' reports.

A lane runs with the ``ctx_cfg`` word that it was loaded with, so a
software write to ``ctx_cfg`` must never meet a peer whose lane is loaded.
Such a write waits while the assigner re-arms, which releases the lane, and
is stored once the lane is free, so the rescan loads the new word. If a
symbol 0 starts the lane first, the write is refused instead, as it is for
a peer that is running. A write to a free peer, or to one whose write-back
has been stored, is stored at once, unless a started occasion's due peers
are being judged.

The ingress holds ``s_re_tready`` low while a re-arm issues its releases.
The context path from the assigner to each engine is no longer than the
broadcast path, so a lane sees a release before any beat accepted after it.

Occasion complete
-----------------

The REPORT cause comes once for each of up to 64 reports of an occasion.
The COMPLETE cause, added in release 1.2, comes once when the reports of the
occasions started so far have all left the block. Release 1.1 has no
COMPLETE. The engines are unchanged. :doc:`interface` gives the register
COMPLETE_OCCASION and bit 7 of IRQ_STATUS and IRQ_ENABLE.

An occasion starts in the core cycle after the assigner takes the first beat
of its symbol 0. For a symbol 0 that is held back because a lane was loaded
less than 16 cycles earlier, that is the cycle after it is let through.
Every start sets a waiting flag in the core domain, which a drain clears. A
core cycle is a drain cycle when its registered state shows all of the
following:

- The waiting flag is set, so an occasion has started since the last drain
  or since the core reset.
- No lane is busy (STATUS[23:16] is zero). A lane is busy from its
  occasion's start until its write-back is stored and the engine has freed
  it. A lane that is loaded but not started does not count.
- The assigner has no report of a started occasion left to produce. Its
  dropped and context-error reports have all been handed to the report
  buffer, and a scan that a re-arm paused has ended.
- The report buffer is empty and ``m_rpt_tvalid`` is low.
- The profile writer is idle (PROFILE_STATUS.busy low).

At the core edge that ends the drain cycle, COMPLETE_OCCASION takes the
number of the latest occasion that started before that cycle, with its valid
bit set, and the core raises the COMPLETE cause. The waiting flag is cleared
unless an occasion starts in the drain cycle itself, because such an
occasion belongs to the next drain. COMPLETE reaches the configuration
domain as every core cause does. It is held for the two core cycles after
the drain cycle and sets IRQ_STATUS[7] at the first cfg_clk edge among them,
so IRQ_STATUS[7] reads 1 one or two core cycles after COMPLETE_OCCASION has
loaded. ``irq`` rises at the same edge if IRQ_ENABLE[7] is set.

Several cases follow from the drain condition:

- Two occasions that overlap, the second starting before the first has
  drained, get one COMPLETE, and COMPLETE_OCCASION shows the second.
- A re-arm after a start (a NEXT_OCCASION write, CTRL.enable falling or a
  configuration reset) does not end the started occasion, which drains as
  its reports leave.
- An occasion whose due peers were all dropped or had a context error, or
  which had no due peer, still drains once the assigner's reports have left
  ``m_rpt``.
- While ``m_rpt_tready`` is held low the drain waits. If everything else is
  idle and the last report's handshake is in cycle ``T``, the drain cycle is
  ``T + 1``.
- A selected profile is in the profile buffer, and PROFILE (IRQ_STATUS[6])
  comes no later than COMPLETE, also when the last lane to finish is
  engine 3's, whose profile beats still cross the return taps after the
  lane is free.

A core reset alone clears the waiting flag and COMPLETE_OCCASION, and no
COMPLETE follows until an occasion has started after it. A configuration
reset alone loses a COMPLETE that falls while IRQ_STATUS is in reset, but
COMPLETE_OCCASION still updates. Software clears IRQ_STATUS[7] first and
then reads COMPLETE_OCCASION, so that a drain between the two sets the bit
again and is not lost.

Context and SEC-DED
-------------------

Each peer owns a 64-bit word in each of the two context register files. The
57 data bits and 7 check bits form an extended Hamming (64,57) code, the
single-error-correcting, double-error-detecting (SEC-DED) code that the
abstract of *Design and Analysis of an Adjacent Multi-bit Error Correcting
Code for Nanoscale SRAMs* names as the usual protection of SRAM words. Codeword
positions 1 to 63 hold the Hamming code, with check bits at positions 1, 2,
4, 8, 16 and 32 and the data bits at the other positions in ascending order.
Bit 63 of the stored word is the parity of the other 63.

.. list-table:: Stored word
   :header-rows: 1

   * - bits
     - content
   * - 56:0
     - data
   * - 62:57
     - check bits for positions 1, 2, 4, 8, 16, 32
   * - 63
     - overall parity

A read with a nonzero syndrome and wrong overall parity is a single error,
which is corrected. A syndrome of zero with wrong parity is an error in the
parity bit. It is corrected and counted as a single error. A nonzero
syndrome with correct parity is a double error. Every corrected word is
written back unless a write to the same address is in flight, which then
wins and the correction is dropped. A slow scrub reads every word in turn
when the read port is idle. After a core reset both context files, the
report table and the profile buffer are cleared to zero words, which are
valid codewords.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - core_clk
     - clk
     - 888.8 ps
     - func
   * - cfg_clk
     - cfg_clk
     - 1,777.6 ps, edge-aligned with core_clk
     - func
   * - shift_clk_p0 to p3
     - shift_clk_p0 to shift_clk_p3
     - 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift, capture

The AXI4-Lite slave and the interrupt run on cfg_clk. Paths between core_clk
and cfg_clk are synchronous single-cycle paths at the core period. Each
engine selects ``clk`` or its own ``shift_clk`` by ``test_mode`` at its
root. The top gives engine ``k`` phase ``shift_clk_pk`` and runs its own
domains on ``shift_clk_p0``.

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are asynchronous inputs. Each synchronizer clears its two flops as soon
as its pin falls and releases its domain at the second edge of the domain's
clock after the pin rises. Every other flop has a synchronous reset from the
synchronizer's output, so every flop but the synchronizers' is a scan flop.
The READY and VALID outputs of a domain's ports, and ``irq``, fall with the
synchronizer's output, so that no handshake completes while a pin is low.

Core reset alone
   All core state is reset, including every engine. ``s_re_tready`` and
   ``m_rpt_tvalid`` stay low until the memories are cleared, and AXI4-Lite
   accesses to core registers and memory windows return SLVERR. The
   configuration registers keep their values.

Configuration reset alone
   The configuration registers return to their reset values, so the global
   enable falls. The AXI4-Lite port accepts nothing and ``irq`` is low. The
   core domain finishes the occasion in flight, writes its reports, releases
   the lanes that are loaded but not started, and arms no new one.
   NEXT_OCCASION, a core register, keeps its number and its armed flag, and
   the scan resumes when software sets the enable again.

Floorplan
---------

The block fills the channel between the demodulator to the north and the
positioning DSP to the south, so the die is a 6:1 rectangle with the four
engines in one row. A west zone holds the top's logic and its four
memories. The RE stream enters on the north edge of that zone, and the
report stream, AXI4-Lite and ``irq`` leave on its south edge. Clocks, resets
and test pins are on the west edge. A strip along the north edge carries the
broadcast, and a strip along the south edge the return and context chains.
Each engine places its two bin buffers at its west and east edges, mirrored
so that their pins face inward, with lane 0 beside the west buffer and lane
1 beside the east one. The engine's RE and scan pins are on its north edge
and all others on its south edge. Engines route on M1 to M6 and the top on
M1 to M7. M8 and M9 carry the supply mesh, fed from bumps on a 50 um pitch.
:doc:`floorplan` derives the outline from the synthesized netlists.

RTL freeze
----------

The RTL is frozen from the commit that added this section on. The engine's
outline is fixed with it at 160.704 x 105.3 um, the 53% outline of the frozen
netlist (36,889 cells, 5,832.5 um2 with scan flops, two 2,809 um2 bin
buffers) rounded to the top's engine step, and the top's die at
729.216 x 121.5 um. A later change to the RTL needs a reason from a sign-off
report, a review case or a failing test, and is listed below with that
reason. The engine's RTL has changed only in its reset synchronizer.

.. list-table::
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.2, 1.3
     - COMPLETE (see *Occasion complete*), added to the routed release 1.1
       top as an ECO and taken into the RTL as that ECO's patch wrote it
     - asked for as an ECO on release 1.1
   * - 1.5
     - The kept high half of a context window read loads only when an
       offset-0 window read completes, and is dropped only by an offset-4
       window read.
     - It was loaded in every cycle of a window access and dropped by any
       read with address bit 2 set, so a write or a register read between
       the two reads changed what the offset-4 read returned (testbench test
       ``window_kept_half``).
   * - 1.5
     - A start that comes while the reports of an earlier start are still
       being found or wait for the report buffer is queued. The earlier
       occasion's reports keep its number, and each queued occasion's due
       peers are judged by a scan of their own once those have gone.
     - One start number served the assigner's reports, so a second start
       renumbered the first occasion's remaining reports and its own due
       peers were never judged (``restart_reports``).
   * - 1.5
     - A symbol 0 is judged by the state of the block in the cycle in which
       its first beat is accepted. A re-arm waits while a symbol 0 accepted
       before it is held for its lead.
     - The order was settled when the beat left the ingress register, so
       the top and the lanes could disagree about a start, and a re-arm
       during the lead hold lost an accepted symbol 0 (``start_race``).
   * - 1.5
     - A start that follows a software store to a context word, or comes
       before a requested scan has begun, judges every peer again with the
       started number.
     - The verdicts were set only by the scan, so a ``ctx_cfg`` word stored
       for a free peer after the scan was not used by the next start
       (``late_context``).
   * - 1.5
     - The reset synchronizers clear at once when their pin falls, and every
       port READY and VALID, and ``irq``, falls with the synchronized reset.
       The core domain registers the configuration reset once before it acts
       on it.
     - Each domain ran on for two or three edges after its pin fell, so a
       handshake completed and the reset then dropped it unanswered, and a
       pulse between two edges was lost (``reset_pins``).
   * - 1.5
     - The ingress counts both format errors of a one-beat symbol with a
       wrong index.
     - The length and index errors were one event, which counts once when
       both fall on one beat (``format_one_beat``).
   * - 1.5
     - Engine reports wait in the return chain while the assigner holds the
       judged reports of a started occasion.
     - The buffer place went to the assigner only in a cycle in which it
       offered a report, so engine reports overtook dropped and
       context-error reports after a long stall (``report_order``).
   * - 1.6
     - The queue of starts keeps their numbers as up to four runs of
       consecutive numbers, and a symbol 0 of the armed number is held while
       three runs wait.
     - The queue kept only its first number and counted up to the latest
       start, so a re-arm to another number while a start was queued gave
       reports for occasions that did not start (``queued_rearm``).
   * - 1.6
     - A scan that starts again while the reads of the scan before it are in
       flight waits three cycles for them.
     - A start during a scan took up the first peer while earlier reads were
       still in the context pipeline, so each verdict went to the next peer
       (``restart_reads``).
   * - 1.6
     - A software store to a context word waits while a started occasion's
       due peers are judged.
     - The scans that judge a started occasion read each peer's words when
       they reach it, so a store after the start decided the verdict
       (``store_after_start``).
   * - 1.6
     - A software store to a context word also waits while a symbol 0 of the
       armed number is held for a lane's lead.
     - Nothing held the store between the first beat's acceptance and the
       start, so a word stored during the lead hold decided that start's
       verdicts (``held_zero_store``).

Test modes
----------

The modes are func, shift and capture. Scan chains hold at most 450 flops
and are balanced to one length over both levels, with the shortest within
5% of the longest. An engine has 14 chains and the top 11, of about 430 to
440 flops each. Each chain stays within one phase, the top's chains on p0
and engine ``k``'s on ``pk``. No chain, lockup or shared test register
crosses phases. SRAM enables are held off while
``test_scan_en`` is high. ``test_mode`` is held constant by case analysis
in every mode, and ``test_scan_en`` in the functional mode. In shift and
capture ``test_scan_en`` is bounded to 2,500 ps from the top's pin to every
register, and the test protocol changes it only in tester cycles that pulse
no phase.

In test mode the reset synchronizers are bypassed, so that the tester
controls resets directly. While ``rst_n`` or ``cfg_rst_n`` is low, every
flop of that domain is reset at each rising edge of its clock (its shift
phase), and the first rising edge after the input rises is the first
that is not a reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - prs_engine
     - ``prs_lane`` (two)
     - RE select, Gold generator and jump, descrambling, derotation, combining and residual, tracking loop
   * -
     - ``prs_ifft``
     - butterfly, twiddle table, address generator, stage scaling
   * -
     - ``prs_path_search``
     - power, noise floor, threshold, peak, interpolation divider, profile readout
   * -
     - ``prs_engine_ctrl``, ``prs_bin_ram`` (two)
     - lane and IFFT scheduling, return formatting, buffer port selection
   * - pilica_prs
     - ``prs_ingress``, broadcast taps
     - stream slave, format check, one register stage above each engine
   * -
     - ``prs_assigner``
     - schedule scan, lane loading, arming
   * -
     - ``prs_context``
     - two context register files, SEC-DED, arbitration, scrub
   * -
     - context taps
     - one register stage beside each engine's context port, in the south strip
   * -
     - ``prs_report``, ``prs_profile``, return taps
     - report table and stream, profile buffer
   * -
     - ``prs_csr``
     - AXI4-Lite slave, registers, interrupt, memory windows

Every signal that leaves a partition is registered on both sides, every
SRAM output is registered beside its macro, and every multiplier is 16 by 16
bits in two pipeline stages. Memories, clock gates, the clock multiplexers
and the reset synchronizers stand behind wrappers (``prs_sram_256x128``,
``prs_sram_256x64``, ``prs_regfile_64x64``, ``prs_clock_gate``,
``prs_clock_mux``, ``prs_reset_sync``).

Inside the engine, modules take ``clk``, a synchronous active-high ``rst``
and ``test_en`` (the clock gates' test enable, driven by ``test_scan_en``).
A buffer request (``ram_ce``, ``ram_we``, ``ram_addr``, ``ram_wdata``)
presented in cycle ``n`` returns its read data on ``ram_rdata`` in cycle
``n + 2``, through the macro's own output register and then the register
beside it.

``prs_lane``
   Takes the registered broadcast beat and the context beats addressed to it.
   ``loaded`` is high from its tracking beat until it starts or is released.
   ``running`` is high from its start beat until ``ingest_done``, a one-cycle
   pulse once symbol 7's last word is written and the loop has produced the
   write-back word. A symbol whose first beat carries another index than the
   next one, or another occasion, sends the lane to an abort state instead.
   It takes no more beats, waits 64 cycles for its datapath and loop to
   settle, and pulses ``ingest_abort``. ``aborted`` then stays high and
   ``track_word`` holds the word of the tracking beat, so the engine control
   returns that word as the write-back, with no IFFT, search or report.
   ``track_word``, ``peer``, ``occasion``, ``threshold`` and
   ``profile_select`` stay valid from then until ``lane_clear``, which the
   engine control gives after the lane's last return beat and which makes the
   lane idle. The lane drives its buffer port only while running.

``prs_ifft``
   ``start`` hands it the buffer port of one lane, which the engine control
   selects, and ``done`` pulses once the last word of stage 9 is written.
