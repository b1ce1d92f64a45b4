r16: A0's ECO database without access points, two builds from empty
====================================================================

Run r15 left one difference between two builds of a commit: A0's ECO and
final databases held the router's pin access points in the order its
threads finished, listed as a 'tool:' row in signoff/pending. This run
designs it out, builds the commit twice from empty on a new machine, and
signs both revisions off on the first build.

The change
----------

Commit 718519f. The database offers no call that reorders a point's pin
list, but no later stage, view or check reads the points, and the B0 stage
clears them before each of its routes anyway. So the ECO stage's database
is written again, in a session of its own, without them:

- ``flow/scripts/pin_access.tcl`` holds the clearing that the B0 stage used
  (run r15): every access point destroyed in the order of the block's table,
  lowest id first, then every instance's and master's pin access cleared. It
  moved out of ``flow/scripts/clock_freeze.tcl``, which sources it.
- ``flow/scripts/eco_pin_access.tcl`` reads the ECO stage's database, clears
  it and writes it again; ``flow/flow.mk`` runs it after the ECO session, as
  part of the same make rule, and removes the database if it fails. The ECO
  session itself is unchanged: it writes its database before extraction,
  which drops the router's patches from the database in memory, so the
  clearing cannot go at its end.

Before the builds, the clearing ran on a small routed block of the flow's
examples (2 threads): ``eco_pin_access: 2157 access points removed, pin
access cleared on 40 masters (4 slots)``, and the copy script of
``scripts/stage_hashes.sh`` then found 0 points in the result.

Builds
------

Two clones of commit 718519f, /work/b1 and /work/b2, each with an empty
build folder on a new machine (15 cores, 47 GB; the folders of runs r13 to
r15 were lost with the old one). Build 1 ran ``make signoff``; build 2 ran
``make flow-finish views flow-b0 views-b0``, started 13 minutes later, at the
pinned thread counts (8, and 14 for detailed routing, the ECO and B0).

Build 2's first ECO session was killed by the kernel's out-of-memory killer
(18.6 GB resident) at 17:17, while it ran beside build 1's B0 stage and
build 1's A0 sign-off run, which was compiling its simulations. Build 2's
make command was run again at 17:36, beside build 1's B0 stage; no stage
before the ECO was redone (their hashes were unchanged), and its ECO ran
from the start and wrote its database anew.

Stage wall times in seconds (build 1; build 2 in brackets), two builds side
by side on 15 cores, so the 14-thread stages ran up to twice oversubscribed:
synthesis 109 + 6 (139 + 10), floorplan 7 (10), power grid 65 (83), taps 8
(8), global placement 283 (297), scan 10 (11), placement 30 (32), clock tree
685 (769), mirroring 58 (63), global routing 380 (377), detailed routing 768
(1,156), ECO 3,240 (3,242, second session), finishing 97 (95), GDS 14 (13),
B0 stage 3,350 (3,431).

A0's ECO: the same four rounds as runs r13 and r14 (setup at SS after each
round -45.7, -12.8, +9.5 and +20.4 ps; hold at FF +10.1 ps), in both builds,
then::

    eco_pin_access: 36131 access points removed, pin access cleared on 211 masters (8 slots)

Stage hashes
------------

``scripts/stage_hashes.sh`` on both build folders (first 16 hex digits of
each SHA-256); "date" and "dates": equal without the SPEF's date line or the
GDS's dates. The last column holds the release build's hashes from run r15's
table. Run r15 kept no hash of the release build's SPEF without its date or
GDS without its dates, so those are not compared with it.

=================================  ================  ================  =====  =========================
File                               Build 1           Build 2           1 = 2  1 = release 1.0.1
=================================  ================  ================  =====  =========================
flow/synth/kielce_ic.v             4b82b43870be49c3  4b82b43870be49c3  yes    yes
flow/synth.odb                     e251003d1f7d09ed  e251003d1f7d09ed  yes    yes
flow/floorplan.odb                 ed3f082787685670  ed3f082787685670  yes    yes
flow/pdn.odb                       ee8756e2e23cc6c6  ee8756e2e23cc6c6  yes    yes
flow/taps.odb                      b5136a8454bf158f  b5136a8454bf158f  yes    yes
flow/global_place.odb              8f833aab93d59fb1  8f833aab93d59fb1  yes    yes
flow/scan.odb                      aabca310e646a5f9  aabca310e646a5f9  yes    yes
flow/place.odb                     dad76a769f4af30e  dad76a769f4af30e  yes    yes
flow/cts_tree.odb                  1c05d18bc1f384f5  1c05d18bc1f384f5  yes    yes
flow/cts.odb                       3bfc63cdf87e24fc  3bfc63cdf87e24fc  yes    yes
flow/groute.odb                    a6eb598caeac83b7  a6eb598caeac83b7  yes    yes
flow/route.odb                     4782341e2102985a  4782341e2102985a  yes    yes
flow/route.spef                    837635e245721523  53d2ae1822827993  date   not compared
flow/eco.odb                       5c0f48a95f033972  5c0f48a95f033972  yes    no: access points cleared
flow/eco.spef                      8b74e74445389384  6509ecaab58797ca  date   not compared
flow/final.odb                     5c0f48a95f033972  5c0f48a95f033972  yes    no: access points cleared
flow/final.def                     61fe4060a36bb2e6  61fe4060a36bb2e6  yes    yes
flow/final.v                       68dd37f0f507e38c  68dd37f0f507e38c  yes    yes
flow/final.gds                     0d79c199c6fc5573  827a3a89cc34e836  dates  not compared
views/kielce_ic.lef                bb9d8dae7650fdc4  bb9d8dae7650fdc4  yes    yes
views/kielce_ic.v                  68dd37f0f507e38c  68dd37f0f507e38c  yes    yes
views/kielce_ic.lvs.v              308ce0418deacc31  308ce0418deacc31  yes    yes
views/kielce_ic.spef               b647b62a56abcbed  e44380674ed25c20  date   not compared
views/kielce_ic.pins.csv           794238ee95c2a2fc  794238ee95c2a2fc  yes    yes
views/kielce_ic.sram_power.csv     71eb1152603e29f5  71eb1152603e29f5  yes    yes
views/kielce_ic.func.sdc           20fab79370f8159f  20fab79370f8159f  yes    yes
views/kielce_ic.shift.sdc          c136643810e87d63  c136643810e87d63  yes    yes
views/kielce_ic_SS.lib             29a6f97d5f595e92  29a6f97d5f595e92  yes    yes
views/kielce_ic_TT.lib             8708b6f0c0e51349  8708b6f0c0e51349  yes    yes
views/kielce_ic_FF.lib             77b1bd4094a3c897  77b1bd4094a3c897  yes    yes
views/kielce_ic.gds                0d79c199c6fc5573  827a3a89cc34e836  dates  not compared
b0/final.odb                       23029d6b63c8005f  23029d6b63c8005f  yes    no: new B0 course
b0/final.def                       360247f03c37402e  360247f03c37402e  yes    no: new B0 course
b0/final.v                         98c222ab3ccd48ce  98c222ab3ccd48ce  yes    no: new B0 course
b0/final.spef                      a6e09951e2c38a9d  4514be7caf205551  date   not compared
b0/final.gds                       df419472ebf49dc7  95c60741b2bd152e  dates  not compared
b0/views/kielce_ic.lef             bb9d8dae7650fdc4  bb9d8dae7650fdc4  yes    yes
b0/views/kielce_ic.v               98c222ab3ccd48ce  98c222ab3ccd48ce  yes    no: new B0 course
b0/views/kielce_ic.lvs.v           78ae33fb2cb35dab  78ae33fb2cb35dab  yes    no: new B0 course
b0/views/kielce_ic.spef            43aac930ef0c50a3  7933dd90d3d29f3d  date   not compared
b0/views/kielce_ic.pins.csv        794238ee95c2a2fc  794238ee95c2a2fc  yes    yes
b0/views/kielce_ic.sram_power.csv  71eb1152603e29f5  71eb1152603e29f5  yes    yes
b0/views/kielce_ic.func.sdc        4d90ed99d778a5d6  4d90ed99d778a5d6  yes    yes
b0/views/kielce_ic.shift.sdc       e9343c88862bb6b8  e9343c88862bb6b8  yes    yes
b0/views/kielce_ic_SS.lib          ef518379f0a87865  ef518379f0a87865  yes    no: new B0 course
b0/views/kielce_ic_TT.lib          dfd2d3c0f14c7d7e  dfd2d3c0f14c7d7e  yes    no: new B0 course
b0/views/kielce_ic_FF.lib          feb874b24b6d8f09  feb874b24b6d8f09  yes    no: new B0 course
b0/views/kielce_ic.gds             df419472ebf49dc7  95c60741b2bd152e  dates  not compared
=================================  ================  ================  =====  =========================

Every database, A0's and B0's, is byte-equal between the two builds, and
each one's hash without access points equals its own hash from the ECO stage
on (the clearing leaves none; ``groute.odb`` and ``route.odb`` hold the
router's points, byte-equal anyway). Every A0 file through detailed routing,
A0's DEF and netlist and every A0 text view equal release 1.0.1's build on
the old machine. Hashes without dates, for comparing another build:

- ``flow/route.spef``: 003d1d1506bfdaf4
- ``flow/eco.spef``: 66341e06e9dd3789
- ``flow/final.gds``: 014c63cc2df44355
- ``views/kielce_ic.spef``: 66341e06e9dd3789
- ``views/kielce_ic.gds``: 014c63cc2df44355
- ``b0/final.spef``: 294fc23b70016939
- ``b0/final.gds``: cb2e80c3f05a4e5a
- ``b0/views/kielce_ic.spef``: 294fc23b70016939
- ``b0/views/kielce_ic.gds``: cb2e80c3f05a4e5a

A0 sign-off on build 1
----------------------

``make signoff`` ran A0's sign-off beside B0's stage, at 6 cores:

::

    PASS floorplan, xprop, scan_shift, targets
    SIGNOFF PASS kielce_ic: 30 passed; not applicable: frozen, antenna, levels, faults (exit 0)

``lock`` 2 of 2, ``rebuilt`` 8 of 8 against the views committed at aa42b41
(A0's views are unchanged), ``record`` 18 of 18 against runs/signoff.csv,
``drc`` 3 of 3. A0's final DEF and netlist hash as the release build's
(61fe4060a36bb2e6, 68dd37f0f507e38c), so A0's layout is release 1.0.1's.

B0 took another course
----------------------

B0's stage starts from A0's final database, which now holds no access point.
Its first round repaired as in run r14, line for line (1,849 nets reach
changed cells; setup +20.4 ps on placement estimates; the same DRT-1231 stop
on ``u_refill.tag[19]``'s scan input), but the route gave +1.7 ps at SS where
run r14's gave +2.5 ps, and the rounds went on from there:

::

    eco_b0: after round 1: slow setup slack 1.7 ps, under the goal of 10 ps; 6 data nets over 120.0 ps
    eco_b0: after round 2: slow setup slack 7.6 ps, under the goal of 10 ps; 1 data nets over 120.0 ps
    final: slow setup WNS 18.6 ps, TNS 0.0 ps; hold WNS 23.6 ps, TNS 0.0 ps
    final: fast setup WNS 225.0 ps, TNS 0.0 ps; hold WNS 4.8 ps, TNS 0.0 ps
    eco_b0: no miss after round 3
    eco_b0_after: 932 added (1.53%), 247 resized (0.41%), 0 moved without resizing (0.00%), 0 removed; 1,179 changed instances, 1.94% of 60,807
    eco_b0_after: SLVT 4624 of 61715 cells (7.49%), hold buffers 564.7 of 8354.6 um2 (6.76%)
    eco_b0: 10466 locked cells and 1001 pins unchanged; 0 of 4060 clock nets differ from A0's wiring

(run r14: -17.7 ps after round 2, +16.6 ps after round 3, 1,209 changed
instances.) Where the difference enters: a copy of the ECO database taken
before the new clearing (build 2, written by the ECO session) and build 1's
final database, each with fillers removed and then cleared as the B0 stage
clears before a route, are byte-equal, so the router's input database is the
same once cleared. But the B0 stage's incremental global routing runs before
that clearing, and the global router takes a pin's position from the pin's
preferred access points where the database holds them ("Skips calculations
if DRT already created APs in ODB", in the OpenROAD global router's source,
read, not tested here). With A0's points present, round 1's guides came from
A0's access points; without them, from the pins' shapes. This is the likely
cause; no run isolated it.

B0's setup repair cost, from the stage's counts (each round's ``setup`` line
against its ``hold`` line):

=====  ==============  ===============  ==============================
Round  Cells added     Cells resized    SLVT cells after
=====  ==============  ===============  ==============================
1      1               10               4,589 (7.44%)
2      7               24               4,612 (7.47%)
3      1               12               4,624 (7.49%)
=====  ==============  ===============  ==============================

Before and after, one corner and one mode a session (``flow-b0``'s survey on
build 1, B0's constraints on both databases):

======  =====  ==============  ==============  =============  =============  ================================  ==========
Corner  Mode   Setup before    Setup after     Hold before    Hold after     Worst data net before             after
======  =====  ==============  ==============  =============  =============  ================================  ==========
SS      func   +20.4 ps        +18.6 ps        +24.1 ps       +23.6 ps       127.8 ps (150 nets over 120 ps)   108.0 ps
SS      shift  +1,125.1 ps     +1,125.1 ps     +24.1 ps       +23.6 ps       127.8 ps                          108.0 ps
FF      func   +226.2 ps       +224.3 ps       +5.7 ps        +5.3 ps        120.0 ps (1 net over 120 ps)      105.5 ps
FF      shift  +1,149.2 ps     +1,149.2 ps     +5.7 ps        +5.3 ps        120.0 ps                          105.5 ps
======  =====  ==============  ==============  =============  =============  ================================  ==========

B0's three timing models changed with it; its LEF, SDC, pin and SRAM power
files did not. Commit ce49cb4 holds the new models, copied from build 1.

B0 sign-off on build 1
----------------------

After the three timing models were committed (ce49cb4), in build 1's folder
at that commit: ``scripts/signoff.sh`` with
``SIGNOFF_CONFIG=signoff/kielce_ic_b0.toml``, ``SIGNOFF_FLAGS=--record`` and
B0's own scripts, at 6 cores, beside build 2's B0 stage and two DRC draws:

::

    PASS b0 (make check-b0, exit 0)
    PASS scan_shift_b0 (make check-scan-shift SCAN_NETLIST=build/b0/final.v ...)
    SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: antenna, levels, faults, record (exit 0)

``lock`` 1 of 1, ``rebuilt`` 8 of 8, ``frozen`` 6 of 6, ``equiv`` 6 of 6,
``lvs`` 7 of 7 and ``drc`` 3 of 3. ``record`` is not applicable in a
recording run: it wrote B0's 16 figures into runs/signoff.csv (commit
870a670). ``make check-b0``:

::

    PASS changed_instances: 1.94% (limit <= 4%), 1179 of 60807 A0 standard cells and macros: 932 added, 247 resized, 0 moved, 0 removed
    PASS clock_tree: 0 (limit 0 changes), 4058 cells (569 clock gates) and 6412 sinks of clk and ring_clk as in A0
    PASS clock_wiring: 0 (limit 0 nets), 4060 nets of clk and ring_clk with A0's wires and vias, 0 without wires in A0
    PASS slvt_share: 7.49% (limit <= 35%), 4624 SLVT, 34773 RVT, 22318 LVT of 61715 standard cells
    PASS hold_buffer_area: 6.76% (limit < 10%), 7746 hold buffers (0 delay cells), 564.7 of 8354.6 um2 of cells
    PASS clk_port_skew_change: 0.2 ps (limit <= 2 ps), 955 and 955 port registers, SS 21.0 to 21.2 ps, FF 18.2 to 18.3 ps from the mean arrival

and its six other checks passed. Sign-off figures (report.json of that run):

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Setup WNS, func        +18.6 ps    +176.5 ps   +224.3 ps
Hold WNS, func         +23.6 ps    +12.5 ps    +5.3 ps
Setup WNS, shift       +1,125.1    +1,140.8    +1,149.2
Hold WNS, shift        +23.6 ps    +12.5 ps    +5.3 ps
=====================  ==========  ==========  ==========

Cell area 8,354.6 um2 of 61,715 placed cells, wire 767,449 um, power 134.6 mW
at TT, static IR drop 2.12% (14.9 mV), clock skew 67.9 ps, port registers
within 21.2 ps of the mean. Against run r14's B0: setup at SS 2.0 ps better,
hold at FF equal to 0.1 ps, 30 fewer changed instances.

DRC draws
---------

On build 1, with ``make drc-draws`` (2 cores a draw, each with its own
folder), and the draw of each revision's sign-off run; ``scripts/drc_windows.py``
over each revision's folders:

::

    run                                      verdict   markers  windows   new
    kielce_ic                                pass            0      121   121
    drc_kielce_ic_seed9                      pass            0      121    61
    drc_kielce_ic_seed10                     pass            0      118    42
    drc_windows: 224 of 620 windows (20 x 31) covered by 3 runs; 0 runs with a drc failure or a judged marker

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

Every draw passed gds/wires, gds/cells and the deck with no judged marker.
B0's new layout is covered as run r14 covered the old one: the same seeds
drew the same window and new-window counts, draw for draw, and 315 windows
in all. A0's layout is run r13's (equal DEF), whose nine draws covered 314
windows; seeds 9 and 10 are new here, but run r13's folders were lost with
the old machine, so the union with them was not computed. A0's three draws
here and B0's nine cover 331 windows together.

What stays open
---------------

- No ``--release`` run at the current commit. Release 1.0.1 (commit
  aa42b41) stays the release; its B0 timing models and csv rows are run
  r14's, and the current commit's are this run's.
- The cause of B0's new course is read from the global router's source and
  fits the evidence (equal databases once cleared, equal repair, another
  route from round 1 on), but no run isolated it, for example by a B0 round on
  a database with A0's access points and the global router alone.
- Build 2's first ECO was killed for memory: an ECO session and a B0 stage
  (up to about 18 GB each) and a sign-off run that compiles its simulations
  did not fit in 47 GB together.
- B0's hold slack at FF stays +5.3 ps over its 10 ps uncertainty.
- Every figure above is from these two folders, which are not committed; the
  hash lists of both builds are quoted in full in the table above.
