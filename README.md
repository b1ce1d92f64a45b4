# Kielce-IC

Kielce-IC (`kielce_ic`) is the 64 KB level-one instruction cache of one core of a
96-core server processor: four ways of 256 sets with 64-byte lines, one fetch per
cycle from the branch predictor, miss entries that merge requests and keep up to
24 fills outstanding on a TileLink-style L2 port, SEC-DED on the grant data and a
critical-sector bypass to the fetch queue. It is one flat block in ASAP7 at
850 MHz with 24 SRAM macros and about 41,400 cells.

![Layout of kielce_ic from run r13](doc/images/kielce_ic_layout.png)

The picture shows run r13's A0 final DEF and GDS (first build), drawn by `make pictures`
(`scripts/layout_picture.py`). Data macros are amber, tag macros green and
fill-buffer macros blue, each labelled with its wrapper instance. Standard
cells are grey on the pale rows, the white margins round the macros are their
keep-outs, and signal wires on M4 to M7 are light blue. North is at the top of
the 195.4 by 310.0 um die.

## Status

Release 1.0.1 (commit aa42b41, run r14, [release notes](doc/release_1.0.1.rst))
is the last release. One `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of aa42b41 with an empty build folder built every stage of A0 and B0
and gave `SIGNOFF PASS kielce_ic: 30 passed` and `SIGNOFF PASS kielce_ic_b0:
31 passed`, with `lock`, `rebuilt` 8 of 8 and `record` passing for both and
every own check passing. Figures below come from that run and from runs r13
and r14 ([r13](runs/r13_repeatable_build.rst), [r14](runs/r14_b0_and_release.rst)),
unless a row says otherwise. Release 1.0 (commit e4fa2eb) is superseded.

After the release, run r15 ([r15](runs/r15_database_differences.rst), commit
95142d2 and on) named every byte in which two builds' databases differ, took
B0's difference out, and signed off both revisions again at commit 95142d2
on run r13's first build (A0 as built, B0 rebuilt): `SIGNOFF PASS kielce_ic:
29 passed` and `SIGNOFF PASS kielce_ic_b0: 30 passed` with `--record`,
every own check passing, every figure equal to the release run's. Since
release 1.0.1:
- What the databases' differences hold. A0's ECO and final databases differ
  between builds only in the access point table: the router lists each
  point's instance pins, and numbers new points, in the order its threads
  finish (12 bytes between run r13's first build and the release build,
  375,222 between run r13's two builds). `scripts/stage_hashes.sh` now hashes
  each database also without its access points, and those hashes are equal
  for all three builds. The order cannot be reset through the database's
  calls and was a 'tool:' row in signoff/pending until run r16 below.
- B0's 42 bytes were the order of the access point table's free slots, which
  the B0 stage freed pin by pin in A0's thread order. It now frees them in the
  table's order (`flow/scripts/clock_freeze.tcl`), and B0 rebuilt on run
  r13's two A0 builds gave byte-equal databases.
- runs/signoff.csv recorded on the release build: `--record` runs of both
  revisions in the release build's folder passed and wrote a csv byte-equal
  to the committed one.
- B0's setup margin by path group: +16.6 ps at SS, 6.6 ps over the ECO's
  10 ps goal and 3.4 ps under its 20 ps repair aim, limited by the merge tag
  to the prefetch order queue (15 of the 20 worst paths).
- DRC on the release build: one further B0 draw (seed 9) passed with no
  marker, and B0's ten draws cover 323 of the die's 620 windows.

Run r16 ([r16](runs/r16_pin_access_cleared.rst), commits 718519f to
ce49cb4) took out the last difference: A0's ECO database is written again
without the router's access points (`flow/scripts/eco_pin_access.tcl`). Two
builds of commit 718519f from empty, on a new machine, gave byte-equal
databases at every stage of A0 and B0, equal DEF, netlists and text views,
and SPEF and GDS equal but for their dates; every A0 hash equals the release
build's except the ECO and final databases, whose access points are now
cleared. B0, built on an A0 database without access points, took another
course than release 1.0.1's (its global routing no longer starts from A0's
access points): setup +18.6 ps at SS after three rounds, 1,179 changed
instances (1.94%), hold +5.3 ps at FF. Its three timing models changed and
are committed (ce49cb4), with B0's rows of runs/signoff.csv. Sign-off on the
first build: `SIGNOFF PASS kielce_ic: 30 passed` at 718519f (`rebuilt` 8 of
8, `record` 18 of 18) and `SIGNOFF PASS kielce_ic_b0: 30 passed` with
`--record` at ce49cb4, every own check passing. DRC on that build: nine
draws of B0's new layout (315 of 620 windows) and three of A0 (224), no
marker. The 'tool:' row is gone and
signoff/pending is empty. No `--release` run has been made since, so release
1.0.1 (aa42b41) stays the release, and its B0 views differ from the current
commit's.

Closed since release 1.0:
- A0 builds repeatably. The clock tree's mirroring step runs in a session of
  its own on the written tree database (`flow/scripts/cts_mirror.tcl`). Two
  builds of A0 from empty in two folders gave equal databases at every stage
  through detailed routing, and an equal final DEF, netlist, SPEF (but its
  date line), GDS (but its dates) and every text view. One difference is named:
  the ECO's database holds about 20 of its 36,132 pin access points in
  another order (the router's threads); a dump of its instances, guides,
  vias and access points, and the equal DEF, netlist, SPEF and GDS, showed no
  other difference, and no view or check reads that order. The stage hashes of both builds are in the
  record, from `scripts/stage_hashes.sh`.
- A0's setup margin. The ECO repairs setup to 20 ps and runs a further round
  while setup at SS is under 10 ps: run r13 needed four rounds and ended at
  +20.4 ps (run r12: +3.5 ps), for one more placed cell, 4 more hold
  buffers (6.85% of the cell area, against 6.84%) and SLVT 7.58% (7.53%).
- A0 sign-off on run r13's first build, with `--record`: `SIGNOFF PASS
  kielce_ic: 29 passed; not applicable: frozen, antenna, levels, faults,
  record`, with `lock` 2 of 2 and `rebuilt` 8 of 8 against the views
  committed in 5cef231, and the four own scripts passed.
- DRC beyond one draw on A0 (`make drc-draws`, `scripts/drc_windows.py`):
  nine draws on run r13's A0 (the sign-off run's and seeds 1 to 8, 2 cores
  each) all passed with no judged marker, and cover 314 of the die's 620
  windows together, about half; the macros, black boxes in the GDS, take 41%
  of the die.
- B0's clock wiring: the B0 stage holds every clock net as a special net with
  A0's shapes through each route and gives it A0's wires back
  (`flow/scripts/clock_freeze.tcl`), and `make check-b0` compares every clock
  net's wires, vias and patches with A0's (`clock_wiring`). The check fails on
  release 1.0's B0 (the 3 nets) and on the bad input of `make check-b0-fault`.
- B0 on the repeatable A0 (run r14): the B0 stage runs every route attempt
  in a router session of its own, since the router does not see wires
  destroyed in the database after its first call in a session, and each
  further round starts from the routed, not the extracted, wires. B0 routed
  every round with 0 markers, 0 of 4,060 clock nets got wiring other than
  A0's, setup at SS ended at +16.6 ps after three rounds, and 1,209
  instances changed (1.99%). Two B0 builds gave equal DEF, netlist, text
  views, SPEF and GDS but their dates; the release run's B0 database is
  byte-equal to the committed build's.
- DRC draws on B0: nine draws, no marker, 315 of the 620 windows.
- Release 1.0.1 from one invocation from empty, as above.

Open:
- No release from one invocation at the current commit: the B0 views
  changed in run r16, after release 1.0.1, and no `--release` run has been
  made on them.
- B0's hold slack at FF is 5.3 ps over its 10 ps uncertainty, and B0's setup
  repair works on placement estimates (routing took back up to 38 ps in a
  round).
- DRC draws cover about half of the die's windows on each revision (A0 314
  in run r13; B0's current layout 315 of 620 in run r16); further draws add
  few new windows each.
- Weaknesses that stay listed: the order queue's unreachable last slot and the
  two surviving mutants (doc/verification.rst), the RTL check's 584 compare
  points that rest on random simulation, and the SRAMs' typical-only timing
  and planning power figures, which make every SRAM path and the power and IR
  figures estimates.

The RTL is frozen at commit abe3845, with a core of 191.052 by 305.640 um
(58,393 um2) and a die of 195.372 by 309.960 um (60,557 um2); see the
specification's section RTL freeze. signoff/pending is empty; no locked
limit misstates the requirements.

Closed before release 1.0, and still true: the specification, interface,
design review table, verification notes, protocol models and integration notes
([doc/](doc/)); the two Murphi models of the miss rules (`make model`, not in
CI); the RTL of every unit, lint-clean at MISS_ENTRIES 12, 16 and 24; the
self-checking testbench (twelve runs, 1000 hit blocks per kcycle, mutants 30
of 30 and 18 of 20, coverage 99.7% of lines and 99.2% of branches, in CI);
constraints for both modes of both revisions; every stage from synthesis to
the GDS as our own OpenROAD stages; the hand-off views of both revisions; and
the own checks, each seen to fail on a bad input. CI (`make ci`) passed on a
clean clone of e4fa2eb in about 15 minutes, and on clean clones of later commits since.

## Targets against results

Sign-off figures are release 1.0.1's release run (run r14, commit aa42b41),
which equal those of the committed build (run r13's A0 and run r14's B0 on
it); the own scripts' figures are from the same runs. B0 at the current
commit is run r16's, whose figures are in the section after next. B0's own limits (hold uncertainty 10 ps, data transition 120 ps)
are in its SDCs.

| Target | Specification | A0 (release 1.0.1) | B0 (release 1.0.1) |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +20.4 ps at SS, +180.2 ps at TT, +226.2 ps at FF | +16.6 ps at SS, +179.6 ps at TT, +227.7 ps at FF |
| Hold | A0: 5 ps uncertainty; B0: 10 ps | +29.1 ps at SS, +17.5 ps at TT, +10.7 ps at FF in both modes | +24.4 ps at SS, +12.7 ps at TT, +5.3 ps at FF in both modes |
| Port budgets | fq_ 765 ps, l2_ 640 ps, bp_/pf_ 530 ps, ring 4 ns | sdc, constrained and slack checks pass | same |
| Max transition, data | A0: 160 ps; B0: 120 ps | electrical check passes in both modes at SS, TT and FF | electrical check passes; worst data net 111.8 ps at SS (B0 survey) |
| Max transition, clock | 100 ps | 83.1 ps worst on any clock-net pin at SS (targets script) | 83.1 ps (targets script on B0) |
| Clock at port registers | within 30 ps of the mean, insertion at most 500 ps | 21.0 ps at SS, 18.2 ps at FF; mean insertion 424.8 ps at SS | 21.3 ps at SS, 18.3 ps at FF; 425.1 ps (check-b0) |
| SLVT share | at most 35% of cells | 7.58% of 60,783 cells (targets script) | 7.50% of 61,733 (check-b0) |
| Hold buffers | under 10% of cell area | 6.85% (7,733 buffers) | 6.76% (7,746 buffers) |
| B0 changes | at most 4% of A0's instances | n/a | 1.99%: 950 added, 259 resized, 0 moved; 0 of 4,060 clock nets rewired |
| Outline | 1.6:1, 52% initial utilization | 1.600, 52.03% (core 191.052 x 305.640 um) | frozen from A0 |
| Routing layers | signals on M1 to M7 | M2 to M7; routing and DRC checks pass; 9 DRC draws in all, no marker | same; 9 DRC draws in all, no marker |
| Static IR drop | within 3% per rail | 2.12% (14.9 mV) on VDD, 1.97% on VSS | 2.12% (14.9 mV) on VDD, 1.97% on VSS |
| Power | workload at TT | 134.6 mW, mostly in the SRAMs | 134.6 mW |
| Scan | full scan, 8 chains | 8 chains of 797 or 798 flops, shift simulated through every chain; scan_en settles in 1,299 ps of its 2 ns | shift simulated on B0's netlist; scan_en settles in 1,339 ps |
| Clock gating | throughout | 91.8% of 6,383 flops behind 569 clock gates | the same gates (clock tree frozen) |
| Throughput | one block per cycle on hits, 16 fills outstanding | 1000 blocks per kcycle with 24 fills outstanding | same RTL, B0 proved equal to A0 |
| Latency | grant sector and redirected hit within 5 cycles | asserted in every testbench run; all pass | same |
| Size | about 47,000 cells, MISS_ENTRIES 12 to 24 | 41,449 cells at synthesis; 60,783 placed cells | 61,733 standard cells |

### B0 ECO (run r14, release 1.0.1)

Instances changed against A0's 60,807 standard cells and macros: 950 added
(1.56%), 259 resized (0.43%), 0 moved (0.00%), 1.99% in all. A0's database
under B0's constraints (before) and B0 (after), one corner and one mode a
session (B0 survey of run r14's first build; the release build's B0 database
is byte-equal):

| Corner | Mode | Setup WNS before | after | Hold WNS before | after | Worst data net before | after |
|---|---|---|---|---|---|---|---|
| SS | func | +20.4 ps | +16.6 ps | +24.1 ps | +24.4 ps | 127.8 ps (150 nets over 120 ps) | 111.8 ps |
| SS | shift | +1,125.1 ps | +1,125.1 ps | +24.1 ps | +24.4 ps | 127.8 ps | 111.8 ps |
| FF | func | +226.2 ps | +227.7 ps | +5.7 ps | +5.3 ps | 120.0 ps (1 net over by under 0.1 ps) | 105.1 ps |
| FF | shift | +1,149.2 ps | +1,149.2 ps | +5.7 ps | +5.3 ps | 120.0 ps | 105.1 ps |

### B0 at the current commit (run r16)

B0's stage on run r16's first build (commit 718519f; the second build's B0
is byte-equal), signed off with `--record` at ce49cb4 (report.json of that
run; check-b0 for the counts):

| Figure | SS | TT | FF |
|---|---|---|---|
| Setup WNS, func | +18.6 ps | +176.5 ps | +224.3 ps |
| Hold WNS, func and shift | +23.6 ps | +12.5 ps | +5.3 ps |
| Setup WNS, shift | +1,125.1 ps | +1,140.8 ps | +1,149.2 ps |

Instances changed against A0's 60,807: 932 added (1.53%), 247 resized
(0.41%), 0 moved, 1.94% in all; 0 of 4,060 clock nets rewired; SLVT 7.49% of
61,715 cells; hold buffers 6.76% of the cell area; worst data net 108.0 ps at
SS and 105.5 ps at FF (B0 survey); port registers within 21.2 ps of the mean
at SS and 18.3 ps at FF, mean insertion 425.1 ps at SS; power 134.6 mW at TT;
static IR drop 2.12% (14.9 mV); wire 767,449 um.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command, which
judges every check), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator 5, Icarus Verilog 13 and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; no kit file is copied here.

The test command, which CI runs:

    make ci

It runs, side by side, `signoff run signoff/kielce_ic.toml --only
lock,design,bench,coverage,mutants` and the flow through detailed placement, then
`signoff run --early` on the placed database, the floorplan and scan check, and
the four-state check with its bad inputs. Other targets:

| Target | What it does |
|---|---|
| `make flow-place` | synthesis, floorplan, power grid, taps, global placement, scan, detailed placement under build/flow |
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-eco`, `flow-finish` | clock tree and repair (then mirroring, in a session of its own), global routing and repair, detailed routing with fill and extraction, the ECO on the routed database (repair from extracted parasitics in rounds), the final database and GDS |
| `make flow-b0` | the B0 ECO on A0's final database into build/b0 (each route attempt in a router session of its own, clock nets held with A0's wiring), with B0's figures before and after at SS and FF in both modes |
| `make b0-survey`, `make setup-paths` | A0's final database under B0's constraints, counted by class; the 20 worst setup paths of each mode |
| `make check-b0`, `check-b0-fault` | B0 against A0: changed instances against 4% of the base, macros and flops in place, clock-tree cells and every clock net's wiring unchanged, SLVT and hold-buffer caps, port-register skew and insertion delay unchanged; and the same check on eight bad inputs |
| `make drc-draws` | further draws of the drc check, each with its own `--seed` and folder, side by side (DRC_CONFIG, DRC_SEEDS, DRC_CORES), and the windows that they cover together with every draw's markers (`scripts/drc_windows.py`) |
| `bash scripts/stage_hashes.sh BUILD` | the hash of every stage's database and view of a build folder, for comparing two builds, with second hashes of each SPEF without its date, each GDS without its dates and each database without its pin access points (`scripts/odb_without_access_points.tcl`) |
| `make signoff` | every stage of A0 to the GDS, the hand-off views, A0's own scripts and `signoff run signoff/kielce_ic.toml`; beside it the B0 ECO and B0's views, then `make check-b0`, scan shift on B0's netlist and `signoff run signoff/kielce_ic_b0.toml` (hours from empty). `SIGNOFF_FLAGS`, `A0_SIGNOFF_FLAGS` and `B0_SIGNOFF_FLAGS` pass `--record` (renews that revision's rows of runs/signoff.csv) or `--release`, one of them a run |
| `make function` | the testbench, coverage and mutants through `signoff` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, outline, macros, pins, scan chains and routing layers against the plan |
| `make check-xprop` | four-state Icarus run: no unknown control output after reset, every register with a reset known at release and back at its reset value after a one-cycle reset |
| `make check-scan-shift` | shift patterns through all 8 chains of a netlist (SCAN_NETLIST=...) |
| `make check-targets` | SLVT share, hold-buffer area, clock-gated flops, port-register skew and insertion delay of a database (TARGETS_DB=..., TARGETS_SPEF=...) |
| `make check-targets-fault`, `check-xprop-fault`, `check-scan-shift-fault`, `check-floorplan-fault` | each own check on a bad input made at run time; passes only when the check fails and names the fault |
| `make check-def-wire-ends` | the wire-end script that B0's GDS is streamed through, on a small DEF, on a DEF without nets and with a bad copy of the script (in CI) |
| `make views`, `views-b0` | hand-off views of A0 into build/views, and of B0 into build/b0/views |
| `make views-text`, `views-text-a0`, `views-text-b0` | copy the small text views of both revisions, or one, into views/a0 and views/b0 |
| `make model` | the Murphi models of the miss rules (needs the `rumur` package; not in CI) |

Each flow stage saves its database under build/flow and is redone only when the
content of its inputs or settings changes. The thread counts are pinned in
flow/flow.mk: eight for every stage, fourteen for detailed routing and the
ECO, which run alone. `ROUTE_PASSES=N` stops detailed routing after N passes.

The design is one flat level with no hardened partition, so there is no
hierarchy to time flat, and `make signoff` runs the command once for each
revision.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model, SRAM simulation models |
| constraints/ | SDC for the `func` and `shift` modes of A0 and of B0, and each revision's flow constraints, which are `func` with the scan ports left free for repair |
| flow/ | synthesis settings and our OpenROAD stages |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, verification, integration and release notes |
| views/ | committed text views of A0 and B0 (generated by `make views-text`) |
| model/ | Murphi models of the miss rules |
| runs/ | run table and records |
| scripts/ | own checks and the layout picture |
| tests/cases/ | inputs written for the project's own checks |
