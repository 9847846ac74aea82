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

![Routed top: four partitions, the spine column in the middle and the channels](runs/pictures/top_routed.png)

The picture is the routed top after its ECO (692.9 by 201.2 um), drawn from
its final DEF by `scripts/layout_picture.py` (Run record: top rebuild at the
54% outline, section 5).

## Release 1.0 and sign-off

**The block is not signed off.** The antenna partition is: its whole
`signoff run` reads SIGNOFF PASS (28 passed in the release run, whose
clone holds no copy of the locked limits, so that its lock check is not
applicable; `signoff run --only lock` in the working checkout passes at both
levels). The top's whole run reads
SIGNOFF OPEN: 28 passed, and the one open item is its mutant draw, 25 of 30
caught with 26 needed, listed in `tb/pending` with three attempts (section
"Open" below). The figures here are those of the release run: one `make
signoff` from a clean checkout of commit bda88c7, which took 4 h 17 min
(Run record: release run). Its databases are byte for byte those of the
earlier stage-by-stage build of 88cb489. The release note (Calamine-RSIC
Release Note 1.0) gives the verdicts of `signoff run --release` for each
level.

## Targets and results

Figures name their run; runs are listed in `runs/index.rst`. "Release run"
is `make signoff` from a clean checkout of bda88c7 (rows 31 and 32 of the
run table): both levels' whole sign-off runs and `make checks` from that
one run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Slot window, workload | 71,000 cycles | 59,369 | top sign-off, release run |
| Longest pass / handoff | 2,000 / 8 cycles | 1,791 / 6 | same |
| Line and branch coverage | 90% | 99.7% / 98.6% (top), 99.5% / 98.0% (partition) | top and partition sign-off, release run |
| Mutants, all / control, partition | 85% / 70% | 93.3% / 90% | partition sign-off, release run |
| Mutants, all / control, top | 85% / 70% | **83.3%** (25 of 30, listed) / 80% | top sign-off, release run |
| Partition cells, synthesized | 162,000 (sign-off bar) | 80,905 | partition sign-off, release run |
| Top cells, synthesized | 60,000 (sign-off bar) | 28,061 | top sign-off, release run |
| Partition setup / hold, extracted | 0 | +7.9 ps SS / +8.6 ps | partition sign-off, release run |
| Top setup / hold, extracted | 0 | +6.8 ps SS / +10.5 ps FF | top sign-off, release run |
| Flat setup / hold, `func` | 0 | +6.8 ps SS / +9.9 ps FF | `make checks` (flat timing), release run |
| Flat insertion / skew | 595 ps / 100 ps | 549.7 / 81.6 ps SS, 366.4 / 47.4 ps FF | `make checks` (flat clock report), same |
| Partition slew, port skew, clock-pin slew at TT | 320 ps, 50 ps, 60 ps | worst 290.2 ps, 42.5 ps, 28.3 ps | partition sign-off, release run |
| Top port skew, clock-pin slew at TT | 50 ps (`clk_core`), 60 ps | 8.2 ps, 47.8 ps | top sign-off, release run |
| IR drop, partition / top | 0.5% / 2.5% | 0.40% / 1.28% (worst rail) | both sign-offs, release run |
| DRC, LVS, routing | clean | 0, pass, 0 violations at both levels | both sign-offs, release run |
| Power, workload, TT | (estimate 100 to 130 mW a partition) | 65.4 mW a partition, 276.0 mW the block | both sign-offs, release run |
| Partition outline / die | 30,700 / 140,500 um² | 30,382 / 139,382 um² | both sign-offs, release run |
| Partition utilization, channels | 54% +- 1, 10 um | 53.94%, 8.64 um | `make check-targets`, release run |
| SLVT share, hold-buffer area | 32%, 10% | 17.9%, 1.85% (whole block; top 19.5%, 2.62%; partition 17.7%, 1.77%) | `make check-targets`, release run |

## Status

Closed:

- The antenna partition at 319.68 by 95.04 um: routed clean, its ECO closed
  by threshold-flavour swaps with every wire kept, SIGNOFF PASS (Run record:
  partition rebuild at the 54% outline).
- The top on that partition: the clk_reg tree's leaf buffers stand at their
  registers, no scan chain ends on a synchronizer's first stage, and the ECO
  keeps the router's patch wires (Run record: top rebuild at the 54%
  outline, sections 6 to 9). Every check of its whole sign-off passes but
  mutants.
- `make checks` on the final pair: reset simulation of RTL and netlists,
  scan flush of all 37 chains, flat timing in both modes at SS and FF, the
  flat clock report, the utilization, SLVT, hold-buffer and channel
  targets, and the feed points: all passed in the release run (51 minutes,
  beside the top's sign-off).
- `make handoff` writes both levels' views and the flat clock report into
  `build/handoff` with a manifest (28 files; passed in the release run, 6.5
  minutes); `make port-budgets` writes the port-budget and beam-handoff
  tables of the integration notes from the final pair.
- The release run: `make signoff` from a clean checkout of bda88c7 took
  4 h 17 min 14 s on this machine (Run record: release run). Since 8d9cd1a
  `make signoff` fails unless both levels read SIGNOFF PASS (`signoff`
  itself exits 0 on OPEN); at the release commit it read only exit
  statuses, and so ended with status 0 with the top OPEN.
- CI runs the function checks of both levels beside the flow through
  placement; the CI of commit d764680 passed in 1,369 s (23 minutes), over the
  20-minute aim and within the 180-minute bound.

Open:

- Mutants at the top: 25 of 30 (listed in `tb/pending`, with the three
  attempts). The five survivors change no output at the ports in any bench
  run or in 40 random sequences. The partition clock-gating and engine-valid
  rules (Calamine-RSIC Specification, sections 7.2 and 3.3) have no check in
  signoff's bench, because its design check refuses probes inside the
  design; `make rules-check` checks both on the RTL alone under the bench's
  twelve runs, and fails on RTL with either change, but signoff's mutant
  check does not run it. The top, and so the block, cannot read SIGNOFF PASS
  until a better test in signoff's bench catches one more.

## Using the repository

The project needs the installed tools: OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`): lock, design, bench, coverage and mutant checks of both levels, side by side with the partition flow through placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; early sign-off of both levels; the floorplan and scan check; `make rules-check` |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place-rsic_antenna`, `make place-calamine_rsic` | The flow through placement of one level |
| `make pictures` | Floorplan pictures from the placed databases |
| `make eco-rsic_antenna`, `make gds-rsic_antenna`, `make abstract-rsic_antenna`, `make gds-calamine_rsic`, `make views-calamine_rsic` | The partition's ECO, the flow to GDS, and the hand-off views of each level (LEF and a Liberty view for each corner, each written in a session of its own) |
| `make checks` | The project's own checks of the routed design, and `make rules-check` (the partition clock-gating and engine-valid rules on the RTL, with the top's bench) |
| `make signoff` | Both levels to GDS, both whole `signoff run`s and the own checks (simulations beside flat analyses), then `make handoff`; times in `build/signoff/times.txt`; fails unless every part passed and both levels read SIGNOFF PASS |
| `make handoff` | The views of both levels and the flat clock report in `build/handoff`, with a manifest |
| `make port-budgets` | The port-budget tables of the integration notes, timed flat on the routed pair |

Documents are in `doc/`: the specification, the interface, the register map,
the design review, the integration notes and the release note. Run records
are in `runs/`, with the run table in `runs/index.rst` and the recorded
sign-off figures in `runs/signoff.csv`.
