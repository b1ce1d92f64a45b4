Kielce-IC release 1.0
=====================

Release 1.0 delivers both revisions of ``kielce_ic``: A0, signed off at the
specification's A0 limits, and B0, scripted onto A0's routed database with the
hold uncertainty of 10 ps and the data-net transition limit of 120 ps of the
specification's section B0.

A clean build of the release commit later failed ``rebuilt`` for both
revisions (4 of 8 views each), and release 1.0's B0 fails the clock-wiring
check added since (3 clock nets with new wires). What was found and changed is
in run r13's record and the design review table, rows RB-1 to RB-5; these notes
are otherwise left as they were released. Release 1.0.1 (its release notes,
run r14) closes those rows.

Release commit and run
----------------------

- Release commit: e4fa2eb.
- Build: run r12 (`record <../runs/r12_release_build.rst>`_). A fresh clone,
  with build/ as an empty folder, built every A0 stage and A0's views
  (``make flow-finish views``, at commit c79be3c), then the B0 ECO, B0's survey
  and B0's views (``make flow-b0 views-b0``, at commit 06db655, whose changes
  since c79be3c touch no input of any A0 stage or view). A first B0 build, at
  commit e82f970, wrote its database after extraction and failed sign-off on
  routing, drc and lvs; the run record describes it. The text views were
  copied into views/a0 and views/b0 (``make views-text-a0``, ``make
  views-text-b0``) and the layout pictures drawn (``make pictures``) from this
  build, and committed.
- B0's figures were recorded into runs/signoff.csv by ``scripts/signoff.sh``
  with ``signoff/kielce_ic_b0.toml`` and ``--record`` on this build, which
  passed (``SIGNOFF PASS kielce_ic_b0: 29 passed``; record not applicable in
  that run, since it wrote the figures). A0's rows are run r9's, and A0's
  record check passed against them.
- At the release commit, ``make signoff SIGNOFF_FLAGS=--release`` redid no
  stage or view (every hash equal) and ran each revision's own checks and
  ``signoff run --release``.

Verdicts
--------

==========  ==================================  ======================================================
Revision    Configuration                       Verdict of ``signoff run --release``
==========  ==================================  ======================================================
A0          ``signoff/kielce_ic.toml``          ``SIGNOFF PASS kielce_ic: 29 passed; not applicable: lock, frozen, antenna, levels, faults``
B0          ``signoff/kielce_ic_b0.toml``       ``SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: lock, antenna, levels, faults``
==========  ==================================  ======================================================

Own checks in the same run, all passed: for A0 the floorplan check, the
four-state reset check, scan shift through all 8 chains and the targets
script; for B0 ``make check-b0`` (11 checks against A0) and scan shift on B0's
netlist.

``lock`` is not applicable in both runs, because the clone has no copy of the
locked limits' source beside it. ``signoff lock`` in the working checkout at
the release commit gave ``LOCK PASS``. ``frozen`` is not applicable to A0,
which freezes nothing, and passed for B0 (6 of 6: ports, pins, pin order,
outline, clock tree and logic against A0's final database). ``antenna`` is not
applicable (the kit has no antenna rules), ``levels`` is not applicable (no
hardened block), and ``faults`` is not applicable (no ``[[fault]]`` is listed).

What is delivered
-----------------

For each revision, the views that ``make views`` (A0, into build/views) and
``make views-b0`` (B0, into build/b0/views) write. The integration notes say
which to use. The small text views are committed; the others are built, and
their checksums from run r12 are these (SHA-256):

``kielce_ic.gds`` (layout)

  - A0: ``a19aa520c8600ad78c4c427e1d1d909ad349d090ee8b572f75473417b2edb723``
  - B0: ``6f1e8de2ea45c5e37bab3a7904bf5e8a316342cd8ed572dfc030b3901f852955``

``kielce_ic.spef`` (parasitics)

  - A0: ``f59dcc239f379732e1989e60551452f052177e5d412fa93a3a97e00855d93066``
  - B0: ``da81d47098b64e44645f11536fd7e17d33807a1ed3ec866f664bf1605f3ec734``

``kielce_ic.v`` (netlist for simulation and timing)

  - A0: ``ae4c67adaba615cf328c29ca75b85bdaa6c805b3783c870f338d9e2dfd4f48fa``
  - B0: ``35be1bbc24ba66388e6df108e9b8e1250748420e8d20950eecff0fe3f423c8a4``

``kielce_ic.lvs.v`` (netlist for LVS)

  - A0: ``77d675ec53d2da5c4b64a30b2efea92b3b19dd0a17cb5795c5ee64f9425c9da6``
  - B0: ``08ba8a743eb45d5d787146046c70d95e6b65c4f05eaa9c141a055017147667c8``

``final.odb`` (database, in build/flow and build/b0)

  - A0: ``bd9448f3ef51953d2b62b457a578a1d8b3131fa42f268936e15e575d7adfac3f``
  - B0: ``64bbbacaff9bb046b6332fa6fa987a7de5740b064b00180995b1d700330546fa``

The committed text views are views/a0 and views/b0: ``kielce_ic.lef``,
``kielce_ic_SS.lib``, ``kielce_ic_TT.lib``, ``kielce_ic_FF.lib``,
``kielce_ic.func.sdc``, ``kielce_ic.shift.sdc``, ``kielce_ic.pins.csv`` and
``kielce_ic.sram_power.csv``. The ``rebuilt`` check of both release runs found
each equal to the one built (8 of 8 for each revision).

Timing and sign-off figures
---------------------------

====================================  ======================  =======================
Figure                                A0                      B0
====================================  ======================  =======================
Setup slack, func, SS / TT / FF (ps)  +3.5 / +181.2 / +230.2  +11.4 / +179.9 / +227.5
Hold slack, func, SS / TT / FF (ps)   +29.3 / +17.4 / +11.0   +22.7 / +12.1 / +5.6
Setup slack, shift, SS (ps)           +1125.1                 +1125.1
Hold slack, shift, SS / FF (ps)       +29.3 / +11.0           +22.7 / +5.6
Mean clk arrival at SS (ps)           423.0                   422.9
Static IR drop, VDD (%)               2.12                    2.12
Power, workload at TT (mW)            134.6                   134.6
Leakage (mW)                          3.20                    3.21
Cell area (um2)                       8235.3                  8359.4
Placed cells                          60782                   61751
Wire length (um)                      766011                  767200
DRC violations judged                 0                       0
====================================  ======================  =======================

From the ``report.json`` of each release run (slack, clocks, ir, power,
placement, routing and drc checks), at commit e4fa2eb. B0's hold slack is
against its 10 ps uncertainty, A0's against 5 ps. The mean clk arrival is at
the registers; the port registers lie within 21.8 ps (A0) and 22.0 ps (B0) of
it at SS, against the 30 ps allowed.

What the command left out
-------------------------

The notes of both release runs, as the command gave them:

- ``lock`` (A0 and B0): no locked-limits source beside the clone, so nothing was compared (``signoff lock`` in the working checkout passes)
- ``coverage`` (A0 and B0): 4 points in constant functions, or in code that constants switch off, are not counted
- ``mutants`` (A0 and B0): control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
- ``mutants`` (A0 and B0): survivor 93 (control): rtl/ic_miss_unit.sv:491: u_miss_unit.u_prefetch_queue.remove_second stuck at 0
- ``mutants`` (A0 and B0): survivor 101 (control): rtl/ic_order_queue.sv:50: 'slot_index[i] == remove_first_index' inverted, in the logic of u_miss_unit.u_demand_queue.first_hit
- ``size`` (A0): the design has 37170 of the 94000 cells planned
- ``equiv`` (A0): compared only with scan_en = 0
- ``equiv`` (A0): outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
- ``rtl`` (A0 and B0): compared only with scan_en = 0
- ``rtl`` (A0 and B0): outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
- ``rtl`` (A0 and B0): not a full proof: 584 of 22754 compare points rest on 20000 random cycles (u_fill_slice3.u_macro/wdata_in[0], u_fill_slice3.u_macro/wdata_in[1], u_fill_slice3.u_macro/wdata_in[2] and 581 more)
- ``structure`` (A0 and B0): latches that are listed: 1
- ``structure`` (A0 and B0): constant outputs that are listed: 4
- ``crossings`` (A0 and B0): mode shift only shifts scan chains, and was not searched
- ``crossings`` (A0 and B0): an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
- ``crossings`` (A0 and B0): structure only: Gray coding, pulse widths and the data's stability are left to the bench
- ``frozen`` (A0): the configuration freezes nothing
- ``antenna`` (A0 and B0): the kit has no antenna rules
- ``power`` (A0 and B0): activity comes from a run without cell delays, so glitch power is left out
- ``power`` (A0 and B0): the power of fakeram_256x128, fakeregfile_64x64, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
- ``ir`` (A0 and B0): static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
- ``drc`` (A0 and B0): black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_64x64
- ``drc`` (A0 and B0): the deck ran on 124 of the die's 620 windows; --seed draws others
- ``drc`` (A0): 78475 markers lie in 18 rules that stock blocks break too, and are not judged
- ``lvs`` (A0 and B0): black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_64x64
- ``lvs`` (A0 and B0): asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
- ``corners`` (A0 and B0): one set of RC rules serves the slow and the fast corner
- ``slack`` (A0 and B0): paths that touch fakeram7_256x34, fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
- ``electrical`` (A0 and B0): neither Liberty nor the SDC limits fanout
- ``constrained`` (A0 and B0): timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
- ``levels`` (A0 and B0): no macro is a hardened block with a gds and no netlist
- ``faults`` (A0 and B0): no [[fault]] is listed for this run
- ``size`` (B0): the design has 37395 of the 94000 cells planned
- ``drc`` (B0): 78782 markers lie in 18 rules that stock blocks break too, and are not judged
- ``sdc`` (B0): the design's flow.sdc names constraints/kielce_ic.func.sdc, which the main [[mode]] does not list

Misses and weaknesses
---------------------

Every target of the specification is met in both revisions. What is listed
here is not a miss of a target, but a weakness that a user of the block must
know, or a check that is narrower than its name.

- Build repeatability. Two builds of one commit on one machine, at the same
  thread counts, are equal up to detailed placement and differ from the
  clock-tree stage on (run r12, section Repeatability). Run r11 on another
  machine differed from run r9 too. The final database and the views that
  depend on the layout (the functional SDC's reference register for the port
  budgets and the timing models' figures) differ from build to build, so a
  later build can fail ``[[rebuilt]]`` against the committed views. The
  release's views and checksums are run r12's.
- A0's setup margin at SS is 3.5 ps, B0's 11.4 ps.
- B0's hold slack at FF is 5.6 ps over the 10 ps uncertainty (B0 survey);
  60 endpoints lie within 5 to 10 ps of it.
- B0's mean ``ring_clk`` insertion moved by 1.5 ps against A0 at SS, within the
  2 ps that ``make check-b0`` allows.
- B0's route gave new wires to 3 of A0's 4,058 clock nets, none of which was
  ripped up or had a pin moved. The cells, places and sinks of both clock
  trees are A0's, which ``frozen`` and ``make check-b0`` compare.
- B0's GDS is streamed from a copy of its DEF from which 15 wire end points,
  each covered by the previous point's extension, are dropped
  (``scripts/def_wire_ends.py``). KLayout's DEF reader drew such wires 6 nm
  short of the database's metal in run r9's B0, which ``lvs`` found.
- The RTL check is not a full proof: 584 of 22,754 compare points rest on
  20,000 random cycles (the fill-buffer SRAM write data). Both netlists are
  compared with scan_en at 0, and the scan outputs are not compared; scan
  shift is simulated by the project's own check instead.
- Two mutants in control logic survive (93, the prefetch queue's
  ``remove_second`` stuck at 0, and 101, in the demand order queue's first-hit
  logic); both are argued in the verification notes, section Results. The
  demand order queue's last slot is unreachable at MISS_ENTRIES 24 (design
  review table): six flops and their compare logic that do no work.
- DRC ran on 124 of the die's 620 windows, and 78,475 (A0) and 78,782 (B0)
  markers in 18 rules that stock blocks break too were not judged.
- ``lock`` was not applicable in the release runs, which ran in a clone
  without the locked limits' source beside it; ``signoff lock`` passed in the
  working checkout instead.
- The make target ``signoff`` ran the release from a build that the same
  clone had made by ``make flow-finish views`` and ``make flow-b0 views-b0``,
  not from empty in one invocation; its stage hashes matched, so it redid no
  stage.
- The SRAMs have typical-only timing views, derated by 10%, and planning power
  figures. Every path through an SRAM, the power figure and the IR drop are
  therefore estimates. The SRAMs have no layout: DRC and LVS take them as their
  LEF pins, and ASAP7 has no LVS deck, so LVS traces metal and vias to the
  cells' pins and extracts no device.
- One set of RC rules serves the slow and the fast corner.
- Power activity comes from a simulation without cell delays, so glitch power
  is left out.
- ``make model`` (the Murphi models) needs the ``rumur`` package and is not in
  CI.
- ``flow/scripts/eco_b0_route.tcl`` repeats the DRT-1231 handling of
  ``flow/scripts/eco_route.tcl`` rather than share it, because a change to the
  latter is an input of A0's ECO stage and would have rebuilt the signed-off
  A0.
