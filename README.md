# Kielce-IC

Kielce-IC (`kielce_ic`) is the 64 KB level-one instruction cache of one core of a
96-core server processor: four ways of 256 sets with 64-byte lines, one fetch per
cycle from the branch predictor, miss entries that merge requests and keep up to
24 fills outstanding on a TileLink-style L2 port, SEC-DED on the grant data and a
critical-sector bypass to the fetch queue. It is one flat block in ASAP7 at
850 MHz with 24 SRAM macros and about 41,400 cells.

![kielce_ic after global routing, run r3: data rows of facing SRAM pairs, tag and
fill-buffer macros in the middle band, cell density in grey, signal pins in
red](doc/images/kielce_ic_layout.png)

The picture is run r3 after global routing, drawn by `scripts/layout_dump.tcl`
and `scripts/layout_picture.py`.

## Status

The RTL is frozen at commit abe3845, with a core of 191.052 by 305.640 um
(58,393 um2) and a die of 195.372 by 309.960 um (60,557 um2); see the
specification's section RTL freeze. Flow figures come from run r3 (RTL
686fac7, which differs from the frozen RTL only in how the order queues' slots
are written) and the other runs in [runs/](runs/README.rst). The design is
**not signed off**: no routed database and no whole `signoff run` exist yet.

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
- Synthesis, floorplan, power grid, taps, global placement, scan stitching of 8
  chains, detailed placement, clock tree, global routing and their repairs as
  our own stages. Run r3: setup +10.2 ps after placement, +0.6 ps after the
  tree, -7.3 ps after global routing and repair (SS); hold +4.5 ps at FF; no
  overflow.
- On the netlist of run r3, `signoff` passes size, structure, crossings, equiv
  and gatesim (24 of 24, after the testbench was made to judge reset values
  only once the reset has reached the logic). On the synthesized netlist of the
  frozen RTL, the `rtl` check proves all 583 outputs and 2,980 macro inputs
  equal to the RTL.
- Own checks: scan shift through all 8 chains, four-state reset check, SLVT
  share, hold-buffer share, clock-gated share, port-register skew and insertion
  delay, floorplan and scan targets, each seen to fail on a bad input.
  `make signoff` runs them with the sign-off command.

Open:
- Detailed routing does not finish in reasonable time. Its first pass takes
  about an hour on fourteen threads and leaves about 20,000 violations, mostly
  end-of-line and spacing on M2 and M3, with or without the lower channel
  density of runs r2 and r3. Without a routed database there is no GDS, no
  hand-off views from it and no whole `signoff run`.
- The flow has not yet been run on the frozen RTL past synthesis and
  floorplan. Its netlist passed the `rtl` check only at synthesis.
- The locked planned size (94,000 cells) is twice the requirements' 47,000; it
  stands in [signoff/pending](signoff/pending).
- CI takes about 23 to 29 minutes, above the 20-minute aim.

## Targets against results

| Target | Specification | Result | From |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +10.2 ps after placement (ideal clocks), +0.6 ps after the tree, -7.3 ps after global routing and repair (estimates, not extracted) | run r3 |
| Hold | 5 ps uncertainty at SS and FF | +12.8 ps at SS, +4.5 ps at FF after global routing and repair | run r3 |
| Port budgets | fq_ 765 ps, l2_ 640 ps, bp_/pf_ 530 ps, ring 4 ns | in the SDC; `signoff --early` sdc check passes | CI, commit a330f77 |
| Max transition | 160 ps data, 100 ps clock | 28 slew violations after the tree; clock-pin slew up to 39.9 ps at SS (60 ps at TT allowed) | run r3 |
| Clock at port registers | within 30 ps of the mean, insertion delay at most 500 ps | 28.7 ps, 478.5 ps at SS (placement estimate) | run r3 |
| SLVT share | at most 35% of cells | 10.7% after placement | run r3 |
| Hold buffers | under 10% of cell area | 3.79% after global routing | run r3 |
| Outline | 1.6:1, 52% initial utilization | 1.600, 52.03% (core 191.052 x 305.640 um) | floorplan of abe3845 |
| Routing layers | signals on M1 to M7 | M2 to M7 set; no overflow at global routing; detailed routing not finished | run r3 |
| Static IR drop | within 3% per rail | not analysed on a routed database | |
| Scan | full scan, 8 chains | 8 chains of 797 or 798 flops, lockup latch before the ring flops | run r3 |
| Clock gating | throughout | 345 clock gates over 6,383 flops at synthesis | run r3 |
| Throughput | one block per cycle on hits, 16 fills outstanding | 1000 blocks per kcycle with 24 fills outstanding | testbench workload |
| Latency | grant sector and redirected hit within 5 cycles | asserted in every testbench run; all pass | testbench |
| Size | about 47,000 cells, MISS_ENTRIES 12 to 24 | 41,449 cells at MISS_ENTRIES 24 | synthesis of abe3845 |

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
the four-state check. Other targets:

| Target | What it does |
|---|---|
| `make flow-place` | synthesis, floorplan, power grid, taps, global placement, scan, detailed placement under build/flow |
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-finish` | clock tree and repair, global routing and repair, detailed routing with fill and extraction, the final database and GDS |
| `make signoff` | every stage to the GDS, the hand-off views, the own scripts below and `signoff run signoff/kielce_ic.toml` in both modes at both corners (hours; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make function` | the testbench, coverage and mutants through `signoff` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, outline, macros, pins, scan chains and routing layers against the plan |
| `make check-xprop` | four-state Icarus run: no unknown control output after reset |
| `make check-scan-shift` | shift patterns through all 8 chains of a netlist (SCAN_NETLIST=...) |
| `make check-targets` | SLVT share, hold-buffer area, clock-gated flops, port-register skew and insertion delay of a database (TARGETS_DB=..., TARGETS_SPEF=...) |
| `make check-targets-fault`, `check-xprop-fault`, `check-scan-shift-fault`, `check-floorplan-fault` | each own check on a bad input made at run time; passes only when the check fails and names the fault |
| `make views` | hand-off views from the final database into build/views |
| `make model` | the Murphi models of the miss rules (needs the `rumur` package; not in CI) |

Each flow stage saves its database under build/flow and is redone only when the
content of its inputs or settings changes. The thread counts are pinned in
flow/flow.mk: eight for every stage, fourteen for detailed routing, which runs
alone. `ROUTE_PASSES=N` stops detailed routing after N passes.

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
