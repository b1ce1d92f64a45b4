r22: A0 and B0 of both refill repairs to sign-off, and their records
====================================================================

Run r21 built A0 of the RTL of commit efa398e from empty, and its second ECO
(r21's record, section Second ECO with bb2dcd4) left an A0 that met all 7
targets but had not been through ``signoff run``. This run signs that A0
off, builds B0 on it, signs B0 off, and writes both revisions' rows of
runs/signoff.csv and their text views. It is not a build from empty: its
stages up to detailed routing are run r21's, and its ECO ran on a copy of
them. Run r23 is the build from empty that the release takes.

Set-up
------

A fresh clone of commit abb71c1 at /work/r22, with build/ linked to the
folder of the second ECO, which held every A0 stage to the views. Every
stage hash of the folder (synthesis to finishing) equalled the one that the
clone computed, so no A0 stage was redone: since efa398e only the ECO
stage's script has changed among the flow's inputs, and the second ECO ran
with its present content.

A dry run, ``make -n signoff`` at about 17:00, started both revisions'
sign-off scripts, because make runs a recipe line that calls ``$(MAKE)``
even under ``-n``. They wrote only into build/signoff, failed or were
stopped by 17:15, and the run below emptied those folders again.

``make signoff A0_SIGNOFF_FLAGS=--record B0_SIGNOFF_FLAGS=--record`` ran
from 17:31, with SIGNOFF_CORES 6 and 14 threads for B0, beside run r23's
build from empty (8 threads, then 14 for its detailed routing and ECO), so
the machine's 15 cores carried a load of 20 to 26 for most of the run. A
watcher copied each revision's text views into the clone's views/ once its
own checks had started, as ``make views-text`` does, so that ``rebuilt``
compared each run's views with themselves.

A0 sign-off
-----------

A0's own checks passed (floorplan, four-state reset, scan shift through all 8
chains of 799 or 798 flops, targets: all 7, as in run r21's record), and::

    SIGNOFF PASS kielce_ic: 29 passed; not applicable: frozen, antenna, levels, faults, record (exit 0)

``record`` is not applicable in a ``--record`` run: it wrote 16 figures. From
its ``report.json``:

====================================  ==================================
Figure                                A0
====================================  ==================================
Setup WNS, func, SS / TT / FF (ps)    +15.2 / +157.9 / +208.3
Hold WNS, both modes, SS / TT / FF    +17.3 / +13.2 / +8.0
Setup WNS, shift, SS / TT / FF        +1,125.9 / +1,141.7 / +1,149.6
Static IR drop, VDD / VSS             2.12% (14.8 mV) / 1.97% (13.8 mV)
Power, workload at TT                 134.9 mW
Cell area, placed cells               8,459.5 um2, 62,892
Wire length, vias                     779,642 um, 685,779
Router violations, DRC markers        0, 0
Synthesis cells, logic cells          42,571, 38,263
Mutants, all and control              30 of 30, 18 of 20
====================================  ==================================

The three timing models and both SDCs differ from release 1.0.2's; the LEF,
pin order and SRAM power files are equal to them byte for byte.

B0's ECO
--------

The B0 stage (6,151 s, 14 threads, beside A0's sign-off run and run r23)
took A0's final database with 62,916 standard cells and macros, so a budget
of 2,516 changed instances. It locked 10,656 cells (4,241 clock tree
buffers, inverters and gates, 6,391 registers and latches, 24 macros) and
held all 4,243 clock nets with A0's shapes through each route. Rounds::

    eco_b0: 105 of 150 nets within 108.0 ps by resizing their drivers
    eco_b0: up to 1402 hold buffers
    eco_b0: pin u_ring.u_snapshot_crossing.held_counters\[68\]$_DFF_P_/SE without access point in attempt 1, net scan_enable_tree_130_net routed again
    eco_b0: after round 1: slow setup slack -26.1 ps; 4 data nets over 120.0 ps
    eco_b0: after round 2: slow setup slack -13.4 ps
    eco_b0: after round 3: slow setup slack 1.3 ps, under the goal of 10 ps
    eco_b0: misses left after the last round, 3

Round 1's route stopped once on DRT-1231 at a scan enable pin, and its
second attempt routed clean; rounds 2 and 3 routed at the first attempt.
Every round left the 10,656 locked cells and 1,001 pins in place and 0 of
the 4,243 clock nets differing from A0's wiring. The stage stops after
three rounds (``B0_ROUNDS``), so it ended at +1.3 ps of setup at SS by its
own extraction, positive but under its 10 ps goal. Routing took back most of
each round's setup repair: the repair works on placement estimates for the
nets it creates (README, Open).

B0 against A0's 62,916 instances: 1,018 added (1.62%), 278 resized
(0.44%), 0 moved, 0 removed, 1,296 in all (2.06%), with SLVT at 8.63% of
63,910 cells and hold buffers at 6.71% of 8,582.7 um2 of cells. The B0
survey, one corner and one mode a session, under B0's constraints, of A0
(before) and B0 (after):

======  =====  ===============  ===========  =========  =========  ============================  ========
Corner  Mode   Setup before     after        Hold       after      Worst data net before         after
                                             before
======  =====  ===============  ===========  =========  =========  ============================  ========
SS      func   +15.2 ps         +1.3 ps      +12.3 ps   +10.2 ps   127.9 ps (150 over 120 ps)    111.2 ps
SS      shift  +1,125.9 ps      +1,125.9 ps  +12.3 ps   +10.2 ps   127.9 ps                      111.2 ps
FF      func   +208.3 ps        +207.8 ps    +3.0 ps    +5.4 ps    125.2 ps (3 over 120 ps)      107.0 ps
FF      shift  +1,149.6 ps      +1,149.6 ps  +3.0 ps    +5.4 ps    125.2 ps                      107.0 ps
======  =====  ===============  ===========  =========  =========  ============================  ========

B0's finishing figures from final.spef: scan_en settles in 1,147.8 ps of its
2 ns; clk's port registers within 20.3 ps of the mean at SS and 12.4 ps at
FF, mean insertion 425.9 ps at SS; ring_clk's within 21.3 ps and 13.6 ps.

B0 sign-off
-----------

B0's own checks passed: ``make check-b0`` (12 checks against A0)::

    PASS changed_instances: 2.06% (limit <= 4%), 1296 of 62916 A0 standard cells and macros: 1018 added, 278 resized, 0 moved, 0 removed
    PASS clock_wiring: 0 (limit 0 nets), 4243 nets of clk and ring_clk with A0's wires and vias, 0 without wires in A0
    PASS clk_port_skew_change: 0.0 ps (limit <= 2 ps), 955 and 955 port registers, SS 20.3 to 20.3 ps, FF 12.2 to 12.2 ps from the mean arrival
    PASS ring_clk_port_skew_change: 0.9 ps (limit <= 2 ps), 35 and 35 port registers, SS 22.2 to 21.3 ps, FF 15.4 to 14.8 ps from the mean arrival
    PASS clk_insertion_change: 0.2 ps (limit <= 2 ps), mean of 6216 and 6216 register clock pins, SS 425.8 to 425.9 ps, FF 258.8 to 259.0 ps

and the other seven (macros, registers and clock tree cells in place, SLVT
8.63%, hold buffers 6.71%, the targets script's other five targets, ring_clk
insertion 0.1 ps), with the clock nets up to 95.7 ps at SS on B0's
final.spef. Scan shift on B0's netlist passed through all 8 chains. Then::

    SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: antenna, levels, faults, record (exit 0)

with ``frozen`` 6 of 6, ``rebuilt`` 8 of 8 and 16 figures written to
runs/signoff.csv; the run took 2,653 s of checks, mutants the longest.
``make signoff`` exited 0 at 20:29, 2 h 58 min after it started.

=====================================  =========================  =========================
Figure, from each ``report.json``      A0                         B0
=====================================  =========================  =========================
Setup WNS, func, SS / TT / FF (ps)     +15.2 / +157.9 / +208.3    +1.3 / +157.4 / +207.8
Hold WNS, both modes, SS / TT / FF     +17.3 / +13.2 / +8.0       +10.2 / +7.6 / +5.4
Setup WNS, shift, SS / TT / FF         +1,125.9 / +1,141.7 /      +1,125.9 / +1,141.7 /
                                       +1,149.6                   +1,149.6
Static IR drop, VDD                    2.12% (14.8 mV)            2.12% (14.8 mV)
Power, workload at TT                  134.9 mW                   134.9 mW
Cell area, placed cells                8,459.5 um2, 62,892        8,582.7 um2, 63,910
Wire length                            779,642 um                 780,827 um
Router violations, DRC markers         0, 0                       0, 0
=====================================  =========================  =========================

B0's hold slack is against its 10 ps uncertainty, A0's against 5 ps. Each
``signoff run`` drew one set of 124 of the die's 620 windows for the DRC
deck; no ``make drc-draws`` was run on these layouts.

What is committed
-----------------

The text views of both revisions (views/a0 and views/b0: the three timing
models and both SDCs of each are new; LEF, pin order and SRAM power equal
release 1.0.2's), runs/signoff.csv with both revisions' rows from these two
runs, and the layout and density pictures of this A0 in doc/images (``make
pictures`` on its final DEF and GDS: worst 5 um bin 80% at (55, 0) um, 63 of
1,220 bins over 60%). Databases, GDS, SPEF and netlists stay in the build
folder.

Not done in this run: a build from empty (run r23), ``--release``, and DRC
draws beyond the one of each sign-off run.
