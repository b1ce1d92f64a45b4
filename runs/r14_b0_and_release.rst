r14: B0 on the repeatable A0, and release 1.0.1's build
========================================================

Run r14 takes up where run r13 stopped: B0's route on run r13's A0 stuck at
404 markers, so B0 was not built on the repeatable A0. It finds the cause,
builds B0 on run r13's first A0 build, signs it off with ``--record``, and
then makes release 1.0.1's release run.

The cause: one router session per attempt
-----------------------------------------

The B0 stage ran every route attempt of a round, and every round, in its own
OpenROAD session, and the router reads the design from the database only at
its first call in a session (``Reading design`` is in run r13's B0 log once).
A later call works on the router's own copy, which does not see wires that the
stage destroyed in the database since. Run r13's first attempt stopped on
DRT-1231 during its third pass, and the two attempts after it ended with the
same 404 markers, line for line, although the wires of 17,225 nets around them
had been destroyed between the two.

Test: a new OpenROAD session read the database that those attempts wrote (the
clock nets still special with A0's shapes), cleared the pin access as the
stage does and ran ``detailed_route`` once at 8 threads. Its first pass ended
with 0 violations, and all 60,430 data nets' wires were equal, code for code,
to the ones it read. The 404 markers were the router's own stale state, not
shapes in the database.

Two changes followed, in the B0 stage only (A0's ECO keeps its route, whose
attempts all converged at the first try):

- Commit 59b34c9: each attempt is a router session of its own
  (``flow/scripts/eco_b0_drt.tcl``) on a database that the stage writes for
  it, and the stage reads the routed wires of every data net back. A session
  that stops on DRT-1231 writes nothing; the stage destroys the named net's
  wires and starts a new session.
- Commit fdc5ee7: the first B0 build with that change stopped in round 2,
  where the router's session crashed with a segmentation fault after reading
  wires with zero-length segments (``Error2: bp.y() >= ep.y()``, 0 of them in
  round 1). Extraction orders every wire again, and round 2 had written the
  extracted database for the router. The stage now keeps each round's routed
  database and starts the next round from its data nets' wires; the clock
  nets take A0's at every route, as before.

B0 on run r13's first build
---------------------------

``make flow-b0 views-b0`` in the folder of run r13's first build, moved to
commit fdc5ee7. The changes since commit 0e989aa touch no A0 stage, and make
redid none (their input hashes were unchanged). The stage ran at its pinned
14 threads with no other build beside it, in 2,211 s.

::

    eco_b0_before: slow setup WNS 20.4 ps, TNS 0.0 ps; hold WNS 24.1 ps, TNS 0.0 ps
    eco_b0_before: fast setup WNS 226.5 ps, TNS 0.0 ps; hold WNS 5.7 ps, TNS 0.0 ps
    eco_b0_before: 150 data nets over 120.0 ps
    eco_b0: locked 4060 clock nets and 10466 cells
    eco_b0: budget 2,432 changed instances, 4% of 60,807 standard cells and macros of A0
    eco_b0_setup: slow setup WNS 20.4 ps (round 1, placement estimates)
    eco_b0: round 1, 1849 nets reach changed cells
    eco_b0: router: [ERROR DRT-1231] Pin u_refill.tag\[19\]$_DFF_P_/SI does not have access point
    eco_b0: pin u_refill.tag\[19\]$_DFF_P_/SI without access point in attempt 1, net net32694 routed again
    eco_b0: 0 routing violations after 2 route attempts (1 stopped on DRT-1231)
    eco_b0: 10466 locked cells and 1001 pins unchanged; 0 of 4060 clock nets differ from A0's wiring
    eco_b0: after round 1: slow setup slack 2.5 ps, under the goal of 10 ps; 4 data nets over 120.0 ps
    eco_b0_setup: slow setup WNS 20.5 ps (round 2, placement estimates)
    eco_b0: round 2, 221 nets reach changed cells
    eco_b0: 0 routing violations after 1 route attempts (0 stopped on DRT-1231)
    eco_b0: after round 2: slow setup slack -17.7 ps; 1 data nets over 120.0 ps
    eco_b0_setup: slow setup WNS 20.6 ps (round 3, placement estimates)
    eco_b0: round 3, 66 nets reach changed cells
    eco_b0: 0 routing violations after 1 route attempts (0 stopped on DRT-1231)
    final: slow setup WNS 16.6 ps, TNS 0.0 ps; hold WNS 24.4 ps, TNS 0.0 ps
    final: fast setup WNS 228.4 ps, TNS 0.0 ps; hold WNS 4.8 ps, TNS 0.0 ps
    eco_b0: no miss after round 3
    eco_b0_after: 950 added (1.56%), 259 resized (0.43%), 0 moved without resizing (0.00%), 0 removed; 1,209 changed instances, 1.99% of 60,807
    eco_b0_after: SLVT 4631 of 61733 cells (7.50%), hold buffers 564.7 of 8357.1 um2 (6.76%)

Every clock net kept A0's wiring in all three rounds. The one DRT-1231 was on
the scan input of an untouched flop, whose net the next session routed. Each
round's setup repair reached +20 ps on placement estimates, and routing took
back 18 ps (round 1) and 38 ps (round 2) on the new nets; the third round
ended at +16.6 ps, above the goal of 10 ps. The worst path after round 2 ran
through B0's transition buffers into a clock gate's enable
(``u_miss_unit.g_entry[9].live_bit`` to ``u_line_state.g_set[157].u_set_gate``).

What B0's setup repair cost, from the stage's counts (each round's ``setup``
line against its ``hold`` line):

=====  ==============  ===============  ==============================
Round  Cells added     Cells resized    SLVT cells after
=====  ==============  ===============  ==============================
1      1               10               4,589 (7.44%)
2      11              32               4,615 (7.48%)
3      1               17               4,631 (7.50%)
=====  ==============  ===============  ==============================

In all, 1,209 changed instances (1.99% of the 4% allowed), SLVT 7.50% of
61,733 cells and hold buffers 6.76% of the cell area (``make check-b0``).

Before and after, one corner and one mode a session (``flow-b0``'s survey,
B0's constraints on both databases):

======  =====  ==============  ==============  =============  =============  ================================  ==========
Corner  Mode   Setup before    Setup after     Hold before    Hold after     Worst data net before             after
======  =====  ==============  ==============  =============  =============  ================================  ==========
SS      func   +20.4 ps        +16.6 ps        +24.1 ps       +24.4 ps       127.8 ps (150 nets over 120 ps)   111.8 ps
SS      shift  +1,125.1 ps     +1,125.1 ps     +24.1 ps       +24.4 ps       127.8 ps                          111.8 ps
FF      func   +226.2 ps       +227.7 ps       +5.7 ps        +5.3 ps        120.0 ps (1 net over 120 ps)      105.1 ps
FF      shift  +1,149.2 ps     +1,149.2 ps     +5.7 ps        +5.3 ps        120.0 ps                          105.1 ps
======  =====  ==============  ==============  =============  =============  ================================  ==========

The FF net "over" at 120.0 ps is over by less than the survey's 0.1 ps
rounding.

B0 sign-off on build 1
----------------------

``scripts/signoff.sh`` with ``SIGNOFF_CONFIG=signoff/kielce_ic_b0.toml``,
``SIGNOFF_FLAGS=--record`` and B0's own scripts, at 6 cores, after the text
views were copied into views/b0 (``make views-text-b0``; only the three
timing models differed from release 1.0's):

::

    PASS b0 (make check-b0, exit 0)
    PASS scan_shift_b0 (make check-scan-shift SCAN_NETLIST=build/b0/final.v ...)
    SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: antenna, levels, faults, record (exit 0)

``lock`` passed 1 of 1 and ``rebuilt`` 8 of 8. ``make check-b0`` passed all 12
of its checks, among them ``clock_wiring``: "0 (limit 0 nets), 4060 nets of
clk and ring_clk with A0's wires and vias, 0 without wires in A0". Sign-off
figures (report.json of that run):

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Setup WNS, func        +16.6 ps    +179.6 ps   +227.7 ps
Hold WNS, func         +24.4 ps    +12.7 ps    +5.3 ps
Setup WNS, shift       +1,125.1    +1,140.8    +1,149.2
Hold WNS, shift        +24.4 ps    +12.7 ps    +5.3 ps
=====================  ==========  ==========  ==========

Cell area 8,357.1 um2 of 61,733 placed cells, wire 767,646 um, power 134.6 mW
at TT, static IR drop 2.12% (14.9 mV), clock skew 67.9 ps, port registers
within 21.3 ps of the mean. The B0 rows of runs/signoff.csv are this run's
(commit aa42b41, with views/b0).

Repeatability of B0
-------------------

Run r13's second A0 build was moved to commit fdc5ee7 as well, and ``make
flow-b0 views-b0`` ran there (beside build 1's sign-off run; 2,353 s for the
stage). Its log gives the same lines as build 1's, round for round, including
the DRT-1231 stop in round 1. ``scripts/stage_hashes.sh`` on both folders
(B0's part; A0's part is run r13's table):

==================================  ================  ================  ==========================
File                                Build 1           Build 2           Equal
==================================  ================  ================  ==========================
b0/final.odb                        10df54914ed60977  4e68a27c220fc97f  no: 42 bytes, see below
b0/final.def                        f4dfce2a8c44325a  f4dfce2a8c44325a  yes
b0/final.v                          5a76162dec19042d  5a76162dec19042d  yes
b0/final.spef                       bc214ded44dc3655  6cafd4178c5daa38  date line only (ac4d40c0884cc8b5)
b0/final.gds                        922afadf3342184d  b351a2dba4e584c6  dates only (8d24fe9efadf1ab1)
b0/views/kielce_ic.lef              bb9d8dae7650fdc4  bb9d8dae7650fdc4  yes
b0/views/kielce_ic.v                5a76162dec19042d  5a76162dec19042d  yes
b0/views/kielce_ic.lvs.v            d4f10391c350507b  d4f10391c350507b  yes
b0/views/kielce_ic.spef             c5fb7093d4033fe2  36e0efbb6ce6e6d7  date line only (ac4d40c0884cc8b5)
b0/views/kielce_ic.pins.csv         794238ee95c2a2fc  794238ee95c2a2fc  yes
b0/views/kielce_ic.sram_power.csv   71eb1152603e29f5  71eb1152603e29f5  yes
b0/views/kielce_ic.func.sdc         4d90ed99d778a5d6  4d90ed99d778a5d6  yes
b0/views/kielce_ic.shift.sdc        e9343c88862bb6b8  e9343c88862bb6b8  yes
b0/views/kielce_ic_SS.lib           a21f49ca368202e2  a21f49ca368202e2  yes
b0/views/kielce_ic_TT.lib           a5d2b2685b2f55b2  a5d2b2685b2f55b2  yes
b0/views/kielce_ic_FF.lib           98ec431cb7b3def3  98ec431cb7b3def3  yes
b0/views/kielce_ic.gds              922afadf3342184d  b351a2dba4e584c6  dates only (8d24fe9efadf1ab1)
==================================  ================  ================  ==========================

B0's two databases differ in 42 bytes, in two places about 136 kB apart near
byte 60,327,000 of 196,858,004. A comparison in OpenROAD of the two found
every one of the 223,307 instances equal in master, location, orientation and
status, every one of the 64,583 nets equal in its wire code for code, its
guides, its special wires and its flags, and the block's access points (none)
and every pin's preferred access points equal; clearing every pin access in
both left the 42 bytes as they were. What they hold was not found. The DEF,
netlist, SPEF without its date, GDS without its dates and every text view are
equal, and those are what the views and the checks read.

DRC draws on B0
---------------

``make drc-draws DRC_CONFIG=signoff/kielce_ic_b0.toml`` on build 1's B0:
seeds 1 to 4 at 2 cores each while the release run's A0 stages ran, then
seeds 5 to 8 at 1 core each. With the draw of build 1's sign-off run
(``scripts/drc_windows.py`` over all nine folders):

::

    run                                      verdict   markers  windows   new
    kielce_ic_b0                             pass            0      121   121
    drc_kielce_ic_b0_seed1                   pass            0      122    55
    drc_kielce_ic_b0_seed2                   pass            0      122    38
    drc_kielce_ic_b0_seed3                   pass            0      121    24
    drc_kielce_ic_b0_seed4                   pass            0      121    20
    drc_kielce_ic_b0_seed5                   pass            0      123    24
    drc_kielce_ic_b0_seed6                   pass            0      120     9
    drc_kielce_ic_b0_seed7                   pass            0      120    14
    drc_kielce_ic_b0_seed8                   pass            0      122    10
    drc_windows: 315 of 620 windows (20 x 31) covered by 9 runs; 0 runs with a drc failure or a judged marker

Each draw passed gds/wires, gds/cells and the deck with no judged marker.
Together they cover 315 of the die's 620 windows, about half, as on A0 (314);
the macros, black boxes in the GDS, take 41% of the die, and later draws add
fewer new windows each (10 for the ninth). The draws ran on build 1's GDS.
The release build's B0 GDS is compared with it in section Release run.

Release run
-----------

A fresh clone of commit aa42b41 (B0's views and csv rows above) at
/work/rel101, beside the working checkout, with build/ an empty folder: one
``make signoff SIGNOFF_FLAGS=--release``, started 08:35 and ended with exit 0
about 3 h 10 min later. Stage wall times: synthesis 112 + 6 s, floorplan 7,
power grid 69, taps 6, global placement 215, scan 10, placement 29, clock tree
563, mirroring 45, global routing 303, detailed routing 896, ECO 2,553 (four
rounds, as in build 1), finishing 78, GDS 11, B0 stage 2,651 (three rounds,
beside A0's sign-off run). Verdicts:

::

    SIGNOFF PASS kielce_ic: 30 passed; not applicable: frozen, antenna, levels, faults (exit 0)
    SIGNOFF PASS kielce_ic_b0: 31 passed; not applicable: antenna, levels, faults (exit 0)

with ``lock`` 2 of 2 and 1 of 1, ``rebuilt`` 8 of 8 and ``record`` 18 of 18
for each revision, and every own check passed. Against build 1
(``scripts/stage_hashes.sh``): every A0 database through detailed routing,
the final DEF and netlist and every text view of both revisions are equal;
each SPEF differs only in its date line and each GDS only in its dates; B0's
final database is byte-equal to build 1's, so the B0 draws above ran on the
release build's layout (the GDS without dates is equal). A0's ECO database
differs from build 1's in 12 bytes; every instance, wire, guide and the 36,131
access points, in order, are equal. runs/signoff.csv was not recorded from
the release run, which takes ``--release`` alone; it stays build 1's, and the
release run's ``record`` check found every figure within 2%.
