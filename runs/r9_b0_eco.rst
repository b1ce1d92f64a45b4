r9-B0: B0 ECO on run r9's signed-off database
==============================================

Run r9-B0 is ``make flow-b0 views-b0`` in run r9's clone, moved from commit
aad0b0e to 134facb, whose later commits change no input of A0's stages: every
A0 stage and view was taken as built, and only B0 was built. It opens A0's
final database with A0's extracted parasitics and B0's constraints (hold
uncertainty 10 ps, data-net transition limit 120 ps), and writes B0's
database, SPEF, netlist and GDS into build/b0. The B0 views were then written
by ``make views-b0`` at commit 8f4c31f, whose fix to the timing-model
constraints is described below, and B0 was signed off at commit ba3f440.

ECO
---

The stage locked 10,456 cells (4,048 clock-tree buffers, inverters and gates,
6,384 registers and latches, 24 macros) and 4,050 clock nets, and set the budget
at 2,432 changed instances, 4% of A0's 60,803.

::

    eco_b0_before: slow worst data-net transition 128.0 ps at _51378_/C
    eco_b0_before: 145 data nets over 120.0 ps
    eco_b0: 97 of 145 nets within 108.0 ps by resizing their drivers
    eco_b0_buffered: 0 data nets over 120.0 ps
    eco_b0_hold: slow setup WNS -18.2 ps, TNS -48.7 ps; hold WNS 23.5 ps, TNS 0.0 ps
    eco_b0_setup: slow setup WNS 20.4 ps, TNS 0.0 ps; hold WNS 23.5 ps, TNS 0.0 ps
    eco_b0: round 1, 1792 nets reach changed cells
    eco_b0: after round 1: slow setup slack -34.2 ps; 7 data nets over 120.0 ps
    eco_b0: round 2, 256 nets reach changed cells
    eco_b0: after round 2: slow setup slack -1.5 ps; 1 data nets over 120.0 ps
    eco_b0: round 3, 72 nets reach changed cells
    eco_b0_after: 929 added (1.53%), 254 resized (0.42%), 0 moved without resizing (0.00%), 0 removed; 1,183 changed instances, 1.95% of 60,803
    eco_b0_after: SLVT 4581 of 61708 cells (7.42%), hold buffers 564.8 of 8352.3 um2 (6.76%)
    final: slow setup WNS 2.4 ps, TNS 0.0 ps; hold WNS 24.0 ps, TNS 0.0 ps
    final: fast setup WNS 231.6 ps, TNS 0.0 ps; hold WNS 5.1 ps, TNS 0.0 ps
    eco_b0: no miss after round 3

Resizing alone mended 97 of the 145 nets. ``repair_design``, which works to 10%
under the limit on every data net and not only on those over it, then resized
92 drivers and added 808 buffers on 472 nets, and one net got the script's own
``BUFx4f``. Hold needed 11 buffers
in the first round, and none later. The new buffers cost 25.7 ps of setup at
SS, which repair took back with 17 resized cells and 2 buffers.

Each round's repair is judged on placement estimates for the nets that it
changes, and routed they lost 54.6 ps of setup in round 1 and 21.5 ps in
round 2, and 17.9 ps in round 3. Each round changed fewer nets than the one
before, so the third closed with 2.4 ps at SS. Every incremental route ended with 0 violations at its first
attempt. The router gave new wires to 7 of the 4,050 clock nets, although none
of them was ripped up or had a pin moved. The cells, places and sinks of the
clock trees are unchanged, which is what ``[frozen]`` compares, and the ``clk``
figures below moved by at most 0.3 ps.

Before and after
----------------

A0 under B0's constraints (before) and B0 (after), one corner and one mode a
session, from ``flow-b0``'s survey. A0 is read with its own ECO's extraction,
B0 with its own.

======  =====  ==========  ==========  ==========  ==========  ===============  ===============
Corner  Mode   Setup WNS   Setup WNS   Hold WNS    Hold WNS    Worst data net   Worst data net
               before      after       before      after       before (ps)      after (ps)
               (ps)        (ps)        (ps)        (ps)
======  =====  ==========  ==========  ==========  ==========  ===============  ===============
SS      func   +7.5        +2.4        +23.9       +24.0       128.0 (145       108.0
                                                               nets over)
SS      shift  +1,125.1    +1,125.1    +23.9       +24.0       128.0            108.0
FF      func   +230.4      +231.8      +6.2        +6.3        119.7            102.2
FF      shift  +1,149.2    +1,149.2    +6.2        +6.3        119.7            102.2
======  =====  ==========  ==========  ==========  ==========  ===============  ===============

===================================  ==============  ==============
Figure                               A0 (run r9)     B0 (r9-B0)
===================================  ==============  ==============
Standard cells and macros            60,803          61,732
Changed instances                    none            1,183 (1.95%)
SLVT share                           7.51%           7.42%
Hold buffers, share of cell area     6.85%           6.76%
clk mean insertion at SS             421.8 ps        421.5 ps
Port registers at SS                 23.0 ps         22.9 ps
scan_en settle time at SS            1,301.3 ps      1,298.7 ps
===================================  ==============  ==============

Timing-model constraints
------------------------

The first ``make views-b0`` stopped at B0's SS timing model. B0's SDC sources
A0's from its own folder, and the copy without ``set_driving_cell`` that the
model is written from lies in the views folder, where A0's file is not. Commit
8f4c31f puts A0's functional file beside it, without driving cells too, and
hashes both. ``make views`` on A0 rebuilt nothing after the change.

Sign-off
--------

B0's sign-off at commit ba3f440 (``scripts/signoff.sh`` with
``signoff/kielce_ic_b0.toml`` on 8 cores) did not reach a verdict: the machine
was replaced while it ran, and its build folder was lost. Of the checks that had
ended, all passed (among them ``frozen`` 6 of 6, ``equiv``, ``slack`` 36 of 36,
``electrical`` and ``rebuilt`` 8 of 8) except ``lvs``, whose ``gds/wires`` item
found 7 wires on M2 shorter in the GDS than in the database, the first at
(46.734, 42.003) um.

B0's DEF ends each of those wires with a point 3 nm past the one before it and
an extension of 0, for example ``( 46740 * ) ( 46737 * 0 )``. OpenROAD draws the
segment before it with the default extension of half the wire width, which
reaches 46731, past the end point. KLayout's DEF reader joins the points into one
path and ends it at the last point with no extension, so the GDS ends 6 nm short
of the database's metal; its log warned of 7 "short-edged" paths. A0's GDS had no
such warning. ``scripts/def_wire_ends.py`` now drops each end point that the
extension of the point before it covers, from a copy of B0's DEF that is then
streamed, so the metal is the database's; ``make check-def-wire-ends`` runs it
on a small DEF and also sees it fail on a copy that covers only 3 nm. The fix
was not run on this database: its first run is the release build's B0.

Stage wall times
----------------

==================================  ========
Step                                Time (s)
==================================  ========
B0 ECO, three rounds (14 threads)   4,829
GDS                                 16
Survey, 8 sessions                  about 840
B0 views                            about 600
==================================  ========

Run r10, a clean rebuild, and A0's release run shared the machine.
