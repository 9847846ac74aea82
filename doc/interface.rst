=======================
Calamine-RSIC Interface
=======================

1. Boundary
===========

Calamine-RSIC meets the modem at five interfaces: the RE ingress from the
front-end FFT, the write-back to the symbol buffer, the slot strobe and done,
the register port, and scan. Inside, the spine meets each of the four antenna
partitions at a fixed set of registered ports. This document gives what is
seen at both boundaries. The function behind them is in the Calamine-RSIC
Specification, and the registers in the Calamine-RSIC Register Map.

2. Top-level ports
==================

2.1 Port list
-------------

The ports of ``calamine_rsic`` are listed below. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output carries 5 fF.

=================  ====  =====  ===========  ==========================================
Port               Dir   Width  Clock        Function
=================  ====  =====  ===========  ==========================================
``clk_core``       in    1                   Core clock, 1.0 GHz
``clk_reg``        in    1                   Register port clock, 200 MHz
``rst_core_n``     in    1      async        Core reset, active low
``rst_reg_n``      in    1      async        Register port reset, active low
``reg_req``        in    1      clk_reg      Access request (four-phase)
``reg_write``      in    1      clk_reg      1 for a write, 0 for a read
``reg_addr``       in    8      clk_reg      Word address
``reg_wdata``      in    32     clk_reg      Write data
``reg_ack``        out   1      clk_reg      Access acknowledge
``reg_rdata``      out   32     clk_reg      Read data, valid while ``reg_ack`` is high
``slot_strobe``    in    1      clk_core     Slot start, rising edge
``slot_done``      out   1      clk_core     One-cycle pulse at the end of a slot
``re_valid``       in    4      clk_core     RE present, one bit per antenna
``re_data``        in    128    clk_core     RE {I[15:0], Q[15:0]} per antenna
``re_symbol``      in    16     clk_core     Symbol number (0 to 13) per antenna
``re_subcarrier``  in    48     clk_core     Subcarrier (12 bits) per antenna
``wb_valid``       out   4      clk_core     Write-back beat present, per antenna
``wb_addr``        out   64     clk_core     {symbol[3:0], subcarrier[11:0]} per
                                             antenna
``wb_data``        out   128    clk_core     Corrected RE per antenna
``wb_ready``       in    4      clk_core     Symbol buffer can take a beat, per antenna
``scan_en``        in    1      both         Scan enable, 0 in mode ``func``
``scan_in``        in    37     both         Scan chain inputs
``scan_out``       out   37     both         Scan chain outputs (0 in the RTL)
=================  ====  =====  ===========  ==========================================

In the routed netlists each ``scan_out`` bit is the last register of its chain,
which has no reset: after reset in mode ``func`` it is unknown until that
register is first loaded, where the RTL gives 0. Nothing may be sampled from
``scan_out`` outside mode ``shift``.

2.2 Antenna lanes
-----------------

Antenna a (0 to 3) uses the bits below of the shared buses.

===================  ===================
Bus                  Bits of antenna a
===================  ===================
``re_valid``         [a]
``re_data``          [32a+31:32a]
``re_symbol``        [4a+3:4a]
``re_subcarrier``    [12a+11:12a]
``wb_valid``         [a]
``wb_addr``          [16a+15:16a]
``wb_data``          [32a+31:32a]
``wb_ready``         [a]
===================  ===================

2.3 Scan bits
-------------

The scan bits map to chains as follows.

==================  ==========================================
Bits                Chain
==================  ==========================================
[8a+c]              chain c (0 to 7) of ``u_antenna<a>``
[35:32]             spine ``clk_core`` chains
[36]                spine ``clk_reg`` chain
==================  ==========================================

2.4 Port budgets
----------------

The budgets below apply in mode ``func``. Each is an input or output delay
counted from the mean clock arrival at the block's registers of the port's
clock, not from the clock pin (Calamine-RSIC Specification, section 7.5). The
minimum delays are 0.

=======================================  ===========  =========  ==========
Ports                                    Clock        Input      Output
=======================================  ===========  =========  ==========
``re_*``                                 clk_core     450 ps
``slot_strobe``, ``slot_done``           clk_core     500 ps     500 ps
``wb_ready``, ``wb_*`` outputs           clk_core     500 ps     500 ps
``reg_*``                                clk_reg      2.0 ns     2.0 ns
=======================================  ===========  =========  ==========

``rst_core_n`` and ``rst_reg_n`` are asynchronous and have no budget. The
scan ports have 200 ps in mode ``func`` and 2.0 ns in mode ``shift``, against
``clk_core``, except ``scan_in[36]`` and ``scan_out[36]``, which are timed
against ``clk_reg`` with 2.0 ns.

3. Register port
================

3.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg``. One access is in progress at a time, and accesses are performed
in the order of their requests. The steps of one access are listed below.

1. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high. For a write,
   ``reg_rdata`` is not defined.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack`` after it has seen ``reg_req`` low, and holds
   it high until then, however long that is.
5. The master may raise ``reg_req`` for the next access once ``reg_ack`` is
   low.

An access takes about five ``clk_reg`` cycles from ``reg_req`` to
``reg_ack``, longer while the core is in reset. The master must wait for
``reg_ack`` and must not count cycles. ``reg_req`` must not fall before
``reg_ack`` has risen, except in a register reset, in which the master may
also change ``reg_write``, ``reg_addr`` and ``reg_wdata`` once it lowers
``reg_req``.

3.2 Crossing
------------

The ``clk_reg`` side of the bridge, when idle and with the synchronized core
acknowledge low, samples a high ``reg_req``, captures ``reg_write``,
``reg_addr`` and ``reg_wdata`` into holding registers without reset, and
raises its crossing request. The core side synchronizes the request and
starts an access only on a rising edge of it, seen by an edge detector that
resets to 0. It performs the write, or loads the read data into a holding
register without reset, and raises its acknowledge. When the ``clk_reg`` side
sees the synchronized acknowledge rise, it captures the read data into
``reg_rdata``, raises ``reg_ack`` and withdraws its crossing request at once.
The core lowers its acknowledge when it sees the request fall, and the
``clk_reg`` side waits for that before it starts the next access. No register
has a side effect on read.

3.3 Resets
----------

The outcome of each reset on the register port is given below. Minimum reset
lengths are in Calamine-RSIC Specification, section 8.5.

+-----------------------------+----------------------------------------------------+
| Event                       | Outcome                                            |
+=============================+====================================================+
| ``rst_reg_n`` alone, no     | ``reg_ack`` is 0 during the reset. The bridge is   |
| access in progress          | idle after it.                                     |
+-----------------------------+----------------------------------------------------+
| ``rst_reg_n`` alone, during | An access whose crossing request has been raised   |
| an access                   | is performed once in the core and is not           |
|                             | acknowledged. One whose request was not yet raised |
|                             | is dropped. The holding registers keep their       |
|                             | values and are never presented as a result.        |
+-----------------------------+----------------------------------------------------+
| After ``rst_reg_n``         | The next access starts once the core acknowledge   |
|                             | is low. A ``reg_req`` held high across the end of  |
|                             | the reset, or raised in the first cycle after it,  |
|                             | is performed once.                                 |
+-----------------------------+----------------------------------------------------+
| ``rst_core_n`` alone, no    | ``reg_ack`` stays 0. A request raised during the   |
| access in progress          | reset waits and is performed once after it.        |
+-----------------------------+----------------------------------------------------+
| ``rst_core_n`` alone, a     | The access waits, with the crossing request high,  |
| request not yet performed   | and is performed once after the reset, on the      |
|                             | reset state.                                       |
+-----------------------------+----------------------------------------------------+
| ``rst_core_n`` alone, an    | If the acknowledge reached the ``clk_reg`` side    |
| access performed, its       | before the core cleared it, the access completes   |
| acknowledge in flight       | with the result made before the reset, and a write |
|                             | is then cleared by the reset. Otherwise the        |
|                             | request is still high after the reset and the      |
|                             | access is performed once more, on the reset state. |
|                             | The master sees exactly one acknowledge either     |
|                             | way.                                               |
+-----------------------------+----------------------------------------------------+
| ``rst_core_n`` alone,       | ``reg_ack`` stays high until ``reg_req`` falls.    |
| ``reg_ack`` already high    | The crossing request was withdrawn before the core |
|                             | left reset, so the access is not repeated.         |
+-----------------------------+----------------------------------------------------+
| Both resets                 | Each side behaves as above. No access is performed |
|                             | for a request raised before the resets and lowered |
|                             | during them. A ``reg_req`` held high across the    |
|                             | end of both is performed once after them and       |
|                             | acknowledged. Holding registers keep their values  |
|                             | and are never presented as valid.                  |
+-----------------------------+----------------------------------------------------+

Software must rewrite the configuration and commit it after every core
reset, because a write that meets the reset may or may not survive it.

4. Slot port
============

``slot_strobe`` is sampled on ``clk_core`` by a port register. A strobe is a
rising edge, ``slot_strobe`` high in a sampled cycle after being low in the
sampled cycle before. It may stay high for any number of cycles, and must be
low for at least one cycle between strobes. A rising edge during a core reset
is not seen. The edge detector holds 1 through the reset, so a strobe counts
only when ``slot_strobe`` is sampled low after the reset ends and high in a
later cycle. A ``slot_strobe`` that rose during the reset and is still high
when it ends is not a strobe, because it was presented while the logic
behind the port was in reset. Strobes are taken from the fourth ``clk_core``
cycle after ``rst_core_n`` rises.

``slot_done`` is a one-cycle pulse from a port register. It is given once for
each slot that completes, and never for an abandoned slot. For a slot without
work it comes within 16 cycles of the strobe. It is 0 from the fourth
``clk_core`` cycle after ``rst_core_n`` falls until the reset ends.

The handling of each strobe is in Calamine-RSIC Specification, sections 2.2
and 2.8, and the slot number rule in section 4.3.

5. RE ingress
=============

Each antenna presents at most one RE per ``clk_core`` cycle, qualified by its
``re_valid`` bit, with its symbol number and subcarrier. There is no ready
signal. The block takes every valid RE, and uses it only during capture,
between the arm of a slot and the end of its capture. REs presented from the
20th cycle after the cycle in which the strobe is presented are captured.

The REs of one symbol arrive at each antenna in increasing subcarrier order.
The antennas are independent of each other and may be skewed in time. A
symbol slot closes at an antenna when an RE of it at or past its last comb
subcarrier arrives, or when an RE of another symbol follows it (Calamine-RSIC
Specification, section 2.3). The front end must therefore present, after the
last RE of an RS symbol, either an RE at or past the band's last comb
subcarrier or an RE of another symbol. REs of a closed symbol slot are
ignored, so the front end may present the whole carrier while a narrower band
is configured.

6. Write-back
=============

Each antenna has its own valid and ready pair. A beat transfers in a cycle in
which ``wb_valid[a]`` and ``wb_ready[a]`` are both high. Once ``wb_valid[a]``
is high, it stays high with the same ``wb_addr`` and ``wb_data`` lanes until
the beat transfers. ``wb_valid`` never waits for ``wb_ready``. ``wb_ready`` may
be low for any number of cycles. Every input and output is registered at the
north edge.

In a slot, every antenna writes back each comb RE below ``res_count`` of every
processed symbol exactly once, at the address {symbol number, subcarrier}
(Calamine-RSIC Specification, section 5.7). Damaged symbols are not written
back. The order of write-backs is free, within an antenna and across
antennas. ``slot_done`` follows the acceptance of the last write-back of the
slot. ``wb_valid`` is 0 from the fourth ``clk_core`` cycle after
``rst_core_n`` falls until the reset ends.

7. Partition ports
==================

7.1 Port list
-------------

The ports of ``rsic_antenna`` are listed below. Every input is registered at
the partition boundary and every output comes straight from a register. The
spine also registers every signal that it sends to or receives from a
partition.

=========================  ====  =====  ====================================================
Port                       Dir   Width  Function
=========================  ====  =====  ====================================================
``clk``                    in    1      ``clk_core``
``rst``                    in    1      Synchronous reset, active high, from a spine register
``clk_enable``             in    1      Clock-gate enable, from a spine register
``cap_valid``              in    1      A comb RE to store
``cap_slot``               in    2      Symbol slot k of the RE
``cap_index``              in    10     Comb index i (word i/4, lane i mod 4)
``cap_data``               in    32     The RE
``cap_close``              in    4      Close slot k (bit k) after this beat
``cmd_valid``              in    1      One-cycle command
``cmd_kind``               in    2      0 arm, 1 measure, 2 cancel, 3 cancel with
                                        write-back
``cmd_slot``               in    2      Symbol slot of the pass
``cmd_state``              in    62     Gold start state, x1 on [30:0], x2 on [61:31]
``cfg_res_count``          in    10     Comb REs per symbol, 32 to 1023
``cfg_first_subcarrier``   in    12     First subcarrier of the band
``cfg_symbol``             in    16     Symbol number of slot k on [4k+3:4k]
``cfg_comb_offset``        in    8      Comb offset (0 to 3) of slot k on [2k+1:2k]
``cfg_noise_first``        in    6      First noise tap
``cfg_noise_log2``         in    3      log2 of the noise tap count, 0 to 4
``cfg_threshold_scale``    in    8      Threshold scale, unsigned, 4 fractional bits
``done``                   out   1      One-cycle pulse at the end of a pass
``pwr_re``                 out   32     Lag-one correlation, real part
``pwr_im``                 out   32     Lag-one correlation, imaginary part
``stat_closed``            out   4      Slot k closed in this slot
``stat_damaged``           out   4      Slot k damaged in this slot
``stat_max_pass``          out   12     Longest pass of this slot, cycles, saturating
``stat_max_handoff``       out   8      Longest handoff of this slot, cycles, saturating
``stat_wb_busy``           out   1      Write-back queue or output register holds a beat
``wb_valid``               out   1      Write-back beat present
``wb_addr``                out   16     {symbol number, subcarrier}
``wb_data``                out   32     Corrected RE
``wb_ready``               in    1      Permission to send (section 7.6)
``scan_en``                in    1      Test enable of the clock gates
``scan_in``                in    8      Scan chain inputs
``scan_out``               out   8      Scan chain outputs (0 in the RTL)
=========================  ====  =====  ====================================================

7.2 Clock gate and reset
------------------------

``rst`` and ``clk_enable`` are registered on the ungated ``clk``. The gate
``u_clock_gate`` at the clock pin is enabled by the OR of the two registers,
and every other register, the SRAM clock pins included, is on the gated
clock. The spine raises ``clk_enable`` at least 3 cycles before it sends arm,
and keeps it high until the partition is idle (its last ``done`` seen and
``stat_wb_busy`` low). The spine holds ``rst`` for at least 4 cycles, and the
partition clears every control register in one ``rst`` cycle. A partition
accepts no command or capture beat while ``rst`` is high.

The ``cfg_*`` inputs are static while a slot is active. The spine changes
them only when it loads a slot, at least 4 cycles before the arm command.

7.3 Command protocol
--------------------

A command is a one-cycle ``cmd_valid`` with ``cmd_kind``, ``cmd_slot`` and
``cmd_state``. The kinds behave as follows.

+------------------------+-------------------------------------------------------+
| Kind                   | Effect                                                |
+========================+=======================================================+
| 0, arm                 | Clears the capture state, ``stat_closed``,            |
|                        | ``stat_damaged``, ``stat_max_pass``,                  |
|                        | ``stat_max_handoff``, the handoff timer and           |
|                        | ``pwr_*``. Capture is armed. No ``done`` follows.     |
+------------------------+-------------------------------------------------------+
| 1, measure             | Measure pass on slot ``cmd_slot``, ``done`` at its    |
|                        | end                                                   |
+------------------------+-------------------------------------------------------+
| 2, cancel              | Cancel pass on slot ``cmd_slot``, ``done`` at its end |
+------------------------+-------------------------------------------------------+
| 3, cancel with         | Cancel pass that also sends the corrected REs to      |
| write-back             | write-back, ``done`` at its end                       |
+------------------------+-------------------------------------------------------+

The spine sends the next command only after ``done`` from all four
partitions. A command that arrives while a pass runs is a protocol error and
is ignored. ``pwr_re`` and ``pwr_im`` are valid from the ``done`` of a measure
pass until the next command.

7.4 Capture protocol
--------------------

A capture beat is one cycle. ``cap_valid`` with ``cap_slot``, ``cap_index``
and ``cap_data`` carries one RE. ``cap_close`` may be set with or without an
RE, and closes the slots whose bits are set after the beat's RE is stored.
The spine sends a close caused by a change of symbol in the beat of the new
RE, whose slot then differs from the closed ones. The partition's capture
rules and damage events are in Calamine-RSIC Specification, sections 2.3 and
2.4. Beats arrive only between arm and the end of capture, and captures and
passes never overlap.

7.5 Status
----------

``stat_closed`` and ``stat_damaged`` are set as slots close and are damaged,
and cleared by arm. The spine ends capture when ``stat_closed`` covers every
configured slot at all four partitions, and reads ``stat_damaged`` then.
``stat_max_pass`` and ``stat_max_handoff`` hold the maxima of the counters of
Calamine-RSIC Specification, section 3.7, and are read at the end of the
slot. ``stat_wb_busy`` is registered and is 1 while the write-back queue or
the ``wb_*`` output register holds a beat.

7.6 Write-back at the partition boundary
----------------------------------------

A beat is presented for one cycle on the partition's ``wb_valid``,
``wb_addr`` and ``wb_data`` output registers and is taken by the spine
unconditionally, without a stall at the boundary. The partition may present a
beat in cycle t only if its registered copy of ``wb_ready`` was 1 in cycle
t-1. The spine's skid buffer of 8 beats per antenna raises ``wb_ready`` while
at least 7 entries are free, so it has room for every beat sent up to 6
cycles after it lowers ``wb_ready``.

7.7 Partition port budgets
--------------------------

Every partition port is registered on both sides. The partition's constraints
give each port an input or output delay counted from the mean clock arrival
at the partition's registers, of 300 ps for every functional port, so that
the partition side has 670 ps. The derivation is in Calamine-RSIC
Specification, section 12.6.

8. Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

+-------------------------------------+--------------------------------------------+
| Case                                | Outcome                                    |
+=====================================+============================================+
| Register write during a slot        | Goes to the shadow copy only. The running  |
|                                     | slot keeps its active configuration. The   |
|                                     | write takes effect at the next accepted    |
|                                     | strobe after a commit.                     |
+-------------------------------------+--------------------------------------------+
| Commit while a slot runs            | Sets both pending flags. The slot number   |
|                                     | loads at the next strobe, accepted or not, |
|                                     | and the configuration at the next accepted |
|                                     | strobe.                                    |
+-------------------------------------+--------------------------------------------+
| Configuration write after a commit, | Clears both pending flags. The next strobe |
| before the strobe                   | keeps the old active configuration and     |
|                                     | increments the slot number. Software must  |
|                                     | commit again.                              |
+-------------------------------------+--------------------------------------------+
| Commit while a commit is pending    | No change, the flags stay set              |
+-------------------------------------+--------------------------------------------+
| COMMIT write with bit 0 at 0        | No effect, and not a configuration write   |
+-------------------------------------+--------------------------------------------+
| Two register accesses               | One at a time, in the order of the         |
|                                     | handshake                                  |
+-------------------------------------+--------------------------------------------+
| Register access and strobe in the   | The strobe acts first, on the shadow copy  |
| same ``clk_core`` cycle             | and pending flags as they were before the  |
|                                     | access.                                    |
+-------------------------------------+--------------------------------------------+
| Read of a counter or status while   | The value of the cycle in which the read   |
| it changes                          | is performed, all 32 bits from one cycle   |
+-------------------------------------+--------------------------------------------+
| Strobe at the end of capture        | A strobe presented up to 14 cycles after   |
|                                     | the RE that ends capture still abandons    |
|                                     | the slot, and a later one is an overrun.   |
+-------------------------------------+--------------------------------------------+
| Strobe during capture, arming       | Abandon. ABANDON_COUNT is incremented,     |
| included                            | STATUS[12] is set, no ``slot_done`` is     |
|                                     | given for the abandoned slot, and the new  |
|                                     | slot starts, loading a pending             |
|                                     | configuration.                             |
+-------------------------------------+--------------------------------------------+
| Strobe during measure, sort, cancel | Overrun. OVERRUN_COUNT is incremented and  |
| or drain                            | the strobe is otherwise ignored, except    |
|                                     | that it steps the slot number.             |
+-------------------------------------+--------------------------------------------+
| Second strobe while a slot without  | Abandon or overrun, depending on the       |
| work ends                           | cycle, because such a slot passes through  |
|                                     | phases capture and drain in about two      |
|                                     | cycles.                                    |
+-------------------------------------+--------------------------------------------+
| Strobe near ``slot_done``           | A strobe presented in or after the cycle   |
|                                     | in which ``slot_done`` is high is          |
|                                     | accepted. One presented in the four cycles |
|                                     | before may be accepted or counted as an    |
|                                     | overrun.                                   |
+-------------------------------------+--------------------------------------------+
| Strobe during a core reset          | The edge is ignored and the slot number    |
|                                     | does not step. A ``slot_strobe`` still     |
|                                     | high when the reset ends is not a strobe;  |
|                                     | it must fall and rise again (section 4).   |
+-------------------------------------+--------------------------------------------+
| Strobe during a register reset      | Handled as in any other cycle              |
+-------------------------------------+--------------------------------------------+
| Write-back backpressure             | The cancel-with-write-back pass of the     |
|                                     | stalled antenna freezes, and the others    |
|                                     | wait for its ``done`` before the next      |
|                                     | command. Beats already queued leave as     |
|                                     | ``wb_ready`` allows. The order of          |
|                                     | write-backs is free, and each address is   |
|                                     | written once per processed symbol and      |
|                                     | antenna.                                   |
+-------------------------------------+--------------------------------------------+
| RE for a closed symbol slot         | Ignored. It is neither stored nor flagged. |
+-------------------------------------+--------------------------------------------+
| Comb RE at or past ``res_count``    | Not stored. It closes its slot, which is   |
|                                     | damaged only if an RE below ``res_count``  |
|                                     | is missing or out of order.                |
+-------------------------------------+--------------------------------------------+
| RE of a symbol that is not          | Not captured. It closes the previous       |
| configured                          | symbol's slot if that is configured.       |
+-------------------------------------+--------------------------------------------+
| Close and RE of one slot in one     | The RE is stored, then the slot closes.    |
| beat                                |                                            |
+-------------------------------------+--------------------------------------------+
| Capture and pass on one SRAM        | Never at the same time, because passes     |
|                                     | start after capture ends                   |
+-------------------------------------+--------------------------------------------+
| Pass accesses on one SRAM           | Reconstruct write first, then reconstruct  |
|                                     | re-read, then prefetch read. The last      |
|                                     | window's reads come before the previous    |
|                                     | window's writes by the schedule.           |
+-------------------------------------+--------------------------------------------+
| Command while a pass runs           | Ignored                                    |
+-------------------------------------+--------------------------------------------+
| Core reset during a slot            | The slot is lost without ``slot_done``.    |
|                                     | Write-backs not yet accepted are dropped,  |
|                                     | and those accepted stand.                  |
+-------------------------------------+--------------------------------------------+
| Register reset during a slot        | The slot continues unaffected.             |
+-------------------------------------+--------------------------------------------+
| Reset during a register access      | Section 3.3                                |
+-------------------------------------+--------------------------------------------+
| Both resets                         | Each domain as in section 3.3 and          |
|                                     | Calamine-RSIC Specification, section 8.    |
|                                     | The order in which they end is free.       |
+-------------------------------------+--------------------------------------------+
