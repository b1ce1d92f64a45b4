r17: release 1.0.2 from one invocation, a third build from empty
=================================================================

Run r16 made both revisions repeat, but no ``--release`` run had been made
on its B0 views. This run is release 1.0.2's: one invocation from empty at
commit d7bacfb, on a machine other than run r16's, compared stage by stage
with run r16's two builds.

Release run
-----------

A fresh clone of commit d7bacfb at /work/rel102, beside the working
checkout, with build/ an empty folder (the machine had been replaced, and no
build folder of an earlier run was on it): one ``make signoff
SIGNOFF_FLAGS=--release`` at the pinned thread counts, started 21:24 and
ended with exit 0 at 00:11, 2 h 47 min later. Beside it ran only the formal
runs of section Surviving mutants: one solver process at a time (two for about three minutes) until 00:08,
then two.

Stage wall times in seconds: synthesis 123 + 8, floorplan 9, power grid 78,
taps 9, global placement 252, scan 12, placement 33, clock tree 639,
mirroring 50, global routing 318, detailed routing 771, ECO 2,350 (four
rounds, with the access point clearing), finishing 71, GDS 9, B0 stage 2,606
(three rounds, beside A0's sign-off run), B0 GDS 9. A0's sign-off run took
1,771 s of checks, B0's 1,551 s.

A0's ECO rounds, setup at SS after each: -45.7, -12.8, +9.5 and +20.4 ps,
hold +10.1 ps at FF, as in runs r13, r14 and r16. B0's rounds::

    eco_b0: after round 1: slow setup slack 1.7 ps, under the goal of 10 ps; 6 data nets over 120.0 ps
    eco_b0: after round 2: slow setup slack 7.6 ps, under the goal of 10 ps; 1 data nets over 120.0 ps
    eco_b0: no miss after round 3
    eco_b0: 10466 locked cells and 1001 pins unchanged; 0 of 4060 clock nets differ from A0's wiring

Verdicts::

    PASS floorplan, xprop, scan_shift, targets
    SIGNOFF PASS kielce_ic: 30 passed; not applicable: frozen, antenna, levels, faults (exit 0)
    PASS b0 (make check-b0), scan_shift_b0
    SIGNOFF PASS kielce_ic_b0: 31 passed; not applicable: antenna, levels, faults (exit 0)

``lock`` 2 of 2 (A0) and 1 of 1 (B0), ``rebuilt`` 8 of 8 and ``record`` 18
of 18 for each revision against the committed views and runs/signoff.csv,
``frozen`` 6 of 6 for B0, ``drc`` 3 of 3 each. ``make check-b0`` passed all
12 checks, ``clock_wiring`` with 0 of 4,060 clock nets rewired.

Stage hashes
------------

``scripts/stage_hashes.sh`` on the release build folder, against run r16's
table of its two builds. Every line is equal to run r16's build 1:

- Every stage database of A0, from synthesis to ``final.odb``, and B0's
  ``final.odb`` (``5c0f48a95f033972`` and ``23029d6b63c8005f``).
- A0's and B0's final DEF and netlists, and every text view of both
  revisions.
- Every SPEF without its date line and every GDS without its dates
  (``014c63cc2df44355`` for A0's GDS, ``cb2e80c3f05a4e5a`` for B0's). With
  their dates they differ, as between run r16's two builds.

So three builds of this flow from empty, on two machines, give the same
layout and views. The B0 figures of run r16 (its before-and-after table at
SS and FF in both modes, its repair cost per round, check-b0's counts) are
this build's too, and are not repeated here.

Sign-off figures
----------------

From each release run's ``report.json``.

=====================================  ========================  ========================
Figure                                 A0                        B0
=====================================  ========================  ========================
Setup WNS, func, SS / TT / FF (ps)     +20.4 / +180.2 / +226.2   +18.6 / +176.5 / +224.3
Hold WNS, both modes, SS / TT / FF     +29.1 / +17.5 / +10.7     +23.6 / +12.5 / +5.3
Setup WNS, shift, SS / TT / FF         +1,125.1 / +1,140.8 /     +1,125.1 / +1,140.8 /
                                       +1,149.2                  +1,149.2
Static IR drop, VDD                    2.12% (14.9 mV)           2.12% (14.9 mV)
Power, workload at TT                  134.6 mW                  134.6 mW
Cell area, placed cells                8,235.6 um2, 60,783       8,354.6 um2, 61,715
Wire length                            766,067 um                767,449 um
Router violations, DRC markers         0, 0                      0, 0
=====================================  ========================  ========================

B0's hold figures are against its 10 ps uncertainty, A0's against 5 ps.

Also run
--------

- ``--record`` runs on the release build, each with its own ``--out``,
  after the release run: see section Record runs.
- DRC draws of both revisions on the release build: see section DRC draws.
- ``bash formal/mutants/run.sh``, one solver process at a time, on the two
  control mutants that survive the testbench (doc/verification.rst, section
  Results): see section Surviving mutants.

Record runs
-----------

After the release run, its report folders were copied aside and each
revision was run again on the release build with ``--record``, one after
the other, each with its own ``--out`` (A0 at 4 cores beside four DRC
draws and the formal runs, B0 at 6 beside four more draws)::

    SIGNOFF PASS kielce_ic: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: antenna, levels, faults, record

Both wrote their rows into the clone's runs/signoff.csv, which then was
byte-equal to the committed file, so the committed csv is the release
build's record too.

DRC draws
---------

Eight further draws of B0's drc check on the release build (seeds 1 to 8,
2 cores each, four at a time), with the release run's own draw, counted by
``scripts/drc_windows.py --rows`` against each window's share of
standard-cell rows from ``scripts/window_rows.tcl`` on the release build's
A0 database (the rows are A0's and B0's)::

    window_rows: 620 windows (20 x 31): 166 with no row, 126 up to half rows, 328 more than half rows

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
    drc_windows: no row: 1 of 166 covered
    drc_windows: up to half rows: 69 of 126 covered
    drc_windows: more than half rows: 245 of 328 covered

Every draw passed gds/wires, gds/cells and the deck with no judged marker.
Each seed drew as many windows, and as many new ones, as in runs r14 and
r16, which suggests that a seed draws the same windows of this die each
time. The draws cover 75% of
the windows that are mostly rows and 69% of all 454 windows that hold a
row. The one window counted among those with no row is likely a cut with
rows only near its edge: ``drc_windows.py`` places a cut by the centre of
its row shapes, which can fall in the neighbouring window. Later seeds add
ten or so new windows each, which suggests that the draws come close to the
windows that the check draws from. The rest of the die is read by no draw.

Seven further draws of A0 on the release build (seeds 1 to 7, 2 cores each,
side by side), with the release run's A0 draw::

    run                                      verdict   markers  windows   new
    kielce_ic                                pass            0      121   121
    drc_kielce_ic_seed1                      pass            0      122    55
    drc_kielce_ic_seed2                      pass            0      122    38
    drc_kielce_ic_seed3                      pass            0      121    24
    drc_kielce_ic_seed4                      pass            0      121    18
    drc_kielce_ic_seed5                      pass            0      123    25
    drc_kielce_ic_seed6                      pass            0      121     9
    drc_kielce_ic_seed7                      pass            0      120    14
    drc_windows: 304 of 620 windows (20 x 31) covered by 8 runs; 0 runs with a drc failure or a judged marker
    drc_windows: no row: 1 of 166 covered
    drc_windows: up to half rows: 64 of 126 covered
    drc_windows: more than half rows: 239 of 328 covered

No marker in any draw. A0's seed 8 was not run this time; run r13's nine
draws of the same A0 layout covered 314 windows. Run r18 adds further draws of
both revisions on this build.

Surviving mutants
-----------------

``formal/mutants`` (``make prove-mutants``, design review RB-12) compares
the miss unit with each of the two control mutants that survive the
testbench. Its first runs, at 420 s a solver run and one solver at a time,
proved the refill's rule in 8 s, found the counterexamples that the bad
inputs must give, and left both mutants undecided. In this run ``abc pdr``
had the full 2,700 s on each mutant under both rules, one process each, side
by side beside the release run's sign-off::

    m101_env: pdr TIMEOUT (exit 8) in 2702 s
    m93_env: pdr TIMEOUT (exit 8) in 2702 s
    MUTANT CHECKS FAIL

Mutant 93's run reached frame 7. The check stays failing and listed; the
mutant draw and the RTL are unchanged. PDR would have to find the queue's
counting invariant itself, and no hand-written invariant was tried.

Not run: no second build at this commit. The release build is compared with
run r16's two builds of commit 718519f, whose flow scripts are this
commit's.
