===================================
Calamine-RSIC Release Note 1.0
===================================

1. Release
==========

Release 1.0 is the Calamine-RSIC block, ``calamine_rsic`` with four copies
of the antenna partition ``rsic_antenna``, in ASAP7 at 1.0 GHz, as described
in the Calamine-RSIC Specification and the Calamine-RSIC Interface. Chip
integration reads the Calamine-RSIC Integration Notes.

**The block is not signed off.** The antenna partition is: its whole
``signoff run`` reads SIGNOFF PASS. The top level is not: its mutant check
stays open (section 3), and with an open item neither the top's whole run
nor its ``--release`` run can pass.

The release commit is bda88c7. The figures of this note come from its
release run, one ``make signoff`` from a clean checkout of that commit
(section 5; Run record: release run). Its databases are byte for byte those
of the earlier stage-by-stage build of commit 88cb489, whose partition flow
scripts are those of 66f950c, top flow scripts those of c4c53a0, and RTL
that of 691beef. Later commits change no RTL, bench, flow script or
constraint: the reason of the one ``tb/pending`` row gains the fourth
attempt of section 3, and the commits add ``make signoff``'s verdict gate and an own check on the RTL
(``make rules-check``, section 3), and change documents.

2. Verdicts
===========

Each level's whole ``signoff run`` and its ``signoff run --release`` (the
release bars, where an open item fails) read as listed below. The whole
runs are those of the release run; the ``--release`` runs were made right
after it on its build, each into a folder of its own (``--out``). In the
release run's clone the lock check is not applicable (it holds no copy of
the locked limits); ``signoff run --only lock`` in the working checkout, on
the same configuration files, passed at both levels.

=================  ==========================================  ==========================================
Level              ``signoff run`` (release run, bda88c7)      ``signoff run --release`` (same build)
=================  ==========================================  ==========================================
``rsic_antenna``   SIGNOFF PASS, 28 passed                     SIGNOFF PASS, 28 passed
``calamine_rsic``  SIGNOFF OPEN, 28 passed; open: mutants      SIGNOFF FAIL, 28 passed; failed: mutants
                                                               (25 of 30 caught, 26 needed)
=================  ==========================================  ==========================================

The top's ``--release`` run fails on the one item that its whole run lists
as open; every other check of both levels passes at the release bars.

3. Open items
=============

Both levels have one list of open items, ``tb/pending``, which holds one row:

- ``calamine_rsic:mutants:all``: the top's benches catch 25 of 30 mutants of
  the ``all`` draw, and 26 are needed. Four of the five survivors change
  nothing that the specification defines at the ports; the fifth
  (``rsic_gold_init.sv:285``) is equivalent. Three attempts found no better
  test: a cycle-by-cycle comparison of every output, mutated against
  unmutated netlist, over the twelve bench runs and 40 random sequences; bench
  checks of the partition clock gating and of the engine valid
  (Calamine-RSIC Specification, sections 7.2 and 3.3), which need probes
  inside the design that signoff's design check refuses; and signoff's own
  equivalence proofs, which do not finish at this size. A fourth check,
  ``make rules-check``, tests the clock-gating and engine-valid rules on the
  RTL alone under the bench's twelve runs and fails on RTL with either
  change; signoff's mutant check does not run it. The survivors are listed
  in the Calamine-RSIC Integration Notes, section 12.


4. Figures
==========

The figures below come from the release run of bda88c7: its whole
sign-off runs are rows 31 (partition) and 32 (top) of the run table in
``runs/index.rst``, and the own checks are those of the same ``make
signoff``.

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
==================================  ==================  ==========================================

5. The release run
==================

``make signoff`` from a clean checkout builds both levels from the RTL,
runs the partition's whole sign-off beside the top's flow, then the top's
whole sign-off beside the project's own checks (``make checks``), and ends
with ``make handoff``. Its times go to ``build/signoff/times.txt``.

The release run, from a clean checkout of bda88c7 on this machine (15
cores), took 4 h 17 min 14 s: 3 h 12 min for the partition to its abstract
and its sign-off beside the top's flow, 58 min 35 s for the top's sign-off
beside the own checks, and 6 min 27 s for ``make handoff`` (Run record:
release run). The partition read SIGNOFF PASS, the top SIGNOFF OPEN on its
mutants alone, and the own checks and the hand-off passed. At bda88c7
``make signoff`` read only exit statuses, so it ended with status 0 with
the top OPEN; from 8d9cd1a on it fails unless both levels read SIGNOFF
PASS.

6. Deliverables
===============

``make handoff`` writes into ``build/handoff``, with a manifest of hashes:

- for each level: GDS, the final netlist (with taps, fill and tie cells),
  the SPEF of the extraction, and the SDC of ``func`` and ``shift``;
- for the partition: the LEF abstract and Liberty views at SS, FF and TT,
  each written in a session of its own;
- for the top: the LEF abstract and Liberty views at SS, FF and TT, each
  written in a session of its own;
- the flat clock report, per instance and SRAM group, in both modes at SS
  and FF.

The SRAM's views are the kit's ``fakeram_256x128``, cited by name and not
copied. The Calamine-RSIC Integration Notes, section 13, list every view
with the make target and stage that writes it.
