r21: the refill's shared read, and the layout of both refill repairs from empty
================================================================================

The RTL change of commit efa398e, the checks run on it, and the layout and
sign-off of both revisions of that RTL from an empty build folder. The layout
covers both refill repairs: run r19's (commits 3621e84, 0fbe017 and eecc10e)
and this one.

Fault and repair
----------------

In a loop of one fetch a cycle over a line still in the fill buffer, a fill
still stopped fetch for three cycles after run r19's repair, against the
requirements' two. The fill-buffer read port was taken in every cycle, by a
fill-buffer hit's first half, its second half or the waiting fetch, and the
refill was granted a read only in a cycle in which none of these read. It
therefore read row 2e only once it had waited ``REFILL_WAIT`` cycles, and that
read stopped fetch for one cycle beside Write 0 and Write 1. Seen at the
block's ports on a loop over a line that had just missed (five fill-buffer
hits, then no transfer for three cycles) and on a loop over a prefetched line
(four fill-buffer hits, then three cycles).

The rows such a loop reads are the refill's own, and the rows of a complete
entry no longer change. Since efa398e a fetch's read of the row that the
refill needs next (row 2e, or row 2e+1 at Write 0) counts as the refill's
read: ``read_go`` of ic_refill is the refill's own read or such a shared read,
and the refill keeps that half as it keeps a half it read itself. The read
port's address and enable are those of the fetch.

Checks on the RTL
-----------------

- New test fill_loop_cost in ``+test=refill_starvation`` (Kielce-IC
  verification, section Runs): six loops of 48 fetches over one line, three
  over a line that has just missed and three over a prefetched line whose
  second beat has just arrived. At seed 12 the RTL of eecc10e leaves 3 cycles
  without a transfer in every round and fails. The RTL of efa398e leaves 1, 0,
  0, 0, 0 and 0 and passes; over seeds 1 to 21 it leaves at most 1, and the
  run's other five tests pass at every seed, fill_cost at 2 and 40 cycles.
- The test's two premise checks, that the loop read the fill buffer and that
  it ended in bank hits, each failed once in a scratch copy of the bench (a
  round that waited 40 cycles before its loop, a round that asked for 48 bank
  hits).
- ``signoff run --only lock,design,bench,coverage,mutants`` on efa398e (the
  CI set): 16 of 16 bench runs, 1000 hit blocks per kcycle, coverage passes,
  mutants 30 of 30 over all modules and 18 of 20 in control logic, as on
  eecc10e.
- ``make model`` with the Murphi pipeline model brought to the shared read:
  no error in all three runs, both new covers hit (Kielce-IC protocol models,
  section Results). A copy that shares a read of the other half fails
  "refill wrote wrong data".

Build
-----

A fresh clone of commit efa398e at /work/r21, beside the working checkout,
with build/ an empty folder, ran ``make signoff A0_SIGNOFF_FLAGS=--record
B0_SIGNOFF_FLAGS=--record`` at the pinned thread counts from 09:08. Stage
wall times in seconds: synthesis 255 + 14, floorplan 15, power grid 123,
taps 11, global placement 419, scan 14, placement 44, clock tree 1,204,
mirroring 108, global routing 732, detailed routing 1,893. CI and the
Murphi models ran beside the first stages.

Synthesis gave 42,571 cells (5,598.2 um2, 6,390 flops, 345 clock gates),
against 41,135 for the RTL of eecc10e in run r20. Placement ended at -49.2
ps of setup at SS with ideal clocks (run r20: -106.9 ps), with 60,049
instances. Figures of the routed database, by the flow's own extraction::

    route: 0 routing violations
    route: slow setup WNS -16.9 ps, TNS -69.5 ps; hold WNS 23.6 ps, TNS 0.0 ps
    route: fast setup WNS 214.1 ps, TNS 0.0 ps; hold WNS 5.5 ps, TNS 0.0 ps
    route: clk slow latency mean 426.2 ps, 393.1 to 468.7 ps, skew 75.6 ps; port registers within 34.4 ps of the mean (u_request.capture_tag[16]$_DFF_P_/CLK); clock-pin slew up to 34.1 ps
    route: 7832 hold buffers, 572.1 um2, 6.80% of 8412.1 um2 of cells
    route: 35 slew and 0 capacitance violations

Late port registers
-------------------

The routed database held port registers up to 34.4 ps after clk's mean
arrival at SS, over the specification's 30 ps: ``u_request.capture_tag[16]``
(+34.4 ps), ``u_request.inval_now`` (+33.2 ps) and
``u_request.capture_redirect`` (+30.7 ps), on the two-level subtree of a
register group buffer (``clk_group30``). The clock path of
``capture_tag[16]`` runs through seven delay buffers of the tree stage's own
balancing and then the group buffer and two more levels. The tree stage's
branch balance adds delay to early branches but cannot advance a late one,
and the ECO stage's trim only delayed early port registers, so its rounds
could not have removed the miss. The ECO stage was stopped in round 1 at
10:37 and commit 290f853 added the late trim: a port register more than 20
ps late at SS moves its clock pin from its leaf net to the input net of the
leaf's buffer. The stage ran again from the routed database, with the clone
at 290f853, from 10:38. Its trim moved 22 registers (16 onto
``clknet_0_clk_group22_net``, 3, 2 and 1 onto those of groups 30, 31 and 38)
and gave 110 early ones a delay buffer each. After round 1 every port
register of clk was within 19.8 ps of the mean at SS and 12.3 ps at FF.

A0's ECO
--------

The stage ran eight rounds, by the flow's own extraction after each:

=====  ===============  =============  ============  ===================================
Round  Changed cells    Setup SS (ps)  Hold FF (ps)  Misses left
=====  ===============  =============  ============  ===================================
1      637 (full        -11.0          +2.3          setup; 4 slew; 2 clock nets over
       route)                                        80 ps, worst 95.3 ps
2      81               -8.6           +6.2          setup; 2 clock nets, 95.7 ps
3      74               +7.0           +10.2         setup under the 10 ps goal; clock
4      3                +4.9           +10.2         as round 3
5      0                +13.3          +10.2         2 clock nets, 95.7 ps
6      1 (clock round)  +12.4          +8.9          ring_clk_input_net at 95.7 ps
7      0 (clock round)  +12.4          +8.9          as round 6
8      0 (clock round)  +12.4          +8.9          as round 6
=====  ===============  =============  ============  ===================================

Round 5 changed no cell, and its route and extraction moved setup at SS from
+4.9 to +13.3 ps. The clock round moved ``clkbuf_3_4_0_clk`` 44.5 um to the
centre of its loads (``clknet_3_4_0_clk``, 82.2 ps) and left setup and hold
within 1.3 ps. The other net over the 80 ps goal, ``ring_clk_input_net``
(95.7 ps at SS), runs from the ``BUFx6f_ASAP7_75t_R`` beside the ``ring_clk``
pin to the ring tree's root. That buffer is not on the repair's ladder, so
rounds 7 and 8 changed nothing. The net is 4.3 ps under the 100 ps limit.

Finishing stage and views
-------------------------

The finishing stage wrote final.odb with 225,243 instances (fill included)
and, from eco.spef at three corners::

    finish: slow setup WNS 12.4 ps, TNS 0.0 ps; hold WNS 23.8 ps, TNS 0.0 ps
    finish: fast setup WNS 208.2 ps, TNS 0.0 ps; hold WNS 7.8 ps, TNS 0.0 ps
    finish: typical setup WNS 159.4 ps, TNS 0.0 ps; hold WNS 14.0 ps, TNS 0.0 ps
    finish: clk slow latency mean 425.9 ps, 395.7 to 470.0 ps, skew 74.3 ps; port registers within 19.6 ps of the mean (u_output.fq_data[472]$_DFF_P_/CLK); clock-pin slew up to 33.9 ps
    finish: clk fast latency mean 251.8 ps, 233.7 to 272.9 ps, skew 39.2 ps; port registers within 12.5 ps of the mean (u_grant.capture_data[139]$_DFF_P_/CLK); clock-pin slew up to 28.4 ps
    finish: 7856 hold buffers, 573.9 um2, 6.78% of 8459.7 um2 of cells

The A0 views were written by ``make views``. The LEF, pin order and SRAM
power files equal the committed ones (release 1.0.2's); the SDCs and the
three timing models differ. ``make pictures`` drew the layout and density
pictures of this A0 database, committed as runs/images/r21_a0_layout.png and
runs/images/r21_a0_density.png (worst 5 um bin 80% at (55, 0) um, 63 of
1,220 bins over 60%).

Unloaded leaf buffers
---------------------

The late trim had moved all 16 registers of the two leaves of
``clk_group22`` to the group's root net ``clknet_0_clk_group22_net``. The
leaf buffers ``clkbuf_1_0__f_clk_group22_net`` and
``clkbuf_1_1__f_clk_group22_net`` were left driving nets with no load and no
wire, so eco.spef has no parasitics for them. The ECO stage's own
annotation check had passed after each round; read on final.odb with
eco.spef at both corners, ``report_parasitic_annotation`` lists exactly
these two drivers as unannotated. Two checks stop on this, as they must:

- The targets script (``make check-targets``) measured none of its four clock
  targets (port register skew of clk and ring_clk, clk insertion, clock net
  transition) and failed: "eco.spef leaves 2 drivers unannotated and 0 partly
  annotated".
- B0's ECO stage stopped with the same message at its start, so B0 was not
  built, and ``make signoff`` printed "B0 was not built, so it is not signed
  off".

Commit bb2dcd4 makes the trim remove a leaf buffer whose net has no load
left, with its net. Run by hand on this run's routed database, the trim
moved the same 22 registers and removed exactly these two buffers. The same
commit runs a clock round only when the repair can change a net over the
goal; on this run's final database it finds none (``ring_clk_input_net``
has no driver on the ladder).

Sign-off
--------

A0's ``signoff run --record`` (6 cores, beside B0's stopped stage) gave
``SIGNOFF PASS kielce_ic: 29 passed; not applicable: frozen, antenna,
levels, faults, record``, with ``rebuilt`` 8 of 8 against this run's views,
mutants 30 of 30 and 18 of 20, and 16 figures written to the clone's
runs/signoff.csv: setup slack 12.4 ps and hold slack 7.5 ps, cell area
8,459.7 um2, 779,610 um of wire, 134.9 mW, 42,571 cells at synthesis. The own
checks gave floorplan, four-state and scan shift PASS and targets FAIL, as
above, so ``make signoff`` failed. These views and figures are not committed:
the database holds the two unloaded buffers, its targets are unmeasured and
B0 was not built.

Second ECO with bb2dcd4
-----------------------

A clone of bb2dcd4 at /work/r22 took a copy of this run's databases up to
detailed routing, with the stage hashes' paths changed to the clone's, and
ran ``make views`` from 13:52 at the pinned thread counts, beside CI for
part of round 1. The ECO stage took 6,426 s. Its trim moved the same 22
late registers, gave the same 110 early ones a delay buffer and removed the
two leaf buffers of ``clk_group22``. Rounds, by the flow's own extraction:

=====  ===============  =============  ============  ===================================
Round  Changed cells    Setup SS (ps)  Hold FF (ps)  Misses left
=====  ===============  =============  ============  ===================================
1      637 (full        -15.6          not printed   setup; 5 slew; 2 clock nets over
       route)                                        80 ps, worst 95.4 ps
2      108              -18.7          not printed   setup; 2 clock nets
3      54               +8.4           +10.1         setup under the 10 ps goal; clock
4      2                +16.2          +10.1         2 clock nets, 95.4 ps
5      1 (clock round)  +15.2          +8.6          ring_clk_input_net at 95.4 ps
=====  ===============  =============  ============  ===================================

The clock round moved ``clkbuf_3_4_0_clk`` 44.5 um, as in the first run of
the stage. The stage then ended, since only ``ring_clk_input_net`` was left,
which the repair cannot change. The finishing stage read +15.2 ps of setup
at SS and +7.8 ps of hold at FF from eco.spef, port registers of clk within
20.3 ps of the mean at SS, and 7,858 hold buffers (6.79% of 8,459.5 um2 of
cells); ``make views`` then wrote every A0 view. ``make check-targets
TARGETS_SPEF=build/flow/eco.spef`` on this A0 then met all 7 targets::

    PASS slvt_share: 8.67% (limit <= 35%), 5454 SLVT, 34219 RVT, 23219 LVT of 62892 standard cells
    PASS hold_buffer_area: 6.79% (limit < 10%), 7858 hold buffers (0 delay cells), 574.0 of 8459.5 um2 of cells
    PASS clock_gated_flops: 91.74% (limit every gate drives flops), 5862 of 6390 flops behind 594 of 594 clock gates
    PASS clk_port_skew: 20.3 ps (limit <= 30 ps at SS and FF), 955 port registers, SS 20.3 ps (u_output.fq_data[472]$_DFF_P_/CLK), FF 12.2 ps (u_grant.capture_data[139]$_DFF_P_/CLK), SPEF eco.spef
    PASS ring_clk_port_skew: 22.2 ps (limit <= 30 ps at SS and FF), 35 port registers, SS 22.2 ps (u_ring.u_node.ring_out_data[5]$_SDFF_PN0_/CLK), FF 15.4 ps (u_ring.u_node.ring_out_data[5]$_SDFF_PN0_/CLK), SPEF eco.spef
    PASS clk_insertion_delay: 425.8 ps (limit <= 500 ps at SS), mean of 6216 register clock pins, FF 258.8 ps, ring_clk SS 224.1 ps and FF 133.5 ps, SPEF eco.spef
    PASS clock_net_slew: 95.4 ps (limit <= 100 ps at SS and FF), 14903 pins on 4243 clock nets, worst at clkbuf_0_ring_clk/A (SS), SPEF eco.spef

The other own checks, ``signoff run`` on this A0, B0's ECO and B0's
sign-off did not run in this session.
