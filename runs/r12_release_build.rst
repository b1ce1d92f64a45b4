r12: release build of A0 and B0
===============================

Run r12 is the build from which release 1.0 was signed off. It is a fresh
clone of commit c79be3c, with build/ as an empty folder, in which ``make
flow-finish views`` built every A0 stage and A0's views. Before the B0 stage
started, the clone was moved to commit e82f970, whose changes touch only B0's
route script, the makefile's sign-off flags and the views' copy targets, so
that no A0 stage or view was redone. ``make flow-b0 views-b0`` then built B0
on A0's final database, while A0's release sign-off ran. That B0 failed its
sign-off (section B0, first build), and B0 was built again at commit 06db655,
which changes only B0's stage, from the same A0 database. The machine has 15 cores and
47 GB, and the stage thread counts are those pinned in flow/flow.mk and
flow/b0.mk.

The text views of each revision were copied into views/a0 and views/b0 by
``make views-text-a0`` and ``make views-text-b0`` and committed in the clone,
the layout pictures were drawn by ``make pictures``, B0's figures were recorded
into runs/signoff.csv by a sign-off run of its own, and both release runs were
made on the commit that holds all of them (see the release notes).

Stage wall times
----------------

===============================  ========
Stage                            Time (s)
===============================  ========
Synthesis (ORFS)                 112
Synthesis load                   6
Floorplan                        7
Power grid                       64
Taps                             7
Global placement                 217
Scan                             9
Placement                        27
Clock tree                       598
Global routing                   324
Detailed routing                 691
ECO (three rounds)               1,907
Finishing                        74
GDS                              9
B0 ECO (three rounds), second    2,198
B0 GDS                           11
===============================  ========

This machine ran every stage about twice as fast as run r11's.

A0
--

A0's ECO needed all three of its rounds, as in run r9::

    eco: 102 port registers more than 20 ps early at SS, 102 delay buffers
    eco: round 1, 621 new, resized or moved cells, 1053 nets changed
    eco: wires of 62525 nets destroyed, whole block routed again from its guides
    eco: slow setup WNS -38.6 ps, TNS -421.5 ps; hold WNS 28.0 ps, TNS 0.0 ps
    eco: round 2, 76 new, resized or moved cells, 155 nets changed
    eco: slow setup WNS -25.6 ps, TNS -474.3 ps; hold WNS 29.3 ps, TNS 0.0 ps
    eco: round 3, 6 new, resized or moved cells, 15 nets changed
    eco: slow setup WNS 3.5 ps, TNS 0.0 ps; hold WNS 29.3 ps, TNS 0.0 ps
    eco: fast setup WNS 231.8 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

The setup margin at SS is 3.5 ps, against 7.5 ps in run r9. Every route
converged at its first attempt.

======================================  ==============  ==============
A0 sign-off figure                      r9              r12
======================================  ==============  ==============
Setup slack, SS / TT / FF (func)        +7.5 / +180.7   +3.5 / +181.2
                                        / +230.4 ps     / +230.2 ps
Hold slack, SS / TT / FF                +28.9 / +16.9   +29.3 / +17.4
                                        / +11.2 ps      / +11.0 ps
Port registers from the mean, SS        23.0 ps         21.8 ps
Mean clk insertion, SS                  421.8 ps        423.0 ps
Static IR drop, VDD                     2.12%           2.12% (14.9 mV)
Power, workload at TT                   134.6 mW        134.6 mW
Cell area                               8,234.6 um2     8,235.3 um2
Wire length                             762,783 um      766,011 um
======================================  ==============  ==============

B0, first build: wires written after extraction
-----------------------------------------------

The first B0 build (commit e82f970) closed every figure: 1,219 changed
instances (2.00% of 60,806), setup +11.4 ps at SS, hold +22.7 ps at SS and
+4.6 ps at FF, worst data net 108.2 ps, ``make check-b0`` 11 of 11 and scan
shift on its netlist passed. Each of its three rounds routed clean at the
first attempt. Its sign-off run with ``--record`` then failed on routing, drc
and lvs::

    FAIL  routing      4 of 23 items passed
          fail rules/Corner_Spacing/M3: 3188 ... and 3185 more
          fail rules/Min Area ... (20,537 on M2, 2,856 on M4, 1,457 on M3, 1,366 on M5, 176 on M6)
    FAIL  drc          2 of 8 items passed
          fail rule/V1.M2.EN.2: 25985 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs          6 of 7 items passed
          fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
    SIGNOFF FAIL kielce_ic_b0 (not signed off): 26 passed; failed: routing, drc, lvs

Every one of B0's 64,599 routed nets had another wire encoding than in A0,
including nets that no change reached; net ``_00055_``, for example, had 130
wire entries in A0 (one path a segment, the router's form) and 25 in B0 (one
connected path with its pins). Extracting A0's final database with the
platform's rules in a scratch session turned the same net's 130 entries into
those 25: OpenRCX orders every wire again as it extracts. ``fill_extract.tcl``
writes the database before extraction for that reason, and A0's finishing
stage reads that one; but the B0 stage wrote its database and DEF again at its
end, after its last extraction. The run r9 B0's 7 short wires in the GDS
probably had the same cause.

Commit 06db655 gives the block pins A0's status for the write that
``fill_extract.tcl`` makes, writes no database after it, and writes the DEF
from the database in a session of its own (``flow/scripts/b0_def.tcl``). B0
was then built again from the same A0 database. The sign-off run also wrote
B0's figures into runs/signoff.csv although it failed; that change was
discarded.

B0 ECO
------

The second build, from the same A0 database, gave the same figures in every
round as the first, and the same text views byte for byte. The stage locked
10,464 cells (4,056 clock-tree buffers, inverters and gates, 6,384 registers
and latches, 24 macros) and 4,058 clock nets, and set the budget at 2,432
changed instances, 4% of A0's 60,806 standard cells and macros. Each of its
three rounds routed clean at the first attempt, so none of the route script's
later steps was taken, and no DRT-1231 stop came::

    eco_b0_before: 141 data nets over 120.0 ps
    eco_b0: 90 of 141 nets within 108.0 ps by resizing their drivers
    eco_b0_setup: slow setup WNS 20.4 ps, TNS 0.0 ps; hold WNS 17.6 ps, TNS 0.0 ps
    eco_b0: round 1, 1868 nets reach changed cells
    eco_b0: 0 routing violations after 1 route attempts (0 stopped on DRT-1231)
    final: slow setup WNS -13.0 ps, TNS -27.8 ps; hold WNS 21.4 ps, TNS 0.0 ps
    eco_b0: after round 1: slow setup slack -13.0 ps; 6 data nets over 120.0 ps
    eco_b0: round 2, 211 nets reach changed cells
    eco_b0: after round 2: slow setup slack -4.4 ps
    eco_b0: round 3, 93 nets reach changed cells
    final: slow setup WNS 11.4 ps, TNS 0.0 ps; hold WNS 22.7 ps, TNS 0.0 ps
    final: fast setup WNS 227.6 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps
    eco_b0_after: 969 added (1.59%), 250 resized (0.41%), 0 moved without resizing (0.00%), 0 removed; 1,219 changed instances, 2.00% of 60,806
    eco_b0_after: SLVT 4598 of 61751 cells (7.45%), hold buffers 564.7 of 8359.4 um2 (6.76%)
    eco_b0: no miss after round 3
    b0_def: 223318 instances written to final.def
    def_wire_ends: 0 end points dropped

The stage took 2,198 s. The router gave new wires to 3 of the 4,058 clock
nets, none of which was ripped up or had a pin moved; the cells, places and
sinks of the clock trees are unchanged. With the DEF written before
extraction, ``scripts/def_wire_ends.py`` found no covered end point to drop
(15 in the first build's DEF), and KLayout's log warned of no short-edged
path.

Before and after
~~~~~~~~~~~~~~~~

A0 under B0's constraints (before) and B0 (after), one corner and one mode a
session, from ``make flow-b0``'s survey.

======  =====  ==========  ==========  ==========  ==========  ===============  ===============
Corner  Mode   Setup WNS   Setup WNS   Hold WNS    Hold WNS    Worst data net   Worst data net
               before      after       before      after       before (ps)      after (ps)
               (ps)        (ps)        (ps)        (ps)
======  =====  ==========  ==========  ==========  ==========  ===============  ===============
SS      func   +3.5        +11.4       +24.3       +22.7       127.8 (141       108.2
                                                               nets over)
SS      shift  +1,125.1    +1,125.1    +24.3       +22.7       127.8            108.2
FF      func   +230.2      +227.5      +6.0        +5.6        121.9 (1 net     103.4
                                                               over)
FF      shift  +1,149.2    +1,149.2    +6.0        +5.6        121.9            103.4
======  =====  ==========  ==========  ==========  ==========  ===============  ===============

Repeatability
-------------

To find where run r11 departed from run r9, the stages were built a second
time on this machine from the same commit, at the same thread counts, in
another build folder. Synthesis, floorplan, power grid, taps, global
placement, scan and detailed placement gave databases equal byte for byte.
The clock-tree databases differ: two instances of about 60,800
(``input28986``, a ``BUFx2``, and ``_63026_``, an ``AO221x1``) have another
orientation, and the logs differ only in the last mirroring step
(``Mirrored 25482 instances`` against ``25480``). ``optimize_mirroring`` run
three times on one saved clock-tree database gave equal results, so the step
departs only inside the stage's session, after the tree and repair have run
in it; the cause was not found.

From run r12's own clock-tree database, the second folder then built global
routing, detailed routing, the ECO and the finishing stage again: every
database was equal byte for byte to run r12's, the ECO's SPEF differed only in
its date line, and the GDS only in its date records. The two B0 builds from
one A0 database gave equal figures and equal text views. The clock-tree
stage's mirroring step is therefore the only departure found; since every
later stage starts from its database, two builds of one commit do not give
equal final databases, and the views that depend on the layout differ: the
functional SDC's reference register for the port budgets and the timing
models' figures. The committed views are run r12's and equal its build; a
later build can fail ``[[rebuilt]]`` on them even on this machine. Running the
mirroring step in a session of its own, on the database read back, is the
next thing to try; it changes the clock-tree stage and so every A0 figure,
and was not done for this release.
