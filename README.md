# Calamine-RSIC

Calamine-RSIC cancels neighbor-cell CSI-RS and TRS interference on one 100 MHz
component carrier of a 5G handset modem. For each of four receive antennas it
captures the comb REs of up to four reference-signal symbols of a slot, ranks up
to eight neighbor beams by power, and for each beam subtracts a delay-domain
filtered reconstruction of the beam from the stored REs, which then leave as
addressed write-backs to the modem's symbol buffer. It is built in ASAP7 at
1.0 GHz as a top level, `calamine_rsic`, holding the spine logic and four
copies of the hardened antenna partition `rsic_antenna`, each with four
256x128 SRAMs. The transform length is 32.

![Routed top with the placed contents of its four partitions: units by colour, SRAMs by index, the left pair mirrored (FN)](runs/pictures/top_contents.png)

The picture is the routed top (692.9 by 201.2 um) with each partition's
placed cells, SRAMs and clock tree drawn in its placement and orientation,
from both levels' final DEFs by `make top-picture` (`scripts/top_picture.py`).
The left pair is mirrored (FN), so every copy has its SRAMs at the die's
outer edge and its ports on the spine side.

## Sign-off

**The block is not signed off.** The antenna partition is: its whole
`signoff run` reads SIGNOFF PASS (29 passed, the lock check among them).
The top's whole run reads SIGNOFF OPEN: 29 passed, and the one open item is
its mutant draw, 25 of 30 caught with 26 needed. Its row in `tb/pending`
starts with `tool:`: signoff's proofs run under 20 s of CPU at `patience`
1, 4 and 16 alike, and they read the kit's clock-gate cell as a black box
whose enable they observe, so the clock-gate enable survivor can never be
replaced as signoff's help says (Run record: the top's mutant survivors and
signoff's proofs; run again unchanged at signoff 1.6d, same survivors).
`make rules-check` stands in for the two specified rules that the survivors
break.

The last release is 1.1 (commit fa45534, Calamine-RSIC Release Note 1.1),
made by one `make signoff` from a clean checkout (4 h 47 min 55 s). Since
then the Liberty views of both levels carry setup and hold as tables over
the input's transition (fa77a18), the view correlation passes, and the top
was laid out again on the new partition views. The figures below are those
of `make signoff` on the working checkout at fa77a18 (the "working run",
rows 40 to 42 of the run table: the partition's abstract, its whole
sign-off beside the top's flow from placement, the top's whole sign-off
beside the own checks, the hand-off), unless a row names the release run.
The partition's layout is byte for byte release 1.1's. A clean-checkout
`make signoff` of this state has not been run.

## Targets and results

Figures name their run; runs are listed in `runs/index.rst`. "Working run"
is `make signoff` on the working checkout at fa77a18 (rows 40 to 42);
"release run" is release 1.1's, from a clean checkout of fa45534 (rows 36
and 37), whose partition figures the working run repeated.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Slot window, workload | 71,000 cycles | 59,369 | top sign-off, working run |
| Longest pass / handoff | 2,000 / 8 cycles | 1,791 / 6 | same |
| Line and branch coverage | 90% | 99.7% / 98.6% (top), 99.5% / 98.0% (partition) | top and partition sign-off, working run |
| Mutants, all / control, partition | 85% / 70% | 93.3% / 90% | partition sign-off, working run |
| Mutants, all / control, top | 85% / 70% | **83.3%** (25 of 30, listed) / 80% | top sign-off, working run |
| Partition cells, synthesized | 162,000 (sign-off bar) | 80,905 | partition sign-off, working run |
| Top cells, synthesized | 60,000 (sign-off bar) | 28,061 | top sign-off, working run |
| Partition setup / hold, extracted | 0 | +7.9 ps SS / +8.6 ps | partition sign-off, working run |
| Top setup / hold, extracted | 0 | +11.8 ps SS / +10.8 ps FF | top sign-off, working run |
| Flat setup / hold, `func` | 0 | +7.9 ps SS / +10.0 ps FF | `make checks` (flat timing), working run |
| Flat setup / hold, `shift` | 0 | +177.4 ps SS / **+3.2 ps** FF (listed under Open) | same |
| Flat insertion / skew | 595 ps / 100 ps | 548.9 / 80.9 ps SS, 365.9 / 46.8 ps FF | `make checks` (flat clock report), same |
| Partition slew, port skew, clock-pin slew at TT | 320 ps, 50 ps, 60 ps | worst 290.2 ps, 42.5 ps, 28.3 ps | partition sign-off, working run |
| Top port skew, clock-pin slew at TT | 50 ps (`clk_core`), 60 ps | 7.8 ps (`clk_core`, SS; `clk_reg` 14.6 ps against its 250 ps), 47.9 ps | top sign-off, working run |
| IR drop, partition / top | 0.5% / 2.5% | 0.40% / 1.28% (worst rail) | both sign-offs, working run |
| DRC, LVS, routing | clean | 0, pass, 0 violations at both levels | both sign-offs, working run |
| Power, workload, TT | (estimate 100 to 130 mW a partition) | 65.4 mW a partition, 276.0 mW the block | both sign-offs, working run |
| Partition outline / die | 30,700 / 140,500 um² | 30,382 / 139,382 um² | both sign-offs, working run |
| Partition utilization, channels | 54% +- 1, 10 um | 53.94%, 8.64 um | `make check-targets`, working run |
| SRAM clock offset from the partition registers, SS | -80 to 0 ps | -29.7 to -21.9 ps (mean -25.1) | `make check-targets`, working run |
| Liberty views against the routed netlists | 20 ps | all 56 items within; largest 18.9 ps (top's latest insertion at SS); hold up to 11.2 ps optimistic | `make view-correlation`, working run |
| SLVT share, hold-buffer area | 32%, 10% | 17.9%, 1.85% (whole block; top 19.5%, 2.61%; partition 17.7%, 1.77%) | `make check-targets`, working run |

## Status

Closed:

- The antenna partition at 319.68 by 95.04 um: routed clean, its ECO closed
  by threshold-flavour swaps with every wire kept, SIGNOFF PASS (Run record:
  partition rebuild at the 54% outline).
- The top on that partition: every check of its whole sign-off passes but
  mutants (Run record: top rebuild at the 54% outline; laid out again in
  the working run, its ECO again closed by swaps).
- Liberty views: each level has a late and an early view at SS, TT and FF,
  each corner written in a session of its own from an SDC without a driving
  cell. The top's views give the block's clock insertion, the partitions'
  inside insertion included (`clk_core` 403.8 / 489.5 ps at SS). Setup and
  hold of every input are tables over the input's transition, 5 to 400 ps
  (fa77a18), so the partition views follow the slew that the top's wires
  give their pins. `make view-correlation` passes on all 56 items in the
  working run, within 18.9 ps; it failed on 9 in the release run (Run
  record: Liberty view correlation, sections 8 and 9; integration notes,
  section 13).
- The own checks' known weaknesses of release 1.0: the RTL reset simulation
  now also starts with each reset synchronizer at 1 and catches a lost reset
  on `reg_ack`; every own simulation has a scratch folder of its own, under
  the build folder, and they run two at a time; `make check-targets` fails
  on an SRAM clock pin outside -80 to 0 ps at SS; one corrected SRAM model
  serves every own simulation.
- `make checks` on the final pair in the working run: reset simulation of
  RTL and netlists, scan flush of all 37 chains, the rules check, flat
  timing in both modes at SS and FF, the flat clock report, the view
  correlation, the utilization, SLVT, hold-buffer, channel and SRAM-offset
  targets, and the feed points passed.
- `make handoff` writes both levels' views and the flat clock report into
  `build/handoff` with a manifest; `make port-budgets` writes the
  port-budget and beam-handoff tables of the integration notes.
- The release run of 1.1: `make signoff` from a clean checkout of fa45534,
  4 h 47 min 55 s (Run record: release run of 1.1). `make signoff` fails unless
  both levels read SIGNOFF PASS, so it fails there and in the working run,
  as it must.
- The partition's area and power by unit and cell class, the baseline of
  the next release's recovery (Run record: partition area and power
  baseline).
- CI runs the function checks of both levels, the RTL rules check, the
  partition's flow through placement and the top's synthesis side by side,
  with the top's early sign-off beside the partition's placement (from
  fa45534). The CI of commit e8cb6a1, the last measured, passed in 1,157 s
  (19.3 minutes), within the 20-minute aim; that of bcf4611, before the
  change, took 1,185 s.

Open:

- Mutants at the top: 25 of 30 (the row in `tb/pending` starts with
  `tool:`). signoff's proofs run under 20 s of CPU at `patience` 1, 4 and
  16 alike, while the top's miter needs about 250 s to reduce; given the
  time, the clock-gate enable survivor is found different at once on the
  kit clock-gate cell's `ENA` pin, which the proof model keeps as a black
  box, although signoff's help says it replaces such an enable; the other
  four stay undecided after 45 minutes and no bounded check finds a trace.
  The check run again unchanged at signoff 1.6d kept the same survivors.
  `make rules-check` stands in for the two specified rules (Calamine-RSIC
  Specification, sections 7.2 and 3.3) that survivors break: it checks both
  on the RTL under the bench's twelve runs and fails on RTL with either
  change. The top, and so the block, cannot read SIGNOFF PASS while the row
  stands.
- The views' hold errs on the optimistic side by up to 11.2 ps at SS (the
  partition's `rst` under the `BUFx4` drive, the top's `scan_in[7]`), and
  the top's flow repairs hold through the partition views to a 10 ps
  margin: the flat `shift` hold at FF fell from +9.4 ps (release run) to
  +3.2 ps in the working run, on `scan_in[23]` into `u_antenna2`. It
  passes, and sign-off's own `shift` hold reads +10.8 ps. The views take
  every arc with an ideal edge at the clock pin; in a probe of the
  partition a 40 ps edge at `clk` took 11.8 ps from hold at its inputs, the
  size of the difference. A second table axis over the clock pin's
  transition would follow it; it is not built (Run record: Liberty view
  correlation, section 9).
- A clean-checkout `make signoff` of fa77a18 or later, and so a release
  with the new views, has not been run.
- `signoff run --release` of release 1.1: the partition's, on a build
  whose files are byte for byte the release run's, reads SIGNOFF PASS (29
  passed); the top's, on the release run's own build, SIGNOFF FAIL, 29
  passed, failed only mutants (run table, rows 38 and 44). The top's on the
  working run's build reads the same (row 43). A `--release` run fails on any open item, so the top's
  cannot pass while the mutant row stands.

## Using the repository

The project needs the installed tools: OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`): lock, design, bench, coverage and mutant checks of both levels, side by side with the partition flow through placement and the top's synthesis, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; early sign-off of both levels; the floorplan and scan check; `make rules-check` |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place-rsic_antenna`, `make place-calamine_rsic` | The flow through placement of one level |
| `make pictures` | Floorplan pictures from the placed databases |
| `make eco-rsic_antenna`, `make gds-rsic_antenna`, `make abstract-rsic_antenna`, `make gds-calamine_rsic`, `make views-calamine_rsic` | The partition's ECO, the flow to GDS, and the hand-off views of each level (LEF and a Liberty view for each corner, each written in a session of its own) |
| `make checks` | The project's own checks of the routed design, and `make rules-check` (the partition clock-gating and engine-valid rules on the RTL, with the top's bench) |
| `make view-correlation` | Times every Liberty view of both levels, late and early, at SS, TT and FF, in a one-instance wrapper against its routed netlist (part of `make checks`) |
| `make top-picture` | The README's picture, from both levels' final DEFs |
| `make area-power` | The partition's area and workload power at TT by unit and cell class, with stored bits and write rates |
| `make signoff` | Both levels to GDS, both whole `signoff run`s and the own checks (simulations beside flat analyses), then `make handoff`; times in `build/signoff/times.txt`; fails unless every part passed and both levels read SIGNOFF PASS |
| `make handoff` | The views of both levels and the flat clock report in `build/handoff`, with a manifest |
| `make port-budgets` | The port-budget tables of the integration notes, timed flat on the routed pair |

Documents are in `doc/`: the specification, the interface, the register map,
the design review, the integration notes and the release note. Run records
are in `runs/`, with the run table in `runs/index.rst` and the recorded
sign-off figures in `runs/signoff.csv`.
