.. ============================================================================
.. partition_clock_tree.rst
.. The antenna partition's clock tree, its SRAM branch and its repair
.. ============================================================================

=====================================
Run record: partition clock tree
=====================================

1. Purpose
==========

The partition's clock stage (``make clock-rsic_antenna``, 8 threads) builds
the tree that the plan's clock structure calls for: the clock gate at the
root, a balanced register tree, the ungated ``rst`` and ``clk_enable`` port
registers on the same insertion as the rest (review finding R2), and a
separate branch to the four SRAM clock pins with a planned offset of about
80 ps ahead of the registers at SS (review finding R11). This record gives the
three rounds that set the tree, and what the SRAM branch reached.

2. Conditions
=============

Placed database of commit 425c2d0 (the fanout nets renamed; the placement is
otherwise that of the trial placement record: +4.0 ps at SS, 89,359 cells).
Late arrivals of the rising clock edge at SS in ``func`` mode, 5% late
derate, clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), the
clock port driven by the SDC's ``BUFx4`` as at sign-off. The SRAM clock pins
and the two ungated port registers are taken off the clock nets before the
tree is built and hung on branches of their own after it
(``flow/lib/clocking.tcl``).

3. Rounds
=========

Round 1: LVT tree buffers, the stock root tree.
   Mean register insertion 389 ps. The worst path's clock: the port and its
   wire 58 ps, a root tree of two ``BUFx12`` for four sinks 73 ps, the gate
   26 ps, six levels below the gate 240 ps. The tree builder had moved both
   gates from the pin to the root of their trees, about 130 um into the
   partition, so the port wire was 24 fF.

Round 2: no tree on the pin's net (``-clk_nets`` names only the two gates'
   output nets). Mean 366 ps; the port now drives the gates' 28 fF of wire
   directly (86 ps through the SDC's ``BUFx4``).

Round 3: SLVT tree buffers (``BUFx4/8/12_ASAP7_75t_SL``). Mean 331 ps
   before repair, 334 ps after. This is the committed tree.

4. Result of round 3
====================

From ``build/rsic_antenna/reports/clock.arrivals.txt`` after repair:

.. code-block:: text

   Sinks                          Pins  Earliest    Latest      Mean      Skew
   registers                     12296     289.3     350.1     334.2      60.8
   SRAM clock pins                   4     318.4     326.4     323.2       8.0  offset -11.0
   ungated port registers            2     332.6     332.6     332.6       0.0  offset -1.6

The ungated branch is eleven ``BUFx4`` stages from the pin (R2 met: the two
registers sit 1.6 ps ahead of the register mean).

The SRAM branch missed its planned offset: the SRAM clock pins arrive
11 ps ahead of the registers, not 80. The tree's root stands in the middle
of the partition and the SRAM pins about 150 um east of it; a branch from
the root buffer (165 ps) with one repeater and a ``BUFx8`` leaf at each pin
(each SRAM clock pin is 25 fF) was the fastest of those tried (one stage
from the root buffer: 332 ps; three stages from the gate output: 363 ps).
The plan's 180 ps from the partition pin to the SRAM pins would need the
root near the SRAM row. The hold margin that the offset was to give comes
from hold buffers instead; their area is counted below.

Repair after the tree (port budgets counted from the tree's mean arrival):
91 setup endpoints repaired, worst setup slack +0.7 ps; 3,723 hold
endpoints below the 10 ps margin at FF, 2,778 hold buffers inserted, worst
hold slack +9.8 ps, all at placement parasitics. Cells 94,554 (cell area
12,844 um2, SLVT 17.2% of cells). The clock gates' enable pins were left at
396 ps of slew against the 320 ps limit (the gates moved away from their
enable logic); repair at global route takes them up.
