.. ============================================================================
.. release_run_1_1.rst
.. Release 1.1: make signoff from a clean checkout
.. ============================================================================

=================================================
Run record: release run of 1.1 (``make signoff``)
=================================================

1. Set-up
=========

The release run of 1.1 builds the block from a clean checkout of commit
fa45534 with one ``make signoff``, as the release run of 1.0 did for
bda88c7 (Run record: release run). Between the two commits no RTL, bench,
constraint or flow script up to the final stage changed. The top's views
stage (``flow/calamine_rsic/views.tcl``) and the own checks did.

- Commit: fa45534, cloned into a new folder beside the working checkout, so
  that signoff's lock check finds the locked limits; ``build/`` was an empty
  folder of the clone.
- Machine: 15 cores, 47 GB. Thread counts as committed: 8 for the
  partition's stages, 10 for the top's; ``signoff run -j 5`` for the
  partition and ``-j 10`` for the top. Beside it ran single STA sessions of
  up to 4 GB (the early views of section 6) and, after the partition's
  detailed route, a ``signoff run --release`` of the partition on the
  working checkout's build (section 5).
- Command: ``make signoff``, started 2026-12-26 at 03:01:32 UTC.

2. Times
========

``build/signoff/times.txt``:

.. code-block:: text

   2026-12-26 03:01:32 start
   2026-12-26 06:09:44 partition signed, top flow done
   2026-12-26 07:42:14 top signed, own checks done
   2026-12-26 07:49:26 hand-off done

The whole run took 4 h 47 min 55 s (``time``: 110,455 s of user time), 31
minutes more than release 1.0. The first phase took 3 h 8 min (3 h 12 min
in 1.0). The second took 1 h 32 min instead of 59 min: the own checks now
end after the top's sign-off, since the view correlation (36 min, its three
flat top sessions one after another) follows the clock report and flat
timing, and a ``signoff run --release`` of each level ran beside this phase
on the working checkout (section 5). The hand-off took 7 min 12 s.

Stage times in seconds, from each stage's ``logs/*.time`` (GNU time), against
those of the release run of 1.0:

============== ============ ============ ============ ============ ==============================
Stage          Partition    Partition    Top          Top          Note
               1.1          1.0          1.1          1.0
============== ============ ============ ============ ============ ==============================
Synthesis      220          296          63           78           the top's beside the partition's
Floorplan      17           19           13           12
Power grid     102          110          61           59
Placement      598          624          175          127
Clock tree     385          379          239          188
Global route   950          1,035        716          559
Detailed route 4,177        4,318        2,419        2,567        29.9 GB and 15.7 GB at peak
Extraction     93           105          53           62
ECO            268          253          97           127
Final          214          196          97           115
============== ============ ============ ============ ============ ==============================

3. Verdicts
===========

========================== =====================================================
Part                       Result
========================== =====================================================
``rsic_antenna`` sign-off  SIGNOFF PASS, 29 passed (the lock check among them)
``calamine_rsic`` sign-off SIGNOFF OPEN, 29 passed; open: mutants (25 of 30
                           caught, 26 needed; the ``tb/pending`` row, which
                           starts with ``tool:``); record 18 of 18
``make checks``            failed on the view correlation alone (9 of 56 items
                           missed); reset simulations of RTL (66 items) and
                           netlists (34), scan flush of both levels (9 and
                           38), rules check (13), clock report, flat timing,
                           targets (16) and feed points passed
``make handoff``           passed, 10 items
``make signoff``           exit status 2: ``checks.status`` 2 and
                           ``verdicts.status`` 2 (``calamine_rsic: SIGNOFF
                           OPEN``), as they must
========================== =====================================================

Excerpt of the run's output:

.. code-block:: text

   SIGNOFF PASS rsic_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1248 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN calamine_rsic (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   FAIL  calamine_rsic slow setup            284 compared, -45.7 to +0.4 ps, tolerance 20
   FAIL  calamine_rsic slow hold             282 compared, -1.2 to +40.0 ps, tolerance 20
   FAIL  calamine_rsic slow clock to output min  267 compared, +10.6 to +24.6 ps, tolerance 20
   FAIL  view_correlation: 9 of 56 items missed
   PASS  check_targets: 16 items
   PASS  handoff: 10 items
   rsic_antenna: SIGNOFF PASS
   calamine_rsic: SIGNOFF OPEN

The correlation's table is that of Run record: Liberty view correlation,
section 4, to the tenth of a picosecond, since the views and databases are
the same. Unlike the release run of 1.0, the lock check ran and passed at
both levels, because the clone stands beside the locked limits.

4. Same layout as release 1.0
=============================

Every result of the flow is byte for byte that of release 1.0 (the
release run of bda88c7, kept in its own folder) and of the working
checkout's build. The SHA-256 prefixes below were compared after the
release run.

==================================================== ============ ============ ============
File                                                 1.1          1.0          working
==================================================== ============ ============ ============
``rsic_antenna/final.odb``                           557a4811d8f7 557a4811d8f7 557a4811d8f7
``rsic_antenna/final.def``                           ab5943e7ad9d ab5943e7ad9d ab5943e7ad9d
``rsic_antenna/final.v``                             357b17300888 357b17300888 357b17300888
``rsic_antenna/abstract/rsic_antenna_slow.lib``      0aaf02a2a239 0aaf02a2a239 0aaf02a2a239
``rsic_antenna/abstract/rsic_antenna.lef``           718e4cdaf183 718e4cdaf183 718e4cdaf183
``calamine_rsic/final.odb``                          0bde01f98642 0bde01f98642 0bde01f98642
``calamine_rsic/final.def``                          1c31932d65b2 1c31932d65b2 1c31932d65b2
``calamine_rsic/final.v``                            b7c202e892ca b7c202e892ca b7c202e892ca
``calamine_rsic/views/calamine_rsic.lef``            ce9bcb2957fb ce9bcb2957fb ce9bcb2957fb
==================================================== ============ ============ ============

The partition's typical and fast views are the same too. The top's Liberty
views differ from release 1.0 in the clock-tree-path arcs of ``clk_core``
alone, which the views stage now writes (excerpt of the SS views log):

.. code-block:: text

   views: clk_core min rise insertion    403.81 ps, write_timing_model gave    215.87 ps
   views: clk_core max rise insertion    489.52 ps, write_timing_model gave    223.61 ps
   views: clk_reg  max rise insertion    175.11 ps, write_timing_model gave    175.11 ps

They are byte for byte the late views of the working checkout's build, on
which the partition baseline (Run record: partition area and power
baseline) and the correlation runs were made. Since every database is the
same, every figure of release 1.0 stands; the README and the release note
give them.

5. ``signoff run --release``
============================

``signoff run --release`` ran on the working checkout's build, whose
databases and views are those of the release run byte for byte (section
4), beside the release run. They were stopped while the release run's
detailed routes needed the memory, the partition's twice and the top's
once. The partition's third start, ``-j 3`` from 05:51, ended in 1 h 14
min:

.. code-block:: text

   SIGNOFF PASS rsic_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's second start, ``-j 4`` from 06:40, had passed 28 checks when the
session ended, and was stopped in its DRC. A ``--release`` run fails on any
open item, so the top's cannot pass while its mutant row stands.

The top's ``--release`` was run again in a later session on the release
run's own build folder (the clean checkout of fa45534, beside the checkout
so that the lock check ran), ``signoff run signoff/calamine_rsic.toml
--release -j 5 --out build/signoff/release_top_1_1``, 100 min 4 s:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3340 s
   PASS  drc          3 of 3 items passed, 5992 s
   SIGNOFF FAIL calamine_rsic (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

6. After the release commit
===========================

Commit b162c48 adds an early (hold) Liberty view for each level and corner
and makes ``make view-correlation`` read it as the min library. The late
views and the LEFs stay byte for byte those of the release run, so no layout
stage reruns. On the same databases the check then misses 6 of 56 items,
the top's scan inputs alone (Run record: Liberty view correlation, section
7). These views are not in the release run's hand-off.
