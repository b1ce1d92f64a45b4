r8: clean rebuild with the ECO in rounds
=========================================

Run r8 is a fresh clone of commit 8fe4e99, with build/ linked to an empty
folder, and ``make signoff SIGNOFF_CORES=12``. It differs from run r7 only in
the ECO stage, so every stage up to detailed routing gave the same figures.

ECO
---

Run r7's ECO repaired on the routed database and then routed the whole block
again. The new wires moved the paths that the repair had been judged on, and
sign-off found setup at -3.5 ps, four pins at 164.6 ps and a port register
31.3 ps early. The ECO of run r8 changes three things:

- Each port register more than 20 ps early at SS, from the extracted
  parasitics, gets a delay buffer (``BUFx2``, about 14 ps) in front of its
  clock pin. 94 output registers of ``u_output.fq_data`` got one.
- Setup is repaired to +10 ps and slew to 20% under the limit.
- Where a round leaves a miss, another one repairs from the new extraction and
  routes only its own nets, incrementally, with every other wire kept. At
  most three rounds run.

We tried the rounds on run r7's routed database first. There a second whole
route took the set-gate enables from +10 ps to -8.9 ps again, which is why
later rounds route incrementally. A resized cell kept its origin and overlapped
a neighbour (``hold33986``), found only by the check after fill, so resized
cells are now legalized with the new ones and the placement is checked before
routing.

::

    eco: 94 port registers more than 20 ps early at SS, 94 delay buffers
    eco: round 1, 584 new, resized or moved cells, 1006 nets changed
    eco: wires of 62557 nets destroyed, whole block routed again from its guides
    eco: 0 routing violations after attempt 1
    eco: slow setup WNS -8.9 ps, TNS -15.1 ps; hold WNS 27.6 ps, TNS 0.0 ps
    eco: after round 1: slow setup slack -8.9 ps; 2 slew and 0 capacitance violations
    eco: round 2, 98 new, resized or moved cells, 200 nets changed
    eco: 0 routing violations after attempt 1
    eco: slow setup WNS 11.7 ps, TNS 0.0 ps; hold WNS 28.2 ps, TNS 0.0 ps
    eco: fast setup WNS 230.1 ps, TNS 0.0 ps; hold WNS 8.3 ps, TNS 0.0 ps
    eco: clk slow latency mean 435.5 ps, 410.5 to 474.7 ps, skew 64.2 ps; port registers within 20.9 ps of the mean
    eco: 0 slew and 0 capacitance violations
    eco: no miss after round 2

The whole route converged in seven passes (15,282 violations after the first)
and the incremental one in four (810 after the first).

===========================  ===============  ===============
Figure, flow extraction      r7               r8
===========================  ===============  ===============
Setup WNS at SS              -3.5 ps          +11.7 ps
Hold WNS at FF               +10.1 ps         +8.3 ps
Pins over 160 ps             4                0
Port registers at SS         31.3 ps          20.9 ps
Port registers at FF         16.3 ps          18.3 ps
Hold buffers                 7,748 (6.89%)    7,755 (6.87%)
Cell area                    8,198.5 um2      8,232.9 um2
scan_en settle time          1,294.8 ps       1,348.9 ps
ECO wall time                3,000 s          3,037 s
===========================  ===============  ===============

Clock root net
--------------

Reading the wire from the ``clk`` pin to the root buffer against the 100 ps
limit of clock nets showed it at 126.2 ps at SS in this database (125.3 ps in
run r7's). The constraints take a ``BUFx2`` as the driver of every input, and
the timer judges the net from a clock port to the first buffer by the data
limit, 160 ps, so neither the flow nor the sign-off command reported it. The
targets script now measures every pin of every clock net, and fails on this
database:

::

    FAIL clock_net_slew: 126.2 ps (limit <= 100 ps at SS and FF), 14506 pins on 4048 clock nets, worst at clkbuf_0_clk/A (SS), SPEF eco.spef

This run's database therefore misses the clock-net limit. Commit aad0b0e puts
a ``BUFx6f`` beside each clock pin in the tree stage (71 ps at the root buffer
on run r7's tree, placement estimate), and run r9 rebuilds with it.

Stage wall times
----------------

Eight threads for every stage but detailed routing and the ECO, which took
fourteen. Run r9 shared the machine from the ECO on.

===============  ========
Stage            Time (s)
===============  ========
Synthesis (ORFS) 247
Synthesis load   12
Floorplan        17
Power grid       157
Taps             17
Global placement 542
Scan             21
Placement        66
Clock tree       1,684
Global routing   580
Detailed routing 1,589
ECO              3,037
Finishing        140
GDS              22
===============  ========
