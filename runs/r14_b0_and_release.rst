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
