r20: the refill repair's layout from empty, with the clock net repair
=====================================================================

The layout of the refill repair's RTL (eecc10e) from an empty build folder,
with the ECO stage's clock net repair (run r19, section Clock net repair), and
the sign-off of both revisions with ``--record``.

Build
-----

A fresh clone of commit f3ca337 at /work/r20, beside the working checkout,
with build/ an empty folder, ran ``make signoff A0_SIGNOFF_FLAGS=--record
B0_SIGNOFF_FLAGS=--record`` at the pinned thread counts from 02:27. Run r19's
ECO trial (14 threads) ran beside it until 04:18, so every stage up to
detailed routing shared the cores. Stage wall times in seconds: synthesis
257 + 11, floorplan 15, power grid 151, taps 12, global placement 520, scan
21, placement 61, clock tree 2,216, mirroring 92, global routing 1,088.

The command that stopped run r19's trial stopped this build too, in detailed
routing: both had been started from one shell and shared its process group.
The routed database was not written. The clone was brought to commit e87f728,
which changes only the ECO stage's script and settings, and ``make
flow-route`` ran detailed routing again from the global-route database (1,828
s). The databases of the clock tree, global routing and detailed routing are
byte-equal to run r19's, a build of the same RTL and stage scripts on this
machine::

    9325c99ef6ccf6a0...  cts.odb     (r19 and r20)
    253ff5905b26aa33...  groute.odb  (r19 and r20)
    b3b1a33c6aa4f2fc...  route.odb   (r19 and r20)

First ECO
---------

``make signoff`` with the same flags went on from the routed database at
e87f728, from 04:43. Rounds 1 to 4 repeated run r19's rounds of b50a0c3
exactly (798, 147, 19 and 5 changed cells)::

    eco: after round 1: slow setup slack -12.8 ps; fast hold slack -0.4 ps; 3 slew and 0 capacitance violations; 2 clock nets over the goal of 80.0 ps, worst 104.2 ps (limit 100.0 ps)
    eco: after round 2: slow setup slack -24.1 ps; 2 clock nets over the goal of 80.0 ps, worst 104.8 ps (limit 100.0 ps)
    eco: after round 3: slow setup slack -14.8 ps; 2 clock nets over the goal of 80.0 ps, worst 104.8 ps (limit 100.0 ps)
    eco: slow setup WNS 14.9 ps, TNS 0.0 ps; hold WNS 26.8 ps, TNS 0.0 ps
    eco: fast setup WNS 211.4 ps, TNS 0.0 ps; hold WNS 10.2 ps, TNS 0.0 ps
    eco: after round 4: 2 clock nets over the goal of 80.0 ps, worst 104.8 ps (limit 100.0 ps)

Round 5, the clock round, moved both drivers as in run r19's trial::

    eco: clock net clknet_3_3_0_clk at 104.8 ps, driver clkbuf_3_3_0_clk moved 51.1 um to (117.3, 114.3)
    eco: clock net delaynet_33_clk at 88.7 ps, driver delaybuf_33_clk moved 41.0 um to (110.6, 211.0)

``repair_design`` then stopped in the same round::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20159/Y' and net 'net20158' at grid (78375, 123405): found route to 1 pins, expected 3

The grid point is the first driver's old place: the resizer read a global
route beside it that no longer reached the net's pins after the move, before
the incremental global route had ended. Commit 0236ac6 makes a clock round move or resize clock drivers
only, with no other repair, and allows eight rounds, since the clock round
now takes one of its own. The make rule removed the ECO database of the
failed stage, so the stage ran again from the routed database at 0236ac6, from
06:34.

The second run of the stage repeated round 1 (798 changed cells) and was
stopped at 07:08, during round 1's whole route, so that the session's work
could land. Nothing after the routed database was kept. Neither the B0 ECO nor
the sign-off of either revision ran in this run.

Clock round on run r19's final database
---------------------------------------

To see whether 0236ac6's clock round finishes, the round was run by hand, at 4
threads, on run r19's final database of b50a0c3 with its views' SPEF. That
database ends rounds 1 to 4 exactly where this run's did (+14.9 ps, the same
two clock nets). The same two drivers moved, legalization moved no other
cell, 4 nets changed, and ``global_route -end_incremental`` passed. The
incremental detailed route of those nets started with 80 violations (shorts
on M4 to M7, and cut spacing) and ended its passes at 0. From the new
extraction::

    test: slow setup WNS -3.9 ps, TNS -4.4 ps; hold WNS 8.0 ps, TNS 0.0 ps
    test: fast setup WNS 225.4 ps, TNS 0.0 ps; hold WNS -12.8 ps, TNS -167.0 ps
    test: over 80: 0, over 100: 0
    test: clknet_3_3_0_clk 69.169
    test: clknet_3_4_0_clk 72.183
    test: delaynet_33_clk 60.339

Every clock net is now under 80 ps, and the port registers stay within 27.5 ps
of the mean at SS and 14.5 ps at FF. The moved drivers shift their branches'
arrivals, though, and leave setup and hold misses that the stage's next round
must repair. The thread count of this route was not the stage's, so its
figures show the kind of change, not the stage's result.
