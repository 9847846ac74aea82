.. ============================================================================
.. view_correlation.rst
.. Clock insertion of the top's views and the views' correlation
.. ============================================================================

====================================
Run record: Liberty view correlation
====================================

1. Purpose
==========

The top's Liberty views gave ``clk_core`` clock-tree-path arcs of 215.9 and
223.6 ps (rise) at SS, while the flat clock report puts the mean register
arrival at 507.3 ps. This record gives the cause, the fix in the views stage
(``flow/calamine_rsic/views.tcl``) and the first run of the new correlation
check (``scripts/view_correlation``, ``make view-correlation``), which times
every Liberty view of both levels against its routed netlist.

Every run below used the routed databases, netlists and SPEF files of the
build of 88cb489 (the rebuilt pair) and the partition's views of that build,
with the views stage and the check as committed in fa45534. The top's views
were written again by that views stage, in a folder of their own.

2. Cause
========

The views stage of the build of 88cb489 reports the following for
``clk_core`` at SS, once the partitions' own insertion is counted
(``report_clock_latency -include_internal_latency`` in the views session):

.. code-block:: text

   rise -> rise
       min     max
     0.000   0.000 source latency
   215.870         network latency u_antenna2/clk
           223.608 network latency u_antenna0/clk
   187.936 265.909 internal clock latency
   ---------------
   403.806 489.517 latency

The arcs that ``write_timing_model`` wrote are the network latency lines
alone. OpenSTA chooses the earliest and latest sink by their whole latency,
which includes the clock-tree-path arcs of the partition view at each
partition clock pin, but writes only the part up to the pin. The partition's
own views are right, because the partition has no block inside: its arcs
(187.9 and 265.9 ps at SS) are the earliest and latest register arrival of
its routed netlist (section 4).

At FF the earliest sink is a spine register, so the minimum arc (287.4 ps)
was right, while the maximum arc read 171.0 ps, below the minimum.

3. Fix
======

After ``write_timing_model`` the views stage runs ``report_clock_latency
-include_internal_latency`` in the same session and writes the total latency
of each clock and edge into the clock-tree-path arcs of the clock's pin. It
fails when a clock has no latency for an edge, when a pin has an arc that
is not positive unate, or when an arc is missing. The last was seen on a
copy of the SS view without the ``clk_core`` maximum arc, given to the
stage's procedure in a session of its own: it stopped with ``no
max_clock_tree_path arc (rise) on clk_core``. The other two were not tried.

The views stage gave the following at SS (``views_slow.log``):

.. code-block:: text

   views: clk_core min rise insertion    403.81 ps, write_timing_model gave    215.87 ps
   views: clk_core min fall insertion    430.99 ps, write_timing_model gave    231.56 ps
   views: clk_core max rise insertion    489.52 ps, write_timing_model gave    223.61 ps
   views: clk_core max fall insertion    555.83 ps, write_timing_model gave    240.29 ps
   views: clk_reg  min rise insertion    134.48 ps, write_timing_model gave    134.48 ps

The new views differ from those of the build of 88cb489 in the ``clk_core``
clock-tree-path values alone (``diff`` of each corner's file). Every data arc
and the LEF are the same, which is as expected: the data arcs already ran
through the partition views. The three sessions took 45 to 51 s and up to
1.1 GB each at three threads.

The table below compares the ``clk_core`` insertion read through the top's
view (in the correlation check's wrapper, with the SDC's ``BUFx4`` on the
pin) with the flat netlist under the same constraints, in ps.

=======  ===========  ===============  ===============  =========  ===============  ==============
Corner   Edge, side   View, before     View, after      Flat       Before less      After less
                                                                   flat             flat
=======  ===========  ===============  ===============  =========  ===============  ==============
SS       rise, min    232.4            420.4            428.0      -195.6           -7.6
SS       rise, max    240.2            506.1            523.5      -283.3           -17.4
TT       rise, min    193.2            341.2            345.0      -151.8           -3.7
TT       rise, max    200.2            397.5            408.4      -208.2           -10.8
FF       rise, min    295.6            295.6            295.8      -0.2             -0.2
FF       rise, max    179.2            346.8            349.0      -169.7           -2.2
=======  ===========  ===============  ===============  =========  ===============  ==============

The views before the fix were timed in the wrapper by hand, one session a
corner, and compared with the flat results of the run of section 4.

4. Correlation run
==================

``scripts/view_correlation BUILD=...`` ran all six levels and corners in
1,873 s, with 3.9 GB at most in one session (the flat top). It ended with
``FAIL  view_correlation: 9 of 56 items missed``. Its table, differences
view less netlist in ps, is given below.

.. code-block:: text

   Level          Corner   Quantity                Count  Min diff  Max diff Largest at                   Tol  Verdict
   rsic_antenna   slow     insertion min               2      +0.0      +0.7 clk_core rise                 20  PASS
   rsic_antenna   slow     insertion max               2     -10.8      -9.3 clk_core rise                 20  PASS
   rsic_antenna   slow     setup                     191     -18.2      +4.6 scan_en clk_core              20  PASS
   rsic_antenna   slow     hold                      191      -7.0      +4.2 clk_enable clk_core           20  PASS
   rsic_antenna   slow     clock to output min       151     +13.9     +24.0 wb_addr[10] clk_core          20  FAIL (49)
   rsic_antenna   slow     clock to output max       151      -1.0      -0.8 pwr_re[22] clk_core           20  PASS
   rsic_antenna   typical  insertion min               2      +1.7      +3.0 clk_core rise                 20  PASS
   rsic_antenna   typical  insertion max               2      -4.2      -2.6 clk_core fall                 20  PASS
   rsic_antenna   typical  setup                     191     -15.4      -0.1 scan_en clk_core              20  PASS
   rsic_antenna   typical  hold                      191      -0.8      +5.4 cmd_state[26] clk_core        20  PASS
   rsic_antenna   typical  clock to output min       151     +12.9     +19.4 wb_data[2] clk_core           20  PASS
   rsic_antenna   typical  clock to output max       151      +2.0      +2.2 wb_data[9] clk_core           20  PASS
   rsic_antenna   fast     insertion min               2      +2.5      +3.5 clk_core rise                 20  PASS
   rsic_antenna   fast     insertion max               2      +2.1      +3.0 clk_core rise                 20  PASS
   rsic_antenna   fast     setup                     191     -11.2      -2.1 scan_en clk_core              20  PASS
   rsic_antenna   fast     hold                      191      +1.7      +5.3 cmd_state[26] clk_core        20  PASS
   rsic_antenna   fast     clock to output min       151     +11.3     +16.3 wb_data[2] clk_core           20  PASS
   rsic_antenna   fast     clock to output max       151      +2.7      +2.9 stat_max_pass[11] clk_core    20  PASS
   calamine_rsic  slow     insertion min               4     -10.3      +2.0 clk_core fall                 20  PASS
   calamine_rsic  slow     insertion max               4     -19.2      +1.8 clk_core fall                 20  PASS
   calamine_rsic  slow     setup                     284     -45.7      +0.4 scan_in[11] clk_core          20  FAIL (17)
   calamine_rsic  slow     hold                      282      -1.2     +40.0 scan_in[11] clk_core          20  FAIL (16)
   calamine_rsic  slow     clock to output min       267     +10.6     +24.6 wb_valid[2] clk_core          20  FAIL (5)
   calamine_rsic  slow     clock to output max       267     -10.7      +1.6 scan_out[3] clk_core          20  PASS
   calamine_rsic  typical  insertion min               4      -6.6      +2.9 clk_core fall                 20  PASS
   calamine_rsic  typical  insertion max               4     -14.3      +2.7 clk_core fall                 20  PASS
   calamine_rsic  typical  setup                     284     -36.4      -1.0 scan_en clk_core              20  FAIL (17)
   calamine_rsic  typical  hold                      282      +0.4     +34.5 scan_in[11] clk_core          20  FAIL (16)
   calamine_rsic  typical  clock to output min       267      +9.6     +20.2 wb_valid[2] clk_core          20  FAIL (1)
   calamine_rsic  typical  clock to output max       267      -6.5      +2.5 scan_out[6] clk_core          20  PASS
   calamine_rsic  fast     insertion min               4      -0.7      +2.6 clk_reg rise                  20  PASS
   calamine_rsic  fast     insertion max               4      -5.5      +2.6 clk_core fall                 20  PASS
   calamine_rsic  fast     setup                     284     -29.4      -1.5 scan_en clk_core              20  FAIL (16)
   calamine_rsic  fast     hold                      282      +1.1     +26.8 scan_in[11] clk_core          20  FAIL (11)
   calamine_rsic  fast     clock to output min       267      +8.5     +16.1 wb_valid[2] clk_core          20  PASS
   calamine_rsic  fast     clock to output max       267      -3.8      +2.3 scan_out[6] clk_core          20  PASS

Every port, arc and quantity was found on both sides at every level and
corner (343 partition ports and 552 top ports, besides ``VDD`` and ``VSS``,
535 and 837 arcs). The misses have two causes.

The earliest clock to output
   The view has one clock-to-output table per arc, written from the late
   analysis, so its earliest output change is its latest one. The netlist's
   early analysis takes the kit's smaller pin capacitances and comes 8.5 to
   24.6 ps sooner. The misses are the ``wb_addr``, ``wb_data`` and
   ``wb_valid`` outputs of the partition at SS (49, up to +24.0 ps) and
   ``slot_done`` and ``wb_valid[3:0]`` of the top (up to +24.6 ps at SS).

Slew at the partition pins
   The top's ``scan_in`` ports of the chains of ``u_antenna1`` and
   ``u_antenna3`` (``scan_in[15:8]`` and ``scan_in[31:24]``) and
   ``scan_en`` miss at every corner. Their paths cross the top on long
   wires, and the partition view's arcs, taken with an ideal edge at its
   pins, cannot follow the slew that arrives. The flat path of
   ``scan_in[11]`` at SS shows it at the first cell inside the copy:

   .. code-block:: text

        Cap   Slew  Delay   Time   Description
       27.8  188.4   58.4   59.5 ^ input244/Y (BUFx2_ASAP7_75t_L)
             233.1   48.7  108.2 ^ u_antenna1/hold4639/A (BUFx2_ASAP7_75t_R)
        0.6   20.4   66.1  174.3 ^ u_antenna1/hold4639/Y (BUFx2_ASAP7_75t_R)

To separate the causes, both levels were also timed at SS with the
``set_driving_cell`` of the SDC left out, by a copy of the session script
run by hand. The partition's view and netlist then agreed within 0.4 ps on
every quantity except the earliest clock to output (+13.2 to +23.3 ps), so
the partition's remaining differences in the check come from the ``BUFx4``
slew alone. The top kept its scan differences (``scan_in[11]`` -46.3 and
+41.1 ps, ``scan_en`` -40.8 ps) and 12.9 ps on the latest insertion, which
therefore come from the partition pins inside.

The tolerance of 20 ps is the largest difference that the ``BUFx4`` slew
gives at the partition's own pins (18.2 ps), rounded up (Calamine-RSIC
Integration Notes, section 13.3). The misses above are left as misses.

5. Failure on a changed view
============================

A copy of the partition's FF view had the setup of ``cmd_valid`` (rise)
moved from -62.88 to -32.88 ps, and the check ran on it alone
(``PARTITION_VIEW=... LEVELS=rsic_antenna CORNERS=fast``, 120 s). The same
view unchanged passes every item at FF in the run of section 4. The changed
copy failed:

.. code-block:: text

   FAIL  rsic_antenna fast setup             191 compared, -11.2 to +24.4 ps, tolerance 20
   rsic_antenna   fast     setup                  cmd_valid                      clk_core      -47.5      -71.9     +24.4  FAIL
   FAIL  view_correlation: 1 of 11 items missed

It exited with status 1. A missing view stops the check with ``missing
file`` and status 2, as does an unknown setting.

6. Not checked
==============

The check compares one value per input and clock for setup and for hold,
the worse of the two data edges, so a wrong arc of the better edge passes.
A changed arc is seen only when it moves the quantity beyond 20 ps from the
netlist. The output slew tables, the pin capacitances other than through
the ``BUFx4`` drive, the LEF, derated timing, the SRAM derate and the
``shift`` SDC are not compared. Scan shift was not timed on its own: the
views are written with ``scan_en`` free, which times both settings of every
scan multiplexer, and the ``shift`` SDC changes only periods and budgets.
The two diagnostic runs without the driving cell covered SS alone.
