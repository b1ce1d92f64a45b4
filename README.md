# Kielce-IC

Kielce-IC (`kielce_ic`) is the 64 KB level-one instruction cache of one core of a
96-core server processor: four ways of 256 sets with 64-byte lines, one fetch per
cycle from the branch predictor, miss entries that merge requests and keep up to
24 fills outstanding on a TileLink-style L2 port, SEC-DED on the grant data and a
critical-sector bypass to the fetch queue. It is one flat block in ASAP7 at
850 MHz with 24 SRAM macros and about 41,400 cells.

![Layout of kielce_ic from run r12](doc/images/kielce_ic_layout.png)

The picture shows run r12's A0 final DEF and GDS, drawn by `make pictures`
(`scripts/layout_picture.py`). Data macros are amber, tag macros green and
fill-buffer macros blue, each labelled with its wrapper instance. Standard
cells are grey on the pale rows, the white margins round the macros are their
keep-outs, and signal wires on M4 to M7 are light blue. North is at the top of
the 195.4 by 310.0 um die.

## Status

Release 1.0 is **signed off** at commit e4fa2eb, from run r12
([record](runs/r12_release_build.rst), [release notes](doc/release_1.0.rst)):
a fresh clone with build/ as an empty folder, in which every A0 stage and
A0's views were built once, and B0 and its views from that A0 (twice: the
first B0 build wrote its database after extraction and failed sign-off).
At the release commit, `make signoff SIGNOFF_FLAGS=--release` redid no stage
and ran both revisions' own checks and sign-off runs on that build:

- A0 (`signoff/kielce_ic.toml`): `SIGNOFF PASS kielce_ic: 29 passed; not applicable: lock, frozen, antenna, levels, faults`, and the four own scripts passed
- B0 (`signoff/kielce_ic_b0.toml`): `SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: lock, antenna, levels, faults` (frozen 6 of 6 and equiv against A0 among them), and `make check-b0` (11 checks) and scan shift on B0's netlist passed

In both runs `lock` is not applicable, because the clone has no copy of the
locked limits' source beside it; `signoff lock` in the working checkout passes.
B0's figures were first written into [runs/signoff.csv](runs/signoff.csv) by a
sign-off run with `--record`, which also passed, since the command takes
`--record` and `--release` only in separate runs. signoff/pending is empty.

The RTL is frozen at commit abe3845, with a core of 191.052 by 305.640 um
(58,393 um2) and a die of 195.372 by 309.960 um (60,557 um2); see the
specification's section RTL freeze.

Closed:
- Specification, interface, design review table, verification notes, protocol
  models, integration notes and release notes ([doc/](doc/)).
- Two Murphi models of the miss rules (`make model`): both pass, and each fails
  with one rule broken at a time.
- RTL of every unit, lint-clean at MISS_ENTRIES 12, 16 and 24, frozen.
- Self-checking testbench from the specification: twelve runs pass on the RTL;
  the workload gives 1000 hit blocks per kcycle. Mutants 30 of 30 and 18 of 20
  caught (both survivors argued in doc/verification.rst), coverage 99.7% of
  lines and 99.2% of branches, all in CI.
- Constraints for the `func` and `shift` modes, and B0's own for both modes
  with the specification's B0 hold uncertainty and data transition limit.
- Every stage from synthesis to the GDS as our own OpenROAD stages, the ECO on
  A0's routed database in up to three rounds, and the B0 ECO
  (`flow/scripts/eco_b0.tcl`, `make flow-b0`) scripted onto A0's final
  database: 1,219 changed instances (2.00% of 60,806) in run r12, with every
  clock-tree cell, flop, macro and pin locked. Since commit 06db655 its
  database and DEF are the ones written before the last extraction: the wires
  that extraction had reordered failed routing, drc and lvs in run r12's
  first B0 build.
- Hand-off views of both revisions (`make views`, `make views-b0`): GDS, LEF,
  Liberty at SS, TT and FF (each written with one corner loaded, from
  constraints without driving cells), netlists, SPEF, SDC by mode, pin order
  and SRAM power figures. The text views are committed in views/a0 and views/b0
  from run r12, and both sign-off runs found them equal to the build.
- Own checks: scan shift through all 8 chains (on A0's and B0's netlists),
  four-state reset check, SLVT share, hold-buffer share, clock-gated share,
  port-register skew, insertion delay and clock-net transition, floorplan and
  scan targets, B0 against A0 (changes against 4% of the base, macros and
  flops in place, clock tree unchanged, port-register skew and insertion delay
  unchanged), the DEF wire-end script; each seen to fail on a bad input.
- CI (`make ci`) passes on a clean clone of commit e4fa2eb: 7 of 7 steps,
  about 15 minutes. The later commit changes documents only.

Open and listed (details in the [release notes](doc/release_1.0.rst)):
- Two builds of one commit on one machine, at the same thread counts, differ
  in the clock-tree stage alone: two cells of about 60,800 get another
  orientation in its last mirroring step, while every other stage, given the
  same input database, repeats byte for byte (run r12). The final database and
  the layout-dependent views therefore differ from build to build: the
  functional SDC's reference register for the port budgets and the timing
  models' figures. The committed views are run r12's; a later build can fail
  `[[rebuilt]]` on them. The cause inside the stage is not found.
- A0's setup margin at SS is 3.5 ps in run r12 (7.5 ps in run r9).
- B0's route gave new wires to 3 of A0's 4,058 clock nets, although none was
  ripped up; their cells, places and sinks are A0's.
- Weaknesses that stay listed: the order queue's unreachable last slot and the
  two surviving mutants (doc/verification.rst), the RTL check's 584 compare
  points that rest on random simulation, DRC on 124 of the die's 620 windows,
  and the SRAMs' typical-only timing and planning power figures, which make
  every SRAM path and the power and IR figures estimates.

## Targets against results

A0 and B0 figures are from run r12's release sign-off runs at commit e4fa2eb,
unless the row says otherwise. B0's own limits (hold uncertainty 10 ps, data
transition 120 ps) are in its SDCs.

| Target | Specification | A0 | B0 |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +3.5 ps at SS, +181.2 ps at TT, +230.2 ps at FF | +11.4 ps at SS, +179.9 ps at TT, +227.5 ps at FF |
| Hold | A0: 5 ps uncertainty; B0: 10 ps | +29.3 ps at SS, +17.4 ps at TT, +11.0 ps at FF in both modes | +22.7 ps at SS, +12.1 ps at TT, +5.6 ps at FF in both modes |
| Port budgets | fq_ 765 ps, l2_ 640 ps, bp_/pf_ 530 ps, ring 4 ns | sdc, constrained and slack checks pass | same |
| Max transition, data | A0: 160 ps; B0: 120 ps | electrical check passes in both modes at SS, TT and FF | electrical check passes; worst data net 108.2 ps at SS (B0 survey) |
| Max transition, clock | 100 ps | 83.0 ps worst on any clock-net pin at SS (targets script) | 83.1 ps (targets script on B0) |
| Clock at port registers | within 30 ps of the mean, insertion at most 500 ps | 21.8 ps at SS, 16.6 ps at FF; mean insertion 423.0 ps at SS | 22.0 ps at SS, 16.5 ps at FF; 422.9 ps (check-b0) |
| SLVT share | at most 35% of cells | 7.53% of 60,782 cells (targets script) | 7.45% of 61,751 (check-b0) |
| Hold buffers | under 10% of cell area | 6.84% (7,729 buffers) | 6.76% (7,746 buffers) |
| B0 changes | at most 4% of A0's instances | n/a | 2.00%: 969 added, 250 resized, 0 moved |
| Outline | 1.6:1, 52% initial utilization | 1.600, 52.03% (core 191.052 x 305.640 um) | frozen from A0 |
| Routing layers | signals on M1 to M7 | M2 to M7; routing and DRC checks pass | same |
| Static IR drop | within 3% per rail | 2.12% (14.9 mV) on VDD, 1.97% on VSS | 2.12% (14.9 mV) on VDD, 1.97% on VSS |
| Power | workload at TT | 134.6 mW, mostly in the SRAMs | 134.6 mW |
| Scan | full scan, 8 chains | 8 chains of 797 or 798 flops, shift simulated through every chain; scan_en settles in 1,302 ps of its 2 ns | shift simulated on B0's netlist; scan_en settles in 1,295 ps |
| Clock gating | throughout | 91.8% of 6,383 flops behind 569 clock gates | the same gates (clock tree frozen) |
| Throughput | one block per cycle on hits, 16 fills outstanding | 1000 blocks per kcycle with 24 fills outstanding | same RTL, B0 proved equal to A0 |
| Latency | grant sector and redirected hit within 5 cycles | asserted in every testbench run; all pass | same |
| Size | about 47,000 cells, MISS_ENTRIES 12 to 24 | 41,449 cells at synthesis; 60,782 placed cells | 61,751 standard cells |

### B0 ECO (run r12)

Instances changed against A0's 60,806 standard cells and macros: 969 added
(1.59%), 250 resized (0.41%), 0 moved (0.00%), 2.00% in all. A0's database
under B0's constraints (before) and B0 (after), one corner and one mode a
session:

| Corner | Mode | Setup WNS before | after | Hold WNS before | after | Worst data net before | after |
|---|---|---|---|---|---|---|---|
| SS | func | +3.5 ps | +11.4 ps | +24.3 ps | +22.7 ps | 127.8 ps (141 nets over 120 ps) | 108.2 ps |
| SS | shift | +1,125.1 ps | +1,125.1 ps | +24.3 ps | +22.7 ps | 127.8 ps | 108.2 ps |
| FF | func | +230.2 ps | +227.5 ps | +6.0 ps | +5.6 ps | 121.9 ps (1 net over) | 103.4 ps |
| FF | shift | +1,149.2 ps | +1,149.2 ps | +6.0 ps | +5.6 ps | 121.9 ps | 103.4 ps |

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
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-eco`, `flow-finish` | clock tree and repair, global routing and repair, detailed routing with fill and extraction, the ECO on the routed database (repair from extracted parasitics in rounds), the final database and GDS |
| `make flow-b0` | the B0 ECO on A0's final database into build/b0, with B0's figures before and after at SS and FF in both modes |
| `make b0-survey`, `make setup-paths` | A0's final database under B0's constraints, counted by class; the 20 worst setup paths of each mode |
| `make check-b0`, `check-b0-fault` | B0 against A0: changed instances against 4% of the base, macros and flops in place, SLVT and hold-buffer caps, port-register skew and insertion delay unchanged; and the same check on seven bad inputs |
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
