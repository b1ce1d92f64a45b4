r13: two builds from empty; A0 repeats, B0 with A0's clock wiring does not route
================================================================================

Run r13 answers what a clean build of release 1.0's commit found: the committed
views could not be built again (``rebuilt`` 4 of 8 for each revision), A0's
setup margin at SS rested on a few picoseconds, and B0's route gave new wires
to some of A0's clock nets. Three changes went in first:

- Commit 5492cbb: the clock-tree stage writes ``cts_tree.odb`` after the tree
  and its repairs, and ``flow/scripts/cts_mirror.tcl`` mirrors cells on it in
  a session of its own. A0's ECO repairs setup to 20 ps (was 10) and runs a
  further round, up to four in all, while setup at SS is under 10 ps.
- Commit 0e989aa: the B0 stage holds every clock net as a special net with
  A0's shapes through each route and gives it A0's wires back afterwards
  (``flow/scripts/clock_freeze.tcl``); B0 also runs a further round while setup
  at SS is under 10 ps. ``make check-b0`` compares every clock net's wires,
  vias and patches with A0's (check ``clock_wiring``), and
  ``make check-b0-fault`` has a fault for it.
- Commit ff2b1f3: the B0 stage clears every instance's pin access before such
  a route (section B0), and ``make drc-draws`` and ``scripts/stage_hashes.sh``
  were added.

Two fresh clones of commit 0e989aa, each with an empty build/ folder, ran
``make flow-finish views`` side by side on this machine (15 cores, 47 GB) at
the thread counts pinned in flow/flow.mk. Both were then moved to commit
1c39d35, whose changes since 0e989aa touch no A0 stage or view, and
``make flow-b0 views-b0`` was started in both.

Stage wall times
----------------

The two builds ran side by side, with test runs beside them for part of the
time, so up to 36 threads shared 15 cores and the times are longer than run
r12's.

=======================  ==========  ==========
Stage                    Build 1 (s)  Build 2 (s)
=======================  ==========  ==========
Synthesis (ORFS)         122         118
Synthesis load           7           6
Floorplan                8           8
Power grid               65          67
Taps                     9           8
Global placement         264         268
Scan                     10          10
Placement                29          29
Clock tree               679         678
Mirroring                46          46
Global routing           335         336
Detailed routing         1,204       1,198
ECO (four rounds)        2,859       2,855
Finishing                76          76
GDS                      9           9
=======================  ==========  ==========

Repeatability of A0
-------------------

``scripts/stage_hashes.sh`` on each build folder (first 16 hex digits of the
SHA-256; for a SPEF also the hash without its ``*DATE`` line, for a GDS the
hash with the dates of its BGNLIB and BGNSTR records set to zero). The full
lists are for comparing a build on another machine with this one.

==============================  ================  ================  ==========================
File                            Build 1           Build 2           Equal
==============================  ================  ================  ==========================
flow/synth/kielce_ic.v          4b82b43870be49c3  4b82b43870be49c3  yes
flow/synth.odb                  e251003d1f7d09ed  e251003d1f7d09ed  yes
flow/floorplan.odb              ed3f082787685670  ed3f082787685670  yes
flow/pdn.odb                    ee8756e2e23cc6c6  ee8756e2e23cc6c6  yes
flow/taps.odb                   b5136a8454bf158f  b5136a8454bf158f  yes
flow/global_place.odb           8f833aab93d59fb1  8f833aab93d59fb1  yes
flow/scan.odb                   aabca310e646a5f9  aabca310e646a5f9  yes
flow/place.odb                  dad76a769f4af30e  dad76a769f4af30e  yes
flow/cts_tree.odb               1c05d18bc1f384f5  1c05d18bc1f384f5  yes
flow/cts.odb                    3bfc63cdf87e24fc  3bfc63cdf87e24fc  yes
flow/groute.odb                 a6eb598caeac83b7  a6eb598caeac83b7  yes
flow/route.odb                  4782341e2102985a  4782341e2102985a  yes
flow/route.spef                 69d5f16d62aafcdc  5d18b547143d6517  date line only (003d1d1506bfdaf4)
flow/eco.odb = final.odb        fb4a04d743a51ff0  31b4e22fae4aa90f  no: pin access order
flow/eco.spef                   02b4785b377cbab9  9a984792399b8c61  date line only (66341e06e9dd3789)
flow/final.def                  61fe4060a36bb2e6  61fe4060a36bb2e6  yes
flow/final.v                    68dd37f0f507e38c  68dd37f0f507e38c  yes
flow/final.gds                  3bcab5b57961f1ab  e9ee0508bff6a038  dates only (014c63cc2df44355)
views/kielce_ic.lef             bb9d8dae7650fdc4  bb9d8dae7650fdc4  yes
views/kielce_ic.v               68dd37f0f507e38c  68dd37f0f507e38c  yes
views/kielce_ic.lvs.v           308ce0418deacc31  308ce0418deacc31  yes
views/kielce_ic.spef            43847889535abe82  53496cd9e21bd32c  date line only (66341e06e9dd3789)
views/kielce_ic.pins.csv        794238ee95c2a2fc  794238ee95c2a2fc  yes
views/kielce_ic.sram_power.csv  71eb1152603e29f5  71eb1152603e29f5  yes
views/kielce_ic.func.sdc        20fab79370f8159f  20fab79370f8159f  yes
views/kielce_ic.shift.sdc       c136643810e87d63  c136643810e87d63  yes
views/kielce_ic_SS.lib          29a6f97d5f595e92  29a6f97d5f595e92  yes
views/kielce_ic_TT.lib          8708b6f0c0e51349  8708b6f0c0e51349  yes
views/kielce_ic_FF.lib          77b1bd4094a3c897  77b1bd4094a3c897  yes
views/kielce_ic.gds             3bcab5b57961f1ab  e9ee0508bff6a038  dates only (014c63cc2df44355)
==============================  ================  ================  ==========================

Every stage up to detailed routing gives equal databases, and so does the
tree stage, which had departed in run r12. Two test runs of the tree stage
from run r12's placement, before the builds, gave the same two databases, and
``optimize_mirroring`` mirrored 25,481 cells there (HPWL 706,420.4 to
699,195.6 um, -1.0%; run r12's in-session step: 25,482 and 699,195.5 um).

One difference is left, in the ECO's database (and the finishing stage's,
which is the same file): 375,222 bytes differ. Every instance, net, wire,
guide and via is equal, and so are the DEF, the netlist, the SPEF without its
date and the GDS without its dates. A dump of both databases found the
difference in the block's pin access catalog alone: the same 36,132 access
points, of which about 20 stand in another order. The ECO's rounds route
incrementally, and the router computes the access points of new and resized
cells on several threads and writes them in the order they finish. No view
and no sign-off check reads that order. Whether the B0 stage, which starts
from this database, repeats from either copy has not been measured (section
B0).

A0's ECO and its margin
-----------------------

::

    eco: 104 port registers more than 20 ps early at SS, 104 delay buffers
    eco: round 1, 631 new, resized or moved cells, 1092 nets changed
    eco: slow setup WNS -45.7 ps, TNS -436.9 ps; hold WNS 27.5 ps, TNS 0.0 ps
    eco: round 2, 81 new, resized or moved cells, 169 nets changed
    eco: slow setup WNS -12.8 ps, TNS -28.7 ps; hold WNS 29.2 ps, TNS 0.0 ps
    eco: round 3, 23 new, resized or moved cells, 51 nets changed
    eco: slow setup WNS 9.5 ps, TNS 0.0 ps; hold WNS 29.1 ps, TNS 0.0 ps
    eco: after round 3: slow setup slack 9.5 ps, under the goal of 10 ps
    eco: round 4, 3 new, resized or moved cells, 5 nets changed
    eco: slow setup WNS 20.4 ps, TNS 0.0 ps; hold WNS 29.1 ps, TNS 0.0 ps
    eco: fast setup WNS 225.4 ps, TNS 0.0 ps; hold WNS 10.1 ps, TNS 0.0 ps
    eco: no miss after round 4

Every route converged at its first attempt. Round 3 would have ended the
stage at +9.5 ps under the old rule; the goal of 10 ps called round 4, which
left +20.4 ps. What the margin cost, from the targets script and the sign-off
runs:

====================================  ===================  ===================
A0 figure                             r12 (10 ps repair)   r13 (20 ps, goal 10)
====================================  ===================  ===================
ECO rounds                            3                    4
ECO cells new, resized or moved       621 + 76 + 6         631 + 81 + 23 + 3
Placed standard cells                 60,782               60,783
Cell area                             8,235.3 um2          8,235.6 um2
SLVT share                            7.53%                7.58% (4,607)
Hold buffers, share of cell area      6.84% (7,729)        6.85% (7,733)
Setup slack, SS / TT / FF (func)      +3.5 / +181.2        +20.4 / +180.2
                                      / +230.2 ps          / +226.2 ps
Hold slack, SS / TT / FF              +29.3 / +17.4        +29.1 / +17.5
                                      / +11.0 ps           / +10.7 ps
Port registers from the mean, SS      21.8 ps              21.0 ps
Mean clk insertion, SS                423.0 ps             424.8 ps
Wire length                           766,011 um           766,067 um
Static IR drop, VDD                   2.12%                2.12% (14.9 mV)
Power, workload at TT                 134.6 mW             134.6 mW
ECO stage time                        1,907 s              2,859 s (shared cores)
====================================  ===================  ===================

A0 sign-off
-----------

In build 1, ``make views-text-a0`` copied A0's text views into views/a0 (only
the three Liberty files differed from run r12's), and the sign-off ran with
``--record``, at 6 cores, with the four own scripts::

    PASS floorplan, xprop, scan_shift, targets
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      8 of 8 items passed
    SIGNOFF PASS kielce_ic: 29 passed; not applicable: frozen, antenna, levels, faults, record

The views, and runs/signoff.csv with A0's recorded figures, are committed in
5cef231. Build 2's text views are equal to build 1's, so the same views pass
``rebuilt`` against either build.

DRC beyond one draw, A0
-----------------------

``make drc-draws DRC_SEEDS="1 2 3 4" DRC_CORES=2`` and then seeds 5 to 8, on
build 1's A0 GDS, each draw with its own folder. ``scripts/drc_windows.py``
places each window from the shapes of its cut, since the report names no
window; a cut that holds only a sliver beside a macro can be placed one
window off, so the counts are estimates within a few windows (on run r12's
release draw, 124 cuts gave 121 places).

=======================  =======  ========  =======  ===========
Draw                     Verdict  Markers   Windows  New windows
=======================  =======  ========  =======  ===========
sign-off run (no seed)   pass     0         121      121
seed 1                   pass     0         122      55
seed 2                   pass     0         122      38
seed 3                   pass     0         121      24
seed 4                   pass     0         121      18
seed 5                   pass     0         123      25
seed 6                   pass     0         121      9
seed 7                   pass     0         120      14
seed 8                   pass     0         122      10
=======================  =======  ========  =======  ===========

Together the nine draws cover 314 of the die's 620 windows (20 by 31), about
half: later seeds add fewer and fewer new windows (9 to 25 each from the fifth
on), and the 24 macros, which are black boxes in the GDS, take about 41% of
the die.

Every draw passed, with 0 judged markers; the markers of the 18 rules that
stock blocks break are counted by the command and not judged (78,514 in the
record run, 78,035 in seed 1).

B0 with A0's clock wiring
-------------------------

Test on run r12's A0 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the builds, the hold was tried on run r12's A0 database: the wires of
327 signal nets next to clock buffers were destroyed and routed again with
all 4,058 clock nets special. The route converged (887, 32, 22, 0 markers in
four iterations) and the router then stopped with a segmentation fault while
writing the access points back (``drt::io::Writer::updateDbAccessPoints``,
``dbITerm::setAccessPoint``). With every instance's pin access cleared first,
the same test routed to 0 markers, wrote the database, and all 4,058 clock
nets had A0's shapes afterwards, while every one of the 327 nets was routed.

B0 on build 1's A0
~~~~~~~~~~~~~~~~~~

The B0 stage then ran on build 1's A0 (and the same in build 2). Before its
route it changed 1,066 instances (859 added, 207 resized; 1.75% of 60,807),
with setup at SS +20.4 ps by its estimate. Its route did not close::

    eco_b0: round 1, 1849 nets reach changed cells
    eco_b0: 4060 clock nets held as special nets with A0's shapes through the route
    eco_b0: pin u_refill.tag\[19\]$_DFF_P_/SI without access point in attempt 1, net net32694 routed again
    eco_b0: 404 routing violations after attempt 2
    eco_b0: attempt 2 markers by type: Short 113, Lef58CutSpacingTable 75, Metal Spacing 67, Lef58SpacingEndOfLine 16, Lef58EolKeepOut 76, Cut Short 2, Recheck 55
    eco_b0: 17225 nets routed again, 270 named by the markers and the rest on cells within 2.0 um of them
    eco_b0: 404 routing violations after attempt 3

Build 2's B0 stage printed the same lines, the same DRT-1231 stop and the
same 404 markers. Attempt 3 started from 22,922 markers and came back to the
same 404, of the same kinds, which points at shapes that the router cannot move. Both builds
were stopped in attempt 4, the whole route of the data nets, to free the
machine for the tests below, so B0 was not built, not repeated and not signed
off in this run.

Three runs on build 1's A0 looked for the cause, each stopped at the first
attempt that ended with markers and its database written:

- With the pin access cleared (as committed): the 404 markers above. 118 of
  them lie within 0.1 um of a held clock shape, 92 within 0.3 um, 132 within
  1 um and 62 further away. 15 name a clock net; most name an old net and a
  net that B0 created (a new buffer's input or output).
- With the pin access kept: the same DRT-1231 stop in attempt 1, the same 404
  markers in attempt 2, and then the segmentation fault of the test above.
- With the clock nets not held (the stage as in run r12): DRT-1231 stops on
  ``u_refill.tag[19]`` in attempt 1 and on ``u_line_state.g_set[19].plru_code[1]``
  in attempt 2, and 706 markers after attempt 3 (236 shorts, 131 metal
  spacing, 119 end-of-line keep-out, 116 cut spacing, 73 recheck, 25
  end-of-line spacing, 6 cut shorts), which the last 16 of its 20 iterations
  left as they were; 16 of them name a clock net.

So the route that does not close is not the hold's doing alone: without it,
B0's route on this A0 stops on DRT-1231 twice and then sticks at more markers
than with it. What in run r13's A0 database makes B0's incremental route stick
(the DRT-1231 stops point at the pin access of untouched flops) is not found;
the whole route of the data nets, the route script's last step, was not run
to its end with the hold.

Release 1.0's B0 (run r12), whose route was not held, did not stop on
DRT-1231 and closed at its first attempt in each round, on run r12's A0.

Checks of the clock wiring
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_b0.tcl`` on run r12's A0 and B0 (release 1.0)::

    FAIL clock_wiring: 3 (limit 0 nets), 3 of 4058 nets changed: clknet_1_1__leaf_u_line_state.g_set\[153\].u_set_gate.u_cell_split1_net, clknet_1_0__leaf_u_line_state.g_set\[11\].set_clk, clknet_1_0__leaf_u_miss_unit.g_entry\[23\].u_payload_gate.u_cell_split3_net
    check_b0: 1 of 12 checks failed

These are the 3 nets that run r12's stage reported. ``make
check-b0-fault-clock_wiring`` on run r12's A0::

    b0 fault clock_wiring: clknet_1_1__leaf_clk_group57_net given 2 um more of M5 at its driver clkbuf_1_1__f_clk_group57_net
    FAIL clock_wiring: 1 (limit 0 nets), 1 of 4058 nets changed: clknet_1_1__leaf_clk_group57_net
    B0 FAULT CHECK PASS: clock_wiring fails clock_wiring on clknet_1_1__leaf_clk_group57_net

The stage's earlier comparison of clock wires walked ``dbWire::count()``
entries, which is not the length of the wire's codes (49 against 118 on one
net), so it read only the first part of each wire; the new check and the
stage's own comparison read every code. Run r12's three nets were among the
parts that the old comparison read.

``scripts/drc_windows.py`` exits 1 on a copy of the release draw's report
with the drc check set to fail and 3 markers, and on a folder without a
report; ``scripts/stage_hashes.sh`` exits 1 on run r12's build folder, which
has no ``cts_tree.odb``.

What is open
------------

- B0 on the new A0: the stage does not route with the clock nets held, and
  the control without the hold stopped on DRT-1231 too. B0's views and
  figures in the repository are still run r12's, on run r12's A0, so B0 is
  not signed off at this commit.
- B0's repeatability, its margin against the goal of 10 ps, its clock-wiring
  figure and its DRC draws are not measured.
- Release 1.0.1 is not made: its release run, one ``make signoff
  SIGNOFF_FLAGS=--release`` from an empty build folder, waits for B0.
