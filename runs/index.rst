.. ============================================================================
.. index.rst
.. Table of flow and sign-off runs
.. ============================================================================

=======================
Calamine-RSIC run table
=======================

Each row is one run of the flow or of ``signoff``. Slacks are at the SS corner
in ``func`` mode unless the row says otherwise; clocks are ideal before the
clock tree. A dash means the stage was not reached. Records of the runs that
decided something are listed after the table.

The table gives each run's level, stage reached, setup WNS and TNS, hold WNS,
global-route overflow, DRC count and standard-cell area.

=== ========== ============= ================== ========= ========== ====== ======== ===== ============ ===========
No. Date       Level         Stage reached      WNS (ps)  TNS (ps)   Hold   Overflow DRC   Area (um2)   Commit
=== ========== ============= ================== ========= ========== ====== ======== ===== ============ ===========
1   2026-12-24 rsic_antenna  synthesis          --        --         --     --       --    --           3728895 [1]
2   2026-12-24 rsic_antenna  placement          -200.0    -14,510.9  --     --       --    12,144       [2]
3   2026-12-24 calamine_rsic placement          +3.2      0.0        --     --       --    4,608        [2]
4   2026-12-24 rsic_antenna  placement          -6.8      -6.8       --     --       --    12,177       [3]
5   2026-12-24 rsic_antenna  placement          +4.0      0.0        --     --       --    12,261       08065d4
6   2026-12-24 calamine_rsic placement          +13.3     0.0        --     --       --    4,627        08065d4
7   2026-12-24 rsic_antenna  final (routed)     -3.2      -3.2       -2.0   0        0     12,786       9168cf6 [4]
8   2026-12-24 rsic_antenna  signoff run        -3.2      -3.2       -2.0   --       0     12,786       9168cf6 [4]
9   2026-12-24 calamine_rsic final (routed)     +0.4      0.0        +0.5   0        0     4,852        9168cf6 [5]
10  2026-12-24 calamine_rsic signoff run        +0.4      0.0        -0.9   --       0     4,852        9168cf6 [5]
11  2026-12-24 rsic_antenna  ECO, final         +8.4      0.0        +1.4   0        0     12,802       02e75bc [6]
12  2026-12-24 rsic_antenna  signoff run        +8.4      0.0        +1.4   --       0     12,802       02e75bc [6]
13  2026-12-24 rsic_antenna  signoff run        +8.4      0.0        +1.4   --       0     12,802       6174b4c [7]
14  2026-12-24 calamine_rsic final (routed)     +18.8     0.0        +7.7   0        0     --           6174b4c [8]
15  2026-12-24 calamine_rsic signoff run        +18.8     0.0        +8.6   --       0     4,960        6174b4c [9]
16  2026-12-25 calamine_rsic final (routed)     -0.5      -0.5       +11.7  0        0     5,015        6a8aab2 [10]
17  2026-12-25 calamine_rsic signoff run        -0.5      -0.5       +11.7  --       0     4,954        6a8aab2 [11]
18  2026-12-25 calamine_rsic ECO, final         +20.7     0.0        +4.4   0        0     5,015        2dbc0d1 [12]
19  2026-12-25 calamine_rsic signoff run        +20.7     0.0        +4.4   --       0     4,955        2dbc0d1 [13]
20  2026-12-25 rsic_antenna  global route       --        --         --     --       --    --           cbd6583 [14]
21  2026-12-25 rsic_antenna  ECO, final         +7.9      0.0        +8.0   0        0     12,879       66f950c [15]
22  2026-12-25 rsic_antenna  signoff run        +7.9      0.0        +8.6   --       0     12,812       16065c4 [16]
23  2026-12-25 rsic_antenna  signoff run        +7.9      0.0        +8.6   --       0     12,812       16065c4 [17]
24  2026-12-25 calamine_rsic ECO, final         +41.9     0.0        +10.5  0        0     5,002        16065c4 [18]
25  2026-12-25 calamine_rsic signoff run        --        --         --     --       --    --           16065c4 [19]
26  2026-12-25 calamine_rsic ECO, final         +6.8      0.0        +10.5  0        0     5,001        e4cef57 [20]
27  2026-12-25 rsic_antenna  signoff run        +7.9      0.0        +8.6   --       0     12,812       e4cef57 [21]
28  2026-12-25 calamine_rsic signoff run        --        --         --     --       --    --           e4cef57 [22]
29  2026-12-25 calamine_rsic ECO, final         +6.8      0.0        +10.5  0        0     5,001        c4c53a0 [23]
30  2026-12-25 calamine_rsic signoff run        +6.8      0.0        +10.5  --       0     4,940        88cb489 [24]
31  2026-12-25 rsic_antenna  signoff run        +7.9      0.0        +8.6   --       0     12,812       bda88c7 [25]
32  2026-12-25 calamine_rsic signoff run        +6.8      0.0        +10.5  --       0     4,940        bda88c7 [26]
33  2026-12-25 rsic_antenna  signoff --release  +7.9      0.0        +8.6   --       0     12,812       bda88c7 [27]
34  2026-12-25 calamine_rsic signoff --release  +6.8      0.0        +10.5  --       0     4,940        bda88c7 [27]
35  2026-12-26 calamine_rsic signoff mutants    --        --         --     --       --    --           bcf4611 [28]
36  2026-12-26 rsic_antenna  signoff run        +7.9      0.0        +8.6   --       0     12,812       fa45534 [29]
37  2026-12-26 calamine_rsic signoff run        +6.8      0.0        +10.5  --       0     4,940        fa45534 [30]
38  2026-12-26 rsic_antenna  signoff --release  +7.9      0.0        +8.6   --       0     12,812       fa45534 [31]
39  2026-12-26 calamine_rsic signoff mutants    --        --         --     --       --    --           e8cb6a1 [32]
40  2026-12-26 rsic_antenna  signoff run        +7.9      0.0        +8.6   --       0     12,812       fa77a18 [33]
41  2026-12-26 calamine_rsic ECO, final         +11.8     0.0        +10.8  0        0     --           fa77a18 [34]
42  2026-12-26 calamine_rsic signoff run        +11.8     0.0        +10.8  --       0     4,940        fa77a18 [35]
43  2026-12-26 calamine_rsic signoff --release  +11.8     0.0        +10.8  --       0     4,940        68ec783 [36]
44  2026-12-26 calamine_rsic signoff --release  +6.8      0.0        +10.5  --       0     4,940        fa45534 [37]
45  2026-12-26 rsic_antenna  clock tree         +1.3      0.0        -30.5  --       --    11,749       dc997a2 [38]
46  2026-12-26 rsic_antenna  global route       +10.2     0.0        +10.0  0        --    11,920       dc997a2 [39]
47  2026-12-26 rsic_antenna  ECO, final         +10.7     0.0        +7.1   0        0     11,920       dc997a2 [40]
48  2026-12-26 rsic_antenna  signoff run        +10.7     0.0        +7.1   --       0     11,858       dc997a2 [41]
49  2026-12-26 calamine_rsic global route       +13.1     0.0        +15.0  0        --    5,076        dc997a2 [42]
50  2026-12-26 rsic_antenna  clock tree         -1.5      -1.5       -33.9  --       --    11,608       ff49991 [43]
51  2026-12-26 rsic_antenna  global route       +3.0      0.0        +6.3   0        --    11,750       ff49991 [44]
52  2026-12-26 rsic_antenna  ECO, final         +9.9      0.0        +4.9   0        0     11,750       ff49991 [45]
53  2026-12-26 rsic_antenna  signoff run        +9.9      0.0        +6.1   --       0     11,688       ff49991 [46]
54  2026-12-26 calamine_rsic global route       -7.6      -32.7      +15.0  0        --    5,001        ff49991 [47]
55  2026-12-26 calamine_rsic ECO, final         +33.0     0.0        +11.1  0        0     5,001        ff49991 [48]
56  2026-12-27 calamine_rsic signoff run        +29.3     0.0        +11.1  --       0     4,941        ff49991 [49]
57  2026-12-27 rsic_antenna  signoff timing     +9.9      0.0        +7.4   --       --    11,688       f37621b [50]
58  2026-12-27 rsic_antenna  signoff sdc        --        --         --     --       --    --           f37621b [50]
59  2026-12-27 calamine_rsic signoff mutants    --        --         --     --       --    --           f37621b [51]
60  2026-12-27 rsic_antenna  signoff --release  +9.9      0.0        +6.1   --       0     11,688       081aaf9 [52]
61  2026-12-27 calamine_rsic signoff --release  +29.3     0.0        +11.1  --       0     4,941        081aaf9 [53]
62  2026-12-27 rsic_antenna  signoff run        +9.9      0.0        +6.1   --       0     11,688       a8f2565 [54]
63  2026-12-27 calamine_rsic signoff mutants    --        --         --     --       --    --           4c724f9 [55]
64  2026-12-27 rsic_antenna  clock tree         -1.5      -1.5       -33.9  --       --    11,611       4c724f9 [56]
65  2026-12-27 rsic_antenna  global route       +10.5     0.0        +10.0  0        --    11,754       4c724f9 [56]
66  2026-12-27 rsic_antenna  ECO, final         +10.8     0.0        +7.4   0        0     11,754       4c724f9 [56]
67  2026-12-27 rsic_antenna  signoff run        +10.8     0.0        +7.9   --       0     11,692       4c724f9 [57]
68  2026-12-27 calamine_rsic placement          --        --         --     --       --    --           a138e4e [58]
69  2026-12-27 calamine_rsic clock tree         +10.9     0.0        +10.0  --       --    4,938        cfc36f1 [59]
70  2026-12-27 calamine_rsic global route       +19.1     0.0        +15.0  0        --    5,008        cfc36f1 [59]
71  2026-12-27 calamine_rsic ECO, final         +37.3     0.0        +11.7  0        0     5,008        cfc36f1 [59]
72  2026-12-27 calamine_rsic signoff run        --        --         --     --       --    --           cfc36f1 [60]
73  2026-12-27 calamine_rsic clock tree         +12.7     0.0        +10.0  --       --    4,974        3c8ad14 [61]
74  2026-12-27 calamine_rsic global route       +12.1     0.0        +15.0  0        --    5,039        3c8ad14 [61]
75  2026-12-27 calamine_rsic ECO, final         +20.6     0.0        +10.8  0        0     --           3c8ad14 [61]
76  2026-12-28 calamine_rsic signoff run        +20.6     0.0        +10.2  --       0     4,981        3c8ad14 [62]
77  2026-12-28 calamine_rsic clock tree         --        --         --     --       --    --           77a85d6 [63]
78  2026-12-28 calamine_rsic clock tree         +12.7     0.0        +10.0  --       --    4,974        256bf3a [64]
79  2026-12-28 calamine_rsic global route       +11.8     0.0        +14.9  0        --    5,035        256bf3a [64]
80  2026-12-28 calamine_rsic detailed route     --        --         --     0        0     --           256bf3a [64]
81  2026-12-28 rsic_antenna  clock tree         -1.5      -1.5       -33.9  --       --    11,611       c555479 [65]
82  2026-12-28 rsic_antenna  global route       +10.5     0.0        +10.0  0        --    11,754       c555479 [65]
83  2026-12-28 rsic_antenna  ECO, final         +10.8     0.0        +7.4   0        0     11,754       c555479 [65]
84  2026-12-28 rsic_antenna  signoff run        +10.8     0.0        +7.9   --       0     11,692       c555479 [66]
85  2026-12-28 calamine_rsic clock tree         +12.7     0.0        +10.0  --       --    4,974        c555479 [67]
86  2026-12-28 calamine_rsic global route       +11.8     0.0        +14.7  0        --    5,037        c555479 [67]
87  2026-12-28 calamine_rsic ECO, final         +9.2      0.0        +11.8  0        0     --           c555479 [67]
88  2026-12-28 calamine_rsic signoff run        +9.2      0.0        +11.8  --       0     4,978        c555479 [68]
=== ========== ============= ================== ========= ========== ====== ======== ===== ============ ===========

[1] Quick Yosys counts for the transform length; see "Run record: first
synthesis and TRANSFORM_LENGTH".
[2] RTL of commit e3fad7b. [3] RTL between e3fad7b and 08065d4 (capture
writes registered, explicit indexed writes; without the beam-power input
register and the re-read change). Both are described in "Run record: trial
placement".

[4] Run record: partition routing and sign-off (the first whole sign-off
run of the partition, SIGNOFF FAIL). [5] Run record: top routing and
sign-off, on the partition views of rows 7 and 8 (SIGNOFF FAIL). Rows 7 to
10 have their hold at FF from the extracted final stage or from signoff; the
DRC column is the router's count for flow rows and signoff's drc for sign-off
rows. [6] Run record: partition ECO, with its sign-off run. [7] The same views
again after the pending rows were removed: SIGNOFF OPEN (27 passed; size
open). [8] The top rebuilt from its floorplan on the ECO'd partition's views,
with the fixes of Run record: top routing and sign-off; its flow report
leaves three pins of one ``u_ingress`` net over the slew limit (worst
326.8 ps). [9] SIGNOFF FAIL: 25 passed; failed clocks and electrical (their
``tb/pending`` rows were written after the run had read the list); open
mutants and levels (the partition is OPEN); figures written to
``runs/signoff.csv`` with ``--record``. Run record: top routing and sign-off,
section 6.
[10] The top from its clock stage on, with the spine delay sized after the
stray registers move (Run record: top routing and sign-off, section 7); one
slew pin over (377 ps). [11] SIGNOFF FAIL: clocks failed only on its stale
pending row, slack (-0.52 ps, one endpoint) and electrical (one pin) listed,
mutants and levels open; written to ``runs/signoff.csv`` with ``--record``.
[12] The top's ECO stage on the routed database of row 16, at a 15% slew
margin, every wire routed again from the guides (Run record: top routing and
sign-off, section 8). [13] SIGNOFF OPEN: 27 passed; open mutants (25 of 30)
and levels; written to ``runs/signoff.csv`` with ``--record``.

[14] The partition at the 54% outline (319.68 by 95.04 um), global route
with a hold margin of 15 ps, stopped after 25 minutes in hold repair on
3,108 endpoints. [15] The same with a hold margin of 10 ps, routed, and the
ECO closed by 210 flavour swaps with every wire kept (Run record: partition
rebuild at the 54% outline). [16] SIGNOFF FAIL, 28 passed: only record,
because the outline, core and wire length had moved. [17] The same views,
``--record``: SIGNOFF PASS, 28 passed. [18] The top rebuilt on the views of
row 23, ECO closed by 16 swaps (Run record: top rebuild at the 54% outline).
[19] The whole sign-off of row 24, ``--record``, stopped with the session
after 22 checks: crossings failed (scan chain 33 ended on a data
synchronizer's first stage) and clocks failed (67 clk_reg clock pins over
60 ps at TT, worst 168.67 ps); drc, lvs, ir, mutants, levels and record had
not run. [20] The top from its placement again, with the clk_reg leaf fix,
the leaf buffers at their registers and the chain-end test through
inverters (Run record: top rebuild at the 54% outline, sections 6 and 7).
[21] The partition's whole sign-off on the views of row 23 again, as the
first phase of ``make signoff`` beside the top's flow: SIGNOFF PASS, 29
passed. [22] Stopped after 15 minutes: crossings and clocks failed only on
their stale ``tb/pending`` rows, routing failed on the patch wires that the
ECO's own extraction had dropped (section 8 of that record). [23] The ECO
stage and after, the ECO reading the routing stage's SPEF. [24] SIGNOFF
OPEN, 28 passed, open only mutants (25 of 30); ``--record``. Clock-pin slew
47.8 ps at TT, port skew 8.2 ps (``clk_core``) and 14.5 ps (``clk_reg``),
IR 1.28% VDD and 1.05% VSS, DRC 0, LVS pass, 276.0 mW at TT.
[25] The release run: ``make signoff`` from a clean checkout of bda88c7
(Run record: release run), whose flow gave databases byte for byte those
of rows 21 and 29; the partition's whole sign-off beside the top's flow:
SIGNOFF PASS, 28 passed (lock not applicable in the clone). [26] The top's
whole sign-off of the release run, beside the own checks: SIGNOFF OPEN, 28
passed, open only mutants (25 of 30); its record check passed. The own
checks and ``make handoff`` passed; the run took 4 h 17 min.
[27] ``signoff run --release`` on the release run's build, each level in
a folder of its own: the partition SIGNOFF PASS, 28 passed; the top SIGNOFF
FAIL, 28 passed, failed only mutants (25 of 30).
[28] ``signoff run --only mutants`` at ``patience`` 16, in a copy of the
top's configuration: OPEN, 25 of 30 and 16 of 20, the same survivors; 9 min
2 s at ``-j 8``. The proofs ran under 20 s of CPU as at 4 (Run record: the
top's mutant survivors and signoff's proofs).
[29] The release run of 1.1: ``make signoff`` from a clean checkout of
fa45534 (Run record: release run of 1.1), whose flow gave databases byte
for byte those of release 1.0; the partition's whole sign-off beside the
top's flow: SIGNOFF PASS, 29 passed, the lock check among them. [30] The
top's whole sign-off of that run, beside the own checks: SIGNOFF OPEN, 29
passed, open only mutants (25 of 30, the row starting with ``tool:``);
record 18 of 18. The own checks passed but the view correlation (9 of 56
items missed); the hand-off passed; the run took 4 h 47 min 55 s.
[31] ``signoff run --release`` of the partition on the working checkout's
build, whose files are byte for byte the release run's: SIGNOFF PASS, 29
passed. The top's was stopped unfinished.
[32] ``signoff run --only mutants`` of the top at ``patience`` 4, signoff
1.6d, on the databases of fa45534: OPEN, 25 of 30, the same five survivors,
7 min 9 s (Run record: the top's mutant survivors and signoff's proofs,
section 8). [33] ``make signoff`` on the working checkout at fa77a18, the
slew-indexed views: the partition's abstract at three corners, then its
whole sign-off beside the top's flow: SIGNOFF PASS, 29 passed, the
partition's layout release 1.1's. [34] The top from its placement on the
new partition views; placement byte for byte release 1.1's, 12 hold buffers
fewer at the tree stage, ECO closed by 4 flavour swaps; the ECO stage's own
slacks. [35] The top's whole sign-off of that run, beside the own checks:
SIGNOFF OPEN, 29 passed, open only mutants (25 of 30); the own checks all
passed, the view correlation on 56 of 56 items; phases of 1 h 16 min 53 s
and 1 h 24 min 45 s (Run record: Liberty view correlation, section 9).
[36] ``signoff run --release`` of the top on the working run's build, the
checkout at 68ec783 (no flow file changed since fa77a18): SIGNOFF FAIL, 29
passed, failed only mutants (25 of 30); 70 min at ``-j 8``.
[37] ``signoff run --release`` of the top on release 1.1's own build (the
clean checkout of fa45534): SIGNOFF FAIL, 29 passed, failed only mutants
(25 of 30); 100 min at ``-j 5`` (Run record: release run of 1.1).
[38] Release 1.2's first partition with register clock gates (RTL of
49132de), in the outline that release 1.1's growth gives (290.304 um): the
clock stage with the register gates in place of the leaf buffers; hold at
FF after its repair, 3,963 hold buffers (Run record: register clock gating).
[39] Its global route, 1,650 hold buffers more. [40] Its detailed route
(3,963 s, 26.9 GB), ECO closed by 690 flavour swaps, the ECO stage's own
slacks. [41] Its whole sign-off: SIGNOFF FAIL, 28 passed, the three goals
among them (47.948 mW, 11,858 um2, 27,590 um2), failed only the record
check, whose figures the change moved (row added to ``tb/pending``); IR
drop 0.446% VDD and 0.495% VSS of 0.5%; 46 min at ``-j 5``.
[42] The top on that partition's views, through global routing only; die
634.176 by 201.150 um.
[43] The second gated build, in the 300.672 um outline, with the pin's
gates as ``ICGx2_ASAP7_75t_SL``, gate copies grouped by gate over the whole
tree and ``BUFx16f_ASAP7_75t_SL`` above them (flow files of ff49991; Run
record: register clock gating, sections 3.3 and 6); 3,734 hold buffers.
[44] Its global route, 1,425 hold buffers more, 1,408 s. [45] Its detailed
route (3,616 s, 27.5 GB), ECO closed by 444 flavour swaps in four hold
rounds, the ECO stage's own slacks. [46] Its whole sign-off: SIGNOFF PASS,
28 passed, written to ``runs/signoff.csv`` by ``--record``; power 46.845 mW,
die 28,576 um2, IR drop 0.407% VDD and 0.347% VSS; 47 min at ``-j 5``
beside the top's flow.
[47] The top on the second gated partition's views (654.912 by 201.150 um),
1,361 hold buffers at its clock stage and 558 at global route. [48] Its
detailed route (2,417 s, 13.6 GB) and ECO, no swap needed. [49] Its whole
sign-off: SIGNOFF OPEN, 28 passed, open only on the mutant draw (25 of 30,
the ``tool:`` row); written to ``runs/signoff.csv`` by ``--record``; power
202.0 mW, die 131,736 um2, IR drop 1.27% (VDD); 68 min at ``-j 9`` beside
``make checks``.
[50] A trial on the second gated build's databases: the partition's SDC
drove ``clk`` with ``BUFx16f_ASAP7_75t_SL`` (f37621b). ``signoff run --only
timing``: SIGNOFF FAIL, 7 passed, failed ``sdc`` on the clock's driver
(slack, corners, electrical and parasitics passed); ``--only sdc`` with a
named ``clk`` entry in the sign-off configuration failed the same way. The
SDC was put back (081aaf9; Run record: Liberty view correlation, section
11). [51] The top's mutant check tried again, unchanged: 25 of 30, the same
five survivors, 19 min at ``-j 4`` (Run record: the top's mutant survivors
and signoff's proofs, section 9). [52] ``signoff run --release`` of the
partition on the second gated build, whose flow files are those of 081aaf9:
SIGNOFF PASS, 29 passed, the record check among them; 1 h 43 min at ``-j
3`` beside a clean-checkout ``make signoff``. [53] ``signoff run --release``
of the top on the same build: SIGNOFF FAIL, 29 passed, failed only on the
mutant row (25 of 30), since a ``--release`` run fails on any open item;
goals (202.0 mW, 131,736 um2) and record passed; 2 h 42 min at ``-j 4``.
[54] The partition's whole sign-off in the release run of 1.2 (third
start, clean checkout of a8f2565): SIGNOFF PASS, 29 passed, the lock and
record checks among them; every figure as in row 53 (power
46.845 mW, cell area 11,688 um2, die 28,576 um2, IR drop 0.407%); 1 h 26
min at ``-j 5`` beside the top's flow (Run record: release run of 1.2).

[55] ``signoff run --only mutants`` of the top on the RTL of 4c724f9 (the
register bridge's fields taken with the request's sample) with the locked
bench's new ``beam_order`` slots: 26 of 30 caught, control 15 of 20; the
mutant row of ``tb/pending`` was then removed. [56] The partition of the build of 3c8ad14 (Run record: register bridge
fields and derated SRAM hold (3c8ad14)): the SRAM's hold requirement
derated to 55 ps, flow files of 4c724f9 (unchanged to 3c8ad14), on a new
machine with an empty ``build/``; hold at FF from the flow's reports.
[57] Its whole sign-off in ``make signoff``: SIGNOFF PASS, 29 passed
(power 46.849 mW, cell area 11,692 um2, die
28,576 um2, IR drop 0.406%, mutants 28 of 30); the record check passed
against the figures of row 53. [58] The top's placement stopped in
``move_synchronizers``: no ``clk_reg`` register lay in the spine column.
[59] The first top of cfc36f1, from its placement, with the register
reset synchronizer at the centre of all its clock's registers. [60] Its
whole sign-off, stopped by hand in its DRC: clocks failed (clock-pin slew
62.8 ps at TT on 36 pins of the register bridge's read-data holding
register, which the placer had left in the west channel); every other
check that had ended passed, mutants 26 of 30. The flat clock report
failed on the same registers (skew 111.5 ps at FF).
[61] The second top of the build of 3c8ad14, from its placement, with every
``clk_core`` register and clock gate kept in the spine column; its ECO found
2 pins over a limit, added 30 buffers and routed the top again. [62] Its
whole sign-off with ``--record``: SIGNOFF PASS, 29 passed (power
202.0 mW, die 131,736 um2, IR drop 1.25%, mutants 26 of 30); its figures
written to ``runs/signoff.csv`` (wire length 324,831 um, 8.4% over the
figure recorded for row 56).

[63] A trial from the top's placement of 3c8ad14, in a scratch build
folder: a buffer beside each partition clock pin, driven straight from
the distribution point (uncommitted, on 77a85d6). The clock stage stopped
after three rounds of sizing the spine's delay chain, the spine 27.5 ps
from its target, since the estimated pin arrival moved by 16 ps with the
chain's length (Run record: clock insertion, section 3).
[64] The second trial from the same placement: a buffer for each pin at
the H points, and the trunk's nets on a non-default rule of twice the width
and spacing; detailed route 2,946 s at seven threads, extracted, and read
flat with the partition of 3c8ad14: insertion 583.5 ps at SS, skew 61.4 ps
at SS and 88.0 ps at FF, flat timing passed. The rule gave the trunk no
speed and was taken out (c555479).
[65] The partition of the build of c555479, ``make signoff`` from a clean
clone on an empty ``build/``: databases byte for byte those of rows 64 to
66. [66] Its whole sign-off beside the top's flow: SIGNOFF PASS, 29 passed,
the lock and record checks among them (power 46.849 mW, cell area
11,692 um2, die 28,576 um2, IR drop 0.406%, mutants 28 of 30).
[67] The top of that run: a buffer for each partition clock pin at the H
points; its ECO found 2 pins over a limit, added cells and routed the top
again. [68] Its whole sign-off beside the own checks: SIGNOFF
PASS, 30 passed, the levels and record checks among them (power 202.1 mW,
die 131,736 um2, IR drop 1.22%, mutants 26 of 30, setup +9.2 ps at SS,
hold +11.8 ps at FF); the record check passed against the figures of row
76 (wire length 324,852 um).

Records:

- Run record: first synthesis and TRANSFORM_LENGTH.
- Run record: trial placement (both levels, the RTL timing fixes, the
  utilization and the outline it implies).
- Run record: partition clock tree.
- Run record: top clock tree.
- Run record: partition routing and sign-off.
- Run record: top routing and sign-off.
- Run record: partition ECO.
- Run record: partition rebuild at the 54% outline.
- Run record: top rebuild at the 54% outline.
- Run record: stage times of ``make signoff``.
- Run record: release run (``make signoff``, bda88c7).
- Run record: the top's mutant survivors and signoff's proofs.
- Run record: partition area and power baseline.
- Run record: Liberty view correlation.
- Run record: release run of 1.1 (``make signoff``, fa45534).
- Run record: release run of 1.2 (``make signoff``, a8f2565; stopped, not ended).
- Run record: register clock gating.
- Run record: register bridge fields and derated SRAM hold (3c8ad14).
- Run record: clock insertion (``make signoff``, c555479).
- Run record: integration figures (measurements on the build of c555479
  for the integration notes and the specification).
