.. ============================================================================
.. bridge_sram_hold.rst
.. The register bridge's field sampling and the derated SRAM hold: the layout
.. of both levels and their sign-off
.. ============================================================================

=====================================================================
Run record: register bridge fields and derated SRAM hold (3c8ad14)
=====================================================================

1. Changes
==========

- Register bridge (``rtl/rsic_reg_bridge.sv``): the holding registers
  ``hold_write``, ``hold_addr`` and ``hold_wdata`` take the bus on every
  ``clk_reg`` edge at which ``reg_req_q`` takes ``reg_req`` while no
  request is seen and none is crossing, so they hold the fields of the very
  sample that first finds ``reg_req`` high. Before, they loaded one edge
  later, on ``start_access``, and so took whatever an idle master drove
  after lowering ``reg_req`` in a register reset; the core then performed
  that write (Calamine-RSIC Interface, sections 3.1 to 3.3). No register
  is added. The crossing entry of ``signoff/calamine_rsic.toml`` names the
  edge on which the fields are taken.
- SRAM hold: both partition SDCs set ``set_timing_derate -early 1.10
  -cell_check`` on ``fakeram_256x128`` beside the late one, and the flat
  session (``scripts/flat_design.tcl``) uses it in place of ``-early 0.90
  -cell_check``. OpenSTA scales a hold requirement by the early check
  derate, so the SRAM's 50 ps hold had stayed 50 ps in the partition and
  become 45 ps flat; it is now 55 ps in both (Calamine-RSIC Specification,
  section 12.5).
- ``make sram-hold`` (``scripts/sram_hold``, in ``make checks``): hold at
  every SRAM input at FF in both modes, the partition alone and flat; it
  fails where an input's slack is negative or where the worst path's hold
  requirement is not 55.00 ps. Seen failing on partition SDCs without the
  early check derate (50.00 ps) and with 30 ps of hold uncertainty (109 of
  552 inputs below 0, worst -13.2 ps).
- Top placement (``flow/calamine_rsic/place.tcl``): with the new bridge
  netlist the placer left every ``clk_reg`` register in the west channel,
  none in the spine column, and the stage stopped in
  ``move_synchronizers``. The register reset synchronizer now goes to the
  centre of all its clock's registers in that case (58.6, 96.7 um, the
  centre of 81 registers). Global placement of the top diverged and
  reverted to an earlier snapshot (overflow 0.248) in this run, and did
  the same on the netlist of 61d9211 (overflow 0.204) in a trial from the
  same floorplan, so the divergence is not new.
- Top placement again (3c8ad14): on the first top layout the bridge's
  ``clk_core`` side lay in the west channel with its ``clk_reg`` side; its
  32 read-data holding registers were clocked 111.5 ps before the latest
  register at FF (flat skew, limit 100 ps) and their clock pins saw 62.8 ps
  of slew at TT (limit 60 ps). Every ``clk_core`` register and clock gate
  outside the spine column now goes to its nearer edge before legalisation
  (58 in this run, ``build/calamine_rsic/reports/place.synchronizers.txt``);
  the long wires are then on the crossings into ``clk_reg``, which a
  ``set_max_delay`` of 1000 ps bounds (the longest about 390 ps at SS after
  the clock tree).
- Locked bench: the ``reset_reg`` run has the section "a read withdrawn in
  a register reset, with other values on the bus" and the ``beam_order``
  run a slot for every pair of the case's beams with one identity.
- ``tb/pending``: the top's mutant row is removed (section 2).

2. Bench and mutants
====================

``signoff run signoff/calamine_rsic.toml --only lock,design,bench`` on the
RTL of 4c724f9: 16 of 16 bench items passed (23 s). The same bench on the
RTL of 61d9211 (the previous bridge) failed ``reset_reg`` with 10 errors,
the first "withdrawn read, register reset 1 tenths of a clk_reg cycle after
the edge: register 0x06 reads 0x00051234, expected 0x00000040".

``signoff run signoff/calamine_rsic.toml --only mutants -j 5`` on the RTL
of 4c724f9, without ``--seed`` or ``mutants.keep``: 26 of 30 caught
(86.7%; one more proved equivalent, one set aside), control 15 of 20 (75%),
694 s; signoff noted that nothing failed under the pending row, which was
then removed. The survivor ``rsic_beam_power.sv:242`` of the earlier draws
is caught by the ``beam_order`` run's new slots. Survivors: all draw,
``rsic_gold_init.sv:285``, ``rsic_capture.sv:108`` (``u_antenna0``),
``rsic_sequencer.sv:497``, ``rsic_pass_control.sv:421`` (``u_antenna1``);
control draw, ``rsic_pass_control.sv:524``, ``rsic_capture.sv:76``,
``rsic_reg_bridge.sv:157``, ``rsic_transform.sv:234``,
``rsic_sequencer.sv:524`` (integration notes, section 12).

3. Layout
=========

``make signoff`` started at 19:24:28 on an empty ``build/`` (this machine
had been replaced, so no earlier stage was kept), with the flow files of
4c724f9 for the partition. Its top placement stopped (section 1); the
partition's flow and its whole sign-off went on to the end of the first
phase (92 min 57 s, 20:57:25). The top's flow was then run from its
placement with ``make gds-calamine_rsic views-calamine_rsic`` at cfc36f1,
and the second phase by hand with the Makefile's own targets (``make -j 2
signoff-top signoff-checks``). That first top failed signoff's ``clocks``
and the flat clock report (section 5), so the top's flow was run again from
its placement at 3c8ad14, and the second phase, the hand-off and the
verdicts step after it (section 6). Thread counts as committed: 8 for the
partition's stages, 10 for the top's.

Partition stages:

===============  ========  ========================================================================
Stage            Time      Result
===============  ========  ========================================================================
synthesis        130 s     68,595 cells
placement        100 s
clock tree       221 s     setup -1.5 ps, hold -33.9 ps, 3,783 hold buffers, 11,611.1 um2
global route     647 s     setup +10.5 ps, hold +10.0 ps, 1,431 hold buffers, overflow 0, 11,753.7 um2
detailed route   2,242 s   0 violations, 27.3 GB
ECO              130 s     hold rounds from 414 endpoints under 10 ps to 2, setup +10.8 ps, hold +7.4 ps
final            108 s
===============  ========  ========================================================================

Top stages, first layout (cfc36f1) and second (3c8ad14):

===============  ==================================================  ==================================================
Stage            First                                               Second
===============  ==================================================  ==================================================
placement        89 s, reset synchronizers as in section 1           76 s, 58 clk_core registers and clock gates moved
                                                                     into the spine column
clock tree       128 s, setup +10.9 ps, hold +10.0 ps, 1,363 hold    93 s, setup +12.7 ps, hold +10.0 ps, 1,365 hold
                 buffers                                             buffers
global route     330 s, setup +19.1 ps, hold +15.0 ps, 602 hold      387 s, setup +12.1 ps, hold +15.0 ps, 550 hold
                 buffers, overflow 0, 5,007.7 um2                    buffers, overflow 0, 5,038.6 um2
detailed route   1,734 s, 0 violations, 16.7 GB                      1,998 s, 0 violations, 16.5 GB
ECO              62 s: no endpoint under the 10 ps hold margin,      2,190 s: 2 pins over a limit, 30 buffers in 20 nets,
                 nothing changed; setup +37.3 ps, hold +11.7 ps      the top routed again from its guides (0 violations,
                                                                     21.5 GB); setup +20.6 ps, hold +10.8 ps
===============  ==================================================  ==================================================

4. SRAM hold
============

``make sram-hold`` on the build of 3c8ad14, at FF (every SRAM input but
the clock, 552 a partition and 2,208 flat; the requirement read back from
the worst path is 55.00 ps in all four sessions):

.. code-block:: text

   PASS  partition func fast SRAM input hold   worst 8.8 ps at u_symbol_store/g_macro[0].u_sram/u_macro/wd_in[125], mean 43.7 ps, 0 of 552 below 0
   PASS  partition shift fast SRAM input hold  worst 8.8 ps at u_symbol_store/g_macro[0].u_sram/u_macro/wd_in[125], mean 43.7 ps, 0 of 552 below 0
   PASS  flat func fast SRAM input hold        worst 8.8 ps at u_antenna2/u_symbol_store/g_macro[0].u_sram/u_macro/wd_in[125], mean 43.7 ps, 0 of 2208 below 0
   PASS  flat shift fast SRAM input hold       worst 8.8 ps at u_antenna2/u_symbol_store/g_macro[0].u_sram/u_macro/wd_in[125], mean 43.7 ps, 0 of 2208 below 0

The worst path, from ``write_data_q[125]`` through one hold buffer
(``BUFx2_ASAP7_75t_R``, 18.4 ps), an inverter and a wire buffer: data at
278.2 ps, SRAM clock at 219.1 ps less 12.7 ps of common-path credit, plus
8 ps uncertainty and the 55.00 ps hold, required 269.4 ps. The flow's hold
repair meets the derated requirement with its 10 ps margin at global route;
the ECO and the extracted parasitics leave +8.8 ps. With the SRAM's 50 ps
(the previous SDC) the same pin reads +13.8 ps.

5. Sign-off
===========

The partition's whole sign-off ran in the first phase of ``make signoff``
(``-j 5``, beside the first top's flow; run table row 67):

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slot_cycles=59369 bench_pass_cycles=1791 bench_handoff_cycles=6 synth_cells=68595 die_area_um2=28576 core_area_um2=27726 cell_area_um2=11692 wire_length_um=4.0575e+05 power_mw=46.849 period_ns=1 setup_slack_ns=0.010794 hold_slack_ns=0.007891 timed_endpoints=53052 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rsic_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw caught 28 of 30 (18 of 20 in control logic), its IR drop
was 0.406% (VDD) and 0.346% (VSS), and its record check passed against the
figures of the second gated build (row 53), which lie within 2% of these.

The first top's whole sign-off (``make signoff-top``, row 72) was stopped by
hand in its DRC, once its ``clocks`` check had failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 404 s
           fail slew/func/TT: 62.817 ps (at most 60), u_reg_bridge/hold_rdata[8]$_DFFE_PP_/CLK; 36 of 5727 pins over
           fail slew/shift/TT: 62.817 ps (at most 60), u_reg_bridge/hold_rdata[8]$_DFFE_PP_/CLK; 36 of 5727 pins over

Every other check that had ended passed, mutants among them (26 of 30). Its
flat clock report failed on the same registers (skew 111.5 ps at FF, from
321.5 ps at ``u_reg_bridge/hold_rdata[20]``), which led to the placement
change of 3c8ad14 (section 1).

The second top's whole sign-off ran with ``--record`` (``-j 10``, beside
the own checks; row 76), since its layout moved the recorded figures: wire
length 324,831 um against 299,779 um (+8.4%; the crossings from the west
channel into the spine), cell area 4,980.5 against 4,941.1 um2:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 365 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 2202 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_slot_cycles=59369 bench_pass_cycles=1791 bench_handoff_cycles=6 synth_cells=29983 die_area_um2=1.3174e+05 core_area_um2=1.2963e+05 cell_area_um2=4980.5 wire_length_um=3.2483e+05 power_mw=202.04 period_ns=1 setup_slack_ns=0.020629 hold_slack_ns=0.010198 timed_endpoints=24962 exceptions=14 excepted_endpoints=308 max_delays_ns=1
   SIGNOFF PASS calamine_rsic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +20.6 ps (SS), hold +10.2 ps (FF), clock-pin slew 19.4 ps at TT,
``clk_core`` port skew 6.2 ps, IR drop 1.25% (VDD) and 0.99% (VSS),
coverage 99.7% of lines and 98.5% of branches, mutants 26 of 30 (15 of 20
in control logic).

6. Own checks and hand-off
==========================

On the build of 3c8ad14, ``make signoff-checks`` (the targets of ``make
checks``, simulations beside the flat analyses) ran beside the top's
sign-off, then ``make handoff`` and the verdicts step. The phases' times
(``build/signoff/times.txt``):

.. code-block:: text

   2026-12-27 19:24:28 start
   2026-12-27 21:27:21 top flow done (by hand, make gds-calamine_rsic views-calamine_rsic)
   2026-12-27 23:20:46 second top flow done (make gds-calamine_rsic views-calamine_rsic at 3c8ad14)
   2026-12-28 00:21:27 top signed, own checks done
   2026-12-28 00:24:51 hand-off done

Statuses: partition 0, top 0, verdicts 0 (both SIGNOFF PASS), hand-off 0,
own checks 2. Of the own checks, these passed: ``make gate-depth`` (2
items), the reset x-checks of the RTL (66) and of both netlists (34), the
scan flushes of the partition (9) and the top (38), ``make rules-check``
(13), flat timing (4 sessions), ``make sram-hold`` (4 sessions),
``make check-targets`` (16 items) and ``make bumps-check``. Two failed:

- The flat clock report: insertion 599.6 ps at SS against 595 ps, in both
  modes (skew 66.2 ps at SS, 456.3 and 80.5 ps at FF, all passing). The
  first top layout of this RTL read 573.7 ps: in the second the spine
  registers lie 27 ps later (mean 574.1 against 546.8 ps at SS) and the
  partitions' pins are balanced to them. Not mended in this run.
- The view correlation: 4 of 56 items, the partition's views at SS and TT
  (setup -30.8 to -18.8 ps and hold +17.4 to +29.4 ps at SS), as on the
  second gated build (Run record: Liberty view correlation, section 11).
  The top's views pass at every corner.

.. code-block:: text

   PASS  func slow   setup worst slack                   10.8 ps
   PASS  func slow   hold worst slack                    4.1 ps
   PASS  func fast   hold worst slack                    8.8 ps
   PASS  shift slow  setup worst slack                   99.7 ps
   PASS  shift fast  hold worst slack                    2.6 ps
   FAIL  func slow   insertion, registers                599.6 ps at u_antenna0/u_tap_filter/g_word[50].bank_data[28]$_DFF_P_/CLK, limit 595
   PASS  func fast   skew, registers                     80.5 ps (375.8 at u_writeback_port/g_antenna[0].in_beat[33]$_DFF_P_/CLK to 456.3 at u_antenna0/u_writeback_queue/g_word[2].data_q[0]$_DFF_P_/CLK), limit 100
   PASS  rsic_antenna utilization            53.17% (11753.7 um2 of cells over 22107.9 um2 core less 4 SRAMs), target 54 +- 1
   PASS  whole block SLVT share              18.5% of 348325 cells, limit 32
   PASS  whole block hold-buffer area        3.19% (22771 cells, 1660.4 of 52055.8 um2), limit 10
   INFO  SRAM clock offset, SS               mean -8.1 ps, -12.5 to -5.1
   PASS  handoff: 10 items

``make handoff`` passed: 26 views, both levels' constraints in both modes,
the flat clock report (which reads FAIL) and a manifest of 34 files.
