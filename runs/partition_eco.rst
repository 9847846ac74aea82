.. ============================================================================
.. partition_eco.rst
.. The antenna partition's ECO on its routed database
.. ============================================================================

=========================
Run record: partition ECO
=========================

1. Purpose
==========

Close the partition's misses of the run record "partition routing and
sign-off" on the routed database, without running the flow again from the
clock tree: setup -3.2 ps at SS, hold -2.0 ps at FF, 52 data pins over the
320 ps slew limit, and one register clock pin at 71.8 ps against 60 at TT.

2. Conditions
=============

Flow of commit 02e75bc at 8 threads: ``make eco-rsic_antenna`` on
``7_route.odb`` and its extraction ``7_route.spef`` (``flow/lib/extract.tcl``),
then ``make gds-rsic_antenna abstract-rsic_antenna``, whose final stage now
starts from ``8_eco.odb``.

3. Causes read from the reports
===============================

- The clock pin: the tree builder hung ``stat_max_pass_q[11]`` on the branch
  net ``clknet_4_3_0_clk_gated``, beside the ten leaf buffers that the net
  drives, 54 um from the branch's driver; a leaf buffer stands 5.8 um from
  the register.
- The slew misses: 28 nets whose extracted load is heavier than the global
  route's estimate, on which the repair at global route had passed them.
- Setup and hold: one endpoint each, within a few ps of the estimate at
  global route.

4. Stage
========

``flow/rsic_antenna/eco.tcl``, in this order:

- The pins of every net are recorded, fill is removed and the incremental
  global route opened.
- Registers on a net that also drives leaf buffers go to the nearest of those
  buffers' outputs: one register, ``stat_max_pass_q[11]``.
- ``repair_design`` with a 5% slew margin: 28 slew violations, 53 buffers in
  28 nets, 2 cells resized. ``repair_timing`` for setup with a 5 ps margin:
  one endpoint, one cell resized, worst +6.05 ps. ``repair_timing`` for hold
  with a 10 ps margin: 162 hold buffers.
- Unchanged cells (92,236) locked while the legaliser places the new and
  resized ones; 416 nets changed their pins.
- First attempt: only those 416 nets' wires destroyed. The detailed route
  stopped after 45 minutes with DRT-1231 (no access point on
  ``u_pass_control/prefetch_position_q[2]/D``, a net that the ECO had not
  touched). Second attempt, the one kept: every signal and clock wire
  destroyed and the whole partition routed again from the guides.
- Detailed route: 77 minutes, 33 GB peak; violations by iteration 25,168,
  2,591, 1,394, 24, 7, 7, 0. Whole stage 95 minutes.

5. Result
=========

Extracted timing of the final stage on ``8_eco`` (``final.timing.txt``):

.. code-block:: text

   worst slack max 8.4     (slow corner)
   worst slack min 1.4     (fast corner; slow corner +20.8)
   tns max 0.0   tns min 0.0

No pin over the slew, capacitance or fanout limits (``final.checks.txt``).
The hold margin of 10 ps at repair came out as 1.4 ps after the new route.
The partition's sign-off run on this database is recorded in the run table.

6. Sign-off
===========

``signoff run signoff/rsic_antenna.toml -j 6 --record`` on the ECO's views
(flow of 02e75bc), 53 minutes: slack, clocks, electrical and record each
failed only on their own pending rows, which nothing under them failed any
more; the rows were removed. Every other check but size (open) passed, drc
and ir among them. Run again on the same views with those rows removed
(``signoff run signoff/rsic_antenna.toml -j 6``, 58 minutes): SIGNOFF OPEN,
27 passed, size open, record within 2% of ``runs/signoff.csv``. Figures written to ``runs/signoff.csv``: setup +8.4 ps,
hold +1.4 ps, cell area 12,802 um2, power 65.3 mW, 50,586 timed endpoints.

.. image:: pictures/partition_eco.png

The routed partition after the ECO, drawn from ``final.def`` by
``scripts/layout_picture.py``: standard cells and fill on the west, the four
SRAMs on the east edge.
