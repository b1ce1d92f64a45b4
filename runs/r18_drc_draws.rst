r18: further DRC draws on release 1.0.2's build, and the last demand slot
=========================================================================

Run r17 left A0's eight draws at 304 of the die's 620 windows, under half,
and B0's nine at 315. This run adds draws of the drc check to both on the
same release build (the clone of commit d7bacfb at /work/rel102, whose
databases and GDS were not rebuilt), until the draws together read most of
the die and each new seed adds only a few windows.

Draws
-----

Each draw is ``signoff run CONFIG --only drc --seed N -j 2`` with its own
``--out``, the same command that ``make drc-draws`` runs. Three batches ran,
each side by side on 2 cores a draw:

- A0 seeds 8 to 14, 02:51 to 03:23 (32 min).
- B0 seeds 9 to 15, 03:24 to 03:56 (32 min).
- A0 seeds 15 to 17 and B0 seeds 16 to 18, 03:57 to 04:34 (37 min).

Every draw ended ``SIGNOFF PARTIAL ... 1 passed`` with exit 0. The windows
were counted by ``scripts/drc_windows.py --rows`` with the release run's
own draw and run r17's seeds, against the row shares that
``scripts/window_rows.tcl`` gives for the release build's A0 database::

    window_rows: 620 windows (20 x 31): 166 with no row, 126 up to half rows, 328 more than half rows

A0, the release run's draw and seeds 1 to 17::

    run                                      verdict   markers  windows   new
    kielce_ic                                pass            0      121   121
    drc_kielce_ic_seed1                      pass            0      122    55
    ...
    drc_kielce_ic_seed7                      pass            0      120    14
    drc_kielce_ic_seed8                      pass            0      122    10
    drc_kielce_ic_seed9                      pass            0      121     7
    drc_kielce_ic_seed10                     pass            0      118     9
    drc_kielce_ic_seed11                     pass            0      123     4
    drc_kielce_ic_seed12                     pass            0      121     6
    drc_kielce_ic_seed13                     pass            0      120     3
    drc_kielce_ic_seed14                     pass            0      119     6
    drc_kielce_ic_seed15                     pass            0      122     6
    drc_kielce_ic_seed16                     pass            0      121     3
    drc_kielce_ic_seed17                     pass            0      121     1
    drc_windows: 359 of 620 windows (20 x 31) covered by 18 runs; 0 runs with a drc failure or a judged marker
    drc_windows: no row: 2 of 166 covered
    drc_windows: up to half rows: 86 of 126 covered
    drc_windows: more than half rows: 271 of 328 covered

B0, the release run's draw and seeds 1 to 18::

    run                                      verdict   markers  windows   new
    kielce_ic_b0                             pass            0      121   121
    drc_kielce_ic_b0_seed1                   pass            0      122    55
    ...
    drc_kielce_ic_b0_seed8                   pass            0      122    10
    drc_kielce_ic_b0_seed9                   pass            0      121     8
    drc_kielce_ic_b0_seed10                  pass            0      118     8
    drc_kielce_ic_b0_seed11                  pass            0      122     4
    drc_kielce_ic_b0_seed12                  pass            0      121     6
    drc_kielce_ic_b0_seed13                  pass            0      120     3
    drc_kielce_ic_b0_seed14                  pass            0      119     6
    drc_kielce_ic_b0_seed15                  pass            0      122     6
    drc_kielce_ic_b0_seed16                  pass            0      121     3
    drc_kielce_ic_b0_seed17                  pass            0      121     1
    drc_kielce_ic_b0_seed18                  pass            0      120     3
    drc_windows: 363 of 620 windows (20 x 31) covered by 19 runs; 0 runs with a drc failure or a judged marker
    drc_windows: no row: 2 of 166 covered
    drc_windows: up to half rows: 88 of 126 covered
    drc_windows: more than half rows: 273 of 328 covered

The lines left out are run r17's, unchanged.

Findings
--------

No draw found a marker, and every draw passed gds/wires, gds/cells and the
deck. The draws cover 58% of the die for A0 and 59% for B0. Of the 454
windows that hold a row, they cover 357 for A0 (79%) and 361 for B0 (80%),
and of the 328 that are mostly rows, 83%.

A seed drew the same number of windows on both revisions, or one more or
less, and the new-window counts of a seed differ by at most two, so each
seed appears to draw much the same windows on both. The last four seeds of each revision
added one to six windows each, so further seeds would add little. The
check takes its windows only where the cut holds rows (``drc_windows.py``
stops on a cut without row shapes, and none did), so the 166 windows on the
SRAMs alone are read by no draw. Of the windows with rows, 97 for A0 and 93
for B0 are read by no draw either. They were not listed by position in this run.

Last slot of the demand queue
-----------------------------

The design review had listed slot 23 of the demand order queue as never
valid (LF-5). Reading the arbiter while writing the mutant miters'
invariants showed that it issues nothing while
``flush_now`` is high, so the A register can be emptied by an accepted
request with nothing loaded behind it. A directed Icarus run of
``ic_miss_unit`` at 24 entries, at frozen RTL abe3845, now
``make check-last-slot``, takes this path. The L2 holds the A port while
four demand and twenty prefetch misses are allocated and the twenty are
promoted by demand misses, then accepts the request during a flush. Entry 0
gets its two beats and is written, and a new demand miss allocates it
again::

    last_slot: filled at cycle 48: 23 entries waiting, 23 demand slots valid, A valid 1 source 0
    last_slot: accepted at cycle 50: 23 entries waiting, 23 demand slots valid, A valid 0 source 1
    last_slot: written at cycle 56: 23 entries waiting, 23 demand slots valid, A valid 0 source 1
    last_slot: again at cycle 60: 24 entries waiting, 24 demand slots valid, A valid 0 source 1
    LAST SLOT PASS: slot 23 of the demand queue valid at cycle 59

The bench stops the run on a beat for the source on the A port and on a
``refill_written`` that names an entry which is not complete, live and
undiscarded, the two rules that the mutant miters assume. Neither fired.
``make check-last-slot-fault`` runs the same bench without the flush, where
the slot stays empty, and with a beat for entry 0 while it waits on the A
port, which the bench catches::

    LAST SLOT FAIL: slot 23 of the demand queue never valid
    LAST SLOT FAIL: beat for source 0 while it waits on the A port, cycle 49
    LAST SLOT FAULT CHECK PASS: without the flush the slot stays empty, and a beat on the A port's source is caught

The slot is therefore needed, and LF-5 is corrected in the design review
table. At the top the same path needs ``bp_flush`` held without a break
from the acceptance until the entry is allocated again (eleven cycles here)
while demand misses arrive. The interface notes set no limit on how long
the pin is held, but the top-level testbench drives it as single-cycle
pulses, so it does not take this path.

Mutant miters with invariants
-----------------------------

The miters of the two surviving control mutants now assert 370 invariants
of the entry flags, the lines, the issue record and the order queues, and
the equality of every other register of the two copies. In a run of
``formal/mutants/run.sh`` at 500 s a solver run, both mutants stayed
undecided (k-induction and ``abc pdr`` out of time), the refill's rule was
proved in 7 s and the three bad inputs failed. A second run gave
k-induction and ``abc pdr`` each the script's full 2,700 s on each mutant,
four processes side by side from 06:46::

    m93_env: kind TIMEOUT (exit 8) in 2702 s
    m93_env: pdr TIMEOUT (exit 8) in 2701 s
    m101_env: kind TIMEOUT (exit 8) in 2702 s
    m101_env: pdr TIMEOUT (exit 8) in 2701 s

``make prove-mutants`` still fails. The invariants, the times and what was not run are in the note beside
the scripts.

What was not run
----------------

No stage was rebuilt, and no other sign-off check ran. The draws read the release
build's GDS of each revision, which run r17 found byte-equal, but for its
dates, to both of run r16's builds.
