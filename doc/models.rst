Kielce-IC protocol models
=========================

The miss unit's rules are checked by two Murphi models in ``model/``, written
before the miss unit's RTL was trusted. ``ic_miss_messages.m`` has the miss
entries talk to the L2 over the A and D channels, one message at a time, in
every order. ``ic_miss_pipeline.m`` runs the fetch pipeline, the miss unit and
the refill cycle by cycle, with the bank and read-port schedules of the Kielce-IC
specification. ``make model`` builds both with rumur (Debian package
``rumur``), compiles the verifiers with ``-O2 -mcx16`` and two threads, and
fails if a verifier finds an error, stops without its verdict or runs past 600
seconds. CI does not run it.

Both models keep idle fields undefined (a free entry, an empty register, an
invalid way), so that two states differ only in what the hardware could tell
apart. Each model has cover statements for the collisions it is meant to
reach, and a cover that is never hit fails the run, so a model cannot pass by
never getting there.

Message model
-------------

The message model holds 2 demand and 2 prefetch entries, 3 lines, the A output
register, the L2 as one record per source, and one waiting fetch. Three lines
are the smallest number at which a demand finds both demand entries busy with
other lines and has to wait in M. Every action is one rule, so the checker
tries every interleaving of them:

- demand and prefetch misses, merge, promotion and allocation, a waiting demand
  comparing again, a redirect that drops the waiting fetch,
- issue into the A register, the L2 taking it when it likes, two beats per
  source with beats of different sources interleaved, a corrupt flag,
- stray beats on any live source whose L2 has nothing outstanding,
- flush, invalidate and the end of ``bp_inval_busy``,
- the two refill writes, release, and a point after which the requests stop
  for good while the L2 still answers.

A message that the state of its entry does not expect is an error: a beat for
a source that is not waiting for one, a stray beat that an entry takes, an A
handshake for an entry that is not on the port, or a request on a source the L2
still owns.

Pipeline model
--------------

The pipeline model has 1 demand and 1 prefetch entry, 2 lines in one set, 2
ways, 2 credits and ``REFILL_WAIT`` of 2. A fetch of line 0 wants half 0 and a
fetch of line 1 wants half 1, so a demand that merges into a prefetch of line 1
gets its halves in the other order. One rule is one clock cycle. It reads every
register as it stood at the edge and writes the next values, with these tables:

- request register, one replay slot, F2, M, the second half of a fill-buffer
  hit, the waiting fetch, the read-port output, the fill data register, the
  grant bypass register and the output register,
- the entries, both order queues, the A register and the L2 sources,
- fill-buffer rows, the bank ways (valid, tag, both halves), the way enables,
- credits, the refill and its wait counter,
- the bank schedule and the read-port schedule of the specification, computed
  at the end of each cycle from the registers alone.

Its only stalls and bypasses are the specification's: the replay behind a miss,
the demand waiting in M, the fill-buffer hit holding fetch lookups until its
second half is read, the waiting fetch holding every fetch lookup, the grant
bypass, the refill split around lookups and its priority after
``REFILL_WAIT``. The model runs twice, once with its one way enable change
going from 1111 to 0000 and once to a single way, where a refill evicts the
other line.

Properties
----------

====================  ==========================================================
Property              How it is checked
====================  ==========================================================
Ownership             At most one live entry per line that is not discard. A
                      source is never requested again, freed or reused while
                      its A request is on the port or a beat can still arrive.
                      A line is never valid in two ways, and no live entry
                      still has to write a line that is valid.
Data                  Every bank write has its own entry's half, never a
                      discard or corrupt line's, and never during an
                      invalidate. Every transfer has the requested line and
                      half, a valid way has its own line in both halves, and
                      the verdict on the last transfer matches the L2's corrupt
                      flags.
Order                 Prefetches issue in arrival order, no prefetch ahead of
                      an unissued demand, the oldest demand first. Transfers
                      reach the fetch queue in request order, and none of a
                      squashed fetch is kept.
Credits               Credits held, in flight and free always add up.
Deadlock              Once the west side stops and the L2 keeps answering,
                      every entry and every fetch drains (a liveness property,
                      so no redirect or invalidate can get out of a deadlock).
Refill wait           A refill that has waited ``REFILL_WAIT`` cycles writes
                      its line within seven more cycles, with redirects at
                      least two cycles apart.
5-cycle bound         The first lookup after a redirect gets the banks in the
                      cycle after, whenever a credit is free.
====================  ==========================================================

Results
-------

The runs below used two threads on the shared 15-core machine, beside a
layout build (load average 4 to 7), with the read-port rule of the RTL of
commit efa398e.

==========================  =========  ===========  ========
Run                         States     Rules fired  Time (s)
==========================  =========  ===========  ========
Message model               3,191,034  25,712,612   150
Pipeline, change to 0000    2,474,060  14,023,250   216
Pipeline, change to 01      3,647,396  19,329,073   281
==========================  =========  ===========  ========

All three runs find no error with the rules listed below, and every cover is
hit. The times move with the load on the machine. The run with the change to
01 took over five minutes here, about half of it in the liveness check, and
stays inside the 600 s limit of ``make model``, which took 15 minutes with the
three compiles.

The pipeline model also fails, as it should, on two copies made for the
refill's read-port rule: with every second half of a fill-buffer hit going
ahead of a refill with priority ("refill starved" after 17 cycles), and with
the refill wait cut from seven cycles to six ("refill starved" after 29 cycles,
the worst case of one early second half and a first lookup after a redirect
ahead of each of the refill's three steps). A third copy, in which a fetch's
read of the other half of the refill's entry counts as the refill's read,
fails "refill wrote wrong data" (47,153 states).

What the models leave out
-------------------------

The message model has no timing. A miss may arrive for any line at any time,
whatever the banks hold, and the corrupt flag comes on the second beat only,
because nothing reads it before both beats are in. Error words, tag parity,
the prefetch limit and the settings are not modelled.

The pipeline model was cut down to run inside five minutes:

- One west or south input is active in a cycle. Inputs at the same edge meet
  only through the pipeline's own delays.
- The D capture register is folded into decode, the replay buffer has one slot
  and prefetches have no buffer. A prefetch is offered only in a cycle whose
  banks are free.
- The fetch queue returns each credit in the cycle it sees the transfer, so the
  length of the credit loop is not checked here.
- A refill takes its entry in one cycle instead of three, and its victim is the
  lowest invalid enabled way, else the lowest enabled way. PLRU codes, tag
  parity and prefetch settings are left out.
- The A arbiter removes an entry from its queue at the edge that issues it, so
  the skip of the entry loaded at the previous edge is not modelled.
- The way enables change once per run. Redirects come at least two cycles
  apart, because a redirect in every cycle would take every bank cycle.
- Resets are left out.

Rules the models had to settle
------------------------------

Each of these is a rule of the specification. The RTL does not follow the
first yet, as the Kielce-IC specification records in its section Protocol
models. It follows the second since the refill keeps the half it read in a
256-bit register of its own and writes it from there at the next edge where the
banks are free.

- A beat belongs to an entry only after the L2 has taken the entry's A request
  (``l2_a_ready`` high with the request on the port) and until its second
  beat. A beat on the source of an entry whose request still waits on the port
  is stray.
- A refill keeps the half it read from the fill buffer in its own register
  until the banks are free for the write. A read whose write loses the banks is
  not dropped.
- A fetch's read of the row that the refill needs next (a fill-buffer hit's
  first half, a second half or the waiting fetch's half) is the refill's read
  as well. The model then gives the refill the row that the fetch read, and
  Write 0 and Write 1 check that it is the entry's half they write. Both covers
  of this (at a plain read and beside Write 0) are hit in both pipeline runs.
- The bound on the refill wait holds for redirects at least two cycles apart.
  A redirect in every cycle takes every bank cycle and fetches nothing.
- An entry's A address, and so the order of its beats, is fixed at allocation.
  A demand that merges into a prefetch entry takes the prefetch's beat order and
  sends its own half first.
- A demand's age in the demand queue counts from the cycle it became demand, so
  a promoted prefetch is younger than a demand entry allocated before the
  promotion.
- A written entry needs no record of the lookups that read the banks before its
  Write 1. A fetch lookup that read them then was a fill-buffer hit, which holds
  the entry, or waits on an entry that was not yet complete. A prefetch lookup
  compares in M before the entry can go, and a flush drops it first.
- The waiting fetch takes a beat through the bypass only if it issued no
  fill-buffer read in the cycle before, so that two transfers never meet at the
  output register.
- A refill whose entry becomes discard stops, and the way it cleared stays
  invalid.

Counterexamples
---------------

Each model was run with one rule broken or left out at a time, from copies
kept out of the repository. Every broken rule was found, and each becomes a
bench test. The first row is the rule where the RTL still differs from the
models. The second was a difference until the refill kept the half it read, and
its bench test now passes. The others show that a rule already in the plan is
needed. Steps count checker rules, which are clock cycles in the pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Rule broken
     - Counterexample
     - Bench test
   * - A beat belongs to any issued entry (message model)
     - A demand misses and issues, and a stray beat on its source arrives while
       the request waits on the port. The entry takes it as its first beat (3
       steps).
     - ``stray_beat_while_request_held``: a beat on the source of an entry held
       by ``l2_a_ready`` low is counted stray, and the entry's own two beats
       are still taken.
   * - A refill read whose write loses the banks is dropped (pipeline)
     - A refill waits past ``REFILL_WAIT``, and redirects every two cycles put
       their first lookups on each of its write cycles, so it reads again and
       again and never writes (22 cycles to the bound).
     - ``refill_under_redirects_two_cycles``: redirects every two cycles over
       a waited refill, line written within ``REFILL_WAIT`` + 7 cycles.
   * - A promoted prefetch stays in the prefetch queue (DR-4, message model)
     - A prefetch allocates, a demand of its line promotes it, it issues from
       the demand queue and then again from the prefetch queue (5 steps).
     - ``promoted_prefetch_issued_once``: one A request per allocation under A
       backpressure.
   * - Issued means taken by the L2 (DR-6, message model)
     - A prefetch is loaded into the A register, a flush frees it, and the L2
       then takes a request for an entry that no longer exists (5 steps).
     - ``flush_with_request_held``: flush and invalidate with ``l2_a_ready``
       low, then reuse of the index.
   * - Discard entries take part in merges (SR-2, both models)
     - A flush makes an issued prefetch discard, and a fetch of its line merges
       into it. The message model serves the fetch from the discarded line (8
       steps). In the pipeline the discard beat is not written, and the waiting
       fetch reads a row that was never written (8 cycles).
     - ``demand_for_discarded_line``: demands for lines of flushed and
       invalidated entries get their own requests.
   * - A demand waiting in M has not passed (DR-7, pipeline)
     - The demand entry holds a wrong-path line and a demand for the other line
       waits in M. The entry's Write 1 comes while it waits, the entry waits for
       the demand to pass M, and the demand waits for the entry. Nothing drains
       once the west side stops (15 cycles to the deadlock).
     - ``wrong_path_demand_entries``: all demand entries held by redirected
       misses, a demand waiting, every entry released.
   * - A prefetch stalls in F2 behind a waiting demand (SR-1, pipeline)
     - A prefetch that missed before Write 1 waits in F2 behind the demand. The
       written entry goes, and when a redirect clears M the prefetch allocates
       an entry for a line that is already cached (14 cycles).
     - ``prefetch_behind_waiting_demand``: prefetches of a line being written
       while a demand waits in M, no second request for it.
   * - No refill priority (SR-3, pipeline)
     - Fetches of a line in the fill buffer and redirects take every bank
       cycle, and the complete line is never written (20 cycles to the bound).
     - ``hot_loop_filling_lines``: a loop over two filling lines returns to one
       block a cycle.
   * - A line with no enabled way waits for one (SR-6, pipeline)
     - The way mask goes to 0000, and complete lines wait for a victim that
       never comes. Their entries are never released, and nothing drains once
       the west side stops (21 cycles to the deadlock).
     - ``ways_0000_complete_lines``: misses with the way mask at 0000 are served
       and every entry is released.
   * - M misses the allocation of the cycle before (pipeline)
     - With the way mask at 0000 a redirected fetch of a line allocates the
       demand entry, and a prefetch of the same line reaches M in the next
       cycle and allocates a second entry (5 cycles).
     - ``same_line_misses_back_to_back``: a demand and a prefetch of one line
       in consecutive M cycles, both orders.
   * - A mask change leaves the refill running (pipeline)
     - The way mask goes to 0000 after the refill took its entry, and its Write
       0 has no way to write (11 cycles).
     - ``mask_change_during_refill``: way mask changes between Take and Write
       1, to 0000 and to one way.
   * - A fill-buffer hit does not hold its entry (pipeline)
     - With the mask at 0000 a complete line has no victim. A fetch hits it in
       the fill buffer, the entry is released, and the second half is read
       from a row that belongs to no line (11 cycles).
     - ``fill_hit_across_release``: fill-buffer hits on lines being dropped or
       written, both halves checked.
