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

![Routed antenna partition: standard cells and fill, four SRAMs on the east edge](runs/pictures/partition_routed.png)

The picture is the routed antenna partition of commit 9168cf6 (347.3 by
95.04 um), drawn from its final DEF by `scripts/layout_picture.py`.

## Targets and results

Nothing is signed off yet. The partition has been through the whole flow to
GDS and one whole `signoff run` (SIGNOFF FAIL, misses below, each in
`tb/pending`). The top has been routed to GDS against the routed partition's
views; its whole `signoff run` and the project's own checks were started at
the end of this pass and their results are not in this commit. Figures name
their run; runs are listed in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Slot window, workload | 71,000 cycles | 59,369 | partition sign-off run, 9168cf6 |
| Longest pass / handoff | 2,000 / 8 cycles | 1,791 / 6 | same |
| Line and branch coverage | 90% | 99.5% / 98.0% | same |
| Mutants, all / control (partition run) | 85% / 70% | 93.3% / 90% | same |
| Mutants, all (top run of 8519c32) | 85% | 83.3% (25 of 30) | `signoff --only mutants`, 8519c32 |
| Partition cells, synthesized | 78,000 (sign-off bar) | 80,905 | partition sign-off run (size, open) |
| Partition setup / hold, extracted | 0 | -3.2 ps SS / -2.0 ps FF, one endpoint each | partition sign-off run |
| Partition slew | 320 ps | 52 pins over, worst 352.5 ps | same |
| Partition clock-pin slew at TT | 60 ps | 71.8 ps on one pin | same |
| Partition IR drop | 0.5% | 0.34% | same |
| Partition DRC, LVS, routing | clean | 0, pass, 0 violations | same |
| Partition power, workload | (estimate 100 to 130 mW block) | 65.3 mW | same |
| Partition utilization | 54% | 48.4% routed | Run record: partition routing |
| Top setup / hold, extracted (flow report) | 0 | +0.4 ps / +0.5 ps | `make gds-calamine_rsic`, 9168cf6 |
| Clock insertion to registers, SS | 595 ps | about 598 ps mean by the flow's estimate | Run record: top clock tree |
| Channels between partitions | 10 um | 8.64 um | floorplan check, 08065d4 |

## Status

Closed, from commit 9168cf6:

- RTL freeze at the sources of commit 08065d4 (specification, section 1).
- Both levels through clock tree, routing, extraction and GDS by `make`
  (`make gds-rsic_antenna abstract-rsic_antenna`, `make gds-calamine_rsic`);
  hand-off views of the partition (LEF, Liberty for each corner in a session
  of its own from an SDC without set_driving_cell, netlist, SPEF, SDC).
- The partition's whole `signoff run`: 23 checks pass, among them bench,
  coverage, mutants, gatesim, equiv, rtl, routing, drc, lvs, power and ir.
- Coverage is in `make ci`. The scan flush passes on the placed partition
  netlist and fails on one with a cut chain.

Open:

- Partition: slack (-3.2 ps setup, -2.0 ps hold), 52 slew misses, one
  clock-pin slew, and no row in `runs/signoff.csv`; the ECO stage
  (`flow/rsic_antenna/eco.tcl`) is written and not run. Its size miss stays.
- Top: the whole `signoff run`, `make checks` (flat timing, flat clock
  report, scan flush and reset simulation on the routed netlists, the
  target check) and the IR drop with the bump model were started on this
  commit's layout and have no result here.
- The SRAM clock branch reaches 11 ps ahead of the registers, not the planned
  80 ps; the insertion is near or over 595 ps.
- Mutants at the top: 25 of 30 in the last top run (listed in `tb/pending`).
- The partition outline at 54% from the routed area is about 318.9 by
  95.04 um; the flow still uses 347.3 by 95.04 um.
- CI takes about 40 minutes, over the 20-minute aim.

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
| `make gds-rsic_antenna`, `make abstract-rsic_antenna`, `make gds-calamine_rsic` | The flow to GDS and the partition's views |
| `make checks` | The project's own checks of the routed design |
| `make signoff` | Both levels to GDS, both whole `signoff run`s, then `make checks` |

Documents are in `doc/`: the specification, the interface, the register map,
the design review and the integration notes. Run records are in `runs/`.
