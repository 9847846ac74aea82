.. ============================================================================
.. top_clock_tree.rst
.. The top's clk_core trunk, its H to the partitions and the spine tree
.. ============================================================================

=============================
Run record: top clock tree
=============================

1. Purpose
==========

The plan's clock structure runs ``clk_core`` from the southwest corner pin
over ``u_antenna0`` into the left channel, east through the channel with
repeaters to a distribution point at the die centre, and from there by a
symmetric H to the four partition clock pins, with a tree of its own for the
spine registers that is delayed to match the partitions' inside insertion.
This record gives the rounds of the top's clock stage
(``flow/calamine_rsic/clock.tcl``), run against the partition's view taken
after its clock stage (``ABSTRACT_SOURCE=5_clock``; the final views come from
the routed partition).

2. Conditions
=============

Late arrivals at SS in ``func`` mode with the 5% late derate, clock wires
estimated on M5, the clock port driven by the SDC's ``BUFx4``. The inside
insertion of a partition is taken from its slow view as the mean of the
early and late clock-tree paths (226.2 and 297.6 ps) times the 1.05 derate:
275.0 ps.

3. Rounds
=========

Round 1: the stock tree builder on the whole net.
   It put the four partition pins on a tree of their own, delayed the spine's
   registers to balance against the partitions' views, and reached the pins at
   609 ps and the spine registers at 649 to 924 ps (8 to 9 levels). No
   figure was usable: the partition registers would sit near 900 ps.

Round 2: own trunk (five ``BUFx12`` about 75 um apart), one buffer from the
   centre to each partition pin, the spine tree built below a root buffer at
   the centre. Pins at 400 ps: the last trunk stage drove 101 fF (all four
   pin buffers and the spine root).

Round 3: ``BUFx16f`` repeaters, and the H as one buffer level with the south
   pins and one level with the north pins, each driving its two pins. A
   placement fault left a 186 um last segment; with the stages spread evenly
   (five repeaters, 93 um apart) the pins arrive at 345 ps:

   .. code-block:: text

      clk_core (in)                    52.7 ps   port and 100 um over u_antenna0
      clk_core_trunk0..3              4 x 43     93 um segments
      clk_core_trunk4 (centre)         56.9      87.5 fF: both H buffers and the spine root
      clk_core_south                   47.6      66.5 fF: two partition pins
      wire to u_antenna0/clk           25.5
      partition pin                   344.9

   The spine tree was then delayed by five ``BUFx4`` stages at its root so
   that its registers' mean (619 ps) matched the partition pins plus their
   inside insertion (345 + 275 = 620 ps). But the tree builder had cloned
   the spine's root buffer (``clone_1_clk_core_spine``), and the clone,
   driven straight from the centre, took part of the spine's registers
   ahead of the delay (spine registers from 510 ps, 117 ps of spread).

Round 4: the spine's delay chain is built ahead of the root before the
   tree, so that any clone of the root hangs below it, and its length is
   corrected after the tree from the measured delay of one stage (26.7 ps).
   The spine root no longer loads the centre buffer with a long wire, and
   the pins arrive at 323 ps. From ``build/calamine_rsic/reports/clock.arrivals.txt``
   after repair:

   .. code-block:: text

      Sinks                          Pins  Earliest    Latest      Mean      Skew
      registers                      5644     591.3     627.6     598.4      36.4
      partition clock pins              4     322.4     324.3     323.4       1.9  offset -275.0

   The tree's buffers are kept out of repair (``dont_touch``), and setup
   repair runs with ``-skip_gate_cloning``.

4. What it means for the insertion limit
========================================

The registers of the partitions and of the spine reach about 598 ps on
average at SS, against the 595 ps limit on every flop, so the latest flops
miss it by some 30 ps. The plan's budget had 180 ps to the die centre and
40 ps to the partition pins; the trunk is about 250 ps to the centre and
323 ps to the pins, and the partitions' inside insertion is 275 ps on
average against the planned 260. The flat clock
report of the routed design gives the figures that count.
