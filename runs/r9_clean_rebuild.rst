r9: clean rebuild with clock input buffers
===========================================

Run r9 is a fresh clone of commit aad0b0e, with build/ linked to an empty
folder, and ``make signoff SIGNOFF_CORES=12``, which builds and signs off A0
and then B0. It adds to run r8 a ``BUFx6f`` beside each clock pin, placed by the
tree stage, and the clock-net transition target of the targets script. Run r8
and other jobs shared the machine for most of the run.

Clock input buffers
-------------------

The wire from the ``clk`` pin to the root buffer was 126.2 ps at SS in run r8's
final database, driven by the constraints' ``BUFx2``. With the input buffer
the ``clk`` pin sees one ``BUFx6f`` input, and the buffer drives the wire to
the root. The mean insertion delay fell by 14 to 22 ps, because the weak driver
no longer charges the long wire.

======================================  ============  ============
Figure                                  r8            r9
======================================  ============  ============
Clock tree stage, SS mean insertion     450.7 ps      428.4 ps
ECO, SS mean insertion                  435.5 ps      421.8 ps
ECO, port registers at SS               20.9 ps       23.0 ps
ECO, clock-pin slew at the registers    40.1 ps       35.6 ps
======================================  ============  ============

ECO
---

The ECO needed three rounds. The second round's incremental route took the
set-gate enables of ``u_line_state`` from the +10 ps that repair had aimed at
to -15.4 ps. On the worst path a repair buffer's net (``wire38891``) came out
at 102.8 ps of slew at SS. The third round changed 9 cells and closed it.

::

    eco: 94 port registers more than 20 ps early at SS, 94 delay buffers
    eco: round 1, 607 new, resized or moved cells, 1039 nets changed
    eco: slow setup WNS -8.5 ps, TNS -29.4 ps; hold WNS 28.8 ps, TNS 0.0 ps
    eco: after round 1: slow setup slack -8.5 ps; 5 slew and 0 capacitance violations
    eco: round 2, 71 new, resized or moved cells, 139 nets changed
    eco: slow setup WNS -15.4 ps, TNS -22.6 ps; hold WNS 28.9 ps, TNS 0.0 ps
    eco: after round 2: slow setup slack -15.4 ps
    eco: round 3, 9 new, resized or moved cells, 21 nets changed
    eco: slow setup WNS 7.5 ps, TNS 0.0 ps; hold WNS 28.9 ps, TNS 0.0 ps
    eco: fast setup WNS 230.2 ps, TNS 0.0 ps; hold WNS 10.4 ps, TNS 0.0 ps
    eco: 0 slew and 0 capacitance violations
    eco: no miss after round 3

The whole route of round 1 converged in five passes, and the incremental routes
of rounds 2 and 3 in four and two. A repair that is judged on estimated wires
for its own new nets misses by up to 25 ps on these long set-gate enables, so
the rounds converge only because each one changes fewer nets. Setup margin at
SS after the ECO is 7.5 ps.

Stage wall times
----------------

===============  ========
Stage            Time (s)
===============  ========
Synthesis (ORFS) 288
Synthesis load   12
Floorplan        15
Power grid       135
Taps             11
Global placement 596
Scan             22
Placement        62
Clock tree       1,501
Global routing   669
Detailed routing 2,650
ECO              4,327
Finishing        157
GDS              17
===============  ========

Sign-off
--------

``make signoff`` built every A0 stage and the views, and then started the B0
ECO, which ran as a prerequisite ahead of A0's sign-off. The B0 stage was
stopped, and A0's sign-off was run by the recipe's own first command
(``scripts/signoff.sh`` with A0's configuration) on the same build. Commit
5d8c5fd now signs off A0 before the B0 stages start. B0 was not run in this
record.

::

    PASS floorplan (make check-floorplan, exit 0)
    PASS xprop (make check-xprop, exit 0)
    PASS scan_shift (make check-scan-shift, exit 0)
    PASS targets (make check-targets, exit 0)
    PASS clock_net_slew: 84.3 ps (limit <= 100 ps at SS and FF), 14510 pins on 4050 clock nets, worst at u_line_state.g_set[234].u_set_gate.u_cell_split1/CLK (SS), SPEF eco.spef
    PASS  record       18 of 18 items passed
    SIGNOFF PASS kielce_ic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with runs/signoff.csv and passed, so the
file was not renewed. ``make check-targets-fault`` on this run's clock-tree
database failed the targets check on both bad inputs, as it must: the delayed
``fq_valid`` register, and the copy without the ``clk`` input buffer, whose
root net came out at 153.3 ps (placement estimate).

=====================================  ===========
Sign-off figure                        r9
=====================================  ===========
Setup slack, SS / TT / FF              +7.5 / +180.7 / +230.4 ps
Hold slack, SS / TT / FF               +28.9 / +16.9 / +11.2 ps
Port registers from the mean           23.0 ps
Clock slew at the sinks                32.4 ps
Static IR drop                         2.12% (14.9 mV) on VDD
Power, workload at TT                  134.6 mW
Cell area                              8,234.6 um2
=====================================  ===========
