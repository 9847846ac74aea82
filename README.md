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

The picture is the routed top of release 1.2 (654.9 by 201.2 um; release
1.1's was 692.9 by 201.2 um) with each partition's placed cells, SRAMs and
clock tree drawn in its placement and orientation, from both levels' final
DEFs by `make top-picture` (`scripts/top_picture.py`). Drawn from the
release run of a8f2565, it is byte for byte the picture of the second gated
build, whose DEFs are the same.
The left pair is mirrored (FN), so every copy has its SRAMs at the die's
outer edge and its ports on the spine side.

## Sign-off

**The block is not signed off.** The released design is release 1.1
(commit fa45534, Calamine-RSIC Release Note 1.1), made by one `make signoff`
from a clean checkout (4 h 47 min 55 s). Its partition reads SIGNOFF PASS;
its top reads SIGNOFF OPEN, open only on the mutant draw, 25 of 30 caught
with 26 needed. That row in `tb/pending` starts with `tool:`: signoff's
proofs run under 20 s of CPU at `patience` 1, 4 and 16 alike and cannot
decide the top's survivors (Run record: the top's mutant survivors and
signoff's proofs). `make rules-check` stands in for the specified rules
that the survivors break.

Release 1.2 is being built on `main`. It gates the partition's registers
(Calamine-RSIC Specification, section 7.7): 175 register gates behind the
slot and pass gates, 11,538 of the 12,291 flops behind them, 12,162 hold
multiplexers down to 259. The partition is narrower (300.672 um against
319.680 um), the clock tree puts a copy of each register gate where a leaf
buffer stood, and the views of both levels carry setup and hold over the
clock pin's transition as well as the input's.

Its release run, `make signoff` from a clean clone of the release commit
a8f2565 with an empty `build/`, has not ended: it built both levels and
the partition's whole `signoff run` read SIGNOFF PASS (29 passed, run
table row 62) in 4 h 45 min, on a day when this machine's detailed
routes took 1.6 and 1.7 times as long as before for the same work; it was
stopped at the end of a session, in its top's sign-off and own checks,
before the hand-off (Run record: release run of 1.2). Every product of that run that the top and a chip
read is byte for byte the second gated build's (flow files of ff49991,
the same as the release commit's): both levels' final DEF and netlist,
all twelve Liberty views and both LEFs, the top's final database; the
GDS compare equal in KLayout and the SPEF differ only in their date line.
On the second gated build the partition reads SIGNOFF PASS (28 passed,
figures recorded in `runs/signoff.csv`), the top SIGNOFF OPEN, open only
on the mutant draw (25 of 30, the `tool:` row), with its goals met; and
`signoff run --release` reads SIGNOFF PASS at the partition (29 passed)
and SIGNOFF FAIL at the top, failed only on the mutant row (run table
rows 60 and 61).

## Release 1.2 goals

Figures of the second gated build (flow files of ff49991): the partition's
and the top's whole `signoff run` (run table, rows 53 and 56; Run
record: register clock gating, section 6). The partition's setup and hold
there read +9.9 and +6.1 ps, its IR drop 0.407% (VDD) and 0.347% (VSS),
and DRC, LVS, equivalence, the gate-level bench runs and its mutant draw
(93.3% / 90%) passed. The partition's whole sign-off in the release run
of a8f2565 gave the same figures to the last digit (row 62).

| Goal | Release 1.1 | Goal | Release 1.2, second gated build |
|---|---|---|---|
| Partition `power_mw`, workload at TT | 65.35 mW | at most 55.0 | 46.845 mW (`make area-power`: 46.84 mW; flops 7.74, gates 2.69, tree 5.05) |
| Partition `cell_area_um2` | 12,811.8 um² | at most 12,100 | 11,688 um² |
| Partition `die_area_um2` | 30,382 um² | at most 29,100 | 28,576 um² (300.672 by 95.040 um) |
| Top `power_mw` | 276.0 mW | at most 235.0 | 202.0 mW |
| Top `die_area_um2` | 139,382 um² | at most 134,500 | 131,736 um² (654.912 by 201.150 um) |

## Targets and results of release 1.1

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

Figures below name their run; "second gated build" is the layout of both
levels made with the flow files of ff49991 (run table, rows 50 to 56).

Closed:

- Release 1.1 and its records: the partition at 319.68 by 95.04 um, SIGNOFF
  PASS; the top on it, every check passing but mutants; `make checks`,
  `make handoff` and `make port-budgets` on that pair; the release run of
  1.1 from a clean checkout (Run record: release run of 1.1). `make
  signoff` fails unless both levels read SIGNOFF PASS, so it fails there,
  as it must.
- Register clock gating in the RTL (49132de): 175 register gates, each on
  the slot or pass clock of its unit, with the reset and scan rules of the
  specification, section 7.7. The bench's twelve runs pass at both levels
  with release 1.1's figures, the partition's mutant draw reads 93.3% / 90%
  (four survivors listed in the run record), and `make rules-check` also
  checks that the 18 gates in front of reset registers are open in every
  `rst` cycle (seen failing with `rst` taken out of one enable).
- `make gate-depth` (`scripts/gate_depth`, in `make checks`): at most two
  gates above any flop and one above each SRAM clock pin, read from the
  partition's netlist; it passes on the routed second gated build and was
  seen failing on two bad netlists.
- `make area-power-floorplan` and `make area-power-clock`: the partition's
  area, gates and hold multiplexers by unit after synthesis, and its power
  with placement parasitics at the clock stage; `COMPARE=release-1.1`
  prints the change against the baseline record.
- `make area-power COMPARE=release-1.1` on the second gated partition:
  46.84 mW against 65.38 mW (flops 16.51 to 7.74, tree 16.44 to 5.05 mW,
  gates 2.69 mW), hold multiplexers 12,162 to 259, 11,538 flops behind
  the register gates, and the share of cycles that each of the 177 gates is
  open on the workload (pin gates 98.3%, the transform's 88.6%,
  flop-weighted mean 32.9%; Run record: register clock gating, section
  6.2 and appendix).
- The gated partition's clock tree: the tree is built on the ungated flops
  and its leaf buffers then give way to copies of the register gates,
  grouped by gate over the whole tree, so a gate stands where a leaf buffer
  stood; the slot and pass gates at the pin are `ICGx2_ASAP7_75t_SL`. The
  partition's insertion came back from 238.2 to 324.7 ps (first gated
  build) to 235.3 to 299.4 ps in its view (Run record: register clock
  gating, sections 3.3 and 6).
- The second gated partition (300.672 by 95.040 um): whole `signoff run`
  SIGNOFF PASS, 28 passed, recorded with `--record`; its three goals met
  (table above); IR drop 0.407% / 0.347% of 0.5%.
- The top on the second gated partition (654.912 by 201.150 um): whole
  `signoff run` SIGNOFF OPEN, 28 passed, open only on the mutant draw;
  power 202.0 mW and die 131,736 um² against the goals of 235.0 mW and
  134,500 um²; setup +29.3 ps, hold +11.1 ps, IR drop 1.27% of 2.5%.
- Flat clock on the second gated build (`make checks`, clock report):
  insertion 583.0 ps and skew 57.1 ps at SS, 441.3 and 75.6 ps at FF
  (limits 595 and 100 ps); design review R13.
- Flat timing on the second gated build: `func` setup +9.9 ps (SS), hold
  +6.3 ps (SS) and +8.8 ps (FF); `shift` setup +78.3 ps, hold +6.3 ps (SS)
  and +5.5 ps (FF), against +3.2 ps in release 1.1.
- `make check-targets` on the second gated build: partition utilization
  53.15% (target 54 +- 1), channels 8.64 um, SLVT share 18.3% and
  hold-buffer area 3.16% of the whole block; `make gate-depth`, `make
  rules-check`, the reset x-checks and scan flushes of both netlists and
  `make bumps-check` passed.
- The hand-off views of both levels carry setup and hold over the clock
  pin's transition as well as the input's (integration notes, section
  13.3). On the second gated build the top's views pass `make
  view-correlation` at every corner (hold +0.9 to +9.8 ps above the
  netlist), and so do the partition's at FF (see Open for SS and TT).
- `make handoff` on the second gated build passed (10 items: 26 views,
  constraints of both levels and modes, the flat clock report, manifest of
  34 files).
- Design review rows R13 to R17 of the gating, each with its test or run
  (design review, section 4).
- CI: `.ci/run` on a clean clone of 2143005 with an empty HOME passed in
  815 s (13.6 minutes), within the 20-minute aim, on an otherwise idle
  machine; the landing of d354f40 took 789 s, that of 6140a49 948 s and
  that of a8f2565 1,121 s (18.7 minutes).

Open:

- The partition's flat SRAM clock offset is -9.7 ps at SS and -0.0 ps at
  FF (window -80 to 0 ps): the SRAM branch's tap lies early in the pass
  tree and far from the SRAMs, and the branch reached its target only
  within 14 ps at the clock stage (Run record: register clock gating,
  section 3.3). `make check-targets` reads the partition's offset at SS as
  -14.0 to -6.6 ps (mean -9.6 ps), inside the window.
- `make view-correlation` fails 4 of 56 items on the second gated build:
  the partition's views at SS and TT read setup up to 30.6 ps below the
  routed netlist's (optimistic, tolerance 20 ps) and hold up to 29.2 ps
  above it (pessimistic, over the +20 ps bound). The gated partition's
  clock pin drives 138 um of wire, which the view lumps into 35.6 fF, and
  the SDC's `BUFx4` drives that lumped pin 18 ps later than the routed
  wire at SS. Driven by the top's `BUFx16f_ASAP7_75t_SL`, the same views
  passed all 29 partition items, but with that drive in the partition's
  SDC signoff's `sdc` check failed (its configuration drives every input,
  the clock too, with the `BUFx4`), so the SDC was put back (081aaf9; Run
  record: Liberty view correlation, section 11). The top's views pass at
  every corner, and the flat timing of the true netlists passes. `make
  checks` therefore fails on this check alone.
- Release 1.2 from a clean checkout has not ended (Run record: release
  run of 1.2). Its third start, a clean clone of a8f2565 with an empty
  `build/`, built both levels (4 h 45 min, the partition's whole sign-off
  SIGNOFF PASS beside the top's flow) and was stopped at the end of a
  session in the top's sign-off and own checks; its hand-off, the
  release note of 1.2 and `signoff run --release` on its own build are
  not made. Its products are byte for byte the second gated build's
  (DEFs, netlists, views, LEFs; GDS equal in KLayout; SPEF apart from the
  date), so the `--release` verdicts on that build, partition SIGNOFF
  PASS (29 passed) and top SIGNOFF FAIL only on the mutant row (run table
  rows 60 and 61), were made on the same layout. Global routing is not
  byte-reproducible here: its databases differ at every start, and in
  one of three starts (the second) the top's route guides differed too.
- Mutants at the top: 25 of 30 on the gated RTL as before, tried again on
  the RTL of a401344 and of f37621b with the same five survivors (the row
  in `tb/pending` starts with `tool:`).
- The locked bench misses some wrong register-gate enables (a gate held
  open on registers that nothing reads while it is closed, a lost valid
  term of a whole-unit enable); they are listed in the run record.
- The partition's ECO left hold at +4.9 ps on two endpoints below its 10 ps
  margin (no flavour swap left); signoff read +6.1 ps alone and flat timing
  +6.3 ps at SS and +8.8 ps at FF.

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
| `make checks` | The project's own checks of the routed design, and `make rules-check` (the partition clock-gating, register-gate reset and engine-valid rules on the RTL, with the top's bench) |
| `make view-correlation` | Times every Liberty view of both levels, late and early, at SS, TT and FF, in a one-instance wrapper against its routed netlist (part of `make checks`) |
| `make top-picture` | The README's picture, from both levels' final DEFs |
| `make area-power` | The partition's area and workload power at TT by unit and cell class, with stored bits and write rates; `make area-power-clock` the same on the clock-stage database with placement parasitics, `make area-power-floorplan` the area, gates and hold multiplexers after synthesis; `COMPARE=release-1.1` adds the change against the baseline record |
| `make sram-hold` | Hold at every SRAM input at FF in both modes, the partition alone and flat, against the derated 63 ps requirement; fails on a negative slack or an underived requirement (part of `make checks`) |
| `make gate-depth` | The clock gates above every flop and SRAM clock pin of the routed partition (part of `make checks`) |
| `make signoff` | Both levels to GDS, both whole `signoff run`s and the own checks (simulations beside flat analyses), then `make handoff`; times in `build/signoff/times.txt`; fails unless every part passed and both levels read SIGNOFF PASS |
| `make handoff` | The views of both levels and the flat clock report in `build/handoff`, with a manifest |
| `make port-budgets` | The port-budget tables of the integration notes, timed flat on the routed pair |

Documents are in `doc/`: the specification, the interface, the register map,
the design review, the integration notes and the release note. Run records
are in `runs/`, with the run table in `runs/index.rst` and the recorded
sign-off figures in `runs/signoff.csv`.
