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

The picture is the routed top of the build of c555479 (654.912 by
201.150 um) with each partition's placed cells, SRAMs and clock tree drawn
in its placement and orientation, from both levels' final DEFs by `make
top-picture` (`scripts/top_picture.py`). The left pair is mirrored (FN), so
every copy has its SRAMs at the die's outer edge and its ports on the spine
side. The register port's `clk_reg` logic lies in the west channel between
the left pair, beside its pins.

## Sign-off

"The build of c555479" is the layout of both levels on `main`, made by one
`make signoff` run from a clean checkout of c555479 on an empty `build/`,
end to end: both levels to GDS with their ECOs, both whole `signoff run`s,
the own checks and the hand-off (Run record: clock insertion, section 4).
It carries the RTL of 4c724f9 (the register bridge's holding registers take
the bus on the edge whose `reg_req` sample starts the access), the SRAM's
hold requirement derated to 55 ps, and the top's clock stage of c555479,
which drives each partition clock pin from a buffer of its own at the ends
of the H. The partition's databases are byte for byte those of the build of
3c8ad14.

**Both levels read SIGNOFF PASS** in that run's whole `signoff run`: the
partition 29 passed (run table row 84), the top 30 passed (row 88). The
flat clock report of `make checks` passes in both modes: the latest
register is 588.8 ps at SS against the specification's 595 ps (599.6 ps on
the build of 3c8ad14), the skew 63.3 ps at SS and 90.7 ps at FF against
100 ps. Of the own checks one fails, the view correlation (4 of 56 items,
as on the earlier builds), so `make signoff` ended with status 1 and **the
design is not signed off**. `make handoff` passed (10 items: the views of both levels, both levels'
constraints in both modes, the flat clock report, which reads PASS, and a
manifest of 34 files). Commits after c555479 change documents only.

`tb/pending` lists that one item, `view-correlation`, with its figure and
cause, and no sign-off item. The released design is still release 1.1
(commit fa45534, Calamine-RSIC Release Note 1.1; its top read SIGNOFF OPEN
on the mutant draw). Release 1.2, the partition's register clock gating,
was not released: its release run was stopped before it ended (Run record:
release run of 1.2), and its layout is replaced by this one.

## Targets and results

Figures of the build of c555479: "partition sign-off" and "top sign-off"
are its whole `signoff run`s (run table rows 84 and 88), "own
checks" the `make checks` targets of the same `make signoff` run. Goals are
those of release 1.2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot window, workload | 71,000 cycles | 59,369 | both sign-offs |
| Longest pass / handoff | 2,000 / 8 cycles | 1,791 / 6 | same |
| Line and branch coverage | 90% | 99.7% / 98.5% (top), 99.7% / 97.8% (partition) | both sign-offs |
| Mutants, all / control, partition | 85% / 70% | 93.3% / 90% (28 of 30, 18 of 20) | partition sign-off |
| Mutants, all / control, top | 85% / 70% | 86.7% / 75% (26 of 30, 15 of 20) | top sign-off |
| Partition setup / hold, extracted | 0 | +10.8 ps SS / +7.9 ps FF | partition sign-off |
| Top setup / hold, extracted | 0 | +9.2 ps SS / +11.8 ps FF | top sign-off |
| Flat setup / hold, `func` | 0 | +9.2 ps SS / +19.4 ps SS, +8.8 ps FF | own checks (flat timing) |
| Flat setup / hold, `shift` | 0 | +132.2 ps SS / +19.4 ps SS, +3.3 ps FF | same |
| SRAM input hold at FF, both modes (63 ps needed) | 0 | +8.8 ps alone and flat (2,208 inputs, mean +43.7 ps) | own checks (`make sram-hold`) |
| Flat insertion / skew | 595 ps / 100 ps | 588.8 / 63.3 ps SS; 449.5 / 90.7 ps FF | own checks (flat clock report) |
| Partition slew, port skew, clock-pin slew at TT | 320 ps, 50 ps, 60 ps | worst 290.2 ps, 35.0 ps (FF), 23.5 ps | partition sign-off |
| Top port skew, clock-pin slew at TT | 50 ps (`clk_core`), 60 ps | 6.3 ps (`clk_core`, SS; `clk_reg` 5.1 ps against its 250 ps), 19.4 ps | top sign-off |
| IR drop, partition / top | 0.5% / 2.5% | 0.406% / 1.22% (worst rail) | both sign-offs |
| DRC, LVS, routing | clean | 0, pass, 0 violations at both levels | both sign-offs |
| Partition power, cell area, die (goals) | 55.0 mW, 12,100 um², 29,100 um² | 46.849 mW, 11,692 um², 28,576 um² (300.672 by 95.040 um) | partition sign-off |
| Top power, die (goals) | 235.0 mW, 134,500 um² | 202.1 mW, 131,736 um² (654.912 by 201.150 um) | top sign-off |
| Partition utilization, channels | 54% +- 1, 10 um | 53.17%, 8.64 um | own checks (targets) |
| SRAM clock offset from the partition registers, SS | -80 to 0 ps | -12.5 to -5.1 ps (mean -8.1) | same |
| Liberty views against the routed netlists | 20 ps | 52 of 56 items within; the partition's views at SS and TT read setup up to 30.8 ps below the netlist's and hold up to 29.4 ps above it (in `tb/pending`); the top's within 17.4 ps | own checks (view correlation) |
| SLVT share, hold-buffer area | 32%, 10% | 18.5%, 3.19% (whole block; top 21.9%, 2.74%; partition 18.2%, 3.23%) | own checks (targets) |

## Status

Closed:

- Flat clock insertion at SS meets the specification's 595 ps on the
  build of c555479: 588.8 ps at `u_antenna0`'s latest register, in both
  modes (flat clock report of `make checks` in the `make signoff` run).
  On the build of 3c8ad14 it read 599.6 ps: the H's two buffers each drove
  two partition clock pins of 35.6 fF over unevenly routed wires, and the
  copies' pins lay 8.9 ps apart. The top's clock stage now places a buffer
  for each pin at the ends of the H (c555479); the pins arrive 10 to 13 ps
  earlier and the copies lie within 6.5 ps. The skew stays within 100 ps
  (63.3 ps at SS, 90.7 ps at FF), and sign-off's clock-pin slew, setup
  and hold and the SRAM input hold still pass (Run record: clock
  insertion).
- `make signoff` ran end to end from a clean checkout of c555479 on an
  empty `build/`: both levels to GDS, both whole sign-offs, the own checks
  and the hand-off (phases in the run record, section 4).
- Both levels' whole sign-off on the build of c555479 (table above): the
  partition SIGNOFF PASS with its goals met (46.849 mW, 11,692 um²,
  28,576 um²), the top SIGNOFF PASS with its goals met (202.1 mW, 131,736 um²).
- The register bridge takes `reg_write`, `reg_addr` and `reg_wdata` on the
  `clk_reg` edge whose `reg_req` sample starts an access (Calamine-RSIC
  Interface, sections 3.1 to 3.3). The locked bench's `reset_reg` run
  failed with 10 errors on the previous bridge and passes in both levels'
  sign-off of the build of c555479, gate-level runs included.
- The SRAM's hold requirement is derated by 10% to 55 ps in the partition's
  SDCs and in every flat analysis (Calamine-RSIC Specification, section
  12.5); `make sram-hold` passes (table above).
- The top's mutant draw catches 26 of 30 (15 of 20 in control logic) with the locked bench, and
  `tb/pending` lists no sign-off item (integration notes, section 12).
- Own checks on the build of c555479 that passed: `make gate-depth` (2 items), the reset x-checks of the RTL (66 items) and
  of both netlists (34), the scan flushes of both netlists (9 and 38), `make
  rules-check` (13), the flat clock report (4 sessions), flat timing (4
  sessions), `make sram-hold` (4 sessions), `make check-targets` (16 items)
  and `make bumps-check`.
- The integration notes and the specification give the figures of the
  build of c555479 (outline, pins, obstructions, power, bumps, IR drop,
  port timing and budgets, beam handoff, scan chains, views and
  estimates), or say where a figure was not measured on it (Run record:
  integration figures).
- CI: the landing of 8c8d3e9 passed in 670 s (11.2 minutes).

Open:

- `make view-correlation` fails 4 of 56 items (listed in `tb/pending`):
  the partition's views at SS and TT read setup up to 30.8 ps below the
  routed netlist's (tolerance 20 ps) and hold up to 29.4 ps above it. The
  view lumps the wire behind the partition's clock pin into 35.6 fF, which
  the specification's `BUFx4` drives in 48.9 ps at SS, and every quantity
  of the view comes out about 18 ps late. Under the top's
  `BUFx16f_ASAP7_75t_SL` the same views pass all 29 partition items (Run
  record: integration figures, section 4). The top's views pass at every
  corner, and the flat timing of the true netlists passes. Because of it
  the design is not signed off.
- Margins are small: flat insertion 6.2 ps under 595 ps at SS, skew 9.3 ps
  under 100 ps at FF (the spine's delay chain moves in steps of 23.9 ps,
  and the spine lies 8.8 ps before the block's mean at SS and 39.7 ps at
  FF); flat `shift` hold +3.3 ps at FF; the partition's ECO left two
  endpoints under its 10 ps margin (signoff reads +7.9 ps).
- The partition's figures in `runs/signoff.csv` are those of the second
  gated build (row 53); this build's lie within 2% of them, and its record
  check passed, so they were not written again. The top's are those of the
  build of 3c8ad14, and its record check passed on this build.
- The top's global placement diverges and reverts to an earlier snapshot
  (overflow 0.20 to 0.25), on this netlist and on the previous one; every
  layout so far legalised and routed.
- The top's ECO finds two pins over a limit after detailed routing and
  routes the whole top again from its guides (36 minutes); the pins were
  not traced.
- The locked bench misses some wrong register-gate enables (a gate held
  open on registers that nothing reads while it is closed, a lost valid
  term of a whole-unit enable); they are listed in Run record: register
  clock gating.
- No release was made of this build; release 1.1 is the released design.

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
