.. ============================================================================
.. partition_baseline.rst
.. Partition area and power by unit and cell class
.. ============================================================================

================================================
Run record: partition area and power baseline
================================================

1. Purpose
==========

The antenna partition's cell area and its power on the workload are split
by unit and by cell class, so that the next release's area and power
recovery can be measured against the same tables. The figures are those of
one partition, ``u_antenna0``, at TT.

2. Conditions
=============

- Database: ``build/rsic_antenna/final.odb`` with ``final.spef``, from the
  build of commit bcf4611. Its sha256 (557a4811...) is the one that the
  release run's partition sign-off report lists, so the figures hold for
  the release databases.
- Command: ``make area-power`` (``scripts/area_power`` and
  ``scripts/area_power.tcl``, committed with this record), with ``BUILD``
  set to a scratch folder whose ``rsic_antenna/final.*`` are links to those
  of ``build/``, so that the run wrote nothing into ``build/``. The RTL and
  bench of the checkout (afc33f8) are those of bcf4611.
- Activity: the top bench's workload run (``+test=workload``, seed 1,
  1 ns clock) in Verilator 5.046, with ``u_antenna0`` as the final netlist
  and the spine and the other three partitions as RTL. The cell models are
  written from the kit's TT Liberty functions, since the kit's Verilog
  views use primitives that Verilator cannot build. The SAIF covers the
  whole run, 64,119 ns from time zero with the reset included, as
  signoff's power check does. The bench printed the same figures as in
  signoff (slot 59,369 cycles, pass 1,791, handoff 6, BENCH PASS).
- Power: OpenSTA in OpenROAD on the TT NLDM views of the three flavours,
  the extracted parasitics, the drive and load of the ``func`` SDC and
  propagated clocks. Each of the four SRAMs gets 3.0 mW on top of its
  Liberty power, as signoff adds ``power.macro_mw`` (the 3 mW a macro of
  the Calamine-RSIC Specification, section 10).
- Time: 15 min 42 s at 2 cores, of which about 9.5 min for the Verilator
  build, 174 s for the workload run and 3 min for the power session.

The tables were then printed again from the same SAIF
(``ACTIVITY=.../activity.saif``) after a change of table layout alone. The
figures did not change.

3. Classes and units
====================

Every instance of the database is in exactly one class, as listed below.

==================== ============================================================
Class                Instances
==================== ============================================================
Storage              Flops, and the hold muxes in front of the flops that
                     synthesis mapped with an enable
Clock                Clock gates, and every buffer and inverter on a net reached
                     from the clock port through buffers, inverters and gates,
                     the tree's load cells included
SRAM                 ``fakeram_256x128``
Logic                All other logic cells, inverters and tie cells included
Buffers              Data buffers, repeaters and hold buffers
Physical             Taps, fill and decap
==================== ============================================================

A hold mux is the cell that drives the flop's D, through data buffers, and
takes the flop's own output back in. Where the logic mapper split the mux
(an AO21 fed by a NOR2 of QN and the enable, for example) both cells count.
A mux was found for 6,822 of the 6,961 flops with an enable, 5,340 of them
in two cells. For the other 139 (``x1_q`` and ``x2_q`` of
``u_sequence_stepper`` among them) the hold path is merged into wider
logic, which then counts as logic.

A unit is the first level of the instance name (``u_transform``). Registers
and synthesis cells without one are the partition's own port registers and
logic (row ``rsic_antenna``). Cells that the flow added at the top are
given to the unit that holds more than half of the cells they drive,
followed through other such cells (3,683 cells), or to their driver's unit
where they drive only ports or nothing (1,279 cells, the tree's load cells
among them). The upper clock tree, which serves several units, and the
physical cells form the row ``(shared)``. A net's switching power is in the
class of its driver.

4. Result against sign-off
==========================

The totals agree with the partition's sign-off run on the same database
(release run, rows 31 and 33 of the run table) as follows. The script's
own check found the unit and class sums equal to the design's area and
power within 0.003%.

========================= ============= ============= ========================
Figure                    This run      Sign-off      Note
========================= ============= ============= ========================
Power                     65.38 mW      65.35 mW      +0.04%
Internal                  40.85 mW      40.86 mW
Switching                 11.76 mW      11.73 mW
Leakage                   0.769 mW      0.771 mW
SRAMs                     23.19 mW      23.19 mW      12.0 mW of it added
Flops                     16.51 mW      16.52 mW      sign-off: sequential
Clock gates and tree      16.44 mW      16.44 mW      sign-off: clock
Logic, buffers, hold mux  9.24 mW       9.20 mW       sign-off: combinational
Pins annotated            323,131       323,131       100% in both
Cell area                 12,811.7 um²  12,811.8 um²  no taps, fill or decap
========================= ============= ============= ========================

The difference lies in the activity, whose toggles add up to 0.014% more
here. Compared pin by pin with signoff's activity file, 2,594 of 324,506
entries differ by more than 1%. In 1,929 of them the toggle count differs
by one or two. The other 665 differ in their time at 1 or in more toggles,
the largest on the SRAM write data (``write_data[*]``, up to 15% more
toggles here) and on the write-back data and address outputs. Both
simulations start every flop without a reset and every SRAM word from
random values (``--x-initial unique``, as signoff runs it) and resolve the
SRAM model's X read data at random, and the two builds draw different
values. Registers that are loaded late or never, such as the scan-chain
neighbours of ``cmd_state_q``, therefore spend different shares of the run
at 1. That this also explains the write-data difference was not checked.

5. Area by unit and class
=========================

The table below gives the cell area in um². The partition's standard cells
(taps included, fill and decap left out) take 12,878.5 um² and the SRAMs
5,617.9 um². Fill is 1,136.4 um², decap 8,657.8 um² and taps 66.8 um².

==================== ========= ========= ========= ========= ========= ========= =========
Unit                   Storage     Clock      SRAM     Logic   Buffers  Physical     Total
==================== ========= ========= ========= ========= ========= ========= =========
u_symbol_store           379.8      26.4    5617.9     141.0     115.9       0.0    6281.0
u_transform              972.7      76.8       0.0    2168.3     170.4       0.0    3388.2
u_tap_filter            1587.1      95.0       0.0    1334.7     192.1       0.0    3208.9
u_writeback_queue        636.3      39.3       0.0     235.5     113.5       0.0    1024.6
u_reorder                650.9      35.1       0.0     200.3      67.8       0.0     954.0
u_beam_power             239.1      20.7       0.0     982.2      77.1       0.0    1319.1
u_reconstruct            321.5      19.4       0.0     383.6      27.7       0.0     752.1
u_ls_estimate            299.2      15.8       0.0     159.0      26.2       0.0     500.3
u_sequence_stepper       188.9      11.3       0.0      96.7      19.9       0.0     316.7
u_capture                143.8       9.5       0.0      57.1      24.1       0.0     234.5
u_pass_control            83.6       4.7       0.0      69.5      16.0       0.0     173.8
u_pass_gate                0.0       0.3       0.0       0.0       0.1       0.0       0.4
u_clock_gate               0.0       0.3       0.0       0.0       0.3       0.0       0.5
rsic_antenna             113.7      10.7       0.0      21.8     104.4       0.0     250.6
(shared)                   0.0      14.3       0.0       0.0      10.5    9858.8    9883.7
Partition               5616.6     379.5    5617.9    5849.7     966.0    9858.8   28288.5
==================== ========= ========= ========= ========= ========= ========= =========

6. Power by unit and class
==========================

The table below gives the power in mW on the workload at TT, in the same
rows and columns. In both tables the units are in order of power, followed
by the partition's own cells and the shared ones.

==================== ========= ========= ========= ========= ========= ========= =========
Unit                   Storage     Clock      SRAM     Logic   Buffers  Physical     Total
==================== ========= ========= ========= ========= ========= ========= =========
u_symbol_store            1.09      1.14     23.19      0.14      0.36      0.00     25.92
u_transform               4.71      3.28      0.00      3.51      1.07      0.00     12.58
u_tap_filter              3.98      4.13      0.00      1.26      1.15      0.00     10.52
u_writeback_queue         1.43      1.80      0.00      0.02      0.06      0.00      3.31
u_reorder                 1.40      1.55      0.00      0.05      0.26      0.00      3.27
u_beam_power              0.79      0.82      0.00      0.40      0.12      0.00      2.13
u_reconstruct             1.03      0.84      0.00      0.20      0.05      0.00      2.12
u_ls_estimate             0.72      0.67      0.00      0.20      0.12      0.00      1.70
u_sequence_stepper        0.44      0.50      0.00      0.04      0.03      0.00      1.01
u_capture                 0.42      0.40      0.00      0.01      0.01      0.00      0.83
u_pass_control            0.26      0.21      0.00      0.03      0.01      0.00      0.51
u_pass_gate               0.00      0.00      0.00      0.00      0.00      0.00      0.00
u_clock_gate              0.00      0.00      0.00      0.00      0.00      0.00      0.00
rsic_antenna              0.34      0.46      0.00      0.00      0.02      0.00      0.82
(shared)                  0.00      0.65      0.00      0.00      0.01      0.00      0.66
Partition                16.61     16.44     23.19      5.87      3.27      0.00     65.38
==================== ========= ========= ========= ========= ========= ========= =========

The SRAM column is 11.19 mW of Liberty power (10.60 mW internal, 0.52 mW
leakage and 0.07 mW switching) and the 12.0 mW added. Flop power is almost
all internal power (15.53 of 16.51 mW), so it follows the number of flops
more than their data. A register whose bits almost never change
(``data_q`` of ``u_writeback_queue``) draws 1.15 uW a bit with its hold
muxes, against 1.63 uW a bit for ``stage[0].line_im`` of ``u_transform``,
which changes in 75% of the cycles (section 9).

7. Class detail
===============

The finer classes of the script, summed over the partition, are listed
below. The hold buffers are counted within the buffers.

====================== ======== ========== ==========
Class                     Cells Area (um2) Power (mW)
====================== ======== ========== ==========
flop                      12296     4490.3      16.51
hold_mux                  12162     1126.3       0.10
clock_gate                    2        0.5       0.00
clock_tree                 2416      378.9      16.44
sram                          4     5617.9      23.19
logic                     56448     5849.7       5.87
buffer                     9200      966.0       3.27
physical                 110131     9858.8       0.00
of which hold buffers      3129      228.1       0.13
====================== ======== ========== ==========

The hold buffers take 1.77% of the standard-cell area (limit 10%,
Calamine-RSIC Specification, section 1.2).

8. Stored bits and write rates
==============================

The table below gives the stored bits of each unit: its flops, the flops
with an enable whose hold mux was found, its SRAM bits (four macros of 256
words of 128 bits, all in ``u_symbol_store``), its registers and the
registers that change in more than 90% of the cycles (``Over 90%``).

==================== ========= ========= ========= ========= =========
Unit                     Flops   Enabled SRAM bits Registers  Over 90%
==================== ========= ========= ========= ========= =========
u_symbol_store             837       512    131072        11         0
u_transform               2642        26         0       140         0
u_tap_filter              3200      2427         0        56         0
u_writeback_queue         1233      1223         0        12         0
u_reorder                 1212      1190         0         4         0
u_beam_power               607        78         0        24         0
u_reconstruct              820       167         0        11         0
u_ls_estimate              578       572         0        10         0
u_sequence_stepper         380       318         0         5         0
u_capture                  332       151         0        13         0
u_pass_control             179        94         0        39         1
rsic_antenna               276        64         0        27         0
Partition                12296      6822    131072       352         1
==================== ========= ========= ========= ========= =========

A register is the group of flops with one RTL name once the unit, the
indices and the flop type are taken off (``u_capture/pack_word_q[3]$_DFFE_PP_``
belongs to ``pack_word_q``), so an array counts as one register. Its write
rate is the fraction of the 64,119 cycles in which at least one of its bits
changed, counted by a monitor in the same run at every falling edge of the
partition clock. Toggles are per bit and cycle, averaged over the register,
and the peak is that of its busiest bit.

No register changes in every cycle. The registers that change in at least
three quarters of the cycles, the pass timers and the transform's
counters, are listed below. The busiest bit of each toggles in 83% to 92%
of the cycles. The transform's data registers (``line_re`` and
``line_im`` of each stage, and the twiddle products and their partial
sums) change in 52% to 75% of the cycles and are loaded without an
enable.

================== ================================== ===== ======= ======== ======== ========
Unit               Register                            Bits Enabled  Toggles     Peak  Changed
================== ================================== ===== ======= ======== ======== ========
u_pass_control     pass_timer_q                          12      12    0.153    0.920    0.921
u_pass_control     forward_timer_q                        8       7    0.219    0.889    0.889
u_pass_control     inverse_timer_q                        8       5    0.205    0.832    0.833
u_tap_filter       energy_member                          3       0    0.415    0.415    0.831
u_tap_filter       write_index                            5       0    0.322    0.830    0.830
u_transform        stage[1].count                         5       5    0.322    0.830    0.830
u_transform        stage[1].twiddle.address_count         5       2    0.322    0.830    0.830
u_transform        output_count                           5       5    0.322    0.830    0.830
u_transform        stage[2].count                         3       3    0.484    0.830    0.830
u_transform        stage[3].count                         3       2    0.484    0.830    0.830
u_transform        stage[3].twiddle.address_count         3       3    0.484    0.830    0.830
u_transform        out_index                              5       0    0.322    0.830    0.830
u_transform        stage[0].count                         5       4    0.322    0.830    0.830
u_transform        stage[4].count                         1       1    0.830    0.830    0.830
================== ================================== ===== ======= ======== ======== ========

9. Registers by power
=====================

The three registers of each unit that draw the most power (flops and their
hold muxes, without the clock tree) are listed below. The script prints
five a unit, and ``registers.csv`` holds all 352 with their area, bits,
toggles and write rate.

================== ================================== ===== ======== ======== ========
Unit               Register                            Bits       mW  Toggles  Changed
================== ================================== ===== ======== ======== ========
u_symbol_store     read_hold_q                          512    0.653    0.029    0.233
u_symbol_store     read_data_q                          128    0.177    0.117    0.233
u_symbol_store     write_data_q                         128    0.175    0.127    0.259
u_transform        stage[0].line_im                     288    0.470    0.241    0.749
u_transform        stage[0].line_re                     288    0.470    0.240    0.749
u_transform        stage[1].line_re                     144    0.246    0.261    0.704
u_tap_filter       bank_data                           2304    2.622    0.003    0.415
u_tap_filter       threshold                             74    0.086    0.002    0.013
u_tap_filter       hold_im                               54    0.086    0.207    0.456
u_writeback_queue  data_q                              1024    1.178    0.001    0.013
u_writeback_queue  address_q                            128    0.149    0.000    0.013
u_writeback_queue  wb_data_q                             32    0.040    0.026    0.051
u_reorder          lane_data                           1152    1.325    0.005    0.347
u_reorder          lane_present                          32    0.040    0.026    0.467
u_reorder          queue                                 24    0.032    0.017    0.143
u_beam_power       partial_q                            256    0.325    0.050    0.130
u_beam_power       sample_data                           64    0.097    0.065    0.129
u_beam_power       product_re_q                          68    0.087    0.051    0.130
u_reconstruct      rounded_q                            456    0.555    0.034    0.149
u_reconstruct      estimate_q                           144    0.184    0.033    0.060
u_reconstruct      corrected_q                          128    0.173    0.114    0.233
u_ls_estimate      fifo_data_q                          384    0.461    0.021    0.128
u_ls_estimate      popped_data_q                        128    0.167    0.065    0.129
u_ls_estimate      fifo_tag_q                            36    0.044    0.010    0.129
u_sequence_stepper replay_q                             256    0.292    0.002    0.103
u_sequence_stepper x1_q                                  31    0.040    0.061    0.130
u_sequence_stepper x2_q                                  31    0.040    0.066    0.130
u_capture          pack_data_q                          128    0.163    0.011    0.051
u_capture          write_data_q                         128    0.159    0.011    0.051
u_capture          expected_q                            44    0.054    0.002    0.051
u_pass_control     engine_re_q                           18    0.029    0.228    0.462
u_pass_control     engine_im_q                           18    0.028    0.228    0.462
u_pass_control     pass_timer_q                          12    0.023    0.153    0.921
rsic_antenna       cmd_state_q                           62    0.073    0.000    0.001
rsic_antenna       cap_data_q                            32    0.041    0.027    0.055
rsic_antenna       pwr_re_q                              32    0.040    0.000    0.000
================== ================================== ===== ======== ======== ========

The four largest registers (``bank_data``, ``lane_data``, ``data_q`` and
``read_hold_q``) hold 4,992 bits and draw 5.8 mW, while their bits toggle
in 0.1% to 2.9% of the cycles on average.

10. Attempts that failed
========================

The first runs annotated too few pins. The script's line in the third
attempt read as follows (its pin total then counted the five pins that it
names twice, which was corrected).

.. code-block:: text

   FAIL  activity  322081 of 323136 pins, 64119 ns of calamine_rsic_tb.dut.u_antenna0;
         not annotated: {clk_enable_q$_DFF_P_/CLK (clock)} {rst_q$_DFF_P_/CLK (clock)}
         {u_clock_gate/u_cell/CLK (clock)} {u_pass_gate/u_cell/CLK (clock)}
         {u_symbol_store/_4600_/A1 (unknown)}

The causes and fixes were these, in order.

- The first SAIF held none of the partition's nets. Tracing had been
  switched off in the files of the bench and the top, and Verilator then
  traces nothing below them. Only the cell models and the other RTL are
  now left out of the trace.
- The second left 4,642 pins without activity. Verilator leaves out
  signals whose names begin with an underscore (``_0022_``, most QN nets of
  the top's registers) unless ``--trace-underscore`` is given, which it now
  is.
- In the third, 1,024 pins of the SRAM read data had an activity of zero,
  because OpenSTA drops an annotated activity on the output of a
  ``rising_edge`` arc. The power session now reads a run-time copy of the
  SRAM view with the ``rd_out`` arc as combinational. The view that
  signoff's power check writes for the SRAM differs from the kit's in
  exactly that line.
- The 26 other pins of that line lie on the ungated clock net, whose
  activity the timer takes from the clock definition. The check accepts
  them when that activity equals the annotated one, which it does (2
  toggles a ns, duty 0.5).

The table below gives the annotation and the power after each fix.

=================================== ==================== ============= ==========
Run                                 Pins annotated       Liberty (mW)  Total (mW)
=================================== ==================== ============= ==========
Without underscore nets             318,489 of 323,131   53.30         65.30
With them                           322,081 of 323,131   53.30         65.30
SRAM read arc combinational         323,131 of 323,131   53.38         65.38
Sign-off                            323,131 of 323,131   53.35         65.35
=================================== ==================== ============= ==========

The script was seen to fail on two bad inputs. With ``BUILD`` naming a
folder without a database it stopped with "missing file
.../rsic_antenna/final.odb" and exit status 2. With every second
``u_transform`` net taken out of the SAIF, ``activity`` failed with 284,208
of 323,131 pins annotated and the script ended with exit status 1. The
power it printed in that run, 66.49 mW, shows what the unannotated pins'
default activity would have added.

11. What was not measured
=========================

- Glitch power. The activity comes from a simulation without delays.
- The SRAMs' real power. Their Liberty view is the kit's typical-only
  model, and the 3 mW a macro is the specification's budget, so the SRAM
  column and the totals are estimates.
- Other workloads and corners. Only the bench's workload run at TT was
  simulated, reset and idle cycles included. The partitions
  ``u_antenna1`` to ``u_antenna3`` ran as RTL and their power was not
  measured.
- The clock tree's share of each register. Register power holds the flops
  and their hold muxes only.
- The 139 flops with an enable whose hold mux was not found. Their hold
  logic is in the logic column. A cell that both holds and computes (the
  next-state logic of a counter with an enable, for example) is counted as
  a hold mux.
- The cause of the activity difference to signoff on the SRAM write-data
  nets (section 4).
