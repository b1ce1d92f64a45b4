# Kielce-IC

Kielce-IC (`kielce_ic`) is the 64 KB level-one instruction cache of one core of a
96-core server processor: four ways of 256 sets with 64-byte lines, one fetch per
cycle from the branch predictor, miss entries that merge requests and keep up to
24 fills outstanding on a TileLink-style L2 port, SEC-DED on the grant data and a
critical-sector bypass to the fetch queue. It is one flat block in ASAP7 at
850 MHz with 24 SRAM macros and about 41,400 cells.

![Layout of kielce_ic from run r5](doc/images/kielce_ic_layout.png)

The picture shows run r5's final DEF and GDS, drawn by `make pictures`
(`scripts/layout_picture.py`). Data macros are amber, tag macros green and
fill-buffer macros blue, each labelled with its wrapper instance. Standard
cells are grey on the pale rows, the white margins round the macros are their
keep-outs, and signal wires on M4 to M7 are light blue. North is at the top of
the 195.4 by 310.0 um die.

## Status

The RTL is frozen at commit abe3845, with a core of 191.052 by 305.640 um
(58,393 um2) and a die of 195.372 by 309.960 um (60,557 um2); see the
specification's section RTL freeze. Flow and sign-off figures come from run r5
([record](runs/r5_first_signoff.rst)): `make signoff SIGNOFF_FLAGS=--record`
on a clean copy of the repository, brought from commit 878271f through 5ddd22c
to 2fbdfed as the flow was finished, each stage redone only where its inputs
changed. Revision A0 is **signed off**: `SIGNOFF PASS kielce_ic: 28 passed`,
with frozen, antenna, rebuilt, levels and faults not applicable and the record
written to [runs/signoff.csv](runs/signoff.csv).

Closed:
- Specification, interface, design review table, verification notes, protocol
  models and integration notes ([doc/](doc/)).
- Two Murphi models of the miss rules (`make model`): both pass, and each fails
  with one rule broken at a time.
- RTL of every unit, lint-clean at MISS_ENTRIES 12, 16 and 24, frozen. Review
  finding MF-1 is fixed: a refill keeps the half it read when its write loses
  the banks. The order queues keep each slot as its own register, so that
  synthesis infers no memory and the netlist pairs with the RTL.
- Self-checking testbench from the specification: twelve runs pass on the RTL
  in about 17 s; the workload gives 1000 hit blocks per kcycle. Mutants 30 of
  30 and 18 of 20 caught (both survivors argued in doc/verification.rst),
  coverage 99.7% of lines and 99.2% of branches, all in CI.
- Constraints for the `func` and `shift` modes; `signoff run --early` passes on
  the placed database.
- Every stage from synthesis to the GDS as our own OpenROAD stages: floorplan,
  power grid to M9, taps, global placement, scan stitching of 8 chains,
  detailed placement, clock tree, global routing, detailed routing with fill
  and extraction, an ECO on the routed database, and finishing. Run r5: no
  overflow, detailed routing converged to 0 violations in eight passes (35
  minutes on fourteen threads), and the ECO repaired the 91 slew violations
  left after extraction (139 buffers, 20 resized cells, 310 nets routed again).
- Hand-off views from the final database (`make views`): GDS, LEF, Liberty at
  SS, TT and FF, each written with one corner loaded, netlists, SPEF, SDC by
  mode, pin order and SRAM power figures.
- Whole `signoff run` in both modes at the slow and fast corners, with the four
  own scripts, on run r5: SIGNOFF PASS, every check passed or not applicable.
  The command's own notes on what it left out (DRC on 124 of 620 windows, the
  SRAMs as black boxes, 584 of 22,754 rtl compare points by random simulation)
  are in the run's record.
- CI (`make ci`) passes on a clean clone of commit c55cd0a: 6 of 6 steps, 28 minutes with other jobs on the machine (17 minutes alone on commit 2a6c3fb).
- Own checks: scan shift through all 8 chains, four-state reset check, SLVT
  share, hold-buffer share, clock-gated share, port-register skew and insertion
  delay, floorplan and scan targets, each seen to fail on a bad input.
  `make signoff` runs them with the sign-off command.

Changed since run r5, not yet through a whole sign-off run:
- scan_en is distributed by a placed buffer tree timed against a 2 ns settle
  budget (specification, section Scan enable). Placement now shows the real
  worst path: -83.4 ps at SS with ideal clocks, from `u_refill.set[0]` to the
  victim register, closed by the clock tree stage (+1.1 ps).
- A0's ECO routes the whole block again from its guides, because the
  incremental route of run r6 first stopped on a pin without access point
  (DRT-1231) and then stalled at 81 violations
  ([record](runs/r6_eco_access_point.rst)).
- The scan-enable nets no longer share their buffers' names, which left 292
  drivers partly annotated in the flow's SPEF; the routing and ECO stages now
  fail on such a SPEF.
- The four-state check catches a register that only loses its reset.
- B0's constraints, sign-off configuration, own checks and the survey of A0
  under B0's limits are written; the B0 ECO stage is being brought up.

Open:
- Run r7, the clean rebuild of commit 5584fbf, routed with no violation and
  passed the ECO with no routing violation, but its final database misses
  three of A0's targets in the flow's own extraction: setup WNS -3.5 ps at SS,
  4 data nets over the 160 ps transition limit, and port registers up to
  31.3 ps before the mean clock arrival (the output registers
  `u_output.fq_data[*]` in the north band; 23.4 ps at the clock tree stage,
  30.3 ps after routing). The ECO repairs before it routes the whole block
  again, and that route moves the wires that the repair was judged on. A
  second repair round with an incremental route after the whole one, and a
  correction of the port registers' branches, are the next changes. Its
  sign-off run decides the rest, and run r5's figures stand below until a
  clean rebuild passes.
- Setup margin is thin: +13.6 ps at SS in run r5's sign-off.
- B0: the ECO stage, its sign-off, the hand-off views of both revisions and
  the release.

## Targets against results

| Target | Specification | Result | From |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +13.6 ps at SS, +230.5 ps at FF (sign-off, extracted) | run r5 |
| Hold | 5 ps uncertainty at SS and FF | +28.1 ps at SS, +15.3 ps at TT, +9.1 ps at FF in both modes (sign-off) | run r5 |
| Port budgets | fq_ 765 ps, l2_ 640 ps, bp_/pf_ 530 ps, ring 4 ns | sign-off sdc, constrained and slack checks pass | run r5 |
| Max transition | 160 ps data, 100 ps clock | electrical check passes at SS, TT, FF in both modes (91 slew violations before the ECO, 0 after); clock slew 40.7 ps | run r5 |
| Clock at port registers | within 30 ps of the mean, insertion delay at most 500 ps | 27.3 ps at SS, 16.4 ps at FF; mean insertion 424.4 ps at SS (extracted) | run r5 |
| SLVT share | at most 35% of cells | 8.15% | run r5 |
| Hold buffers | under 10% of cell area | 6.84% | run r5 |
| Outline | 1.6:1, 52% initial utilization | 1.600, 52.03% (core 191.052 x 305.640 um) | floorplan of abe3845 |
| Routing layers | signals on M1 to M7 | M2 to M7; no overflow; 0 router and 0 DRC violations | run r5 |
| Static IR drop | within 3% per rail | 2.12% (14.8 mV) worst rail, static | run r5 |
| Power | workload at TT | 134.4 mW, 123.2 mW of it in the SRAMs | run r5 |
| Scan | full scan, 8 chains | 8 chains of 797 or 798 flops, lockup latch before the ring flops; shift simulated through every chain | run r5 |
| Clock gating | throughout | 91.8% of 6,383 flops behind 565 clock gates (345 at synthesis) | run r5 |
| Throughput | one block per cycle on hits, 16 fills outstanding | 1000 blocks per kcycle with 24 fills outstanding | testbench workload |
| Latency | grant sector and redirected hit within 5 cycles | asserted in every testbench run; all pass | testbench |
| Size | about 47,000 cells, MISS_ENTRIES 12 to 24 | 41,449 cells at MISS_ENTRIES 24 at synthesis; 60,356 placed cells in sign-off's count after the tree, repair and hold buffers | synthesis of abe3845, run r5 |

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
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-eco`, `flow-finish` | clock tree and repair, global routing and repair, detailed routing with fill and extraction, the ECO on the routed database (repair from extracted parasitics, incremental routing), the final database and GDS |
| `make signoff` | every stage to the GDS, the hand-off views, the own scripts below and `signoff run signoff/kielce_ic.toml` in both modes at both corners (hours; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make function` | the testbench, coverage and mutants through `signoff` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, outline, macros, pins, scan chains and routing layers against the plan |
| `make check-xprop` | four-state Icarus run: no unknown control output after reset, every register with a reset known at release and back at its reset value after a one-cycle reset |
| `make check-scan-shift` | shift patterns through all 8 chains of a netlist (SCAN_NETLIST=...) |
| `make check-targets` | SLVT share, hold-buffer area, clock-gated flops, port-register skew and insertion delay of a database (TARGETS_DB=..., TARGETS_SPEF=...) |
| `make check-targets-fault`, `check-xprop-fault`, `check-scan-shift-fault`, `check-floorplan-fault` | each own check on a bad input made at run time; passes only when the check fails and names the fault |
| `make views` | hand-off views from the final database into build/views |
| `make model` | the Murphi models of the miss rules (needs the `rumur` package; not in CI) |

Each flow stage saves its database under build/flow and is redone only when the
content of its inputs or settings changes. The thread counts are pinned in
flow/flow.mk: eight for every stage, fourteen for detailed routing and the
ECO, which run alone. `ROUTE_PASSES=N` stops detailed routing after N passes.

The design is one flat level with no hardened partition, so there is no
hierarchy to time flat and `make signoff` runs the command once.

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
