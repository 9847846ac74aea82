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

![Routed antenna partition after its ECO: standard cells and fill, four SRAMs on the east edge](runs/pictures/partition_eco.png)

The picture is the routed antenna partition after its ECO (flow of commit
02e75bc, 347.3 by 95.04 um), drawn from its final DEF by
`scripts/layout_picture.py`.

## Targets and results

Nothing is signed off yet. The partition has been through the whole flow to
GDS, an ECO on its routed database and three whole `signoff run`s; the last
one, on the ECO's views, reads SIGNOFF OPEN: 27 checks pass and size is open
(listed in `tb/pending`). The top has had four whole `signoff run`s. The
fourth, on the top of commit 2dbc0d1 after its own ECO, reads SIGNOFF OPEN:
27 checks pass (slack, electrical, clocks, ir, drc and lvs among them), and
mutants (25 of 30, listed) and levels (the partition is OPEN) are open.
Figures name their run; runs are listed in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Slot window, workload | 71,000 cycles | 59,369 | partition sign-off run after the ECO, 02e75bc |
| Longest pass / handoff | 2,000 / 8 cycles | 1,791 / 6 | same |
| Line and branch coverage | 90% | 99.5% / 98.0% (partition), 99.5% / 98.4% (top) | partition run as above; top run 4, 2dbc0d1 |
| Mutants, all / control (partition run) | 85% / 70% | 93.3% / 90% | partition run after the ECO |
| Mutants, all (top runs) | 85% | 83.3% (25 of 30) | all four top sign-off runs (listed) |
| Partition cells, synthesized | 78,000 (sign-off bar) | 80,905 | partition runs (size, open) |
| Partition setup / hold, extracted | 0 | +8.4 ps SS / +1.4 ps FF | partition run after the ECO |
| Partition slew, clock-pin slew | 320 ps, 60 ps at TT | no pin over | same |
| Partition IR drop | 0.5% | 0.34% | same |
| Partition DRC, LVS, routing | clean | 0, pass, 0 violations | same |
| Partition power, workload | (estimate 100 to 130 mW block) | 65.3 mW | same |
| Partition utilization | 54% +- 1 | 48.7% routed (open) | `make check-targets`, 6a8aab2 |
| Top setup / hold | 0 | +20.7 ps SS / +4.4 ps FF | top sign-off run 4, 2dbc0d1 |
| Top slew, capacitance | 320 ps | no pin over (worst 297.7 ps SS) | same |
| Top port skew / clock-pin slew at TT | 50 ps / 60 ps | 13.9 ps SS / 54.1 ps | same |
| Top IR drop | 2.5% | 1.16% VDD / 1.02% VSS | same |
| Top power, workload | no limit | 275.7 mW at TT | same |
| Top DRC, LVS | clean | 0 (258 rules), pass | same |
| Clock insertion, flat, SS | 595 ps | 571.9 ps latest register | `make checks`, 2dbc0d1 |
| Register skew, flat, SS / FF | 100 ps | 55.9 / 91.7 ps | same |
| Flat timing, func, SS setup / FF hold | 0 | +8.4 ps / +0.7 ps; shift passes at both corners | `make checks`, 2dbc0d1 |
| SLVT share, hold-buffer area | 32%, 10% | 18.0%, 0.47% | `make check-targets`, 6a8aab2 |
| Channels between partitions | 10 um | 8.64 um | same |

![Routed top: four partitions, the spine in the middle and the clock trunk's channel](runs/pictures/top_routed.png)

The picture is the routed top of commit 2dbc0d1 after its ECO (748.2 by
201.15 um), drawn from its final DEF by `scripts/layout_picture.py`.

## Status

Closed:

- RTL freeze at the sources of commit 08065d4 (specification, section 1).
- Both levels through clock tree, routing, extraction and GDS by `make`;
  hand-off views of both levels (LEF, Liberty for each corner in a session
  of its own from an SDC without set_driving_cell, netlist, SPEF, SDC;
  `make abstract-rsic_antenna`, `make views-calamine_rsic`).
- The partition's ECO stage (`make eco-rsic_antenna`, Run record: partition
  ECO): its slack, slew and clock-slew misses are closed, and its sign-off
  figures are in `runs/signoff.csv`.
- Top clocks: the spine's delay chain is sized once stray registers have
  left the tree's root clone, and port skew, clock-pin slew and the flat
  register skew meet their limits (Run record: top routing and sign-off,
  sections 7 and 8).
- The top's ECO stage (`make eco-calamine_rsic`): slack and slew misses of
  its routed database are closed, and its fourth sign-off run reads OPEN
  with only mutants and levels open.
- The top's crossings are listed and pass (`signoff run --only crossings`).
- Coverage is in `make ci`. The scan flush passes on the routed netlists of
  both levels (`make scan-flush`, 8 and 37 chains, 2dbc0d1) and fails on one
  with a cut chain.

Open:

- `make checks` on the pair of 2dbc0d1: the reset simulation of the
  netlists fails on `scan_out` (unknown after reset: the chains end on
  registers without reset; not a control output, interface section 2.1);
  the partition utilization is 48.7% against 54 +- 1. Flat timing, the flat
  clock report and the scan flush pass; flat func hold at FF has 0.7 ps.
- Mutants at the top: 25 of 30 (listed in `tb/pending`, with what was tried).
- The partition outline at 54% from the routed area is about 318.9 by
  95.04 um; the flow still uses 347.3 by 95.04 um.
- CI takes about 40 minutes, over the 20-minute aim; the top's mutant check
  alone takes about 15.

## Using the repository

The project needs the installed tools: OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`): lock, design and bench checks; the partition flow through placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; early sign-off of both levels; the floorplan and scan check |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make place-rsic_antenna`, `make place-calamine_rsic` | The flow through placement of one level |
| `make pictures` | Floorplan pictures from the placed databases |
| `make eco-rsic_antenna`, `make gds-rsic_antenna`, `make abstract-rsic_antenna`, `make gds-calamine_rsic`, `make views-calamine_rsic` | The partition's ECO, the flow to GDS, and the hand-off views of each level (LEF and a Liberty view for each corner, each written in a session of its own) |
| `make checks` | The project's own checks of the routed design |
| `make signoff` | Both levels to GDS, both whole `signoff run`s, then `make checks` |

Documents are in `doc/`: the specification, the interface, the register map,
the design review and the integration notes. Run records are in `runs/`.
