.. ============================================================================
.. partition_routing.rst
.. The antenna partition from the clock tree to GDS, and its first full sign-off
.. ============================================================================

==========================================
Run record: partition routing and sign-off
==========================================

1. Purpose
==========

The first pass of the antenna partition to GDS and the first whole
``signoff run`` on it, however dirty, so that every miss is known.

2. Conditions
=============

Flow of commit 9168cf6 at 8 threads: ``make gds-rsic_antenna
abstract-rsic_antenna`` from the clock tree of the partition clock tree
record. Routing on M2 to M6 (clock nets M4 to M6), fill and decaps of every
flavour placed before detailed routing, extraction with the kit's one set of
rules, views written one corner a session from the routed database and its
SPEF with the SDC's driving cell left out. Sign-off: ``signoff run
signoff/rsic_antenna.toml -j 6`` (patience 4), 51 minutes.

3. Stages
=========

Global route (``6_grt``, 18 minutes): no overflow.

.. code-block:: text

   Layer   Usage (%)   Overflow
   M2        43.10        0
   M3        26.11        0
   M4        27.05        0
   M5         2.84        0
   M6        11.83        0
   Total     22.61        0      627,147 um

Repair at global route: worst setup -47.9 ps before repair (TNS -2.48 ns),
-0.3 ps after (186 endpoints repaired, 221 cells resized, 205 of them by
threshold voltage); 102 hold buffers; hold at or above the 10 ps margin.

Detailed route (``7_route``, 76 minutes, 31 GB peak): violations by
iteration 25,110, 2,656, 1,512, 30, 5, 5, 0. No antenna rule in the kit's
LEF, so check_antennas has nothing to find.

Extracted timing (``8_final``): setup -3.2 ps at SS, hold -2.0 ps at FF,
each on one endpoint; 52 pins over the 320 ps slew limit at SS.

4. Sign-off
===========

.. code-block:: text

   SIGNOFF FAIL rsic_antenna (not signed off): 23 passed; failed: slack,
   clocks, electrical, record; open: size; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

Passed: lock, design, bench, coverage (lines 99.5%, branches 98.0%),
mutants (93.3% of all, 90% of control), gatesim, structure, equiv, rtl,
crossings, placement, macros, grid, routing (0 router violations), power,
ir, drc (0 violations), lvs, corners, parasitics, sdc, constrained,
exceptions.

Failed, each listed in ``tb/pending``:

- slack: setup -3.171 ps at SS (``u_pass_control/forward_count_q[1]`` to
  ``u_tap_filter/read_re[13]``), hold -2.004 ps at FF in both modes (to the
  scan input of ``u_tap_filter/bank_data[0][1110]``); one endpoint each of
  25,142.
- clocks: clock-pin slew 71.8 ps at TT against 60 ps, one pin of 12,296
  (``stat_max_pass_q[11]``).
- electrical: 52 pins over 320 ps at SS, worst 352.5 ps.
- record: no row yet in ``runs/signoff.csv``.

Figures of the run (``build/signoff/rsic_antenna/report.json``):

.. code-block:: text

   cell_area_um2      12,786     placed_cells        92,239   registers   12,296
   die               347.3 x 95.04 um (33,010 um2)   core 345.2 x 92.88 um
   power_mw           65.3       (clock 16.4, SRAMs 23.2, leakage 0.77)
   ir_drop_pct        0.34       (2.40 mV; limit 0.5)
   clock_latency_ns   0.286 SS, 0.222 TT, 0.187 FF   clock_skew_ns 0.062
   port_skew_ns       0.039
   setup_slack_ns    -0.003 (func SS)   hold_slack_ns -0.002 (func FF)
   wire_length_um     477,610    vias 922,739

5. What it decided
==================

The partition is two picoseconds from closed timing and needs one ECO
round on the routed database (``flow/rsic_antenna/eco.tcl``: repair of the
slew misses, setup and hold on the extracted parasitics, then an
incremental route), and one leaf of its clock tree resized. The ECO was not
run in this pass, because its result would change the partition's views
and GDS under the top, which was being routed against them.

The SRAM hold that review finding R11 asks about closed without the planned
offset: the SRAM clock pins arrive 11 ps ahead of the registers (not 80),
and at FF only one endpoint of 25,142 misses hold, a scan input, so every
SRAM input holds. Repair reported 2,778 hold buffers after the tree and 102
at global route; the final netlist holds 737 instances named ``hold*``
(``BUFx2``, 53.7 um2, 0.42% of the standard-cell area), the rest having been
taken out again by later repair. The project's hold-buffer check counts
them from the database.

The utilization by the plan's rule (standard cells with taps, tree, repair
and hold buffers, without fill, over the core less the SRAMs) is
12,786 / (32,059 - 5,618) = 48.4%, against 54%. At 54% the routed cells
need 5,618 + 12,786 / 0.54 = 29,296 um2 of core, 315.4 um wide at the
92.88 um core height: an outline of about 318.9 by 95.04 um, and a die of
about 689.1 by 201.2 um with the 50.1 um spine. The outline was not changed
in this pass.
