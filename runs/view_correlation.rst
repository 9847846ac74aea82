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

7. Early views
==============

The first cause of section 4 is removed by an early view of each level and
corner (``rsic_antenna_slow_early.lib`` and so on), which a chip reads as
its min library. It is written in the session of the late view, by the
abstract stage (``flow/lib/abstract.tcl``) and the top's views stage
(``flow/calamine_rsic/views.tcl``), and equals the late view except for its
library name and the delay tables of the clock-to-output arcs. For each
output, edge and load index of the late table, the stage loads every output
with the index value, measures the earliest and the latest arrival at the
port, and moves the late value by their difference. The late table and both
arrivals share the output's one driver, so this keeps the late table's load
axis and its treatment of the internal net, and the early table cannot lie
above the late one. Taking the earliest arrival alone would have given
nearly the same values, since the late tables lie within 0.03 ps
(partition) and 0.12 ps (top) of the latest arrival at their indices. The
top's stage reads the partition's early view with ``read_liberty -min``
after its late view is written. In a probe session of the top at FF, a
library read after the link did not reach the delays until they were
invalidated (``sta::delays_invalid``). Before that, ``scan_out[0]`` kept its
earliest arrival of 489.5 ps. After it, the 32 ``scan_out`` ports that pass
through the partition moved (``scan_out[0]`` to 480.7 ps), and no latest
arrival changed. The ``wb_*`` and ``slot_done`` ports of the top are driven
by spine registers. The runs of this section used the databases of
section 4 with the stages and the check of this change, made on 3a3740c.

The stages gave the following at SS (``abstract_slow.log``,
``views_slow.log``):

.. code-block:: text

   early view: 302 tables of 151 outputs at 7 loads, early less late -24.20 to -13.36 ps (-24.20 at wb_addr[9] fall, 2.88 fF)
   early view: the late tables lie within 0.03 ps of the latest arrival at their loads
   early view: 534 tables of 267 outputs at 7 loads, early less late -32.39 to -10.63 ps (-32.39 at wb_valid[2] fall, 1.44 fF)
   early view: the late tables lie within 0.12 ps of the latest arrival at their loads

The partition's sessions took 90 to 116 s and up to 1.8 GB, the top's 51 to
63 s and up to 1.1 GB, each at three threads. The late views and both LEF
files are byte for byte those in the build folder (SHA-256 of each of the
six late views and two LEF files compared). The stages were then run again
with the final text of both scripts, which gave the same files.

The correlation check now reads the early view as the min library in the
wrapper, so hold, the earliest insertion and the earliest clock to output
are taken through it, and it stops when an early view is missing, when its
library is not named as the late one with ``_early``, or when its cell has
another number of arc sets than the late one. It also keeps the two output
edges apart. Over both edges, a copy of the partition's FF early view with
the ``cell_rise`` table of ``wb_addr[10]`` raised by 30 ps passed
(+8.7 ps), because the unchanged falling edge then gave the earliest change.

The whole check ran in 2,035 s of sessions and ended with ``FAIL
view_correlation: 6 of 56 items missed``. The earliest clock to output
before (section 4, late view only) and after is given below, view less
netlist in ps, with the quantities beyond 20 ps. Before, one value was
compared per port, and after, one per port and edge.

=================  =======  ===============  ======  ===============  ======
Level              Corner   Before           Misses  After            Misses
=================  =======  ===============  ======  ===============  ======
``rsic_antenna``   SS       +13.9 to +24.0   49      +0.3 to +0.5     0
``rsic_antenna``   TT       +12.9 to +19.4   0       +2.6 to +2.8     0
``rsic_antenna``   FF       +11.3 to +16.3   0       +3.2 to +3.4     0
``calamine_rsic``  SS       +10.6 to +24.6   5       -9.3 to +1.8     0
``calamine_rsic``  TT       +9.6 to +20.2    1       -5.3 to +2.7     0
``calamine_rsic``  FF       +8.5 to +16.1    0       -2.8 to +2.4     0
=================  =======  ===============  ======  ===============  ======

Every other row of the table of section 4 is unchanged, except the latest
clock to output of the top at SS, whose edge on its own reaches -11.0 ps
(``scan_out[6]``, falling). The earlier run of the same views with both
edges together gave the same table within 0.3 ps. The six misses left are
the top's setup and hold at its scan inputs at each corner (section 4).
The ``wb_valid[2]`` and ``slot_done`` outputs of the top now read 4.2 and
4.8 ps earlier in the view than in the netlist at SS.

The check's own failures were seen on the partition at FF alone
(``LEVELS=rsic_antenna CORNERS=fast``). With the changed copy above it
failed with status 1:

.. code-block:: text

   FAIL  rsic_antenna fast clock to output min  302 compared, +3.2 to +33.3 ps, tolerance 20
   rsic_antenna   fast     clock to output min rise wb_addr[10]                    clk_core      313.2      279.9     +33.3  FAIL
   FAIL  view_correlation: 1 of 11 items missed

The same view unchanged passed. A missing early view stopped the check with
``missing file`` and status 2, and so did the late view given as the early
one (``library rsic_antenna_fast already exists``). The stage itself was
run on a copy of the FF late view whose ``wb_addr[10]`` pin was renamed, in
a session that loads the partition as the abstract stage does, and stopped
without writing the early view:

.. code-block:: text

   early view of .../rsic_antenna_fast.lib not written, 3 arcs not measured or found:
     wb_addr_x[10] rise from clk_core (rise) at 1.44 fF
     wb_addr_x[10] fall from clk_core (rise) at 1.44 fF
     wb_addr[10] has arrivals from clk_core (rise) and no arc

Not checked: the early view's output transition tables are the late ones
and were not compared. An early table is exact at its load indices and
interpolated between them. The stage's failure on an arc type it does not
handle, and on an earliest arrival after the latest, was not tried. The
hand-off script was run on the stages' output in a folder of its own, with
the content stamps written by ``sha256sum`` as the Makefile writes them. It
found and copied the 20 views with sources, early views included, wrote the
constraints and found the first lines of every view right. It then stopped
on the missing flat clock report, which was not run, so no manifest was
written. ``make handoff`` itself was not run. The
Makefile rules were not run, only expanded with ``make -n -p``. The top's own
flow and its sign-off configuration still read the partition's late views
only, so their hold analysis at the partition's outputs takes the late
table.

8. Setup and hold over the input's transition
=============================================

The second cause of section 4 is removed by giving every setup and hold
check of both levels' late and early views a table over the constrained
pin's transition (``constrained_pin_transition``: 5, 20, 50, 100, 160,
240, 320 and 400 ps), in place of ``write_timing_model``'s single value
taken with an ideal edge. ``write_slew_checks`` (``flow/lib/liberty_views.tcl``,
fa77a18) runs in the view's own one-corner session, after
``write_timing_model`` and before the early view is derived from the late
one. It sets an input delay of 0 on each constrained input against the clock
of its checks, gives all of them each transition in turn with
``set_input_transition`` (clock pins left ideal) and reads each input's worst
setup and hold slack for each data edge; a port with checks against two
clocks (the top's ``scan_en``) is read by its worst path to each clock's
registers. The value at an index is the view's value plus the slack at an
ideal edge less the slack at that index. The same file now holds the one
``write_early_view`` that both stages used to carry a copy of.

The procedure first tests that it reads the view the way the view was
written: for each clock and check, the view's value plus the slack at an
ideal edge must be the same for every input, within 0.5 ps. On the
partition at SS it was 970.000 ps for setup (the 1000 ps period less the
30 ps setup uncertainty) and -8.000 ps for hold over 382 tables each, and
the same at TT and FF; at the top 969.999 to 970.000 and -8.000 ps for
``clk_core`` (474 tables each) and 4969.999 to 4970.001 and -8.000 ps for
``clk_reg`` (86 tables). The first top run stopped on this test with a
spread of 4,140.795 ps for ``clk_reg``'s setup: the reset inputs and
``scan_en`` reach their registers under the SDC's ``set_max_delay`` and sit
at offsets of their own (571.4 and 843.6 ps for ``rst_core_n`` and
``rst_reg_n``, 782.7 and 829.2 ps for ``scan_en``'s setup against
``clk_core`` and ``clk_reg`` at SS), so the top's stage names those three
inputs as exempt from the test. An offset is the same at every slew, so the
tables of the three are measured like the others. The run before it had
stopped on ``scan_en``'s checks against two clocks, which led to the reading
by paths for such a port.

The test was seen to fail on a bad view. A probe session loaded the routed
partition at SS as the abstract stage does, wrote the view with
``write_timing_model`` into a scratch folder, moved the setup (rise) of
``cmd_valid`` from -43.81583 to -42.81583 ps and called
``write_slew_checks`` on it:

.. code-block:: text

   slew checks: clk min value plus ideal slack -8.000 to -8.000 ps over 382 tables
   slew checks: clk max value plus ideal slack 970.000 to 971.000 ps over 382 tables
   STOPPED: .../bad_slow.lib: the max checks against clk are not the slack at an ideal edge (spread 1.000 ps)

The abstract stage gave, at 400 ps less at an ideal edge (``abstract_*.log``):

.. code-block:: text

   SS  382 setup tables of 191 inputs, +39.77 (wb_ready) to +74.13 ps (cmd_state[50])
   FF  382 setup tables of 191 inputs, +17.24 (wb_ready) to +50.68 ps (cmd_state[50])

and the hold tables fall by as much. The partition's SS session took
111 s at four threads and the top's 63 s, against 90 to 116 s and 51 to
63 s at three threads before. The partition's LEF is byte for byte the one
before.

On copies first
---------------

The views of both levels were first written by the new stages on the
databases of section 4 (the release databases), each in a scratch folder,
and the top's SS view was compared with the check on its own
(``LEVELS=calamine_rsic CORNERS=slow``, 12 min 51 s):

.. code-block:: text

   calamine_rsic  slow     insertion min               4     -10.3      +2.0 clk_core fall                 20  PASS
   calamine_rsic  slow     insertion max               4     -19.2      +1.8 clk_core fall                 20  PASS
   calamine_rsic  slow     setup                     284      -2.2      +7.9 scan_in[6] clk_core           20  PASS
   calamine_rsic  slow     hold                      282     -10.7      +1.4 scan_in[5] clk_core           20  PASS
   calamine_rsic  slow     clock to output min       534      -9.3      +1.8 scan_out[6] fall              20  PASS
   calamine_rsic  slow     clock to output max       534     -11.0      +1.6 scan_out[6] fall              20  PASS
   PASS  view_correlation: 11 items

``scan_in[11]``, which missed by -46.3 and +41.1 ps before, read +7.5 ps
for setup and -10.1 ps for hold. The views now err the other way on the
scan inputs by up to 10.7 ps of hold: the tables are interpolated between
their indices (160 and 240 ps around the 233 ps at ``scan_in[11]``'s pin),
and an input's table holds the worse of its paths at each slew. A first
run of the whole check on these copies stopped with ``could not run``: two
of its sessions read ``scripts/view_correlation.tcl`` while it was being
rewritten for the scratch-folder change (``Error 341 ... incomplete
command``); the run above started after the change.

9. The pair with the new views
==============================

The top's stages read the partition's late views, so new views make the
top's flow run again from its placement. ``make signoff`` was run on the
working checkout at fa77a18 (build folder of the earlier runs, every stage
that the change does not reach kept): the partition's abstract at the three
corners, the partition's whole sign-off beside the top's flow from its
placement, then the top's whole sign-off beside the own checks, and the
hand-off. It took 1 h 16 min 53 s to the end of the first phase,
1 h 24 min 45 s for the second and 7 min 6 s for the hand-off, 2 h 48 min
44 s in all (``build/signoff/times.txt``). The hand-off passed (10 items,
26 views with the early ones), and ``make signoff`` ended with status 2 on
the top's verdict, as it must.

The top's stages (seconds and peak memory):

.. code-block:: text

   4_place     148.6 s,  0.99 GB     byte for byte the release database
   5_clock     242.5 s,  1.50 GB     1,220 hold buffers (release: 1,232)
   6_grt       660.4 s,  2.51 GB     569 hold buffers (567), no overflow
   7_route    2754.0 s, 15.75 GB     0 violations after 5 iterations (6 before)
   7_extract    56.0 s
   8_eco       114.8 s               closed by 4 flavour swaps, every wire kept
   9_final     115.1 s

The placement reads the partition's setup and hold, but its database came
out byte for byte that of the release run, so the repair there did not
reach a partition pin. The tree stage's hold repair was the first to see
the tables: at the partition inputs the hold requirement falls with the
slew, so it inserted 12 buffers fewer. The ECO stage read setup +11.8 ps and
hold +10.8 ps on its own extraction.

Verdicts and figures (top's whole sign-off, ``build/signoff/calamine_rsic``;
the partition's in ``build/signoff/rsic_antenna``):

- Partition: SIGNOFF PASS, 29 passed. Its layout is the release's, and its
  figures are the release run's (+7.9 ps setup at SS, +8.6 ps hold).
- Top: SIGNOFF OPEN, 29 passed, open only mutants (25 of 30). Setup
  +11.8 ps at SS (release +6.8), hold +10.8 ps at FF (+10.5), cell area
  4,939.7 um2 (4,940.5), 276.04 mW at TT, IR drop 1.28%, DRC 0, LVS pass,
  clock-pin slew 47.9 ps at TT; its record check passed against
  ``runs/signoff.csv`` (not written again).
- Own checks, all passed: reset simulations (RTL 34, netlists 66 items),
  scan flush of all 37 chains, rules check, flat clock report (548.9 ps
  insertion and 80.9 ps register skew at SS, 365.9 and 46.8 ps at FF), flat
  timing (``func`` +7.9 ps setup at SS and +10.0 ps hold at FF; ``shift``
  +177.4 ps and +3.2 ps), the targets (SRAM clock offset -29.7 to -21.9 ps,
  SLVT 17.9%, hold-buffer area 1.85% of the block), the feed points, and the
  view correlation.

The view correlation passed on all 56 items, view less netlist in ps:

.. code-block:: text

   Level          Corner   Quantity                Count  Min diff  Max diff Largest at                   Tol  Verdict
   rsic_antenna   slow     insertion min               2      +0.0      +0.7 clk_core rise                 20  PASS
   rsic_antenna   slow     insertion max               2     -10.8      -9.3 clk_core rise                 20  PASS
   rsic_antenna   slow     setup                     191     -13.9      +9.0 scan_en clk_core              20  PASS
   rsic_antenna   slow     hold                      191     -11.2      -1.0 rst clk_core                  20  PASS
   rsic_antenna   slow     clock to output min       302      +0.3      +0.5 scan_out[7] fall              20  PASS
   rsic_antenna   slow     clock to output max       302      -1.0      -0.8 pwr_re[22] rise               20  PASS
   rsic_antenna   typical  setup                     191     -12.5      +2.8 scan_en clk_core              20  PASS
   rsic_antenna   typical  hold                      191      -3.7      +2.1 rst clk_core                  20  PASS
   rsic_antenna   fast     setup                     191      -9.2      -0.2 scan_en clk_core              20  PASS
   rsic_antenna   fast     hold                      191      -0.4      +2.9 wb_ready clk_core             20  PASS
   calamine_rsic  slow     insertion max               4     -18.9      +3.2 clk_core fall                 20  PASS
   calamine_rsic  slow     setup                     284      -3.6      +7.7 scan_in[8] clk_core           20  PASS
   calamine_rsic  slow     hold                      282     -10.4      +3.0 scan_in[7] clk_core           20  PASS
   calamine_rsic  slow     clock to output max       534     -10.8      +3.0 scan_out[6] fall              20  PASS
   calamine_rsic  typical  setup                     284      -4.0      +3.9 reg_req clk_reg               20  PASS
   calamine_rsic  typical  hold                      282      -5.8      +3.7 scan_in[7] clk_core           20  PASS
   calamine_rsic  fast     setup                     284      -3.4      +1.3 reg_wdata[14] clk_reg         20  PASS
   calamine_rsic  fast     hold                      282      -2.7      +3.3 reg_wdata[15] clk_reg         20  PASS
   PASS  view_correlation: 56 items

(rows cut to the largest of each kind; the whole table is in
``build/scratch/view_correlation/view_correlation.txt``.) The top's setup
and hold, which missed by up to 45.7 and 40.0 ps, now lie within 10.4 ps.
The partition's own setup and hold under the ``BUFx4`` drive did not
improve as much: ``scan_en`` setup -13.9 ps at SS (before -18.2 ps) and
``rst`` hold -11.2 ps (before -7.0 ps), both with the view on the
optimistic side. The likely cause is the clock pin, whose transition the
views do not follow: every arc is taken with an ideal edge at ``clk``,
while the wrapper's ``BUFx4`` gives it 64.4 ps at SS (into the view's pin
capacitance of 22.5 fF, which is that of the clock net). A probe session
on the routed partition at SS, set up as the abstract stage and with input
delays of 0, read the slack at three inputs for clock-pin transitions of 0
to 40 ps (``set_input_transition`` on ``clk``):

.. code-block:: text

   clk slew 0:   rst hold -158.52 setup 907.58  scan_en hold 153.98 setup 337.65  wb_ready hold -100.49 setup 1031.55
   clk slew 20:  rst hold -164.26 setup 910.31  scan_en hold 151.25 setup 334.65  wb_ready hold -103.22 setup 1034.27
   clk slew 40:  rst hold -170.31 setup 912.67  scan_en hold 149.20 setup 331.16  wb_ready hold -105.37 setup 1036.63

A 40 ps edge at the clock pin takes 11.8 ps from ``rst``'s hold slack, the
size of the view's hold difference, and moves setup by +5.1 ps at ``rst``
and -6.5 ps at ``scan_en``. The same edge delays the partition's registers,
which fits the view's latest insertion lying 10.8 ps below the netlist's.
The views would follow it with a second axis over the clock pin's
transition (``related_pin_transition``) on the checks, and one on the
clock-to-output and clock-tree-path tables; that was not done. At the top
the partition clock pins are driven by the top's tree, whose clock-pin
slew reaches 47.9 ps at TT in its sign-off.

Weakness seen in this run: the flat ``shift`` hold at FF fell from +9.4 to
+3.2 ps, on ``scan_in[23]`` into the scan input of
``u_antenna2/stat_max_pass_q[9]``. The top's flow repairs hold to a 10 ps
margin in ``func`` with ``scan_en`` free, through the partition's views,
whose hold tables now give less hold at a slow edge; the tree stage put in
12 hold buffers fewer. Why this path keeps only 3.2 ps flat was not traced:
the ``shift`` SDC references the scan ports otherwise than ``func``, and
the partition's view errs on the optimistic side for hold by up to 11.2 ps
at SS under the ``BUFx4`` drive, about what the clock pin's transition
takes from hold above. The path passes, and sign-off's ``shift``
hold at FF, under its own port budgets, reads +10.8 ps; the top's flow
margin alone does not cover an optimistic view of that size.

10. Setup and hold over the clock pin's transition
===================================================

The probe of section 9 showed that the views' hold lay up to 11.2 ps below
the netlist's (the partition's ``rst`` at SS) because every check was taken
with an ideal edge at the clock pin. ``write_slew_checks``
(``flow/lib/liberty_views.tcl``) now gives each setup and hold table a
second axis over the clock pin's transition (``related_pin_transition``:
5, 20, 40, 80 and 160 ps) beside the input's (``constrained_pin_transition``,
as before). In the view's session the clock ports get each transition with
``set_input_transition`` and every slack is read as before. The first
version measured the whole grid, 41 timing updates, and its SS stages took
193 s (partition) and 186 s (top) at four threads, since each new clock
transition times the whole tree again (4 to 10 s). On every table of both
levels and all three corners that grid lay within 0.001 ps of the sum of
the moves along its two axes. The procedure now measures the two axes and
the far corner alone, 14 updates, and its tables came out within 0.001 ps
of the whole grid's. A far corner more than 0.5 ps from the sum has the
whole grid measured. Both levels' LEFs are byte for byte those of fa77a18,
and two runs of the new stages gave the same views byte for byte.

The procedure's tests were seen to act on bad inputs in probe sessions, the
first two on the routed partition at SS and the third on a clock gate and a
flip-flop of the kit alone:

.. code-block:: text

   setup of cmd_valid moved from -43.81583 to -42.81583 ps:
   slew checks: clk max value plus ideal slack 970.000 to 971.000 ps over 382 tables
   ... the max checks against clk are not the slack at an ideal edge (spread 1.000 ps)

   BUFx4 driving cell left on clk:
   clk has a slew_min of 61.336582 ps where the slew tables set 0 ps

   a clock gate whose enable is a port (ICGx1, kit tables over both transitions):
   slew checks: slack at 160 and 400 ps less the sum of the moves along the axes -5.996 ps at most (en min fall)
   slew checks: the moves do not add, so the other 27 points of the grid are measured

The tables of the last case equal those of a whole-grid measurement to
0.0001 ps, and differ from the sum of the two axes by up to 8.0 ps.

``scripts/view_correlation`` now holds hold to a one-sided rule: 20 ps
above the netlist, 2 ps below it (Integration notes, section 13.3). Run on
the views of fa77a18 for the partition at SS it fails, where it passed
before:

.. code-block:: text

   rsic_antenna   slow     hold                      191     -11.2      -1.0 rst clk_core                -2/+20  FAIL (2)
   FAIL  view_correlation: 1 of 11 items missed

The whole check on the new views (``make view-correlation``, 32 min 40 s)
passed on all 56 items. The hold of each level and corner, view less
netlist in ps, is compared below with that of the views of fa77a18.

=================  =======  ==============================  ==============
Level              Corner   fa77a18                         This change
=================  =======  ==============================  ==============
``rsic_antenna``   SS       -11.2 to -1.0 (``rst``)         +6.6 to +7.8
``rsic_antenna``   TT       -3.7 to +2.1 (``rst``)          +5.4 to +7.9
``rsic_antenna``   FF       -0.4 to +2.9                    +4.4 to +7.3
``calamine_rsic``  SS       -10.4 to +3.0 (``scan_in[7]``)  +0.9 to +8.5
``calamine_rsic``  TT       -5.8 to +3.7 (``scan_in[7]``)   +1.1 to +6.6
``calamine_rsic``  FF       -2.7 to +3.3                    +1.5 to +5.0
=================  =======  ==============================  ==============

The setup is compared in the same way below.

=================  =======  ============================  ===================================
Level              Corner   fa77a18                       This change
=================  =======  ============================  ===================================
``rsic_antenna``   SS       -13.9 (``scan_en``) to +9.0   -10.0 (``clk_enable``) to -1.0
``rsic_antenna``   TT       -12.5 (``scan_en``) to +2.8   -8.9 (``clk_enable``) to -1.8
``rsic_antenna``   FF       -9.2 (``scan_en``) to -0.2    -7.9 (``clk_enable``) to -0.9
``calamine_rsic``  SS       -3.6 to +7.7                  -9.2 (``reg_wdata[26]``) to +4.1
``calamine_rsic``  TT       -4.0 to +3.9                  -6.9 (``reg_req``) to +1.4
``calamine_rsic``  FF       -3.4 to +1.3                  -5.2 (``reg_wdata[14]``) to +0.2
=================  =======  ============================  ===================================

Every hold now lies above the netlist's. The partition's holds sit
4.4 to 7.9 ps above it at every pin, nearly the same figure for all, which
points to a common clock offset. A probe found it in the view's clock pin:
the ``BUFx4`` drives the lumped 22.5 fF of the view 32.1 ps after its
input, and the first buffer on the routed ``clk`` net (17.9 fF of wire to
two clock gates and a buffer) after 22.6 ps. With ``set_input_transition``
at 72.6 ps, the slew that the wrapper's pin carries, the view's clock then
reaches ``cmd_state_q[24]``, ``rst_q`` and ``wb_ready_q`` 8.8, 10.2 and
8.8 ps later than the netlist's. Before this change the missing slew
hid that offset. The earliest clock to output of the partition lies
within +0.3 to +0.5 ps at SS for the same reason, and a probe that gave
the partition's ``clk`` 72.6 ps moved every output by +7.8 to +8.2 ps, so a
clock axis on those tables would have made the early view 8.5 ps late. It
was left out.

Interpolation between indices was measured by writing tables at the
mid-points of the indices (clock 12.5, 30, 60 and 120 ps, input 12.5 to
360 ps) and comparing them with the bilinear interpolation of the views at
SS. Hold came out at most 0.50 ps below the measured value in the
partition's tables (``wb_ready`` at 120 and 12.5 ps) and 0.85 ps in the
top's (``scan_in[11]`` at 60 and 130 ps), setup at most 1.27 and 1.04 ps
below. The 2 ps tolerance is their sum, rounded up.

The view stages of fa77a18's code and of this change were run back to back
at four threads on the shared machine (load 9 to 12), with the times listed
below in seconds (file times for the partition, the stage's own line for
the top). The working run of fa77a18 ran at eight threads.

============================  ======================  ======================  ======================
Stage                         Working run of fa77a18  fa77a18, 4 threads      This change, 4 threads
============================  ======================  ======================  ======================
Partition abstract, SS/TT/FF  100 / 99 / 106          106 / 96 / 95           133 / 131 / 121
Top views, SS/TT/FF           72 / 68 / 70            65 / 61 / 63            88 / 82 / 78
============================  ======================  ======================  ======================

The new stages take about 1.3 times as long. An earlier pair under a heavier
load gave 136, 130 and 134 s against 137, 123 and 143 s for the partition.

Not checked: the TT and FF tables' interpolation, the clock axis beyond
160 ps, the ``shift`` SDC, and the top's layout flow on the new partition
views (the top was not laid out again, so the flat ``shift`` hold of
+3.2 ps at FF in section 9 still belongs to a top laid out on the old
views). The setup of both
levels now errs on the optimistic side by up to 10.0 ps at SS, and the
insertion arcs of the top still lie up to 18.9 ps below the netlist's. On
the top's present layout and SPEF, timed through the new partition views at
FF with the full SDC, the top's least hold is +9.55 ps at
``u_antenna2/scan_in[7]``, where the old views gave +10.84 ps elsewhere, so
the top's next layout run will repair hold there to its 10 ps margin.

11. The gated partition's clock pin
===================================

``make view-correlation`` failed 4 of its 56 items on the second gated
build (Run record: register clock gating, section 6.1): the partition's
views at SS and TT read setup up to 30.6 ps below the routed netlist's and
hold up to 29.2 ps above it (``clk_enable``), with every insertion and every
clock to output 7.8 to 18.4 ps above the netlist's. A common offset on every
quantity is a clock offset, and the one of section 10 had grown: the gated
partition's ``clk`` drives 138 um of wire to the pin gates and the
ungated branch, and the view's clock pin now lumps 35.6 fF, where it lumped
22.5 fF before the gating. The correlation drives the pin with the SDC's
``BUFx4_ASAP7_75t_L``. At SS the earliest rising insertion of the view is
the pin's arrival plus the 235.3 ps arc, taken at an ideal edge:

==========================  ================  ===============  ============
Drive of ``clk``            View              Netlist          View less
                                                               netlist
==========================  ================  ===============  ============
``BUFx4_ASAP7_75t_L``       284.2 ps          265.9 ps         +18.4 ps
``BUFx16f_ASAP7_75t_SL``    247.0 ps          241.8 ps         +5.2 ps
==========================  ================  ===============  ============

The BUFx4 takes 48.9 ps to drive the lumped 35.6 fF and 30.6 ps (slew
included) on the routed wire, whose resistance shields most of it; the
BUFx16f takes 11.7 and 6.5 ps. The top drives the four partition clock pins
with one ``BUFx16f_ASAP7_75t_SL`` for each pair (Run record: top clock
tree, section 3), and through the top the views correlated within 10.0 ps
of insertion on the same build.

The second row comes from a trial: the partition's SDC of both modes was
given ``set_driving_cell -lib_cell BUFx16f_ASAP7_75t_SL`` on ``clk``
(commit f37621b), and ``scripts/view_correlation LEVELS=rsic_antenna`` was
run on the second gated build's databases and views (7 min 22 s), which do
not change, since the views are written without a driving cell. All 29 of
the partition's items passed:

=======  ===============  ===============  ===============  ===============
Corner   Insertion        Setup            Hold             Clock to output
=======  ===============  ===============  ===============  ===============
SS       +3.3 to +5.2     -15.1 to -2.9    +4.7 to +14.6    +4.5 to +5.8
TT       +2.7 to +3.9     -10.9 to -3.7    +3.2 to +10.5    +3.3 to +4.7
FF       +2.3 to +4.0     -8.3 to -3.0     +2.6 to +8.1     +2.6 to +3.8
=======  ===============  ===============  ===============  ===============

``signoff run --only timing`` of the partition with that SDC then failed
its ``sdc`` check on both modes:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 826 s
           fail driver/func: clk: driven by BUFx16f_ASAP7_75t_SL, and the specification has BUFx4_ASAP7_75t_L
           fail driver/shift: clk: driven by BUFx16f_ASAP7_75t_SL, and the specification has BUFx4_ASAP7_75t_L

Its slack, corner, electrical and parasitic checks passed (hold +7.4 ps,
setup +9.87 ps). A named ``[[timing.port]]`` entry for ``clk`` with the
``BUFx16f`` in the partition's sign-off configuration was tried with
``--only sdc`` and failed the same way, since an entry after ``"*"`` can
only tighten the drive. The sign-off configuration drives every partition
input, the clock too, with the ``BUFx4``, so the SDC was put back
(081aaf9), and the partition's views stay 18 ps late under that drive.
The check's failure at SS and TT stays open. What would close it is a
clock pin that lumps little: a buffer or the pin gates at the pin, with
the wire behind them, a change of the partition's clock tree that was not
tried, since it moves the flat insertion (583.0 ps against 595 ps).

Under the drive that the partition's views meet in the top's flow, the
top's ``BUFx16f``, they err by up to 15.1 ps (setup) and on the safe side
in hold. The top's views, which a chip reads, passed all 27 of their items
on the same build.
