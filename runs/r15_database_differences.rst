r15: what the databases' differences hold, and B0 without them
==============================================================

Run r15 follows release 1.0.1 (commit aa42b41, run r14). That release left
two small database differences between builds unexplained: A0's ECO database
differed in 12 bytes between run r13's first build and the release build, and
B0's database in 42 bytes between run r14's two B0 builds. This run finds
what both hold, removes the B0 one, lists the A0 one as a 'tool:' row, records
runs/signoff.csv from the release build itself, states B0's setup margin by
path group, and adds DRC draws on the release build.

Folders: /work/b1 and /work/b2 are run r13's two A0 builds from empty (with
run r14's B0 on them until this run rebuilt it), and /work/rel101 is release
1.0.1's release build, a fresh clone of aa42b41 built from empty by one
``make signoff SIGNOFF_FLAGS=--release``.

Where the bytes are
-------------------

``cmp -l`` on each pair gives the byte offsets, and the database's own layout
gives what lies there: each object table is written page by page, a used slot
as a 1 and its fields, a free slot as a 0 and two 4-byte links of the table's
free list (the next and previous free slot).

- A0's ECO database, run r13's first build against the release build: 12
  bytes at offsets 63,961,737 to 63,962,089, two groups of 6. They lie in two
  records of the access point table (fields: the point in the cell, layer,
  library, master, pin, and the list of instance pins that use the point).
  In each record the last two entries of the pin list are swapped. The
  router's pin access appends each instance pin to the list of the point it
  takes, in the order its threads finish.
- A0's ECO database, run r13's two builds: 375,222 bytes. 18 of the 36,131
  access points (ids 20,929 to 20,968 and 36,094 to 36,099) hold the same
  points at other ids, since new points also get their ids in the order the
  threads finish, and every pin that refers to them differs with them.
- B0's database, run r14's two B0 builds: 42 bytes at offsets 60,327,228 to
  60,463,789, all in free slots of the access point table. In B0 every slot
  of that table is free: the B0 stage destroys every access point before
  each route (the router recomputes them in its own session, run r14), and
  its database keeps no point. The free list holds the slots in the order
  they were freed, and the stage freed them pin by pin, in the order of the
  pins' lists, which are A0's and follow its threads.

Tests:

- Copies without access points. ``scripts/odb_without_access_points.tcl``
  destroys every access point, lowest id first, and writes a copy. The copies
  of the ECO databases of run r13's two builds and of the release build are
  byte-equal (three of three). The same copy of run r13's first build with one
  instance moved by 54 database units differs from it (byte 35,817,326), so
  the copy does not hide a change outside the access points.
- The B0 clearing alone. The B0 stage's clearing of pin access run by itself
  on run r13's two A0 final databases: with the old order (pin by pin, then
  the block's remaining 5,814 points) the two results differ in 42 bytes,
  the same count as the two B0 builds; with the new order (every point of the
  block's table, lowest id first, 36,131 in all, then the pins' emptied
  lists) they are byte-equal. Each took under 2 s.

Changes
-------

Commit 95142d2:

- ``flow/scripts/clock_freeze.tcl`` destroys every access point in the order
  of the block's table before it clears the pins' lists, so the free list no
  longer follows A0's thread order. No shape, cell or net changes; the
  router recomputes pin access as before.
- ``scripts/stage_hashes.sh`` gives every database a second hash,
  ``no_access_points``, of the copy above. A copy that cannot be written
  prints ``no_access_points failed`` and makes the exit status 1 (seen on a
  7-byte file named as a stage's database).
- signoff/pending lists the order of A0's access points as a 'tool:' row
  under the project's own key ``repeatability:eco_access_points``. No check
  of the sign-off command fails under it; ``signoff run --only lock`` read
  the file with the row and passed. The database offers no call that
  reorders a point's pin list (a pin can be added to a point, not moved
  within it), and the router's order comes from its threads, so the
  difference is not designed out. Its bound is the equal hash without access
  points, and no view or check reads the points.

B0 rebuilt at commit 95142d2
----------------------------

Both folders were moved to commit 95142d2 and ran ``make flow-b0
views-b0``. No A0 stage was redone (their input hashes were unchanged); the
B0 stage ran at its pinned 14 threads, in 2,334 s on build 1 (beside A0's
sign-off run below and one DRC draw) and 2,161 s on build 2 (with the B0
sign-off run beside it for its last part). Build 1's log:

::

    clock_freeze: pin access cleared on 197 masters (8 slots), 36131 access points removed
    eco_b0: pin u_refill.tag\[19\]$_DFF_P_/SI without access point in attempt 1, net net32694 routed again
    eco_b0: 0 routing violations after 2 route attempts (1 stopped on DRT-1231)
    eco_b0: 10466 locked cells and 1001 pins unchanged; 0 of 4060 clock nets differ from A0's wiring
    eco_b0: after round 1: slow setup slack 2.5 ps, under the goal of 10 ps; 4 data nets over 120.0 ps
    eco_b0: after round 2: slow setup slack -17.7 ps; 1 data nets over 120.0 ps
    final: slow setup WNS 16.6 ps, TNS 0.0 ps; hold WNS 24.4 ps, TNS 0.0 ps
    eco_b0: no miss after round 3
    eco_b0_after: 950 added (1.56%), 259 resized (0.43%), 0 moved without resizing (0.00%), 0 removed; 1,209 changed instances, 1.99% of 60,807
    eco_b0_after: SLVT 4631 of 61733 cells (7.50%), hold buffers 564.7 of 8357.1 um2 (6.76%)

Round for round these are run r14's lines; only the count of access points
removed changed (5,814 block points after the pins' before, 36,131 in all
now). The two builds' B0 databases are byte-equal. Against release 1.0.1's
B0 database they differ in 47,239 bytes, all between offsets 60,138,862 and
60,464,060, the access point table's free slots; B0's DEF, netlist and every
text view are equal to the release build's.

Sign-off at commit 95142d2 on build 1, each with ``--record`` and its own
scripts, at 6 cores (A0 beside B0's stage, B0 beside build 2's stage):

::

    PASS floorplan, xprop, scan_shift, targets
    SIGNOFF PASS kielce_ic: 29 passed; not applicable: frozen, antenna, levels, faults, record (exit 0)
    PASS b0, scan_shift_b0
    SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: antenna, levels, faults, record (exit 0)

``lock`` and ``rebuilt`` (8 of 8, against the views committed at aa42b41)
passed for both, and the runs/signoff.csv they wrote is byte-equal to the
committed one. signoff/pending held the 'tool:' row, and neither run counted
it.

Stage hashes
------------

``scripts/stage_hashes.sh`` (first 16 hex digits of each SHA-256) on run
r13's two build folders after B0's rebuild at commit 95142d2, and on the
release build (commit aa42b41, whose B0 freed the access points in the old
order). "date" and "dates": equal without the SPEF's date line or the GDS's
dates; "access points": equal without access points.

=================================  ================  ================  ================  =============  ==================
File                               Build 1           Build 2           Release           1 = 2          1 = release
=================================  ================  ================  ================  =============  ==================
flow/synth/kielce_ic.v             4b82b43870be49c3  4b82b43870be49c3  4b82b43870be49c3  yes            yes
flow/synth.odb                     e251003d1f7d09ed  e251003d1f7d09ed  e251003d1f7d09ed  yes            yes
flow/floorplan.odb                 ed3f082787685670  ed3f082787685670  ed3f082787685670  yes            yes
flow/pdn.odb                       ee8756e2e23cc6c6  ee8756e2e23cc6c6  ee8756e2e23cc6c6  yes            yes
flow/taps.odb                      b5136a8454bf158f  b5136a8454bf158f  b5136a8454bf158f  yes            yes
flow/global_place.odb              8f833aab93d59fb1  8f833aab93d59fb1  8f833aab93d59fb1  yes            yes
flow/scan.odb                      aabca310e646a5f9  aabca310e646a5f9  aabca310e646a5f9  yes            yes
flow/place.odb                     dad76a769f4af30e  dad76a769f4af30e  dad76a769f4af30e  yes            yes
flow/cts_tree.odb                  1c05d18bc1f384f5  1c05d18bc1f384f5  1c05d18bc1f384f5  yes            yes
flow/cts.odb                       3bfc63cdf87e24fc  3bfc63cdf87e24fc  3bfc63cdf87e24fc  yes            yes
flow/groute.odb                    a6eb598caeac83b7  a6eb598caeac83b7  a6eb598caeac83b7  yes            yes
flow/route.odb                     4782341e2102985a  4782341e2102985a  4782341e2102985a  yes            yes
flow/route.spef                    69d5f16d62aafcdc  5d18b547143d6517  29e93930625012e2  date           date
flow/eco.odb                       fb4a04d743a51ff0  31b4e22fae4aa90f  a004a2b03c80675c  access points  access points
flow/eco.spef                      02b4785b377cbab9  9a984792399b8c61  ab9cca985894b0f6  date           date
flow/final.odb                     fb4a04d743a51ff0  31b4e22fae4aa90f  a004a2b03c80675c  access points  access points
flow/final.def                     61fe4060a36bb2e6  61fe4060a36bb2e6  61fe4060a36bb2e6  yes            yes
flow/final.v                       68dd37f0f507e38c  68dd37f0f507e38c  68dd37f0f507e38c  yes            yes
flow/final.gds                     3bcab5b57961f1ab  e9ee0508bff6a038  c9587f36566dd262  dates          dates
views/kielce_ic.lef                bb9d8dae7650fdc4  bb9d8dae7650fdc4  bb9d8dae7650fdc4  yes            yes
views/kielce_ic.v                  68dd37f0f507e38c  68dd37f0f507e38c  68dd37f0f507e38c  yes            yes
views/kielce_ic.lvs.v              308ce0418deacc31  308ce0418deacc31  308ce0418deacc31  yes            yes
views/kielce_ic.spef               43847889535abe82  53496cd9e21bd32c  c9934721387891c0  date           date
views/kielce_ic.pins.csv           794238ee95c2a2fc  794238ee95c2a2fc  794238ee95c2a2fc  yes            yes
views/kielce_ic.sram_power.csv     71eb1152603e29f5  71eb1152603e29f5  71eb1152603e29f5  yes            yes
views/kielce_ic.func.sdc           20fab79370f8159f  20fab79370f8159f  20fab79370f8159f  yes            yes
views/kielce_ic.shift.sdc          c136643810e87d63  c136643810e87d63  c136643810e87d63  yes            yes
views/kielce_ic_SS.lib             29a6f97d5f595e92  29a6f97d5f595e92  29a6f97d5f595e92  yes            yes
views/kielce_ic_TT.lib             8708b6f0c0e51349  8708b6f0c0e51349  8708b6f0c0e51349  yes            yes
views/kielce_ic_FF.lib             77b1bd4094a3c897  77b1bd4094a3c897  77b1bd4094a3c897  yes            yes
views/kielce_ic.gds                3bcab5b57961f1ab  e9ee0508bff6a038  c9587f36566dd262  dates          dates
b0/final.odb                       130e8b684f511b33  130e8b684f511b33  10df54914ed60977  yes            old order, aa42b41
b0/final.def                       f4dfce2a8c44325a  f4dfce2a8c44325a  f4dfce2a8c44325a  yes            yes
b0/final.v                         5a76162dec19042d  5a76162dec19042d  5a76162dec19042d  yes            yes
b0/final.spef                      a6f40cd6509ca1a4  cd0eea809aff07b1  e8682280b45f7bd6  date           date
b0/final.gds                       45a9208eee004be6  9fd882374045811e  cf723e7c0f8c5b69  dates          dates
b0/views/kielce_ic.lef             bb9d8dae7650fdc4  bb9d8dae7650fdc4  bb9d8dae7650fdc4  yes            yes
b0/views/kielce_ic.v               5a76162dec19042d  5a76162dec19042d  5a76162dec19042d  yes            yes
b0/views/kielce_ic.lvs.v           d4f10391c350507b  d4f10391c350507b  d4f10391c350507b  yes            yes
b0/views/kielce_ic.spef            9ad3a1e2623cc606  611003831966eec3  6ec2d6ef66be5728  date           date
b0/views/kielce_ic.pins.csv        794238ee95c2a2fc  794238ee95c2a2fc  794238ee95c2a2fc  yes            yes
b0/views/kielce_ic.sram_power.csv  71eb1152603e29f5  71eb1152603e29f5  71eb1152603e29f5  yes            yes
b0/views/kielce_ic.func.sdc        4d90ed99d778a5d6  4d90ed99d778a5d6  4d90ed99d778a5d6  yes            yes
b0/views/kielce_ic.shift.sdc       e9343c88862bb6b8  e9343c88862bb6b8  e9343c88862bb6b8  yes            yes
b0/views/kielce_ic_SS.lib          a21f49ca368202e2  a21f49ca368202e2  a21f49ca368202e2  yes            yes
b0/views/kielce_ic_TT.lib          a5d2b2685b2f55b2  a5d2b2685b2f55b2  a5d2b2685b2f55b2  yes            yes
b0/views/kielce_ic_FF.lib          98ec431cb7b3def3  98ec431cb7b3def3  98ec431cb7b3def3  yes            yes
b0/views/kielce_ic.gds             45a9208eee004be6  9fd882374045811e  cf723e7c0f8c5b69  dates          dates
=================================  ================  ================  ================  =============  ==================

The hashes without access points: A0's eco.odb and final.odb
a4089fe6ae66e652 in all three folders; groute.odb and route.odb, equal
anyway, 695fdb538921355d and b75bf64c75e3f25b in all three; every other
database's equals its own hash, since it holds no access point (B0's
database and the stages before global routing). Every A0 stage through detailed routing, every DEF,
netlist and text view, and now B0's database are byte-equal between the two
builds.

runs/signoff.csv from the release build
---------------------------------------

``scripts/signoff.sh`` with ``SIGNOFF_FLAGS=--record`` for each revision, in
the release build's folder (commit aa42b41), at 6 cores each, side by side,
with each run's own scripts in a folder of its own (the release run's
folders were kept first):

::

    PASS floorplan, xprop, scan_shift, targets
    SIGNOFF PASS kielce_ic: 29 passed; not applicable: frozen, antenna, levels, faults, record (exit 0)
    PASS b0, scan_shift_b0
    SIGNOFF PASS kielce_ic_b0: 30 passed; not applicable: antenna, levels, faults, record (exit 0)

``record`` is not applicable in a recording run (16 figures written, not
compared). The runs/signoff.csv they wrote is byte-equal to the committed
one, so the committed rows are the release build's own.

B0's setup margin by path group
-------------------------------

B0's setup repair aims at 20 ps on placement estimates and runs a further
round while setup at SS after routing is under 10 ps (run r14). Its three
rounds ended at +16.6 ps at SS: 6.6 ps above the 10 ps goal and 3.4 ps under
the 20 ps aim. ``scripts/setup_paths.tcl`` on the release build's B0
database, with the SS parasitics of the release run's B0 sign-off and B0's
functional SDC, grouped as in run r8's setup paths:

::

    rank   slack  group      depth buffers fanout launch cell% net%   skew span  startpoint -> endpoint
       1    16.6  clk           15       9     10   74.4    95    5  -77.0  177  u_miss_unit.merge_tag[23]$_DFF_P_/QN -> u_miss_unit.u_prefetch_queue.g_slot[19].index_value[3]$_DFFE_PP_/D
       6    18.8  clk           11      11     14   74.4    92    8 -140.6   44  u_miss_unit.merge_tag[23]$_DFF_P_/QN -> u_miss_unit.g_entry[21].u_payload_gate.u_cell_split3/ENA
       8    20.4  clk           15       8     29   67.8    94    6  -65.7  151  u_refill.set[0]$_DFF_P_/QN -> u_refill.victim[1]$_SDFF_PP0_/D
      20    22.6  clk           12      12     34   67.6    90   10  -66.5  150  u_request.issue[1]$_SDFF_PP0_/QN -> u_fill_slice3.u_macro/raddr_in[2]

=====================================  =====  ===========  ===================================================
Start to end                           Paths  Slack (ps)   What limits it
=====================================  =====  ===========  ===================================================
Merge tag to the prefetch order        15     16.6 to      Compare of the merge tag with 24 entries and the
queue (``u_miss_unit``)                       22.5         queue's slot select, 14 to 16 levels across 165 to
                                                           195 um, with the capture clock 77 ps earlier than
                                                           the launch clock
Merge tag to the miss-entry payload    2      18.8, 20.7   Clock-gate enable: the gate's clock arrives about
and merge gates (``u_miss_unit``)                          140 ps before the launch flop's
Refill set index to the victim         2      20.4, 22.2   Fanout of 29 on the set index and the victim pick
(``u_refill``)
Issue select to fill-buffer read       1      22.6         Fanout of 34 on ``u_request.issue[1]`` and the
(F1, ``u_request`` to                                      compare with 24 entries, to ``u_fill_slice3``
``u_fill_slice3``)                                         150 um away
=====================================  =====  ===========  ===================================================

The prefetch order queue's group limits B0 (it was second in run r8's A0):
95% of its path delay is in its 15 cells' delay and 5% in wires. The
compare is RTL, frozen, so further margin would come from sizing and
placement on this group alone; run r8's setup paths name what would give
margin there.

Hold at FF stays B0's tightest figure (+5.3 ps against its 10 ps uncertainty).

DRC draws on the release build
------------------------------

One further draw ran on the release build's B0, at 2 cores, with its own
folder (``make drc-draws DRC_CONFIG=signoff/kielce_ic_b0.toml DRC_SEEDS=9
DRC_CORES=2``):

::

    run                                      verdict   markers  windows   new
    drc_kielce_ic_b0_seed9                   pass            0      121     8

It passed gds/wires, gds/cells and the deck with no judged marker, and its
8 new windows bring B0's ten draws (run r14's nine on build 1, whose B0
layout the release build's equals, and this one) to 323 of the die's 620
windows. A0's nine draws of run r13 cover 314, and A0's and B0's draws
together 316 before this draw; 313 windows lie in both revisions' draws.

What the draws can reach: the die's grid is 20 by 31 windows of 10 um; 454
windows hold rows of cells, 258 hold no macro and 48 lie wholly inside one.
The macros, black boxes in the GDS, take 41% of the die. Each further draw
adds fewer new windows (55 for the second draw of run r14, 8 for this one),
so the drawn windows approach a limit near half of the die that more seeds
raise only slowly.

Four more draws, A0's seeds 9 and 10 and B0's seeds 10 and 11, were started
on the release build at 2 cores each and were cut off when the machine was
replaced; their folders were lost with the build folders, and they have no
result. The release build's folders, this run's logs and the hash lists
quoted above were lost with them; the figures in this record were read from
them before.
