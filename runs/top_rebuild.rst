.. ============================================================================
.. top_rebuild.rst
.. Top level rebuilt on the partition of the 54% outline
.. ============================================================================

==========================================
Run record: top rebuild at the 54% outline
==========================================

1. Purpose
==========

Rebuild the top from synthesis on the abstract of the rebuilt partition (Run
record: partition rebuild at the 54% outline), with the reset synchronizers
moved into the spine and the ECO that repairs by flavour swaps.

2. Conditions
=============

Flow scripts of commit 66f950c, with the ECO's repeater renaming of 16065c4,
at 10 threads. The RTL is that of 691beef, whose
``slot_strobe`` edge detector holds 1 through a core reset.

- Die 692.928 by 201.15 um (139,383 um²), from two partitions of
  319.68 um and a spine of 50.112 um (``reports/outline.txt``). The feed
  points were generated again from the new grid (``make bumps``).
- The placement moves both reset synchronizers to the centre of their
  clock's registers in the spine column (``reports/place.synchronizers.txt``).

::

    u_core_reset/u_sync/stage1_reg  clk_core from (2.7, 103.6) to (345.4, 106.2), centre of 5641 registers
    u_reg_reset/u_sync/stage1_reg   clk_reg  from (1.8, 96.3)  to (327.2, 94.6),  centre of 42 registers

3. Stages
=========

The table gives the figures of each stage from its reports, setup at SS and
hold at FF.

============== ========== ========== ============ ========= =========================
Stage          Setup (ps) Hold (ps)  Cells (um²)  Time      Note
============== ========== ========== ============ ========= =========================
Placement      +3.3       --         4,679.3      155 s     ideal clocks
Clock tree     +1.0       --         4,935.8      236 s     spine 534.0 ps, 3 stages
Global route   +12.0      +12.2      5,001.5      733 s     overflow 0
Detailed route +3.5       +9.4       5,001.5      3,247 s   0 violations, 15.7 GB
ECO (swaps)    +41.9      +10.5      5,001.5      170 s     16 swaps
============== ========== ========== ============ ========= =========================

The clock stage put the spine registers at 534.0 ps mean (526.8 to 539.9 ps,
skew 13.1 ps at SS with placement parasitics) against a target of 544.9 ps,
the partition pins' 306.7 ps plus the 238.3 ps inside the partition, with
three delay stages of 25.5 ps. The detailed route went from 17,329
violations after the first iteration to none after the eighth.

4. What failed
==============

The first ECO stopped at once: the SPEF reader refused ``7_route.spef``
(STA-1670, line 33078) on the net
``u_reg_bridge_reg_rdata\_7\___DFFE_PP__clock_repeater_out``. The clock
stage names a clk_reg repeater after its register and keeps the escape
backslashes of the register's brackets. The ECO now renames such repeaters
and their nets and extracts the top again in its own session (2 objects
renamed). The name itself is corrected in the clock stage only at the next
rebuild of the top, because a change there reruns the top from its clock
tree.

5. Picture
==========

.. image:: pictures/top_routed.png

The routed top of this run, drawn from its final DEF by
``scripts/layout_picture.py``: four partitions, the spine column and the
channels.
