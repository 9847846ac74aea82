===========================
Calamine-RSIC Specification
===========================

1. Design
=========

Calamine-RSIC cancels neighbor-cell CSI-RS and TRS interference on one
100 MHz component carrier of a 5G handset modem, which carries two of them.
It takes the frequency-domain resource elements (REs) of four receive antennas
from the front-end FFT, estimates the channel of every configured neighbor
beam against that beam's regenerated reference sequence, and subtracts the
reconstructed neighbor signal from the reference-signal symbols. The corrected
REs are written back to the modem's symbol buffer before PDSCH detection
starts.

The block is built in ASAP7 at 1.0 GHz on two levels. The top level,
``calamine_rsic``, contains the spine logic and four copies of one hardened
antenna partition, ``rsic_antenna``. Each partition serves one antenna and
contains four ``fakeram_256x128`` SRAMs, one for each reference-signal symbol
of the slot, so the block has 16 macros.

RTL freeze
----------

The RTL is frozen at the sources of commit 08065d4 (the files in ``rtl/``).
The clock trees, routing and sign-off runs are made on that RTL. From the
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in the run records.

1.1 Levels and sizes
--------------------

The planned sizes are listed below. They were first set at 26,000 cells a
partition and 11,000 in the spine, and were corrected to the trial synthesis
of the flow (Run record: trial placement, round 2), which gave 80,905 logic
cells in the partition and 29,999 cells in the spine, most of the excess in
flop storage (section 12.8). The sign-off size bars are twice the planned
sizes, 162,000 and 60,000 cells.

==============  ==========================  ===================  ======
Level           Module and instances        Planned cells        SRAMs
==============  ==========================  ===================  ======
Top (spine)     ``calamine_rsic``           30,000 of its own    0
Partition       ``u_antenna0`` to           81,000 each          4 each
                ``u_antenna3``
                (``rsic_antenna``)
Whole block                                 354,000              16
==============  ==========================  ===================  ======

The transform length ``TRANSFORM_LENGTH`` (N below) in the package
``rsic_pkg`` moves the partition size most. It is 32, the lower end of the
accepted range of 32 to 64, because the partition at 64 was even further
above its plan (section 12.8). It is a package constant because a hardened
block is instantiated without a parameter override.

1.2 Targets
-----------

The targets of the design are listed below. Every target must be met by timing
with extracted parasitics across both levels, in both modes, at the slow and
the fast corner.

+---------------------------------------+---------------------------------------+
| Quantity                              | Target                                |
+=======================================+=======================================+
| ``clk_core``                          | 1.0 GHz at SS, 0.63 V, 100 C          |
+---------------------------------------+---------------------------------------+
| ``clk_reg``                           | 200 MHz, asynchronous to ``clk_core`` |
+---------------------------------------+---------------------------------------+
| Scan shift                            | 100 MHz                               |
+---------------------------------------+---------------------------------------+
| Clock uncertainty                     | 30 ps setup, 8 ps hold, every clock   |
+---------------------------------------+---------------------------------------+
| Hold corners                          | SS and FF (0.77 V, 0 C)               |
+---------------------------------------+---------------------------------------+
| Slot window                           | at most 71,000 cycles                 |
+---------------------------------------+---------------------------------------+
| Cancel pass                           | at most 2,000 cycles per antenna      |
+---------------------------------------+---------------------------------------+
| Beam handoff                          | at most 8 cycles                      |
+---------------------------------------+---------------------------------------+
| Clock insertion, corner pin to every  | at most 595 ps                        |
| flop and SRAM clock pin               |                                       |
+---------------------------------------+---------------------------------------+
| Skew across spine and partitions      | at most 100 ps                        |
+---------------------------------------+---------------------------------------+
| Partition utilization                 | 54%                                   |
+---------------------------------------+---------------------------------------+
| Channel between partitions            | at most 10 um                         |
+---------------------------------------+---------------------------------------+
| SLVT cells                            | at most 32% of cells                  |
+---------------------------------------+---------------------------------------+
| Hold buffers                          | under 10% of standard-cell area       |
+---------------------------------------+---------------------------------------+
| Static IR drop                        | 3% per rail, at 3 mW per SRAM macro   |
+---------------------------------------+---------------------------------------+

Hold buffers are the cells that hold repair inserts, found by their instance
name (``hold`` and a number, at any level of the hierarchy), and the kit's
``HB`` delay cells. Their area is taken over the standard-cell area of
section 12.4, for each level and for the whole block with its four
partitions.

2. Function
===========

2.1 Data flow
-------------

The front-end FFT presents one 32-bit RE per cycle per antenna at the RE
ingress. The spine's ingress unit keeps only the REs on the comb of a
configured reference-signal (RS) symbol and forwards each one, with its comb
index, to the partition of its antenna. The partition packs the REs into the
SRAM of their symbol. Once capture has ended, all four partitions run passes
together under the commands of the sequencer in the spine.

A measure pass correlates the top eight bits of the REs of one symbol with one
beam's sequence and returns a complex sum, from which the spine ranks the
beams, strongest first. A cancel pass estimates one beam's channel window by
window, takes each window into the delay domain, zeroes the taps below a
threshold set from the window's noise taps, returns to frequency and subtracts
the reconstructed signal from the stored REs in place. The last cancel pass on
a symbol also sends the corrected REs out over write-back.

2.2 Slot flow
-------------

A slot is started by a strobe on ``slot_strobe`` and runs through the phases
below. The phase code is readable in STATUS (Calamine-RSIC Register Map,
section 3).

=====  ========  ==============================================================
Code   Phase     Activity
=====  ========  ==============================================================
0      idle      Waiting for a strobe.
1      capture   Arm, then capture REs until every configured symbol slot is
                 closed at all four antennas.
2      measure   One measure pass per enabled beam on the measure symbol.
3      sort      Complex sums added over the antennas, beams ranked.
4      cancel    Cancel passes on every processed symbol, beams in rank order.
5      drain     Waiting for the last write-backs to leave, then ``slot_done``.
=====  ========  ==============================================================

Arm. A strobe accepted in phase idle loads the active configuration from its
shadow copy if a commit is pending, and sets the slot number (section 4.3). If
the slot has work, the spine changes the partitions' ``cfg_*`` inputs, raises
their ``clk_enable`` at least 3 cycles before the arm command, and sends arm
at least 4 cycles after the ``cfg_*`` change. Arm clears the capture state and
status of every partition. REs that reach ``re_*`` from the 20th cycle after
the strobe cycle on are captured.

A slot has no work when ``symbol_count`` is 0, no beam is enabled, or
``res_count`` is below N. It is not armed, ``slot_done`` pulses within 16
cycles of the strobe, and STATUS[13] is set.

Capture. REs are captured and symbols closed as in sections 2.3 and 2.4.
During capture the spine computes the Gold start states of symbol slot 0 for
every enabled beam and holds them (section 4.2).

The measure and sort phases are described in sections 2.5 and 2.6, and the
cancel phase in section 2.7.

Drain. After the last ``done``, the sequencer waits until ``stat_wb_busy`` is
low at all four partitions and the spine's write-back skid buffers and port
registers are empty. It then pulses ``slot_done`` for one cycle, lowers
``clk_enable`` and returns to idle.

2.3 Capture and closing
-----------------------

The ingress unit treats each antenna on its own. For a valid RE with symbol
number s, the symbol slot k is the first k below ``symbol_count`` whose
configured symbol number equals s. The distance from the slot's first comb
subcarrier is d = subcarrier - ``first_subcarrier`` - ``comb_offset``\ [k].
The RE lies on the comb when d is at least 0 and a multiple of 4, and its comb
index is then i = d/4. Comb REs go to the partition with ``cap_slot`` = k and
``cap_index`` = i. No other RE is forwarded.

A symbol slot is closed at one antenna by the first of these events:

- an RE of slot k whose subcarrier is at or past the last comb subcarrier
  L\ :sub:`k` = ``first_subcarrier`` + ``comb_offset``\ [k] +
  4(``res_count`` - 1). When that RE is stored, the close takes effect after
  it. A symbol slot whose L\ :sub:`k` lies past 4095 never completes, so it
  is damaged.
- a valid RE whose symbol number differs from that of the previous valid RE
  on the antenna, when the previous one belongs to slot k. The close takes
  effect before the new RE is stored. The previous RE may belong to any
  symbol, configured or not.

Closing is idempotent, and the REs of a closed slot are ignored. They are
neither stored nor flagged. Capture ends when every configured symbol slot is
closed at all four antennas. A symbol slot that is never closed holds capture
until the next strobe, which abandons the slot (section 2.8). The configured
symbol numbers must differ, because a second slot with the same number never
receives an RE and never closes.

The partition keeps, for each symbol slot, the next expected index, a closed
flag and a damaged flag, all cleared by arm. It stores a comb RE only when
its slot is open and its index i is below ``res_count``. It places RE i into
lane i mod 4 of the packing word for word i/4 and sets the expected index to
i + 1. The packing word is written to SRAM k when lane 3 is filled, when the
next RE goes to another word or slot, or when the slot closes. Lanes not
received are written as 0.

A comb RE with an index at or past ``res_count`` lies past L\ :sub:`k`, so it
closes its slot. It is not stored and does not damage the slot by itself.
The front end may therefore stream the whole carrier while a narrower band is
configured. The first RE at or past the band's last comb subcarrier closes
the slot, and the rest of that symbol is ignored.

2.4 Damaged symbols
-------------------

A symbol slot is undamaged only when the comb indices 0 to ``res_count`` - 1
have all arrived, each once and in increasing order, by the time it closes.
The partition marks it as damaged on any of the events below. Only REs that
are stored count, that is REs of an open slot with an index below
``res_count``.

+----------------+---------------------------------------------------------------+
| Kind           | Event at the partition                                        |
+================+===============================================================+
| Gap            | ``cap_index`` above the expected index                        |
+----------------+---------------------------------------------------------------+
| Duplicate or   | ``cap_index`` below the expected index                        |
| reversal       |                                                               |
+----------------+---------------------------------------------------------------+
| Short          | the slot closes with the expected index not equal to          |
|                | ``res_count``                                                 |
+----------------+---------------------------------------------------------------+

A symbol slot damaged at any antenna is damaged for the slot as a whole
(STATUS[11:8], the OR over the antennas). It is neither processed nor written
back at any antenna, so the modem keeps its uncorrected REs. The flags of each
antenna are readable in DAMAGE.

2.5 Processed symbols and the measure symbol
--------------------------------------------

The processed symbols are the configured symbol slots that are undamaged at
all four antennas, in slot order. The measure symbol is the first processed
symbol. When it is not slot 0, the held start states are recomputed for it
before the first measure pass. When no symbol is processed, the slot ends with
``slot_done`` and STATUS[13] set.

2.6 Measure and ranking
-----------------------

One measure pass runs for each enabled beam, in beam index order, on the
measure symbol. Each partition forms the lag-one correlation of section 5.3
and returns it on ``pwr_re`` and ``pwr_im``. The magnitude of this sum grows
with the beam's power \|h\|² whatever the beam's delay, where a plain coherent
sum would cancel for a beam delayed by a fraction of the cyclic prefix. The
spine adds the four antennas' complex sums, because the delay phase is common
to all antennas, and ranks the enabled beams by the squared magnitude, largest
first, the lower beam index first on a tie. The ranking is readable in RANK.

2.7 Cancel and write-back
-------------------------

For each processed symbol in slot order, and for r = 0 to B - 1 with B the
number of enabled beams, one cancel pass for beam rank[r] runs on all four
partitions together. Each pass sees the SRAM as the previous pass left it. The
pass with r = B - 1 is a cancel with write-back, which also sends every owned
RE below ``res_count`` out over write-back (section 5.7). The sequencer sends
the next command only after ``done`` from all four partitions.

2.8 Strobes outside phase idle
------------------------------

A strobe is accepted only in phase idle. From an accepted strobe to the
``slot_done`` of its slot, a strobe is handled as follows.

- In phase capture, arming included, the strobe abandons the slot. ABANDON_COUNT
  is incremented and STATUS[12] is set. The abandoned slot gets no
  ``slot_done`` and no write-back, and the new slot starts as from idle,
  loading a pending configuration.
- In phases measure, sort, cancel and drain the strobe is an overrun.
  OVERRUN_COUNT is incremented and the running slot continues unchanged.

A strobe presented up to 14 cycles after the RE that ends capture still
abandons the slot, and a later one is an overrun.

A slot without work passes through phases capture and drain in about two
cycles, so a strobe in that time either abandons it or counts as an overrun.
Every strobe, accepted or not, steps the slot number (section 4.3).

2.9 Slot window
---------------

The slot window runs from the cycle in which the last forwarded comb RE of the
slot is present at ``re_*`` to the cycle of ``slot_done``, with ``wb_ready``
held high. Comb REs presented up to the sixth cycle after the RE that ends
capture are still forwarded, and the window may start at one of them. It must
not exceed 71,000 cycles. SLOT_CYCLES reports it for the
last completed slot and saturates at 131,071. Its derivation is in section
12.1.

3. Cancel pass
==============

3.1 Windows
-----------

A cancel pass runs over the ``res_count`` comb REs of one symbol in windows of
N REs (N/4 SRAM words). With words = ceil(``res_count``/4) and
W = ceil(``res_count``/N), window w below W - 1 starts at RE
s\ :sub:`w` = wN, and the last window starts at
s\ :sub:`L` = 4·words - N. Window w covers REs s\ :sub:`w` to
s\ :sub:`w` + N - 1, and its input x[k] is e at s\ :sub:`w` + k, or 0 at an
index of ``res_count`` or more.

Window w owns words s\ :sub:`w`/4 to s\ :sub:`w`/4 + N/4 - 1. The last window
owns only the words from (W - 1)N/4 up. Only owned words are written, so each
RE is corrected exactly once. The last window overlaps the one before it, and
its estimate reads the overlapping words before the window before it writes
them (section 3.3).

The windows of a symbol of 819 REs at N = 32 are given below as an example.

=========  ============  ===============  =================================
Window     First RE      Words read       Words owned
=========  ============  ===============  =================================
0 to 24    32w           8w to 8w+7       8w to 8w+7
25         788           197 to 204       200 to 204
=========  ============  ===============  =================================

Lane 3 of word 204 (RE 819) lies past the band. It enters the estimate as 0
and is written as 0.

3.2 Window steps
----------------

The steps for one window are listed below.

1. Read the window's N/4 words from the symbol's SRAM.
2. Form the least-squares estimate y·conj(q) of every RE (section 5.2).
3. Inverse transform into the delay domain on the shared engine.
4. Store the taps in the tap bank of the window, and sum the tap power over
   the configured noise taps.
5. Set the threshold from the noise power and the threshold scale, and zero
   every tap whose power is below it.
6. Forward transform on the same engine and put the result back into natural
   order.
7. Re-read the original REs of each owned word, subtract the reconstructed
   signal, and write the corrected word in place.

3.3 Engine frame schedule
-------------------------

The engine is a radix-2² single-path delay-feedback pipeline that takes one
sample per cycle and runs both directions. A frame is N consecutive samples.
Its first output appears exactly ``TRANSFORM_LATENCY`` cycles after its first
input, N + log2(N) + 9 cycles, and its N outputs follow in bit-reversed order.
Frames may follow each other directly or after any gap.

Frame I\ :sub:`w` is the inverse transform of window w and F\ :sub:`w` the
forward transform of its filtered taps. Counted from the first engine input of
the pass, the frames start at the cycles below, with
G = ``TRANSFORM_LATENCY`` + ``TAP_THRESHOLD_LATENCY`` + ``TAP_READ_LATENCY`` + 2.

- I\ :sub:`0` = 0 and I\ :sub:`1` = N.
- F\ :sub:`0` = max(2N, N + G) and F\ :sub:`w` = F\ :sub:`0` + 2Nw.
- I\ :sub:`w` = F\ :sub:`w-1` - N for w of 2 or more.

After F\ :sub:`0` the engine alternates forward and inverse frames, so it is
fed 2N cycles per window. With the latencies in ``rsic_pkg`` (46, 8 and 5
cycles for ``TRANSFORM_LATENCY``, ``TAP_THRESHOLD_LATENCY`` and
``TAP_READ_LATENCY``) G is 61, and at N = 32 and 819 REs the frames start as
follows.

=============  ========  =============================================
Frame          Start     Note
=============  ========  =============================================
I0, I1         0, 32
F0             93        first forward frame
I2             125
F\ :sub:`w`    93+64w
I\ :sub:`w`    64w-3     w from 2 to 25
F25            1,693     last frame, output ends at cycle 1,770
=============  ========  =============================================

The engine takes samples only in the cycles of these frames. Its input valid
is 0 in every ``rst`` cycle and from the end of ``rst`` until the first frame
of the next pass, so no sample enters the pipeline between a reset and a
pass start. ``make rules-check`` checks this on the RTL alone, from each
``rst`` cycle to the next ``pass_start``, under the top's bench runs.

The inverse frame of window w + 1 starts at least N cycles before the forward
frame of window w, and the first corrected word of window w leaves the engine
``TRANSFORM_LATENCY`` + 3N/4 cycles after F\ :sub:`w` starts. The reads of
window w + 1 therefore precede the writes of window w, which is what the
overlapping last window needs.

3.4 Tap banks and reorder
-------------------------

The taps of window w + 1 leave the engine in bit-reversed order while those of
window w are still read in natural order, so the tap filter has two banks.
Inverse frames go to bank 0, 1, 0, 1 and so on from the start of the pass, and
forward frame w reads bank w mod 2. A bank signals that its threshold is ready
``TAP_THRESHOLD_LATENCY`` cycles after the frame's last tap, and returns a
filtered tap ``TAP_READ_LATENCY`` cycles after it is read.

The reorder unit collects the forward output by natural index. Word j of the
window is complete at output position 3N/4 + bitrev(j), with the bit reversal
taken over log2(N) - 2 bits. Words leave the reorder in completion order, not
in address order, and the reconstruct unit takes one at least every second
cycle. Write-backs within a window leave in the same order.

3.5 Symbol store access
-----------------------

Each SRAM has one port, shared by capture writes, pass reads and pass writes.
Capture and passes never overlap in time. Within a pass the port serves, in
priority order, the reconstruct write, the reconstruct re-read and the
estimate's prefetch read, which feeds a small FIFO ahead of the estimate.
Read data is valid in the cycle after ``ce_in`` and is registered before any
logic. The macro's ``rd_out`` is unknown while ``ce_in`` is low, so the read
register loads only in the cycle after a read. The macro has no write mask, so
only whole words are written.

The sequence bits of each window (2N bits) are saved when the estimate is
formed and replayed for the reconstruction.

3.6 Write-back backpressure
---------------------------

Only a cancel-with-write-back pass can stall. The whole pass datapath (engine,
tap banks, reorder, reconstruct, pass controller and SRAM requests) runs on a
clock gated by the registered signal ``advance``, through a second clock gate
``u_pass_gate``. ``advance`` is 0 when the write-back queue cannot take the
words that may still arrive. The queue holds one window of words (N/4, 8 at
N = 32) and drains one RE per cycle. A window's words reach it no faster than
one every second cycle and leave at one every fourth, and windows follow each
other 2N cycles apart, so with ``wb_ready`` held high the queue never stalls a
pass. The partition's unit simulation at 819 REs showed no stall, with a pass
of 1,791 cycles. A stall lengthens the pass and the slot. The cancel pass and
slot window limits apply with ``wb_ready`` held high.

3.7 Pass and handoff counters
-----------------------------

Every partition counts the length of its passes and handoffs as defined below.
Both maxima are cleared by arm and saturate (at 4,095 and 255).

=============  ==============================================================
Counter        Cycles counted
=============  ==============================================================
Pass           From the first SRAM read of the pass to the cycle in which
               ``done`` is high
Handoff        From the cycle in which ``done`` of a pass is high to the first
               SRAM read of the next pass, only when both are measure passes
               or both are cancel passes
=============  ==============================================================

4. Gold sequence and slot number
================================

4.1 Sequence
------------

The reference sequence is the CSI-RS sequence of TS 38.211, sections 5.2.1 and
7.4.1.5.2. The two 31-bit shift registers follow

- x1(n+31) = x1(n+3) xor x1(n), from x1(0) = 1 and x1(1) to x1(30) = 0,
- x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n), from x2(n) = bit n of
  c\ :sub:`init`,

and c(n) = x1(n+1600) xor x2(n+1600). The initial value is
c\ :sub:`init` = (2\ :sup:`10` (14n\ :sub:`s` + l + 1)(2n\ :sub:`ID` + 1) +
n\ :sub:`ID`) mod 2\ :sup:`31`, with n\ :sub:`s` the slot number (section
4.3), l the configured symbol number of the symbol slot and n\ :sub:`ID` the
beam's identity from BEAM_ID.

Comb RE i of the band uses sequence index m = ``m_start`` + i, with
a\ :sub:`i` = 1 - 2c(2m), b\ :sub:`i` = 1 - 2c(2m+1) and
q\ :sub:`i` = a\ :sub:`i` + j·b\ :sub:`i`.

4.2 Start states
----------------

A 31-bit register state holds bit j = x(n0 + j). The start state of a pass is
the state of both registers at n0 = 1600 + 2·``m_start``, so that
c(2·``m_start``) = x1[0] xor x2[0]. It goes to the partitions on
``cmd_state`` with the x1 register on bits [30:0] and the x2 register on bits
[61:31]. A partition steps the state by two per RE, eight steps a cycle in a
measure pass. In a cancel pass it saves the state at the start of each window,
the last window's included, so that the reconstruction and the overlapping
last window can replay it. Partitions never wait on each other for sequence
data.

The spine's generator jumps 128 steps a cycle, and covers the remainder in six
cycles of 64, 32, 16, 8, 4 and 2 steps. For ``m_start`` up to 6,600 a start
state is ready at most 128 cycles after it is requested. The 13-bit field
allows 8,191, for which a state takes at most 153 cycles. During capture the
generator computes the states of symbol slot 0 for all enabled beams and holds
them (8 × 62 bits), because the measure passes and the first cancel passes
follow each other faster than a state can be made. Every later state is
computed during the pass before the one that needs it. Section 12.2 shows that
this fits the shortest cancel pass.

4.3 Slot number
---------------

The slot number n\ :sub:`s` counts the slots of a frame, from 0 to 19. A
commit marks the SEQUENCE field ``slot_number`` (taken modulo 20) for loading.
At every strobe, whether accepted, abandoning or ignored as an overrun, the
slot number is loaded from that field if the load is pending, which clears
the pending flag, and is otherwise incremented modulo 20. The loaded value
therefore applies to the first strobe after the commit.

A slot keeps the slot number of the strobe that started it for all its passes,
so an overrun strobe during the slot steps the count without changing the
running slot's sequences. SLOT_NUMBER reads the slot number of the running or
last slot. A strobe edge during a core reset is not seen and does not step the
count. The count is 0 after a core reset, so the first strobe after it uses
slot number 1 unless a slot number was committed.

5. Arithmetic
=============

This section is the bit-exact definition of the datapath. The reference model
and the RTL must agree with it bit for bit.

5.1 Notation
------------

The operator >>> is an arithmetic shift right (floor). sat\ :sub:`W`\ (x)
clamps x to the W-bit signed range, and rnd1(x) = (x + 1) >>> 1. An RE is
{I[15:0], Q[15:0]} in two's complement, and the engine carries 18-bit signed
real and imaginary parts (``ENGINE_WIDTH``).

5.2 Least-squares estimate
--------------------------

For comb RE i with sequence values a, b of section 4.1,

- eI\ :sub:`i` = a·yI + b·yQ,
- eQ\ :sub:`i` = a·yQ - b·yI,

exact, and e\ :sub:`i` = 0 for i at or past ``res_count``. The estimate is
kept at 18 bits signed, because it reaches 65,536 when both input components
are -32,768.

5.3 Measure pass
----------------

The measure pass correlates the top eight bits of each RE. With
y' = y >>> 8, taken on I and on Q (8 bits signed each), e'\ :sub:`i` is the
least-squares estimate of section 5.2 formed from y'. For i from 0 to
``res_count`` - 2, p\ :sub:`i` = e'\ :sub:`i` · conj(e'\ :sub:`i+1`), that is

- p_re = eI'\ :sub:`i`·eI'\ :sub:`i+1` + eQ'\ :sub:`i`·eQ'\ :sub:`i+1`,
- p_im = eQ'\ :sub:`i`·eI'\ :sub:`i+1` - eI'\ :sub:`i`·eQ'\ :sub:`i+1`.

The partition returns ``pwr_re`` and ``pwr_im`` as the exact sums of p_re and
p_im over all i, without a final shift. A sum fits 28 bits signed and is sent
as a 32-bit signed value. Ranking needs no more precision than this. The
spine forms S, the sum over the four antennas (34 bits), and
P = S_re² + S_im², exact and unsigned (68 bits suffice), and ranks by P.

5.4 Transform
-------------

The engine computes X = DFT\ :sub:`N`\ (x), with W\ :sub:`N` =
exp(-j2π/N), by the recursive radix-2² decimation-in-frequency decomposition
below, with the fixed-point rules given. An inverse frame swaps the real and
imaginary parts at the input and at the output, which gives the inverse
transform up to scale.

Every butterfly output (BF2I, BF2II and the final radix-2 butterfly) is
sat\ :sub:`18`\ (rnd1(a ± b)) in an inverse frame and
sat\ :sub:`18`\ (a ± b) in a forward frame.

One radix-2² step on length M, M of 4 or more, input v[0] to v[M-1], is as
follows, for n3 from 0 to M/4 - 1 and k1, k2 in {0, 1}.

1. BF2I. B(k1, n) = v[n] + (-1)\ :sup:`k1` v[n + M/2] for n from 0 to
   M/2 - 1.
2. BF2II. t = B(k1, n3 + M/4), multiplied by -j when k1 = 1, which maps
   (re, im) to (im, sat\ :sub:`18`\ (-re)). Then H(k1, k2, n3) =
   B(k1, n3) + (-1)\ :sup:`k2` t.
3. Twiddle, only when M/4 is above 1. H is multiplied by
   W\ :sub:`M`\ :sup:`n3(k1 + 2k2)` as in section 5.5.
4. The M/4-point transform of H(k1, k2, ·) gives X\ :sub:`M`\ [k1 + 2k2 + 4k3].

When log2(M) is odd, the last step is M = 2, with X[0] = v0 + v1 and
X[1] = v0 - v1 under the butterfly rule. M = 1 is the identity.

5.5 Twiddle multiply
--------------------

For angle θ = -2πm/M the coefficients are wr = floor(16384 cos θ + 0.5) and
wi = floor(16384 sin θ + 0.5). The product is

- re = sat\ :sub:`18`\ ((xr·wr - xi·wi + 8192) >>> 14),
- im = sat\ :sub:`18`\ ((xr·wi + xi·wr + 8192) >>> 14).

The coefficient table is generated from these formulas and committed with its
generator.

5.6 Tap filter
--------------

The taps t[k], k from 0 to N - 1 in natural order, are the inverse transform
of the window. With p\ :sub:`k` = tI² + tQ² (unsigned),

- noise = the sum of p\ :sub:`k` over k = (``noise_first`` + j) mod N for j
  below 2\ :sup:`noise_log2`,
- threshold = (noise · ``threshold_scale``) >> (``noise_log2`` + 4),
- g[k] = t[k] if p\ :sub:`k` is at least the threshold, else 0.

``threshold_scale`` is unsigned with 4 fractional bits, and ``noise_log2`` is
at most log2(N) - 1.

5.7 Forward transform and reconstruction
----------------------------------------

f is the forward transform of g (18 bits). For each owned RE i, with f taken
at k = i - s\ :sub:`w` and a, b the sequence values of RE i,

- rI = fI·a - fQ·b and rQ = fI·b + fQ·a,
- cI = sat\ :sub:`16`\ (yI - rnd1(rI)) and cQ = sat\ :sub:`16`\ (yQ - rnd1(rQ)).

The word is written back to the SRAM with lanes at or past ``res_count`` as 0.
In a cancel-with-write-back pass each owned RE below ``res_count`` is also
sent to write-back at the address {symbol number of the slot,
``first_subcarrier`` + comb offset of the slot + 4i}. The order of
write-backs is free.

6. Floorplan
============

6.1 Die and partitions
----------------------

The die is a wide rectangle of 654.912 by 201.15 um, with the spine as a vertical
column in the middle and two partitions on each side. The arrangement is
shown below, north at the top.

::

               north edge: wb_*, scan_out (above the spine)
    +-------------------------+-------+-------------------------+
    | SRAM x4   u_antenna1 MY |       | u_antenna3 R0   SRAM x4 |
    +-------------------------+ spine +-------------------------+
    | left channel, 8.64 um   |  (H)  | right channel, 8.64 um  |
    +-------------------------+       +-------------------------+
    | SRAM x4   u_antenna0 MY |       | u_antenna2 R0   SRAM x4 |
    +-------------------------+-------+-------------------------+
    ^ clk_core    south edge: re_*, scan_in, scan_en (below the spine)
    west edge, at the left channel: clk_reg, rst_*, reg_*, slot_*

The right instances are placed R0 and the left instances MY, so every
partition has its ports toward the spine and its SRAMs toward the outer edge.
The partitions stand flush with the east and west edges of the core, which is
inset by 1.728 um (32 sites) east and west and by four rows (1.08 um) south
and north, so that no supply rail lies on the die edge. The south partitions
stand at 1.152 um, the first multiple of 0.192 um (the M4 and M6 pitches) in
the core, so that their pins lie on track.

The channel between the two partitions of a side is 8.64 um, the common
multiple of the row height (0.27 um) and the M4 and M6 pitches, so that the
north partitions keep their pins on track and the rows stay whole. A channel
of the full 10 um would break both grids. The spine is as wide as its cells
need at 54% utilization after 15% growth, over the core height, plus the two
partition keep-outs of 1.08 um, rounded up to 1.728 um, 50.112 um in the
layout handed over. The die size is derived in section 12.4.

Partitions route on M1 to M6, and the top on M1 to M7. M8 and M9 carry power
only.

6.2 Partition
-------------

The partition is 300.672 by 95.04 um, with its ports on its west edge and
its four SRAMs in one row along its east edge. The height is fixed at
95.04 um, a multiple of 8.64 um, so that the four stacked and mirrored copies
keep their pins on track and the top's rows whole. It holds the SRAM row and
its keep-out, with the core inset by 1.08 um on every side.

The width is set at each floorplan from the synthesized cell area. The core
area is the SRAM area plus that cell area times 1.154 over 0.54, the core
width is that over the core height of 92.88 um, and the outline adds the two
core margins, rounded up to 1.728 um and never less than 190.08 um. The factor
1.154 is the growth from scan, tree and repair measured on a routed partition
with register clock gating (section 12.4), and 1.728 um is the common
multiple of the site (0.054 um) and the vertical track pitches, so that
mirrored copies stay on track.

The SRAMs (16.72 by 84.0 um each, pins on the left edge in M4) stand flush
with the east edge of the core, in R0 so that their pins face the logic, with
slot 0 westmost. They are 2.864 um apart, about 60 M5 tracks, so that each pin
can climb from M4 to M5 and M6 and pass west over its neighbours, and their
pitch is 19.584 um (408 M5 tracks). The row is centred in height on a multiple
of the M4 pitch, so that every SRAM pin lies on an M4 track. Each SRAM has a
keep-out of 1.44 um east and west and 1.08 um north and south, in which the
rows are cut.

The partition's 343 pins lie on M4 along its west edge, each on a track of its
own and spread evenly within its group. The clock pin is at the middle of the
edge, so that the four partition clock pins lie symmetrically about the die
center, and each half keeps 1 um clear of it. The groups are listed below from
south to north.

============  ============================================================  =====
Position      Ports, from south to north                                    Pins
============  ============================================================  =====
Lower half    ``scan_en``, ``scan_in``, ``cfg_*``, ``cap_*``, ``cmd_*``,    190
              ``rst``, ``clk_enable``
Middle        ``clk``                                                       1
Upper half    ``done``, ``pwr_re``, ``pwr_im``, ``stat_*``, ``wb_ready``,   152
              ``wb_valid``, ``wb_addr``, ``wb_data``, ``scan_out``
============  ============================================================  =====

In the lower half the scan inputs come first, then the static configuration,
capture and command, with ``rst`` and ``clk_enable`` beside the clock. Each
half spans 45.4 um, a pin pitch of about 240 nm in the lower half and 300 nm
in the upper half.

6.3 Top-level pins
------------------

The top-level pins are placed on the edges below. The RE ingress and the scan
inputs enter on M5 on the south edge below the spine, and the write-back and
the scan outputs leave on M5 on the north edge above it, each antenna's group
on the side of its partition. The west-edge ports are on M4 at the left
channel, and ``clk_core`` enters on M7 on the south edge at the southwest
corner.

==========================  =====  =============================================  =====
Edge and position           Layer  Ports, in order                                Pins
==========================  =====  =============================================  =====
South, southwest corner     M7     ``clk_core``                                   1
West, at the left channel   M4     ``clk_reg``, ``rst_reg_n``, ``reg_*``,         80
                                   ``rst_core_n``, ``slot_strobe``,
                                   ``slot_done``, from south to north
South, below the spine      M5     ``re_*`` of antennas 0 and 1, ``scan_en``,     234
                                   ``scan_in``, ``re_*`` of antennas 3 and 2,
                                   from west to east
North, above the spine      M5     ``wb_*`` of antennas 0 and 1, ``scan_out``,    237
                                   ``wb_*`` of antennas 3 and 2, from west to
                                   east
==========================  =====  =============================================  =====

The south and north pins share the spine's width less 0.5 um at each end,
49.1 um, a pitch of about 208 nm, or 4.3 tracks of M5. The west pins share the
channel less 0.5 um at each end, 7.64 um, a pitch of about 95 nm, or 2 tracks
of M4.

6.4 Spine and channels
----------------------

The spine contains all top-level logic. Its ingress registers sit at the south
edge and its write-back registers at the north edge, each beside their pins,
and its sequencer and configuration near the die center. The left channel
carries the clock trunk and the wires of the west-edge ports, with their
repeaters. Soft placement blockages keep the placer's other cells out of both
channels.

7. Clocking
===========

7.1 Clocks
----------

The clocks in each mode are listed below. The clock and mode names are fixed.

=============  ========================================  ==========  ==========
Clock          Port                                      ``func``    ``shift``
=============  ========================================  ==========  ==========
``clk_core``   ``clk_core`` (top), ``clk`` (partition)   1.0 ns      10.0 ns
``clk_reg``    ``clk_reg`` (top only)                    5.0 ns      10.0 ns
=============  ========================================  ==========  ==========

``clk_reg`` is asynchronous to ``clk_core``. Every clock has a setup
uncertainty of 30 ps and a hold uncertainty of 8 ps in both modes.

7.2 Clock structure
-------------------

The ``clk_core`` trunk runs from the southwest corner pin north on M7 over the
outer edge of ``u_antenna0`` to the left channel, then east through the
channel with repeaters to a distribution point at the die center. From there a
symmetric H, with a buffer for each partition clock pin at its ends, reaches
the four partition clock pins, and a tree of its own reaches the spine
registers, with delay added to match the partitions' internal insertion. ``clk_reg`` has a small tree of its own in the spine.

Inside the partition the clock gate ``u_clock_gate`` sits at the clock pin. A
balanced tree serves the registers, and a separate, shorter branch serves the
four SRAM clock pins. The ``rst`` and ``clk_enable`` input registers are on
the ungated clock (section 8.2).

Each partition's clock runs only while the partition has work. With
``scan_en`` low, the gate passes the clock edge that follows every cycle in
which the partition's ``rst`` or ``clk_enable`` register is high, and no
other. The sequencer sets ``clk_enable`` when a slot with work starts, at
least 3 cycles before arm, and clears it when it gives ``slot_done``. The
gated clock therefore runs in every cycle from arm to ``slot_done`` and is
stopped in phase idle, from the fourth cycle after ``slot_done`` until the
next slot with work starts, except during a core reset. A slot abandoned by a
strobe keeps it running into the slot that replaces it, and a slot without
work leaves it stopped. The first rule of this paragraph (the gate passes
exactly the edges that follow a cycle with ``rst`` or ``clk_enable`` high) is
checked on the RTL alone by ``make rules-check``, under the top's bench runs;
no port of the block shows it, and the netlists are not checked.

7.3 Insertion budget
--------------------

The planned insertion at SS is given below.

===================================  ========
Segment                              Planned
===================================  ========
Corner pin to die center             180 ps
Die center to partition clock pin    40 ps
Partition pin to registers           260 ps
Partition pin to SRAM clock pins     180 ps
Total to registers (limit 595 ps)    480 ps
Total to SRAM clock pins             400 ps
===================================  ========

Skew is measured over the clock pins of every register in the spine and the
four partitions, the ungated partition input registers included, and must
stay within 100 ps. The SRAM clock pins carry a planned offset (section 7.4),
so they are reported per group, with their insertion, the spread within the
group and their offset from the registers of their partition. The flat clock
report gives insertion and skew per instance and per SRAM group.

7.4 SRAM branch offset
----------------------

The four SRAM clock pins have a branch of their own. The clock stage takes
them off the pass clock before the register tree is built, then taps the
tree and drives each pin (25 fF) from a ``BUFx8`` leaf buffer beside it. The
plan puts them about 80 ps ahead of the registers at SS, so that the SRAM
inputs gain hold margin at FF (section 12.5). The offset is one value built
into the shared partition abstract, so it must suit every copy at SS and FF.

The built branch does not reach that offset. In the partition handed over
the clock gate and the root buffer of the pass-clock tree stand 143 um from
the partition's west edge, and the SRAM clock pins lie along the north end
of the SRAM row at the east edge, 123 to 182 um from the root (x and y
added). No clock net below the root buffer arrives early enough to leave
room for a stage before the target, so the branch taps the root buffer's
output, which arrives at 170.6 ps at SS. The distance then takes a
repeater, a buffer at the SRAM row and the leaf buffers. At the clock stage
the target was 250.0 ps (80 ps before the 330 ps that the stage aims the
registers at), and the fastest branch arrived at 331.6 ps (the stage's
log). The stage keeps the fastest branch with a warning in that case instead
of stopping, so the SRAM clock pins arrive close to the register mean.

The offset window is therefore -80 to 0 ps at SS, against the mean of the
partition's registers: an SRAM clock pin may arrive up to the planned 80 ps
ahead, and never behind, since a late SRAM clock takes hold margin from the
SRAM inputs at FF. ``make check-targets`` fails on a pin outside it.

The arrivals on the routed partition handed over are listed below. They are
mean late arrivals of the rising ``clk_core`` edge from the partition clock
pin in ``func`` mode, with the partition's extracted parasitics and 5% OCV,
each corner timed in a session of its own (the SS column of the first five
rows is that of ``make check-targets``; Run record: integration figures,
section 3). The last row takes the offset against the 141 registers that
launch into the SRAM inputs.

===============================================  ==================  ==================
Sinks                                            SS                  FF
===============================================  ==================  ==================
Registers (12,291), mean                         320.6 ps            222.0 ps
Registers, earliest to latest                    291.1 to 348.5 ps   181.7 to 257.4 ps
SRAM clock pins (4), mean                        312.5 ps            223.3 ps
SRAM clock pins, earliest to latest              308.0 to 315.5 ps   219.1 to 226.2 ps
Offset from the registers                        -8.1 ps             +1.3 ps
Offset from the registers driving SRAM inputs    +3.3 ps             +9.5 ps
===============================================  ==================  ==================

From the top's ``clk_core`` pin, with the top's derates, the flat clock
report of the ``make signoff`` run reads each partition's SRAM group 8.1 ps
ahead of its registers at SS and 1.3 ps behind them at FF; the four copies
stand within 6.6 ps of each other.

Hold at the SRAM inputs is therefore closed by the flow's hold repair, as at
every other endpoint, and its buffers count toward the 10% hold-buffer
limit. Section 12.5 gives the slacks and the buffer count.

7.5 Port budgets
----------------

The port budgets of Calamine-RSIC Interface, section 2.4, count from the mean
clock arrival at the block's registers. The modem's clock controller takes
that mean arrival as its reference, so the insertion from the corner pin to
the registers is not part of any port budget. An output register clocked at
the mean arrival has 1,000 - 500 - 30 = 470 ps from its own clock edge to a
``wb_*`` pin, whatever the insertion, and an ingress input with a minimum
delay of 0 needs no hold delay beyond the registers' small offset from the
mean. This is how the planned 480 ps insertion and the 500 ps output delays
are met together. Registers on port paths sit close to the mean arrival,
because a register clocked far from it spends its own offset out of the
budget.

7.6 Crossings
-------------

The only crossings between ``clk_core`` and ``clk_reg`` are in the register
bridge (Calamine-RSIC Interface, section 3). Every crossing signal passes a
two-flop synchronizer ``rsic_sync``, and the address and data that travel with
it are held stable under the handshake. The crossing paths are bounded by a
maximum delay and have no hold check. The reset inputs are asynchronous and
are synchronized in their own domains.

7.7 Register clock gates
------------------------

Below the slot gate ``u_clock_gate`` and the pass gate ``u_pass_gate`` the
partition holds 175 register gates, each an ``rsic_clock_gate`` instance
whose clock is the slot or pass clock of its unit and whose test enable is
``scan_en``. A register gate is never placed behind another, so at most two
gates stand between the partition clock pin and any flop, and the SRAM clock
pins stay behind the pass gate alone. The rules are as follows.

- Every register group of eight bits or more that loads under one enable (a
  word of an array, a pipeline register, a configuration field) is clocked
  through a gate with that enable and has no hold multiplexer. Smaller
  groups keep their multiplexer.
- A register with a synchronous reset is clocked during reset: its gate's
  enable is its load enable ORed with the partition's registered ``rst``.
- A unit whose data registers load in every cycle of a pass is gated as a
  whole. Its enable is the OR of its input valid and every valid still in
  its pipeline, so that a stopped unit holds no valid data.
- A word of an array inside a unit gated as a whole has its own gate, whose
  enable is the word's write qualified by the unit's valid. The gate hangs
  on the unit's clock and not behind the unit's gate.
- Every enable fires in the cycle in which the register loaded before the
  gates were added. A long enable is decoded a cycle early and registered.

The gates by unit are listed below. The flop counts are those of the
synthesized partition (751 flops behind the slot or pass gate alone, and
the two ungated input registers).

========================  ======  ======  =======  ==========================================================
Unit                      Clock   Gates   Flops    Gated registers and their enables
========================  ======  ======  =======  ==========================================================
``u_transform``           pass    1       2,642    Whole unit, on its input valid, every stage, twiddle and
                                                   output valid, or ``rst``
``u_tap_filter``          pass    68      3,200    Whole unit, on its valids, ``clear`` or ``rst``. Each of
                                                   the 64 tap-bank words on its write, the two thresholds on
                                                   their step, the noise sum on its last energy valid
``u_writeback_queue``     slot    9       1,216    Each of the 8 words on a ``push`` to it, the write-back
                                                   beat registers on ``send``
``u_reorder``             pass    32      1,152    Each of the 32 lane entries on a result to its index
``u_reconstruct``         pass    2       811      Stages 2 to 5 on ``word_take``, any stage valid or
                                                   ``rst``. Stage 1 on ``word_take``
``u_beam_power``          pass    3       607      Pipeline on its valids or ``rst``. Previous estimate and
                                                   sums on their valids, ``clear`` or ``rst``
``u_ls_estimate``         pass    4       568      Each of the 3 FIFO words on its write, the popped word on
                                                   ``pop``
``u_symbol_store``        pass    4       512      Each of the 4 read-hold words on its read return
``u_sequence_stepper``    pass    34      380      State on a load or step, saved state on a step with save,
                                                   each of the 32 replay words on its record
``u_capture``             pass    10      320      Expected count of each slot on ``arm``, ``rst`` or a beat.
                                                   Packing word and its 4 lanes on a placed beat, SRAM write
                                                   port on a flush or a pending write
``u_pass_control``        both    7       66       Prefetch position and the two frame timers (pass clock),
                                                   pass and handoff timers and their maxima (slot clock),
                                                   each ORed with ``rst``
``rsic_antenna``          slot    1       64       ``pwr_re`` and ``pwr_im`` on ``arm``, ``rst`` or the end
                                                   of a measure pass
========================  ======  ======  =======  ==========================================================

In ``shift`` every register gate is open, as the slot and pass gates are.
The enable of each gate is timed by the gate cell's own setup and hold arcs
against the gate's clock pin, with no timing exception. A gate is placed
with its register group, and the clock tree takes each gate as one of its
stages, so that gated and ungated flops share the insertion of section 7.3.

8. Reset
========

8.1 Reset synchronizers
-----------------------

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset. ``rst_core_n`` and ``rst_reg_n`` are asynchronous,
active low, and each is sampled by two flops in its own domain
(``u_core_reset`` and ``u_reg_reset``). The synchronized reset is active high.
It takes effect within 3 cycles of its pin falling and ends within 3 cycles of
the pin rising. Address, data and read-data holding registers of the register
bridge have no reset.

8.2 Core reset alone
--------------------

A core reset returns all ``clk_core`` control logic to its reset state: the
configuration (shadow and active copies, pending flags, slot number and
counters), the sequencer in phase idle, the ingress, the write-back skid
buffers and port registers, and the core side of the register bridge,
including its request edge detector, which resets to 0. The spine drives each
partition's ``rst`` from a register for at least 4 cycles, and the partition
clears every control register in one ``rst`` cycle. The partition's ``rst``
and ``clk_enable`` registers are on the ungated clock and the gate enable is
their OR, so a gated partition is reopened by the reset. SRAM contents are not
cleared, and none is read before it is written in a slot.

During a core reset no port behind it accepts a transfer. REs are ignored,
strobe edges are ignored (a ``slot_strobe`` still high when the reset ends is
not a strobe, Calamine-RSIC Interface, section 4), ``wb_valid`` and
``slot_done`` are 0 from the fourth ``clk_core`` cycle after ``rst_core_n``
falls until the reset ends, and a register access waits. A slot in progress is lost without ``slot_done``,
and write-backs not yet accepted are dropped. The ``clk_reg`` side keeps
running. Calamine-RSIC Interface, section 3.3 gives the outcome of a register
access that meets the reset.

8.3 Register reset alone
------------------------

A register reset returns the ``clk_reg`` side of the register bridge to idle
and holds ``reg_ack`` at 0. All configuration is in ``clk_core``, so the
register map and a running slot are not affected. After the reset the bridge
starts an access only once the core's acknowledge is low.

8.4 Both resets
---------------

When both resets are applied, each domain behaves as above. The order in which
they end is free. A request raised while only the core is still in reset waits
and is performed once after it.

8.5 Minimum lengths
-------------------

Each reset must be held low at least as long as given below.

==============  ===============  =============================================
Reset           Minimum          Covers
==============  ===============  =============================================
``rst_core_n``  40 ns            40 ``clk_core`` and 8 ``clk_reg`` cycles: the
                                 synchronizer, the partitions' ``rst`` of at
                                 least 4 cycles, and the withdrawal of a
                                 register request acknowledged just before the
                                 reset
``rst_reg_n``   40 ns            8 ``clk_reg`` cycles: the synchronizer and the
                                 bridge's handshake state
==============  ===============  =============================================

The withdrawal takes at most about 21 ns. The core's acknowledge can rise up
to 3 ns after ``rst_core_n`` falls, takes up to 15 ns to be seen and answered
on the ``clk_reg`` side, and the withdrawn request takes 3 ns more to reach
the core's edge detector. A core reset of 40 ns outlasts it, so the core
never leaves reset while an acknowledged request is still high at its edge
detector.

9. Modes
========

The two modes are described below.

===========  ===========  ========================================================
Mode         ``scan_en``  Behaviour
===========  ===========  ========================================================
``func``     0            Both clocks at their functional periods, full function
``shift``    1            Both clocks at 100 MHz, every flop shifts its chain
===========  ===========  ========================================================

In ``shift`` the test enable of every clock gate is driven by ``scan_en``, so
the partition gate, the pass datapath gate and every register gate
(section 7.7) are open, and the flops take their scan inputs. No function is defined in ``shift``. SRAM contents are not
kept across a shift, and both resets must be applied before functional use.

10. Power grid
==============

The supply is 0.7 V at TT. The grid is layered as listed below. Every strap
layer carries VDD and VSS in pairs.

========  ==========  ========  ========  ==================================================
Layer     Level       Width     Pitch     Use
========  ==========  ========  ========  ==================================================
M1, M2    both        0.018 um  0.54 um   Followpins of the standard-cell rows
M5        partition   0.12 um   4.896 um  Straps between the SRAM pin columns, joined to
                                          the SRAMs' M4 supply rails
M6        partition   0.288 um  5.4 um    Straps that are the partition's supply pins
M5, M6    top         as above  5.4 um    Straps over the spine and the channels
M7        top         0.544 um  10.8 um   Straps across the die, joined down to the
                                          partitions' M6 pins
M8, M9    top         1.6 um    21.6 um   Straps that carry power only, bumps on M9
========  ==========  ========  ========  ==================================================

The partition's M5 pitch is a quarter of the SRAM pitch, and each VDD and VSS
pair is centred between two SRAM pin columns, so that no strap lies over a pin
column. The SRAM supply rails are M4 stripes across the macro, which the M5
straps passing over it take down. The via arrays from M6 to M9 use cut pitches
of 0.078 um in V6 and V7 and 0.114 um in V8, which their spacing rules need.

The block draws an estimated 100 to 130 mW, of which 48 mW is in the SRAMs at
3 mW each. That is about 0.9 W/mm² over the die as placed, and 1.5 W/mm² over
the planned die. The static drop is analyzed per rail. The top's drop is
analyzed with sources at the bump positions, about 50 um apart for each rail,
each bump modelled as several points across its 16 um pad and never over
whole straps. A partition is analyzed fed from its M6 pins. The 3% limit is
shared between the levels, because their drops add (section 12.7).

11. Scan
========

Every flop is a scan flop. The ASAP7 scan flop ``SDFH`` has only an inverted
output, so the chains invert. The chains are listed below.

=============  ======  ============  ==================================
Level          Chains  Clock         Top ports
=============  ======  ============  ==================================
Partition a    8       ``clk_core``  ``scan_in/out[8a+7:8a]``
Spine          4       ``clk_core``  ``scan_in/out[35:32]``
Spine          1       ``clk_reg``   ``scan_in/out[36]``
=============  ======  ============  ==================================

The chains of a partition are balanced within one flop, and no chain leaves
its partition or mixes clocks. Chains are stitched by placement and flushed by
the project's shift simulation. In the RTL the scan outputs are tied to 0.

12. Derivation of sizes and margins
===================================

12.1 Slot cycle budget
----------------------

The cancel pass follows from the schedule of section 3.3. At N = 32 and 819
REs the last forward frame F25 starts at 1,693, and its last output leaves the
engine at 1,693 + 32 + 46 - 1 = 1,770. The datapath around the engine takes 3
cycles from an SRAM read to the engine input, 1 cycle from a word's last lane
to the reorder's output, and 3 cycles from a re-read to the write, and the
reconstruct unit takes a word every second cycle. The reference model's
schedule then places the first SRAM read 3 cycles before the first engine
input and the last write at 1,776, with ``done`` at 1,777. A cancel pass is
therefore 1,780 cycles by the model. The partition's own unit simulation
measured 1,791 cycles at 819 REs. Both are below the 1,900 at which the
engine would have to take two samples per cycle, and below the 2,000-cycle
limit.

A measure pass reads one word per cycle and takes about words + 10 = 215
cycles. The handoff path is one cycle each to the spine's input register, the
sequencer, the command register, the partition's input register, the pass
controller and the SRAM pins, 6 cycles against the limit of 8.

The budget of one slot with 8 beams, 4 symbols, 819 comb REs and ``wb_ready``
high is given below. The cancel passes are taken from the model's schedule,
and the other phases are the planned figures that the model's slot estimate
also uses.

====================================  ===================  ==============
Phase                                 Cycles (model)       Bound
====================================  ===================  ==============
Capture end to first measure pass     16                   states held
8 measure passes                      8 × 215 = 1,720
7 measure handoffs                    7 × 6 = 42           8 each
Power sums and sort                   80
32 cancel passes                      32 × 1,780 = 56,960  2,000 each
31 cancel handoffs                    31 × 6 = 186         8 each
Final write-back drain                64
Total                                 59,068               71,000
====================================  ===================  ==============

The margin is about 11,900 cycles (17%). With the unit simulation's pass of
1,791 cycles the slot takes 59,420 cycles, and even with every cancel pass at
the 2,000-cycle limit it takes 66,108 cycles. The held states of 8 beams take
at most 1,010 cycles at ``m_start`` up to 6,600, which the capture of four
819-RE symbols exceeds, so they are ready when capture ends. When the measure
symbol is not slot 0, its states are recomputed after capture, which adds up
to 1,010 cycles to a slot that then has fewer symbols to process.

12.2 Shortest cancel pass and the start states
----------------------------------------------

At the smallest ``res_count``, N = 32 REs, a cancel pass is one window. F0
starts at 93, its output ends at 170, and the reference model's schedule
gives 185 cycles for the pass. The state for the next pass is requested when
the current pass is launched, and it is ready within 128 cycles at
``m_start`` up to 6,600 and within 153 cycles at 8,191 (section 4.2). It is
therefore ready before the current pass ends, and the handoff stays at its 6
cycles. Measure passes and the first symbol's cancel passes use the held
states.

12.3 SRAM accesses per pass
---------------------------

A cancel pass at 819 REs and N = 32 reads 26 × 8 = 208 words for the
estimates, re-reads the 205 owned words and writes them, 618 accesses in
1,780 cycles, about a third of the port's cycles. In each 64-cycle window
period, the reconstruction of a window takes its 8 re-reads and 8 writes
within 18 cycles of its first word completing, and the 8 prefetch reads of a
later window fall around that window's inverse frame. Where the two meet,
the prefetch read waits, and in the model's schedule no prefetch read misses
its deadline. A measure pass reads 205 words in about 215 cycles, and capture
writes 205 words per symbol.

12.4 Partition outline and die
------------------------------

Utilization is standard-cell area (taps, tree, repair and hold buffers
included, fill excluded) over the core area less the SRAM area, and must be
54%. The core area of the outline is therefore the SRAM area plus the routed
cell area over 0.54. The four SRAMs take 4 × 16.72 × 84.0 = 5,618 um².

The partition's outline is set from its synthesized cell area and the
growth from scan, tree and repair, 1.154, measured on the first partition
routed with register clock gating (commit dc997a2, Run record: register
clock gating): 11,919.9 um² of standard cells routed from 10,333.3 um²
synthesized. The synthesized area of the layout handed over, the same
10,333.3 um² (its floorplan's ``reports/outline.txt``), gives
5,618 + 10,333.3 × 1.154 / 0.54 = 27,700 um² of core, 298.24 um wide at the
core height of 92.88 um, and an outline of 300.672 by 95.04 um (28,576 um²)
after the margins and the rounding. Scan, tree and repair at another density
may grow the area by another factor, so the utilization of each routed
partition is measured again (``make check-targets``); the layout handed over
reads 53.17%.

The die follows from the partition. Two partitions of 95.04 um and the
8.64 um channel, placed from the first M4 and M6 track position in the core
and rounded up to whole rows, give a core 198.99 um high, and the die is
201.15 um high with the 1.08 um margins. Two partitions of 300.672 um and a
spine of 50.112 um give a core of 651.456 um, and the die is 654.912 um wide
with the 1.728 um margins, 131,736 um².

12.5 Clock insertion and hold offset
------------------------------------

The planned insertion to the registers is 480 ps, 115 ps inside the 595 ps
limit, and the SRAM clock pins were planned at 400 ps, 80 ps before the
registers of their partition. The SRAM's timing view is typical only and is
derated by 10%, so its 50 ps hold becomes 55 ps, and with 8 ps of
uncertainty an SRAM input needs 63 ps of hold. At FF the cells run at about
0.58 of their SS delay, so the partition's planned 260 ps and 180 ps
branches become 151 and 104 ps. The 5% OCV derate is taken against the
offset (register branch early, SRAM branch late), which leaves
143.3 - 109.6 = 34 ps. A scan flop's clock-to-output at FF is 30 to 45 ps,
so with the planned offset an SRAM input would meet hold with a slack of +1
to +16 ps before its wire delay.

The routed partition handed over has a mean register insertion of
320.6 ps at SS, and its SRAM clock pins stand 8.1 ps ahead of the registers
at SS and 1.3 ps behind them at FF (section 7.4). At FF the registers that
drive the SRAM inputs are clocked at 186.4 ps on average at their early
arrival, and the SRAM clock pins at 223.3 ps at their late arrival. The
SRAM's capture edge thus follows the launch by about 37 ps before the
common-path credit, and an SRAM input gets its hold from hold buffers. The flow repairs hold at
FF to a margin of 10 ps above the 8 ps uncertainty after the clock tree, at
global route and in the ECO, with ``BUFx2_ASAP7_75t_R`` buffers of about
15 ps each at FF. The margin is kept because the flat analysis reads hold
inside a partition slightly worse than the partition alone.

The hold requirement of every SRAM input is the derated 55 ps in every
analysis: the partition's SDCs and the flat session set the SRAM's early
and late check derates to 1.10. The SRAM inputs of the layout handed over,
timed at FF with extracted parasitics by ``make sram-hold`` in the ``make
signoff`` run (the partition
alone with its own SDC, and the four copies flat with the top's), are
listed below. The slacks rest on the SRAM's typical-only view and are
estimates.

================================================  ==============================  ==============================
Figure at FF                                      ``func``                        ``shift``
================================================  ==============================  ==============================
SRAM inputs                                       552 a partition, 2,208 flat     the same
Hold requirement                                  55.00 ps + 8 ps uncertainty     the same
Worst hold slack, partition alone                 +8.8 ps (``wd_in[125]`` of      +8.8 ps (the same pin)
                                                  the first SRAM)
Mean hold slack, partition alone                  +43.7 ps                        +43.7 ps
Worst hold slack, flat                            +8.8 ps (the same pin of         +8.8 ps (the same pin)
                                                  ``u_antenna2``)
Inputs below 0 ps                                 none                            none
================================================  ==============================  ==============================

The hold-buffer area of each stage's database in the layout handed over is
listed below, counted as section 1.2 states by the census of
``scripts/check_targets.tcl`` (for the final databases in ``make
check-targets`` of the ``make signoff`` run, for the earlier stages by the
same script on their databases; Run record: integration figures, section
5). No later stage removes, resizes or renames
a hold buffer, so each figure is the sum of the buffers that hold repair
inserted up to that stage; the ECO of either level added none.

=================  ==============================  ==============================
Database           Partition                       Top
=================  ==============================  ==============================
``5_clock.odb``    3,783 cells, 275.9 um², 2.38%   1,364 cells, 99.4 um², 2.00%
``6_grt.odb``      5,214 cells, 380.2 um², 3.23%   1,891 cells, 137.9 um², 2.74%
``final.odb``      5,214 cells, 380.2 um², 3.23%   1,891 cells, 137.9 um², 2.74%
=================  ==============================  ==============================

With four partitions, the whole block has 22,747 hold buffers in its final
databases, 1,658.7 um² or 3.19% of its 52,053.1 um² of standard cells,
against the limit of 10%.

12.6 Port budgets
-----------------

At the top level, an output register clocked near the mean arrival has
470 ps, less its offset from the mean, for clock-to-output, the output buffer
and the wire to its pin, and the slow output ``slot_done`` is launched from a
register beside its west pin. An input register has 1,000 - 450 - 30 = 520 ps
from the RE ingress pins and 470 ps from ``slot_strobe`` and ``wb_ready``.
The register port has 2.0 ns in and out on a 5.0 ns ``clk_reg`` period.

Every partition port is registered on both sides, so each crossing path runs
from a register in one level to a register in the other within one cycle.
The partition's budgets count from the mean clock arrival at the partition's
registers. The share of a port path outside the partition, at SS with LVT
cells and the 5% derate, is made up as follows.

==================================================  ========  ========
Part of the path outside the partition              Input     Output
==================================================  ========  ========
Spine ``SDFHx1`` clock to output into 4.5 fF        81 ps
Top-level wire, 100 um of M4 with two ``BUFx4``     120 ps    120 ps
Port-register skew allowed at the top               30 ps     30 ps
Spine register setup                                          31 ps
Total                                               231 ps    181 ps
==================================================  ========  ========

Each port is given 300 ps, which covers the outside share with 69 ps to spare
on inputs and 119 ps on outputs, and leaves 1,000 - 300 - 30 = 670 ps inside
the partition for the wire between the pin and its port register. The scan
ports are wired straight to the top-level pins, so their budget is the top's
scan budget plus an allowance for the top-level wire, 200 ps in ``func`` and
500 ps for up to 300 um of wire in ``shift``. The budgets of the partition are
listed below. Every minimum delay is 0.

=========  ================================================  ========  =========
Direction  Partition ports                                   ``func``  ``shift``
=========  ================================================  ========  =========
in         ``rst``, ``clk_enable``, ``cap_*``, ``cmd_*``,    300 ps    300 ps
           ``cfg_*``, ``wb_ready``
out        ``done``, ``pwr_*``, ``stat_*``, ``wb_valid``,    300 ps    300 ps
           ``wb_addr``, ``wb_data``
in         ``scan_in``                                       400 ps    2,500 ps
out        ``scan_out``                                      400 ps    2,500 ps
=========  ================================================  ========  =========

The top-level scan budgets that these rest on are listed below, with minimum
delays of 0.

=========================================  ============  ==========  ===========
Top-level ports                            Clock         ``func``    ``shift``
=========================================  ============  ==========  ===========
``scan_in[35:0]``, ``scan_out[35:0]``      ``clk_core``  200 ps      2,000 ps
``scan_in[36]``, ``scan_out[36]``          ``clk_reg``   2,000 ps    2,000 ps
=========================================  ============  ==========  ===========

12.7 IR drop split
------------------

Static drop within 3% per rail is 21 mV at 0.7 V. A partition fed from its M6
pins is expected to drop about 0.2%, while the top's M9 and M8 carry most of
the drop. A single source point per bump at a 50 um pitch gave 2.7% in a
comparable case, which is why the bumps are modelled as points across each
pad. The limit is therefore shared as 0.5% (3.5 mV) in the partition and
2.5% (17.5 mV) in the top. At 130 mW each rail carries about 186 mA.

12.8 Transform length
---------------------

The partition was first synthesized in Yosys against the ASAP7 RVT SS
library, as a quick count with the SRAMs and clock gates as black boxes
(Run record: first synthesis and TRANSFORM_LENGTH). The counts are given
below.

========================================================  ==============
Partition RTL                                             Cells
========================================================  ==============
N = 64, first complete RTL                                108,239
N = 32, first complete RTL                                87,646
N = 32, measure pass on the top eight bits of each RE     71,538
========================================================  ==============

Both lengths are far above the planned 26,000 cells, so N was set to 32, the
end of the accepted range nearest the plan. At 64 the partition would also
exceed the sign-off size bar of 1.5 times the locked 52,000 cells. The excess
comes from flop storage. The tap banks, reorder lanes, feedback delays and
write-back queue hold about 13,000 bits, and ASAP7 has no flop with an
enable, so every stored bit costs a scan flop and a multiplexer. Correlating
only the top eight bits of each RE (section 5.3) cut the beam-power unit from
about 22,000 to 6,000 cells. The last count still has a 16-word write-back
queue, which was then cut to one window (section 3.6). The flow's own
synthesis of the RTL handed over, with the register clock gates of section
7.7, counts 68,595 cells in the partition (section 13).

The shorter transform costs little. On the workload case the reference model
gives an interference reduction of 6.7 dB at N = 32 against 7.3 dB at 64, and
a cancel pass of 1,780 cycles against 1,849.

13. Figures of the layout handed over
=====================================

The figures of the layout handed over, the build of c555479 made by one
``make signoff`` run from a clean checkout (Run record: clock insertion), are
listed below with the part of that run that made them. The bench figures are
those of the top's sign-off, whose bench runs passed on the RTL. The figures
of earlier builds are in the run records and the Calamine-RSIC run table.

+----------------------------------+--------------------+----------------------------+------------------------------+
| Figure                           | Planned            | Run                        | Result                       |
+==================================+====================+============================+==============================+
| Partition cells and flops        | 26,000 cells       | partition sign-off         | 68,595 cells synthesized,    |
|                                  |                    | (design)                   | 12,291 flops                 |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Spine cells and flops            | 11,000 cells       | top sign-off (design)      | 29,983 cells synthesized,    |
|                                  |                    |                            | 5,727 flops                  |
+----------------------------------+--------------------+----------------------------+------------------------------+
| ``TRANSFORM_LENGTH``             | 64                 | Run record: first          | 32                           |
|                                  |                    | synthesis and              |                              |
|                                  |                    | TRANSFORM_LENGTH           |                              |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Cancel pass (``pass_cycles``)    | 1,780 (model)      | bench, workload run        | 1,791                        |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Handoff (``handoff_cycles``)     | 6                  | bench, workload run        | 6                            |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Slot window (``slot_cycles``)    | 59,068 (model)     | bench, workload run        | 59,369                       |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Partition outline                | 54% of the routed  | partition floorplan; make  | 300.672 by 95.04 um; 53.17%  |
|                                  | cell area          | check-targets              | routed                       |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Timing with extracted            | no violation       | partition sign-off         | setup +10.8 ps SS, hold      |
| parasitics, partition, both      |                    |                            | +7.9 ps FF (SIGNOFF PASS)    |
| modes, SS and FF                 |                    |                            |                              |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Timing with extracted            | no violation       | top sign-off; make         | top setup +9.2 ps SS, hold   |
| parasitics, top and flat         |                    | flat-timing                | +11.8 ps FF (SIGNOFF PASS);  |
|                                  |                    |                            | flat setup +9.2 ps SS, hold  |
|                                  |                    |                            | +8.8 ps FF in ``func``, hold |
|                                  |                    |                            | +3.3 ps FF in ``shift``      |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Insertion and skew per instance  | 480 ps, 100 ps     | flat clock report (make    | latest register 588.8 ps SS, |
| and SRAM group                   |                    | clock-report)              | 449.5 ps FF; skew 63.3 ps    |
|                                  |                    |                            | SS, 90.7 ps FF; SRAM groups  |
|                                  |                    |                            | 8.1 ps ahead of their        |
|                                  |                    |                            | partition's registers (SS),  |
|                                  |                    |                            | 1.3 ps behind (FF); copies   |
|                                  |                    |                            | within 6.6 ps                |
+----------------------------------+--------------------+----------------------------+------------------------------+
| SRAM hold at FF, hold-buffer     | under 10%          | make sram-hold; make       | worst SRAM input +8.8 ps at  |
| area                             |                    | check-targets              | FF; hold buffers 3.23% of    |
|                                  |                    |                            | the partition's cell area,   |
|                                  |                    |                            | 3.19% of the block's         |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Static IR drop, partition, top   | 0.2%, 2.5%         | partition and top sign-off | partition 0.41% VDD, 0.35%   |
|                                  |                    |                            | VSS; top 1.22% VDD, 0.99%    |
|                                  |                    |                            | VSS                          |
+----------------------------------+--------------------+----------------------------+------------------------------+
| Power                            | 100 to 130 mW      | partition and top          | 46.85 mW a partition; the    |
|                                  |                    | sign-off, workload         | block 202.1 mW               |
|                                  |                    | activity, TT               |                              |
+----------------------------------+--------------------+----------------------------+------------------------------+

Every figure that rests on the SRAM's typical-only timing view, the SRAM read
and write paths and the SRAM clock offset among them, is an estimate.
