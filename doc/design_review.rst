Kielce-IC design review
=======================

The plan was reviewed independently before design work, and a second review
later checked the fixes and the cases they opened. Each row gives the failing
case, its severity, the fix now in the Kielce-IC specification, and the test or
run that covers it. A bench test is named as the testbench prints it, after the
``+test=`` argument of its run. Every bench run passes on the RTL and testbench
of commit e0029d4, so a row marked covered names a test that passes there. A row
that is not covered says what is missing.

DR-1 to DR-15 come from the first review and SR-1 to SR-6 from the second.
LF-1 to LF-5 were found later, while the RTL, the testbench and the sign-off
configuration were written, and MF-1 and MF-2 by the protocol models. RB-1 to
RB-5 came from a clean build of release 1.0's commit, which failed
``rebuilt`` for both revisions, RB-6 and RB-7 from the B0 stage's first
builds on the repeatable A0, RB-8 to RB-10 from run r15, after release
1.0.1, RB-11 from run r16, RB-12 from run r17 and RB-13 from runs r17 and r18.
They concern the flow, not the RTL, and their runs are named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Only transfers seen by the fetch queue returned credits, so lookups
       squashed by a redirect or replayed behind a miss kept theirs. After a
       few such events the counter stayed at zero and fetch stopped.
     - serious
     - A squashed or replayed lookup, a cancelled second half and a squashed
       waiting fetch return their credits in the cycle of the squash. Prefetch
       lookups reserve none.
     - ``+test=redirect`` test redirect_storm_dr1, covered
   * - DR-2
     - The refill read the fill buffer in the cycle before its bank write
       while a fetch could address another row of the same port, so a wrong
       half could be written under the refill's tag or sent to the fetch
       queue.
     - serious
     - One schedule owns the banks and the read port. A refill writes only
       data that it read itself, and a fetch sends only rows it read.
     - ``+test=misses`` test fill_buffer_refills_dr2, covered
   * - DR-3
     - A redirect registered in cycle t cannot stop the output register
       loading at the end of t, so an older block reached the pins in t+1
       against the stated rule.
     - serious
     - Older transfers may appear in t+1 and the fetch queue drops them with
       their credits. None appear from t+2. An invalidate has the same
       timing.
     - ``+test=redirect`` test redirect_phases_dr3, covered
   * - DR-4
     - A prefetch entry promoted by a demand and then issued stayed in the
       order queue. At the head it was issued again, so another line's beats
       could be written under a new tag.
     - serious
     - The queue holds only unissued prefetch entries. Promotion, issue and
       flush remove a slot and the slots behind it close up.
     - ``+test=misses`` tests promoted_prefetch_dr4 and
       promote_every_entry_dr4, covered
   * - DR-5
     - With way 3 disabled the PLRU tree could still choose way 3, and
       lookups did not mask it.
     - moderate
     - The victim is chosen over enabled ways only, lookups ignore disabled
       ways, and a mask change clears the valid bits of every way whose enable
       changes.
     - ``+test=ways`` tests way_disable_dr5 and way_mask_traffic_dr5, covered
   * - DR-6
     - Only ``l2_a_ready`` marked an entry issued, so a flush or invalidate
       freed an entry whose request was already on the port. The index was
       reused and the old beats were written as the new line.
     - serious
     - An entry is issued once it is loaded into the A output register. A
       flush or invalidate then marks it discard, and it stays live until both
       beats arrive.
     - ``+test=flush_inval`` tests flush_held_request_dr6 and
       inval_held_request_dr6, covered
   * - DR-7
     - With entries 0 to 3 held by wrong-path misses, a new demand waited in
       M. The release rule waited for every earlier lookup to pass M,
       including that demand, so no demand entry was ever released.
     - serious
     - A request waiting in M compares again every cycle and counts as passed
       for the release rule.
     - ``+test=misses`` test demand_entry_wait_dr7_sr1, covered. Both
       protocol models pass their deadlock check, and fail it with this rule
       broken.
   * - DR-8
     - Refill writes went ahead of lookups, so a redirected fetch behind a
       burst of 16 returning lines waited about 32 cycles, far beyond the
       5-cycle bound.
     - serious
     - A fetch lookup takes each bank cycle ahead of a refill, which may be
       split around lookups because its way reads invalid between its writes.
     - ``+test=redirect`` test redirect_during_burst_dr8, covered
   * - DR-9
     - The requested half went out with ``fq_corrupt`` low, and the second
       beat of the same line then arrived corrupt.
     - moderate
     - ``fq_corrupt`` with ``fq_last`` is the verdict for the whole block, and
       the fetch queue commits no half of a split block before ``fq_last``.
     - ``+test=errors`` test error_each_beat_dr9, covered
   * - DR-10
     - After a core reset alone the settings arrived 20 to 40 cycles late, so
       the first requests ran with prefetching and every way enabled.
     - moderate
     - ``bp_inval_busy`` stays high and the readies low until the first
       settings transfer after the core reset has landed.
     - ``+test=core_reset`` test core_reset_traffic_dr10, covered
   * - DR-11
     - Channels of 15 um and fixed band heights did not fit an outline set by
       52% utilization. Below about 6,300 um2 of cells a 1.6:1 core is too
       narrow for 133.8 um of macros and four 15 um channels.
     - serious
     - Channels, (W - 133.76) / 4, and bands are derived from the outline. Our
       own tap step places and checks taps in the channel rows. Run p3 built
       14.269 um channels at 5,383.6 um2 of cells.
     - Run p3 and the floorplan check (``make check-floorplan``), covered
   * - DR-12
     - The credit loop counted cycle by cycle was longer than stated, so a
       transport stage would have left no spare credit.
     - moderate
     - The loop is 6 cycles from a grant in F1 to reuse with a one-cycle
       return (grant in cycle 1, free in 7), which leaves two of 8 credits
       spare.
     - ``+test=workload`` test workload_dr14 (1000 blocks per kcycle, then a
       credit probe of exactly 8 transfers), covered
   * - DR-13
     - Reacting to a redirect or invalidate in the next cycle needed paths
       from the west pins to north-edge flops, against the port rule.
     - moderate
     - Both inputs are registered and act on the pins from t+2, as in DR-3.
     - ``+test=redirect`` test redirect_phases_dr3, covered. The port budgets
       are not covered until timing sign-off runs on a routed database.
   * - DR-14
     - Prefetches use only entries 4 to 15, so the workload could never hold
       16 fills outstanding and the throughput condition went untested.
     - moderate
     - The workload makes four demand misses each followed by a redirect,
       then ``MISS_ENTRIES`` - 4 prefetches with every grant held, checks that
       every entry's request is outstanding (24 with 24 entries), then counts
       1,000 cycles of hits.
     - ``+test=workload`` test workload_dr14, covered
   * - DR-15
     - The budget view of DR-8: refill priority breaks the 5-cycle bound.
     - serious
     - As DR-8.
     - ``+test=redirect`` test redirect_during_burst_dr8, covered
   * - SR-1
     - A prefetch lookup that reached M while a demand waited there could
       only stall, and the demand's wait depended on that prefetch passing M,
       so the pipeline stopped.
     - serious
     - Such a prefetch is dropped and counts as passed for the release rule.
       A prefetch lookup never stalls.
     - ``+test=misses`` test demand_entry_wait_dr7_sr1, covered
   * - SR-2
     - A demand that merged into a discard entry waited on beats that are
       never written, and after an invalidate it would have been served the
       line as it was before the invalidate.
     - serious
     - Discard entries take part in no merge and no fill-buffer search. The
       demand allocates its own entry and sends its own request.
     - ``+test=flush_inval`` tests discard_no_merge_sr2 and
       discard_every_entry_sr2, covered
   * - SR-3
     - A hot loop over two lines still in the fill buffer took every bank
       cycle, so their refills never ran and the loop stayed at fill-buffer
       rate.
     - moderate
     - A refill that has waited ``REFILL_WAIT`` (8) cycles goes ahead of
       fetch lookups, except the first lookup after a redirect.
     - ``+test=misses`` test hot_fill_loop_sr3, covered
   * - SR-4
     - With ``bp_req_ready`` low behind a slow miss, the predictor could not
       send a redirect, so the new path waited behind the wrong one and the
       5-cycle bound failed.
     - serious
     - A redirect with a request is accepted whatever ``bp_req_ready`` is,
       unless ``bp_inval_busy`` is high.
     - ``+test=redirect`` test redirect_without_ready_sr4, covered
   * - SR-5
     - A core reset that came and went while the ring was idle could leave
       the core without a settings transfer, so the readies stayed low for
       good.
     - serious
     - The core holds a settings-needed level from reset until a transfer
       lands, and the ring sends the settings whenever it sees it.
     - ``+test=core_reset`` tests short_core_reset_sr5 and
       core_reset_ring_held_sr5, covered
   * - SR-6
     - With the way mask at 0000 a complete line had no victim, so its entry
       was never released, and four such misses held every demand entry.
     - serious
     - Such a line is discarded once no fetch waits on it and its entry is
       released. Lookups miss and fetches are served from the bypass and the
       fill buffer.
     - ``+test=ways`` test way_mask_zero_sr6, covered
   * - LF-1
     - A fill-buffer hit on a line that was, or became, ready for release
       (written, corrupt, discarded, or with no way enabled) read its first
       half in F1 and waited in F2 for a credit for the second. Nothing held the entry
       meanwhile, so it could be released and its rows given to a new miss
       before the second half was read, which then carried another line.
     - serious
     - The entry is held from F2 until its second half is read, through the
       release rule's condition that no fill-buffer hit has a half of it
       still to read.
     - Not covered by the project testbench: its test is not yet written.
       The case was run only in a scratch bench outside the repository.
   * - LF-2
     - A 16-bit counter is read by two ring packets, so its bytes could come
       from two snapshots. A low byte of 0xFF read just before the counter
       passed 0x100 was followed by the new high byte, 256 too high.
     - moderate
     - A low-byte read keeps the high byte of the same snapshot, one register
       per counter, and the next high-byte read returns it.
     - ``+test=ring_reset`` test counter_kept_byte, covered for the kept byte
       after a ring reset and a core reset. A snapshot landing between the two
       reads is not tested, and the kept byte is checked on the corrected
       counter only.
   * - LF-3
     - The ring node changes a byte in flight (hop decrement, done bit, read
       data) and forwards it one ring cycle later, so ``ring_in_data`` and
       ``ring_in_frame`` pass logic before their edge flops, against the rule
       that every input goes straight into a flop.
     - minor
     - None. The rule is given this exception in the Kielce-IC
       specification, section Units. A second register stage would make the
       forward take two ring cycles, and the 4 ns input budget leaves 5,965 ps
       for logic that needs far less.
     - Every bench run checks each forwarded byte against a node reference.
       The ring port budget is not covered until timing sign-off runs on a
       routed database.
   * - LF-4
     - The locked planned size is 94,000 cells, twice the 47,000 of the
       requirements, so the size check passes designs far larger than
       intended. The frozen RTL counts 41,449 cells at ``MISS_ENTRIES`` 24, the
       largest value accepted.
     - moderate
     - No design change. The locked figure is a ceiling on the planned size,
       set at twice the estimate on purpose, and the size check passes. The
       specification's section Size states the difference and the counts.
     - Closed. The intended count is held by the specification and the
       synthesis report, not by the locked limit.
   * - LF-5
     - The demand order queue has ``MISS_ENTRIES`` slots, and slot 23 was
       taken to be never valid at ``MISS_ENTRIES`` 24, because the A register
       holds a live entry once a request has issued. That fails while a
       flush is held, since nothing issues then: the request on the A port
       can be accepted with nothing behind it, and its entry can be granted,
       written and allocated again while 23 entries wait, so all 24 wait.
     - minor
     - No design change. The slot is needed, and the queue is sized right.
       The earlier reading, which listed the slot as unused logic, is
       withdrawn.
     - ``make check-last-slot`` (in CI), a directed run of the miss unit
       that fills slot 23 at cycle 59 with the refill's and the L2's rules
       kept (run r18), and ``make check-last-slot-fault``, in which the run
       without the flush and a run with an early beat fail. The top-level
       testbench does not reach the slot, and control mutant 101 survives it
       (Kielce-IC verification, section Results).
   * - MF-1
     - Found by the pipeline model. A waited refill re-reads its half when its
       bank write loses the banks to the first lookup after a redirect. With
       redirects two cycles apart those lookups land on every write cycle, so
       the refill never writes its line.
     - moderate
     - The refill keeps the half it read in its own 256-bit register when its
       write loses the banks, and writes it from there at the next free bank
       cycle without a second read (the model's rule). The wait bound holds
       for redirects two or more cycles apart.
     - ``+test=redirect`` test refill_under_redirects (redirects three, four
       and two cycles apart) and ``+test=refill_starvation`` test
       refill_under_redirects_two_cycles (two cycles apart, line written
       within the bound).
   * - MF-2
     - Found by the message model. A beat on a source whose request still
       waits on the A port is taken by the RTL as the entry's beat, where the
       model counts it as stray.
     - minor
     - The interface now states that the L2 sends no beat before its
       request's handshake, as the channel rules require. No design change.
     - Not covered by a test, since a compliant L2 never sends such a beat.
   * - RB-1
     - Two builds of one commit differed from the clock-tree stage on: its last
       mirroring step, run in the session of the tree and its repairs, gave 2
       of about 60,800 cells another orientation in one build. The final
       database, the functional SDC's reference register and the timing
       models then differed, and a clean build of release 1.0's commit failed
       ``rebuilt`` on 4 of 8 views of each revision.
     - serious
     - The tree stage writes its database before mirroring, and
       ``flow/scripts/cts_mirror.tcl`` mirrors the cells on it in a session of
       its own (25,481 cells, half-perimeter wire length -1.0%).
     - Run r13, for A0: two builds from empty in two folders give equal
       databases through detailed routing and an equal final DEF, netlist,
       SPEF, GDS and text views; the ECO's database differs only in the order
       of about 20 pin access points. Run r14, for B0 on those two A0 builds:
       equal DEF, netlist, SPEF and GDS but their dates, and equal text
       views; B0's database differs in 42 bytes whose content was not found.
   * - RB-2
     - A0's ECO and the B0 ECO ran a further round only on a miss, so builds
       ended at whatever the last round's route left: +3.5 ps (run r12) and
       +7.5 ps at SS for A0, +2.4 to +11.4 ps for B0.
     - moderate
     - Both ECOs repair setup to 20 ps and run a further round while setup at
       SS is under 10 ps; A0's ECO has up to eight rounds, B0's three.
     - Run r13, for A0: +20.4 ps at SS after four rounds (the goal called the
       fourth, after +9.5 ps), for one more placed cell, 4 more hold buffers
       and 0.05 points of SLVT. Run r14, for B0: +16.6 ps at SS after three
       rounds (+2.5 and -17.7 ps after the first two), for 13 added and 59
       resized cells in the setup repairs; 1.99% changed instances in all.
       Run r22, on the RTL of both refill repairs: A0 +15.2 ps after five
       rounds; B0 +1.3 ps after its three rounds (-26.1 and -13.4 ps after
       the first two), under the goal, which stays open in the README.
   * - RB-3
     - B0's route gave new wires to 3 of A0's 4,058 clock nets (run r12), and
       to 7 in a clean build of release 1.0, although the specification's B0
       section keeps the clock tree fixed. The stage's own comparison read
       only the first part of each wire's codes.
     - serious
     - Every clock net is held as a special net with A0's shapes through each
       route of the B0 stage (``flow/scripts/clock_freeze.tcl``), and gets
       A0's wires back after it. ``make check-b0`` compares every clock net's
       wires, vias and patches with A0's (check ``clock_wiring``).
     - ``make check-b0`` fails ``clock_wiring`` on release 1.0's B0 (the 3
       nets) and ``make check-b0-fault`` on a clock net given 2 um more of M5.
       Run r14: B0 built with every clock net held; ``clock_wiring`` passes
       with 0 of 4,060 nets changed, in both builds.
   * - RB-4
     - The drc check judges a draw of 124 of the die's 620 windows, so one
       run leaves most of the die unread.
     - moderate
     - ``make drc-draws`` runs further draws with their own seeds and folders,
       and ``scripts/drc_windows.py`` counts the windows that they cover
       together and every draw's markers.
     - Run r13: nine draws on A0, no marker, 314 of
       the 620 windows covered. Run r14: nine draws on B0, no
       marker, 315 of the 620 windows covered. Run r18, on release 1.0.2's
       build: 18 draws of A0 cover 359 windows and 19 of B0 cover 363, no
       marker.
   * - RB-5
     - Release 1.0's views were copied from one build, which no later build
       gave again, so its tagged commit could not be signed off from a clean
       rebuild.
     - serious
     - The text views are committed from a build from empty, and a release is
       one ``make signoff SIGNOFF_FLAGS=--release`` from an empty build/ at the
       release commit.
     - Run r14: release 1.0.1's release run, one ``make signoff
       SIGNOFF_FLAGS=--release`` in a fresh clone of aa42b41 with an empty
       build/, gave SIGNOFF PASS for both revisions, ``rebuilt`` 8 of 8 each.
       Run r17: release 1.0.2's, the same at d7bacfb on another machine, and
       every database and view byte-equal to run r16's two builds.
   * - RB-6
     - The B0 stage ran every route attempt in one OpenROAD session. The
       router reads the design only at its first call in a session and does
       not see wires destroyed in the database later, so after a stop on
       DRT-1231 the next two attempts repeated the same 404 markers, and B0
       did not route on run r13's A0.
     - serious
     - Each attempt is a router session of its own
       (``flow/scripts/eco_b0_drt.tcl``) on a database that the stage writes,
       and the stage reads the routed wires back.
     - Run r14: a new session on the stuck database found 0 markers and kept
       all 60,430 data nets' wires; B0 then routed every round with 0
       markers, in two builds.
   * - RB-7
     - With each attempt in its own session, B0's second round gave the
       router the database after extraction, whose reordered wires it read
       with zero-length segments before a segmentation fault.
     - serious
     - Each round keeps its routed database, and the next round starts from
       its data nets' wires.
     - Run r14: rounds 2 and 3 routed at their first attempt, with no such
       segment read, in two builds.
   * - RB-8
     - B0's database differed between builds in 42 bytes: the B0 stage freed
       the access point table pin by pin, in the order the router's threads
       had given A0's pins, and the database keeps its freed slots in that
       order.
     - minor
     - ``flow/scripts/clock_freeze.tcl`` destroys every access point in the
       order of the block's table, then clears the pins' emptied lists.
     - Run r15: the clearing alone on run r13's two A0 databases gives 42
       differing bytes with the old order and none with the new; B0 rebuilt
       at commit 95142d2 on both A0 builds: byte-equal databases, and B0 signed off there with ``rebuilt`` 8 of 8.
   * - RB-9
     - A0's ECO database differs between builds in its access point table
       (12 bytes between run r13's first build and the release build, 375,222
       between run r13's two builds): the router lists each point's pins, and
       numbers new points, in the order its threads finish.
     - minor
     - The database has no call that reorders a point's pin list, so run r15
       listed it as a 'tool:' row. Since commit 718519f the ECO stage's
       database is written again without access points, cleared in the
       table's order (``flow/scripts/eco_pin_access.tcl``); no later stage,
       view or check reads them. ``scripts/stage_hashes.sh`` hashes each
       database also without access points. The row is gone.
     - Run r15: the copies without access points of all three ECO databases
       are byte-equal; a copy with one instance moved by 54 database units
       differs. Run r16: two builds of 718519f from empty gave byte-equal
       ECO and final databases.
   * - RB-10
     - runs/signoff.csv held the committed build's figures, not figures
       recorded on the release build.
     - minor
     - ``--record`` runs of both revisions on the release build.
     - Run r15: both passed, and the csv they wrote is byte-equal to the
       committed one.
   * - RB-11
     - B0's course depends on the access points in A0's database: the B0
       stage's global routing runs before it clears pin access, and the global
       router takes a pin's position from its preferred access points where
       the database holds them (read in the router's source). With A0's
       database cleared, B0 ended at +18.6 ps at SS with 1,179 changed
       instances, where release 1.0.1's B0 ended at +16.6 ps with 1,209.
     - minor
     - A0's databases hold no access point, so B0's global routing starts
       from the pins' shapes in every build. B0's timing models and csv rows
       were renewed from run r16's build.
     - Run r16: B0 on both builds byte-equal; B0 signed off with ``rebuilt``
       8 of 8 against the renewed models. No run isolated the global router
       as the cause.
   * - RB-12
     - The verification notes argued that control mutants 93 and 101 change
       no output, but the argument holds only in the miss unit's
       environment: with its inputs free, mutant 93 differs at step 9, when
       ``refill_written`` releases an entry that has not issued, and mutant
       101 also needs an L2 that sends no beat for the request still on the
       A pins.
     - minor
     - The notes state both rules. ``make prove-mutants`` proves the
       refill's rule on the refill joined to the miss unit, assumes the L2
       rule, and compares each mutant with the unit in a miter. Both mutants
       stay undecided within its limits, so the check fails and is a listed
       miss; no test was removed and the mutant draw is unchanged.
     - Run r17: refill rule proved (``abc pdr``, 8 s) and failing on a bad
       refill; counterexamples for mutant 93 with free inputs and for both
       bad inputs; mutants 93 and 101 undecided (section Surviving mutants
       of the record).
   * - RB-13
     - DRC coverage was counted against all 620 windows of the die, 166 of
       which hold no standard-cell row and lie on the SRAMs alone, black
       boxes in the GDS under the straps and wires above them. "About half
       of the die" did not say which windows stay unread.
     - minor
     - ``scripts/window_rows.tcl`` gives each window's share of
       standard-cell rows, and ``make drc-draws`` counts the covered windows
       by that share.
     - Run r17: on the release build, B0's nine draws cover 245 of the 328
       windows that are mostly rows and A0's eight cover 239, with no
       marker (the record's section DRC draws). Run r18: 19 draws of B0
       cover 273 of them and 363 windows in all, 18 of A0 cover 271 and
       359, with no marker. ``drc_windows.py`` stops on a CSV that is
       not the script's.
