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
54% outline).

## Targets and results

Both levels were rebuilt at the outline that 54% partition utilization gives
(partition 319.68 by 95.04 um, die 692.9 by 201.2 um). The antenna partition
is signed off: its whole `signoff run` on the rebuilt partition reads
SIGNOFF PASS (28 passed). The top's whole run on the rebuilt top is in
progress at this commit; its mutant check is known to stay open (25 of 30,
listed in `tb/pending`), so the top and the block are not signed off. Figures
name their run; runs are listed in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Slot window, workload | 71,000 cycles | 59,369 | partition sign-off of the rebuild, 16065c4 |
| Longest pass / handoff | 2,000 / 8 cycles | 1,791 / 6 | same |
| Line and branch coverage | 90% | 99.5% / 98.0% | same |
| Mutants, all / control, partition | 85% / 70% | 93.3% / 90% | same |
| Mutants, all, top | 85% | 83.3% (25 of 30, listed) | `signoff run --only mutants`, 691beef |
| Partition cells, synthesized | 162,000 (sign-off bar) | 80,905 | partition sign-off of the rebuild |
| Partition setup / hold, extracted | 0 | +7.9 ps SS / +8.6 ps | same |
| Partition slew, port skew, clock-pin slew at TT | 320 ps, 50 ps, 60 ps | worst 290.2 ps, 42.5 ps, 28.3 ps | same |
| Partition IR drop | 0.5% | 0.35% VDD / 0.40% VSS | same |
| Partition DRC, LVS, routing | clean | 0 (258 rules), pass, 0 violations | same |
| Partition power, workload | (estimate 100 to 130 mW block) | 65.4 mW at TT | same |
| Partition outline | 30,700 um² | 30,382 um² | same |
| Partition utilization | 54% +- 1 | 53.94% | `make check-targets`, 16065c4 |
| Top setup / hold, flow's extraction | 0 | +41.9 ps SS / +10.5 ps FF | top ECO of the rebuild, 16065c4 |
| Top die | 140,500 um² | 139,383 um² | top floorplan of the rebuild |
| SLVT share, hold-buffer area | 32%, 10% | 17.7%, 1.77% (partition) | `make check-targets`, 16065c4 |
| Channels between partitions | 10 um | 8.64 um | same |

## Status

Closed:

- The antenna partition, rebuilt at 319.68 by 95.04 um: routed clean, its
  ECO closed by threshold-flavour swaps with every wire kept (Run record:
  partition rebuild at the 54% outline), and SIGNOFF PASS.
- The top rebuilt on that partition, with its reset synchronizers in the
  spine: routed clean, its ECO closed by swaps (Run record: top rebuild at
  the 54% outline).
- `make signoff` runs the partition's sign-off beside the top's flow and the
  own checks beside the top's sign-off, then `make handoff`, which writes
  both levels' views and the flat clock report into `build/handoff`.
- The reset simulation checks the control outputs that the interface names
  and passes on the netlists of the earlier pair; the hold-buffer census
  counts hold buffers at every hierarchy level.
- CI runs the function checks of both levels beside the flow through
  placement.

Open:

- The top's whole sign-off on the rebuilt top had not ended at this commit.
  Its first 22 checks gave two misses, now listed in `tb/pending`: scan
  chain 33 ends on the first stage of the register port's request
  synchronizer (crossings), and 67 clk_reg clock pins are over the 60 ps
  slew limit at TT (worst 168.7 ps). Slack, electrical, bench, gatesim,
  equivalence and power passed. Both misses need the top rebuilt from its
  placement.
- `make checks` on the rebuilt pair: the reset simulation (RTL and
  netlists) and the partition's scan flush pass; the top's scan flush, the
  flat timing and the flat clock report had not ended at this commit.
- Mutants at the top: 25 of 30 (listed in `tb/pending`, with the three
  attempts). The partition clock-gating and engine-valid rules
  (Calamine-RSIC Specification, sections 7.2 and 3.3) have no check in the
  bench, because signoff's design check refuses probes inside the design.
- The routed top of these figures was built before the clock stage stopped
  naming a clk_reg repeater with escape backslashes; its ECO renamed the
  repeater (Run record: top rebuild at the 54% outline). The clock stage is
  corrected at the commit after 51fdda5, so `make` rebuilds the top from its
  clock stage, and the rebuilt top has not been run with it.
- No `make signoff` from a clean checkout has been timed yet; this rebuild
  ran its stages by hand in the same order.

## Using the repository

The project needs the installed tools: OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`): lock, design, bench, coverage and mutant checks of both levels, side by side with the partition flow through placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; early sign-off of both levels; the floorplan and scan check |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place-rsic_antenna`, `make place-calamine_rsic` | The flow through placement of one level |
| `make pictures` | Floorplan pictures from the placed databases |
| `make eco-rsic_antenna`, `make gds-rsic_antenna`, `make abstract-rsic_antenna`, `make gds-calamine_rsic`, `make views-calamine_rsic` | The partition's ECO, the flow to GDS, and the hand-off views of each level (LEF and a Liberty view for each corner, each written in a session of its own) |
| `make checks` | The project's own checks of the routed design |
| `make signoff` | Both levels to GDS, both whole `signoff run`s and `make checks`, then `make handoff` |
| `make handoff` | The views of both levels and the flat clock report in `build/handoff`, with a manifest |
| `make port-budgets` | The port-budget tables of the integration notes, timed flat on the routed pair |

Documents are in `doc/`: the specification, the interface, the register map,
the design review and the integration notes. Run records are in `runs/`.
