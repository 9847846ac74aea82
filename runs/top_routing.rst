.. ============================================================================
.. top_routing.rst
.. The top level from the clock tree to GDS, and its sign-off runs
.. ============================================================================

====================================
Run record: top routing and sign-off
====================================

1. Purpose
==========

The first pass of the top level to GDS on the routed partition's views, and
the first whole ``signoff run`` on it, so that every miss at the top is known
and each has a cause.

2. Conditions
=============

Flow of commit 9168cf6 at 8 threads: ``make gds-calamine_rsic`` on the
partition views of the run record "partition routing and sign-off" (the
partition before its ECO). Routing on M2 to M7 (clock nets M4 to M7), M8 and
M9 for power only. Sign-off: ``signoff run signoff/calamine_rsic.toml -j 8``
(patience 4), 96 minutes, of which the design-rule deck took most.

3. Stages
=========

Global route (``6_grt``, 8 minutes): no overflow.

.. code-block:: text

   Layer   Usage (%)   Overflow
   M2        21.90        0
   M3        27.24        0
   M4        16.96        0
   M5        18.24        0
   M6         4.18        0
   M7         4.04        0
   Total     17.65        0

Detailed route (``7_route``, 68 minutes, 15.6 GB peak): violations by
iteration 19,997, 5,306, 4,462, 403, 42, 1, 0.

Extracted timing of the flow's final stage: setup +0.4 ps at SS, hold
+0.5 ps at FF.

4. Sign-off
===========

.. code-block:: text

   SIGNOFF FAIL calamine_rsic (not signed off): 22 passed; failed:
   crossings, ir, slack, clocks, electrical, levels, record; open: mutants;
   not applicable: frozen, antenna, rebuilt, faults

Passed: lock, placement, size, grid, structure, design, equiv, macros,
parasitics, corners, bench, coverage (lines 99.5%, branches 98.4%), power
(275.7 mW, 261.1 mW of it in the four partitions), routing (0 violations),
exceptions, constrained, gatesim, sdc, rtl, lvs, drc (0 violations in 315
of 1,575 windows), goals.

Failed, with the cause read from the reports:

- crossings: 77 crossings with no ``[[crossing]]`` entry. The top's
  configuration listed none: the register bridge's handshake synchronizers,
  the two reset synchronizers and the request and read-data holding
  registers.
- ir: 7.95% on VDD and 9.43% on VSS against 2.5%. The four worst points of
  each rail are the four partitions, each at its own centre; the spine's
  worst cell, beside a partition's centre in the middle channel, read 4.3%.
  The analysis draws a hardened block's current at the centre of each of its
  pin rectangles, and the abstract wrote each M6 supply strap as one
  rectangle the width of the partition: 93 mA a partition on one line down
  its middle.
- slack: hold -0.9 ps at FF in both modes, from ``scan_in[29]`` straight
  into a partition's scan input, one endpoint of 12,210. Setup passed
  (+0.4 ps at SS).
- clocks: port skew 70.7 ps at SS against 50 on
  ``u_core_reset/u_sync/stage2_reg``, clocked at 406 ps against the mean of
  477: the tree builder had left both core reset synchronizer registers on a
  clone of the spine's root buffer at the die's left edge, 344 um from the
  nearest leaf. Clock slew 110.4 ps at TT against 60 on
  ``u_reg_bridge/u_ack_sync/stage2_reg``, a clk_reg leaf net's one register
  160 um from its driver.
- electrical: 227 pins over the 320 ps slew limit at SS (worst 411.7 ps at
  ``u_reg_bridge/_0590_``), on long spine nets that the repair at global
  route had passed on its estimate; 36 ports meet logic with no buffer
  between (the resets, the scan outputs), since the top placed no port
  buffers.
- levels: the partition's own run had failed.
- record: no ``runs/signoff.csv`` row yet.
- mutants (open, listed): 25 of 30 caught against 26.

Figures of the run (``report.json``): clock arrival clk_core 477 ps at SS,
370 at TT, 313 at FF; clk_reg 257 ps at SS; die 748.2 x 201.15 um;
standard-cell area 4,851.7 um2; wire 315,030 um; 5,727 registers.

5. What changed
===============

Commit 02e75bc, for the next top run:

- ``[[crossing]]`` entries for the seven crossings, each with its scheme and
  reason (``signoff run --only crossings`` then passed, 7 of 7 items).
- The abstract writes each M6 supply strap also as segments of 10.8 um, the
  top's M7 strap pitch, so that the analysis draws a partition's current
  along its straps, where its cells draw it. The metal is unchanged.
- ``buffer_ports`` at the top after scan stitching (283 input and 267
  output buffers in a trial placement).
- After the tree: registers not on a leaf net, or over 40 um from their
  driver, go to the nearest leaf; those with no leaf within 80 um get a delay
  branch from the nearest trunk net, built to the spine's mean arrival (in a
  trial of the clock stage: both reset synchronizer registers on a 19-stage
  branch at 577 ps against 571, the clone removed, the clk_reg register
  moved to a leaf 78 um away, 56 ps of slew at SS).
- Repair at global route with margins: slew 20%, capacitance 10%, setup
  10 ps, hold 15 ps.

6. Second run
=============

The top rebuilt from its floorplan at commit 6174b4c on the views of the
partition's ECO, with the changes of section 5: ``make gds-calamine_rsic``
(place 3 minutes, clock 4, global route 14, detailed route 73 at 15.5 GB,
violations by iteration 20,467, 5,434, 4,955, 518, 72, 10, 4, 4, 0). Global
route: no overflow, 17.65% usage. Flow report, extracted: setup +18.8 ps at
SS, hold +7.7 ps at FF; three pins of one ``u_ingress`` net over the slew
limit (worst 326.8 ps).

The clock stage's rehanging (``clock.rehung.txt``): both core reset
synchronizer registers on a 19-stage delay branch from the first trunk
buffer, the root clone removed, the clk_reg synchronizer register moved from
a leaf 119.6 um away to one 78.2 um away.

Whole sign-off, ``signoff run signoff/calamine_rsic.toml -j 8 --record``,
92 minutes:

.. code-block:: text

   SIGNOFF FAIL calamine_rsic (not signed off): 25 passed; failed: clocks,
   electrical; open: mutants, levels; not applicable: frozen, antenna,
   rebuilt, faults, record

The rows for clocks and electrical went into ``tb/pending`` while the run
was going, after it had read the list. drc passed (0 violations in 315 of
1,575 windows), lvs, power (275.7 mW), gatesim and routing too; levels is
open because the partition's verdict is OPEN.


- Now passing: crossings, slack (30 of 30 items), ir (both rails under
  2.5% with the segmented partition pins), port buffers.
- electrical: 3 pins over 320 ps at SS (worst 326.8 ps), one ingress net.
- clocks: port skew 86.6 ps at SS on the core reset synchronizer, now late
  (506.8 ps against the port registers' mean of 420.2); clock-pin slew
  76.6 ps at TT on the clk_reg synchronizer register, on its 78 um leaf.
  The delay branch was built to the flow's placement-time estimate of the
  spine's mean arrival, 571 ps; routed, the spine is about 100 ps earlier.
- mutants: 25 of 30 (open, listed).

Flat clock report (``make clock-report``, slow corner): latest register
576.8 ps (limit 595); skew 137.1 ps against 100, because the spine's
registers (439.7 to 536.5 ps) sit 95.8 ps ahead of the partitions' (518.4
to 576.8 ps), the same estimate error as above; SRAM groups 13 ps ahead of
their partition's registers.

What the next top run needs: the spine's delay calibrated against routed
arrivals (about four more 26.7 ps stages of the spine delay chain, and the
far registers' branch aimed at the port registers' routed mean), a shorter
clk_reg leaf for the synchronizer register, and the ECO stage for the three
slew pins.

Own checks on this pair (``make -k checks``): reset simulation of the RTL
passes, of the netlists fails on ``scan_out`` (listed); scan flush passes on
both levels (8 and 37 chains); bump points equal the committed ones; target
check passes channels (8.64 um), SLVT share (18.0% of the whole block) and
hold-buffer area (0.50%) and fails the partition utilization (48.7%); flat
clock report: insertion 576.8 ps at SS (limit 595), skew 137.1 ps at SS and
106.2 ps at FF; flat timing: shift passes at both corners, func misses setup
by 36.6 ps at SS on ``slot_strobe`` and hold by 11.1 ps at FF on
``wb_data`` outputs, both from the spine's early clock.

7. Third run
============

Cause of the early spine. The tree builder hangs the two core reset
synchronizer registers, 350 um west of the spine, on a clone of the spine's
root buffer, and that clone is driven from the spine's delay chain. The
clone's long wire loaded the chain's last buffer, so while the delay chain
was sized the spine's registers were timed about 80 ps later than they were
once the clock stage had moved the two registers to their own branch and
removed the clone. The chain was one stage long where it needed four. The
stage had sized it to 571.0 ps with the clone in place, and its saved tree,
without the clone, read 492.0 ps in a session of its own. After the fix the
stage and a session of its own on its saved tree both read 571.8 ps.

Changes at commit 6a8aab2, clock stage and global route of the top only:

- The stray registers move first, with the far branch aimed at the
  partitions' register mean, and the delay chain is sized after, in up to
  three rounds.
- A clock register left more than 60 um from its leaf's driver gets a
  repeater midway (the clk_reg synchronizer register, 78.3 um).
- Global route repairs slew once more after the hold repair, with a slew
  margin of 25% in place of 20% (11 more slew misses repaired there).
- ``make views-calamine_rsic`` writes the top's LEF abstract and a Liberty
  view for each corner, each corner in a session of its own, from an SDC
  without set_driving_cell.

The clock stage then reported the following (``clock.arrivals.txt``, after
the stage's repair).

.. code-block:: text

   partition pins 323.1 ps + inside 258.4 = 581.5; spine registers 571.8 with 4 delay stages
   Sinks                          Pins  Earliest    Latest      Mean      Skew
   registers                      5644     564.7     578.9     571.8      14.2

The run, ``make gds-calamine_rsic views-calamine_rsic`` at 8 threads from the
clock stage: clock 5 minutes, global route 15 (no overflow, 17.66% usage),
detailed route 76 at 16.1 GB (0 violations), final and GDS 3. Flow report,
extracted: setup -0.5 ps at SS (the far branch's reset synchronizer into
``u_gold_init``), hold +11.7 ps at FF, and one pin over the slew limit
(``u_ingress/_3112_/Y``, an INVx1 driving a partition's ``cap_index`` pin
73 um away, 377.0 ps).

The flat clock report (``make clock-report``) on this pair now passes at both
corners.

========= ============== ============= ============ ===============
Corner    Latest (ps)    Skew (ps)     Spine (ps)   Partitions (ps)
========= ============== ============= ============ ===============
SS, run 2 576.8          137.1         439.7-536.5  518.4-576.8
SS, run 3 571.7          55.7          517.5-537.0  516.0-571.7
FF, run 2 --             106.2         --           --
FF, run 3 405.0          91.5          313.4-359.8  367.3-405.0
========= ============== ============= ============ ===============

At FF the earliest register is the core reset synchronizer's, whose branch
of low-power buffers is faster against the partitions' wire-dominated trees
than at SS.

Whole sign-off, ``signoff run signoff/calamine_rsic.toml -j 6 --record``,
106 minutes (drc alone 106, beside the ECO's detailed route):

.. code-block:: text

   SIGNOFF FAIL calamine_rsic (not signed off): 24 passed; failed: slack,
   clocks; open: mutants, electrical, levels

- clocks: every item passes (port skew 13.8 ps at SS, 36.2 ps at FF; clock-
  pin slew 54.9 ps at TT); the check failed only because its pending row no
  longer had a miss under it, and the row is now removed.
- slack: setup -0.52 ps at SS on one endpoint,
  ``u_core_reset/u_sync/stage2_reg`` to ``u_gold_init/start_state[24]``
  (listed). The reset synchronizer's branch is aimed at the partitions'
  register mean, above the spine's own, and the path crosses the spine.
- electrical: one pin, ``u_ingress/_3112_/Y`` at 377 ps (listed).
- Passed: ir (1.16% VDD, 1.02% VSS), drc (0 markers, 258 rules), lvs,
  power (275.7 mW), gatesim, crossings and the rest; mutants 25 of 30 (open,
  listed).

Own checks on this pair: flat timing misses func setup at SS by 0.5 ps on
the same path, and passes func hold at FF (+0.7 ps) and shift at both
corners; the target check passes channels, SLVT share (18.0%) and hold-buffer
area (0.47%), and fails the partition utilization (48.7%).

The top's ECO stage then ran on this routed database (``make
eco-calamine_rsic``, 73 minutes). Its incremental detailed route stopped
after 12 minutes with DRT-1231 on a scan-enable pin of an untouched register,
as the partition's had, so the stage now destroys every wire and routes
again from the incremental global route's guides, which routed clean. With
the routed database's extraction it repaired four slew pins (three buffers,
one resize) and the setup path (one threshold-voltage swap), and left setup
+20.9 ps at SS and hold +11.7 ps at FF on its estimate.

8. Fourth run
=============

The routed database of the third run through the top's ECO stage again, at
commit 2dbc0d1 (``make gds-calamine_rsic views-calamine_rsic``). The first
ECO run, with a slew margin of 5%, had repaired the slew pin and the setup
path, but its full reroute left three other pins over the limit in the flow's
report (``_514_/A`` 331.2 ps, ``pwr_im_q[35]/SI`` 323.5 ps and
``max_pass_q[21]/QN`` 322.9 ps). At a 15% margin the stage repaired 12 slew
pins (19 buffers in 11 nets, one resize) and the setup path (one
threshold-voltage swap), destroyed every wire and routed again from the
incremental global route's guides: 61 minutes, 17.3 GB, 0 violations.

.. code-block:: text

   worst slack max 20.7     (final.timing.txt, SS)
   worst slack min 4.4      (FF)
   max slew                 no pin over

.. image:: pictures/top_routed.png

The picture is the routed top after this ECO (748.2 by 201.15 um) from its
final DEF by ``scripts/layout_picture.py``: the four partitions, the spine in
the middle and the trunk's channel between the partition rows.

Whole sign-off, ``signoff run signoff/calamine_rsic.toml -j 12 --record``,
79 minutes (drc 66):

.. code-block:: text

   SIGNOFF OPEN calamine_rsic (not signed off): 27 passed; open: mutants,
   levels; not applicable: frozen, antenna, rebuilt, faults, record

The results are listed below against the third run.

=========================== ==================== ====================
Item                        Run 3 (6a8aab2)      Run 4 (2dbc0d1)
=========================== ==================== ====================
Setup at SS                 -0.52 ps             +20.7 ps
Hold at FF                  +11.7 ps             +4.4 ps
Slew pins over 320 ps       1 (377 ps)           0 (worst 297.7 ps)
Port skew clk_core at SS    13.8 ps              13.9 ps
Clock-pin slew at TT        54.9 ps              54.1 ps
IR drop VDD / VSS           1.16% / 1.02%        1.16% / 1.02%
DRC markers, LVS            0, pass              0, pass
Power, workload at TT       275.7 mW             275.7 mW
Mutants                     25 of 30             25 of 30
=========================== ==================== ====================

The hold slack fell from 11.7 to 4.4 ps at FF with the full reroute, the
one figure that moved the wrong way. Flat timing on this pair (``make
checks``) passes func at SS (setup +8.4 ps, hold +22.4 ps) and at FF (setup
+158.2 ps, hold +0.7 ps); the flat clock report gives a latest register of
571.9 ps at SS and a register skew of 55.9 ps at SS and 91.7 ps at FF. The
flat hold margin of 0.7 ps at FF is thin. Shift passes at both corners, the
scan flush passes on both levels (8 and 37 chains), the reset simulation of
the netlists fails on ``scan_out`` only (listed), and the target check fails
only the partition utilization (48.7%, listed).
