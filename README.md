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

The RTL has changed since the last release, by two refill repairs. The first
(commits 3621e84, 0fbe017 and eecc10e, run record [r19](runs/r19_refill_repair.rst))
brings a fill that completes during a stream of bank hits down to two fetch
cycles, and writes complete entries in turn, so a complete prefetch line is no
longer passed over while demand misses go on. The second (commit efa398e, run
record [r21](runs/r21_shared_refill_read.rst)) lets a fetch's read of the row
that the refill needs next serve the refill, so a fill in a loop over a line
still in the fill buffer also costs at most two fetch cycles. Five tests show
these faults on the old RTL and pass on the new, sign-off's mutant check
catches 30 of 30 mutants over all modules and 18 of 20 in control logic, and
the Murphi models pass with the new read-port rule.

The layout of the current RTL is not signed off yet. Run r21
([r21](runs/r21_shared_refill_read.rst)), a build from empty of commit efa398e
with `make signoff` and `--record` for both revisions, reached A0's sign-off
and stopped before B0:
- Its routed database held three input registers of `u_request` up to 34.4 ps
  after clk's mean arrival at SS, over the 30 ps target, which the ECO
  stage's port register trim could not mend: it only delayed early registers.
  Commit 290f853 moves the clock pin of a register more than 20 ps late one
  buffer up its tree, and the stage ran again with it. After round 1 every
  port register of clk was within 19.8 ps of the mean at SS.
- A0's ECO ended after eight rounds at +12.4 ps of setup at SS and +8.9 ps
  of hold at FF (flow's extraction), with `ring_clk_input_net` at 95.7 ps,
  under the 100 ps clock transition limit but over the stage's 80 ps goal.
- The trim had moved every register of both leaves of `clk_group22` up, so
  two leaf buffers drove nets with no load and no wire. The targets script
  then found two drivers unannotated in eco.spef and failed without measuring
  its four clock targets, and B0's ECO stopped on the same check. A0's
  `signoff run --record` otherwise passed every check that ran (section
  Sign-off of the record).
- Commit bb2dcd4 removes such unloaded leaf buffers in the trim and runs a
  clock round only when the repair can change a net. Its ECO, run on a copy
  of r21's routed database, removed the two buffers and ended after five
  rounds at +15.2 ps of setup at SS and +7.8 ps of hold at FF by the
  finishing stage's extraction, and the A0 views were written. The targets
  script met all 7 targets on it (clk port registers within 20.3 ps, clock
  nets up to 95.4 ps). That A0 has not been through `signoff run`, and B0's
  ECO on it has not run.

Until a build signs off, the current RTL has no signed-off layout, and the
committed views, runs/signoff.csv and the targets table below are still
release 1.0.2's, built from the RTL of abe3845. The ECO stage's clock net
repair (commits f3ca337, e87f728 and 0236ac6) is described in runs r19 and
r20, whose builds of the first repair's RTL did not reach sign-off.

Release 1.0.2 (commit d7bacfb, run r17, [release notes](doc/release_1.0.2.rst))
is the last release. One `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of d7bacfb with an empty build folder built every stage of A0 and B0
in 2 h 47 min and gave `SIGNOFF PASS kielce_ic: 30 passed` and `SIGNOFF PASS
kielce_ic_b0: 31 passed`, with `lock`, `rebuilt` 8 of 8 and `record` 18 of 18
passing for both and every own check passing. Every database, DEF, netlist
and view of that build is byte-equal to both of run r16's builds from empty
on another machine (SPEF and GDS but for their dates), so three builds of
the flow give one layout. Figures below come from that run
([r17](runs/r17_release_1_0_2.rst)) and from run r16
([r16](runs/r16_pin_access_cleared.rst)), whose builds it equals, unless a
row says otherwise. Run r18 ([r18](runs/r18_drc_draws.rst)) added DRC draws
on the same release build, and the directed run of the demand queue's last
slot. Releases 1.0 (e4fa2eb) and 1.0.1 (aa42b41) are
superseded; 1.0.1's A0 is 1.0.2's, and its B0 took another course.

Closed since release 1.0:
- Repeatable builds. The clock tree's mirroring step runs in a session of
  its own on the written tree database (`flow/scripts/cts_mirror.tcl`). The
  B0 stage frees the access point table in the table's order
  (`flow/scripts/clock_freeze.tcl`), and A0's ECO database is written again
  without the router's access points (`flow/scripts/eco_pin_access.tcl`),
  since the router orders them as its threads finish. No later stage, view
  or check reads them. `scripts/stage_hashes.sh` hashes every stage's
  database and view, with second hashes without dates and without access
  points. Run r16's record holds the table for two builds.
- Setup margin. A0's ECO and the B0 ECO repair setup to 20 ps and run a
  further round while setup at SS is under 10 ps. A0 ends at +20.4 ps after
  four rounds (release 1.0: +3.5 ps), for one more placed cell, 4 more hold
  buffers and SLVT 7.58% (7.53%). B0 ends at +18.6 ps after three rounds
  (release 1.0: +11.4 ps). Its setup repair added 9 and resized 46 cells
  over the rounds, SLVT rising from 7.44% to 7.49% (run r16).
- B0's clock wiring. The B0 stage holds every clock net as a special net
  with A0's shapes through each route, runs each route attempt in a router
  session of its own, and gives the clock nets A0's wires back. `make
  check-b0` compares every clock net's wires, vias and patches with A0's
  (`clock_wiring`): 0 of 4,060 nets differ. The check fails on release 1.0's
  B0 (3 nets) and on the bad input of `make check-b0-fault`.
- DRC beyond one draw (`make drc-draws`, `scripts/drc_windows.py`). On the
  release build, 18 draws of A0 cover 359 of the die's 620 windows and 19
  draws of B0 cover 363, with no marker in any (runs r17 and r18). Of the
  454 windows that hold a standard-cell row, they read 357 and 361. See the
  DRC line under Open for the windows that no draw reads.
- Release from one invocation from empty at the release commit, with the
  committed text views passing `rebuilt` (RB-5, runs r14 and r17).

Open:
- The layout and sign-off of A0 and B0 for the current RTL: A0's ECO with
  commit bb2dcd4, then B0's ECO and the sign-off of both from one build, and
  with them new views, runs/signoff.csv rows, release notes and integration
  notes (run r21).
- `ring_clk_input_net` reached 95.7 ps at SS in run r21, 4.3 ps under the
  clock transition limit. The input buffer beside the `ring_clk` pin is not
  one that the ECO stage's clock net repair moves or sizes.
- B0's hold slack at FF is 5.3 ps over its 10 ps uncertainty, and B0's setup
  repair works on placement estimates (routing took back 18.7 ps of round
  1's in run r16).
- DRC draws read most of the die but not all of it. Of its 620 windows,
  166 lie on the SRAMs alone (black boxes in the GDS under straps and
  wires), and the check draws none of them. Of the 454 with rows, 97 (A0)
  and 93 (B0) are read by no draw, and the last seeds added one to six
  windows each (run r18).
- The two control mutants that survive the testbench are not proved
  harmless. `make prove-mutants` shows that the argument for them needs two
  rules of the miss unit's environment and proves the refill's one. With 370
  asserted invariants of the queues, the entries and the issue record, it
  still leaves both mutants undecided within its time limit, so it fails and
  is a listed miss (doc/verification.rst).
- The demand order queue's last slot, once listed as unreachable, is
  reached: `make check-last-slot` fills it during a flush (run r18), so the
  slot is needed. The top-level testbench never fills it.
- Weaknesses that stay listed: the RTL check's 584 compare points that rest on
  random simulation (the fill-buffer macros' write data inputs among them),
  and the SRAMs' typical-only timing and planning power figures, which make
  every SRAM path and the power and IR figures estimates.

The RTL was frozen at commit abe3845, with a core of 191.052 by 305.640 um
(58,393 um2) and a die of 195.372 by 309.960 um (60,557 um2), which the
floorplan keeps for later RTL; the two refill repairs are the only changes since (the
specification's section RTL freeze). signoff/pending is empty; no locked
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

Sign-off figures are release 1.0.2's release run (run r17, commit d7bacfb,
RTL of abe3845), and the own scripts' figures are from the same run. They are
not yet renewed for the refill repair. B0's own limits (hold
uncertainty 10 ps, data transition 120 ps) are in its SDCs.

| Target | Specification | A0 (release 1.0.2) | B0 (release 1.0.2) |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +20.4 ps at SS, +180.2 ps at TT, +226.2 ps at FF | +18.6 ps at SS, +176.5 ps at TT, +224.3 ps at FF |
| Hold | A0: 5 ps uncertainty; B0: 10 ps | +29.1 ps at SS, +17.5 ps at TT, +10.7 ps at FF in both modes | +23.6 ps at SS, +12.5 ps at TT, +5.3 ps at FF in both modes |
| Port budgets | fq_ 765 ps, l2_ 640 ps, bp_/pf_ 530 ps, ring 4 ns | sdc, constrained and slack checks pass | same |
| Max transition, data | A0: 160 ps; B0: 120 ps | electrical check passes in both modes at SS, TT and FF | electrical check passes; worst data net 108.0 ps at SS (B0 survey) |
| Max transition, clock | 100 ps | 83.1 ps worst on any clock-net pin at SS (targets script) | 83.1 ps (targets script on B0) |
| Clock at port registers | within 30 ps of the mean, insertion at most 500 ps | 21.0 ps at SS, 18.2 ps at FF; mean insertion 424.8 ps at SS | 21.2 ps at SS, 18.3 ps at FF; 425.1 ps (check-b0) |
| SLVT share | at most 35% of cells | 7.58% of 60,783 cells (targets script) | 7.49% of 61,715 (check-b0) |
| Hold buffers | under 10% of cell area | 6.85% (7,733 buffers) | 6.76% (7,746 buffers) |
| B0 changes | at most 4% of A0's instances | n/a | 1.94%: 932 added, 247 resized, 0 moved; 0 of 4,060 clock nets rewired |
| Outline | 1.6:1, 52% initial utilization | 1.600, 52.03% (core 191.052 x 305.640 um) | frozen from A0 |
| Routing layers | signals on M1 to M7 | M2 to M7; routing and DRC checks pass; 18 DRC draws on the release build (359 of 620 windows), no marker (run r18) | same; 19 DRC draws (363 windows), no marker (run r18) |
| Static IR drop | within 3% per rail | 2.12% (14.9 mV) on VDD, 1.97% on VSS | 2.12% (14.9 mV) on VDD, 1.97% on VSS |
| Power | workload at TT | 134.6 mW, mostly in the SRAMs | 134.6 mW |
| Scan | full scan, 8 chains | 8 chains of 797 or 798 flops, shift simulated through every chain; scan_en settles in 1,299 ps of its 2 ns | shift simulated on B0's netlist; scan_en settles in 1,339 ps |
| Clock gating | throughout | 91.8% of 6,383 flops behind 569 clock gates | the same gates (clock tree frozen) |
| Throughput | one block per cycle on hits, 16 fills outstanding | 1000 blocks per kcycle with 24 fills outstanding | same RTL, B0 proved equal to A0 |
| Latency | grant sector and redirected hit within 5 cycles | asserted in every testbench run; all pass | same |
| Size | about 47,000 cells, MISS_ENTRIES 12 to 24 | 41,449 cells at synthesis; 60,783 placed cells | 61,715 standard cells |

### B0 ECO (release 1.0.2)

Instances changed against A0's 60,807 standard cells and macros: 932 added
(1.53%), 247 resized (0.41%), 0 moved (0.00%), 1.94% in all. A0's database
under B0's constraints (before) and B0 (after), one corner and one mode a
session (B0 survey of the release run, run r17; run r16's two builds gave the
same figures):

| Corner | Mode | Setup WNS before | after | Hold WNS before | after | Worst data net before | after |
|---|---|---|---|---|---|---|---|
| SS | func | +20.4 ps | +18.6 ps | +24.1 ps | +23.6 ps | 127.8 ps (150 nets over 120 ps) | 108.0 ps |
| SS | shift | +1,125.1 ps | +1,125.1 ps | +24.1 ps | +23.6 ps | 127.8 ps | 108.0 ps |
| FF | func | +226.2 ps | +224.3 ps | +5.7 ps | +5.3 ps | 120.0 ps (1 net over by under 0.1 ps) | 105.5 ps |
| FF | shift | +1,149.2 ps | +1,149.2 ps | +5.7 ps | +5.3 ps | 120.0 ps | 105.5 ps |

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
| `make drc-draws` | further draws of the drc check, each with its own `--seed` and folder, side by side (DRC_CONFIG, DRC_SEEDS, DRC_CORES), and the windows that they cover together with every draw's markers (`scripts/drc_windows.py`), counted also by each window's share of standard-cell rows (`scripts/window_rows.tcl`) |
| `bash scripts/stage_hashes.sh BUILD` | the hash of every stage's database and view of a build folder, for comparing two builds, with second hashes of each SPEF without its date, each GDS without its dates and each database without its pin access points (`scripts/odb_without_access_points.tcl`) |
| `make signoff` | every stage of A0 to the GDS, the hand-off views, A0's own scripts and `signoff run signoff/kielce_ic.toml`; beside it the B0 ECO and B0's views, then `make check-b0`, scan shift on B0's netlist and `signoff run signoff/kielce_ic_b0.toml` (hours from empty). `SIGNOFF_FLAGS`, `A0_SIGNOFF_FLAGS` and `B0_SIGNOFF_FLAGS` pass `--record` (renews that revision's rows of runs/signoff.csv) or `--release`, one of them a run |
| `make function` | the testbench, coverage and mutants through `signoff` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, outline, macros, pins, scan chains and routing layers against the plan |
| `make check-xprop` | four-state Icarus run: no unknown control output after reset, every register with a reset known at release and back at its reset value after a one-cycle reset |
| `make check-scan-shift` | shift patterns through all 8 chains of a netlist (SCAN_NETLIST=...) |
| `make check-targets` | SLVT share, hold-buffer area, clock-gated flops, port-register skew and insertion delay of a database (TARGETS_DB=..., TARGETS_SPEF=...) |
| `make check-last-slot` | directed Icarus run of the miss unit that fills the demand queue's last slot during a flush, with the L2's and the refill's rules kept (in CI) |
| `make check-targets-fault`, `check-xprop-fault`, `check-scan-shift-fault`, `check-floorplan-fault`, `check-last-slot-fault` | each own check on a bad input made at run time; passes only when the check fails and names the fault |
| `make check-def-wire-ends` | the wire-end script that B0's GDS is streamed through, on a small DEF, on a DEF without nets and with a bad copy of the script (in CI) |
| `make views`, `views-b0` | hand-off views of A0 into build/views, and of B0 into build/b0/views |
| `make views-text`, `views-text-a0`, `views-text-b0` | copy the small text views of both revisions, or one, into views/a0 and views/b0 |
| `make prove-mutants` | miters of the miss unit against the two surviving control mutants and bad inputs (`formal/mutants/run.sh`, up to 45 minutes a solver run); fails while either mutant is undecided; not in CI |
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
| formal/ | miters and proofs of the surviving control mutants |
| runs/ | run table and records |
| scripts/ | own checks and the layout picture |
| tests/cases/ | inputs written for the project's own checks |
