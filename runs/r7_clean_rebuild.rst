r7: clean rebuild with the scan-enable tree
===========================================

Run r7 is a fresh clone of commit 5584fbf, with build/ linked to an empty
folder, and ``make signoff SIGNOFF_CORES=12``. It holds the scan-enable tree,
the scan-enable nets named apart from their buffers, and the ECO that routes
the whole block again (run r6). Sign-off failed on setup, slew and the
port-register skew, the three misses that the flow's own extraction had shown
after the ECO.

Scan enable before and after
----------------------------

Run r5 is the last run with the buffer chain. Both are taken at the same
stages of the same frozen RTL.

======================================  ==================  ==================
Figure                                  r5 (chain)          r7 (tree)
======================================  ==================  ==================
Placement setup WNS at SS, ideal clock  -719.8 ps           -83.4 ps
Placement setup TNS at SS               -828,395.8 ps       -324.6 ps
Instances after detailed placement      58,203              58,234
Design area after detailed placement    31,945 um2          31,904 um2
Hold buffers after the clock tree       7,449 (6.65%)       7,444 (6.66%)
Hold buffers after the ECO              7,714 (6.84%)       7,748 (6.89%)
Cell area after the ECO                 8,229.3 um2         8,198.5 um2
scan_en settle time, final database     1.8 ns (chain end)  1,294.8 ps
======================================  ==================  ==================

With the chain gone, the placement's worst path is a functional one: from
``u_refill.set[0]`` through the set index's buffers (fanout 26) and 17 levels
of victim selection to ``u_refill.victim[2]``, 1,202 ps against 1,118.5 ps.
Only the four victim bits fail, and the clock tree stage closes them
(+1.1 ps).

The tree settles in 563 ps after placement. From the clock tree on, the
latest SE pin is that of a clock-gate copy (``u_output.u_data_gate.u_cell_split15``),
which the tree stage adds and hangs on its original gate's leaf, far from the
leaf buffer: 1,359 ps after the tree and 1,294.8 ps in the final database,
against the 2 ns budget.

Flow figures
------------

::

    cts: slow setup WNS 1.1 ps, TNS 0.0 ps; hold WNS 28.7 ps, TNS 0.0 ps
    cts: clk slow latency mean 450.7 ps, 427.3 to 477.5 ps, skew 50.1 ps; port registers within 23.4 ps of the mean
    route_repair: slow setup WNS 2.1 ps, TNS 0.0 ps; hold WNS 32.8 ps, TNS 0.0 ps
    route: 0 routing violations
    route: slow setup WNS -4.7 ps, TNS -10.5 ps; hold WNS 28.4 ps, TNS 0.0 ps
    route: clk slow latency mean 434.4 ps, 404.0 to 474.6 ps, skew 70.5 ps; port registers within 30.3 ps of the mean (u_output.fq_data[173]$_DFF_P_/CLK)
    route: 109 slew and 0 capacitance violations
    eco: 175 new, resized or moved cells, 342 nets changed
    eco: wires of 62849 nets destroyed, whole block routed again from its guides
    eco: 0 routing violations after 1 route attempts
    eco: slow setup WNS -3.5 ps, TNS -9.5 ps; hold WNS 29.3 ps, TNS 0.0 ps
    eco: fast setup WNS 229.8 ps, TNS 0.0 ps; hold WNS 10.1 ps, TNS 0.0 ps
    eco: clk slow latency mean 435.0 ps, 403.6 to 473.2 ps, skew 69.6 ps; port registers within 31.3 ps of the mean (u_output.fq_data[173]$_DFF_P_/CLK)
    eco: 7748 hold buffers, 564.8 um2, 6.89% of 8198.5 um2 of cells
    eco: 4 slew and 0 capacitance violations

The whole route in the ECO converged to no violation, but it leaves three
misses in the flow's own extraction. The ECO repaired 112 slew violations, the
setup misses and hold before it routed, and the new route moved the wires on
which that repair was judged: 4 slew violations and -3.5 ps of setup came back.
A second repair round after the whole route, with an incremental route of its
few changes, is the next change.

The port registers that arrive early are the fetch-queue output registers
``u_output.fq_data[*]`` of the north band. In run r6's routed database, the same
placement and tree, 46 port registers were more than 25 ps early at SS and the
latest was 14.5 ps late, so the port registers sit on the early side of the
mean. Their branches need about one delay step (14 ps) more than the branch
balance gives them; the tree stage balances branches to an estimate, and
routing moved them by 7 ps.

Sign-off
--------

The command agreed with the flow's extraction to the picosecond. It passed 27
checks and failed two, and the targets script failed one target:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _51288_/C 0.1646 ns (at most 0.16), _51287_/Y 0.1641 ns (at most 0.16)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003476 ns (at least 0), u_refill.entry[0]$_SDFF_PP0_/QN to u_line_state.g_set[235].u_set_gate.u_cell/ENA; 3 of 16024 endpoints miss
    FAIL clk_port_skew: 31.3 ps (limit <= 30 ps at SS and FF), 955 port registers, SS 31.3 ps (u_output.fq_data[173]$_DFF_P_/CLK)

The ECO that followed (run r8) repairs setup to +10 ps and slew to 20% below
the limit before the whole route, gives each port register more than 20 ps
early at SS a delay buffer in front of its clock pin, and runs a second round
where the first leaves a miss.

Stage wall times
----------------

On fourteen threads for routing and the ECO and eight for the rest, with other
jobs on the machine for most of the run, so the times are longer than an
unloaded run's.

===============  ========
Stage            Time (s)
===============  ========
Synthesis (ORFS) 294
Synthesis load   14
Floorplan        16
Power grid       152
Taps             19
Global placement 586
Scan             26
Placement        98
Clock tree       2,094
Global routing   826
Detailed routing 2,405
ECO              3,000
===============  ========
