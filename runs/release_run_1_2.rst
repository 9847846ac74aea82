.. ============================================================================
.. release_run_1_2.rst
.. Release 1.2: make signoff from a clean checkout
.. ============================================================================

=================================================
Run record: release run of 1.2 (``make signoff``)
=================================================

**The release run of 1.2 did not end.** This record gives its three starts
and what they showed. The third built both levels from a clean checkout and
was stopped in its second phase (section 6).

1. Set-up
=========

Between the second gated build (flow files of ff49991, run table rows 50
to 56) and commit 081aaf9 no RTL, bench, constraint or flow script changed;
the top's bump file (regenerated for the 654.912 um die before that build's
top sign-off), ``tb/pending`` and the documents did. Between 081aaf9 and
a8f2565, the commit of the third start, only documents, run records and
``scripts/area_power.tcl`` (the gate-open table of ``make area-power``,
which ``make signoff`` does not run) changed.

- Each start cloned its commit into a new folder beside the working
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
2026-12-27 02:59:26 UTC       081aaf9             stopped at 07:07 at the end of a session, in the top's
                                                  detailed route
2026-12-27 07:27:10 UTC       a8f2565             stopped by hand at 13:04:50 in its second phase (the top's
                                                  sign-off and the own checks), since it could not end
                                                  within the session (section 4)
============================  ==================  ==========================================================

The second start ran beside both levels' ``signoff run --release`` on the
working checkout's build (section 5) and, for 25 minutes, ``make
area-power``; its partition's global route took 2,114 s and its detailed
route 6,265 s.

The third start ran with nothing beside it but single-threaded
comparisons of databases and pictures (section 3), and was as slow: its
stages took 0.8 to 2.0 times as long as the second gated build's, its
detailed routes 1.6 (partition) and 1.7 (top) times, and each routing
pass used that much more CPU time for the same work (the partition's
first pass 3 h 9 min of CPU against 1 h 59 min, both ending with 22,413
violations). This machine ran slower on that day than on the day of the
second gated build, with or without runs beside it; the top's flow ran
beside the partition's sign-off in both.

Stage times in seconds (GNU time, ``logs/*.time``):

============== =============== =============== =============== ===============
Stage          Partition,      Partition,      Top,            Top,
               third start     second gated    third start     second gated
                               build                           build
============== =============== =============== =============== ===============
Synthesis      330             216             94              71
Floorplan      19              15              19              12
Power grid     120             81              108             53
Placement      278             169             228             135
Clock tree     720             --              215             139
Global route   2,078           1,408           873             533
Detailed route 5,780           3,616           4,120           2,417
Extraction     127             67              84              104
ECO            336             225             152             136
Final          261             174             164             137
============== =============== =============== =============== ===============

The second gated build's partition clock-tree time file is empty; why was
not looked into.

``build/signoff/times.txt`` of the third start:

.. code-block:: text

   2026-12-27 07:27:10 start
   2026-12-27 12:11:41 partition signed, top flow done

Its first phase took 4 h 44 min 31 s, against 3 h 8 min in the release run
of 1.1; the partition's whole sign-off, beside the top's flow, 1 h 26 min
at ``-j 5`` (47 min in the second gated build).

3. Global routing is not byte-reproducible
==========================================

The three starts compared by SHA-256 with the second gated build (the
working checkout's build):

======================================================== ============ ============ ============
File                                                     Third start  Second start Second gated
                                                                                   build
======================================================== ============ ============ ============
``rsic_antenna/1_synth.v``                               2e258ac360b3 2e258ac360b3 2e258ac360b3
``rsic_antenna/4_place.odb``                             a9e7ebe96347 a9e7ebe96347 a9e7ebe96347
``rsic_antenna/5_clock.odb``                             3b85a66f688a 3b85a66f688a 3b85a66f688a
``rsic_antenna/6_grt.odb``                               c3f0c6dce2fa 3422fee13d83 1ba9c062aaa6
``rsic_antenna/7_route.odb``                             d62ecfcbe0db 2440cd5f54e4 2440cd5f54e4
``rsic_antenna/8_eco.odb``                               96ececc820bd --           3e35e4b7ef54
``rsic_antenna/final.odb``                               96ececc820bd 3e35e4b7ef54 3e35e4b7ef54
``rsic_antenna/final.def``                               9edab5c6d1cd 9edab5c6d1cd 9edab5c6d1cd
``rsic_antenna/final.v``                                 b0e79230bf17 b0e79230bf17 b0e79230bf17
``rsic_antenna/final.spef``                              d3a05509d4e0 --           de6dad69d7ab
``rsic_antenna/final.gds``                               1f924920eddc --           5f532dee741e
``rsic_antenna/abstract/rsic_antenna_slow.lib``          2fa83069b726 2fa83069b726 2fa83069b726
``rsic_antenna/abstract/rsic_antenna_slow_early.lib``    b03d05e71874 b03d05e71874 b03d05e71874
``rsic_antenna/abstract/rsic_antenna_typical.lib``       8363ce28cd05 8363ce28cd05 8363ce28cd05
``rsic_antenna/abstract/rsic_antenna_typical_early.lib`` f501a84829d2 f501a84829d2 f501a84829d2
``rsic_antenna/abstract/rsic_antenna_fast.lib``          d79a161257f5 d79a161257f5 d79a161257f5
``rsic_antenna/abstract/rsic_antenna_fast_early.lib``    7b60bfe40210 7b60bfe40210 7b60bfe40210
``rsic_antenna/abstract/rsic_antenna.lef``               4e6907992c0e 4e6907992c0e 4e6907992c0e
``calamine_rsic/1_synth.v``                              5f9346c088b3 5f9346c088b3 5f9346c088b3
``calamine_rsic/2_floorplan.odb``                        ea933d8a95c6 ea933d8a95c6 ea933d8a95c6
``calamine_rsic/3_pdn.odb``                              28f2a8e73aca 28f2a8e73aca 28f2a8e73aca
``calamine_rsic/4_place.odb``                            8532a55c1240 8532a55c1240 8532a55c1240
``calamine_rsic/5_clock.odb``                            59a51cb81ea5 59a51cb81ea5 59a51cb81ea5
``calamine_rsic/6_grt.odb``                              d1ba133baabc e61d753cd426 08607e83f4ec
``calamine_rsic/7_route.odb``                            dcd4e31b1a86 --           dcd4e31b1a86
``calamine_rsic/8_eco.odb``                              dcd4e31b1a86 --           dcd4e31b1a86
``calamine_rsic/final.odb``                              dcd4e31b1a86 --           dcd4e31b1a86
``calamine_rsic/final.def``                              5c676dff4c53 --           5c676dff4c53
``calamine_rsic/final.v``                                e47eabe97487 --           e47eabe97487
``calamine_rsic/final.spef``                             6d5835f6baca --           b91195b4aee6
``calamine_rsic/final.gds``                              87f4a3142fe3 --           1975fffd5f6a
``calamine_rsic/views/calamine_rsic_slow.lib``           c790498f423a --           c790498f423a
``calamine_rsic/views/calamine_rsic_slow_early.lib``     db1f023df951 --           db1f023df951
``calamine_rsic/views/calamine_rsic_typical.lib``        52f33318d446 --           52f33318d446
``calamine_rsic/views/calamine_rsic_typical_early.lib``  a5b538e0d098 --           a5b538e0d098
``calamine_rsic/views/calamine_rsic_fast.lib``           10545659e2b1 --           10545659e2b1
``calamine_rsic/views/calamine_rsic_fast_early.lib``     ddde624161bd --           ddde624161bd
``calamine_rsic/views/calamine_rsic.lef``                da794aea3d81 --           da794aea3d81
======================================================== ============ ============ ============

A dash means that the second start did not reach the file or that it was
not compared. The global-route databases of the three starts and of the
second gated build all differ from each other at both levels, although
their logs are the same line for line (times left out). For the third
start, the DEF and the route guides of both levels' global-route databases
were written out by OpenROAD (``write_def``, and each net's ``getGuides``
with the nets in name order) and compared with those of the second gated
build: they are the same, 380,604 route guides at the top. The difference
lies in the databases' own byte order, not in the design. The detailed
routes' logs are the same line for line at both levels (violations after
each pass, vias, wire lengths); the partition's routed database differs in
bytes but writes the same DEF, and the top's routed, ECO and final
databases are the second gated build's byte for byte.

The second start was different: its top's detailed router read 380,600
route guides against 380,604, and its first pass left 15,527 violations
against 15,567, so that start's top would not have been the second gated
build's layout. The cause was not found, and the third start did not
repeat it. Global routing at a fixed thread count is therefore not
byte-reproducible here, and once in three starts its guides differed.

Every product of the third start that the top and a chip read is the
second gated build's: both levels' final DEF and netlist, all twelve
Liberty views and both LEFs byte for byte; the SPEF files differ only in
their ``*DATE`` line, and both levels' GDS compared equal in KLayout's
``LayoutDiff`` (cells, layers and shapes). ``make top-picture`` on the
third start drew the README's picture byte for byte.

4. Verdicts of the third start so far
=====================================

The partition's whole sign-off, from the run's output (run table row 62):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 4574 s
   PASS  mutants      2 of 2 items passed, 4871 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slot_cycles=59369 bench_pass_cycles=1791 bench_handoff_cycles=6 synth_cells=68595 die_area_um2=28576 core_area_um2=27726 cell_area_um2=11688 wire_length_um=4.0554e+05 power_mw=46.845 period_ns=1 setup_slack_ns=0.00987 hold_slack_ns=0.006068 timed_endpoints=53052 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rsic_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the second gated build's partition (row 53), to
the last digit, and its record check compared them with
``runs/signoff.csv``.

The top's whole sign-off began at 12:11:41 beside the own checks. When
the run was stopped at 13:04:50 it had passed 25 checks (lock,
placement, grid, size, design, structure, macros, crossings, parasitics,
electrical, slack, corners, equiv, bench, rtl, routing, gatesim,
exceptions, clocks, constrained, power, sdc, coverage, ir, lvs), read its
mutant check OPEN as before, and was in its DRC; goals and record were not
reached:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1657 s
   OPEN  mutants      1 of 2 items passed, 1831 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are the five of the ``tool:`` row (Run record: the top's
mutant survivors and signoff's proofs). Of the own checks, these had
ended, all passing: ``make gate-depth`` (2 items; 11,538 flops behind two
gates, none over), the reset x-checks of the RTL (66 items) and of the
netlists (34), the scan flushes of the partition (9) and the top (38),
``make rules-check`` (13) and the flat clock report (5 items: insertion
583.0 ps and skew 57.1 ps at SS, 441.3 and 75.6 ps at FF, as in the
second gated build). The flat timing had passed ``func`` at SS (setup
+9.9 ps, hold +6.3 ps) and was stopped in its next session; the view
correlation, the targets check, the bump check, the hand-off and the
verdicts step were not reached.

5. ``signoff run --release``
============================

Both levels' ``signoff run --release`` ran on the working checkout's build
of the second gated build, at 081aaf9, beside the second start (run table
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
figures are those of ``runs/signoff.csv``. The partition's verdict stands
for the third start, whose partition products are the same (section 3).

6. End
======

The release run did not end, and release 1.2 was not made. The third
start's build folder did not survive a change of machine, and no later
start was made: the register bridge's fields and the derated SRAM hold
changed the RTL and the partition's constraints, and both levels were laid
out again (Run record: register bridge fields and derated SRAM hold
(cfc36f1)).
