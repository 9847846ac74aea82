.. ============================================================================
.. release_run.rst
.. The release run: make signoff from a clean checkout
.. ============================================================================

=====================================================
Run record: release run (``make signoff``, bda88c7)
=====================================================

1. Purpose and set-up
=====================

The release run builds the block from a clean checkout of the release
commit with one ``make signoff``: both levels from the RTL to GDS, the
partition's whole ``signoff run`` beside the top's flow, the top's whole
``signoff run`` beside the project's own checks, then ``make handoff``. It
measures the time of each stage and checks that the stage-by-stage build
that the earlier records describe is what the scripts give from nothing.

- Commit: bda88c7, cloned into a new folder; ``build/`` was an empty folder
  of the clone, not a link to an earlier build.
- Machine: 15 cores, 47 GB. Thread counts as committed: 8 for the
  partition's stages, 10 for the top's; ``signoff run -j 5`` for the
  partition, ``-j 10`` for the top. Nothing else ran beside it.
- Command: ``make signoff``, started 2026-12-25 at 17:43:42 UTC.

A first attempt on the commit before (d764680) stopped at once: the top's
views named ``final.spef`` as an input, and no rule named it as a target
(the final stage writes it beside ``final.odb``). The stage-by-stage build
had never asked for it by name. Commit bda88c7 makes the final stage's
netlist and SPEF targets of its rule; nothing else changed.

2. Times
========

``build/signoff/times.txt``:

.. code-block:: text

   2026-12-25 17:43:42 start
   2026-12-25 20:55:54 partition signed, top flow done
   2026-12-25 21:54:29 top signed, own checks done
   2026-12-25 22:00:56 hand-off done

The whole run took 4 h 17 min 14 s (``time``: 257 min real, 1,893 min
user), under the five hours that a working session allows with margin, and
23 minutes under the estimate of Run record: stage times of ``make
signoff``.

======================================== ============== ======================================
Phase                                    Time           Longest part
======================================== ============== ======================================
1. Partition to abstract; its sign-off   3 h 12 min     partition's detailed route (72 min)
   beside the top's flow
2. Top's sign-off beside the own checks  58 min 35 s    top's sign-off (58 min 28 s)
3. ``make handoff``                      6 min 27 s     four constraint sessions (about 2 min
                                                        each, two at a time)
======================================== ============== ======================================

Stage times in seconds, from each stage's ``logs/*.time`` (GNU time) or,
where a stage has none, from the times of its outputs:

============== =============== ============= ====================================
Stage          Partition (s)   Top (s)       Note
============== =============== ============= ====================================
Synthesis      296             78            the top's beside the partition's
Floorplan      19              12
Power grid     110             59
Placement      624             127
Clock tree     379             188
Global route   1,035           559
Detailed route 4,318           2,567         30.6 GB and 15.7 GB at peak
Extraction     105             62            of the routed stage, for the ECO
ECO            253             127
Final          196             115
GDS            16              31
Views          210             117           three Liberty views and the LEF,
                                             one session a corner
Sign-off run   2,585           3,508         ``-j 5`` beside the top's flow;
                                             ``-j 10`` beside the own checks
============== =============== ============= ====================================

The partition's flow took 2 h 6 min to its abstract; the top's, 66 min from
its floorplan to its views, and its sign-off 58 min. The own checks (reset
simulations and scan flush beside the clock report, flat timing, targets
and feed points) took 51 min 17 s, inside the top's sign-off.

3. Verdicts
===========

========================== =====================================================
Part                       Result
========================== =====================================================
``rsic_antenna`` sign-off  SIGNOFF PASS, 28 passed
``calamine_rsic`` sign-off SIGNOFF OPEN, 28 passed; open: mutants (25 of 30
                           caught, 26 needed; ``tb/pending``); its record check
                           passed, 18 of 18 figures within the recorded values
``make checks``            passed (exit status 0): reset simulation of RTL and
                           netlists, scan flush, flat clock report, flat
                           timing, targets, feed points
``make handoff``           passed: 28 files in the manifest, 10 items
========================== =====================================================

Excerpt of the run's output:

.. code-block:: text

   SIGNOFF PASS rsic_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1214 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN calamine_rsic (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   build/signoff/checks.status:0
   build/signoff/partition.status:0
   build/signoff/top.status:0

Two points of the verdicts:

- The lock check is not applicable in the clone, which holds no copy of the
  locked limits to compare against; the whole runs of the working checkout
  read it. ``signoff run --only lock`` in the working checkout, on the same
  ``signoff/*.toml`` files, passed at both levels (2 of 2 items each).
- ``make signoff`` of bda88c7 ended with exit status 0 although the top
  reads OPEN, since ``signoff`` exits 0 on OPEN and the target read only the
  exit statuses. From 8d9cd1a on it also reads each level's verdict from its
  report (``build/signoff/verdicts.status``) and fails unless both read
  PASS; on this build it fails, as it must, with ``calamine_rsic: SIGNOFF
  OPEN``.

4. Figures
==========

Every figure equals that of the stage-by-stage build of 88cb489 (the run
table's rows 27, 30 and the ``make checks`` of that build). The flows are
repeatable at their pinned thread counts: each level's ``final.odb``,
``final.def`` and ``final.v`` are byte for byte those of that build, and so
are the reports of each stage that were compared (the partition's global
route and final timing, the top's final timing). The GDS and SPEF differ
only in their date stamps. The layout picture drawn from the release run's
final DEF is byte for byte ``runs/pictures/top_routed.png`` (and the
partition's, ``runs/pictures/partition_routed.png``), so neither is
committed again.

====================================== =========================================
Figure                                 Release run
====================================== =========================================
Partition setup / hold                 +7.9 ps SS / +8.6 ps (signoff)
Top setup / hold                       +6.8 ps SS / +10.5 ps FF (signoff)
Flat ``func`` setup / hold             +6.8 ps SS / +9.9 ps FF (flat timing)
Flat ``shift`` setup / hold            +157.2 ps SS / +9.4 ps FF
Flat insertion / skew                  549.7 / 81.6 ps SS, 366.4 / 47.4 ps FF
Copies of the partition apart          within 1.7 ps (entry, registers, SRAMs)
Clock-pin slew at TT                   28.3 ps partition, 47.8 ps top
Port skew                              42.5 ps partition; top 8.2 ps
                                       (``clk_core``), 14.5 ps (``clk_reg``)
IR drop                                0.40% partition, 1.28% top
DRC, LVS, routing                      0, pass, 0 at both levels
Power at TT                            65.4 mW a partition, 276.0 mW the block
Mutants all / control                  93.3% / 90% partition, 83.3% / 80% top
Coverage, lines / branches             99.5 / 98.0% partition, 99.7 / 98.6% top
Utilization, channels                  53.94%, 8.64 um
SLVT share                             17.9% whole block (17.7% partition,
                                       19.5% top)
Scan flush                             37 chains
====================================== =========================================

``runs/signoff.csv`` was not written again: the top's record check found
the release run's figures within its recorded values.

5. ``signoff run --release`` on the release build
=================================================

Right after the release run, ``signoff run --release`` ran on its build for
each level, side by side (``-j 5`` and ``-j 9``), each into a folder of its
own:

.. code-block:: text

   SIGNOFF PASS rsic_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL calamine_rsic (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

At the release bars the top's one open item, its mutant draw, fails; every
other check of both levels passes.
