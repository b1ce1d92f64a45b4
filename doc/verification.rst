Kielce-IC verification
======================

The top-level testbench (``kielce_ic_tb``) is self-checking and is written from
the Kielce-IC specification and interface specification, not from the RTL. It
drives every port of ``kielce_ic`` and judges only what is seen at the pins. The
reference model is transaction level: every accepted fetch must come back in
request order, as one bank-hit transfer or two half transfers with the requested
half first, carrying the memory image of its line and the right
``fq_sector_valid``, ``fq_last`` and ``fq_corrupt``. It does not predict hit or
miss in general. Directed tests that know the cache state say where a hit or a
miss is expected, and the L2 agent then checks that no request, or exactly one,
appears.

Bench structure
---------------

One process per clock does the work. At each falling edge of ``clk`` the bench
samples the outputs, calls the components in a fixed order (port checker, fetch
queue, L2 agent, predictor, prefetcher, reference model) and drives the inputs
for the next rising edge. The ring master does the same on ``ring_clk``.

================  ==============================================================
Component         Job
================  ==============================================================
L2 agent          Random latency, interleaved beats, critical half first, single
                  and double ECC errors, corrupt flags, held grants, stray
                  beats. Checks channel A: address format, source range and
                  reuse, demand before prefetch, prefetch arrival order.
Predictor         ``bp_`` requests, redirects, flushes, invalidates.
Prefetcher        ``pf_`` requests.
Fetch queue       Returns credits after 1 to 6 cycles or holds them, drops the
                  transfers that the redirect and invalidate rules allow.
Ring master       Ring packets, and a byte-exact reference of the node.
Port checker      Reset values, readies, ``bp_inval_busy``, no transfer accepted
                  in reset.
Reference model   Scoreboard of transfers, latency bounds, credit limit.
================  ==============================================================

The memory image is a hash of the line address and a version. The version
changes only when ``bp_inval_busy`` falls after an invalidate, when the cache
holds nothing. A poisoned line carries one of seven faults on every grant and
must always end with ``fq_corrupt``. A grant that is surely discarded may carry
wrong data with good ECC, so a design that writes or forwards it is caught.

Runs
----

============================  ==================================================
Run                           Tests and review items
============================  ==================================================
``+test=workload``            workload_dr14 (DR-12, DR-14): every entry's
                              request outstanding, 1,000 cycles of hits, prints
                              ``FIGURE hit_blocks_per_kcycle``; credit probe.
``+test=misses``              miss_merge_storm, same_line_misses_back_to_back,
                              fill_buffer_refills_dr2,
                              demand_entry_wait_dr7_sr1, promoted_prefetch_dr4,
                              promote_every_entry_dr4, demand_priority,
                              hot_fill_loop_sr3, prefetch_buffer.
``+test=redirect``            redirect_phases_dr3, redirect_storm_dr1,
                              redirect_without_ready_sr4,
                              redirect_during_burst_dr8,
                              refill_under_redirects.
``+test=flush_inval``         flush_storm, flush_held_request_dr6,
                              inval_held_request_dr6, discard_no_merge_sr2,
                              discard_every_entry_sr2, fill_hit_across_release,
                              inval_phases.
``+test=errors``              error_each_beat_dr9, single_errors, error_storm,
                              tag_parity, stray_beats, parity_clear_sets,
                              counter_high_bytes.
``+test=ways``                ring_registers, line_state_sweep,
                              way_disable_dr5, way_mask_zero_sr6,
                              prefetch_settings, way_mask_traffic_dr5,
                              mask_change_during_refill.
``+test=core_reset``          core_reset_traffic_dr10, short_core_reset_sr5,
                              core_reset_ring_held_sr5,
                              core_reset_queued_requests.
``+test=ring_reset``          ring_reset_traffic, short_ring_reset,
                              counter_kept_byte.
``+test=random`` (3 seeds)    50,000 cycles of all traffic, faults and settings
                              writes mixed.
``+test=refill_starvation``   refill_under_redirects_two_cycles (MF-1):
                              redirected hits every second cycle over a refill
                              that has waited ``REFILL_WAIT`` cycles, and the
                              line must be a bank hit 31 cycles after its beats.
                              fill_cost, refill_order, fill_hit_pairs,
                              refill_turn, fill_loop_cost: the refill's cost,
                              order and read port (below).
============================  ==================================================

Every run ends, where it has no reset in the middle, by reading the five status
counters over the ring and comparing them exactly with the L2 agent's counts.
The line-state sweep fills all 1,024 lines, reads them back as hits with no L2
request allowed, steers every way of every set to be the tree-PLRU victim, and
checks what an invalidate and way-mask changes clear.

Checks in every run
-------------------

- Transfers in request order with the right data and flags.
- After a redirect or invalidate in cycle t, older transfers only in t+1.
- At most ``FQ_CREDITS`` transfers unacknowledged.
- A redirected hit on the ``fq_`` pins within 5 cycles when a credit is free,
  and the requested half of a grant within 5 cycles (asserted; the interface
  gives 3, which is also checked).
- Channel A format, ordering and source reuse.
- Reset values and readies, ``bp_inval_busy`` rules, ring bytes against the
  node reference, kept counter bytes.

Reset values are judged from the fourth rising edge of a domain's clock after
its reset pin changes, which is the latest edge at which the change may reach
the logic. No output is judged before the first core reset has acted, because
the flops may start from any value at power-up, as they do in the gate-level
runs from all ones or random values.

Results
-------

All twelve runs pass on the RTL of the refill repair (commit eecc10e) with the
tests of commit 354a50c, in about 18 s of simulation together. The figures
below come from ``signoff run`` with ``--only`` on that RTL (run record r19).

==========  =================================================================
Check       Result
==========  =================================================================
bench       16 of 16 items, ``bench_hit_blocks_per_kcycle`` 1000
mutants     30 of 30 over all modules, 18 of 20 in control logic
coverage    99.74% of lines (767 of 769), 99.26% of branches (268 of 270)
==========  =================================================================

Not reached by coverage: counter saturation at 0xFFFF (it takes 65,535 events
of one kind), and the core-side clamp of a prefetch limit above
``MISS_ENTRIES`` - 4, which the ring registers already clamp, so no sequence at
the pins reaches it.

Two mutants survive in control logic, and we believe neither changes an output.
Both rest on the arguments below and on the bench runs, not on a proof.

- ``remove_second`` of the prefetch order queue stuck at 0 (mutant 93). A
  promoted entry also sits in the demand queue, which issues first, and issuing
  an entry removes it from both queues. The arbiter reads the prefetch queue
  only when the demand queue holds nothing but the entry it has just issued,
  which it skips in the prefetch queue too, and a flush clears the prefetch
  queue anyway.
- The compare ``==`` inverted in ``first_hit`` of the demand order queue, on
  slot 23 only (mutant 101). The compare matters only when slot 23 is valid
  and no earlier slot holds the entry being removed. That entry is the one
  issued in the cycle before. When the demand queue holds more than one
  entry, the arbiter took it from slot 0 or 1 of that queue, so the removal
  hits there first.

Both arguments assume an environment that the miss unit itself does not
check, and a formal run showed this for mutant 93 (``formal/mutants``, ``bash
formal/mutants/run.sh``). Each mutant is rebuilt from the frozen RTL as one
edit and compared with the original unit in a miter, with every output
equal in every cycle:

- With the miss unit's inputs free, mutant 93 differs at the outputs at step
  9: ``refill_written`` releases a prefetch entry that has not issued, the
  entry is allocated and promoted again, and the mutant's prefetch queue
  keeps the stale copy and issues it twice. The refill never does this. The
  miss unit joined to the real refill, with the way-enable register built
  as the line state builds it and ``scan_en`` low, proves that
  ``refill_written`` names only a live, complete and undiscarded entry
  (``abc pdr``, 13 s on the refill of the refill repair, whose entry order it
  covers), and the same check fails on a refill whose abort loses its entry
  check (bmc, step 10). The proof leaves the refill's read and write grants
  free, so the schedule in ``ic_fetch`` is not part of it.
- Mutant 101 also needs an L2 that sends no beat for the request still held
  on the A pins. An L2 that broke this rule could complete and release that
  entry early, and 24 entries could then wait unissued. This is a rule of the
  L2 protocol, not of the design, and it is assumed, not proved.

Under both rules the miters also assert invariants of the order queues, the
entry flags and the issue record, and the equality of every other register of
the two copies, so that an induction step can rely on them (the note beside
the scripts lists them). By our reading the set is inductive, but no solver
decided it. k-induction of depth 1 (z3) and ``abc pdr`` each ran out of
500 s and then of 2,700 s on both mutants (run r18), and ``abc pdr`` proved only the entry-level
rules, one entry per line, the closure of the queues and the issue record on
the port. The check therefore still fails (``MUTANT CHECKS FAIL``) and stays
in as a listed miss. Its runs and times are in that note. It is not in CI.

The design review listed slot 23 of the demand queue as unused (LF-5), on
the argument that at most 23 entries wait unissued because the A register
holds a live entry. That argument fails while a flush is held, because the
arbiter then issues nothing. The request on the A port can be accepted with
nothing loaded behind it, its entry is granted, written and allocated again,
and all 24 entries wait. ``make check-last-slot`` (in CI) runs this on the
miss unit alone with both rules above kept, and slot 23 is valid at cycle 59
of the run. The same run without the flush leaves the slot empty, and one
with a beat for the source on the A port is stopped by the bench, as
``make check-last-slot-fault`` shows. The slot is therefore needed, and the
queue is sized right. The top-level testbench never fills it. The mutant
does not depend on the slot staying empty, as the second item above says.

The mutant that drops the core reset from the clock-gate enable of the demand
order queue survived until ``core_reset_queued_requests`` was added to the
core-reset run. Without the gated clock the queue keeps its slots through a
core reset, and the arbiter then issues the requests that were queued before
it. The test holds ``l2_a_ready`` low while four demand misses and two
prefetches wait, so one demand is on the A pins and the rest are queued, and
then applies a core reset. A core reset empties every entry and order queue, so
the A pins must stay idle until a new request is accepted, and each line asked
for again must be requested exactly once. With the mutant the three queued
demands appear on the A pins three cycles after ``rst_n`` rises.

The held refill half is checked by the data of later hits. A design that writes
from the read port when the write is delayed passes
``+test=refill_starvation`` but fails eight of the other runs with wrong data.

Each counterexample of the protocol models has a test. Four were added for the
cases no earlier test targeted: two misses of one line in consecutive cycles, a
way-mask change among refills, a fill-buffer hit whose second half waits across
the release of its entry (design review LF-1), and a refill under redirects.

The refill under redirects two cycles apart (design review MF-1) has its own
run, ``+test=refill_starvation +seed=12``. With a refill that dropped a read
whose write lost the banks, the line was still served from the fill buffer 31
cycles after its beats and the run failed. The refill now keeps the half it read
until the banks are free, and the run passes with the others.

The same run then checks the refill's cost, order and read port, with three
tests that fail on the RTL of commit abe3845 and pass on the current RTL
(run record r19):

==============  ==============================================  ==========  ===========
Test            What must hold                                  abe3845     Current RTL
==============  ==============================================  ==========  ===========
fill_cost       A fill, then one per prefetch entry (20),       3 and 60    2 and 40
                completing during bank hits at one fetch a
                cycle, costs exactly two cycles without a
                transfer each
refill_order    Every prefetch line, complete while demand      1 of 20     20 of 20
                misses go on (every third redirected), is a
                bank hit once ``MISS_ENTRIES`` x
                (``REFILL_WAIT`` + 4) cycles have passed, plus
                two and one for each redirect or probe
fill_hit_pairs  In a loop over 20 lines still in the fill       4 of 46     0 of 46
                buffer while their refills take priority, each  apart       apart
                second half follows its first in the next
                cycle
==============  ==============================================  ==========  ===========

refill_turn checks the order itself. For entry 22, and for 21, 19 and 7, which
differ from ``MISS_ENTRIES`` - 1 in one bit, it makes that entry, the next one
and entry 4 complete on consecutive cycles with the first one ahead (the L2
agent's per-source beat limit holds their second beats), and probes the three
lines in rotation. The next entry must reach the banks before entry 4. It fails
on abe3845 in every round and on sign-off's mutant 4 (the wrap of ``start``
taken after entry 22) in round 22, where entry 4 is written 9 cycles before
entry 23.

fill_loop_cost runs six loops of 48 fetches a cycle over one line still in the
fill buffer with random sectors, alternately a line that has just missed and a
prefetched line whose second beat has just arrived. Counted from the first
transfer of the loop's second fetch to its last, the line's write may leave at
most two cycles without a transfer, the loop must have read the fill buffer at
least once and must end in at least eight bank hits. At seed 12 the RTL of
eecc10e leaves three cycles in each round, and the current RTL 1, 0, 0, 0, 0
and 0. Over seeds 1 to 21 the current RTL leaves at most one. Its two premise
checks each fired once in a scratch copy of the bench: a round that waited 40
cycles before its loop (no fill-buffer hit) and a round that asked for 48 bank
hits.

Seeds 1 to 21 of the run give the same figures on the current RTL, and each
check fired once on a bad input made in a scratch copy, except refill_turn's
check that no line goes back to the fill buffer after a bank hit. The deadline of
refill_order counts every redirect and probe since the first line completed,
about 475 cycles in this run, while every line was in the banks within 190. An
order that is bounded but up to about 2.5 times slower would therefore pass.
The bench runs at 24 entries only, because the sign-off bench takes no
parameter, so the order at 12 entries is not simulated. The L2 agent completes
the burst's lines about one every two cycles, not every three.

Own checks
----------

Five scripts of our own judge what ``signoff`` does not measure. Each has a
fault target that builds a bad input at run time from a good one and passes
only when the check fails on it with the expected message. The figures below
come from the RTL of the working tree and the placed database of the current
flow.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Check
     - Judges
     - Bad input (fault target)
     - Printed on the bad input
   * - ``make check-xprop``
     - Four-state Icarus run from reset. No control output may be unknown
       after reset, and readies and valids must be low in reset. Every
       register of the RTL (the target of a nonblocking assignment in an
       ``always_ff`` block, 982 in the dump) must be known at the core
       release unless listed as left without reset on purpose, and every
       core register so checked (776) must hold its release value after a
       core reset of one cycle in mid-traffic.
     - ``make check-xprop-fault``: two copies of the RTL. In the first
       ``l2_a_valid`` takes an unknown value in reset; in the second the
       reset branch of ``l2_a_valid`` is deleted, so that the register only
       loses its reset.
     - First copy: ``l2_a_valid unknown in 8 checks`` and ``REGISTER
       u_miss_unit.l2_a_valid = x at the core release``. Second copy:
       ``RESET l2_a_valid = 1 in reset, expected 0`` and ``REGISTER
       u_miss_unit.l2_a_valid = 1 after the core reset of one cycle, 0 at the
       core release``
   * - ``make check-scan-shift``
     - Traces all 8 chains of a netlist or database, then shifts patterns
       through each chain in Verilator and compares ``scan_out``.
     - ``make check-scan-shift-fault``: placed database with SI of the 100th
       flop of chain 3 tied low, and a second one with SE of the 200th flop of
       chain 5 tied low
     - ``SCAN TRACE FAIL: chain 3 has 0 successors after 99 flops``, and
       ``chain 5: 798 flops, 3990 bits checked, 1978 wrong`` with no wrong bit
       on the other chains
   * - ``make check-floorplan``
     - Utilization, aspect, macro columns, rows and orientations, keep-outs,
       pin edges and order, chains and routing layers of the placed database.
     - ``make check-floorplan-fault``: placed database with
       ``u_tag_way0.u_macro`` mirrored to MX on its own footprint
     - ``FAIL macro_u_tag_way0.u_macro: orientation MX, planned R0`` and no
       other failure
   * - ``make check-targets``
     - SLVT share, hold-buffer area, clock-gated flops, the clock arrival
       at the port registers (within 30 ps of the mean at SS and FF, mean
       insertion delay at most 500 ps at SS) and the transition of every pin
       of every clock net (at most 100 ps at SS and FF) of a database with
       its SPEF.
     - ``make check-targets-fault``: clock-tree database with eight buffers
       in front of the clock pin of the ``fq_valid`` register; and a copy
       without the ``clk`` input buffer
     - ``FAIL clk_port_skew: 183.9 ps (limit <= 30 ps at SS and FF)``, naming
       that register; ``FAIL clock_net_slew`` on the ``clk`` port net
   * - ``make check-last-slot``
     - Directed Icarus run of ``ic_miss_unit`` at 24 entries: slot 23 of the
       demand queue must become valid while the L2 sends no beat for the
       source on the A port and ``refill_written`` names only a complete,
       live and undiscarded entry.
     - ``make check-last-slot-fault``: the same run without the flush, and
       one with a beat for entry 0 while it waits on the A port
     - ``LAST SLOT FAIL: slot 23 of the demand queue never valid``, and
       ``LAST SLOT FAIL: beat for source 0 while it waits on the A port``

On the good inputs the first four pass: the four-state run sees no unknown output
in 312 core cycles after release and no checked register off its reset value, the shift checks 31,920 bits through chains
of 798 flops (797 on chain 7), the floorplan check passes all its items, and
the targets check passes its six targets on the clock-tree database of run c1.
The seventh target, the clock-net transition, fails on the final databases of
runs r7 and r8 (125.3 and 126.2 ps at ``clkbuf_0_clk/A``), which have no clock
input buffer, and that is the failure that it was written for. On run r9's
final database, which has the input buffers, it passes at 84.3 ps, and on its
bad input, run r9's clock-tree database without the ``clk`` input buffer, it
fails at 153.3 ps on ``clkbuf_0_clk/A``. The last-slot run fills slot 23
at cycle 59 (run r18).
Each check also fails when its input or a tool is missing, with a message
that names the missing file or tool and a nonzero exit.

A register that only loses its reset is not seen at the core release when
its functional input is known in reset: while the synchronized reset is still
unknown, Icarus takes the else branch of ``if (!rst_n)`` and loads a known
value. The bench therefore pulses the core reset for one rising edge in
mid-traffic (hits streaming to the fetch queue, a refill waiting for bank
cycles, beats of a second refill just arrived, two prefetches behind a held A
request, core inputs unknown at the next edge). A register with a reset takes
its reset value at that edge; one without loads its next state, and the
script compares each register's value after that edge with its value at the
release. The lists of registers left without reset (194 in the dump, data,
indices and flags read only under a reset valid bit, and synchronizer stages)
and of registers in the ring reset domain are in ``tests/cases/xprop``; an
entry that matches no register fails the check.

Weakness: a register whose next state at that one edge happens to equal its
reset value is still not seen, and a register wrongly put on the list of
registers without reset is not checked for its reset at all. The lists were
compared with the RTL's reset branches by name only.

B0 against A0
-------------

``make check-b0`` compares B0's final database with A0's and judges the B0
conditions that ``signoff`` does not measure. It counts the instances that B0
adds, resizes, moves or removes against A0's standard cells and macros, and
fails above 4%. Taps, decaps and fill are left out by their LEF class
(``CORE WELLTAP``, ``CORE SPACER``, ``ENDCAP``). Every macro, flop and latch of
A0 must keep its master, place and orientation. The clock tree of ``clk`` and
``ring_clk`` is traced from the clock ports through buffers, inverters and the
clock input of each clock gate to the register and macro pins. No tree cell
may be added, removed, resized or moved, and no tree cell or sink may change
its driver.

``check_targets.tcl`` then runs on each revision with its own extracted
parasitics (``eco.spef`` for A0, B0's ``final.spef``). B0 must meet all of its
targets, among them the SLVT share of at most 35% and hold buffers under 10% of
the cell area. The worst port-register offset from the mean arrival and the
mean insertion delay of each clock, at SS and FF, may differ from A0's by 2 ps
at most. The tree keeps its cells and sinks, so only rerouted or newly coupled
neighbours of its wires can move an arrival.

``make check-b0-fault`` makes seven copies of A0's final database with one
fault each and judges them against A0 with A0's parasitics, whose net names
the copies keep. It passes only when ``check_b0`` fails on every copy, on the
expected check, and names the instance that was changed. With ``make -j2 -O``
it takes about 15 minutes. The lines below come from the routed database of
the current flow and its extraction, standing in for A0's final database.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad input
     - Printed on the bad input
   * - The ``fq_valid`` output register moved three sites east
     - ``FAIL fixed_registers: 1 (limit 0 changes), 1 changes:
       u_output.fq_valid$_SDFF_PN0_ moved by (0.162, 0.000) um``
   * - ``u_tag_way0.u_macro`` moved four sites east
     - ``FAIL fixed_macros: 1 (limit 0 changes), 1 changes:
       u_tag_way0.u_macro moved by (0.216, 0.000) um``
   * - 5% of the base, logic gates only, resized to twice their drive
     - ``FAIL changed_instances: 5.00% (limit <= 4%), 3011 of 60206 A0
       standard cells and macros``
   * - The clock buffer nearest to the ``fq_valid`` register, a
       ``BUFx16f``, swapped for the delay cell ``HB4xp67``
     - ``FAIL clock_tree`` naming that buffer as resized, and ``FAIL
       clk_port_skew_change: 11.5 ps (limit <= 2 ps)``
   * - The root buffer of ``clk`` resized from ``BUFx16f`` to ``BUFx2``
     - ``FAIL clock_tree`` naming ``clkbuf_0_clk``, and ``FAIL
       clk_insertion_change: 44.0 ps (limit <= 2 ps)``
   * - Logic gates swapped to SLVT until SLVT is 40% of the cells
     - ``FAIL slvt_share: 40.00% (limit <= 35%)``
   * - Hold buffers resized to ``BUFx12f`` until they take 11% of the cell
       area (1,996 of them, under the 4% of changes)
     - ``FAIL hold_buffer_area: 11.00% (limit < 10%)``

A missing database, SPEF or log, a run of ``check_targets.tcl`` that stops, or
a figure that its log does not give makes ``check_b0`` print ``check_b0:
cannot run`` and fail.

Weakness: the clock comparison reads only the figures that
``check_targets.tcl`` prints, the worst port register and the mean of each
clock. A register whose arrival moves but stays inside the spread of the
others is not seen there. A changed tree cell or sink is still seen by the tree
comparison, but a rerouted clock wire is seen only through those figures.

Not covered
-----------

- ``FQ_CREDITS`` other than 8, and a ring of more than one node.
- A ring byte at the first ring cycle after reset release (n+1), which should be
  dropped, and late synchronizer resolution.
- The ``fq_corrupt`` flag on a first half, the exact cycles of second halves and
  of the A arbiter, and the 8-ring-cycle settings latency.
- Scan shift and gate-level runs (the latter are run by ``signoff`` on the
  netlists).
