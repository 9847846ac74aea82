=============================
Calamine-RSIC Design Review
=============================

1. Findings on the plan
=======================

The plan was reviewed before design work by working concrete cases through it.
The findings and their fixes are listed below. Every fix is part of the
Calamine-RSIC Specification. The bench runs are named by their ``+test``
argument. Every bench run passes on the RTL (section 5). Rows covered by a
layout or sign-off run name that run.

+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| ID  | Failing case                   | Severity | Fix                            | Covered by       | Result               |
+=====+================================+==========+================================+==================+======================+
| R1  | A beam delayed by 1 us turns   | high     | Lag-one correlation of the     | bench            | passed on the RTL    |
|     | 0.754 rad per comb RE, so a    |          | estimates, complex sums added  | ``beam_order``   |                      |
|     | coherent sum over 819 REs      |          | over the antennas, ranking by  |                  |                      |
|     | keeps about 2 of them and      |          | squared magnitude              |                  |                      |
|     | ordinary delays reorder the    |          |                                |                  |                      |
|     | beams.                         |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R2  | The ``clk_enable`` register    | high     | ``rst`` and ``clk_enable``     | bench ``empty``  | passed on the RTL    |
|     | behind the gate takes 0 after  |          | registers on the ungated       |                  |                      |
|     | the first slot and the gate    |          | clock, gate enable their OR    |                  |                      |
|     | never reopens, so the second   |          |                                |                  |                      |
|     | slot never captures.           |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R3  | The bit-reversed taps of       | medium   | Two tap banks alternating by   | bench            | passed on the RTL    |
|     | window w + 1 overwrite taps    |          | window                         | ``windows``      |                      |
|     | that the forward transform of  |          |                                |                  |                      |
|     | window w has not yet read.     |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R4  | At 819 REs the last window     | medium   | Last window is the last N/4    | bench            | passed on the RTL    |
|     | cannot be both end-aligned and |          | words, empty lanes are 0, each | ``windows`` and  |                      |
|     | word-aligned.                  |          | RE written by one window,      | ``workload``     |                      |
|     |                                |          | state saved at the last        |                  |                      |
|     |                                |          | window's start                 |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R5  | A start-state jump of 463      | medium   | First-symbol states computed   | bench ``short``  | passed on the RTL    |
|     | cycles does not fit between    |          | during capture and held, each  |                  |                      |
|     | passes of about 215 cycles, so |          | later state during the pass    |                  |                      |
|     | the handoff grows to about 250 |          | before                         |                  |                      |
|     | cycles.                        |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R6  | With no beam, no symbol or a   | high     | Slot without work ends at      | bench ``empty``  | passed on the RTL    |
|     | short symbol, ``slot_done``    |          | once, a strobe in capture      |                  |                      |
|     | never comes and every later    |          | abandons, overruns only after  |                  |                      |
|     | strobe is an overrun.          |          | capture                        |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R7  | A core reset clears the read   | high     | Holding registers without      | bench            | passed on the RTL    |
|     | data under a valid             |          | reset, access only on a rising | ``reset_reg``    |                      |
|     | ``reg_ack``, and a register    |          | edge of the synchronized       | and              |                      |
|     | reset clears the address while |          | request                        | ``reset_core``   |                      |
|     | the core still sees the        |          |                                |                  |                      |
|     | request.                       |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R8  | A strobe in the middle of a    | medium   | Commit register written last,  | bench            | passed on the RTL    |
|     | configuration update loads new |          | strobe loads only a committed  | ``register``     |                      |
|     | counts with old identities.    |          | copy, load reported in status  |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R9  | One dropped RE shifts the rest | medium   | REs placed by comb index,      | bench ``damage`` | passed on the RTL    |
|     | of the symbol onto the wrong   |          | damaged symbols flagged and    |                  |                      |
|     | sequence and address, or a     |          | neither processed nor written  |                  |                      |
|     | stale lane is written over a   |          | back                           |                  |                      |
|     | good RE.                       |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R10 | The 170 by 92 um partition is  | medium   | Outline by the rule SRAM area  | ``make           | Run. Outline 300.672 |
|     | nearly full before scan, tree  |          | plus cell area over 0.54,      | check-targets``  | by 95.04 um from the |
|     | and repair add 8 to 24%.       |          | checked at the trial placement |                  | growth of the first  |
|     |                                |          | and fixed from the routed      |                  | partition routed     |
|     |                                |          | area. The first guess of 190   |                  | with register clock  |
|     |                                |          | by 92 um is now 300.672 by     |                  | gating (1.154). The  |
|     |                                |          | 95.04 um, because the          |                  | partition handed     |
|     |                                |          | partition has about 2.6 times  |                  | over routes at       |
|     |                                |          | the cells first planned.       |                  | 53.17% utilization   |
|     |                                |          |                                |                  | (make check-targets, |
|     |                                |          |                                |                  | build of c555479).   |
|     |                                |          |                                |                  | Calamine-RSIC        |
|     |                                |          |                                |                  | Specification,       |
|     |                                |          |                                |                  | section 12.4.        |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R11 | A 50 ps SRAM clock offset      | medium   | Planned: about 80 ps of offset | hold at FF on    | Run on the build of  |
|     | shrinks to about 18 ps at FF   |          | at SS with a 260 ps register   | the SRAM inputs, | c555479: SRAM clock  |
|     | and leaves no hold margin on   |          | tree, hold cells for the rest  | partition alone  | pins 8.1 ps ahead of |
|     | 552 SRAM inputs.               |          | within the 10% limit. Built:   | with extracted   | the registers at SS  |
|     |                                |          | the fastest branch from the    | parasitics;      | and 1.3 ps behind    |
|     |                                |          | tree's root gives about 8 ps   | hold-buffer      | them at FF, not 80   |
|     |                                |          | at SS, so hold buffers cover   | census (``make   | ps ahead, because    |
|     |                                |          | the SRAM inputs.               | check-targets``) | the root is in the   |
|     |                                |          |                                |                  | middle of the        |
|     |                                |          |                                |                  | partition and the    |
|     |                                |          |                                |                  | SRAMs at its east    |
|     |                                |          |                                |                  | edge; hold met on    |
|     |                                |          |                                |                  | all 552 SRAM inputs  |
|     |                                |          |                                |                  | at FF, worst +8.8 ps |
|     |                                |          |                                |                  | alone and flat       |
|     |                                |          |                                |                  | (estimate, typical   |
|     |                                |          |                                |                  | SRAM view; make      |
|     |                                |          |                                |                  | sram-hold); hold     |
|     |                                |          |                                |                  | buffers 3.23% of the |
|     |                                |          |                                |                  | partition's cell     |
|     |                                |          |                                |                  | area (make           |
|     |                                |          |                                |                  | check-targets). Run  |
|     |                                |          |                                |                  | record: partition    |
|     |                                |          |                                |                  | clock tree.          |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R12 | One source point per bump      | medium   | Bumps modelled as points       | sign-off IR drop | Run. Five points     |
|     | gives more drop than the top's |          | across each pad, limit shared  | at both levels   | along the M9 strap   |
|     | share.                         |          | as 0.5% in the partition and   |                  | under each 16 um     |
|     |                                |          | 2.5% in the top                |                  | pad, bumps 50 um     |
|     |                                |          |                                |                  | apart per rail,      |
|     |                                |          |                                |                  | generated from the   |
|     |                                |          |                                |                  | grid by the          |
|     |                                |          |                                |                  | project's bump       |
|     |                                |          |                                |                  | script (260 VDD and  |
|     |                                |          |                                |                  | 260 VSS points on    |
|     |                                |          |                                |                  | the die handed       |
|     |                                |          |                                |                  | over). Partition:    |
|     |                                |          |                                |                  | 0.41% VDD and 0.35%  |
|     |                                |          |                                |                  | VSS of 0.5%; top:    |
|     |                                |          |                                |                  | 1.22% VDD and 0.99%  |
|     |                                |          |                                |                  | VSS of 2.5%; sum     |
|     |                                |          |                                |                  | 1.63% of 3% (both    |
|     |                                |          |                                |                  | sign-offs, build of  |
|     |                                |          |                                |                  | c555479). Run        |
|     |                                |          |                                |                  | record: top rebuild  |
|     |                                |          |                                |                  | at the 54% outline.  |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+

2. Findings of the second review
================================

A second review of the plan worked further cases through it. They are listed
below in the same form.

+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| ID  | Failing case                   | Severity | Fix                            | Covered by       | Result               |
+=====+================================+==========+================================+==================+======================+
| S1  | Counted from the clock pin,    | high     | Handled by the timing method.  | sign-off timing  | Run. Budgets count   |
|     | the 500 ps output delay leaves |          | Port budgets count from the    | check at both    | from the mean        |
|     | 470 ps after the pin edge,     |          | mean clock arrival at the      | levels           | register arrival     |
|     | while the output registers are |          | registers, so the insertion is |                  | (-reference_pin).    |
|     | clocked at 480 ps, and the     |          | not part of them.              |                  | Partition: port skew |
|     | ingress inputs would need      |          |                                |                  | 22.2 ps at SS and    |
|     | about 480 ps of hold delay.    |          |                                |                  | 35.0 ps at FF of 50, |
|     |                                |          |                                |                  | setup and hold met,  |
|     |                                |          |                                |                  | SIGNOFF PASS. Top:   |
|     |                                |          |                                |                  | port skew 6.3 ps     |
|     |                                |          |                                |                  | (clk_core) and 5.1   |
|     |                                |          |                                |                  | ps (clk_reg) at SS,  |
|     |                                |          |                                |                  | setup +9.2 ps SS,    |
|     |                                |          |                                |                  | hold +11.8 ps FF,    |
|     |                                |          |                                |                  | clocks passed; flat  |
|     |                                |          |                                |                  | timing with the same |
|     |                                |          |                                |                  | budgets +9.2 ps SS   |
|     |                                |          |                                |                  | and +8.8 ps FF       |
|     |                                |          |                                |                  | (build of c555479).  |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| S2  | Nothing sets the slot number   | high     | Fixed. The slot number is      | bench ``short``  | passed on the RTL    |
|     | in c_init, so consecutive      |          | loaded by a commit at the next | (cases           |                      |
|     | slots after one commit reuse   |          | strobe and incremented at      | short_band and   |                      |
|     | the first slot's sequence, and |          | every other strobe, ignored    | next_slot)       |                      |
|     | a plain counter would slip on  |          | ones included, modulo 20.      |                  |                      |
|     | ignored strobes.               |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| S3  | One missing RE keeps its       | high     | Fixed. A symbol closes at or   | bench ``damage`` | passed on the RTL    |
|     | symbol below the count, so     |          | past its last comb subcarrier  |                  |                      |
|     | capture never ends and the     |          | or on another symbol, capture  |                  |                      |
|     | good symbols are abandoned,    |          | ends when all are closed, and  |                  |                      |
|     | and the measure pass may run   |          | the measure pass runs on the   |                  |                      |
|     | on a damaged symbol.           |          | first undamaged symbol.        |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| S4  | A configuration write after a  | medium   | Fixed. Every configuration     | bench            | passed on the RTL    |
|     | commit and before the strobe   |          | write clears the pending flags | ``register``     |                      |
|     | makes the strobe load a        |          | until the next commit.         |                  |                      |
|     | mixture of two configurations. |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| S5  | A core reset while ``reg_req`` | high     | Fixed. The register side       | bench            | passed on the RTL    |
|     | is held after a completed      |          | withdraws its request once     | ``reset_core``   |                      |
|     | access repeats the access      |          | acknowledged and holds         | and              |                      |
|     | after the reset or hangs the   |          | ``reg_ack`` until ``reg_req``  | ``reset_both``   |                      |
|     | next one.                      |          | falls, the core's edge         |                  |                      |
|     |                                |          | detector resets to 0, and the  |                  |                      |
|     |                                |          | minimum core reset covers the  |                  |                      |
|     |                                |          | withdrawal.                    |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| S6  | At 32 steps a cycle a start    | medium   | Fixed. The generator takes 128 | bench ``short``  | passed on the RTL    |
|     | state takes up to 463 cycles,  |          | steps a cycle, so a state is   |                  |                      |
|     | longer than a one-window       |          | ready within 128 cycles at     |                  |                      |
|     | cancel pass, so the handoff    |          | m_start 6,600, inside the      |                  |                      |
|     | misses its 8 cycles.           |          | 185-cycle one-window pass at   |                  |                      |
|     |                                |          | N = 32.                        |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+

3. Findings since the plan
==========================

The findings below were made after the plan, during implementation. They are
listed in the same form, and their fixes are part of the Calamine-RSIC
Specification.

+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| ID  | Failing case                   | Severity | Fix                            | Covered by       | Result               |
+=====+================================+==========+================================+==================+======================+
| F1  | The first synthesis gave       | high     | N set to 32, the nearest end   | Run record:      | Run. 71,538 cells at |
|     | 108,239 partition cells at     |          | of the accepted range. The     | first synthesis  | N = 32 in the quick  |
|     | N = 64 and 87,646 at N = 32,   |          | cause is flop storage of about | and              | count, 83,962 in the |
|     | far above the planned 26,000.  |          | 13,000 bits, with no enable    | TRANSFORM_LENGTH | flow's synthesis     |
|     | At 64 the partition also       |          | flop in ASAP7 (Specification,  |                  |                      |
|     | exceeds the sign-off size bar  |          | section 12.8).                 |                  |                      |
|     | of 1.5 times the locked 52,000 |          |                                |                  |                      |
|     | cells.                         |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| F2  | A front end that streams the   | high     | Fixed. An RE at or past        | bench ``damage`` | passed on the RTL    |
|     | whole carrier while a narrower |          | ``res_count`` is not stored    | (case damage_a   |                      |
|     | band is configured sends comb  |          | and closes its slot without    | has an RE past   |                      |
|     | REs past the band, which       |          | damage, and REs of a closed    | the band that    |                      |
|     | counted as excess and damaged  |          | slot are ignored. A slot is    | must not damage) |                      |
|     | every RS symbol.               |          | damaged at close unless every  |                  |                      |
|     |                                |          | index arrived in order.        |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| F3  | The kit's fakeram_256x128      | medium   | Simulations use a plain-write  | every bench run  | passed on the RTL    |
|     | simulation model ORs the       |          | model of the macro. The        | with a cancel    |                      |
|     | written data into the old      |          | sign-off tool corrects the     | pass             |                      |
|     | word, so the in-place          |          | same model itself.             |                  |                      |
|     | correction cannot be simulated |          |                                |                  |                      |
|     | with it.                       |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| F4  | The partition's placed timing  | high     | Fixed in commit 08065d4.       | Run record:      | Round 2, +4.0 ps     |
|     | at SS was -200 ps (TNS         |          | Capture writes and the         | trial placement  | placed               |
|     | -14.5 ns), from the capture    |          | beam-power inputs are          |                  |                      |
|     | port registers through the     |          | registered, and the re-read no |                  |                      |
|     | SRAM arbitration into the      |          | longer waits on the ownership  |                  |                      |
|     | prefetch counter.              |          | compare.                       |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| F5  | The sign-off mutation flow's   | high     | Fixed in commit 08065d4. The   | ``signoff``      | Bench on the RTL     |
|     | reading of the RTL returned 0  |          | beam identifiers, the rank     | mutants run      | passed before and    |
|     | for beam identifiers 1 to 7.   |          | list and the reorder lane      |                  | after                |
|     | The cause was variable         |          | flags are written through      |                  |                      |
|     | part-select writes inside a    |          | explicit loops.                |                  |                      |
|     | case default.                  |          |                                |                  |                      |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+

4. Findings on the register clock gating
========================================

The register clock gating of release 1.2 (Calamine-RSIC Specification,
section 7.7) changes the clock architecture, so the plan's gating section
was reviewed with the requirements alone, working concrete cases through
it. The findings are listed below in the same form.

+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| ID  | Failing case                   | Severity | Fix                            | Covered by       | Result               |
+=====+================================+==========+================================+==================+======================+
| R13 | A register gate adds 25 to 35  | medium   | Each gate takes the place of a | flat clock       | Closed on the second |
|     | ps to the flops behind it,     |          | tree stage (the leaf           | report and flat  | gated build (flow of |
|     | which moves the flat spread    |          | buffer's), so gated and        | hold at FF of    | ff49991): the        |
|     | from 80.9 ps to 106 to 116 ps  |          | ungated flops keep one         | the port paths   | partition's view     |
|     | and takes 15 to 20 ps from the |          | arrival. The spine tree is     |                  | gives 235.3 to 299.4 |
|     | hold of the spine-to-partition |          | matched again to the           |                  | ps of insertion at   |
|     | port paths at FF.              |          | partition's register arrival,  |                  | SS (first gated      |
|     |                                |          | read from its view.            |                  | build 238.2 to       |
|     |                                |          |                                |                  | 324.7). Flat clock   |
|     |                                |          |                                |                  | report: insertion    |
|     |                                |          |                                |                  | 583.0 ps and skew    |
|     |                                |          |                                |                  | 57.1 ps at SS, 441.3 |
|     |                                |          |                                |                  | and 75.6 ps at FF    |
|     |                                |          |                                |                  | (limits 595 and      |
|     |                                |          |                                |                  | 100). Flat hold at   |
|     |                                |          |                                |                  | FF: func +8.8 ps,    |
|     |                                |          |                                |                  | shift +5.5 ps (Run   |
|     |                                |          |                                |                  | record: register     |
|     |                                |          |                                |                  | clock gating,        |
|     |                                |          |                                |                  | sections 3.3 and 6). |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R14 | Rebalancing the SRAM branch to | medium   | The SRAM branch stays inside   | make             | Closed on the second |
|     | later registers leaves 6.7 to  |          | the -80 to 0 ps window and     | check-targets    | gated build: flat    |
|     | 11.2 ps of SRAM input hold at  |          | moves only where SRAM input    | (offset at SS    | SRAM offset -9.7 ps  |
|     | FF.                            |          | hold at FF or write setup at   | and FF), SRAM    | at SS and -0.0 ps at |
|     |                                |          | SS asks for it.                | input hold at    | FF, make             |
|     |                                |          |                                | FF, partition    | check-targets at SS  |
|     |                                |          |                                | alone and flat   | -14.0 to -6.6 ps     |
|     |                                |          |                                |                  | (mean -9.6 ps),      |
|     |                                |          |                                |                  | inside the -80 to 0  |
|     |                                |          |                                |                  | window               |
|     |                                |          |                                |                  | (check-targets reads |
|     |                                |          |                                |                  | SS only; FF from the |
|     |                                |          |                                |                  | flat clock report).  |
|     |                                |          |                                |                  | SRAM input hold at   |
|     |                                |          |                                |                  | FF inside the flat   |
|     |                                |          |                                |                  | func hold of +8.8 ps |
|     |                                |          |                                |                  | and the partition's  |
|     |                                |          |                                |                  | signoff hold of +6.1 |
|     |                                |          |                                |                  | ps. The offset keeps |
|     |                                |          |                                |                  | little room: the     |
|     |                                |          |                                |                  | branch's tap lies    |
|     |                                |          |                                |                  | early in the pass    |
|     |                                |          |                                |                  | tree and far from    |
|     |                                |          |                                |                  | the SRAMs.           |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R15 | A registered enable loads a    | medium   | Every enable keeps the load    | locked bench on  | RTL: the twelve runs |
|     | tap-bank word one cycle late,  |          | cycle of release 1.1. None is  | the RTL and both | passed at both       |
|     | so every window is thresholded |          | delayed, and a long one would  | netlists; the    | levels with the      |
|     | from wrong taps.               |          | be decoded a cycle early.      | model's cases    | figures of release   |
|     |                                |          |                                |                  | 1.1 (49132de).       |
|     |                                |          |                                |                  | Netlists of the      |
|     |                                |          |                                |                  | second gated build:  |
|     |                                |          |                                |                  | signoff's gate-level |
|     |                                |          |                                |                  | runs passed, 24 of   |
|     |                                |          |                                |                  | 24 at the partition  |
|     |                                |          |                                |                  | and 24 of 24 at the  |
|     |                                |          |                                |                  | top; the reset and   |
|     |                                |          |                                |                  | scan-flush           |
|     |                                |          |                                |                  | simulations of both  |
|     |                                |          |                                |                  | netlists passed      |
|     |                                |          |                                |                  | (make checks).       |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R16 | Word gates inside a unit gated | low      | A word gate hangs on the       | make gate-depth  | Passed on the        |
|     | as a whole put three gates in  |          | unit's clock, never behind the | on the partition | synthesized          |
|     | series.                        |          | unit's gate.                   | netlist          | partition and on the |
|     |                                |          |                                |                  | routed partitions of |
|     |                                |          |                                |                  | dc997a2 and of the   |
|     |                                |          |                                |                  | second gated build:  |
|     |                                |          |                                |                  | 0 of 12,291 flops    |
|     |                                |          |                                |                  | behind more than two |
|     |                                |          |                                |                  | gates, SRAM clock    |
|     |                                |          |                                |                  | pins behind one.     |
|     |                                |          |                                |                  | Seen failing on a    |
|     |                                |          |                                |                  | netlist with a flop  |
|     |                                |          |                                |                  | behind three gates   |
|     |                                |          |                                |                  | and on one with an   |
|     |                                |          |                                |                  | SRAM clock pin on    |
|     |                                |          |                                |                  | the port.            |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+
| R17 | Removing the hold multiplexers | low      | Hold at FF and the hold-buffer | Run record:      | Run. First gated     |
|     | shortens D paths, and pure     |          | share read at the first gated  | register clock   | build: 15,498 hold   |
|     | copies become bare Q-to-D      |          | clock tree, before the outline | gating, hold     | endpoints at the     |
|     | wires.                         |          | is fixed.                      | repair counts at | clock stage against  |
|     |                                |          |                                | the clock stage  | 6,583 in release     |
|     |                                |          |                                |                  | 1.1, 3,963 hold      |
|     |                                |          |                                |                  | buffers, -30.5 ps    |
|     |                                |          |                                |                  | left; routed 5,613   |
|     |                                |          |                                |                  | hold buffers, 3.45%  |
|     |                                |          |                                |                  | of the cell area.    |
|     |                                |          |                                |                  | Second gated build:  |
|     |                                |          |                                |                  | 12,650 endpoints,    |
|     |                                |          |                                |                  | 3,734 buffers, -33.9 |
|     |                                |          |                                |                  | ps left; routed      |
|     |                                |          |                                |                  | 5,159 hold buffers   |
|     |                                |          |                                |                  | of 376.2 um2, 3.2%   |
|     |                                |          |                                |                  | of the cell area     |
|     |                                |          |                                |                  | (limit 10%), hold    |
|     |                                |          |                                |                  | +6.1 ps.             |
+-----+--------------------------------+----------+--------------------------------+------------------+----------------------+

5. Bench runs
=============

The bench runs that cover the findings are listed below with their state.
All twelve passed on the RTL in ``signoff run --only bench`` on commit
81aeb07.

+------------------+------------------------------------------------------------------+----------------------+
| Run              | Content                                                          | Result               |
+==================+==================================================================+======================+
| ``workload``     | One full slot, 8 beams, 4 symbols, 819 REs, figures              | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``backpressure`` | Random ``wb_ready`` on one antenna                               | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``register``     | Register port with ``clk_reg`` asynchronous, strobe during an    | passed on the RTL    |
|                  | update                                                           |                      |
+------------------+------------------------------------------------------------------+----------------------+
| ``reset_core``   | Core reset alone in mid-traffic and at minimum length            | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``reset_reg``    | Register reset alone in mid-traffic and at minimum length        | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``reset_both``   | Both resets at minimum length, in each cycle of a transfer       | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``beam_order``   | Beams of known power at delays of 0, 1, 1.5 and 2 us             | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``damage``       | Gap, duplicate, reversal and short symbols, and an RE past the   | passed on the RTL    |
|                  | band that must not damage its symbol                             |                      |
+------------------+------------------------------------------------------------------+----------------------+
| ``short``        | Minimum ``res_count``, largest ``m_start``, next slot            | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``empty``        | No beam, no symbol and a short symbol, each before a good slot   | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``windows``      | Taps that change in every position, whole-word count             | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+
| ``strobe``       | Strobes during capture and processing                            | passed on the RTL    |
+------------------+------------------------------------------------------------------+----------------------+

The sign-off runs named above (timing, hold at FF and IR drop at both levels)
are recorded in the run records of the partition and top routing, and the
bench runs also pass on the synthesized netlists of both levels (signoff's
gatesim).
