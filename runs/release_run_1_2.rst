.. ============================================================================
.. release_run_1_2.rst
.. Release 1.2: make signoff from a clean checkout
.. ============================================================================

=================================================
Run record: release run of 1.2 (``make signoff``)
=================================================

**No release run of 1.2 has ended yet.** This record gives the starts made
so far and what they showed.

1. Set-up
=========

The release commit is 081aaf9. Between the second gated build (flow files
of ff49991, run table rows 50 to 56) and this commit no RTL, bench,
constraint or flow script changed; the top's bump file (regenerated for
the 654.912 um die before that build's top sign-off), ``scripts/area_power``,
``tb/pending`` and the documents did.

- Each start cloned the commit into a new folder beside the working
  checkout, so that signoff's lock check finds the locked limits (``signoff
  lock``: LOCK PASS), with ``build/`` an empty folder of the clone.
- Machine: 15 cores, 47 GB. Thread counts as committed: 8 for the
  partition's stages, 10 for the top's; ``signoff run -j 5`` for the
  partition and ``-j 10`` for the top.
- Command: ``make signoff``.

2. Starts
=========

============================  ==================  ==========================================================
Start                         Commit              End
============================  ==================  ==========================================================
2026-12-27 02:06:50 UTC       f37621b             stopped at 02:58 in the partition's detailed route: that
                                                  commit's partition SDC drove ``clk`` with
                                                  ``BUFx16f_ASAP7_75t_SL``, which signoff's ``sdc`` check
                                                  failed (Run record: Liberty view correlation, section
                                                  11); the build folder was emptied
2026-12-27 02:59:26 UTC       081aaf9             stopped at the end of the session (section 2)
============================  ==================  ==========================================================

The second start ran beside both levels' ``signoff run --release`` on the
working checkout's build (section 4) and, for 25 minutes, ``make
area-power``. With them the partition's global route took 2,114 s (1,408 s
in the second gated build) and its detailed route 6,265 s (3,616 s): each
of the router's passes took about twice as long. The partition reached its
abstract at 06:01, 3 h 2 min after the start; the partition's phase of the
release run of 1.1 took 3 h 8 min to the end of its sign-off beside the
top's flow. With the own checks after the top's sign-off, the whole run
would have ended after the eighth hour of the session, so it was stopped
(section 3).


3. Same layout as the second gated build
========================================

The second start's results were compared by SHA-256 with the second gated
build, the working checkout's build:

======================================================== ============ ============ =========
File                                                     Release run  Second       Same
                                                                      gated build
======================================================== ============ ============ =========
``rsic_antenna/1_synth.v``                               2e258ac360b3 2e258ac360b3 yes
``rsic_antenna/4_place.odb``                             a9e7ebe96347 a9e7ebe96347 yes
``rsic_antenna/5_clock.odb``                             3b85a66f688a 3b85a66f688a yes
``rsic_antenna/6_grt.odb``                               3422fee13d83 1ba9c062aaa6 no
``rsic_antenna/7_route.odb``                             2440cd5f54e4 2440cd5f54e4 yes
``rsic_antenna/final.odb``                               3e35e4b7ef54 3e35e4b7ef54 yes
``rsic_antenna/final.def``                               9edab5c6d1cd 9edab5c6d1cd yes
``rsic_antenna/final.v``                                 b0e79230bf17 b0e79230bf17 yes
``rsic_antenna/abstract/rsic_antenna_slow.lib``          2fa83069b726 2fa83069b726 yes
``rsic_antenna/abstract/rsic_antenna_slow_early.lib``    b03d05e71874 b03d05e71874 yes
``rsic_antenna/abstract/rsic_antenna_typical.lib``       8363ce28cd05 8363ce28cd05 yes
``rsic_antenna/abstract/rsic_antenna_typical_early.lib`` f501a84829d2 f501a84829d2 yes
``rsic_antenna/abstract/rsic_antenna_fast.lib``          d79a161257f5 d79a161257f5 yes
``rsic_antenna/abstract/rsic_antenna_fast_early.lib``    7b60bfe40210 7b60bfe40210 yes
``rsic_antenna/abstract/rsic_antenna.lef``               4e6907992c0e 4e6907992c0e yes
``calamine_rsic/1_synth.v``                              5f9346c088b3 5f9346c088b3 yes
``calamine_rsic/2_floorplan.odb``                        ea933d8a95c6 ea933d8a95c6 yes
``calamine_rsic/3_pdn.odb``                              28f2a8e73aca 28f2a8e73aca yes
``calamine_rsic/4_place.odb``                            8532a55c1240 8532a55c1240 yes
``calamine_rsic/5_clock.odb``                            59a51cb81ea5 59a51cb81ea5 yes
``calamine_rsic/6_grt.odb``                              e61d753cd426 08607e83f4ec no
======================================================== ============ ============ =========

The partition's SPEF differs only in its ``*DATE`` line, and its GDS only in
the dates of its library and structure records (the record streams compared
equal with those dates left out). Every partition view and the LEF are the
same, so the top of any release run reads the same partition.

The global-route databases differ at both levels although their logs are
the same line for line (paths and times left out). At the partition the
difference did not reach the routed database. At the top it did: the
detailed router read 380,600 route guides against 380,604 in the second
gated build, and its first pass left 15,527 violations against 15,567, so
the release run's top is not the second gated build's layout. Global
routing at a fixed thread count is therefore not bit-reproducible here;
its cause was not looked into. The release run was stopped at 07:07 in the
top's detailed route (second pass), with the partition's whole sign-off
at 22 checks passed and none failed.

4. ``signoff run --release``
============================

Both levels' ``signoff run --release`` ran on the working checkout's build
of the second gated build, at 081aaf9, beside the release run (run table
rows 60 and 61):

.. code-block:: text

   SIGNOFF PASS rsic_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 6742 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 9744 s
   SIGNOFF FAIL calamine_rsic (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The partition's took 1 h 43 min at ``-j 3``, the top's 2 h 42 min at
``-j 4``. A ``--release`` run fails on any open item, so the top's cannot
pass while its mutant row stands. Their record checks passed, so the
figures are those of ``runs/signoff.csv``.

5. What is left
===============

A whole ``make signoff`` from a clean checkout of the release commit,
started at the beginning of a session with nothing beside it, its own
checks and hand-off, and the comparison of its results with the second
gated build. The partition's ``--release`` verdict of section 4 stands for
it if its partition is again the same. Its top will be a layout of its
own, so the top's ``--release`` run has to be made on it.
