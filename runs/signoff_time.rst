.. ============================================================================
.. signoff_time.rst
.. Stage times of make signoff, from the stage-by-stage build
.. ============================================================================

=============================================
Run record: stage times of ``make signoff``
=============================================

1. Purpose
==========

``make signoff`` from a clean checkout must fit in one working session with
margin, about five hours on this machine. When this record was written it
had not yet been run from a clean checkout (section 4 gives the measured
time). This record gives the time of each stage as measured on the
build of 88cb489, whose stages ran by hand in the order that ``make
signoff`` runs them, and the estimate that they add up to.

2. Stage times
==============

Times are wall-clock seconds from each stage's ``logs/*.time`` file (GNU
time), at the pinned thread counts: 8 for the partition, 10 for the top.
The partition's stages are those of its rebuild (flow 66f950c); the top's
from placement on are those of its second run (flows e4cef57 and c4c53a0).
The top's synthesis, floorplan and power grid are those of its first
rebuild.

============== ================ ================= =====================================
Stage          Partition (s)    Top (s)           Note
============== ================ ================= =====================================
Synthesis      291              103               the top's runs beside the partition's flow
Floorplan      21               13
Power grid     122              58
Placement      715              128
Clock tree     455              186
Global route   895              655
Detailed route 4,726            2,676             top beside the partition's sign-off
Extraction     170              53
ECO            357              123
Final          269              117
GDS, views     about 420        about 300         abstract or views, one session a corner
============== ================ ================= =====================================

The whole sign-off runs and the own checks:

================================== ========== =============================================
Run                                Time       Note
================================== ========== =============================================
Partition ``signoff run -j 5``     47 min     beside the top's detailed route (row 27)
Top ``signoff run -j 10``          58 min     beside ``make -k checks`` (row 30)
``make -k checks``                 94 min     one check after another, beside the top's
                                              sign-off, the port budgets and two
                                              ``--release`` runs
``make signoff-checks``            43 min     the two groups side by side, beside the
                                              top's ``--release`` run; the clock report
                                              was not run again (its stamp held)
``make handoff``                   8 min      the clock report already built
``make port-budgets``              35 min     not part of ``make signoff``
================================== ========== =============================================

3. Estimate
===========

``make signoff`` runs in three phases (``Makefile``, target ``signoff``):

- Phase 1: the partition's flow to its abstract, about 2 h 21 min; then the
  partition's sign-off (47 min) beside the top's flow from its floorplan to
  its views (about 72 min). The top's synthesis runs beside the partition's
  flow. About 3 h 33 min.
- Phase 2: the top's sign-off (58 min) beside the own checks. Run one after
  another they took 94 minutes on a loaded machine; ``make signoff`` now
  runs the two simulations (reset and scan flush) beside the flat analyses
  (clock report, flat timing, targets, feed points), whose longest chain is
  the clock report and the flat timing, about 55 minutes. About 1 h.
- Phase 3: ``make handoff``, whose clock report phase 2 has built: a few
  minutes.

The sum is about 4 h 40 min, under the five hours, with little margin. The
first ``make signoff`` from a clean checkout gives the measured figure in
``build/signoff/times.txt``.

4. Measured
===========

The release run, ``make signoff`` from a clean checkout of bda88c7, took
4 h 17 min 14 s (Run record: release run): phase 1 3 h 12 min, phase 2
58 min 35 s, phase 3 6 min 27 s. The estimate above was 23 minutes long:
the partition's detailed route took 72 min against 79, its placement and
clock tree 17 min against 20, its sign-off 43 min against 47, and the own
checks 51 min against about 55; its global route took longer (1,035 s
against 895).
