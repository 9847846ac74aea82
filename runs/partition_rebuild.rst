.. ============================================================================
.. partition_rebuild.rst
.. Antenna partition rebuilt at the 54% outline
.. ============================================================================

================================================
Run record: partition rebuild at the 54% outline
================================================

1. Purpose
==========

The first routed partition (commit 02e75bc) stood in an outline of 347.3 by
95.04 um, set before routing from an assumed growth of 1.15, and its routed
utilization was 48.7% against 54 +- 1. Its ECO added cells and routed the
whole partition again, which took 95 minutes and gave away 9 ps of the hold
margin that it had repaired to. This run rebuilds the partition from its
floorplan at the outline that the measured growth gives, with margins at
global route and an ECO that repairs by threshold-flavour swaps alone.

2. Conditions
=============

Flow of commit bd6c1da (partition stages) and 66f950c (ECO), 8 threads. The
RTL of the partition is that of 08065d4; the synthesized netlist was
identical to the previous one, so the run started at the floorplan.

- Outline: 319.68 by 95.04 um (was 347.328), from 11,686.1 um² synthesized
  times 1.102 over 0.54 plus the SRAM area (Calamine-RSIC Specification,
  section 12.4).
- Global route: slew margin 25%, capacitance 10%, setup 10 ps and hold
  10 ps, with a last slew pass (was 0%, 0%, 0 ps and 10 ps).
- ECO: flavour swaps only, with the full reroute kept as a fallback that
  this run did not need.

3. Stages
=========

The table gives the figures of each stage as its reports print them. Setup is
at SS and hold at FF, with placement or global-route parasitics before
routing and the extraction of ``7_route`` after it.

============== ========== ========== ============= ========= ==============
Stage          Setup (ps) Hold (ps)  Cells (um²)   Time      Note
============== ========== ========== ============= ========= ==============
Placement      +2.3       --         12,253.3      715 s     ideal clocks
Clock tree     +0.1       --         12,851.4      455 s     2,996 hold buffers
Global route   +10.1      +10.0      12,878.5      895 s     overflow 0
Detailed route +4.6       -2.6       12,878.5      4,726 s   0 violations
ECO (swaps)    +7.9       +8.0       12,878.5      357 s     210 swaps
============== ========== ========== ============= ========= ==============

The detailed route went from 25,817 violations after the first iteration
through 2,481, 1,401, 12, 1 and 1 to none, at a peak of 30.2 GB. No pin was
over its slew or capacitance limit once extracted; the first routed partition
had 52 (worst 352 ps) after a global route without margins.

The ECO's report reads as follows.

::

    eco: setup round 1, 2 endpoints under 5 ps, 13 swaps
    eco: hold round 1, 194 endpoints under 10 ps, 194 swaps
    eco: hold round 2, 4 endpoints under 10 ps, 3 swaps
    eco: hold round 3, 1 endpoints under 10 ps, 0 swaps
    eco: 0 register clock pins on branch nets
    eco: setup 7.9 ps, hold 8.0 ps, 0 pins over a limit
    eco: closed by flavour swaps, every wire kept

``scripts/check_targets.tcl`` on the final database gives a utilization of
53.94% (12,878.5 um² of cells over 23,873.3 um² of core less the SRAMs),
SLVT 17.7% and hold buffers 1.77% (3,129 cells).

4. What failed
==============

A first global route with a hold margin of 15 ps found 3,108 endpoints under
the margin. Its hold repair on global-route parasitics ran for over
25 minutes without a report line and would have added area that the outline
does not allow for, so it was stopped and the margin set back to 10 ps; the
ECO repairs hold on the routed extraction instead.

The ECO's swaps were first tried on the routed database of 02e75bc. The
resizer's own ``vt_swap`` move stopped with a segmentation fault in a session
without a global route, so the swaps are the project's own
(``flow/lib/eco.tcl``). After a swap, OpenSTA's worst slack read -847 ps until
a full timing update; every round therefore starts with one.

5. Picture
==========

.. image:: pictures/partition_routed.png

The routed partition of this run, drawn from its final DEF by
``scripts/layout_picture.py``.
