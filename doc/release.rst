===================================
Calamine-RSIC Release Note 1.0
===================================

1. Release
==========

Release 1.0 is the Calamine-RSIC block, ``calamine_rsic`` with four copies
of the antenna partition ``rsic_antenna``, in ASAP7 at 1.0 GHz, as described
in the Calamine-RSIC Specification and the Calamine-RSIC Interface. Chip
integration reads the Calamine-RSIC Integration Notes.

**The block is not signed off.** The antenna partition is: its whole
``signoff run`` reads SIGNOFF PASS. The top level is not: its mutant check
stays open (section 3), and with an open item neither the top's whole run
nor its ``--release`` run can pass. The release run, one ``make signoff``
from a clean checkout of the release commit, has not been made yet
(section 5).

The figures of this note come from the build of commit 88cb489: the
partition's flow scripts are those of 66f950c (unchanged since), the top's
are those of c4c53a0, and the RTL is that of 691beef.

2. Verdicts
===========

@VERDICTS@

3. Open items
=============

@OPEN@

4. Figures
==========

@FIGURES@

5. The release run
==================

``make signoff`` from a clean checkout builds both levels from the RTL,
runs the partition's whole sign-off beside the top's flow, then the top's
whole sign-off beside the project's own checks (``make checks``), and ends
with ``make handoff``. Its times go to ``build/signoff/times.txt``. From the
stage times measured on the build of this note, it takes about @HOURS@ on
this machine (section 4). It has not been run from a clean checkout; until
it has, the figures above are those of the stage-by-stage build, which ran
the same scripts in the same order.

6. Deliverables
===============

``make handoff`` writes into ``build/handoff``, with a manifest of hashes:

- for each level: GDS, the final netlist (with taps, fill and tie cells),
  the SPEF of the extraction, and the SDC of ``func`` and ``shift``;
- for the partition: the LEF abstract and Liberty views at SS, FF and TT,
  each written in a session of its own;
- for the top: the LEF abstract and Liberty views at SS, FF and TT, each
  written in a session of its own;
- the flat clock report, per instance and SRAM group, in both modes at SS
  and FF.

The SRAM's views are the kit's ``fakeram_256x128``, cited by name and not
copied. The Calamine-RSIC Integration Notes, section 13, list every view
with the make target and stage that writes it.
