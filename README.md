# Kielce-IC

Kielce-IC (`kielce_ic`) is the 64 KB level-one instruction cache of one core of a
96-core server processor: four ways of 256 sets with 64-byte lines, one fetch per
cycle from the branch predictor, miss entries that merge requests and keep up to
24 fills outstanding on a TileLink-style L2 port, SEC-DED on the grant data and a
critical-sector bypass to the fetch queue. It is one flat block in ASAP7 at
850 MHz with 24 SRAM macros and about 42,600 cells at synthesis.

![Layout of kielce_ic from run r22](doc/images/kielce_ic_layout.png)

The picture shows run r22's A0 final DEF and GDS, drawn by `make pictures`
(`scripts/layout_picture.py`). Data macros are amber, tag macros green and
fill-buffer macros blue, each labelled with its wrapper instance. Standard
cells are grey on the pale rows, the white margins round the macros are their
keep-outs, and signal wires on M4 to M7 are light blue. North is at the top of
the 195.4 by 310.0 um die.

## Status

The RTL has changed since release 1.0.2, by two refill repairs. The first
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

Both revisions of this RTL are signed off in run r22
([r22](runs/r22_signoff_records.rst)), which wrote the committed views and
runs/signoff.csv with `--record`:
- A0: `SIGNOFF PASS kielce_ic: 29 passed; not applicable: frozen, antenna,
  levels, faults, record`, and every own check passed, the targets script
  with all 7 targets met.
- B0: `SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: antenna,
  levels, faults, record`, with `make check-b0` (12 checks, 0 of 4,243 clock nets
  rewired) and scan shift on B0's netlist passing.

Run r22 is not a build from empty. Its A0 stages up to detailed routing are
run r21's build from empty of efa398e, and its ECO ran on a copy of them
with the ECO stage of commit bb2dcd4, whose content every later commit
keeps.

Run r23 ([r23](runs/r23_release_1_1.rst)) is the release build: one `make
signoff SIGNOFF_FLAGS=--release` from an empty build folder, at commit
c74e1b5's content. It built every stage of A0 and B0 and A0's views. Every
A0 database and view is byte-equal to runs r21 and r22 (SPEF and GDS but
for their dates), and so are B0's database, DEF and netlist, the only B0
files compared. A0's `signoff run --release` gave `SIGNOFF PASS kielce_ic:
30 passed; not applicable: frozen, antenna, levels, faults`, with `lock`,
`rebuilt` 8 of 8, `record` 18 of 18 and every own check passing. The run was
stopped at 22:45, during the B0 survey, after B0's stage had written its
database, DEF, netlist, SPEF and GDS and before B0's views, own checks and
`signoff run --release`, so B0 has no release verdict yet and no release
covers the current RTL. B0's sign-off figures are run r22's.

The ECO stage's additions since release 1.0.2 are part of the flow at every
commit, not patches of one layout: the clock net repair (commits f3ca337,
e87f728 and 0236ac6, runs r19 and r20) and the port register trim's late
registers and unloaded leaf buffers (commits 290f853 and bb2dcd4, run r21).
No script or patch of an earlier ECO or metal change is left that this
layout no longer needs: A0's ECO and the B0 ECO are scripted stages of
`make signoff`, and no layout-specific patch has been committed.

Release 1.0.2 (commit d7bacfb, run r17, [release notes](doc/release_1.0.2.rst))
is the release of the RTL of abe3845. One `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of d7bacfb with an empty build
folder built every stage of A0 and B0 in 2 h 47 min and signed both off,
and every database, DEF, netlist and view of that build is byte-equal to
both of run r16's builds from empty on another machine (SPEF and GDS but
for their dates). Run r18 ([r18](runs/r18_drc_draws.rst)) added DRC draws
on that build, and the directed run of the demand queue's last slot.
Releases 1.0 (e4fa2eb) and 1.0.1 (aa42b41) are superseded.

Closed since release 1.0, and true of the current flow:
- Repeatable builds. The clock tree's mirroring step runs in a session of
  its own on the written tree database (`flow/scripts/cts_mirror.tcl`). The
  B0 stage frees the access point table in the table's order
  (`flow/scripts/clock_freeze.tcl`), and A0's ECO database is written again
  without the router's access points (`flow/scripts/eco_pin_access.tcl`),
  since the router orders them as its threads finish. No later stage, view
  or check reads them. `scripts/stage_hashes.sh` hashes every stage's
  database and view, with second hashes without dates and without access
  points. Run r16's record holds the table for two builds of release
  1.0.2's RTL. For the current RTL, run r23's build from empty is
  byte-equal to run r21's up to detailed routing and to run r22's from the
  ECO to B0's stage, in every file compared.
- Setup margin in A0. A0's ECO repairs setup to 20 ps and runs a further
  round while setup at SS is under 10 ps, up to eight rounds. For the
  current RTL it ended after five rounds at +15.2 ps at SS (run r22).
- B0's clock wiring. The B0 stage holds every clock net as a special net
  with A0's shapes through each route, runs each route attempt in a router
  session of its own, and gives the clock nets A0's wires back. `make
  check-b0` compares every clock net's wires, vias and patches with A0's
  (`clock_wiring`): 0 of 4,243 nets differ in run r22. The check fails on
  release 1.0's B0 (3 nets) and on the bad input of `make check-b0-fault`.
- DRC beyond one draw (`make drc-draws`, `scripts/drc_windows.py`). On
  release 1.0.2's build, 18 draws of A0 cover 359 of the die's 620 windows
  and 19 draws of B0 cover 363, with no marker in any (runs r17 and r18).
  The current layout has had only the one draw of each `signoff run`, with
  no marker (see Open).
- Release from one invocation from empty at the release commit, with the
  committed text views passing `rebuilt` (RB-5, runs r14 and r17).

Open:
- The release of the current RTL. Run r23's build folder holds every stage
  of both revisions and A0's views; B0's views, own checks and `signoff run
  --release`, and the release notes, are still to run and be written. `make
  signoff SIGNOFF_FLAGS=--release` in that folder redoes no stage, writes
  B0's views and runs both revisions' own checks and sign-off (about an
  hour and a quarter); one invocation from empty took 5 h 2 min up to B0's
  stage in run r23, beside other runs.
- B0's setup margin. The B0 stage ran its three rounds (`B0_ROUNDS`) and
  ended at +1.3 ps of setup at SS, under its 10 ps goal: routing took back
  most of each round's repair (-26.1 ps after round 1, -13.4 ps after round
  2), because the repair times the nets it creates from placement (run
  r22). The slack is positive at every corner, so B0 meets its limits, but
  with little margin. B0's hold slack at FF is 5.4 ps over its 10 ps
  uncertainty.
- `ring_clk_input_net` reaches 95.4 ps at SS in A0 and 95.7 ps in B0 (run
  r22), under the 100 ps clock transition limit by 4.6 ps and 4.3 ps. The
  input buffer beside the `ring_clk` pin is not one that the ECO stage's
  clock net repair moves or sizes.
- DRC draws of the current layout. `make drc-draws` has not been run on it:
  only the one draw of each revision's `signoff run` has read it, with no
  marker. On release 1.0.2's layout, of the die's 620 windows, 166 lie on
  the SRAMs alone (black boxes in the GDS under straps and wires) and no
  draw reads them, and of the 454 with rows 97 (A0) and 93 (B0) were read
  by none of 18 and 19 draws (run r18).
- The two control mutants that survive the testbench are not proved
  harmless. `make prove-mutants` shows that the argument for them needs two
  rules of the miss unit's environment and proves the refill's one. With 370
  asserted invariants of the queues, the entries and the issue record, it
  still leaves both mutants undecided within its time limit, so it fails and
  is a listed miss (doc/verification.rst).
- The demand order queue's last slot, once listed as unreachable, is
  reached: `make check-last-slot` fills it during a flush (run r18), so the
  slot is needed. The top-level testbench never fills it.
- Weaknesses that stay listed: the RTL check's 584 of 22,774 compare points
  that rest on random simulation in run r22's A0 (the fill-buffer macros'
  write data inputs among them), and the SRAMs' typical-only timing and
  planning power figures, which make every SRAM path and the power and IR
  figures estimates.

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

Sign-off figures are from run r22's `signoff run --record` of each revision
(RTL of efa398e, both refill repairs), and the own scripts' figures from the
same run. B0's own limits (hold uncertainty 10 ps, data transition
120 ps) are in its SDCs.

| Target | Specification | A0 | B0 |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +15.2 ps at SS, +157.9 ps at TT, +208.3 ps at FF | +1.3 ps at SS, +157.4 ps at TT, +207.8 ps at FF |
| Hold | A0: 5 ps uncertainty; B0: 10 ps | +17.3 ps at SS, +13.2 ps at TT, +8.0 ps at FF in both modes | +10.2 ps at SS, +7.6 ps at TT, +5.4 ps at FF in both modes |
| Port budgets | fq_ 765 ps, l2_ 640 ps, bp_/pf_ 530 ps, ring 4 ns | sdc, constrained and slack checks pass | same |
| Max transition, data | A0: 160 ps; B0: 120 ps | electrical check passes in both modes at SS, TT and FF; worst 127.9 ps at SS | electrical check passes; worst data net 111.2 ps at SS (B0 survey) |
| Max transition, clock | 100 ps | 95.4 ps worst on any clock-net pin at SS, at the ring_clk root buffer's input (targets script) | 95.7 ps (targets script on B0) |
| Clock at port registers | within 30 ps of the mean, insertion at most 500 ps | clk 20.3 ps at SS, 12.2 ps at FF, ring_clk 22.2 ps at SS; mean insertion 425.8 ps at SS | clk 20.3 ps at SS, 12.2 ps at FF, ring_clk 21.3 ps at SS; 425.9 ps (check-b0) |
| SLVT share | at most 35% of cells | 8.67% of 62,892 cells (targets script) | 8.63% of 63,910 (check-b0) |
| Hold buffers | under 10% of cell area | 6.79% (7,858 buffers) | 6.71% (7,889 buffers) |
| B0 changes | at most 4% of A0's instances | n/a | 2.06%: 1,018 added, 278 resized, 0 moved; 0 of 4,243 clock nets rewired |
| Outline | 1.6:1, 52% initial utilization | 1.600; the frozen core of 191.052 x 305.640 um, 52.03% at the freeze and 52.24% with the current RTL | frozen from A0 |
| Routing layers | signals on M1 to M7 | M2 to M7; routing and DRC checks pass (one draw, 124 of 620 windows, no marker); no further draws on this layout | same |
| Static IR drop | within 3% per rail | 2.12% (14.8 mV) on VDD, 1.97% on VSS | 2.12% (14.8 mV) on VDD, 1.97% on VSS |
| Power | workload at TT | 134.9 mW, mostly in the SRAMs | 134.9 mW |
| Scan | full scan, 8 chains | 8 chains of 799 or 798 flops, shift simulated through every chain; scan_en settles in 1,160.8 ps of its 2 ns | shift simulated on B0's netlist; scan_en settles in 1,147.8 ps |
| Clock gating | throughout | 91.7% of 6,390 flops behind 594 clock gates | the same gates (clock tree frozen) |
| Throughput | one block per cycle on hits, 16 fills outstanding | 1000 blocks per kcycle with 24 fills outstanding | same RTL, B0 proved equal to A0 |
| Latency | grant sector and redirected hit within 5 cycles | asserted in every testbench run; all pass | same |
| Size | about 47,000 cells, MISS_ENTRIES 12 to 24 | 42,571 cells at synthesis; 62,892 placed cells | 63,910 standard cells |

### B0 ECO

Instances changed against A0's 62,916 standard cells and macros: 1,018 added
(1.62%), 278 resized (0.44%), 0 moved (0.00%), 2.06% in all. A0's database
under B0's constraints (before) and B0 (after), one corner and one mode a
session (B0 survey of run r22):

| Corner | Mode | Setup WNS before | after | Hold WNS before | after | Worst data net before | after |
|---|---|---|---|---|---|---|---|
| SS | func | +15.2 ps | +1.3 ps | +12.3 ps | +10.2 ps | 127.9 ps (150 nets over 120 ps) | 111.2 ps |
| SS | shift | +1,125.9 ps | +1,125.9 ps | +12.3 ps | +10.2 ps | 127.9 ps | 111.2 ps |
| FF | func | +208.3 ps | +207.8 ps | +3.0 ps | +5.4 ps | 125.2 ps (3 nets over 120 ps) | 107.0 ps |
| FF | shift | +1,149.6 ps | +1,149.6 ps | +3.0 ps | +5.4 ps | 125.2 ps | 107.0 ps |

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
