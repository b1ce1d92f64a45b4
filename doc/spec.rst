Kielce-IC specification
=======================

Kielce-IC (``kielce_ic``) is the level-one instruction cache of one core of a
96-core server processor. It holds 64 KB in four ways of 256 sets with 64-byte
lines, takes one fetch per cycle from the branch predictor and sends 64-byte
blocks to the fetch queue. Misses are held in miss entries, merged, sent to the
L2 and written back from a fill buffer, and the requested sector of a returning
line goes straight to the fetch queue. The block is built in ASAP7 at 850 MHz as
one flat level with 24 SRAM macros and about 42,600 cells at synthesis.

We keep the block flat because the macros take half the core and the 512-bit
buses cross the whole die, so a partition boundary would only cut them. The RTL
is SystemVerilog. Synthesis runs in OpenROAD-flow-scripts, and every later stage
is our own OpenROAD Tcl.

This document is the plan of the block. The ports, codes and registers, and the
rules seen at the pins, are in the Kielce-IC interface specification, which the
testbench is written from.

================  =====  =======================================================
Name              Value  Meaning
================  =====  =======================================================
``MISS_ENTRIES``  24     Miss entries, 4 demand and 20 prefetch. 12 to 24 are
                         accepted, and the first synthesis set it (see
                         Outline).
``PF_LIMIT``      20     Reset value of the prefetch entry limit,
                         ``MISS_ENTRIES`` - 4.
``FQ_CREDITS``    8      Transfers the fetch queue may leave unacknowledged.
``REFILL_WAIT``   8      Cycles a refill waits before it goes ahead of fetch.
Replay buffer     4      Accepted fetch requests held until their lookup is done.
Prefetch buffer   2      Accepted prefetches waiting for a tag lookup.
================  =====  =======================================================

Addresses and lines
-------------------

A request names its line by the virtual set index ``set[7:0]`` (VA[13:6]) and
the physical tag ``tag[32:0]`` (PA[44:12]). A fetch also names the sector it
needs first, ``sector[1:0]``. PA[11:6] equals ``set[5:0]``, so the L2 address
of a line is ``{tag, set[5:0], sector, 4'b0}``, with sector 0 for a prefetch.

Lookups, merges and fill-buffer searches compare the tag and all eight set bits.
A synonym, one physical line under two values of ``set[7:6]``, can therefore be
cached twice. This is harmless for read-only code, and an invalidate clears it.

Sector s of a line is bytes 16s to 16s+15. Half h is sectors 2h and 2h+1, which
is one L2 beat and one fill-buffer row.

Units
-----

===================  ==========================================================
Unit                 Contents
===================  ==========================================================
Request capture      West-edge capture registers, replay buffer, prefetch
                     buffer, ready and busy flops (``ic_request``)
Fetch pipeline       Bank schedule, F2 and F3 registers, waiting fetch, credits
                     (``ic_fetch``)
Lookup               Tag compare with parity, way select, bank data register
                     (``ic_way_select``)
Line state           1,024 valid flops, 256 three-bit tree-PLRU codes, the way
                     enable mask in force, the F1 valid read and the update
                     stage (``ic_line_state``)
Tag array            Four ``fakeram7_256x34``, one per way, word
                     ``{parity, tag}``
Data array           Sixteen ``fakeram_256x128``, way w and sector s in one
                     macro
Miss unit            Entries, merge stage M, order queues, A arbiter and A
                     output register, issue record, beat bookkeeping
                     (``ic_miss_unit``, ``ic_order_queue``)
Grant path           D capture, four (72,64) decoders, fill-buffer write, grant
                     bypass register (``ic_grant``, ``ic_secded_word``)
Fill buffer          Four ``fakeregfile_64x64``. Slice b holds bits 64b+63:64b
                     of a 256-bit row, and entry e owns rows 2e and 2e+1, so
                     24 entries use rows 0 to 47.
Refill               Entry and victim choice, reads and the two bank writes
                     (``ic_refill``)
Output stage         Fill data register, output select, output register,
                     credit capture (``ic_output``)
Settings ring        Node, registers, two crossings, status counters
                     (``ic_ring`` and its parts)
Wrappers             ``ic_sram_data``, ``ic_sram_tag``, ``ic_fill_ram``,
                     ``ic_clock_gate``, ``ic_sync``, ``ic_reset_sync``
===================  ==========================================================

The macro wrappers are instantiated directly in ``kielce_ic``, one by one, as
``u_data_way<w>_sector<s>``, ``u_tag_way<w>`` and ``u_fill_slice<b>``, each
wrapping its macro as ``u_macro``. The physical design finds them by these
names.

Every output comes from a flop placed at its edge and every input goes into a
flop at its edge. Two inputs are exceptions:

- ``l2_a_ready`` only enables the A output register.
- ``ring_in_data`` and ``ring_in_frame`` pass through the node's logic before
  its edge registers. The node changes a byte in flight (hop decrement, done
  bit, read data) and must still forward it one ring cycle later, so the
  decrement and the byte select sit between the pins and the ``ring_out``
  flops, and the frame reaches the register write enables. The 4 ns input
  budget leaves 5,965 ps for this logic, far more than it needs.

The A port flops drive the south pins and no internal logic, apart from
``l2_a_valid`` feeding the load enable of the A register and of its issue
record (see L2 requests).

Fetch pipeline
--------------

A fetch goes through four stages. Cycle 0 is the cycle in which the request is
on the west pins.

=====  =====  ==================================================================
Cycle  Stage  Work
=====  =====  ==================================================================
0      F0     The west pins are sampled into the capture registers, as in every
              cycle.
1      F1     Acceptance is decided from the sampled valid, ready, redirect and
              busy levels. The bank schedule grants the slot from registered
              state. A granted fetch drives the address and enables of the 20
              macros and reserves a credit. It also searches the entries for
              its line complete and not yet written, and on such a fill-buffer
              hit reads its requested half. The valid row of the set and the
              parity of the lookup tag are registered. All macros are read at
              the edge that ends F1.
2      F2     Compare of each enabled, valid way's 34-bit tag word with the
              lookup tag and its parity, way select of 512 bits into the bank
              data register, parity check of each stored word. The outcome
              (set, hit way, parity errors) is registered into the update
              stage. A fill-buffer half read in F1 goes into the fill data
              register. A bank miss that is not a fill-buffer hit is
              registered into M and the fetch becomes the waiting fetch.
3      F3     Output select among the bank data register, the fill data
              register and the grant bypass register, into the output register.
              The update stage writes the valid clears and the PLRU touch of
              the F2 outcome into its set.
4             The transfer is on the north pins.
=====  =====  ==================================================================

A hit and the first half of a fill-buffer hit are on the pins 4 cycles after the
request, one inside the bound of 5. F2 uses the valid bits as they stand after
the edge that ends F1, at which it read the tags, so a valid bit that changes at
that edge is seen together with the tag it belongs to.

The valid row is read in F1 and the F2 outcome is written one cycle late,
because a 256:1 read of the valid bits between the F2 set register and the hit
fan-out did not fit the cycle (the run record p1: valid-bit read in F2). Three
corrections keep the bits that F2 sees as stated above:

- The F1 read applies the parity clears of the lookup two ahead, whose update
  lands at the edge that ends F1, when the sets match.
- The F1 read applies a way-mask change that lands at that edge.
- F2 applies the parity clears of the lookup one ahead, whose update lands only
  at the edge that ends F2, when the sets match.

A refill write and an invalidate never share their cycle with a granted
lookup, so they need no correction. The victim choice of the refill reads the
valid row and PLRU code with the pending update applied. Only the edge at which
a PLRU touch is stored moves one later.

With parity checking on, the hit also compares the stored parity bit with the
parity of the lookup tag, which F1 computes. Where the 33 tag bits are equal
this is the parity check of the stored word, so a hit is exactly "valid,
enabled, tag equal and parity good", and the 34-bit parity tree only feeds the
valid clear and the counter. We did not select on tag and valid alone,
because a stored tag with one bit flipped can equal a line held cleanly in
another way of the set, and the select would then OR two ways.

A bank hit sends the whole block in one transfer. A fetch served from the fill
buffer or the grant bypass sends two transfers of one half each, the half
holding the requested sector first. The fill buffer serves a line only until it
is written to the banks, which then give the whole block at once.

Bank schedule
~~~~~~~~~~~~~

One schedule owns the 20 bank macros and the fill-buffer read port, and decides
from registered state only, because ``fq_credit`` lands late and the enables fan
out to every macro. The banks at the end of each cycle go to the first of:

#. the first fetch lookup after a redirect,
#. a refill that has waited ``REFILL_WAIT`` cycles,
#. a fetch lookup, when a credit is free and no fetch is waiting, replayed,
   held in M or finishing a fill-buffer hit,
#. a refill write whose half has been read,
#. a prefetch lookup, which reads the four tag macros only.

The fill-buffer read port at the end of each cycle goes to the first of:

#. a fetch lookup granted in F1 with a fill-buffer hit,
#. the second half of a fill-buffer hit, unless a refill has priority that it
   already had when the first half was read,
#. the waiting fetch, for the next half it needs, unless a refill has priority,
#. the refill, for its next row.

The refill therefore also reads in a cycle whose banks go to a lookup that is
not a fill-buffer hit. A fetch's read of the row that the refill needs next,
row 2e or row 2e+1, is the refill's read as well: the rows of a complete entry
no longer change, so the refill takes that half from the read port as it takes
a half that it read itself. The refill never reads while it holds a half that
is not yet written, except row 2e+1 at the edge of Write 0. When the banks are
not free in the cycle after a refill read,
the refill keeps the half in its own 256-bit register and writes it from there
at the next edge where the banks are free, without a second read. A refill read
is therefore never lost to a lookup, and redirects two cycles apart cannot hold
off a refill that has waited ``REFILL_WAIT`` cycles. A fetch delivers only rows
that it read itself.

Replay buffer and prefetch buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Accepted fetch requests stay in a replay buffer of four from acceptance until
their lookup leaves F2. A request with nothing older in the buffer goes to F1
straight from the capture register, so a redirected fetch is not delayed. A
replayed lookup is issued again later from the oldest request not yet done.

``bp_req_ready`` is a flop. It is high when no more than two requests will be
held after the current edge, which leaves room for the request sampled in this
cycle and one more accepted while ready is seen. It is low whenever
``bp_inval_busy`` is high.

Accepted prefetches wait in a buffer of two for a prefetch slot.
``pf_req_ready`` is high when the buffer will be empty after the current edge
and busy is low. A prefetch accepted while prefetching is disabled, in the cycle
of a flush or in the two cycles of an invalidate is dropped at once.

Fill-buffer hit
~~~~~~~~~~~~~~~

A fill-buffer hit reads its requested half at the edge that ends F1. In F2 it
blocks fetch lookups and reads the other half as soon as a credit is free. A
refill that gains priority after the first half was read does not hold that
read back, so the two halves follow each other to the pins. A fill-buffer hit
costs one bubble. It does not pass M
and does not wait, and its entry is not released while either half is still to
be read.

Waiting fetch
~~~~~~~~~~~~~

Transfers reach the fetch queue in request order. A fetch that misses in the
banks and in the fill buffer becomes the waiting fetch at the end of F2. The
lookup one cycle behind it is replayed and returns its credit, and no fetch
lookup is granted until the waiting fetch is done. Only one fetch waits at a
time.

In M the waiting fetch merges into the entry of its line or allocates one, and
then waits on that entry. It takes its requested half first and then the other,
each in the first cycle in which it holds a credit and one of these applies:

- the beat of that half is being decoded for its entry (G1), and no fill-buffer
  read was issued for it in the cycle before, then the half goes through the
  grant bypass register,
- the entry shows the half received, then the row is read from the fill buffer.

The choice reads the entry flags, which are set at the edge at which the row is
written. A beat decoded while the wait is being set up is therefore either
taken from the bypass or shown as received, and is never lost. Both halves come
from one entry, so the verdict on the second covers the first. The waiting fetch
is done when its second half is taken, and the replay buffer then issues again.

Credits
~~~~~~~

The credit counter starts at ``FQ_CREDITS``. A credit is reserved when a fetch
lookup is granted in F1, when the second half of a fill-buffer hit is read, and
by the waiting fetch for its second half as soon as one is free after its first.
``fq_credit`` is registered at the north edge, and that register is added to the
count at the next edge, so a credit on the pin in cycle c is free in c+2. A
lookup that is squashed or replayed, a demand squashed in M and a waiting fetch
squashed with a credit in hand return their credits in the cycle of the squash.
Prefetch lookups reserve none.

The loop from a grant in F1 to the reuse of that credit is 6 cycles when the
fetch queue returns the credit in the cycle after the transfer (grant in cycle
1, transfer on the pins in 4, ``fq_credit`` in 5, free in 7). One block a cycle
needs 6 credits, so 8 credits leave two spare for a transport stage or a slower
return.

Grant path
----------

Cycle 0 is the cycle in which a beat is on the south pins.

=====  =====  ==================================================================
Cycle  Stage  Work
=====  =====  ==================================================================
0      G0     The D pins are sampled into the capture register, as in every
              cycle.
1      G1     Four (72,64) decoders correct the beat. The source names the
              entry and the entry's beat count gives the half. The corrected
              half is written to the entry's row and into the grant bypass
              register, and the entry flags (first, complete, corrupt) change
              at the end of the cycle. If the waiting fetch needs this half
              next, the half is taken for F3.
2      G2     Output select from the bypass register into the output register.
3             The half is on the north pins.
=====  =====  ==================================================================

The requested half of a grant is on the pins 3 cycles after its beat, two inside
the bound of 5. ``l2_d_ready`` is high whenever the core is out of reset,
because every entry owns its rows, so beats are never held back.

A beat belongs to its entry when the entry is live, issued and not complete. It
is written to the fill buffer and the bypass register unless the entry is
discard. Any other beat is stray. It is accepted, discarded and counted, and its
words are not counted as corrected or uncorrectable.

Miss entries and the merge stage
--------------------------------

The miss rules follow the XiangShan ICache MissUnit verification report,
sections 2 and 3.3: separate fetch and prefetch entries, a check of every new
miss against every entry, allocation of the lowest free entry, fetch ahead of
prefetch on the acquire port, prefetches in arrival order, a flush that acts on
prefetches only, and grants that are accepted but not written after a flush or
invalidate. We add demand promotion, the discard mark, the single merge stage
and the release rule below.

Entries 0 to 3 are demand entries and the rest prefetch entries. The entry
index is the L2 source.

================  ==============================================================
Field             Meaning
================  ==============================================================
live              Allocated and not yet released.
demand            Always set on entries 0 to 3. Set on a prefetch entry when a
                  demand merges into it, which gives it demand priority and
                  shields it from a flush.
issued            Loaded into the A output register, from the cycle after.
discard           Issued, then flushed or invalidated. Its beats are accepted
                  and never written, and it takes part in no merge and no
                  fill-buffer search.
tag, set          The line.
sector            Sector of the allocating demand, 0 for a prefetch. It names
                  the first beat.
first, complete   One or both beats received.
corrupt           A beat carried ``l2_d_corrupt`` or an uncorrectable word.
written           The second refill write is done.
================  ==============================================================

Merge stage M
~~~~~~~~~~~~~

A miss leaves F2 into M, which compares it with every live entry that is not
discard and acts in that one cycle. Entry registers are written at the end of M,
so the next request sees an allocation of the cycle before.

- A demand that matches merges and becomes the waiting fetch on that entry. A
  prefetch entry not yet marked demand is marked, leaves the prefetch order
  queue if unissued and joins the demand order queue.
- A demand that matches nothing takes the lowest free demand entry. With none
  free it stays in M, blocks fetch lookups and compares again every cycle.
- A prefetch that matches is dropped.
- A prefetch that matches nothing takes the lowest free entry among 4 to
  3 + limit, where limit is ``PF_LIMIT`` capped at ``MISS_ENTRIES`` - 4. It is
  dropped when prefetching is disabled or no such entry is free.
- A prefetch that reaches the end of F2 while M holds a waiting demand is
  dropped, and counts as passed for the release rule. A prefetch lookup never
  stalls.

L2 requests
~~~~~~~~~~~

Two order queues feed the A arbiter. The demand queue holds unissued entries
marked demand, in the order in which they became demand. The prefetch queue
holds unissued prefetch entries not marked demand, in arrival order. Issue,
promotion and flush remove a slot, and the slots behind it close up, so the
order is kept and neither queue needs more slots than its entries.

The A output register loads when it is empty or ``l2_a_ready`` is high. It takes
the head of the demand queue, else the head of the prefetch queue, skipping the
entry loaded at the previous edge, which stays in its queue for one more cycle.
It loads nothing in a cycle in which a flush or invalidate acts. An entry counts
as issued once loaded, and its request holds on the port until ``l2_a_ready``,
whatever happens meanwhile. An entry is requested once per allocation.

The issue marks, the queue removals and the skip come from an issue record
(``just_issued`` and ``issue_source``, loaded with the A register), not from
the port flops, which keeps the port flops lightly loaded.

Beats
~~~~~

Beats are counted per entry, so grants of different entries may interleave. The
first beat of an entry is the half that holds its sector (half ``sector[1]``)
and the second is the other half.

Release
~~~~~~~

A live entry is released at the end of a cycle in which both of these hold:

- its line is written, or it is complete and discard, corrupt or the way enable
  mask is 0000,
- no fetch still needs it. It is not the waiting fetch's entry, no fill-buffer
  hit in F1 or F2 has a half of it still to read, and no demand merges into it
  in M in that cycle.

A written entry is released at the earliest in the cycle after its second
write. A lookup that read the banks at the edge before that write is then in M,
so it finds the entry still live and merges. A request waiting in M counts as
passed, because it has made its compare and matched nothing, and it compares
again after the release. Without this a waiting demand could hold up the release
of every demand entry.

Refill
------

The refill unit writes one entry at a time. An entry is pending while it is
live, complete, not discard, not corrupt and not written, and the way enable
mask is not 0000. Pending entries are taken in turn. At Take the refill chooses
the first pending entry at or above its 5-bit register ``start``, else the
lowest pending entry. ``start`` resets to 0 and moves to the entry after the one
written at each Write 1, wrapping from ``MISS_ENTRIES`` - 1 to 0. A refill sent
back to Take leaves ``start`` where it is.

==========  ====================================================================
Step        Work
==========  ====================================================================
Take        In three cycles, choose the entry, load its set and tag, and choose
            the victim from the set's valid bits and PLRU code as they stand.
Read 0      Read row 2e at the first edge at which the read port goes to the
            refill or a fetch reads that row (see Bank schedule).
Write 0     At the first edge after the read at which the banks are free,
            write half 0 to the victim's macros of sectors 0 and 1, write
            ``{parity, tag}`` to its tag macro and clear its valid bit. The
            data comes from the read port at the edge right after the read,
            and from the refill's held register at a later edge. Row 2e+1 may
            be read at the same edge.
Write 1     At the first edge after the read of row 2e+1 at which the banks
            are free, write half 1 the same way to the macros of sectors 2 and
            3, set the valid bit and make the way most recently used. The entry
            is then written.
==========  ====================================================================

The way reads invalid between the two writes, so the refill can be split around
lookups, and lookups of that set and way miss and go to the entry.

A refill that has waited ``REFILL_WAIT`` cycles since it took its entry has
priority. It then goes ahead of every fetch lookup but the first after a
redirect, which holds the 5-cycle bound, and ahead of the waiting fetch's reads.
A second half whose first half was read before the priority began still reads
first, and a refill read that it displaces follows in the next cycle. Under
priority only a first lookup after a redirect can begin a fill-buffer hit, and
its second half waits for the refill. Otherwise redirects two cycles apart that
hit the fill buffer would take the read port in every cycle. A hot loop over
two lines still in the fill buffer therefore lets their refills through and
returns to full rate.

In a stream of bank hits the refill reads row 2e beside a lookup well before it
has priority and keeps the half. In a loop over a line still in the fill buffer
the loop's own reads of rows 2e and 2e+1 serve the refill. Priority then stops
fetch lookups only for Write 0, which also reads row 2e+1, and for Write 1, so
a fill costs at most two fetch cycles in both.

From Take to Write 1 a refill takes at most ``REFILL_WAIT`` + 4 cycles (12):
three for Take, six more of waiting, then at most the read, Write 0 and Write 1
under priority, or only the two writes when the half is already held. Each first
lookup after a redirect while the refill has priority adds one cycle, and a
second half begun before the priority adds at most one. Because entries are
taken in turn, a complete entry is taken after at most ``MISS_ENTRIES`` - 1
other refills. It is therefore written at most ``MISS_ENTRIES`` x
(``REFILL_WAIT`` + 4) cycles after it becomes complete, 288 cycles at 24
entries, plus one cycle for each such lookup or second half. This bound
holds while no invalidate or way-mask change acts and no flush discards the
entry under refill.

An invalidate, any change of the way enable mask and the entry becoming discard
send the refill back to Take. After a discard it takes another entry. After a
mask change it chooses its victim over the new mask, and the way it had cleared
reads invalid and is usually chosen again.

The victim is the lowest invalid enabled way, else the tree-PLRU victim taken
over the enabled ways only. With the mask 0000 a complete line has no victim. It
is discarded once no fetch waits on it and its entry is released. Lookups then
always miss, and fetches still get their data through the bypass and the fill
buffer.

Each set has three PLRU bits. Bit 0 points to the pair holding the victim (0 for
ways 0 and 1), bit 1 to the victim in ways 0 and 1, bit 2 to the victim in ways
2 and 3. A fetch hit or a refill's Write 1 in way w points the bits away from w.
A fetch hit touches when its lookup leaves F2 as a bank hit, so a hit that a
redirect squashes in F3 has touched, and one squashed or replayed in F2 has
not. Prefetch hits leave them alone. A pointer to a pair or way with nothing
enabled takes the other branch. The codes reset to 000.

Flush, invalidate and redirect
------------------------------

All three are registered at the west edge and act in the cycle after the pins,
written t+1 below when the pin is high in cycle t.

``bp_flush`` frees every unissued prefetch entry not marked demand, empties the
prefetch order queue and drops every prefetch accepted in cycle t or earlier,
wherever it is. Issued prefetch entries not marked demand become discard.
Fetches and demand entries are not touched.

``bp_redirect`` comes with the first request of the new path. In t+1 it squashes
every older fetch: requests in the replay buffer, lookups in F2 and F3, a second
half not yet read, the waiting fetch and a demand in M. Their credits return.
Entries are kept, so a miss already placed completes and is written. A block
loaded into the output register at the end of cycle t is on the pins in t+1, and
the fetch queue drops it. No older block appears from t+2.

``bp_inval`` squashes the fetch pipeline as a redirect does, together with the
requests accepted in cycles t and t+1 and every prefetch accepted up to t+1. In
t+1 it clears every valid bit, frees every unissued entry, marks every issued
entry discard, empties both order queues and sends the refill back to Take.
``bp_inval_busy`` is high from t+2, and both readies are low until no entry is
live. Outstanding grants drain into discard entries meanwhile. The predictor
sends the squashed requests again after busy falls.

Errors
------

Every beat carries four (72,64) extended Hamming words, defined in the interface
specification, section SEC-DED code. A single error is corrected and counted
once per word. A double error, or an odd parity whose syndrome names no
position, makes the word uncorrectable and the line corrupt. A corrupt line is
delivered with ``fq_corrupt`` on its ``fq_last`` transfer and is never written
to the banks. The fetch queue commits no half of a split block before
``fq_last``.

Each tag word carries even parity over 34 bits. With checking enabled, a valid
enabled way whose word has odd parity misses, its valid bit is cleared by the
update stage at the end of F3 and one tag parity error is counted. Later
lookups of the set see the bit cleared, through the corrections given in Fetch
pipeline. The parity event is taken from the update stage, so it reaches the
status counters one cycle later than an event raised in F2 would. Prefetch
lookups check parity too. Invalid ways are not
checked, because their tags may never have been written.

Where requests meet
-------------------

The outcome wherever two requests can meet on one line or one resource:

+----------------------------+----------------------------------------------------------+
| Case                       | Outcome                                                  |
+============================+==========================================================+
| Two fetches of one line,   | The first waits and the second is replayed. Issued       |
| the first missing          | again, it hits in the banks, hits in the fill buffer or  |
|                            | merges into the same entry. A line never has two live    |
|                            | entries that are not discard.                            |
+----------------------------+----------------------------------------------------------+
| Two misses of one line in  | The second sees the entry written at the end of the      |
| consecutive M cycles       | first M, and merges (demand) or is dropped (prefetch).   |
+----------------------------+----------------------------------------------------------+
| Fetch and prefetch of one  | A prefetch that finds the line in the banks or a live    |
| line                       | entry is dropped. A demand that finds a prefetch entry   |
|                            | promotes it, and the line is requested once.             |
+----------------------------+----------------------------------------------------------+
| Request for a line held by | No match. The request allocates its own entry and sends  |
| a discard entry            | its own request. The discard entry's beats are still not |
|                            | written.                                                 |
+----------------------------+----------------------------------------------------------+
| Flush in the cycle a       | The promotion wins. The entry stays live and marked      |
| demand promotes an entry   | demand, and an unissued one joins the demand queue.      |
+----------------------------+----------------------------------------------------------+
| Miss meeting a refill of   | A lookup that read the banks before Write 1 misses,      |
| its line                   | finds the entry live in M and waits on it. A lookup      |
|                            | after Write 1 hits.                                      |
+----------------------------+----------------------------------------------------------+
| Fill-buffer hit meeting    | Cannot occur. The entry is held until both halves are    |
| the release of its entry   | read.                                                    |
+----------------------------+----------------------------------------------------------+
| Row read and written in    | Cannot occur. A row is read only after the edge that set |
| one cycle                  | its half received, and the bypass serves the cycle of    |
|                            | the write.                                               |
+----------------------------+----------------------------------------------------------+
| Beat for the waiting       | The fill-buffer half goes first. The beat's half is read |
| fetch's next half in the   | from the fill buffer later, because its flag is set.     |
| cycle after a fill-buffer  |                                                          |
| read of its other half     |                                                          |
+----------------------------+----------------------------------------------------------+
| Refill, fetch and prefetch | Fetch, then refill, then prefetch. A refill waiting      |
| for the banks              | ``REFILL_WAIT`` cycles goes ahead of every fetch lookup  |
|                            | but the first after a redirect.                          |
+----------------------------+----------------------------------------------------------+
| Refill and fetch for the   | A fill-buffer hit, a second half and the waiting fetch   |
| read port                  | read first. The refill reads in any other cycle, a bank  |
|                            | lookup's included, and keeps the half until the banks    |
|                            | are free. A fetch's read of the row that the refill      |
|                            | needs next is the refill's read too. A refill with       |
|                            | priority goes ahead of the waiting fetch and of a second |
|                            | half begun under that priority, so halves begun before   |
|                            | it stay together.                                        |
+----------------------------+----------------------------------------------------------+
| Several complete entries   | Taken in turn by index, from the entry after the last    |
| waiting for the refill     | one written, so each waits for at most                   |
|                            | ``MISS_ENTRIES`` - 1 other refills.                      |
+----------------------------+----------------------------------------------------------+
| Hit and Write 1 updating   | The refill's touch is applied last, also when the hit's  |
| one set's PLRU             | delayed touch lands at the edge after Write 1.           |
+----------------------------+----------------------------------------------------------+
| Grant for an entry being   | A beat decoded in the cycle the flush acts may still be  |
| flushed                    | written to the fill buffer, later beats are not. The     |
|                            | line never reaches the banks, and the entry is released  |
|                            | after its second beat.                                   |
+----------------------------+----------------------------------------------------------+
| Flush with the entry on    | The entry is issued, so it becomes discard and stays     |
| the A port and             | live until both beats arrive. Its index is not reused    |
| ``l2_a_ready`` low         | before that.                                             |
+----------------------------+----------------------------------------------------------+
| Invalidate with grants     | Issued entries become discard and stay live, and busy    |
| outstanding or a refill    | stays high until the last has both beats. The L2 must    |
| under way                  | answer every request. A pending refill write is not      |
|                            | done.                                                    |
+----------------------------+----------------------------------------------------------+
| Invalidate with a redirect | The invalidate covers both, and the redirect's request   |
| or flush in one cycle      | is squashed.                                             |
+----------------------------+----------------------------------------------------------+
| Redirect while a fetch     | The fetch is squashed and its credit returns. An entry   |
| waits, in M or on an entry | it placed completes and is written.                      |
+----------------------------+----------------------------------------------------------+
| Redirect with the replay   | Accepted unless ``bp_inval_busy`` is high. The squash    |
| buffer full                | frees the room.                                          |
+----------------------------+----------------------------------------------------------+
| Demand waiting in M and a  | The demand allocates the freed entry in the next cycle.  |
| release in one cycle       |                                                          |
+----------------------------+----------------------------------------------------------+
| Prefetch at the end of F2  | The prefetch is dropped.                                 |
| while M holds a waiting    |                                                          |
| demand                     |                                                          |
+----------------------------+----------------------------------------------------------+
| Promotion of the entry in  | It is marked demand and not requested again.             |
| the A output register      |                                                          |
+----------------------------+----------------------------------------------------------+
| Way-mask change with lines | At the edge the new mask takes effect, the valid bits of |
| in flight                  | every way whose enable changes are cleared. Lookups      |
|                            | after that edge see the new mask and the cleared bits.   |
|                            | An unfinished refill goes back to Take.                  |
+----------------------------+----------------------------------------------------------+
| Way-mask change at the     | The clear wins. The entry counts as written, and the     |
| edge of a Write 1 into a   | line is fetched again on its next miss.                  |
| changed way                |                                                          |
+----------------------------+----------------------------------------------------------+
| Settings change while a    | M uses the settings as they stand in its cycle.          |
| miss is in M               |                                                          |
+----------------------------+----------------------------------------------------------+
| Credits returned, reserved | All are counted at that edge. The count never exceeds    |
| and given back in one      | ``FQ_CREDITS``.                                          |
| cycle                      |                                                          |
+----------------------------+----------------------------------------------------------+
| Beats of different entries | Each entry counts its own beats. The bypass register     |
| interleaved                | holds the last beat written, and the flags cover the     |
|                            | rest.                                                    |
+----------------------------+----------------------------------------------------------+
| Beat for an unissued, free | Stray. Accepted, discarded and counted.                  |
| or complete entry, or a    |                                                          |
| source of ``MISS_ENTRIES`` |                                                          |
| or more                    |                                                          |
+----------------------------+----------------------------------------------------------+

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asynchronous at its pin and passes through ``ic_reset_sync``, two plain flops in
its own domain. Every other flop resets synchronously, because ASAP7 scan flops
have no asynchronous reset. A change of the pin reaches the logic at the third
rising edge of its clock after it, or the fourth when the first stage resolves
late. The clock must run during reset. At power-up both resets must be applied
with both clocks running, because the core side of the counter crossing is
cleared by the ring reset only.

No port accepts a transfer while the logic behind it is in reset.
``bp_req_ready``, ``pf_req_ready``, ``l2_d_ready``, ``fq_valid``,
``l2_a_valid`` and ``ring_out_frame`` are low, and ``bp_inval_busy`` is high.

A core reset alone clears the valid bits, PLRU codes, entries, order queues,
credits, pipeline, core-side settings and status counters. The ring keeps its
settings and the kept high bytes of the counters. The core holds a
settings-needed level from its reset until a settings transfer arrives, and the
ring side sends the settings whenever it sees that level, so a core reset of
any width ends with a transfer. ``bp_inval_busy``
stays high and both readies low until that transfer has landed, so the ring must
be out of reset for the core to start. The predictor, fetch queue and L2 agent
share ``rst_n``, so outstanding grants end with the reset, and a beat arriving
after it is stray.

A ring reset alone returns the ring registers to their defaults, clears the
status counters, the snapshot and the kept high bytes, and sends the defaults
to the core. The core keeps running with its cache contents and its old
settings until the transfer lands, and a change of the way mask then clears the
valid bits of the changed ways. ``ring_out_frame`` is low during the reset.

With both resets the core waits for the ring's first transfer after both have
ended.

Settings ring and its crossings
-------------------------------

The ring node forwards every byte and frame one ring cycle later. A packet of
four bytes carries a hop count, an operation, a register index and a data byte.
The node that sees a hop count of 0 executes the packet, and every node forwards
hop - 1. The packet and the register map are in the interface specification,
section Settings ring.

The settings registers live in the ring domain and cross to the core by a
four-phase request and acknowledge over a held register:

#. With both handshake levels low, and a write pending or the core's
   settings-needed level seen high, the ring side loads the held register and
   raises request.
#. The core synchronizes request, takes the held register when it sees request
   rise, pulses ``settings_update``, clears settings-needed and raises
   acknowledge.
#. The ring side synchronizes acknowledge and lowers request, and the core
   lowers acknowledge when it sees request low.

The held register changes only while both levels are low, so the core never
takes it while it moves. A ring reset lowers request and leaves the held
register alone, so a core that is taking it gets the old, whole value. A core
reset lowers acknowledge, and a request still high when the core leaves reset is
taken at once. A written setting reaches the core about 13 ns after the ring
edge that stores it when the handshake is idle, and within 85 ns when a
transfer is already under way, because writes that meet a transfer go across
together in the next one.

The status counters live in the core domain. Each registers the events of one
cycle and adds them in the next, saturating at 65,535. They cross to the ring by
a toggle handshake that the core side starts. The core loads a held register
with all five counters and toggles request. The ring side synchronizes request,
copies the held register into its snapshot and toggles acknowledge. The core
side of this crossing is reset by the ring reset through a synchronizer, so a
core reset never cuts a transfer short. A snapshot is at most 10 ring cycles
old when read.

A counter takes two read packets, low byte first. The ring side keeps one
8-bit register per counter, which a low-byte read loads with the high byte of
the same snapshot and a high-byte read returns, so the two bytes never come
from different snapshots. The rule as seen at the pins is in the interface
specification, section Status counters.

Both crossings rely on the ring period being more than four core periods, so
that the fast side always finishes its step before the slow side can move
again. This holds with a wide margin at 100 and 850 MHz. Every path between the
two clocks ends in an ``ic_sync`` or in a held register loaded after a
synchronized request. The constraints bound these paths to one
core period and skip their hold checks, so held data settles before the request
that loads it has passed its two stages.

Clocking
--------

==============  =======  ========  =============================================
Clock           Mode     Period    Use
==============  =======  ========  =============================================
``clk``         func     1.176 ns  Core, entering on the west edge at the
                                   middle band.
``ring_clk``    func     10 ns     Ring node, registers and the ring side of
                                   both crossings, entering on the east edge.
                                   Asynchronous to ``clk``.
both            shift    10 ns     ``scan_en`` held at 1. Both clocks come from
                                   one tester source and are timed as one.
==============  =======  ========  =============================================

Setup uncertainty is 35 ps and hold uncertainty 5 ps (10 ps for B0). Clock nets
have a 100 ps transition limit, and register clock pins a 60 ps slew at the
typical corner.

Each clock pin drives one ``BUFx6f`` placed beside it, and that buffer drives
the wire to the root of the tree. The constraints take a ``BUFx2`` as the chip's
driver of every input, and with it the bare wire from the ``clk`` pin to the
root buffer reached 126 ps at SS (run r8).

CTS builds the core tree over the registers and clock gates, and its own tree
for the 24 SRAM clock pins. After CTS we take the SRAM pins off that tree and
join them to the register tree at points of matching insertion delay, so that
each macro and the registers it talks to share one tree. Port registers must
arrive within 30 ps of the mean clock arrival of the registers, because the port
budgets count from that mean. The tree stage can delay an early branch but not
advance a late one, so the ECO stage on the routed database trims the port
registers of ``clk`` that are more than 20 ps off the mean at SS from
extracted parasitics: an early one gets ``BUFx2`` delay buffers in front of its
clock pin, and a late one has its clock pin moved from its leaf net to the
leaf buffer's input net. The mean insertion delay of ``clk`` at the
registers must be at most 500 ps at SS. The unshared part of the tree takes 5%
OCV on each side, and at 500 ps that costs under about 50 ps. The ring tree is
small (175 flops) and sits in the east of the middle band.

CTS sizes and places its buffers from estimated wires, and the extracted
transition of a long trunk net can exceed them. The ECO stage on the routed
database therefore measures every pin of every clock net at SS and FF from
extracted parasitics. Once a round leaves no other miss, the driver of each net
over 80 ps moves in the next round to the centre of the box around its loads
and its own input's driver, or, if it is there already, takes the next size of
``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``.

Clock gating
------------

Every register with an enable is clocked through ``ic_clock_gate``, which wraps
an ``ICGx*_ASAP7_75t_R`` cell. Its SE pin takes ``scan_en``, so every gate is
open in shift. There is one gate per enable group, never one per bit. The main
groups are the output register and its flags, the bank data, fill data and grant
bypass registers, the F2 registers, each miss entry's state and payload, the
order queues, the A output register and the issue record, the replay and
prefetch buffers, each set's valid and PLRU bits, the refill registers and the
ring registers. The synthesized netlist holds 344 clock gates over 6,126
flops.

An enable must meet the gate's setup (about 60 ps at SS) against a clock that
arrives earlier than at the gate's flops. CTS places each gate near the centre
of its flops. Two groups take a pin into their enables. The A output register's
gate takes ``l2_a_ready`` and sits at the south edge, and the ring register gates
take ``ring_in_frame``.

Scan
----

The design has full scan in 8 chains. The chains are declared in the RTL, with
``scan_out`` tied low. Our scan stage runs after global placement. It swaps
every ``DFFHQNx*`` for the ``SDFHx*`` of the same drive and threshold and
stitches the chains in placement order. The outline is therefore set by the
flops before the swap. The kit's default don't-use list names ``SDF*`` and
``ICG*``, so the flow takes both off it.

- The core flops are cut into eight stripes of equal count from north to
  south. Each chain runs west along the upper half of its stripe and back east
  along the lower half, because its ports are on the east edge. The placed
  database of the current RTL has chains of 765 or 766 flops, 6,126 in all.
- ASAP7 scan flops have only QN, and the swap keeps the function from D to QN,
  so every element inverts. A chain's output is its input delayed by its
  length, inverted when that length is odd.
- The 175 ``ring_clk`` flops end the chain of the stripe nearest them, behind a
  lockup latch (``DLLx1_ASAP7_75t_R``, named ``scan_lockup``) clocked from the
  last core flop's clock net and transparent while ``clk`` is low. The latch
  holds the last core flop's value for half a cycle, which covers the skew
  between the two trees. That chain takes fewer core flops to stay balanced.
- Every flop is on a chain, the synchronizer flops included. No chain ends on a
  synchronizer's first stage. Such a flop trades places with the last flop
  before it that is not one. Before the lockup latch this is needed, because
  the latch input is live in the functional mode and the crossings check would
  then fail the synchronizer.
- The SRAMs are outside the chains.
- ``scan_in`` and ``scan_out`` are on the east edge with a 4 ns budget in shift.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches the SE pin of every scan flop and clock gate, 6,728 pins
in all. It is constant in both timed modes and changes only between patterns,
with the shift clock. Its settle budget is 2 ns at SS: every SE pin must see a
change at the port within 2 ns, clock latency left out. The tester waits that
long after it changes ``scan_en`` before the next clock edge, which is a fifth
of the 10 ns shift period.

The scan stage builds the distribution as a buffered tree. The pins are
halved by position, across the longer side of their bounding box, until each
part holds at most 32 of them, and every third level of halving gets a buffer
near the middle of its pins. A leaf buffer (``BUFx4f``) therefore drives up to
32 pins, a middle buffer (``BUFx8``) eight leaves and a top buffer
(``BUFx12f``) eight middle buffers. The port drives the four top buffers
through its input buffer, and placement repair buffers those long wires. The
synthesis buffers in front of the clock gates are removed first, so that every
pin hangs on the one tree.

The flow times ``scan_en`` against the budget with a maximum delay of 2 ns from
the port (``set_max_delay -ignore_clock_latency``), and with a minimum input
delay of one functional period, so that hold repair leaves the tree alone.
Sign-off holds ``scan_en`` by case analysis in both modes and does not time
it. Without the tree, repair strung the pins on one chain of buffers whose far
end settled 1.8 ns after the port (run r5).

Floorplan
---------

The core is a rectangle 1.6 times as tall as it is wide, at 52% initial
utilization counting macros and cells. The macros take 24,908 um2:

=====================  =====  =============  ==========  ===========
Macro                  Count  Size (um)      Each (um2)  Total (um2)
=====================  =====  =============  ==========  ===========
``fakeram_256x128``    16     16.72 x 84.00  1,404.5     22,471.7
``fakeram7_256x34``    4      8.93 x 42.00   375.1       1,500.2
``fakeregfile_64x64``  4      8.36 x 28.00   234.1       936.3
=====================  =====  =============  ==========  ===========

Size
~~~~

The requirements ask for about 47,000 cells, with ``MISS_ENTRIES`` from 12 to
24. The current RTL synthesizes to 42,571 cells at 24 entries (41,449 at the
freeze), and run r22's A0 held 62,892 placed cells in sign-off's count, once
the clock tree, repair and hold buffers were in. The sign-off limits keep the planned size as a
ceiling of 94,000 cells, set on purpose at twice the first estimate, and the
size check passes up to 1.5 times that figure. The check therefore bounds a
runaway netlist only. The count that the requirements intend is held here and
in the synthesis report, not by that limit.

Outline
~~~~~~~

The cell area of the synthesized netlist sets the outline, and the channels and
bands follow from it:

- core area A = (24,908 + cells) / 0.52,
- width W = sqrt(A / 1.6), rounded to an even number of 0.054 um sites so that
  the four channels get equal widths, and height H = 1.6 W, rounded to whole
  0.27 um rows,
- data channel c = (W - 133.76) / 4, and column W / 4, each column holding two
  macros and one channel,
- the three bands share H - 168, which the two data rows leave, as 45:50:45
  from north to south.

The first synthesis counted 34,297 cells at 16 miss entries and 39,077 at 24.
We took 24, which came nearest the 47,000 cells first planned, and corrected the
planned size to about 41,000 cells, the count of the frozen RTL. That RTL
synthesizes to 41,449 cells of 5,474.3 um2, with 6,383 flops and 345 clock
gates. The floorplan gave:

====================  ==========  =======  =======  ======  ==============================
Cells (um2)           Core (um2)  W (um)   H (um)   c (um)  North, middle, south (um)
====================  ==========  =======  =======  ======  ==============================
3,200                 54,047      183.816  294.030  12.514  40.510, 45.011, 40.510
5,383.6 (run p3)      58,276      190.836  305.370  14.269  44.155, 49.061, 44.155
5,474.3 (frozen)      58,393      191.052  305.640  14.323  44.241, 49.157, 44.241
6,500                 60,380      194.292  310.770  15.133  45.890, 50.989, 45.890
====================  ==========  =======  =======  ======  ==============================

The frozen RTL reaches 52.03% utilization at an aspect of 1.600. The first and
last rows show how the outline moves with the cell area. From the freeze on, the
floorplan keeps the frozen core (``CORE_SIZE`` in the floorplan settings), so a
later RTL change moves the utilization and not the outline. The current RTL,
with both refill repairs, synthesizes to 42,571 cells of 5,598.2 um2, with
6,390 flops and 345 clock gates, and fills the frozen core to 52.24% (run
r21). Cells fill 17% of the area the macros leave. The rest carries the 512-bit buses, the repair and hold
buffers and the free sites the B0 ECO needs.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit abe3845. From then on an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit and
its run record. The only changes since are the two refill repairs: the
refill's read-port rule, the second half of a fill-buffer hit under the
refill's priority and the order of complete entries (commits 3621e84, 0fbe017
and eecc10e, run record r19), and a fetch's read of the refill's next row
serving the refill (commit efa398e, run record r21), all in section Refill
and section Bank schedule. The outline that 52% initial utilization gave at the
freeze, which every later layout keeps, is:

=======  ==========  ===========  ===========
Outline  Width (um)  Height (um)  Area (um2)
=======  ==========  ===========  ===========
Core     191.052     305.640      58,393.1
Die      195.372     309.960      60,557.5
=======  ==========  ===========  ===========

The die adds 2.16 um on each side of the core.

Rows, channels and bands
~~~~~~~~~~~~~~~~~~~~~~~~

From north to south:

==========  =============  ====================================================
Band        Height (um)    Contents
==========  =============  ====================================================
North       44.155         Output register along the edge, output select, fill
                           data register, credit counter
Data row A  84             Sectors 0 and 1 (half 0)
Middle      49.061         Tag and fill-buffer macros, valid and PLRU flops,
                           request capture and replay buffer in the west, F2
                           registers and refill, ring in the east
Data row B  84             Sectors 2 and 3 (half 1)
South       44.155         D capture, decoders, grant bypass register, miss
                           unit and A arbiter
==========  =============  ====================================================

A data row is eight macros in four facing pairs across the full width, one pair
per column. Sector 0 takes the west half of row A and sector 1 the east half,
and row B holds sectors 2 and 3 the same way. Within a sector, ways 0 and 1 form
one pair and ways 2 and 3 the other. The west macro of a pair is MY and the east
one R0, so both face the channel between them, where their part of the way
select, the write-data buffers and the bank data register bits of that sector
sit. The backs of neighbouring pairs abut, and the outer backs lie on the core's
west and east edges. All macro pins are on M4 along one edge, so no pin edge may
face a back.

The middle band repeats the pairs on the same four channels, centred in the
band. Column k holds fill slice k (MY) west of its channel and one tag macro
(R0) east of it. Slices 0 and 1 carry the bits of sectors 0 and 2, and slices 2
and 3 those of sectors 1 and 3, so each slice sits in a column of its sectors.
The tag macros of ways 0, 2, 1 and 3 take columns 0 to 3, so each tag sits
beside the channel that selects its way.

Every macro has a keep-out of 1.08 um on all sides, within which no row is
left, so a 14.269 um channel keeps 12.1 um of rows. Our own tap step places a
tap in every channel row and checks that every cell lies within 30 um of a tap
on both wells, because the stock tap script skips short rows beside macros. The
placed database of the current RTL has 9,630 taps, and no placed cell is more
than 19.1 um from one.

Pins
~~~~

Pins on the north and south edges use M5 and M7 alternately, and those on the
west and east edges M4 and M6. Signals route on M2 to M7 and clocks on M4 to M7,
inside the M1 to M7 that the targets allow.

=====  ====================================================================
Edge   Pins
=====  ====================================================================
North  The 520 ``fq_`` pins about 0.35 um apart. The west half carries sectors
       0 and 2 interleaved bit by bit in ascending order (``fq_data[0]``,
       ``fq_data[256]``, ``fq_data[1]``, ...), the east half sectors 1 and 3
       the same way, and the control pins and ``fq_credit`` sit at the
       centre, so each pin is above the sector columns it carries.
South  Grant word w, its 64 data pins and then its 8 check pins, under column
       w, where fill slice w takes it. The other D and A pins follow the
       words, a share in each column: the D control, ``l2_d_source`` and the
       A handshake and source after word 0, and ``l2_a_address`` in thirds
       after words 1, 2 and 3.
West   ``clk``, ``rst_n`` and the ``bp_`` and ``pf_`` pins, spread over the
       height of the middle band.
East   ``ring_clk``, ``ring_rst_n``, the ring pins and the scan pins, spread
       over the height of the middle band.
=====  ====================================================================

Power grid and IR drop
----------------------

The grid as built by our power grid stage:

======  ==========  ===============  ===========================================
Layer   Width (um)  Pair pitch (um)  Use
======  ==========  ===============  ===========================================
M1, M2  0.018       0.54             Rails on every row
M5      0.12        5.4              Vertical straps over cells and macros,
                                     joined to the macros' M4 supply bars
M6      0.288       5.4              Horizontal straps over cells and macros
M7      0.544       10.8             Vertical mesh
M8      1.6         10.8             Horizontal mesh
M9      1.6         10.8             Vertical mesh, the block's supply pins
======  ==========  ===============  ===========================================

The grid check and the supply-pin check of that stage pass on VDD and VSS. An
M5 strap at x = 18.8 um straddles the east edge of the MY data macros and gets
no via to their M4 bars there, which the stage reports in 218 warnings. The
other straps connect.

The limit is 3% of the supply on each rail, measured from the M9 pins, which the
chip grid feeds along their length and whose own drop is the chip's share. We
budget against 0.63 V, which gives 18.9 mV and also covers the 21 mV of a
0.70 V corner.

A data macro takes 3.0 mW, 4.76 mA at 0.63 V, and a tag or fill macro 1.0 mW,
1.59 mA, so the macros draw 88.9 mA. The densest wide load is a data row,
38.1 mA over 133.76 by 84 um, or 3.39 uA/um2. The cells are planned at about
25 mW over the bands, at well under that density, and the workload's power
replaces this figure.

A uniform load J on straps of pitch p, width w and sheet resistance Rs, fed at
points a distance L apart, drops J p (Rs / w) L^2 / 8. With the kit's extraction
sheet resistances (M5 0.46, M8 0.34 ohm per square) and its via resistances, a
data row gives:

=============================================  =========
Part                                           Drop (mV)
=============================================  =========
M8 between M9 pins (L = 25.92 um)              1.30
V8 cuts at the M9 crossings                    0.45
V7 and V6 stacks from M8 to M6                 0.78
M5 between fed M6 straps (L = 12.96 um)        0.58
V5 and V4 cuts down to the macro rails         0.32
Total per rail                                 3.4
=============================================  =========

That is 18% of the budget. The fill slices draw twice the data row's density
over a small area, and the same sum gives 6.9 mV there. The margin covers the
cell current, stacks lost to M7 signals and the abstract SRAM power figures.

This sum was worked for the grid as first planned, with M5 straps at 2.16 um, M6
at 4.32 um, M8 at 12.96 um and M9 at 25.92 um pair pitch and no M7 mesh. The
built grid has a denser mesh but M5 and M6 straps 2.5 and 1.25 times farther
apart, and the sum has not been redone for it. These are estimates from
abstract views. IR drop has not yet been analysed on a database, and the IR
check on the routed database decides.

Timing budget
-------------

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and
hold also at FF. The period is 1,176 ps with 35 ps of setup uncertainty. The
SRAM views are typical only, so their arcs carry 10%, which makes their
clock-to-output 240 ps and their setup 55 ps. A scan flop has about 90 ps of
clock-to-output and 35 ps of setup at SS.

Port budgets count from the mean clock arrival at the registers. The time inside
is the period less the external delay and the setup uncertainty, and a port path
must fit it after the 5% derate and up to 30 ps of port register skew.

====================  =============  ===========  =========  ======================
Edge                  External (ps)  Inside (ps)  Path (ps)  Path
====================  =============  ===========  =========  ======================
North out             765            376          330        flop, buffer, pin
North in              765            376          296        pin to credit flop
South out             640            501          449        flop, buffer, pin
South in              640            501          415        pin to capture flop
West out              530            611          553        flop, buffer, pin
West in               530            611          520        pin to capture flop
East, ``ring_clk``    4,000          5,965        5,620      through the node
East, shift           4,000          5,965        5,620      scan in and out
====================  =============  ===========  =========  ======================

``l2_a_ready`` ends at its clock gate, whose setup and earlier clock leave it
about 350 ps.

Inside the block a path has 1,176 ps less 35 ps of uncertainty and about 20 ps
of OCV on the clock branches. A flop endpoint leaves 1,085 ps after its setup, a
macro endpoint 1,066 ps, and a clock-gate enable about 1,020 ps, because the
gate's clock arrives about 40 ps before its flops'. The planned paths, as
estimated before synthesis:

====  =========================================================  =====  =====  =====
Path  Contents (ps)                                              Plan   Avail  Slack
====  =========================================================  =====  =====  =====
F2    tag macro 240, compare of the 34-bit word 150, hit and     650    1,085  435
      fan-out of four selects to eight channels 200, way select
      60
M     launch 90, compare with 24 entries 150, match and free     490    1,020  530
      pick 100, allocate and write enables to entry gates 150
F1    launch 90, schedule 80, addresses and enables to 20        420    1,066  646
      macros 250
F2    fill-buffer macro 240, 150 um to the fill data register    360    1,085  725
      in the north band 120
F3    grant bypass register 90, 250 um from the south band 200,  330    1,085  755
      select 40
G1    launch 90, syndrome 150, correct 80, wire to the fill      410    1,066  656
      slices 90
====  =========================================================  =====  =====  =====

The F1 path also carries the entry search of a fill-buffer hit to the fill read
address, planned at about 90 for the launch, 150 for the compares and 120 for the
encode and wire, 360 ps against 1,066.

Placement replaced these estimates:

- Run p1 (16 entries) failed by 177 ps on the F2 way select, because the 256:1
  read of the valid bits then sat between the F2 set register and the hit. The
  read moved to F1, as Fetch pipeline gives.
- Run p2 (24 entries, before that change) failed by 138 ps on the F1 entry
  search into the fill-buffer read enables and addresses.
- Run p3, on the current RTL, places at -12.9 ps setup WNS and -29.9 ps TNS at
  SS with ideal clocks. Its five failing endpoints are fill-buffer read
  addresses. That path arrives at about 1,100 ps rather than the 360 ps
  planned, through the buffered issue select, the compare with 24 entries and
  the encode into the addresses of four macros. No timing repair has been run
  yet.

Hold at FF is short on the input ports, whose external minimum is 0 ps, and on
the scan paths. Hold buffers must stay under 10% of cell area.

B0
--

B0 raises the hold uncertainty from 5 to 10 ps and lowers the transition limit
of data nets from 160 to 120 ps, while clock nets keep 100 ps. A0 ships without
these limits and both revisions are delivered. B0 is a scripted ECO on A0's
final database, under these conditions:

- The macros, the block pins, every flop and latch, and every cell and net of
  both clock trees (buffers, inverters and clock gates) keep their place and
  size.
- At most 4% of the base is added, resized or moved. The base is A0's standard
  cells and macros. Taps, decaps and fill are left out, because the ECO removes
  the fill and places it again.
- Setup closes in both modes at SS, and hold at SS and FF with 10 ps of
  uncertainty.
- SLVT stays at most 35% of the cells, and hold buffers under 10% of the cell
  area.
- B0 is equivalent to A0's final netlist.

A0 under B0's limits
~~~~~~~~~~~~~~~~~~~~

We timed A0's signed-off final database of run r9 with B0's constraints and
the ECO stage's extracted parasitics (``make b0-survey``), one corner and mode
a session. The same extraction serves both corners, as in sign-off.

======  =====  =========  ========  ==============  =================  ===============
Corner  Mode   Setup WNS  Hold WNS  Hold endpoints  Worst data         Data nets over
               (ps)       (ps)      below 0 ps      transition (ps)    120 ps
======  =====  =========  ========  ==============  =================  ===============
SS      func   +7.5       +23.9     0               128.0              145
SS      shift  +1,125.1   +23.9     0               128.0              145
FF      func   +230.4     +6.2      0               119.7              0
FF      shift  +1,149.2   +6.2      0               119.7              0
======  =====  =========  ========  ==============  =================  ===============

Hold needs no repair: at FF 38 endpoints in the functional mode and 39 in
shift lie between 5 and 10 ps, none below. The transition misses are a slow
corner matter. Of the 145 nets at SS, by what a fix would take:

==================  ====  =========  ==============  ==================
Class               Nets  Instances  Setup-critical  Routed length (um)
==================  ====  =========  ==============  ==================
Driver resized      105   105        11              26 to 120
Locked driver       24    24         0               27 to 107
Largest size        16    16         0               27 to 83
Long net            0     0          0               none
High fanout         0     0          0               none
==================  ====  =========  ==============  ==================

A net is setup-critical when the worst setup slack through its driver is below
50 ps. A locked driver is a flop, which B0 may not resize, so its net gets a
buffer beside it; a driver at its largest allowed size gets one too. By unit,
u_line_state holds 34 of the nets, u_way_select 33 and u_miss_unit 22. Run
r8's database, before the clock input buffers, gave 155 nets and the same
classes.

The base is 60,803 instances (42,350 logic cells, 6,384 flops, 569 clock
gates, 3,479 clock-tree cells, 7,737 hold buffers, 260 ties and 24 macros), so
the budget is 2,432 changes. The count above needs about 145. SLVT is at 7.51%
of the cells and hold buffers at 6.85% of the cell area. The ECO's own repair
adds more than this count, because it aims 10% under the limit and 20 ps above
setup, and repeats after routing: on run r7's database it changed 1,550
instances (2.57%).

ECO plan
~~~~~~~~

The ECO stage (``make flow-b0``) works in this order:

1. Lock. The script finds by query, and fixes for the legalizer, the macros,
   the block pins, every flop and latch, and every cell of both clock trees,
   traced from ``clk`` and ``ring_clk`` through buffers, inverters and clock
   gates. The tree cells and clock nets are don't-touch, and the sequential
   masters are don't-use, so that nothing swaps a flop.
2. Transition by resizing. The driver of a net over the limit takes the
   smallest larger size of its own function and threshold voltage that brings
   the net 10% under the limit without taking its own input nets over it.
3. Transition by buffering. What resizing cannot mend (a locked driver, a
   driver at its largest size, a long or wide net) gets buffers from
   ``repair_design``, without SLVT.
4. Hold at SS and FF with 10 ps, to 5 ps above it, under what is left of the
   budget.
5. Setup in both modes, to 20 ps above 0, by sizing with SLVT allowed in this
   step only, without removing A0's buffers or cloning gates. Hold is repaired
   again if setup repair took any.

After every step the script counts the instances added, resized and moved
against the budget, the SLVT share and the hold-buffer area, and stops with a
message that names the budget before it writes any database. Only new and
resized cells are legalized, with every other cell locked. Only the nets of
the changed cells lose their wires, and they are routed again incrementally.
Where the router leaves violations, the nets that its markers name are routed
again, never a clock net. Fill and extraction follow. The nets that a round
changes are timed from placement estimates, so a second and at most a third
round repairs what routing leaves, from the new extraction. B0's database,
SPEF, netlist and GDS go to B0's own build folder, and A0's database is only
read.

Verification
------------

The self-checking testbench is written from this specification and the
interface specification by someone other than the RTL's author, with a
SystemVerilog reference model that predicts every transfer. It asserts the two
latency bounds, request order, the credit limit, one live entry per line that is
not discard, one request per allocation and no acceptance in reset. Its runs
take each reset alone in mid-traffic, with an access in the first cycle after it
ends.

The workload run holds every grant, makes four demand misses each followed by a
redirect, then ``MISS_ENTRIES`` - 4 prefetches, and checks that every entry's
request is outstanding. With 24 entries it holds 24 fills outstanding, more than
the 16 that the throughput target asks for. It then streams 1,000 cycles of bank
hits with credits returned in the cycle after each transfer, prints
``FIGURE hit_blocks_per_kcycle N`` and gives the activity for power. The
design review record names the run that covers each fault found.

Protocol models
---------------

Two small Murphi models check the miss rules, and ``make model`` runs them
outside CI. It builds both with rumur, compiles the verifiers with ``-O2
-mcx16`` and fails when a verifier finds an error, stops without its verdict or
runs past 600 seconds. Both models keep idle fields undefined (a free entry, an
empty register, an invalid way), so that two states differ only in what the
hardware could tell apart. Each has cover statements for the collisions it must
reach, and a cover that is never hit fails the run. The Kielce-IC protocol
models document is the detailed record.

The message model has the miss entries talk to the L2 over the A and D
channels, one message at a time in every order. It holds 2 demand and 2
prefetch entries, 3 lines, the A output register, the L2 as one record per
source and one waiting fetch. Three lines are the fewest at which a demand finds
both demand entries busy with other lines and waits in M. A message that the
state of its entry does not expect is an error: a beat for a source that is not
waiting for one, a stray beat that an entry takes, an A handshake for an entry
that is not on the port, or a request on a source the L2 still owns.

The pipeline model runs the fetch pipeline, the miss unit and the refill cycle
by cycle, one rule per clock cycle, with the registers, the bank schedule and
the read-port schedule of this specification and only its stalls and bypasses.
It has 1 demand and 1 prefetch entry, 2 lines in one set, 2 ways, 2 credits
and ``REFILL_WAIT`` of 2. A fetch of line 0 wants half 0 and one of line 1
wants half 1, so a demand that merges into a prefetch of line 1 gets its halves
in the other order. It runs twice, with its one way-enable change going to 0000
and to a single way.

Both check ownership (one live entry per line that is not discard, no source
reused while a beat can still arrive, no line valid in two ways), data (every
bank write and every transfer has its own line and half, and the verdict
matches the L2's corrupt flags), order (of requests and of transfers), the
credit count, and freedom from deadlock. For the last, once the west side
stops and the L2 keeps answering, every entry and every fetch must drain. The pipeline model also
checks that a refill which has waited ``REFILL_WAIT`` cycles writes its line
within seven more cycles, and that the first lookup after a redirect gets the
banks in the next cycle whenever a credit is free.

What the models leave out:

- The message model has no timing. A miss may arrive for any line at any time,
  and the corrupt flag comes on the second beat only. Error words, tag parity,
  the prefetch limit and the settings are not modelled.
- The pipeline model was cut down to finish within five minutes. One west or
  south input is active per cycle. The D capture register is folded into
  decode, the replay buffer has one slot and prefetches have no buffer. The
  fetch queue returns each credit in the cycle it sees the transfer, so the
  length of the credit loop is not checked. A refill takes its entry in one
  cycle, and its victim is the lowest invalid enabled way, else the lowest
  enabled way, without PLRU. The A arbiter removes an entry from its queue at
  the edge that issues it, so the skip of the entry loaded at the previous edge
  is not modelled. Redirects come at least two cycles apart, and resets are
  left out.

The models made us settle these rules, which this specification follows:

- An entry's A address, and so the order of its beats, is fixed at
  allocation. A demand that merges into a prefetch entry takes the prefetch's
  beat order and waits for its own half first.
- A demand's age in the demand queue counts from the cycle it became demand.
- A written entry needs no record of the lookups that read the banks before
  its Write 1, because such a fetch lookup was a fill-buffer hit, which holds
  the entry, or waits on an entry that was not yet complete.
- The waiting fetch takes a beat through the bypass only if it issued no
  fill-buffer read in the cycle before, so two transfers never meet at the
  output register.
- The refill wait bound holds only with redirects at least two cycles apart,
  because redirects in every cycle take every bank cycle.
- A refill whose entry becomes discard stops.
- A refill keeps the half it read until the banks are free, and never reads it
  again.

The models take one further rule that the RTL does not follow yet:

- In the models a beat belongs to an entry only after the entry's A request has
  been taken by ``l2_a_ready``, and a beat on a source whose request still
  waits on the port is stray. The RTL accepts such a beat from the edge at
  which the request is loaded into the A output register (Grant path). An L2
  that keeps the interface rules never sends one.

With two threads the message model explores 3,191,034 states, and the pipeline
model 2,619,586 states with the change to 0000 and 3,947,230 with the change to
a single way (Kielce-IC protocol models, section Results, gives the times). No run finds an error with the
rules above, and every cover is hit.

Each model was also run with one rule broken at a time, and every such run
failed. The broken rules were those of DR-4, DR-6, DR-7, SR-1, SR-2, SR-3 and
SR-6, a merge stage that misses the allocation of the cycle before, a refill
left running across a way-mask change, a fill-buffer hit that does not hold its
entry, a refill that drops a read whose write lost the banks, and the rule above
that the RTL does not follow yet. With a refill that drops such a read,
redirects two cycles apart put their first lookups on every write cycle of a
waited refill, which then never writes its line. The Kielce-IC protocol models
document gives each counterexample and the bench test it becomes.
