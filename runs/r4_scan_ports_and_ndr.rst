r4: frozen RTL, free scan ports, clock tree without a non-default rule
======================================================================

Run r4 is the first flow run on the frozen RTL (abe3845), from a clean copy of
commit 71aafe0, on eight threads with detailed routing on fourteen. It makes
three changes that the sign-off checks on run r3's one-pass route called for:

- The stages after synthesis read constraints/kielce_ic.flow.sdc, the
  functional constraints with scan_en and scan_in left free and given an
  input delay of 0, so that repair buffers the scan enable and holds the chain
  inputs (r3: 138 pins over the slew limit, scan_in[3] 42 ps short of hold in
  shift mode).
- The clock tree is built with ``-apply_ndr none``. In r3 the builder gave
  1,485 of 6,704 clock nets double spacing, and those nets carried about 1,900
  of the first pass's violations.
- Hold repair keeps 20 ps in place of 10, and setup repair at global routing
  aims 20 ps high, for what r3 lost from global to detailed routing (8.5 ps of
  hold at FF, 16 ps of setup at SS).

Synthesis and floorplan match the RTL freeze::

    synth: 41449 cells, cell area 5474.3 um2, 6383 flops, 345 clock gates
    floorplan: core 191.052 x 305.640 um, die 195.372 x 309.960 um
    floorplan: utilization 52.03%, aspect 1.600

The scan enable timed
---------------------

The input delay of 0 on scan_en made its paths real to the timer, and they
are not: scan_en is constant in both modes that sign-off times. Placement
already showed it::

    global_place: setup WNS -46.9 ps, TNS -176.0 ps at SS with ideal clocks
    place: setup WNS -719.8 ps, TNS -828395.8 ps at SS with ideal clocks

(r3: +33.7 and +10.2 ps). Hold repair after the tree then delayed the scan
enable of every flop, and setup through that tree failed at global routing::

    cts: 7450 hold buffers, 543.4 um2, 6.65% of 8175.8 um2 of cells
    cts: 438 slew and 0 capacitance violations
    route_global: slow setup WNS -225.1 ps, TNS -76811.8 ps; hold WNS 23.4 ps, TNS 0.0 ps
    route_repair: slow setup WNS -33.8 ps, TNS -2512.4 ps; hold WNS 27.6 ps, TNS 0.0 ps
    route_repair: 7709 hold buffers, 562.3 um2, 6.84% of 8220.3 um2 of cells

(r3: 3,899 hold buffers after the tree, 28 slew violations). Commit d80ee7b
cut every path from scan_en in the flow constraints, which left the scan
enables of the clock gates as unconstrained endpoints, and the floorplan
stage's constraint check stopped on them. Commit 878271f gives scan_en a
minimum input delay of one functional period instead, since it changes only
between shift patterns: hold repair leaves its tree alone, its slew and load
are repaired, and no exception is needed. The chain inputs keep the shift
mode's minimum of 0. Run r5 repeats the flow with that change. The rest of this run is kept only for what
it showed of detailed routing.

Detailed routing without the non-default rule
---------------------------------------------

Global routing had no overflow (19.6% of the resources used). The first pass
of detailed routing took 12 minutes, against 57 in r3, on the same fourteen
threads::

    r3: [INFO DRT-0199]   Number of violations = 20125.
        [INFO DRT-0267] cpu time = 11:12:09, elapsed time = 00:57:21, memory = 27042.10 (MB), peak = 29634.22 (MB)
    r4: [INFO DRT-0199]   Number of violations = 14595.
        [INFO DRT-0267] cpu time = 02:07:04, elapsed time = 00:12:12, memory = 13773.29 (MB), peak = 14758.36 (MB)

This run has about 3,300 more cells than r3 (the scan enable's hold buffers),
so the drop in time and memory comes from the clock nets, whose double spacing
was the only other change that touches the router. The violations by layer::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    136      0    353      0     34      0     17      0
    EOL                  0      0    930      0    110      0     48      0      7      0      3      0      0
    Metal Spacing       20      0    326      0    723      0    108      0     23      0     13      0      3
    Recheck             12      0   1725      0   1111      0    453      0    164      0     24      0      2
    Short                0      1    901     23    210     30    113     30    385     16     82      5     11
    eolKeepOut           0      0   5661      0    411      0    263      0     96      0     12      0      0

A whole route
-------------

With the first pass that short, the router was run again from the same
global-routed database with no limit on passes, on fourteen threads and at a
lower priority than the flow of run r5 beside it. It converged in seven passes
and 27 minutes 51 seconds (five CPU hours), at 16.2 GB::

    pass      0       1      2     3    4    5    6
    left  14595    2312   1505    47    7    7    0

After fill and extraction, with the flow constraints::

    route: 0 routing violations
    route: slow setup WNS -0.6 ps, TNS -0.6 ps; hold WNS 18.9 ps, TNS 0.0 ps
    route: fast setup WNS 231.4 ps, TNS 0.0 ps; hold WNS 5.8 ps, TNS 0.0 ps
    route: clk slow latency mean 426.3 ps, 391.8 to 462.4 ps, skew 70.6 ps; port registers within 27.1 ps of the mean
    route: 7709 hold buffers, 562.3 um2, 6.84% of 8220.3 um2 of cells
    route: 95 slew and 0 capacitance violations

The slew violations are on long nets that repair at global routing had left
under its target: a refill write-data net driven by an AO21x2 to two loads
(195.5 ps), chains of repair buffers (199.0 ps at place24278/A) and
clock-gate enables of the line-state sets (184.8 ps at an ENA pin).

Going on from a routed database
-------------------------------

Before this run, we tried to go on from run r3's one-pass route
(route.odb with its fill removed, the same guides) with a new
``detailed_route``. On a routed database the router leaves routed nets alone
in its first three passes, and we expected those passes to be short. They are
not: the first of them had reached 10% of the die after 22 minutes on six
threads, slower than a pass from scratch, and we stopped it. A stopped run is
therefore started again from global routing, which the faster first pass makes
affordable.
