.. ============================================================================
.. top_rebuild.rst
.. Top level rebuilt on the partition of the 54% outline
.. ============================================================================

==========================================
Run record: top rebuild at the 54% outline
==========================================

1. Purpose
==========

Rebuild the top from synthesis on the abstract of the rebuilt partition (Run
record: partition rebuild at the 54% outline), with the reset synchronizers
moved into the spine and the ECO that repairs by flavour swaps.

2. Conditions
=============

Flow scripts of commit 66f950c, with the ECO's repeater renaming of 16065c4,
at 10 threads. The RTL is that of 691beef, whose
``slot_strobe`` edge detector holds 1 through a core reset.

- Die 692.928 by 201.15 um (139,383 um²), from two partitions of
  319.68 um and a spine of 50.112 um (``reports/outline.txt``). The feed
  points were generated again from the new grid (``make bumps``).
- The placement moves both reset synchronizers to the centre of their
  clock's registers in the spine column (``reports/place.synchronizers.txt``).

::

    u_core_reset/u_sync/stage1_reg  clk_core from (2.7, 103.6) to (345.4, 106.2), centre of 5641 registers
    u_reg_reset/u_sync/stage1_reg   clk_reg  from (1.8, 96.3)  to (327.2, 94.6),  centre of 42 registers

3. Stages
=========

The table gives the figures of each stage from its reports, setup at SS and
hold at FF.

============== ========== ========== ============ ========= =========================
Stage          Setup (ps) Hold (ps)  Cells (um²)  Time      Note
============== ========== ========== ============ ========= =========================
Placement      +3.3       --         4,679.3      155 s     ideal clocks
Clock tree     +1.0       --         4,935.8      236 s     spine 534.0 ps, 3 stages
Global route   +12.0      +12.2      5,001.5      733 s     overflow 0
Detailed route +3.5       +9.4       5,001.5      3,247 s   0 violations, 15.7 GB
ECO (swaps)    +41.9      +10.5      5,001.5      170 s     16 swaps
============== ========== ========== ============ ========= =========================

The clock stage put the spine registers at 534.0 ps mean (526.8 to 539.9 ps,
skew 13.1 ps at SS with placement parasitics) against a target of 544.9 ps,
the partition pins' 306.7 ps plus the 238.3 ps inside the partition, with
three delay stages of 25.5 ps. The detailed route went from 17,329
violations after the first iteration to none after the eighth.

4. What failed
==============

The first ECO stopped at once: the SPEF reader refused ``7_route.spef``
(STA-1670, line 33078) on the net
``u_reg_bridge_reg_rdata\_7\___DFFE_PP__clock_repeater_out``. The clock
stage names a clk_reg repeater after its register and keeps the escape
backslashes of the register's brackets. The ECO now renames such repeaters
and their nets and extracts the top again in its own session (2 objects
renamed). The name itself is corrected in the clock stage only at the next
rebuild of the top, because a change there reruns the top from its clock
tree.

5. Picture
==========

.. image:: pictures/top_routed.png

The routed top of the second run (sections 6 and 7), drawn from its final
DEF by ``scripts/layout_picture.py``: four partitions, the spine column and
the channels. The first run's picture looked the same at this scale.

6. Second run from placement: clk_reg tree and chain end
=========================================================

The whole sign-off of the first run (row 25 of the run table) failed two
checks, both at the top alone:

- crossings: scan chain 33 ended on ``u_reg_bridge.u_request_sync.stage1_reg``.
  The chain stitching takes a flop for a synchronizer's first stage when its
  D comes from an asynchronous port or straight from a scan flop of another
  clock. SDFH has only QN, so the D of a data synchronizer comes through an
  inverter, and the test did not see it.
- clocks: 67 of 5,727 clock pins over the 60 ps slew limit at TT, worst
  168.67 ps at ``u_reg_bridge/hold_wdata[8]``, all on the clk_reg tree. The
  tree builder gave that tree eight leaf nets, six of them with a dummy load
  (a ``clkload*`` inverter with no output net). The clock stage's stray
  register pass takes as leaves the nets that drive only registers, so it
  saw two leaves, and moved all 57 registers of the other six onto them
  (``reports/clock.rehung.txt`` of the first run: "11 nets, 2 leaf nets",
  57 moved): 44 registers over 110 um on one BUFx12.

Fixes, in the top's scripts only (commit e4cef57):

- ``flow/calamine_rsic/clock.tcl``: a leaf net may also drive dummy loads;
  each leaf buffer of the clk_reg tree, with its dummy load, goes to the
  centre of its registers. The tree builder had left the buffers at
  x 140 and 273 um in the channel between the west partitions, while their
  registers stand from x 81 to 140 um and at the spine's west edge,
  x 322 to 330 um.
- ``flow/calamine_rsic/place.tcl``: the chain-end test follows the D net
  back through inverters and buffers before judging the driver. The library
  copy of the test stays as the partition's stage stamps hold it; the
  partition has no data synchronizer.

At the clock stage, on placement parasitics (an own ``sta`` session on
``5_clock.odb``, not committed), the worst clk_reg clock-pin slew at SS was
69.0 ps with the leaves recognized but the buffers where the builder left
them, and 35.6 ps with the buffers moved; no clock pin was over 45 ps.

::

    # clk_reg: 11 nets, 8 leaf nets
    # 0 moved
    clkbuf_3_2_0_clk_reg from (141.3, 98.9) to (94.6, 98.5), centre of 13 registers
    clkbuf_3_4_0_clk_reg from (273.6, 96.2) to (327.3, 93.8), centre of 15 registers
    clkbuf_3_7_0_clk_reg from (272.9, 96.9) to (322.1, 97.3), centre of 11 registers

The chain ends after placement (own odb query of ``4_place.odb``):

::

    scan_out[33] <- u_reg_bridge/u_request_sync/stage2_reg ; D from u_reg_bridge/u_request_sync/_4_ (INVx6)
    scan_out[36] <- u_reg_bridge/reg_rdata[7] ; D from u_reg_bridge/_0678_ (AOI21x1)

7. Stages of the second run
===========================

Flow scripts of commit e4cef57 on the same partition views, 10 threads.
The detailed route ran beside the partition's whole sign-off (``-j 5``),
which slowed neither to a failure but shares the cores.

============== ========== ========== ============ ========= =========================
Stage          Setup (ps) Hold (ps)  Cells (um²)  Time      Note
============== ========== ========== ============ ========= =========================
Placement      +3.3       --         4,679.3      128 s     ideal clocks
Clock tree     +2.0       --         4,935.7      185 s     spine 534.1 ps, 3 stages
Global route   +15.3      +13.9      5,001.1      655 s     overflow 0
Detailed route +6.8       +7.6       5,001.1      2,676 s   0 violations, 15.8 GB
ECO (swaps)    +6.8       +10.5      5,001.1      136 s     5 swaps
Final          +6.8       +10.5      --           122 s     no slew, cap or fanout miss
============== ========== ========== ============ ========= =========================

The spine registers stand at 534.1 ps mean (526.8 to 540.8 ps, skew
14.0 ps at SS with placement parasitics) against the target of 544.9 ps.
The detailed route went from 17,746 violations after the first iteration to
none after the seventh. The ECO swapped one flop to SLVT for a slew pin
(321.5 ps at ``_517_/A``) and four to RVT to lift hold, with no new cell and
no routing.

8. Sign-off of the second run, and the ECO's patch wires
========================================================

The whole ``signoff run --record`` of the second run (row 28 of the run
table) was stopped after 15 minutes, at its routing check:

- crossings and clocks failed only on their ``tb/pending`` rows, which now
  had nothing under them ("nothing fails under the pending row"): the chain
  end and the clk_reg clock-pin slew were closed. The rows were removed.
- routing failed 16 of 21 items: 12,746 Min_Area markers on M2 and 6,503
  Corner_Spacing markers on M2 to M6, among others, with signoff's note "no
  wire has a patch: extract_parasitics drops them, so write the database and
  the DEF before it". The top's ECO had renamed the two clock repeaters whose
  names kept escape backslashes and extracted the routed database again in
  its own session, before writing it; that extraction dropped the router's
  patch wires. The partition's ECO reads its routing stage's SPEF and passed
  the routing check.

The ECO now reads ``7_route.spef`` as the partition's does, and stops if a
clock repeater's name still has a backslash (the clock stage names them
without one since bf58555). Lock to constrained, slack, electrical,
coverage, gatesim, bench, equivalence and the others that had run before
the stop passed on the second run's netlists.

9. Whole sign-off of the second run
===================================

The ECO stage and the stages after it ran again with the ECO reading
``7_route.spef`` (commit c4c53a0): the same five swaps, +6.8 ps setup at SS
and +10.5 ps hold at FF. The whole ``signoff run -j 10 --record`` of that
build (row 30 of the run table, checkout 88cb489) took 58 minutes beside
``make -k checks``, and read:

::

    PASS  routing      6 of 6 items passed, 884 s
    PASS  ir           2 of 2 items passed, 1006 s
    OPEN  mutants      1 of 2 items passed, 1313 s
    PASS  lvs          7 of 7 items passed, 1329 s
    SIGNOFF OPEN calamine_rsic (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Items of the checks that had failed before (``report.json``):

::

    slew/func/TT               47.823 ps (at most 60), u_reg_bridge/u_ack_sync/stage2_reg$_DFF_P_/CLK; 0 of 5727 pins over
    port_skew/func/SS/clk_core 0.0082195 ns (at most 0.05); 0 of 433 port registers over
    port_skew/func/SS/clk_reg  0.014459 ns (at most 0.25); 0 of 75 port registers over
    drop/VDD                   1.2763 % (at most 2.5), 8.93 mV at clkbuf_leaf_227_clk_core_spine_out (360.45, 195.75)
    drop/VSS                   1.0466 % (at most 2.5), 7.33 mV at clkbuf_6_32__f_clk_core_spine_out (328.968, 113.4)

The worst clock-pin slew is now the second stage of the acknowledge
synchronizer, on the repeater that the clock stage adds for a register over
60 um from its leaf buffer. The one open item is the top's mutant draw, 25 of
30 caught with 26 needed, listed in ``tb/pending`` with its three attempts.
