Runs
====

Each row is one run of the flow on the real RTL, at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 10% on the SRAM views and 35 ps of setup uncertainty. Clocks
are ideal up to the clock tree, so hold is not judged before it. From the
clock tree on, both corners are loaded and timing is estimated from placement. Overflow and DRC
counts come only with routing. The area is OpenROAD's design area after
detailed placement: every instance, macros (24,908 um2) and taps included.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Design area (um2)
     - Record
   * - p1
     - abadc6e, 16 entries
     - detailed placement
     - -177
     - -21,512
     - not judged
     - not routed
     - not routed
     - 30,744
     - `p1 <p1_valid_read.rst>`_
   * - p1b
     - abadc6e, 16 entries
     - detailed placement
     - +54
     - 0
     - not judged
     - not routed
     - not routed
     - not kept
     - `p1 <p1_valid_read.rst>`_ (no fanout limit)
   * - p2
     - ba03f8f, 24 entries
     - detailed placement
     - -138
     - -2,394
     - not judged
     - not routed
     - not routed
     - not kept
     - `p2 <p2_fill_buffer_address.rst>`_
   * - p3
     - 2803854, 24 entries
     - detailed placement
     - -12.9
     - -29.9
     - not judged
     - not routed
     - not routed
     - 31,593
     - `p3 <p3_after_f1_valid_read.rst>`_
   * - p4
     - e0029d4, 24 entries
     - detailed placement
     - -26.2
     - -105.2
     - not judged
     - not routed
     - not routed
     - not kept
     - `p4 <p4_scan_enable_and_ties.rst>`_
   * - c1
     - e0029d4, 24 entries
     - clock tree and repair
     - +2.6 (SS), +233.4 (FF)
     - 0
     - +14.5 (SS), +8.8 (FF)
     - not routed
     - not routed
     - not kept
     - `c1 <c1_clock_tree.rst>`_
   * - r1
     - e0029d4, 24 entries
     - detailed routing, stopped
     - -26.8 (SS, global route)
     - -249
     - -0.0 (FF, global route)
     - 0 at global route
     - 23,919 after pass 1
     - not kept
     - `r1 <r1_detailed_route.rst>`_
   * - r2
     - e0029d4, 24 entries
     - detailed routing, stopped
     - -9.6 (SS, global route)
     - -20.6
     - +2.7 (FF, global route)
     - 0 at global route
     - 6,120 at 60% of pass 1
     - not kept
     - `r2 <r2_channel_density.rst>`_
   * - r3
     - 686fac7, 24 entries
     - detailed routing, stopped in pass 2; one-pass route through part of sign-off
     - -7.3 (SS, global route)
     - -14.8
     - +4.5 (FF, global route)
     - 0 at global route
     - 20,125 after pass 1
     - not kept
     - `r3 <r3_first_full_pass.rst>`_
   * - r4
     - abe3845 (frozen), 24 entries
     - whole route; sign-off without a record
     - -0.6 (SS, extracted)
     - -0.6
     - +5.8 (FF, extracted)
     - 0 at global route
     - 0 after pass 7
     - 31,945
     - `r4 <r4_scan_ports_and_ndr.rst>`_
   * - r5
     - abe3845 (frozen), 24 entries
     - whole sign-off, recorded: SIGNOFF PASS
     - +13.6 (SS, sign-off)
     - 0
     - +9.1 (FF, sign-off)
     - 0 at global route
     - 0 after pass 8 and after the ECO
     - 31,945
     - `r5 <r5_first_signoff.rst>`_
   * - r6
     - abe3845 (frozen), flow of 869d2ac
     - ECO route, stopped on DRT-1231
     - -18.7 (SS, extracted, before the ECO)
     - -74.2
     - +2.0 (FF, extracted, before the ECO)
     - 0 at global route
     - 0 after detailed routing
     - 31,904
     - `r6 <r6_eco_access_point.rst>`_
   * - r7
     - abe3845 (frozen), flow of 5584fbf
     - sign-off; failed on setup, slew and port-register skew
     - -3.5 (SS, extracted, after the ECO)
     - -9.5
     - +10.1 (FF, extracted, after the ECO)
     - 0 at global route
     - 0 after detailed routing and after the ECO
     - 31,904
     - `r7 <r7_clean_rebuild.rst>`_
   * - r8
     - abe3845 (frozen), flow of 8fe4e99
     - sign-off; clock root net over 100 ps found after it
     - +11.7 (SS, extracted, after the ECO)
     - 0
     - +8.3 (FF, extracted, after the ECO)
     - 0 at global route
     - 0 after detailed routing and after both ECO rounds
     - 31,904
     - `r8 <r8_clean_rebuild.rst>`_, `setup paths <r8_setup_paths.rst>`_
   * - r9
     - abe3845 (frozen), flow of aad0b0e
     - A0 sign-off passed; B0 not run
     - +7.5 (SS, sign-off)
     - 0
     - +11.2 (FF, sign-off)
     - 0 at global route
     - 0 after detailed routing and after three ECO rounds
     - 31,904
     - `r9 <r9_clean_rebuild.rst>`_
   * - r9-B0
     - abe3845 (frozen), flow of 134facb on run r9's A0
     - B0 ECO and views; sign-off cut off by a machine change
     - +2.4 (SS, extracted, B0 constraints)
     - 0
     - +5.1 (FF, extracted, B0 constraints)
     - 0 at global route
     - 0 after each incremental route of three rounds
     - 1,183 instances changed (1.95%)
     - `r9-B0 <r9_b0_eco.rst>`_
   * - r11
     - abe3845 (frozen), flow of ba3f440
     - A0 built with its views; B0 ECO stopped in routing
     - +0.8 (SS, A0 under B0 constraints)
     - not kept
     - not kept
     - not kept
     - 649 left in B0's first round
     - 60,809 instances (A0)
     - `r11 <r11_clean_rebuild.rst>`_
   * - r12
     - abe3845 (frozen), flow of c79be3c (A0) and 06db655 (B0)
     - release 1.0: A0 and B0 built, recorded and signed off with ``--release``
     - +3.5 (A0, SS, sign-off); +11.4 (B0, SS)
     - 0
     - +11.0 (A0, FF); +5.6 (B0, FF, 10 ps uncertainty)
     - 0 at global route
     - 0 after every route; first B0 build failed sign-off on wires written after extraction
     - 33,424 (A0) and 33,549 (B0), after fill and decaps
     - `r12 <r12_release_build.rst>`_
   * - r13
     - abe3845 (frozen), flow of 0e989aa (A0) and 1c39d35 (B0)
     - A0 built twice from empty, equal but for the ECO database's pin access order; A0 signed off with ``--record``; B0 did not route with A0's clock wiring held
     - +20.4 (A0, SS, sign-off, four ECO rounds)
     - 0
     - +10.7 (A0, FF)
     - 0 at global route
     - 0 after every A0 route; B0: 404 left after three attempts
     - 33,425 (A0), after fill and decaps
     - `r13 <r13_repeatable_build.rst>`_
   * - r14
     - abe3845 (frozen), flow of fdc5ee7 (B0) and aa42b41 (release)
     - B0 built on run r13's two A0 builds and signed off with ``--record``; release 1.0.1's run from empty at aa42b41 gave SIGNOFF PASS for A0 and B0
     - +16.6 (B0, SS, sign-off, three rounds); A0 +20.4
     - 0
     - +5.3 (B0, FF); A0 +10.7
     - 0 at global route
     - 0 after every B0 route; 9 DRC draws on B0, no marker
     - 33,425 (A0) and 33,546 (B0), after fill and decaps
     - `r14 <r14_b0_and_release.rst>`_
   * - r15
     - abe3845 (frozen), flow of 95142d2
     - The database differences between builds named (access point table); B0 rebuilt at 95142d2 on run r13's two A0 builds; both revisions signed off again with ``--record``; csv recorded on release 1.0.1's build; DRC draws on the release build
     - +16.6 (B0, SS, sign-off); A0 +20.4
     - 0
     - +5.3 (B0, FF); A0 +10.7
     - 0 at global route
     - 0 after every B0 route; one more B0 draw on the release build (seed 9), no marker; B0 323 of 620 windows
     - 33,425 (A0) and 33,546 (B0), after fill and decaps
     - `r15 <r15_database_differences.rst>`_
   * - r16
     - abe3845 (frozen), flow of 718519f
     - A0's ECO database written without access points; two builds of 718519f from empty on a new machine, byte-equal databases at every stage of A0 and B0; B0 took another course, its timing models and csv rows renewed; A0 signed off at 718519f, B0 with ``--record`` at ce49cb4
     - +18.6 (B0, SS, sign-off); A0 +20.4
     - 0
     - +5.3 (B0, FF); A0 +10.7
     - 0 at global route
     - 0 after every B0 route; 12 DRC draws on this build, no marker; B0 315 and A0 224 of 620 windows
     - 33,425 (A0) and 33,544 (B0), after fill and decaps
     - `r16 <r16_pin_access_cleared.rst>`_
   * - r17
     - abe3845 (frozen), flow of 718519f, release at d7bacfb
     - Release 1.0.2's run from empty on a new machine: SIGNOFF PASS for A0 and B0 with ``--release``; every database and view byte-equal to run r16's two builds; ``--record`` on the release build left runs/signoff.csv unchanged; DRC draws of both revisions counted by row share; formal miters of the surviving mutants undecided
     - +18.6 (B0, SS, sign-off); A0 +20.4
     - 0
     - +5.3 (B0, FF); A0 +10.7
     - 0 at global route
     - 0 after every B0 route; 9 B0 and 8 A0 DRC draws on the release build, no marker; B0 315 and A0 304 of 620 windows (245 and 239 of the 328 mostly rows)
     - 33,425 (A0) and 33,544 (B0), after fill and decaps
     - `r17 <r17_release_1_0_2.rst>`_
   * - r18
     - abe3845 (frozen), flow of 718519f, release build of d7bacfb
     - Further DRC draws on release 1.0.2's build, no stage rebuilt: A0 seeds 8 to 17 and B0 seeds 9 to 18; a directed run of the miss unit fills the demand queue's last slot; mutant miters with invariants still undecided
     - as r17
     - as r17
     - as r17
     - as r17
     - 0 markers in 18 A0 and 19 B0 draws; A0 359 and B0 363 of 620 windows (271 and 273 of the 328 mostly rows)
     - as r17
     - `r18 <r18_drc_draws.rst>`_
   * - r19
     - eecc10e (refill repair), flow of b50a0c3
     - A0 of the repaired RTL from empty in the frozen outline to the end of its ECO (four rounds, the first run of the stage stopped by a resizer crash in round 4); B0 and sign-off not run
     - +14.9 (A0, SS, flow's extraction)
     - 0
     - +10.2 (A0, FF)
     - 0 at global route
     - 0 after detailed routing
     - 33,625, after ECO round 3
     - `r19 <r19_refill_repair.rst>`_
   * - r20
     - eecc10e (refill repair), flow of f3ca337, e87f728 and 0236ac6
     - A0 from empty with the ECO stage's clock net repair: up to the routed database, byte-equal to r19's; ECO rounds 1 to 4 as r19's, then the clock round stopped on RSZ-0074; the stage's second run stopped in round 1; B0 and sign-off not run
     - +14.9 (A0, SS, after ECO round 4, flow's extraction)
     - 0
     - +10.2 (A0, FF, after ECO round 4)
     - 0 at global route
     - 0 after detailed routing and ECO rounds 1 to 4
     - as r19
     - `r20 <r20_refill_layout.rst>`_
   * - r21
     - efa398e (both refill repairs), flow of efa398e, ECO stage of 290f853
     - A0 and B0 from empty with ``make signoff --record``: the late port register trim added and the ECO run again; A0's ECO ended after eight rounds; two leaf buffers left unloaded, so the targets script measured no clock target and B0's ECO stopped; A0's ``signoff run`` passed
     - +12.4 (A0, SS, sign-off)
     - 0
     - +7.5 (A0, sign-off)
     - 0 at global route
     - 0 after detailed routing and the ECO
     - 33,649, after ECO round 8
     - `r21 <r21_shared_refill_read.rst>`_
   * - r22
     - efa398e (both refill repairs), flow of bb2dcd4
     - A0's second ECO on a copy of r21's routed database (five rounds), then ``make signoff --record`` for both revisions: A0 and B0 SIGNOFF PASS; B0's ECO ended after its three rounds at +1.3 ps; the committed views and runs/signoff.csv
     - +15.2 (A0), +1.3 (B0), SS, sign-off
     - 0
     - +8.0 (A0), +5.4 (B0), FF, sign-off
     - 0 at global route (r21's)
     - 0 after detailed routing, the ECO and B0
     - 33,649, after A0's ECO
     - `r22 <r22_signoff_records.rst>`_
   * - r23
     - efa398e (both refill repairs), flow of bb2dcd4, at commit c74e1b5
     - Release build from empty with ``make signoff --release``: every stage of A0 and B0 and A0's views byte-equal to runs r21 and r22; A0 SIGNOFF PASS with ``--release``; stopped in the B0 survey, before B0's views, own checks and sign-off
     - +15.2 (A0, SS, sign-off); B0 +1.3 (flow's extraction)
     - 0
     - +8.0 (A0, FF, sign-off)
     - 0 at global route
     - 0 after detailed routing, the ECO and B0
     - 33,649, after A0's ECO
     - `r23 <r23_release_1_1.rst>`_
