===================================
Calamine-RSIC Release Note 1.1
===================================

1. Release
==========

Release 1.1 is the Calamine-RSIC block, ``calamine_rsic`` with four copies
of the antenna partition ``rsic_antenna``, in ASAP7 at 1.0 GHz, as described
in the Calamine-RSIC Specification and the Calamine-RSIC Interface. Chip
integration reads the Calamine-RSIC Integration Notes.

**The block is not signed off.** The antenna partition is: its whole
``signoff run`` reads SIGNOFF PASS. The top level is not: its mutant check
stays open (section 4), and with an open item neither the top's whole run
nor its ``--release`` run can pass.

The release commit is fa45534. The figures of this note come from its
release run, one ``make signoff`` from a clean checkout of that commit
(section 6; Run record: release run of 1.1). Its layout is that of release
1.0: every final database, netlist and DEF of the release run is byte for
byte that of release 1.0, since no RTL, flow script up to the final stage or
constraint changed.

2. Changes since 1.0
====================

The changes since release 1.0 (bda88c7) are listed below, each with its
reason.

============================================  ==============================================================
Change                                        Reason
============================================  ==============================================================
The top's Liberty views carry the block's     ``write_timing_model`` ends the clock tree at the partition
clock insertion (``clk_core`` 403.8 / 489.5   clock pins; a chip's clock tree tool reads a macro's sink
ps at SS, was 215.9 / 223.6)                  insertion from its view (Run record: Liberty view correlation)
``make view-correlation`` times every view    The views had no check against the netlists they stand for
of both levels against its routed netlist
at SS, TT and FF
The top's mutant row in ``tb/pending`` reads  signoff's proofs run under 20 s of CPU at any ``patience`` and
as a fault of the tool, ``make rules-check``  observe the kit clock-gate cell's enable (Run record: the top's
standing in                                   mutant survivors and signoff's proofs)
The RTL reset simulation also starts with     Icarus resolves an X reset optimistically, so the RTL run had
each reset synchronizer at 1                  missed a lost reset on ``reg_ack``
One corrected SRAM model, written by one      The kit's model ORs write data into the stored word; two own
procedure, for every own simulation           simulations had used it unpatched
``make check-targets`` fails on an SRAM       The clock stage only warned (Calamine-RSIC Specification,
clock pin outside -80 to 0 ps at SS           section 7.4)
Own simulations run two at a time, each in    They had run one after another
a scratch folder of its own
CI runs the top's early sign-off beside the   Time (section 7)
partition's placement
Picture of the top with each partition's      The picture with empty boxes showed neither the mirroring nor
placed contents                               the SRAMs' places
Area and power baseline of the partition by   The baseline of the next release's recovery (Run record:
unit and cell class (``make area-power``)     partition area and power baseline)
============================================  ==============================================================

3. Verdicts
===========

Each level's whole ``signoff run`` of the release run reads as listed
below. The partition's ``signoff run --release`` ran on the working
checkout's build, whose databases and views are byte for byte those of the
release run (Run record: release run of 1.1, section 4). The top's ran to
its end after the release, on the release run's own build (the clean
checkout of fa45534).

=================  ==========================================  ==========================================
Level              ``signoff run`` (release run, fa45534)      ``signoff run --release``
=================  ==========================================  ==========================================
``rsic_antenna``   SIGNOFF PASS, 29 passed                     SIGNOFF PASS, 29 passed
``calamine_rsic``  SIGNOFF OPEN, 29 passed; open: mutants      SIGNOFF FAIL, 29 passed; failed: mutants
=================  ==========================================  ==========================================

4. Open items
=============

Both levels have one list of open items, ``tb/pending``, which holds one row.

- ``calamine_rsic:mutants:all``: the top's benches catch 25 of 30 mutants of
  the ``all`` draw, and 26 are needed. The row's reason starts with
  ``tool:``. signoff's proofs run under 20 s of CPU at ``patience`` 1, 4
  and 16 alike, while the top's miter needs about 250 s to reduce. Given
  the time, the clock-gate enable survivor is found different at once on
  the enable pin of the kit's clock-gate cell, which the proof model keeps
  as a black box, although signoff's help says that it replaces such an
  enable. The other four survivors stayed undecided after 45 minutes, and a
  bounded check found no difference at the ports in 21 to 25 cycles, so
  there is no trace for a bench run. ``make rules-check`` stands in for the
  two specified rules that survivors break (Calamine-RSIC Specification,
  sections 7.2 and 3.3). Five attempts are listed in the row and in Run
  record: the top's mutant survivors and signoff's proofs.

The project's own checks have one open item.

- ``make view-correlation`` fails on 9 of 56 items in the release run
  (tolerance 20 ps). The late views cannot give the earliest clock to
  output, up to 24.6 ps before the late table at SS; commit b162c48, after
  the release, adds early (hold) views for that and the check then misses 6
  of 56 on the same databases. The top's scan inputs reach the partitions
  with up to 233 ps of slew, which the partition views' single-valued arcs
  cannot follow; through the top's views, setup there is up to 45.7 ps
  optimistic and hold up to 40.0 ps pessimistic. Flat timing of the pair is
  not affected, and the Calamine-RSIC Integration Notes, section 13, give
  the margins that the chip must allow.

The top's ``signoff run --release`` was first started on the working
checkout's build beside the release run's second phase and was stopped,
unfinished, when the session ended. It was run again after the release, on
the release run's own build, to its end (100 min at ``-j 5``): SIGNOFF
FAIL, 29 passed, failed only on the mutant row, since a ``--release`` run
fails on any open item.

5. Figures
==========

The figures below come from the release run of fa45534: its whole
sign-off runs are rows 36 and 37 of the run table in ``runs/index.rst``, and
the own checks are those of the same ``make signoff``. Every figure equals
that of release 1.0, since the databases are the same.

==================================  ==================  ==========================================
Figure                              Limit               Measured
==================================  ==================  ==========================================
Setup, partition / top / flat       0                   +7.9 / +6.8 / +6.8 ps at SS
Hold, partition / top / flat        0                   +8.6 / +10.5 / +9.9 ps (FF)
Flat insertion and skew, SS         595 ps, 100 ps      549.7 ps, 81.6 ps
Flat insertion and skew, FF         595 ps, 100 ps      366.4 ps, 47.4 ps
Clock-pin slew at TT                60 ps               28.3 ps partition, 47.8 ps top
Port skew                           50 ps               42.5 ps partition, 8.2 ps top
IR drop, partition / top            0.5% / 2.5%         0.40% / 1.28% (worst rail)
DRC, LVS, routing                   clean               clean at both levels
Power, workload, TT                 --                  65.4 mW a partition, 276.0 mW the block
Outline, partition / die            30,700 / 140,500    30,382 / 139,382 um²
Mutants all / control, partition    85% / 70%           93.3% / 90%
Mutants all / control, top          85% / 70%           83.3% (open) / 80%
Line / branch coverage, top         90%                 99.7% / 98.6%
Slot window, pass, handoff          71,000 / 2,000 / 8  59,369 / 1,791 / 6 cycles
SRAM clock offset, SS               -80 to 0 ps         -29.7 to -21.9 ps from the register mean
Liberty views against netlists      20 ps               9 of 56 items beyond (open, section 4)
==================================  ==================  ==========================================

6. The release run
==================

``make signoff`` from a clean checkout builds both levels from the RTL,
runs the partition's whole sign-off beside the top's flow, then the top's
whole sign-off beside the project's own checks (``make checks``), and ends
with ``make handoff``. The release run of fa45534 on this machine (15
cores) took 4 h 47 min 55 s: 3 h 8 min for the partition to its abstract and
its sign-off beside the top's flow, 1 h 32 min for the top's sign-off beside
the own checks, of which the new view correlation took 36 min, and 7 min
for ``make handoff`` (Run record: release run of 1.1). The partition read
SIGNOFF PASS, the top SIGNOFF OPEN on its mutants alone. Every own check
passed but the view correlation (9 of 56 items missed), and the hand-off
passed. ``make signoff`` ended with status 2, as it must, on the own checks
and on the top's verdict.

7. Continuous integration
=========================

CI (``.ci/run``, which calls ``make ci``) runs the function checks of
both levels, the RTL rules check, the partition's flow through placement
and the top's synthesis side by side. The CI of commit bcf4611, the last
measured, passed in 1,185 s, within the 20-minute aim. From fa45534 the
top's early sign-off runs as soon as the top is synthesised, beside the
partition's placement, instead of after it; the CI of the landing that
carries this release measures it.

8. Deliverables
===============

``make handoff`` writes into ``build/handoff``, with a manifest of hashes:

- for each level: GDS, the final netlist (with taps, fill and tie cells),
  the SPEF of the extraction, and the SDC of ``func`` and ``shift``;
- for the partition: the LEF abstract and Liberty views at SS, FF and TT,
  each written in a session of its own;
- for the top: the LEF abstract and Liberty views at SS, FF and TT, each
  written in a session of its own, whose clock-tree-path arcs give the
  block's insertion;
- the flat clock report, per instance and SRAM group, in both modes at SS
  and FF.

The SRAM's views are the kit's ``fakeram_256x128``, cited by name and not
copied. The Calamine-RSIC Integration Notes, section 13, list every view
with the make target and stage that writes it, and give the views'
correlation with the netlists.
