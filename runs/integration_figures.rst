.. ============================================================================
.. integration_figures.rst
.. Figures of the build of c555479 for the integration notes and the
.. specification that its make signoff run did not print
.. ============================================================================

==================================
Run record: integration figures
==================================

1. Purpose
==========

The Calamine-RSIC Integration Notes and the Calamine-RSIC Specification give
the figures of the layout handed over, the build of c555479 (Run record:
clock insertion). Most of them were read off that build's ``make signoff``
run: both whole sign-offs (``report.json`` of each level), the own checks'
output, the floorplans' ``reports/outline.txt``, ``reports/scan_chains.txt``,
the LEFs and Liberty views in ``build/handoff``, the logs of the abstract
and views stages, the clock stage's log, and ``make port-budgets`` on the
same databases. The figures below were measured for the documents in
sessions of their own on the same databases and SPEF files, with no layout
stage run and no file of the repository changed. The session scripts were
scratch files outside the repository; their essential lines are given here.
Every session read the kit's Liberty of its corner and the SRAM's view
through ``flow/lib/kit.tcl``, as the checks do.

2. Slew at the partition pins
=============================

In the top, as the top's flow and views see it: ``sta`` with the kit's SS
Liberty, the partition's SS view (``rsic_antenna_slow.lib``), the top's
``final.v`` and ``final.spef``, the top's ``func`` SDC read with
``::clock_tree_built`` set and propagated clocks. The largest rising or
falling slew at each group of partition pins over the four copies:

.. code-block:: text

   clk          max 66.2 at u_antenna0/clk, min 55.1
   scan_in*     max 213.1 at u_antenna1/scan_in[2], min 23.8
   scan_en      max 156.4 at u_antenna2/scan_en, min 64.9
   rst          max 42.1 at u_antenna0/rst, min 14.5
   clk_enable   max 38.8 at u_antenna0/clk_enable, min 12.1
   cap_*        max 231.2 at u_antenna1/cap_valid, min 33.7
   cmd_*        max 330.1 at u_antenna1/cmd_state[21], min 22.3
   cfg_*        max 200.2 at u_antenna2/cfg_noise_first[0], min 28.7
   wb_ready     max 73.3 at u_antenna0/wb_ready, min 25.8

Every figure lies inside the input axis of the partition's check tables
(5 to 400 ps) and the clock figures inside the clock axis (5 to 160 ps).

In the partition alone: ``sta`` with the partition's ``final.v`` and
``final.spef`` and its ``func`` SDC (``BUFx4_ASAP7_75t_L`` on every input).
The ``clk`` port's slew is 125.1 ps rising and 97.1 ps falling at SS; the
two pin gates on that net see 213.9 and 223.4 ps, and the ungated branch's
first buffer 125.4 ps.

3. SRAM clock offset of the partition alone
===========================================

``sta`` with the partition's ``final.v`` and ``final.spef`` and its ``func``
SDC, one corner a session. For every register clock pin (clock gates and
SRAMs left out) the latest rising ``clk_core`` arrival, as
``scripts/check_targets.tcl`` takes it, and for the registers that launch
into the 552 SRAM data, address and control inputs (``get_fanin
-startpoints_only -flat -only_cells``) the late and the early arrival:

.. code-block:: text

   slow registers late: 12291, mean 320.6, 291.1 to 348.5
   slow SRAM clock pins late: 4, mean 312.5, 308.0 to 315.5
   slow registers into SRAM inputs late: 141, mean 309.2, 305.5 to 332.9
   slow registers into SRAM inputs early: 141, mean 268.9, 266.1 to 285.8
   fast registers late: 12291, mean 222.0, 181.7 to 257.4
   fast SRAM clock pins late: 4, mean 223.3, 219.1 to 226.2
   fast registers into SRAM inputs late: 141, mean 213.8, 211.1 to 231.5
   fast registers into SRAM inputs early: 141, mean 186.4, 183.8 to 199.6

The SS register mean and SRAM arrivals equal those of ``make check-targets``
in the ``make signoff`` run. The positions of the pass-clock gate and root
buffer and of the SRAM clock pins were read from the partition's
``final.odb``: ``u_pass_gate/u_cell`` at x 143.8 um, ``clkbuf_0_clk_pass``
at (143.4, 47.0) um, the SRAM clock pins at x 224.1 to 282.9 um and
y 89.1 um.

4. Partition views under the top's clock drive
==============================================

``make view-correlation`` fails 4 of its 56 items on the partition's views
under the ``BUFx4`` drive of its SDC (Calamine-RSIC Integration Notes,
section 13.3). To measure the same views under the drive that they meet in
the top, a scratch clone of the repository at 8c8d3e9 was given one line
after the ``set_driving_cell`` of both partition SDCs:

.. code-block:: text

   set_driving_cell -lib_cell BUFx16f_ASAP7_75t_SL -pin Y [get_ports clk]

and ``scripts/view_correlation BUILD=<the build of c555479>
LEVELS=rsic_antenna`` ran with ``SCRATCH`` outside the build (338 s of
sessions). The views and databases are those handed over, since the views
are written without a driving cell. All 29 partition items passed (the SS
rows and the setup and hold rows of TT and FF below):

.. code-block:: text

   rsic_antenna   slow     insertion min               2      +3.6      +5.2 clk_core rise                   20  PASS
   rsic_antenna   slow     insertion max               2      +3.3      +5.0 clk_core rise                   20  PASS
   rsic_antenna   slow     setup                     191     -15.1      -5.3 clk_enable clk_core             20  PASS
   rsic_antenna   slow     hold                      191      +4.6     +14.7 clk_enable clk_core         -2/+20  PASS
   rsic_antenna   slow     clock to output min       302      +4.7      +5.8 scan_out[4] fall                20  PASS
   rsic_antenna   slow     clock to output max       302      +4.5      +5.7 scan_out[4] fall                20  PASS
   rsic_antenna   typical  setup                     191     -10.9      -3.7 clk_enable clk_core             20  PASS
   rsic_antenna   typical  hold                      191      +3.1     +10.5 clk_enable clk_core         -2/+20  PASS
   rsic_antenna   fast     setup                     191      -8.3      -3.1 clk_enable clk_core             20  PASS
   rsic_antenna   fast     hold                      191      +2.6      +8.1 clk_enable clk_core         -2/+20  PASS
   PASS  view_correlation: 29 items

The earliest rising insertion at SS reads 246.7 ps in the view and 241.5 ps
in the netlist, against 283.9 and 265.5 ps under the ``BUFx4``. The
repository's SDCs keep the ``BUFx4``, since the sign-off configuration
drives every partition input with it, so the check's failure stays open.

5. Hold buffers of each stage
=============================

The hold-buffer census of ``scripts/check_targets.tcl`` was run on the
``5_clock.odb``, ``6_grt.odb`` and ``8_eco.odb`` of both levels, with
``PARTITION_DB``, ``TOP_DB`` and a ``PARTITION_SPEF`` that does not exist,
so that each run stopped at the SRAM clock offset ("could not run") after
its census items:

.. code-block:: text

   5_clock  PASS  rsic_antenna hold-buffer area       2.38% (3783 cells, 275.9 of 11611.1 um2), limit 10
   5_clock  PASS  calamine_rsic hold-buffer area      2.00% (1364 cells, 99.4 of 4974.1 um2), limit 10
   6_grt    PASS  rsic_antenna hold-buffer area       3.23% (5214 cells, 380.2 of 11753.7 um2), limit 10
   6_grt    PASS  calamine_rsic hold-buffer area      2.74% (1891 cells, 137.9 of 5036.7 um2), limit 10
   8_eco    PASS  rsic_antenna hold-buffer area       3.23% (5214 cells, 380.2 of 11753.7 um2), limit 10
   8_eco    PASS  calamine_rsic hold-buffer area      2.74% (1891 cells, 137.9 of 5038.2 um2), limit 10

``make check-targets`` of the ``make signoff`` run gave the ``8_eco.odb``
figures for both ``final.odb`` files.

6. Not measured on this build
=============================

The error of bilinear interpolation in the check tables and the error of
single-valued checks, from which the view correlation's 2 ps and 20 ps
tolerances were derived (Calamine-RSIC Integration Notes, section 13.3),
were measured on earlier views only (Run record: Liberty view
correlation).
