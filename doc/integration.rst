===================================
Calamine-RSIC Integration Notes
===================================

1. Design
=========

Calamine-RSIC is a hard block in ASAP7 that cancels neighbor-cell CSI-RS and
TRS interference on one component carrier. The modem places two of them, one
per carrier. Each contains four copies of one hardened antenna partition
(``rsic_antenna``, instances ``u_antenna0`` to ``u_antenna3``) and a spine,
as described in the Calamine-RSIC Specification, section 1. The chip sees
only the top level, ``calamine_rsic``, which runs from one supply and two
clocks.

The layout handed over is the build of c555479, made from a clean checkout by
one ``make signoff`` run (Run record: clock insertion). Both levels read
SIGNOFF PASS in their whole sign-off, and the project's own checks pass but
the view correlation (section 13.3), which ``tb/pending`` lists; the block is
therefore not signed off. Every figure below is a figure of that build: from
its ``make signoff`` run (both sign-offs, the own checks and the hand-off),
from the views, LEFs and reports that the run wrote, or from ``make
port-budgets`` on its databases. Where a figure was not measured on that
build, the text says so.

2. Outline and pins
===================

2.1 Outline
-----------

The die is a wide rectangle with the spine as a vertical column in the middle
and two partitions on each side (Calamine-RSIC Specification, section 6.1).
The left partitions are mirrored, so every partition has its pins toward the
spine and its SRAMs toward the outer edge.

The partition's width follows from its synthesized cell area by the rule of
the Calamine-RSIC Specification, section 6.2, and the spine and the die
follow from the partition (section 12.4 there). The outline figures of the
layout handed over are listed below, from the floorplans'
``reports/outline.txt`` and the design figures of both sign-offs.

==============================  ====================
Figure                          Layout handed over
==============================  ====================
Die                             654.912 x 201.15 um
Die area                        131,736 um²
Top core                        651.456 x 198.99 um
Partition outline               300.672 x 95.04 um
Partition core                  298.512 x 92.88 um
Spine width                     50.112 um
Channel between partitions      8.64 um
Core inset, east and west       1.728 um
Core inset, south and north     1.08 um
==============================  ====================

The routed partition's utilization is 53.17% (11,753.7 um² of cells over
22,107.9 um² of core less the SRAMs; ``make check-targets`` in that run).

2.2 Pins
--------

The pins lie on three edges of the top level, as listed below. Their order
and pitch are in the Calamine-RSIC Specification, section 6.3. The positions
are the first and last pin centres in the top's LEF handed over
(``build/handoff/calamine_rsic/calamine_rsic.lef``), with the number of pins
on each edge.

=========================  =====  ========================================  =======================  ====
Edge                       Layer  Ports                                     Pin centres              Pins
=========================  =====  ========================================  =======================  ====
South, southwest corner    M7     ``clk_core``                              x 1.552 um               1
West, at the left channel  M4     ``clk_reg``, ``rst_reg_n``, ``reg_*``,    y 96.732 to 104.316 um   80
                                  ``rst_core_n``, ``slot_strobe``,
                                  ``slot_done``, from south to north
South, below the spine     M5     ``re_*`` of antennas 0 and 1,             x 303.036 to 351.900 um  234
                                  ``scan_en``, ``scan_in``, ``re_*`` of
                                  antennas 3 and 2, from west to east
North, above the spine     M5     ``wb_*`` of antennas 0 and 1,             x 303.036 to 351.900 um  237
                                  ``scan_out``, ``wb_*`` of antennas 3
                                  and 2, from west to east
=========================  =====  ========================================  =======================  ====

The east edge has no pins.

3. Layers and keep-outs
=======================

The layers are used as listed below (``flow/*/setup.tcl`` and
``flow/*/pdn.tcl``).

=======  ==================================================  ==================================================
Layer    Signals                                             Power
=======  ==================================================  ==================================================
M1       Cell pins only, routing starts at M2                Followpins of the rows, both levels
M2, M3   Both levels                                         M2 followpins
M4       Both levels, partition pins, clocks from M4 up      SRAM supply rails inside the macros
M5       Both levels, top pins on the south and north        Straps at 4.896 um (partition), 5.4 um (top)
M6       Both levels, the partition's top routing layer      Straps at 5.4 um, the partition's supply pins
M7       Top only, with the ``clk_core`` pin and trunk       Straps at 10.8 um, joined to the partitions' M6
M8       None                                                Straps at 21.6 um, 1.6 um wide
M9       None                                                Straps at 21.6 um, 1.6 um wide, the block's
                                                             supply pins
=======  ==================================================  ==================================================

No chip wire may cross the block on any layer, and the chip's supply reaches
it only on M9. The top's LEF obstructs M1 to M9 over the whole outline,
654.912 by 201.15 um: the abstract writer ends its obstructions at the
core's edge, and the views stage widens each one that spans the core's full
height to the die (its log in that run: 15 obstructions widened). The core is inset from the die edge by
1.728 um east and west and 1.08 um south and north, so no supply rail of the
block lies on its edge.

Inside the block every partition has a placement halo of 1.08 um, in which
the rows are cut, and soft blockages keep placed cells out of both channels
except the clock trunk and the west-port repeaters. These are the block's own
and ask nothing of the chip.

4. Power
========

4.1 Hookup
----------

The block runs from one supply, VDD and VSS, at 0.7 V at TT (0.63 V at SS,
0.77 V at FF). Its supply pins are the M9 straps, VDD and VSS in pairs at a
pitch of 21.6 um across the whole die, 30 of each in the top's LEF. The
chip's bumps land on them. The
top's M9 and M8 straps take the current down to M7, which joins the
partitions' M6 supply pins through via arrays.

The block drew 202.1 mW at TT on the workload activity of the top's
sign-off, 187.4 mW of it in the four partitions (46.85 mW each, from the
partition's own sign-off), with each SRAM counted at 3 mW. That is about
289 mA on each rail.

4.2 Feed-point model
--------------------

The top's static drop is analyzed with sources at the bump positions, about
50 um apart for each rail. Each bump is modelled as five points along the M9
strap under its 16 um pad, never as a whole strap. The points are generated
from the top's grid by ``scripts/bump_sources.tcl`` into
``signoff/calamine_rsic.bumps.toml``: 52 VDD bumps and 52 VSS bumps, in 13
columns and 4 rows each, 260 points a rail. ``make bumps-check`` in the
``make signoff`` run generated them again from the top's grid and found the
file unchanged. A chip bump plan
with fewer or farther bumps over the block changes the top's drop, which must
then be analyzed again.

4.3 IR-drop split
-----------------

The drops of the two levels add, so the 3% limit per rail is shared as 2.5%
in the top and 0.5% in each partition (Calamine-RSIC Specification, section
12.7). The measured drops are listed below.

=========  ======  ===============================  ==========================================
Level      Limit   Measured                         Run
=========  ======  ===============================  ==========================================
Top        2.5%    1.22% VDD (8.56 mV), 0.99% VSS   Top sign-off
Partition  0.5%    0.41% VDD (2.84 mV), 0.35% VSS   Partition sign-off
Sum        3%      1.63%                            Worst rail of each level
=========  ======  ===============================  ==========================================

A partition is analyzed fed from its M6 pins. Both figures rest on the SRAM
power of 3 mW per macro (section 11).

5. Clocks
=========

5.1 Clock pins
--------------

The block takes two clocks, listed below.

=============  ===============================  ===========  ==========  ============================
Clock pin      Source                           ``func``     ``shift``   Pin
=============  ===============================  ===========  ==========  ============================
``clk_core``   Modem clock controller           1.0 GHz      100 MHz     M7, south edge, southwest
                                                                         corner
``clk_reg``    Register bus clock               200 MHz      100 MHz     M4, west edge, at the left
                                                                         channel
=============  ===============================  ===========  ==========  ============================

``clk_reg`` is asynchronous to ``clk_core``, and the block synchronizes
between them itself (Calamine-RSIC Specification, section 7.6).

5.2 Insertion
-------------

``clk_core`` enters at the southwest corner, where the modem's clock
controller sits. Inside, the trunk runs north on M7 over ``u_antenna0`` to the
left channel, east through it with five repeaters to the die centre, and from
there by a symmetric H to the four partition clock pins, with a buffer for
each pin at the H's ends on the spine's centre line. The spine's own tree
hangs behind a delay chain sized to the partitions' inside insertion
(Calamine-RSIC Specification, section 7.2).

The chip's clock tree must treat the ``clk_core`` pin as a sink whose
insertion is the mean arrival at the block's registers, so that those
registers are clocked together with the modem's. The figures of the layout
handed over, the build of c555479 (Run record: clock insertion), are listed
below, from the flat clock report of its ``make signoff`` run, from the
port-budget run of section 7 on the same pair, and from the top's sign-off.

=============================================  =========  =========  ==========================================
Figure                                         SS         FF         Run
=============================================  =========  =========  ==========================================
``clk_core`` mean register arrival, late       556.2 ps   405.5 ps   ``make port-budgets`` on the build of
                                                                     c555479
``clk_core`` mean register arrival, early      483.6 ps   352.9 ps   same
``clk_core`` latest register (limit 595 ps)    588.8 ps   449.5 ps   ``make signoff`` (flat clock report)
Register skew, spine and partitions            63.3 ps    90.7 ps    same
Spine registers against the mean, late         -8.8 ps    -39.7 ps   same
Partition copies apart (first pin inside)      6.5 ps     6.5 ps     same
SRAM groups against their partition            -8.1 ps    +1.3 ps    same
``clk_reg`` mean register arrival              105.6 ps   67.6 ps    Top sign-off of that run
=============================================  =========  =========  ==========================================

The ``clk_reg`` figure is the mean of early and late arrivals over its 83
registers, as sign-off measures it. The top's Liberty views give the
insertion of both clocks as their clock-tree-path arcs, from the pin to the
earliest and the latest register or SRAM clock pin, the partitions' inside
insertion included (section 13.2). Those arcs carry no derate and no input
drive, so they lie below the flat figures above, which include the 5% derate
and the SDC's ``BUFx4`` on the pin. The port budgets of section 6 stay
counted from the flat mean register arrival.

The SRAM clock pins are planned about 80 ps ahead of the registers of their
partition at SS (Calamine-RSIC Specification, section 7.4). The clock stage
only warns when its branch misses that offset, so ``make check-targets``
measures it on the routed partition alone and fails when any SRAM clock pin
lies outside the window. The specification gives no tolerance, and the check
takes the window from the planned 80 ps ahead to the register mean, because
an SRAM clock pin behind its registers would lose the hold margin that the
branch is built for. Arrivals are late arrivals of the rising ``clk_core``
edge from the partition clock pin in ``func`` mode at SS, with the
partition's SPEF and the 5% derate of its SDC. The environment variable
``SRAM_OFFSET_WINDOW`` can narrow the window but not widen it. The figures of
the build of c555479 (``make check-targets`` in its ``make signoff`` run)
are listed below, against the mean of 320.6 ps over the partition's 12,291
registers.

==============================  ========  ==========================
SRAM clock pin                  Arrival   Offset from register mean
==============================  ========  ==========================
``g_macro[0].u_sram``           308.0 ps  -12.5 ps
``g_macro[1].u_sram``           311.9 ps  -8.7 ps
``g_macro[2].u_sram``           314.7 ps  -5.9 ps
``g_macro[3].u_sram``           315.5 ps  -5.1 ps
==============================  ========  ==========================

The branch therefore stands 8.1 ps ahead on average, inside the window but
72 ps short of the plan. The FF corner is not measured by this check; the
flat clock report gives the groups at +1.3 ps at FF (table above), and the
partition alone at FF reads the same +1.3 ps (Run record: integration
figures, section 3).

6. Port timing
==============

Every port budget of the block is an input or output delay counted from the
mean clock arrival at the block's registers of the port's clock, not from the
clock pin (Calamine-RSIC Specification, section 7.5). The budgets are listed
in the Calamine-RSIC Interface, section 2.4. The minimum delays are 0.

The convention asks the following of the chip:

- The clock pins are balanced as in section 5.2. The mean register arrival
  is then the modem's own clock edge, and the modem's registers see the
  budgets directly. Any error in that balance is taken from the budgets.
- An input launched by the modem's register on an edge arrives at the pin no
  later than its budget after that edge (450 ps for ``re_*``, 500 ps for
  ``slot_strobe`` and ``wb_ready``, 2.0 ns for ``reg_*``). It may change
  from 0 ps after the edge, so no hold delay is needed outside the block.
- An output may change from 0 ps after the edge and is stable from the
  period less its budget on. The modem has the budget (500 ps for
  ``slot_done`` and ``wb_*``, 2.0 ns for ``reg_*``) for its wire and its
  register's setup, and its own wire for hold.
- Each input is driven like a ``BUFx4_ASAP7_75t_L`` and each output carries
  no more than 5 fF. A heavier load needs a buffer at the pin.
- ``rst_core_n`` and ``rst_reg_n`` are asynchronous and have no budget
  (section 9).

The block's port registers sit beside their pins and close to the mean: the
top's port skew was 6.3 ps (``clk_core``) and 5.1 ps (``clk_reg``) at SS in
its sign-off. Flat timing of both levels with these budgets (``make
flat-timing`` in the ``make signoff`` run) met setup by +9.2 ps at SS and
hold by +8.8 ps at FF in ``func``, and passed ``shift`` at both corners
(setup +132.2 ps at SS, hold +3.3 ps at FF).

7. Partition port budgets
=========================

7.1 Method
----------

Every partition port is registered on both sides, so each crossing path runs
from a register in one level to a register in the other within one cycle.
The partition's SDC gives each port an input or output delay, counted from
the mean clock arrival at the partition's registers, for the share outside
the partition. The rest of the period less the 30 ps setup uncertainty is the
share inside (Calamine-RSIC Specification, section 12.6). Sign-off holds the
partition to the same budgets (``[[timing.port]]`` of
``signoff/rsic_antenna.toml``), and ``scripts/port_budgets.tcl`` fails when
the two differ.

``scripts/port_budgets.tcl`` times the pair flat, as ``scripts/flat_timing``
does: both netlists, the top's SPEF, the partition's SPEF on each of the four
copies, and the top's SDC of the mode, one corner in each ``sta`` session. For
each port group and copy it reports the worst setup and hold slack of the
paths through the group's partition pins, and the largest share of the setup
budget used on each side. The share outside is the arrival at the first pin
inside the partition (for an input) or what the required time at the
partition's output driver leaves of the period (for an output), counted from
the copy's mean late register arrival. The crossing wire is counted outside
in both directions. The share inside is the rest. A group whose slack is
negative, or whose use exceeds either share, fails the check, as does a
missing file, a port group that matches no port, a port in no group, or a
line of the SDC or of the sign-off configuration that it cannot read.

``make port-budgets`` runs it in four sessions (``func`` and ``shift`` at SS
and FF), and the last of them writes the tables below. The tables of section
7.2 and the handoff tables of section 8 were generated by ``make
port-budgets`` on the databases of the layout handed over; its four sessions
took 292 to 362 s each, 22 minutes in all.

7.2 Budgets and slack
---------------------

.. Generated by scripts/port_budgets.tcl (scripts/port_budgets), one flat sta
.. session per mode and corner, on the build of c555479 (make signoff from a clean checkout)
.. Session func slow: 2026-12-28 04:57 UTC, 362 s.
.. Session func fast: 2026-12-28 05:03 UTC, 321 s.
.. Session shift slow: 2026-12-28 05:08 UTC, 333 s.
.. Session shift fast: 2026-12-28 05:14 UTC, 292 s.

The partition's inputs are listed below by group, worst over the four copies.

===================  ====================  ======================  =============  ==========  ============  ==========
Group                Budget out / in (ps)  Used out / in, SS (ps)  Setup SS (ps)  Copy        Hold FF (ps)  Copy
===================  ====================  ======================  =============  ==========  ============  ==========
``rst``              300 / 670             236.3 / 342.6           401.4          u_antenna1  95.3          u_antenna0
``clk_enable``       300 / 670             234.8 / 166.9           578.1          u_antenna1  87.9          u_antenna0
``cap_*``            300 / 670             275.8 / 261.5           439.9          u_antenna3  19.7          u_antenna2
``cmd_*``            300 / 670             268.4 / 278.4           443.4          u_antenna1  30.6          u_antenna2
``cfg_*``            300 / 670             276.1 / 245.1           485.2          u_antenna3  51.2          u_antenna1
``wb_ready``         300 / 670             202.6 / 264.9           503.7          u_antenna0  25.7          u_antenna3
``scan_in`` (func)   400 / 570             328.5 / 278.8           399.2          u_antenna1  33.6          u_antenna0
``scan_in`` (shift)  2500 / 7470           2119.0 / 278.8          7608.7         u_antenna1  3.3           u_antenna0
``scan_en``          --                    --                      --             --          --            --
===================  ====================  ======================  =============  ==========  ============  ==========

The partition's outputs are listed below by group, worst over the four copies.

====================  ====================  ======================  =============  ==========  ============  ==========
Group                 Budget out / in (ps)  Used out / in, SS (ps)  Setup SS (ps)  Copy        Hold FF (ps)  Copy
====================  ====================  ======================  =============  ==========  ============  ==========
``done``              300 / 670             108.0 / 120.2           735.2          u_antenna3  58.1          u_antenna2
``pwr_*``             300 / 670             119.9 / 143.6           728.1          u_antenna0  30.9          u_antenna3
``stat_*``            300 / 670             140.1 / 164.7           657.4          u_antenna1  31.1          u_antenna3
``wb_*``              300 / 670             136.7 / 168.4           665.4          u_antenna2  36.8          u_antenna3
``scan_out`` (func)   400 / 570             299.8 / 333.0           350.8          u_antenna0  59.1          u_antenna3
``scan_out`` (shift)  2500 / 7470           2109.3 / 333.0          7541.3         u_antenna0  89.5          u_antenna3
====================  ====================  ======================  =============  ==========  ============  ==========

The mean clock arrival of each group of registers from the ``clk_core`` pin is
given below.

===================  =====  =============  =============  ==============  ==============
Registers            Count  Late, SS (ps)  Late, FF (ps)  Early, SS (ps)  Early, FF (ps)
===================  =====  =============  =============  ==============  ==============
``u_antenna0``       12291  561.0          413.8          487.2           359.6
``u_antenna1``       12291  554.4          407.3          481.2           353.9
``u_antenna2``       12291  556.6          409.4          483.4           355.8
``u_antenna3``       12291  556.7          409.6          483.3           356.0
``spine``            5644   547.4          365.8          481.9           322.7
all (top reference)  54808  556.2          405.5          483.6           352.9
===================  =====  =============  =============  ==============  ==============

Every group meets both shares at SS and both slacks. The top uses at most
276.1 ps of its 300 ps (``cfg_*``), and the partition at most 342.6 ps of
its 670 ps (``rst``, which also clears the valid input registers directly).
The least hold slack at FF is 3.3 ps on ``scan_in`` in ``shift`` and
19.7 ps on ``cap_*`` in ``func``.

``scan_en`` is held by case analysis in both modes (0 in ``func``, 1 in
``shift``), so it has no budget and no timed path. The scan ports are wired
straight to the top's pins, so their budget is the top's scan budget plus an
allowance for the top-level wire: 400 ps in ``func`` and 2,500 ps in
``shift``. In ``shift`` the functional groups keep their ``func`` budgets,
which are loose at 10 ns, and their slack is that of ``scripts/flat_timing``.

8. Beam handoff
===============

The beam handoff runs from a partition's ``done`` through the sequencer to
the first SRAM read of the next pass, at most 8 cycles (Calamine-RSIC
Specification, section 1.2). ``done`` is high in cycle 0 at the partition's
output register, and each stage below loads one register a cycle later, six
in all (Calamine-RSIC Specification, section 12.1). The SRAM samples its pin
registers at the end of cycle 6. The top's bench measured 6 cycles on the
workload run (``handoff_cycles`` of the top's sign-off).

.. Generated by scripts/port_budgets.tcl in the same run as the tables of
.. section 7.2.

The stages of the beam handoff are listed below with the slack (ps) of the
paths into each, worst over the four copies.

=====  ===============================  =======================================================  ========  =======  ========  =======
Cycle  Stage                            Register loaded (worst copy at SS)                       Setup SS  Hold SS  Setup FF  Hold FF
=====  ===============================  =======================================================  ========  =======  ========  =======
1      done into the spine (channel)    ``done_q[3]``                                            735.2     57.3     794.9     58.1
2      sequencer                        ``u_sequencer/running``                                  580.6     202.8    779.7     91.6
3      command register                 ``u_sequencer/cmd_valid``                                662.8     177.3    804.7     87.1
4      command into the copy (channel)  ``u_antenna1/cmd_valid_q``                               530.7     248.0    777.2     77.3
5      pass controller                  ``u_antenna0/u_pass_control/prefetch_active_q``          610.1     178.4    766.6     85.9
6      SRAM pin registers               ``u_antenna0/u_symbol_store/chip_enable_q[0]``           532.0     271.7    747.7     138.1
6      SRAM read at its end             ``u_antenna0/u_symbol_store/g_macro[3].u_sram/u_macro``  555.1     98.1     722.3     11.4
=====  ===============================  =======================================================  ========  =======  ========  =======

The port registers that face each other across the channels in the handoff
are listed below with their slack (ps).

=============  ==============  =========================  ==========================  ========  =======  ========  =======
Port           Copy            Launch register            Capture register            Setup SS  Hold SS  Setup FF  Hold FF
=============  ==============  =========================  ==========================  ========  =======  ========  =======
``done``       ``u_antenna0``  ``u_antenna0/done_q``      ``done_q[0]``               761.9     69.8     812.6     67.7
``done``       ``u_antenna1``  ``u_antenna1/done_q``      ``done_q[1]``               743.3     84.5     807.9     72.3
``done``       ``u_antenna2``  ``u_antenna2/done_q``      ``done_q[2]``               780.2     57.3     825.3     58.1
``done``       ``u_antenna3``  ``u_antenna3/done_q``      ``done_q[3]``               735.2     95.8     794.9     84.9
``cmd_valid``  ``u_antenna0``  ``u_sequencer/cmd_valid``  ``u_antenna0/cmd_valid_q``  544.9     248.5    791.2     78.2
``cmd_valid``  ``u_antenna1``  ``u_sequencer/cmd_valid``  ``u_antenna1/cmd_valid_q``  530.7     263.2    777.2     92.9
``cmd_valid``  ``u_antenna2``  ``u_sequencer/cmd_valid``  ``u_antenna2/cmd_valid_q``  546.5     248.0    792.9     77.3
``cmd_valid``  ``u_antenna3``  ``u_sequencer/cmd_valid``  ``u_antenna3/cmd_valid_q``  539.1     254.8    785.8     84.3
=============  ==============  =========================  ==========================  ========  =======  ========  =======

The command's other bits (``cmd_kind``, ``cmd_slot`` and ``cmd_state``) cross
with ``cmd_valid`` and are in the ``cmd_*`` row of section 7.2. The SRAM read
at the end of cycle 6 rests on the SRAM's typical-only view (section 11).

9. Resets
=========

Both resets are asynchronous, active low, and synchronized inside the block,
each in its own domain. They may be applied alone or together, in either
order, and the order in which they end is free. Each must be held low for at
least the time listed below (Calamine-RSIC Specification, section 8.5).

==============  ========  ====================================================
Reset           Minimum   Covers
==============  ========  ====================================================
``rst_core_n``  40 ns     The synchronizer, the partitions' ``rst`` of at
                          least 4 cycles, and the withdrawal of a register
                          request acknowledged just before the reset
``rst_reg_n``   40 ns     The synchronizer and the bridge's handshake state
==============  ========  ====================================================

A core reset clears the configuration, so software must write and commit it
again afterwards. During a core reset no port accepts a transfer,
``wb_valid`` and ``slot_done`` are 0, and a register access waits. Strobes
are taken from the fourth ``clk_core`` cycle after ``rst_core_n`` rises, and
a ``slot_strobe`` that rose during the reset and is still high when it ends
is not a strobe: it counts only once it has been seen low after the reset
(Calamine-RSIC Interface, section 4). The outcome of an access that meets
either reset is in the Calamine-RSIC Interface, section 3.3. Both resets
must be applied after scan shift before functional use.

The reset simulation (``make reset-xcheck`` on the RTL, ``make
reset-xcheck-netlist`` on both final netlists) runs in Icarus from unknown
register contents, with both resets held for their minimum length and every
data input unknown. Each control output (``reg_ack``, ``slot_done``,
``wb_valid`` and the partitions' ``done``, ``stat_*`` and ``wb_valid``) must
be known from the time its reset has acted until 500 ns after the resets
end. In the RTL an unknown condition takes the else arm of an ``if``, so
while a reset synchronizer still holds unknown values the logic behind it
runs its functional path instead of its reset, and that path can set a
register without reset. With the reset of ``reg_ack`` removed, the default
arm of the register port state clears ``reg_ack`` in the second ``clk_reg``
edge, and the RTL run from unknown contents passes on that change. The RTL
is therefore simulated twice: once from unknown contents, and once with each
synchronizer output held at 1 from the start until it asserts by itself. The
second run fails on that change. The netlists get only the first run,
because a gate passes an unknown select on to its output wherever its data
inputs differ. An unknown condition met after the resets is still resolved
optimistically in the RTL runs and is caught only by the netlist run.

Every simulation of the project's own checks (reset, scan flush and the
rules check) reads one corrected copy of the kit's SRAM model, written into
its scratch folder at run time by ``scripts/checks.tcl``. The kit's model
ORs the write data into the stored word, and the copy stores the data. A
check stops if the kit's model no longer holds that write exactly once.
Each simulation has a scratch folder of its own under ``$SCRATCH``, so
``make`` runs them side by side.

10. Scan
========

Every flop is a scan flop, and there are two modes. In ``func``,
``scan_en`` is 0. In ``shift``, ``scan_en`` is 1, both clocks run at 100 MHz
(10 ns), the test enable of every clock gate is held open and every flop
shifts. No capture mode is specified. The chains are listed below with their
lengths in the layout handed over (``build/*/reports/scan_chains.txt``).

=================  ======  ============  ======================  =====================
Chains             Count   Clock         Ports                   Flops each
=================  ======  ============  ======================  =====================
``u_antenna<a>``   8 each  ``clk_core``  ``scan_in/out[8a+c]``,  1,537 (c = 2, 5, 7),
                                         chain c = 0 to 7        1,536 (the others)
Spine              4       ``clk_core``  ``scan_in/out[35:32]``  1,411
Spine              1       ``clk_reg``   ``scan_in/out[36]``     83
=================  ======  ============  ======================  =====================

A partition's chains hold its 12,291 registers and the spine's its 5,727.
A shift loads or unloads every chain in 1,537 cycles, 15.37 us at 10 ns.
The chains' scan flops have only an inverted output, so a chain returns its
input inverted or true by the parity of the flops on its path. The scan
flush of both levels (``make scan-flush`` in the ``make signoff`` run)
passed through all 37 chains of the top and the 8 of the partition alone
with 1,601 shift cycles.

The scan inputs and outputs of chains 0 to 35 have 200 ps in ``func`` and
2.0 ns in ``shift`` against ``clk_core``, and those of chain 36 have 2.0 ns
against ``clk_reg`` in both modes, counted as in section 6. Each
``scan_out`` bit is the last register of its chain, which has no reset, so
it is unknown after a reset in ``func`` until that register is first loaded
(Calamine-RSIC Interface, section 2.1).
Nothing may be sampled from ``scan_out`` outside ``shift``. SRAM contents
are not kept across a shift.

11. Estimates
=============

The SRAM macro has a typical-only timing view, which is derated by 10% in
every analysis at both corners. Every figure that rests on it is an
estimate:

- the setup and hold slack at the SRAM pins, among them the SRAM read of the
  beam handoff (section 8, at the end of cycle 6) and hold at the SRAM
  inputs at FF;
- the SRAM read paths into the read registers;
- the SRAM clock offset of section 5.2 (8.1 ps ahead of the partition's
  registers at SS, 1.3 ps behind them at FF), which is measured on the
  clock tree but judged against the SRAM's typical checks;
- every Liberty arc of the partition and top views that passes an SRAM.

The SRAM power of 3 mW per macro is the specification's assumption, so the
block's power (section 4.1) and both IR drops (section 4.3) are estimates
too. The kit has no layout of the SRAM, so its cell is empty in both GDS
files.

12. Open items
==============

``tb/pending`` lists one item, the project's own view correlation
(section 13.3: 4 of 56 items missed on the build of c555479), and no
sign-off item. With the locked bench the top's mutant draw catches 26 of 30
(15 of 20 in control logic), against 26 needed, and the partition's 28 of
30 (18 of 20), in both levels' whole sign-off of the build of c555479. The surviving mutants are listed below. One of the top's survivors, ``rsic_pass_control.sv:421``, breaks a
rule that no port shows, the engine's input valid low after a reset
(Calamine-RSIC Specification, section 3.3); ``make rules-check``
(scripts/rules_check) checks that rule on the RTL under the twelve runs of
the top's bench.

=========  =======  ====================================================================================
Level      Draw     Mutant
=========  =======  ====================================================================================
Top        all      ``rsic_gold_init.sv:285``, ``remainder_index`` cleared in ``ENGINE_FACTOR`` instead
                    of ``ENGINE_SEED``; equivalent, since the index changes only in
                    ``ENGINE_REMAINDER``
Top        all      ``rsic_capture.sv:108``, ``armed_q`` of ``u_antenna0`` stuck at 1; it differs only
                    before the first arm after a reset, when the spine forwards no RE and no close
Top        all      ``rsic_sequencer.sv:497``, ``wait_count[0]`` stuck at 0 in the logic of
                    ``capture_active``; capture ends one cycle early only when every slot closes within
                    17 cycles of the strobe
Top        all      ``rsic_pass_control.sv:421``, ``engine_valid_q`` of ``u_antenna1`` reset to 1; one
                    stray engine sample after a reset, cleared by the next pass start
Top        control  ``rsic_pass_control.sv:524``, ``pass_timer_q[3]`` of ``u_antenna3`` inverted
Top        control  ``rsic_capture.sv:76``, ``place`` inverted in the logic of ``fresh``
Top        control  ``rsic_reg_bridge.sv:157``, ``request_rise`` inverted in the logic of
                    ``access_addr``
Top        control  ``rsic_transform.sv:234``, the reset value of ``stage[0].result_valid`` of
                    ``u_antenna2`` inverted
Top        control  ``rsic_sequencer.sv:524``, a constant bit inverted in the logic of ``wait_count``
Partition  all      ``rsic_beam_power.sv:243``, the reset value of ``stage1_valid_q`` inverted
Partition  all      ``rsic_antenna.sv:235``, the reset value of ``wb_ready_q`` inverted
Partition  control  ``rsic_pass_control.sv:501``, ``pass_timing_q`` stuck at 1 where it is set
Partition  control  ``rsic_capture.sv:74``, ``!pack_flush_q`` stuck at 1 in the logic of ``pack_open``
=========  =======  ====================================================================================

13. Hand-off views
==================

13.1 Views
----------

The views below are built by ``make handoff`` into ``build/handoff``, one
folder for each level, with ``manifest.txt`` giving each file's level, view,
make target, stage and SHA-256. ``make handoff`` starts no layout stage: it
copies the views of the final databases and writes the constraints and the
LVS netlist in sessions of its own. The views are build output and are not
kept in the repository.

==================  ==============================  ===================================================
View                Make target                     Stage
==================  ==============================  ===================================================
GDS                 ``gds-rsic_antenna``,           GDS stream (``scripts/stream_gds.sh``)
                    ``gds-calamine_rsic``
LEF                 ``abstract-rsic_antenna``,      Abstract (``flow/lib/abstract.tcl``), top views
                    ``views-calamine_rsic``         (``flow/calamine_rsic/views.tcl``)
Liberty SS, TT, FF  ``abstract-rsic_antenna``,      As the LEF, each corner written in a session of its
                    ``views-calamine_rsic``         own, from an SDC without ``set_driving_cell``
Liberty, early      ``abstract-rsic_antenna``,      SS, TT and FF, each written in the late view's
                    ``views-calamine_rsic``         session (section 13.2)
Netlist, timing     ``final-rsic_antenna``,         Final stage (``flow/lib/final.tcl``)
                    ``final-calamine_rsic``
Netlist, LVS        ``handoff``                     Hand-off (``flow/lib/handoff.tcl``), every
                                                    instance with its supply pins
SPEF                ``final-rsic_antenna``,         Final stage, one file from the kit's single set of
                    ``final-calamine_rsic``         extraction rules, read at SS and FF alike
SDC ``func``,       ``handoff``                     Hand-off (``flow/lib/handoff.tcl``), written from
``shift``                                           the mode's SDC with its reference pins resolved on
                                                    the routed tree
Flat clock report   ``clock-report``                ``scripts/clock_report``, insertion and skew per
                                                    instance and per SRAM group, in
                                                    ``build/handoff/clock_report``
==================  ==============================  ===================================================

The SRAM's LEF, Liberty and model are the kit's and are named in the
manifest, not copied. Flat timing of the block needs both netlists, the top's
SPEF and the partition's SPEF read on each of the four copies.

13.2 Liberty views
------------------

Each level has a late and an early Liberty view at SS, TT and FF. The late
view is written by OpenSTA's ``write_timing_model`` from the routed database
and its SPEF in a session that holds its corner alone. The functional SDC is
read without its driving cell and its derates, and with ``scan_en`` free.
Every arc is referenced to the level's clock pin: setup and hold of each
input and the clock to output of each output run through the whole clock
tree from that pin, inside the partitions too. Because ``scan_en`` is free, both settings of every scan
multiplexer are timed, so one view serves ``func`` and ``shift``. The
``shift`` SDC differs only in its periods and scan budgets, which enter no
arc.

The clock-tree-path arcs give the insertion from the clock pin to the
earliest (``min_clock_tree_path``) and the latest (``max_clock_tree_path``)
register or SRAM clock pin. ``write_timing_model`` ends the tree at the
partition clock pins and leaves out the insertion inside the partitions, so
the top's views stage replaces each arc's value with the latency that
``report_clock_latency -include_internal_latency`` gives in the same session.
That latency adds the partition view's own clock-tree-path arcs at each
partition clock pin. The stage fails when a clock has no measured latency or
lacks one of the arcs. The data arcs are not changed, since they already run
through the partition views, whose arcs are referenced to the partition's
clock pin.

The insertion of the rising clock edge in the views handed over is listed
below, in ps (the abstract and views stages of the ``make signoff`` run).
The falling edge has arcs of its own, written the same way.

=================  =============  ===============  ===============  ===============
Level              Clock          SS, min / max    TT, min / max    FF, min / max
=================  =============  ===============  ===============  ===============
``rsic_antenna``   ``clk``        235.0 / 299.9    193.4 / 254.1    157.6 / 231.9
``calamine_rsic``  ``clk_core``   462.8 / 540.2    380.5 / 459.9    325.1 / 419.8
``calamine_rsic``  ``clk_reg``    80.8 / 92.4      65.0 / 74.5      56.1 / 64.4
=================  =============  ===============  ===============  ===============

The views carry no derate and assume an ideal edge at the pin, so the latest
``clk_core`` insertion of 540.2 ps at SS compares with 588.8 ps in the flat
clock report, which has the 5% derate and the ``BUFx4`` on the pin.
``write_timing_model`` alone gave 227.8 and 240.3 ps at SS, the arrival at
the partition clock pins (the views stage's log). At FF the earliest
``clk_core`` sink is a spine register, so the minimum arc it gave was already
right, 325.1 ps, while its maximum arc read 187.9 ps, below the minimum.

``write_timing_model`` gives each output a single clock-to-output table,
taken from the late analysis. The early view (``rsic_antenna_slow_early.lib``
and so on) carries the earliest output change instead and is read by the
chip as the min library (``read_liberty -min`` in OpenSTA). Its cell and
pins are those of the late view, and its library name ends in ``_early``.
It differs from the late view only in the delay tables (``cell_rise``,
``cell_fall``) of the clock-to-output arcs. In the late view's session each
output is loaded in turn with each index of its table (1.44 to 92.16 fF),
the earliest and the latest arrival at the port are measured, and the late
value is moved by their difference. Both arrivals end in the output's one
driver, so the early table keeps the late table's load axis and never lies
above it. Tables of the earliest arrival alone would be almost the same,
because the late tables lie within 0.05 ps (partition) and 0.13 ps (top) of
the latest arrival measured at their indices (the stages' logs). The top's stage reads the
partition's early view as its min library only after its own late view is
written, so the late view cannot depend on it. The stage fails when a
clock-to-output arc of the late view is not measured, when an output with
clocked arrivals has no arc, and on an arc type that it does not handle,
such as a combinational arc.

The range of the early less the late value over every clock-to-output table
and load index is listed below, in ps (the stages' logs). The largest
differences are on ``scan_out[4]`` in the partition and on ``scan_out[12]``
(SS) and ``scan_out[20]`` (TT, FF) at the top.

=================  ===============  ===============  ===============
Level              SS               TT               FF
=================  ===============  ===============  ===============
``rsic_antenna``   -26.4 to -10.9   -20.3 to -8.5    -17.7 to -7.3
``calamine_rsic``  -34.1 to -7.7    -27.1 to -5.2    -24.0 to -3.8
=================  ===============  ===============  ===============

With the early view the chip can time hold at the block's outputs from
their earliest change, instead of from the 0 ps of section 6.

The setup and hold of each input are tables over two transitions, in the
late and the early view alike: that at the clock pin
(``related_pin_transition``, ``index_1``: 5, 20, 40, 80 and 160 ps) and that
at the input (``constrained_pin_transition``, ``index_2``: 5, 20, 50, 100,
160, 240, 320 and 400 ps), in the template ``constraint_slew``.
``write_timing_model`` gives each check a single value, taken with an ideal
edge at both pins. A slower edge at the input slows the first cells behind
it. In the top's routed netlist at SS, with the partition's view, the
partitions' inputs see up to 330.1 ps (``cmd_state[21]`` of
``u_antenna1``), the scan inputs up to 213.1 ps. A slower edge at the clock
pin delays each register behind it by its own amount. The partitions' clock
pins see 55.1 to 66.2 ps at the top at SS, and the partition's ``clk`` sees
125.1 ps on its routed net under the SDC's ``BUFx4`` (Run record:
integration figures, section 2).

In the view's own session each clock pin and each constrained input is
given a transition (``set_input_transition``, with an input delay of 0
against the clock of the input's checks), and the worst setup and hold
slack of each input is read for each data edge. A table's value at a pair
of indices is the view's value plus the slack at ideal edges less the slack
at those two transitions. The clock's transition moves the capture side of
a check and the input's the launch side, so the two moves add. The slack is
therefore measured along each axis from the first index of the other and
once more at the far corner of the grid (160 and 400 ps), in 14 timing
updates instead of 41. In the views handed over, the far corner of every
table lay within 0.001 ps of the sum at both levels and all three corners
(the stages' logs); the other points of the grid were not measured on
them. The moves would
not add behind a clock gate whose enable is an input, because the kit's gate
has a check table over both transitions, so the whole grid is measured
where the far corner lies more than 0.5 ps from the sum. The procedure
(``write_slew_checks`` in ``flow/lib/liberty_views.tcl``) serves both
levels. It fails in the following cases:

- the view's value is not the clock's offset less the slack at ideal edges
  for every input of one clock and check (it was, within 0.004 ps, at both
  levels and all corners of the views handed over; at the top the resets
  and ``scan_en`` reach
  registers under a ``set_max_delay``, have offsets of their own and are
  left out of this test),
- a port's slew is not the transition that was set, as happens when a
  driving cell overrides ``set_input_transition``,
- a check is against a falling clock edge, a table already has an axis, a
  slack is unconstrained, or a line of an arc is not understood.

A port with checks against two clocks (the top's ``scan_en``) is read by its
worst path to each clock's registers. The move of the partition's tables
from the first to the last index of each axis is listed below, in ps (the
partition's views handed over; the abstract stage's logs).

==================  ======  ===========================================  ===========================================
Axis                Check   SS                                           FF
==================  ======  ===========================================  ===========================================
Input, 5 to 400 ps  Setup   +38.6 (``cap_data[0]``) to +72.7             +16.5 (``cap_data[0]``) to +49.5
                            (``cmd_state[18]``)                          (``cap_data[26]``)
Input, 5 to 400 ps  Hold    -72.6 (``cmd_state[18]``) to -38.4           -49.5 (``cap_data[26]``) to -16.5
                            (``cap_data[0]``)                            (``cap_data[0]``)
Clock, 5 to 160 ps  Setup   -29.5 (``clk_enable``) to +13.0              -16.1 (``clk_enable``) to +0.4
                            (``scan_en``)                                (``scan_en``)
Clock, 5 to 160 ps  Hold    +1.1 (``scan_en``) to +29.4 (``rst``)        -0.4 (``scan_en``) to +16.0
                                                                         (``clk_enable``)
==================  ======  ===========================================  ===========================================

The top reads the partition's tables in its own flow and views, so the
top's flow and its views see the slew at each partition pin and at each
partition clock pin.

The clock-to-output and clock-tree-path arcs keep a single value for each
load, taken with an ideal edge at the clock pin. The partition view's clock
pin is one lumped capacitance of 35.6 fF, most of it the wire to the pin
gates, which the ``BUFx4`` of the SDC drives in 48.9 ps at SS, so every
register behind the view's pin is clocked later than in the netlist
(section 13.3). Under that drive the earliest clock to output of the
partition's view lies +6.7 to +18.3 ps above the netlist's at SS (the view
correlation of the ``make signoff`` run). A clock-transition axis would add
the slew's own delay on top, and a chip would then time hold at the
receiving registers from an output change later still than the real one.
The axis is left out of these arcs for that reason.

The chip must allow for the following properties of the views:

- The early view's output transition tables are the late view's, so an
  early analysis at the chip sees the late output slew.
- The clock-to-output and clock-tree-path arcs, and the early view's move
  of each of them, are taken with an ideal edge at the clock pin (see
  above). Beyond the last index of either axis, a setup or hold table is
  extrapolated.
- The views hold no derate, the 10% of the SRAM's typical-only view
  included. Every arc through an SRAM is an estimate (section 11).
- ``VDD`` and ``VSS`` appear as input pins without arcs, because the writer
  takes every port of the database. They carry no timing.

13.3 Correlation with the netlists
----------------------------------

``make view-correlation`` (``scripts/view_correlation``) times the late and
early views of each level against its routed netlist at each corner. The
view's cell is placed once in a generated wrapper whose ports carry the
names of its pins. The early view is read as the min library, as a chip
reads it, so the hold, the earliest insertion and the earliest clock to
output are taken through the early view and the other quantities through
the late one. The netlist is
the partition's ``final.v`` with its SPEF, or the top read flat as the clock
report reads it. Both sides read the level's functional SDC with the changes
of the views stage (no derate, ``scan_en`` free, no source latency,
propagated clocks) but keep its ``BUFx4`` drive and 5 fF load, so that the
comparison holds for the interface of section 6. The SDC is read before the
tree is taken as built, so that its port delays name no reference pin, and
each input is then launched at 0 ps from each clock whose registers it
reaches. The quantities are listed below.

======================  =====================================================  ==========================
Quantity                Netlist                                                View
======================  =====================================================  ==========================
Setup of an input       Largest data delay less capture latency plus setup     The same, through the
                        time over the port's path ends, per capture clock      view's arc
Hold of an input        Largest capture latency less data delay plus hold      The same
                        time, per capture clock
Clock to output         Latest and earliest arrival at the port after the      The same
                        launching edge, for each output edge
Insertion               Earliest and latest arrival at a register or SRAM      ``report_clock_latency
                        clock pin, clock gates left out, each clock edge       -include_internal_latency``
======================  =====================================================  ==========================

Every difference, view less netlist, must lie within 20 ps, and the hold of
an input may lie at most 2 ps below the netlist's. A hold value below the
netlist's lets a chip close hold at the block's pins that the block misses,
while one above it only costs the chip hold buffers. The 2 ps cover the
error of bilinear interpolation between the indices of both levels'
tables, which can add at the top, since the top's tables hold the
partition's read at the top's slews; that error was probed at the
mid-points of the SS tables of earlier views of the same form, and not on
the views handed over. The 20 ps cover the error of single-valued checks
under the ``BUFx4`` drive, also found on earlier views. Both sides read the
same SPEF, so extraction adds nothing, and the output tables are
interpolated at 5 fF. The check also fails on a missing early view, on one
whose library is not the late view's name with ``_early`` or whose cell has
another number of arc sets, on a port or a quantity found on one side only,
on an arc of either view that was not measured, on a group with nothing
compared, and on any file, report line or session that it cannot read. The
supply pins are left out of the port comparison.

The largest differences, view less netlist, are listed below in ps, with
the number of quantities beyond the tolerance, from ``make view-correlation``
in the ``make signoff`` run.

=================  =======  =========  =========  =========  ===========  ===========  ======
Level              Corner   Insertion  Setup      Hold       Output, min  Output, max  Misses
=================  =======  =========  =========  =========  ===========  ===========  ======
``rsic_antenna``   SS       +18.5      -30.8      +29.4      +18.3        +17.3        3
``rsic_antenna``   TT       +14.2      -24.1      +23.1      +14.0        +13.4        3
``rsic_antenna``   FF       +10.2      -19.2      +18.7      +10.5        +10.1        0
``calamine_rsic``  SS       -10.2      -5.1       +2.6       -15.8        -17.4        0
``calamine_rsic``  TT       -6.5       -3.8       +2.7       -11.0        -12.2        0
``calamine_rsic``  FF       -4.3       -3.6       +2.6       -7.7         -8.7         0
=================  =======  =========  =========  =========  ===========  ===========  ======

**The check fails on 4 of 56 items**: the partition's setup and hold at SS
and TT (``clk_enable`` in setup, ``clk_enable`` and ``rst`` in hold). Every
hold of both levels lies above the netlist's, the partition's by +9.6 to
+29.4 ps and the top's by +0.9 to +2.7 ps, so the hold of the views errs on
the safe side everywhere, but the partition's lies beyond the +20 ps bound
at SS and TT, and its setup up to 30.8 ps on the optimistic side. The cause
is the partition's clock pin: it drives the wire to the pin gates, and the
view lumps that wire into a pin of 35.6 fF, which the ``BUFx4`` drives in
48.9 ps at SS. The view's earliest rising insertion at SS is those 48.9 ps
and its 235.0 ps arc, 283.9 ps, against 265.5 ps in the netlist, and every
quantity of the partition's view is about 18 ps late at SS. Driven as the
top drives it, by a ``BUFx16f_ASAP7_75t_SL``, the same views pass all 29
partition items (setup -15.1 to -5.3 ps, hold +4.6 to +14.7 ps, insertion
+3.3 to +5.2 ps at SS; Run record: integration figures, section 4), but the
sign-off configuration drives every partition input, the clock too, with the
``BUFx4``, so the SDC keeps it and the check's failure stays open. The top's
views, which the chip reads, carry the partition's through the top's own
clock drive and pass at every corner. Their setup errs on the optimistic
side by up to 5.1 ps at SS, so a chip that times setup at the block's inputs
through them should keep a margin of 10 ps at SS. Run record: Liberty view
correlation, sections 10 and 11, gives the runs, the failing ports of the
earlier views and the check's own failures on changed views.

Its sessions took 1,468 s in the ``make signoff`` run. The flat top's
three sessions run one after another beside all the others. It does not compare the output slew tables, the pin
capacitances other than through the drive, the ``shift`` SDC, the LEF, or
the two data edges of an input apart (each input's setup and hold is the
worse of the two).
