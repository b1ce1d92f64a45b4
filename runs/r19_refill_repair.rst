r19: refill repair, and its layout from empty
=============================================

Two faults of the refill unit were found at the block's ports on release
1.0.2 (RTL of abe3845). This run records the RTL repair, the tests that show
it, and the layout of the repaired RTL from an empty build folder.

Faults and repair
-----------------

- A fill that completed during a full-rate stream of bank hits stopped fetch
  for three cycles, against the requirements' two. The refill read the fill
  buffer only in a cycle with no fetch lookup, so in such a stream it read row
  2e only once it had priority, and its priority then held fetch off for that
  read, for Write 0 and for Write 1.
- The refill took the lowest-index pending entry at every Take. While demand
  entries 0 to 3 kept completing, complete prefetch lines at higher indices
  were never written, their entries stayed live and new prefetches found no
  free entry.

The repair (commits 3621e84 and eecc10e, a comment in 0fbe017):

- The refill reads in any cycle in which no fill-buffer hit, second half or
  waiting-fetch read uses the port, a bank lookup's cycle included, and keeps
  the half in its held register. Its priority period is then Write 0 and
  Write 1 only.
- A second half of a fill-buffer hit goes ahead of a refill with priority when
  its first half was read before that priority (``f2_fill_early``,
  ``second_pending_early``), so the two halves stay together. The first
  version let every second half go ahead. The Murphi pipeline model, brought
  to that rule, failed "refill starved" after 32 cycles: redirects two cycles
  apart whose first lookups hit the fill buffer took the read port in every
  cycle, so a refill with priority that still needed a read never got it. A
  second half begun under priority therefore waits for the refill.
- Complete entries are taken in turn from the 5-bit register ``start``, which
  moves past each entry written. A refill sent back to Take leaves it where
  it is.

Checks on the RTL
-----------------

Three tests in ``+test=refill_starvation`` (testbench, Kielce-IC
verification, section Runs) fail on abe3845's RTL and pass on the repair:

==============  =============================  ===========  ===========
Test            Figure                         abe3845      eecc10e
==============  =============================  ===========  ===========
fill_cost       cycles without a transfer, 1   3 and 60     2 and 40
                fill and 20 fills
refill_order    prefetch lines in the banks    1 of 20      20 of 20
                at their probes
fill_hit_pairs  fill-buffer hits with halves   4 of 46      0 of 46
                apart
==============  =============================  ===========  ===========

For the single fill, the beats arrive in cycles 959 and 960. abe3845 leaves
no transfer in cycles 974 to 976, the repair none in 974 and 975. The whole
bench passes (16 of 16 items, 1000 hit blocks per kcycle), as do
``check-xprop`` (985 registers) and ``check-last-slot``.

``make model`` on the updated pipeline model: 3,191,034, 2,619,586 and
3,947,230 states, no error, every cover hit. The refill's promise to the miss
unit is still proved on the repaired ``ic_refill`` (``abc pdr``, 13 s), and its
bad input fails at bmc step 10.

Sign-off's mutant check on eecc10e with the three tests: 29 of 30 mutants over
all modules and 18 of 20 in control logic are caught. A new survivor::

    survivor 4 (all): rtl/ic_refill.sv:201: u_refill.entry[0] stuck at 1 in 'entry == 5'(MISS_ENTRIES - 1)', in the logic of u_refill.start

With it, ``start`` wraps to 0 after entry 22 instead of moving to 23, so entry
23 waits one more turn. refill_order's deadline is too loose to see that. A
fourth test, refill_turn (commit 354a50c), checks the order itself: entry 22
(and 21, 19 and 7), the next entry and entry 4 complete on consecutive cycles,
and the next entry must reach the banks before entry 4. On the mutant, entry 4
reached the banks 9 cycles before entry 23, and the test failed; abe3845 fails
it in every round. The mutant check then caught 30 of 30 over all modules and
18 of 20 in control logic (the two survivors of earlier runs), with coverage
of 99.74% of lines and 99.26% of branches.

Layout
------

A clean clone of each commit at /work/r19, with build/ an empty folder, ran
``make signoff`` at the pinned thread counts, beside the testbench, model and
mutant runs above (2 to 4 cores).

The first build (3621e84) gave a core of 191.484 x 306.450 um. The floorplan
sized the core from the new synthesis (42,538 cells, 5,586.9 um2), and the
die of 60,850 um2 was over the locked die-area goal of 60,560 um2. It was
stopped at the clock tree. The floorplan now keeps the frozen core
(``CORE_SIZE``, commit 4f52577). A second build was stopped during synthesis
for the comment of 0fbe017, and a third at global placement for eecc10e.

The fourth build, of eecc10e, started 20:58::

    synth: 41135 cells, cell area 5493.4 um2, 6390 flops, 345 clock gates
    floorplan: core 191.052 x 305.640 um, die 195.372 x 309.960 um
    floorplan: utilization 52.06%, aspect 1.600
    place: setup WNS -106.9 ps, TNS -3038.3 ps at SS with ideal clocks
    route: 0 routing violations
    route: slow setup WNS 0.2 ps, TNS 0.0 ps; hold WNS 28.9 ps, TNS 0.0 ps
    route: fast setup WNS 210.5 ps, TNS 0.0 ps; hold WNS -1.6 ps, TNS -1.6 ps
    route: 120 slew and 0 capacitance violations

After placement the worst paths ran from the replay buffer's issue register
through the fill-buffer search to the fill-buffer read address, which the
read-port rule now selects by the search's hit. The clock tree's repair took
setup from -192.3 to +5.4 ps. Stage wall times in seconds, beside the other
runs: synthesis 238 + 11, floorplan 13, power grid 110, taps 11, global
placement 463, scan 19, placement 53, clock tree 1,782, mirroring 80, global
routing 751, detailed routing 1,653.

The ECO stage ended its first three rounds at -12.8, -24.1 and -14.8 ps at SS
after routing, each repaired to +20 ps by estimate. The worst path ran from
``u_refill.entry[1]`` through the entry-flag select to the enable of the line
state's set clock gate ``g_set[248]``, whose clock arrives 113 ps before the
launching flop's. Round 4 stopped with signal 11 in ``repair_timing``'s
buffer removal (``Resizer::stitchTrees`` from
``estimateSlewsAfterBufferRemoval``), a known crash of the resizer's slew
estimate, and the build stopped there. Commit b50a0c3 leaves buffer removal
out of the A0 ECO, as the B0 stage already does (rounds 1 to 3 had removed
no buffer), and allows six rounds. The build went on from the routed
database, since no earlier stage's input had changed.

The ECO stage of b50a0c3 ran again from the routed database. Rounds 1 to 3
repeated the first run's exactly (798, 147 and 19 changed cells; -12.8, -24.1
and -14.8 ps), and round 4 changed 5 cells and ended without a miss::

    eco: slow setup WNS 14.9 ps, TNS 0.0 ps; hold WNS 26.8 ps, TNS 0.0 ps
    eco: fast setup WNS 211.4 ps, TNS 0.0 ps; hold WNS 10.2 ps, TNS 0.0 ps
    eco: clk slow latency mean 409.9 ps, 378.7 to 447.5 ps, skew 68.9 ps; port registers within 27.5 ps of the mean
    eco: 7815 hold buffers, 569.7 um2, 6.75% of 8435.7 um2 of cells
    eco: 0 slew and 0 capacitance violations
    eco: no miss after round 4
    eco 5409.56 s

A0's setup at SS ends 5.5 ps under the release's +20.4 ps, and its hold at
FF 0.5 ps under its +10.7 ps. These are the flow's own figures from extracted
parasitics, not sign-off's.

The A0 sign-off script's own checks started on the finished database before
the build was stopped. The targets script (``scripts/check_targets.tcl``)
found one miss, which neither the flow nor a sign-off run of the repaired RTL
has judged yet::

    PASS slvt_share: 9.89% (limit <= 35%), 6165 SLVT, 32621 RVT, 23547 LVT of 62333 standard cells
    PASS hold_buffer_area: 6.75% (limit < 10%), 7815 hold buffers (0 delay cells), 569.7 of 8435.7 um2 of cells
    PASS clk_port_skew: 27.5 ps (limit <= 30 ps at SS and FF), 955 port registers
    PASS clk_insertion_delay: 409.9 ps (limit <= 500 ps at SS), mean of 6216 register clock pins
    FAIL clock_net_slew: 104.8 ps (limit <= 100 ps at SS and FF), 14929 pins on 4256 clock nets, worst at clkbuf_leaf_47_clk/A (SS)
    check_targets: 1 of 7 targets missed on /work/r19/build/flow/final.odb

Scan shift through all 8 chains of the final netlist passed (``SCAN TRACE
PASS: 6390 scan flops on 8 chains``). The clock-net transition of 104.8 ps at
the input of a leaf buffer is over the specification's 100 ps, and the ECO
stage does not repair clock nets, so A0 of the repaired RTL misses that limit
as built.

A0's hand-off views were written. Not done in this run: the B0 ECO, the
committed views and runs/signoff.csv rows, and the sign-off of both revisions.
The build was stopped when the B0 stage had just started. Neither revision of
the repaired RTL is signed off.

Clock net repair
----------------

The net over the limit is ``clknet_3_3_0_clk``, from the tree buffer
``clkbuf_3_3_0_clk`` (``BUFx12``) at (78.9, 127.0) um to four leaf buffers and
a delay buffer. Its output transition is 44.2 ps at SS; its loads 50 to 90 um
to the east and south see 102.2 to 104.8 ps, so the wire's resistance makes
most of the transition. On the same extracted wires a ``BUFx16f`` gave 99.2 ps
and a ``BUFx24`` 96.6 ps. The next worst clock net was ``delaynet_33_clk`` at
88.7 ps, and no other was over 80 ps. The constraints' ``-clock_path`` limit of
100 ps did not report the net, so the ECO stage had no miss for it.

Commit f3ca337 gave the ECO stage a clock net repair: every pin of every clock
net measured at SS and FF, and the driver of a net over 80 ps moved to the
centre of the box around its loads and its own input's driver (a one-load net
from ``delaybuf_117_clk``), or resized when already there. On this database
the placement estimate of the net fell from 187 to 102 ps, and that of the
input net rose from 10 to 45 ps. Run again from the routed database with the
repair in round 1, the ECO moved both drivers (51.1 and 41.0 um), and after
routing no clock net was over 80 ps. Setup at SS then ended the rounds at
-19.2, -12.7 and -11.5 ps, and hold at FF at -11.5 ps after round 1 and +9.4
and +10.1 ps after rounds 2 and 3. The build was stopped in round 4. A
separate extraction of the database that round 4 had written gave -11.4 ps.
Each round's setup repair ended at +20.3 to +20.6 ps by its own estimate.

Every worst path ended at the enable of ``u_line_state.g_set[248]``'s split set
gate, from the live bit of a miss entry or the refill's entry register. The
gate's clock arrives at 318.4 ps at SS, and the live bits' at 411 to 460 ps,
behind their entry's own gate. The move of ``clkbuf_3_3_0_clk`` left the launch
arrival of that path at 459.7 ps, as before. It changed the whole route of
round 1, though, and the rounds that followed took another course than the
rounds without it, which had ended at +14.9 ps after round 4. Commit e87f728
therefore runs the clock net repair only in a round that follows one with no
other miss, so that it changes only the clock nets, their input nets and the
nets of cells that legalization moves, routed incrementally.
