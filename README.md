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
(listed in `tb/pending`). The top has had two whole `signoff run`s; the second, on
the top rebuilt at commit 6174b4c on the ECO'd partition, reads SIGNOFF
FAIL: 25 checks pass (slack, ir, crossings, drc and lvs among them),
electrical (three slew pins) and clocks (port skew and one clock-pin slew)
fail and are now listed in `tb/pending` with their causes, and mutants and
levels are open. Figures
name their run; runs are listed in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Slot window, workload | 71,000 cycles | 59,369 | partition sign-off run after the ECO, 02e75bc |
| Longest pass / handoff | 2,000 / 8 cycles | 1,791 / 6 | same |
| Line and branch coverage | 90% | 99.5% / 98.0% (partition), 99.5% / 98.4% (top) | partition run as above; top run of 9168cf6 |
| Mutants, all / control (partition run) | 85% / 70% | 93.3% / 90% | partition run after the ECO |
| Mutants, all (top runs) | 85% | 83.3% (25 of 30) | both top sign-off runs (listed) |
| Partition cells, synthesized | 78,000 (sign-off bar) | 80,905 | partition runs (size, open) |
| Partition setup / hold, extracted | 0 | +8.4 ps SS / +1.4 ps FF | partition run after the ECO |
| Partition slew, clock-pin slew | 320 ps, 60 ps at TT | no pin over | same |
| Partition IR drop | 0.5% | 0.34% | same |
| Partition DRC, LVS, routing | clean | 0, pass, 0 violations | same |
| Partition power, workload | (estimate 100 to 130 mW block) | 65.3 mW | same |
| Partition utilization | 54% +- 1 | 48.7% routed (open) | `make check-targets` on the ECO's database, 02e75bc |
| Top setup / hold | 0 | passed (slack, 30 of 30 items) | top sign-off run 2, 6174b4c |
| Top IR drop | 2.5% | passed on both rails (7.95% / 9.43% in run 1) | same; Run record: top routing and sign-off |
| Top slew | 320 ps | 3 pins over, worst 326.8 ps (listed) | same |
| Top port skew / clock-pin slew at TT | 50 ps / 60 ps | 86.6 ps / 76.6 ps, one pin each (listed) | same |
| Clock insertion, flat, SS | 595 ps | 576.8 ps latest register | `make clock-report`, 6174b4c |
| Register skew, flat, SS / FF | 100 ps | 137.1 / 106.2 ps (spine 95.8 ps ahead of the partitions at SS) | same |
| Flat timing, func, SS setup / FF hold | 0 | -36.6 / -11.1 ps (shift passes) | `make flat-timing`, 6174b4c |
| SLVT share, hold-buffer area | 32%, 10% | 18.0%, 0.50% | `make check-targets`, 6174b4c |
| Channels between partitions | 10 um | 8.64 um | floorplan check, 08065d4 |

## Status

Closed:

- RTL freeze at the sources of commit 08065d4 (specification, section 1).
- Both levels through clock tree, routing, extraction and GDS by `make`;
  hand-off views of the partition (LEF, Liberty for each corner in a session
  of its own from an SDC without set_driving_cell, netlist, SPEF, SDC).
- The partition's ECO stage (`make eco-rsic_antenna`, Run record: partition
  ECO): its slack, slew and clock-slew misses are closed, and its sign-off
  figures are in `runs/signoff.csv`.
- The top's crossings are listed and pass (`signoff run --only crossings`).
- Coverage is in `make ci`. The scan flush passes on the routed netlists of
  both levels (`make scan-flush`, 8 and 37 chains, 6174b4c) and fails on one
  with a cut chain.

Open:

- Top clocks: the spine's delay was set from the flow's placement-time
  estimate, about 100 ps later than the routed spine; flat register skew is
  137.1 ps and the core reset synchronizer's branch is 86.6 ps off the port
  registers' mean. The spine delay must be calibrated on routed arrivals and
  the top's clock stage run again (Run record: top routing and sign-off,
  section 6).
- Top slew: three pins of one ingress net; the top's ECO stage
  (`make eco-calamine_rsic`) is written and was not run.
- Flat timing in func: setup -36.6 ps at SS and hold -11.1 ps at FF, from
  the same early spine clock; shift passes.
- `make checks`: the reset simulation of the netlists fails on `scan_out`
  (unknown after reset: the chains end on registers without reset; not a
  control output, interface section 2.1); the flat clock skew above; the
  partition utilization 48.7% against 54 +- 1.
- Mutants at the top: 25 of 30 (listed in `tb/pending`).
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
| `make eco-rsic_antenna`, `make gds-rsic_antenna`, `make abstract-rsic_antenna`, `make gds-calamine_rsic` | The partition's ECO, the flow to GDS and the partition's views |
| `make checks` | The project's own checks of the routed design |
| `make signoff` | Both levels to GDS, both whole `signoff run`s, then `make checks` |

Documents are in `doc/`: the specification, the interface, the register map,
the design review and the integration notes. Run records are in `runs/`.
