# Kielce-IC

Kielce-IC (`kielce_ic`) is the 64 KB level-one instruction cache of one core of a
96-core server processor: four ways of 256 sets with 64-byte lines, one fetch per
cycle from the branch predictor, miss entries that merge requests and keep up to
24 fills outstanding on a TileLink-style L2 port, SEC-DED on the grant data and a
critical-sector bypass to the fetch queue. It is one flat block in ASAP7 at
850 MHz with 24 SRAM macros and about 41,400 cells.

![Layout of kielce_ic from run r8](doc/images/kielce_ic_layout.png)

The picture shows run r8's final DEF and GDS, drawn by `make pictures`
(`scripts/layout_picture.py`). Data macros are amber, tag macros green and
fill-buffer macros blue, each labelled with its wrapper instance. Standard
cells are grey on the pale rows, the white margins round the macros are their
keep-outs, and signal wires on M4 to M7 are light blue. North is at the top of
the 195.4 by 310.0 um die.

## Status

The RTL is frozen at commit abe3845, with a core of 191.052 by 305.640 um
(58,393 um2) and a die of 195.372 by 309.960 um (60,557 um2); see the
specification's section RTL freeze. Revision A0 is **signed off** from run r9
([record](runs/r9_clean_rebuild.rst)): a fresh clone of commit aad0b0e with
build/ linked to an empty folder and `make signoff`, which built every A0
stage and the views. The command gave `SIGNOFF PASS kielce_ic: 29 passed`, with
frozen, antenna, rebuilt, levels and faults not applicable, its record check
passed against [runs/signoff.csv](runs/signoff.csv), and the four own scripts
passed. In that commit the recipe ran the B0 ECO ahead of A0's sign-off; the
B0 stage was stopped and A0's sign-off run by the recipe's own first command on
the same build. Commit 5d8c5fd puts A0's sign-off first.

Run r8 (commit 8fe4e99, [record](runs/r8_clean_rebuild.rst)) passed the
command too, but the wire from the `clk` pin to the root buffer was 126.2 ps
against the 100 ps allowed on clock nets, which only the extended targets
script saw. Run r9 adds a `BUFx6f` beside each clock pin: 84.3 ps worst on any
clock-net pin. signoff/pending is empty.

Closed:
- Specification, interface, design review table, verification notes, protocol
  models and integration notes ([doc/](doc/)).
- Two Murphi models of the miss rules (`make model`): both pass, and each fails
  with one rule broken at a time.
- RTL of every unit, lint-clean at MISS_ENTRIES 12, 16 and 24, frozen.
- Self-checking testbench from the specification: twelve runs pass on the RTL;
  the workload gives 1000 hit blocks per kcycle. Mutants 30 of 30 and 18 of 20
  caught (both survivors argued in doc/verification.rst), coverage 99.7% of
  lines and 99.2% of branches, all in CI.
- Constraints for the `func` and `shift` modes; `signoff run --early` passes on
  the placed database.
- Every stage from synthesis to the GDS as our own OpenROAD stages. scan_en is
  a placed buffer tree timed against its 2 ns settle budget; it settles in
  1,349 ps in run r8's final database. The ECO on the routed database gives
  early port registers a delay buffer, repairs with margins, routes the whole
  block again, and repairs what is left in further rounds routed
  incrementally. In run r8 the second round closed setup (+11.7 ps at SS),
  slew (0 violations) and the port registers (20.9 ps).
- Hand-off views from the final database (`make views`): GDS, LEF, Liberty at
  SS, TT and FF, each written with one corner loaded, netlists, SPEF, SDC by
  mode, pin order and SRAM power figures.
- The 20 worst setup paths at SS after the ECO, grouped with what limits each
  group ([record](runs/r8_setup_paths.rst)), and A0 timed under B0's limits
  with the B0 ECO plan (specification, section B0).
- CI (`make ci`) passes on a clean clone of commit 30ee5f9: 6 of 6 steps,
  19 minutes. The later commit changes the specification only.
- Own checks: scan shift through all 8 chains, four-state reset check, SLVT
  share, hold-buffer share, clock-gated share, port-register skew, insertion
  delay and clock-net transition, floorplan and scan targets, each seen to fail
  on a bad input. `make signoff` runs them with the sign-off command.

B0 and the views, from commits up to abf222c (not yet through a whole
sign-off run):
- The B0 ECO ran on run r9's final database as run r9-B0
  ([record](runs/r9_b0_eco.rst)): 1,183 changed instances (1.95% of 60,803),
  setup +2.4 ps at SS and +231.6 ps at FF, hold +24.0 ps at SS and +5.1 ps at
  FF, worst data net 108.0 ps at SS. `make check-b0` passed its 11 checks and
  scan shift passed on B0's netlist. Its sign-off did not reach a verdict (the
  machine was replaced during the run); `lvs` had failed on 7 M2 wires that the
  GDS drew 6 nm short, which `scripts/def_wire_ends.py` now mends before B0's
  GDS is streamed. That fix has not yet run on a B0 database.
- views/a0 and views/b0 hold the text views of run r9's A0 and B0 builds, and
  both sign-off configurations compare them with a fresh build (`[[rebuilt]]`).
  A0's release run on run r9's build passed (`signoff run --release`, 30
  passed, rebuilt 8 of 8); run r9's build was lost with the machine.
- `make signoff` now signs off A0 while the B0 ECO runs.

Open, found in run r11 (a clean clone of ba3f440 on a new machine, A0 built by
`make flow-finish views`):
- The clean rebuild is not bit-for-bit run r9's: its A0 timing models and
  functional SDC differ from views/a0 (SS model area 32,627.254 against
  32,626.855 um2, another reference register for the port budgets) and its
  final database has 60,809 instances against 60,803. The LEF, pin order,
  shift SDC and SRAM power table are equal. Which stage departs is not yet
  known, and until it is, `[[rebuilt]]` fails on every fresh build.
- The B0 ECO on run r11's A0 stopped in round 1 with 649 routing violations
  after 5 route attempts (two DRT-1231 messages in its log), where run r9's
  routed clean at the first attempt. The stage's next step is to destroy the
  wires of the nets that DRT-1231 names and route again.
- `signoff run --release --record` is refused ("write it in a run of your
  own"), so A0's release run on run r11 gave no verdict; the record and the
  release must be separate runs.
- Release 1.0 (both release runs from one clean rebuild, release notes) is not
  done.

Open:
- Weaknesses that stay listed: the order queue's unreachable last slot and the
  two surviving mutants (doc/verification.rst), the RTL equivalence check's
  597 compare points that rest on random simulation, DRC on 124 of the die's
  620 windows, and the SRAMs' typical-only timing and planning power figures,
  which make every SRAM path and the power and IR figures estimates.

## Targets against results

| Target | Specification | Result | From |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +7.5 ps at SS, +180.7 ps at TT, +230.4 ps at FF (sign-off, extracted) | run r9 |
| Hold | 5 ps uncertainty at SS and FF | +28.9 ps at SS, +16.9 ps at TT, +11.2 ps at FF in both modes (sign-off) | run r9 |
| Port budgets | fq_ 765 ps, l2_ 640 ps, bp_/pf_ 530 ps, ring 4 ns | sign-off sdc, constrained and slack checks pass | run r9 |
| Max transition, data | 160 ps | electrical check passes at SS, TT, FF in both modes (109 pins over before the ECO, 0 after) | run r9 |
| Max transition, clock | 100 ps | 84.3 ps worst on any clock-net pin at SS (126.2 ps on the clk root wire in run r8, before the input buffers); 32.4 ps at the sinks (sign-off) | run r9, targets script |
| Clock at port registers | within 30 ps of the mean, insertion delay at most 500 ps | 23.0 ps at SS, 16.6 ps at FF; mean insertion 421.8 ps at SS (extracted) | run r9 |
| SLVT share | at most 35% of cells | 7.51% | run r9 |
| Hold buffers | under 10% of cell area | 6.85% | run r9 |
| Outline | 1.6:1, 52% initial utilization | 1.600, 52.03% (core 191.052 x 305.640 um) | floorplan of abe3845 |
| Routing layers | signals on M1 to M7 | M2 to M7; no overflow; 0 router and 0 DRC violations | run r9 |
| Static IR drop | within 3% per rail | 2.12% (14.9 mV) on VDD, 1.97% on VSS, static | run r9 |
| Power | workload at TT | 134.6 mW, 123.2 mW of it in the SRAMs | run r9 |
| Scan | full scan, 8 chains | 8 chains of 797 or 798 flops, lockup latch before the ring flops; shift simulated through every chain; scan_en settles in 1,302 ps of its 2 ns | run r9 |
| Clock gating | throughout | 91.8% of 6,383 flops behind 569 clock gates (345 at synthesis) | run r9 |
| Throughput | one block per cycle on hits, 16 fills outstanding | 1000 blocks per kcycle with 24 fills outstanding | testbench workload |
| Latency | grant sector and redirected hit within 5 cycles | asserted in every testbench run; all pass | testbench |
| Size | about 47,000 cells, MISS_ENTRIES 12 to 24 | 41,449 cells at MISS_ENTRIES 24 at synthesis; 60,779 standard cells in the final database after the tree, repair and hold buffers | synthesis of abe3845, run r9 |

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
| `make signoff` | every stage of A0 to the GDS, the hand-off views, A0's own scripts and `signoff run signoff/kielce_ic.toml`; then the B0 ECO, B0's views, `make check-b0` and scan shift on B0's netlist, and `signoff run signoff/kielce_ic_b0.toml` (hours; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make function` | the testbench, coverage and mutants through `signoff` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, outline, macros, pins, scan chains and routing layers against the plan |
| `make check-xprop` | four-state Icarus run: no unknown control output after reset, every register with a reset known at release and back at its reset value after a one-cycle reset |
| `make check-scan-shift` | shift patterns through all 8 chains of a netlist (SCAN_NETLIST=...) |
| `make check-targets` | SLVT share, hold-buffer area, clock-gated flops, port-register skew and insertion delay of a database (TARGETS_DB=..., TARGETS_SPEF=...) |
| `make check-targets-fault`, `check-xprop-fault`, `check-scan-shift-fault`, `check-floorplan-fault` | each own check on a bad input made at run time; passes only when the check fails and names the fault |
| `make check-def-wire-ends` | the wire-end script that B0's GDS is streamed through, on a small DEF, on a DEF without nets and with a bad copy of the script (in CI) |
| `make views`, `views-b0` | hand-off views of A0 into build/views, and of B0 into build/b0/views |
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
| constraints/ | SDC for the `func` and `shift` modes, and the flow's constraints, which are `func` with the scan ports left free for repair |
| flow/ | synthesis settings and our OpenROAD stages |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, protocol models |
| model/ | Murphi models of the miss rules |
| runs/ | run table and records |
| scripts/ | own checks and the layout picture |
| tests/cases/ | inputs written for the project's own checks |
