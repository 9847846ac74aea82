.. ============================================================================
.. clock_gating.rst
.. Register clock gating in the antenna partition
.. ============================================================================

=============================================
Run record: register clock gating
=============================================

1. Change
=========

Release 1.2 clocks every register group of eight bits or more that loads
under one enable, and every unit that loads in each cycle of a pass, through
an ``rsic_clock_gate`` below the slot or pass gate (Calamine-RSIC
Specification, section 7.7). The hold multiplexers of those groups are gone.
The RTL is that of commit 49132de, and the bench passed on it at both levels
with the figures of release 1.1 (slot 59,369, pass 1,791 and handoff 6
cycles). The partition's mutant draw on it read 93.3% (28 of 30, control
18 of 20), with four survivors listed in section 7.

2. Synthesis
============

``make area-power-floorplan COMPARE=release-1.1`` read the first flat
database (``2_floorplan.odb``) of the gated RTL. The gates and the hold
multiplexers left are compared below with the release 1.1 baseline (Run
record: partition area and power baseline).

===================== ========== ========== ============ ============
Class                 1.1 cells  1.2 cells  1.1 um2      1.2 um2
===================== ========== ========== ============ ============
Flops                 12,296     12,291     4,490.3      4,480.1
Hold multiplexers     12,162     265        1,126.3      27.1
Clock gates           2          177        0.5          46.5
Logic                 56,448     54,623     5,849.7      5,680.8
===================== ========== ========== ============ ============

The same run's table by unit is below. Gated flops are behind a register
gate, enabled flops keep a hold multiplexer, and the two gates at the clock
pin are ``u_clock_gate`` and ``u_pass_gate``.

========================  =======  =======  =========  ======  ========  =========  ========
Unit                      Flops    Gated    Enabled    Gates   um2       Hold mux   um2
========================  =======  =======  =========  ======  ========  =========  ========
``u_symbol_store``        837      512      0          4       1.0       0          0.0
``u_transform``           2642     2642     28         1       0.3       51         5.4
``u_tap_filter``          3200     3200     9          68      17.8      14         1.5
``u_beam_power``          607      607      0          3       0.8       0          0.0
``u_reconstruct``         820      811      9          2       0.5       18         1.8
``u_writeback_queue``     1230     1216     7          9       2.4       14         1.5
``u_reorder``             1212     1152     47         32      8.4       91         8.9
``u_ls_estimate``         576      568      4          4       1.0       8          0.8
``u_sequence_stepper``    380      380      0          34      8.9       0          0.0
``u_capture``             332      320      3          10      2.6       5          0.6
``u_pass_control``        179      66       34         7       1.8       64         6.6
``u_clock_gate``          0        0        0          1       0.3       0          0.0
``u_pass_gate``           0        0        0          1       0.3       0          0.0
``u_pwr_gate``            0        0        0          1       0.3       0          0.0
``rsic_antenna``          276      64       0          0       0.0       0          0.0
Partition                 12291    11538    141        177     46.4      265        27.1
========================  =======  =======  =========  ======  ========  =========  ========

Of the 12,291 flops, 11,538 are behind a register gate, 751 behind the slot
or pass gate alone and 2 (``rst_q`` and ``clk_enable_q``) on the ungated
clock. The 141 flops that keep an enable are in groups of fewer than eight
bits (counters, pointers and flags), with 265 multiplexer cells among them.
The synthesized cell area fell from 11,686.1 to 10,333.3 um2, and the
outline derived from it is 290.304 um wide against 319.680 um
(``reports/outline.txt``). The gate depth check (``scripts/gate_depth``) read
at most two gates above every flop and one above each SRAM clock pin.

3. First gated clock tree
=========================

3.1 Tree through the gates
--------------------------

The first clock stage stopped in the tree builder, which did not find the
register gates' nets by name (``CTS-0056``, names with brackets). Several
ways of building the tree through 175 gates were then tried on the same
placement. The mean register arrival at SS on the placement-estimated tree
is compared below with release 1.1 (333.4 ps, 296.7 to 351.9 ps).

=======================================================  =========  ==================
Tree                                                     Mean (ps)  Note
=======================================================  =========  ==================
Gate nets given to the tree builder, one tree per gate    406.9     spread 267 ps
Gate nets found by the tree builder                       462.4     63 delay buffers
Gates split into copies of at most 14 flops, copies as    419.3     copies behind a
macro sinks of the tree builder                                     leaf buffer each
As above, macro clusters of 14 within 30 um               341.8     ungated flops
                                                                    60 ps early
Tree built on the ungated flops, leaf buffers then        359.3     one level more
replaced by gate copies                                             than release 1.1
=======================================================  =========  ==================

The tree builder hangs clock gates on a macro tree of its own and balanced
neither that tree against the register tree nor the gated flops behind it.
The last method is the flow's (``register_gates`` in ``flow/lib/clocking.tcl``).
The tree is built with each gated flop on its gate's clock net. Then the
leaf buffers below each tree net give way to copies of the register gates,
each copy taking at most 14 flops of one gate within 40 um, and ungated flops
get leaf buffers of their own. A gate thus stands where a leaf buffer stood.
The slot tree is two levels shallower than the pass tree and gets a delay
branch of two stages at its root, which brings it to 20 ps ahead of the pass
tree at SS. Full matching at SS left the slot tree 28 ps late at FF, where
the pass-to-slot hold paths are short.

3.2 Figures at the clock stage
------------------------------

The partition's clock stage (``5_clock.odb``, commit of this record) gave
the figures below at SS with placement parasitics.

==============================  ===============  ===============
Figure                          Release 1.1      Gated
==============================  ===============  ===============
Register gate copies            \-               1,677
Leaf buffers                    1,037            94
Mean register arrival           333.4 ps         367.7 ps
Register spread                 55.2 ps          74.5 ps
SRAM branch offset              -21.8 ps         -25.7 ps
Hold endpoints before repair    6,583            15,498
Hold buffers inserted           2,996            3,963
Worst hold after repair (FF)    +10.0 ps         -30.5 ps
==============================  ===============  ===============

The hold repair at the tree stage left -30.5 ps (``RSZ-0064``) on scan
inputs between flops of the two trees. The hold endpoints before repair grew
2.4 times, as design review R17 expected: a flop without its multiplexer
takes its D one cell sooner, and shift paths between gated flops are bare
wires.

3.3 Insertion brought back
--------------------------

The first gated build's registers arrived 34 ps later than release 1.1's
at the tree stage and about 55 ps later in its routed view (section 5),
which would put the flat insertion about 30 ps over its limit. Its tree
was read stage by stage on the clock-stage database (SS, placement
parasitics): the pin reaches the slot and pass gates over 105 to 138 um of
wire at 80.6 ps (190 ps of slew at the far gate, with the SDC's driving
cell), the two gates, the RTL's ``ICGx1_ASAP7_75t_R``, add 48 to 50 ps, the
pass tree has seven buffers above a gate copy against six above a leaf
buffer in release 1.1, and the tree nets above the copies drove up to 37
copies, with 55 ps in their stage. Swaps on that database gave the
following mean and latest register arrival (the pin driven by a
``BUFx16f_ASAP7_75t_SL``, as the top drives it):

==========================================  =========  =========
Change on the first gated tree              Mean (ps)  Latest
==========================================  =========  =========
None                                        337.2      370.6
Pin gates ``ICGx1_ASAP7_75t_SL``            310.3      343.6
Pin gates ``ICGx2_ASAP7_75t_SL``            310.0      343.2
Pin gates ``ICGx3_ASAP7_75t_SL``            313.4      346.6
Pin gates ``ICGx4_ASAP7_75t_SL``            316.6      349.8
==========================================  =========  =========

With the SDC's ``BUFx4_ASAP7_75t_L`` at the pin, ``ICGx5`` gained 18 ps
and ``ICGx8DC`` 6 ps, since larger gates load the pin's wire more. Two
changes in the placement of the copies were measured by full clock stages
on the same placement (SDC's driving cell, pin gates ``ICGx5``): grouping
each gate's flops over all the tree nets that drove them, not leaf by leaf,
gave 1,251 copies for 1,677 and 2.4 ps (mean 362.7 against 365.1 ps); the
drivers of the tree nets above the copies as ``BUFx16f_ASAP7_75t_SL``
another 5.8 ps of mean and 10.4 ps of the latest.

The flow now takes all three: pin gates ``ICGx2_ASAP7_75t_SL``, copies
grouped by gate over the whole tree, and ``BUFx16f_ASAP7_75t_SL`` drivers
above them (``flow/rsic_antenna/clock.tcl``, ``insert_register_gates`` and
``size_leaf_drivers`` in ``flow/lib/clocking.tcl``). The second gated build,
in the 300.672 um outline, gave at its clock stage:

==============================  ===============  ===============  ===============
Figure                          Release 1.1      First gated      Second gated
==============================  ===============  ===============  ===============
Register gate copies            \-               1,677            1,245
Leaf buffers                    1,037            94               89
Mean register arrival           333.4 ps         367.7 ps         333.0 ps
Register spread                 55.2 ps          74.5 ps          53.9 ps
SRAM branch offset              -21.8 ps         -25.7 ps         -14.2 ps
Hold endpoints before repair    6,583            15,498           12,650
Hold buffers inserted           2,996            3,963            3,734
Worst hold after repair (FF)    +10.0 ps         -30.5 ps         -33.9 ps
==============================  ===============  ===============  ===============

The SRAM branch now arrives later than planned: its tap, the first level
of the pass tree at 170.6 ps, lies far from the SRAMs, and the branch of
two stages from it reached 331.6 ps at its fastest against a target of
250 ps (the flow's warning). The offset stays inside its window (-80 to
0 ps) but with less room than in release 1.1.

3.4 Power and area before routing
---------------------------------

``make area-power-clock COMPARE=release-1.1`` read the first gated build's
clock-stage database (dc997a2) with placement parasitics and the workload's activity at TT (an estimate
before routing). The partition's power is compared below with the routed
release 1.1.

==================================  ===========  ===========
Class                               1.1 (mW)     Gated (mW)
==================================  ===========  ===========
Flops                               16.51        7.73
Clock gates                         0.00         3.45
Clock tree                          16.44        5.50
SRAMs (12.0 mW of it added)         23.19        23.16
Logic, buffers, hold multiplexers   9.24         8.06
Partition                           65.38        47.91
==================================  ===========  ===========

The transform draws 11.17 mW of it, because its whole-unit gate is open in
88.6% of the cycles. The cell area at this stage, with taps, SRAMs, fill and
decap left out, is 11,687.5 um2.

4. Routing
==========

The partition was then routed from that clock stage at 8 threads. The
stages and their own figures are listed below, against the release 1.1
rebuild (Run record: partition rebuild at the 54% outline).

==================  ================================  ================================
Stage               Release 1.1                       Gated
==================  ================================  ================================
Clock tree          456 s                             512 s
Global route        715 s, 133 hold buffers           1,643 s, 1,650 hold buffers,
                                                      no overflow, hold +10.0 ps
Detailed route      4,726 s, 30.2 GB                  3,963 s, 26.9 GB, 22,025
                                                      violations after the first pass,
                                                      0 after the last
ECO                 closed by flavour swaps           closed by flavour swaps (690 in
                                                      three hold rounds), every wire
                                                      kept: setup +10.7 ps, hold
                                                      +7.1 ps
==================  ================================  ================================

The global-route stage took twice as long, because its hold repair had
1,231 endpoints to fix with incremental routing against 133. ``make
gate-depth`` on the routed netlist read 0 of 12,291 flops behind more than
two gates and the four SRAM clock pins behind the pass gate alone, with
1,679 gates on the clock paths (the two at the pin and 1,677 register gate
copies).

.. image:: pictures/partition_gated.png
   :alt: Routed gated partition, 290.304 by 95.04 um, the four SRAMs at the east edge

The picture is the routed gated partition, drawn from its ``final.def`` by
``scripts/layout_picture.py`` with the kit's LEFs.

4.1 Sign-off
------------

The partition's whole ``signoff run`` on that build read SIGNOFF FAIL with
28 passed and one failed check, the record: the change moved the main
figures from those recorded for release 1.1, and they were not written
with ``--record``, because the partition is to be laid out again (section
6). A row in ``tb/pending`` lists the item. Its other figures are listed
below.

==============================  ===================  ===================
Figure                          Release 1.1          Gated (dc997a2)
==============================  ===================  ===================
Power, workload at TT           65.354 mW            47.948 mW
Cell area                       12,811.8 um2         11,858 um2
Die area                        30,382 um2           27,590 um2
Setup at SS / hold              +7.9 / +8.6 ps       +10.7 / +7.1 ps
Port skew, SS                   42.5 ps              43.1 ps
IR drop, VDD / VSS (of 0.5%)    0.35 / 0.40%         0.446 / 0.495%
Mutants, all / control          93.3 / 90%           93.3 / 90%
==============================  ===================  ===================

The bench on the netlists (signoff's gate-level runs, 24 of 24), the
equivalence of RTL and netlist with the gate copies, LVS and DRC passed.
The IR drop on VSS is within 0.03 points of its limit: the narrower
partition has 18 supply pin shapes on M6 for each rail. ``make area-power``
on the routed partition gave 47.95 mW, with flops at 7.74 mW, the gates at
3.42 mW and the tree at 5.43 mW (16.51 and 16.44 mW for flops and tree in
release 1.1), and 5,613 hold buffers of 409.3 um2, 3.45% of the cell area.

5. The top on the gated partition
=================================

The top was taken through global routing on the gated partition's abstract
(views with the clock-transition axis). Its floorplan is 634.176 by
201.150 um (127,564 um², against 139,382 um² in release 1.1), and the bump
file was generated again from its grid (52 VDD and 48 VSS bumps). At
global routing it read setup +13.1 ps and hold +15.0 ps after 842 hold
buffers, with no overflow. It was not routed.

The partition's view gives a clock insertion from its pin to its registers
of 238.2 to 324.7 ps at SS (rising edge), against 187.9 to 265.9 ps in
release 1.1, about 55 ps more. At the tree stage the partition's mean
register arrival had grown by 34 ps. The rest came with routing, on the tree
nets that now drive 1,677 gate copies where 1,037 leaf buffers stood. The
top's clock stage matched the spine to the partition (pins at 301.1 ps plus
295.5 ps inside, against 306.7 plus 238.3 ps), and the spine registers
arrive at 571.7 to 640.1 ps at SS. With the partition's latest register
near 301 + 325 = 626 ps, the flat insertion would exceed its 595 ps limit by
about 30 ps, which is design review R13's case. The partition's tree must
therefore come back by at least that much before the top is routed. Fewer
gate copies (groups merged across neighbouring tree nets), a register tree
one level shallower, and copies placed at their tree net's branch point are
the next steps. None of them has been tried.

6. The second gated build
=========================

The partition was laid out again in the 300.672 um outline (Calamine-RSIC
Specification, section 12.4) with the tree of section 3.3, from synthesis
through routing at 8 threads (flow files of ff49991; run table rows 50 to
53).

==================  ================================  ================================
Stage               First gated (dc997a2)             Second gated (ff49991)
==================  ================================  ================================
Clock tree          512 s, hold -30.5 ps after        390 s, hold -33.9 ps after
                    3,963 hold buffers                3,734 hold buffers
Global route        1,643 s, 1,650 hold buffers,      1,408 s, 1,425 hold buffers,
                    hold +10.0 ps                     no overflow, setup +3.0 ps,
                                                      hold +6.3 ps
Detailed route      3,963 s, 26.9 GB                  3,616 s, 27.5 GB, 22,413
                                                      violations after the first pass,
                                                      0 after the last
ECO                 690 swaps, setup +10.7 ps,        444 swaps in four hold rounds,
                    hold +7.1 ps                      every wire kept: setup +9.9 ps,
                                                      hold +4.9 ps (two endpoints
                                                      stayed under the 10 ps margin
                                                      with no swap left)
==================  ================================  ================================

The partition's view now gives a clock insertion of 235.3 to 299.4 ps at
SS (rising edge), against 238.2 to 324.7 ps in the first gated build and
187.9 to 265.9 ps in release 1.1. On the routed database with its SPEF
(SS, the SDC's driving cell at the pin), the registers arrive at 291.5 to
347.6 ps; the latest are a write-back queue word behind the copy
``u_writeback_queue/g_word[2].u_gate/u_cell_leaf45``, which hangs 119 um
(Manhattan) from its tree net's driver and adds 84 ps from that driver's
output to its flops. That tree net drove most of the group's flops through
its former leaf buffers. Hanging each group on the nearest tree net of its
own tree instead (at most 16 groups a net) was tried on this placement at
the clock stage: the earliest register came 8.3 ps earlier and the latest
0.7 ps earlier (353.7 against 354.4 ps), so the flow was left as it ran.

The whole ``signoff run`` of the partition read SIGNOFF PASS, 28 passed,
and wrote its figures to ``runs/signoff.csv`` with ``--record``:

==============================  ===================  ===================  ===================
Figure                          Release 1.1          First gated          Second gated
==============================  ===================  ===================  ===================
Power, workload at TT           65.354 mW            47.948 mW            46.845 mW
Cell area                       12,811.8 um2         11,858 um2           11,688 um2
Die area                        30,382 um2           27,590 um2           28,576 um2
Setup at SS / hold              +7.9 / +8.6 ps       +10.7 / +7.1 ps      +9.9 / +6.1 ps
Port skew (worst corner)        42.5 ps              43.1 ps              34.8 ps (FF)
Clock-pin slew at TT            28.3 ps              --                   24.0 ps
IR drop, VDD / VSS (of 0.5%)    0.35 / 0.40%         0.446 / 0.495%       0.407 / 0.347%
Mutants, all / control          93.3 / 90%           93.3 / 90%           93.3 / 90%
Synthesized cells               83,958               68,595               68,595
==============================  ===================  ===================  ===================

The mutant survivors are the four of the first gated build (section 7).
The gate-level bench runs (24 of 24), equivalence, LVS and DRC passed.

6.1 The top and the flat pair
-----------------------------

The top was laid out on the second gated partition's views (run table rows
54 to 56). Its floorplan is 654.912 by 201.150 um (131,736 um2), and the
bump file was generated again from its grid (``make bumps``: 52 VDD and 52
VSS bumps). The clock stage matched the spine to the partitions (pins at
312.4 ps plus 280.7 ps inside, 6 delay stages; spine registers 598.7 to
612.5 ps with placement parasitics). Global routing read setup -7.6 ps
with no overflow, and the routed top +33.0 ps setup and +11.1 ps hold
after its ECO, which needed no swap.

The trunk's repeater spacing was tried on the top's placement before
routing: repeaters every 70 or 55 um put the partition pins 10 and 22 ps
later, every 120 um 6 ps earlier and every 170 um 2 ps earlier, and a
smaller first trunk buffer gained at most 3.5 ps. The trunk was left at
95 um; the 120 um spacing was not taken, since its slews were not read.

The top's whole ``signoff run`` read SIGNOFF OPEN with 28 passed, open
only on the mutant draw (25 of 30 caught, control 15 of 20), the listed
``tool:`` row; its goals passed: power 202.0 mW (at most 235.0) and die
131,736 um2 (at most 134,500). IR drop read 1.27% on VDD and 1.07% on VSS
(limit 2.5%), the worst port skew 19.3 ps (``clk_reg``) and 8.1 ps
(``clk_core``), DRC, LVS and the 24 gate-level bench runs passed.

``make checks`` on the pair read:

==========================================  =================  =================
Figure                                      Release 1.1        Second gated
==========================================  =================  =================
Flat insertion / skew, SS                   548.9 / 80.9 ps    583.0 / 57.1 ps
Flat insertion / skew, FF                   365.9 / 46.8 ps    441.3 / 75.6 ps
Flat ``func`` setup SS / hold SS / hold FF  +7.9 / -- / +10.0  +9.9 / +6.3 / +8.8
Flat ``shift`` hold FF                      +3.2 ps            +5.5 ps
Flat SRAM offset SS / FF                    --                 -9.7 / -0.0 ps
==========================================  =================  =================

``make check-targets`` read the partition's utilization as 53.15% (11,750.1
um2 of cells over 22,107.9 um2 of core less the SRAMs; target 54 +- 1) and
its SRAM offset at SS as -14.0 to -6.6 ps. ``make view-correlation`` failed
4 of its 56 items: the partition's views at SS and TT read setup 11.6 to
30.6 ps below the routed netlist's and hold 12.7 to 29.2 ps above it, and
the insertion 7.8 to 18.4 ps above it at every corner, the largest on the
``clk_enable`` port; its views at FF and every view of the top passed (the
top's hold +0.9 to +9.8 ps above the netlist). The views of the first gated
build were not correlated. The cause was found on the second build: the
gated partition's clock pin lumps 35.6 fF in the view (22.5 fF before),
which the SDC's ``BUFx4`` drives 18.3 ps later than the routed wire. With
the top's ``BUFx16f_ASAP7_75t_SL`` on the partition's ``clk`` in its SDC
(a trial, f37621b), the partition's 29 items passed on the same views and
databases, but signoff's ``sdc`` check failed, since the sign-off
configuration drives every partition input, the clock too, with the
``BUFx4``; the SDC was put back (Run record: Liberty view correlation,
section 11).

The latest register at both corners is the one of section 6, behind the
copy that hangs 119 um from its tree net's driver. The SRAM offset at FF
lies at the window's edge: the SRAM branch's clock arrives with the
registers' mean there.

7. What failed or was not checked
=================================

- Hold at the partition's tree stage was not met (-30.5 ps, section 3.2);
  the global-route stage closed it (+10.0 ps) with 1,650 more hold buffers.
- The first gated partition's routed utilization was 56.4% against 54%
  +- 1, because its outline came from the growth of release 1.1. The
  second gated build used the outline derived from that run's growth of
  1.154 (300.672 um; Calamine-RSIC Specification, section 12.4).
- The SRAM branch of the second gated build reached its clock-stage target
  only within 14 ps (section 3.3), and its flat offset at FF sits at the
  window's edge (section 6.1). No change of the branch was tried.
- The second gated partition's ECO left two endpoints under its 10 ps hold
  margin (+4.9 ps) with no flavour swap left; no hold buffer was added by
  ECO.
- The partition's mutant draw on the gated RTL read 93.3% (28 of 30) and
  90% (18 of 20 control). Its survivors are constant inversions in two
  reset branches (``rsic_beam_power.sv:243``, ``stage1_valid_q``, and
  ``rsic_antenna.sv:235``, ``wb_ready_q``), ``pass_timing_q`` stuck at 1
  (``rsic_pass_control.sv:501``) and ``!pack_flush_q`` stuck at 1 in
  capture (``rsic_capture.sv:74``). The bench is locked and has no run for
  them. A wrong register-gate enable that is held open, or that loses its
  valid term, also passed the bench in probes of the write-back beat
  registers and of the reorder words, and so did the removal of any one of
  five terms of the whole-unit enables (``threshold_step``, ``noise_done``
  and ``read_pending`` of the tap filter, the twiddle ``tag_valid`` and
  ``rst`` of the transform), because back-to-back frames keep a neighbouring
  valid set. The rules check covers only the reset terms of the 18 gates in
  front of reset registers.
- The flat checks ran on the second gated build only (section 6.1); the
  first gated build's top was not routed.
- ``make view-correlation`` failed on the second gated build (section 6.1):
  the partition's views at SS and TT erred beyond 20 ps, setup on the
  optimistic side. Under the top's clock drive the same views passed, but
  the sign-off configuration drives the partition's ``clk`` with the
  ``BUFx4``, so the failure stays open (Run record: Liberty view
  correlation, section 11).
